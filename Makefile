SHELL       := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c

NUM_CORES ?= 8
WORK       = build/flow
VARIANT   ?= base
RESULTS    = $(WORK)/results/ihp-sg13g2/vdi/$(VARIANT)
SETTINGS   = $(WORK)/settings

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(CURDIR)/$(WORK) NUM_CORES=$(NUM_CORES) FLOW_VARIANT=$(VARIANT)

RTL_FILES := $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])')

.PHONY: all synth floorplan place cts grt route final gds pictures lane-distance eco grade grade-pictures handoff handoff-eco \
        handoff-135 signoff flow check-flow check-floorplan early cases check-cases ci clean FORCE

all: flow

# STAGE SETTINGS
# Each stage of flow/config.mk is copied out on its own and replaced only when
# it changes, so that an edited setting restarts the flow at its own stage.
$(SETTINGS)/%.mk: flow/config.mk | $(SETTINGS)
	@awk -v stage="$*" 'BEGIN { section = "common" } \
	    /^# [A-Z ]+$$/ { section = tolower(substr($$0, 3)); gsub(/ /, "_", section) } \
	    section == stage' $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# STAGE INPUTS
# A stage restarts when the content of its inputs changes, not their dates,
# since a fresh checkout dates every file anew. The checksums of each stage's
# inputs are rewritten only when they differ.
STAMPS = $(WORK)/stamps/$(VARIANT)

# The grade's constraints source flow/vdi.sdc, so it is an input of both.
# The grade's own file is left out of the base's sums, since an edit there
# would otherwise restart the released layouts.
GRADE_SDC = $(if $(filter g135%,$(VARIANT)),grade135/vdi_135.sdc)

INPUTS_synth     = design.json $(RTL_FILES) flow/vdi.sdc $(GRADE_SDC)
INPUTS_floorplan = flow/floorplan.tcl flow/scan_replace.tcl flow/tracks.tcl flow/macros.tcl flow/pdn.tcl
INPUTS_place     = flow/vdi.pins flow/pins.tcl flow/place_regions.tcl flow/scan_chains.tcl \
                   flow/release_regions.tcl flow/place.tcl flow/detail_place.tcl
INPUTS_cts       = flow/vdi.sdc $(GRADE_SDC) flow/cts_prepare.tcl flow/cts.tcl flow/rebuffer_chains.tcl flow/clock_report.tcl
INPUTS_grt       = flow/global_route.tcl flow/sram_diodes.tcl flow/antennas.tcl flow/clock_report.tcl
INPUTS_route     = flow/extract.tcl flow/route_repair.tcl

$(STAMPS)/%.sum: FORCE | $(STAMPS)
	@sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SETTINGS) $(STAMPS):
	mkdir -p $@

# SYNTHESIS
synth: $(RESULTS)/1_synth.odb

$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sum $(SETTINGS)/common.mk $(SETTINGS)/libraries_and_corners.mk \
                        $(SETTINGS)/synthesis.mk
	$(ORFS) clean_synth
	$(ORFS) synth
	python3 flow/count_cells.py $(WORK)/reports/ihp-sg13g2/vdi/$(VARIANT)/synth_stat.txt

# FLOORPLAN
floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan.sum $(SETTINGS)/floorplan.mk \
                            $(SETTINGS)/routing.mk
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan

# PLACEMENT
place: $(RESULTS)/3_place.odb

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place.sum $(SETTINGS)/placement.mk
	$(ORFS) clean_place
	$(ORFS) do-place

# CLOCK TREE
cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts.sum $(SETTINGS)/clock_tree.mk
	$(ORFS) clean_cts
	$(ORFS) do-cts

# GLOBAL ROUTE
grt: $(RESULTS)/5_1_grt.odb

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAMPS)/grt.sum $(SETTINGS)/global_route.mk
	$(ORFS) clean_route
	$(ORFS) do-5_1_grt

# DETAILED ROUTE, REPAIR AND FILL
# The repair after routing reads parasitics extracted in a session of its
# own, rewrites 5_2_route.odb, and fill follows.
route: $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb $(STAMPS)/route.sum $(SETTINGS)/detailed_route.mk
	rm -f $(RESULTS)/5_2_route.odb $(RESULTS)/5_3_fillcell.odb $@
	$(ORFS) do-5_2_route
	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=5_2_extract run
	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/route_repair.tcl RUN_LOG_NAME_STEM=5_2_repair run
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

# FINAL DATABASE AND GDS
final gds: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb
	rm -f $(RESULTS)/6_*
	$(ORFS) do-finish
	$(ORFS) do-gds

# PICTURES
PICTURES = $(WORK)/pictures/$(VARIANT)

pictures: $(PICTURES)/placed.png $(PICTURES)/cts.png $(PICTURES)/final.png $(PICTURES)/lanes.png \
          $(PICTURES)/diodes.png

$(PICTURES)/placed.png: $(RESULTS)/3_place.odb flow/picture.py
$(PICTURES)/cts.png: $(RESULTS)/4_cts.odb flow/picture.py
$(PICTURES)/final.png: $(RESULTS)/6_final.odb flow/picture.py

$(PICTURES)/%.png:
	python3 flow/picture.py $< $@

# Each lane's bank and registers in a colour of their own, and the result
# SRAM with the combine unit's registers.
LANE_MARKS = $(foreach lane,0 1 2 3 4 5 6 7,--mark 'g_lane\[$(lane)\]*') --mark 'combine.*,result_bank.*'

$(PICTURES)/lanes.png: $(RESULTS)/6_final.odb flow/picture.py
	python3 flow/picture.py $< $@ $(LANE_MARKS)

# SRAM input diodes (blue) along the result SRAM's pin edge, 200 x 50 um.
$(PICTURES)/diodes.png: $(RESULTS)/6_final.odb flow/picture.py
	python3 flow/picture.py $< $@ --window 2560,530,2760,580 --mark 'sram_diode_*'

$(RESULTS)/6_final.odb: $(RESULTS)/6_final.gds

# REGISTER DISTANCES
# Each lane's registers from its bank's pin edge, and the combine unit's
# from the result SRAM's, on the final database of VARIANT.
lane-distance: $(RESULTS)/6_final.odb
	flow/lane_distance.tcl $<

# ECO
# The production stepping's revision, a script on the final base database.
# Its results stand beside the base's as flow variant eco.
ECO_RESULTS = $(WORK)/results/ihp-sg13g2/vdi/eco
ORFS_ECO    = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
              WORK_HOME=$(CURDIR)/$(WORK) NUM_CORES=$(ECO_NUM_CORES) FLOW_VARIANT=eco
INPUTS_eco  = eco/eco.tcl eco/eco.mk eco/vdi_eco.sdc flow/vdi.sdc

include eco/eco.mk

eco: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.gds: $(RESULTS)/6_final.gds $(STAMPS)/eco.sum
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	$(ORFS_ECO) ECO_START=$(CURDIR)/$(RESULTS)/6_final.odb ECO_PARASITICS=$(CURDIR)/$(RESULTS)/6_final.spef \
	    ECO_SDC=$(CURDIR)/eco/vdi_eco.sdc ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	    RUN_SCRIPT=$(CURDIR)/eco/eco.tcl RUN_LOG_NAME_STEM=6_eco run
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS_ECO) do-6_report do-gds

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_final.gds

# 135 MHZ GRADE
# The same flow as flow variant g135, or another variant whose name begins
# with g135 (GRADE=g135free), in a make of its own.
GRADE          ?= g135
GRADE_RESULTS   = $(WORK)/results/ihp-sg13g2/vdi/$(GRADE)
GRADE_PICTURES  = $(WORK)/pictures/$(GRADE)

grade:
	$(SUBMAKE) gds VARIANT=$(GRADE)

grade-pictures:
	$(SUBMAKE) $(GRADE_PICTURES)/final.png $(GRADE_PICTURES)/lanes.png VARIANT=$(GRADE)

# HAND-OFF VIEWS
# Layout, database, abstract, netlists, plain constraints for both modes,
# parasitics, a timing model for each corner, timing reports at slow and
# fast, pin lists and a manifest, all from one final database. The folder is
# emptied first, so that the manifest lists only this run's files. make
# handoff-eco writes the ECO revision's views.
HANDOFF = build/handoff

# Each session loads one corner, and the timing models one each, since with
# several corners loaded the fast model takes the slow corner's clock to
# output. The models read the plain SDC of mode func written just before.
define handoff_views
	rm -rf $(2)
	mkdir -p $(2)
	cp $(1)/6_final.gds $(2)/vdi.gds
	cp $(1)/6_final.odb $(2)/vdi.odb
	cp $(1)/6_final.spef $(2)/vdi.spef
	cp flow/vdi.pins $(2)/vdi.pins
	flow/handoff.tcl $(2)/vdi.odb $(2)/vdi.spef $(3) $(2) slow func lef verilog pins sdc:vdi timing
	flow/handoff.tcl $(2)/vdi.odb $(2)/vdi.spef $(4) $(2) slow shift sdc:vdi_scan timing
	flow/handoff.tcl $(2)/vdi.odb $(2)/vdi.spef $(3) $(2) fast func timing
	flow/handoff.tcl $(2)/vdi.odb $(2)/vdi.spef $(4) $(2) fast shift timing
	for corner in slow typ fast; do \
	    flow/handoff.tcl $(2)/vdi.odb $(2)/vdi.spef $(2)/vdi.sdc $(2) $$corner func liberty || exit 1; \
	done
	flow/handoff_manifest.sh $(2) $(5) $(1) $(3) $(4)
endef

handoff: $(RESULTS)/6_final.gds
	$(call handoff_views,$(RESULTS),$(HANDOFF)/$(VARIANT),flow/vdi.sdc,flow/vdi_scan.sdc,$(VARIANT))

handoff-eco: $(ECO_RESULTS)/6_final.gds
	$(call handoff_views,$(ECO_RESULTS),$(HANDOFF)/eco,eco/vdi_eco.sdc,eco/vdi_eco_scan.sdc,eco)

handoff-135: grade
	$(call handoff_views,$(GRADE_RESULTS),$(HANDOFF)/$(GRADE),grade135/vdi_135.sdc,grade135/vdi_135_scan.sdc,$(GRADE))

# SIGN-OFF
SIGNOFF_OUT  ?= $(WORK)/signoff_full
SIGNOFF_ARGS ?=

ECO_SIGNOFF_OUT   ?= $(WORK)/signoff_eco
GRADE_SIGNOFF_OUT ?= $(WORK)/signoff_135

# The three runs take hours, mostly in the kit's DRC decks, so they run side
# by side with their output in their own logs, and each log is printed when
# its run ends. Make runs a recipe line that names $(MAKE) even under -n,
# so these lines call it by another name and a dry run starts nothing.
SUBMAKE = $(MAKE)
signoff: $(RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.gds grade
	status=0; \
	mkdir -p $(WORK); \
	signoff run signoff/vdi.toml -D variant=$(VARIANT) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) \
	    > $(WORK)/signoff_base.log 2>&1 & base=$$!; \
	signoff run signoff/vdi_eco.toml $(SIGNOFF_ARGS) --out $(ECO_SIGNOFF_OUT) \
	    > $(WORK)/signoff_eco.log 2>&1 & eco=$$!; \
	signoff run signoff/vdi_135.toml -D variant=$(GRADE) $(SIGNOFF_ARGS) --out $(GRADE_SIGNOFF_OUT) \
	    > $(WORK)/signoff_135.log 2>&1 & grade=$$!; \
	$(SUBMAKE) own-checks CHECK_DB=$(RESULTS)/6_final.odb CHECK_PARASITICS=$(RESULTS)/6_final.spef || status=1; \
	$(SUBMAKE) eco-checks || status=1; \
	$(SUBMAKE) grade-checks || status=1; \
	wait $$base || status=1; \
	cat $(WORK)/signoff_base.log; \
	wait $$eco || status=1; \
	cat $(WORK)/signoff_eco.log; \
	wait $$grade || status=1; \
	cat $(WORK)/signoff_135.log; \
	exit $$status

# CHECKS
flow: check-flow check-floorplan

check-flow: $(RESULTS)/3_place.odb
	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/check_flow.tcl RUN_LOG_NAME_STEM=check_flow run

check-floorplan: $(RESULTS)/3_place.odb
	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan run

early: $(RESULTS)/3_place.odb
	signoff run signoff/vdi.toml --early $(RESULTS)/3_place.odb --out $(WORK)/early

# CASES
cases:
	python3 model/gen_cases.py --out tests/cases

check-cases:
	python3 -m unittest model/test_model.py
	rm -rf build/cases && python3 model/gen_cases.py --out build/cases > /dev/null
	diff -r tests/cases build/cases

# LANDING CHECKS
ci:
	signoff run signoff/vdi.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci
	signoff run signoff/vdi_135.toml --only lock,design,bench --out build/signoff/ci_135
	$(MAKE) check-cases
	bash tests/run_units.sh
	$(MAKE) check-four-state
	$(MAKE) check-grade-four-state
	python3 tests/checks/product_bit.py 5
	$(MAKE) flow
	$(MAKE) check-floorplan-targets
	$(MAKE) early
	$(MAKE) synth VARIANT=$(GRADE)
	signoff run signoff/vdi_135.toml --early $(GRADE_RESULTS)/1_2_yosys.v --out $(WORK)/early_135

clean:
	rm -rf $(WORK)

# OWN CHECKS
# On the final database: make clock-checks CHECK_DB=$(RESULTS)/6_final.odb CHECK_PARASITICS=$(RESULTS)/6_final.spef
CHECKS            = build/checks
CHECK_DB          ?= $(RESULTS)/4_cts.odb
CHECK_PARASITICS  ?= placement
CHECK_SDC         ?= flow/vdi.sdc
CHECK_SCAN_SDC    ?= flow/vdi_scan.sdc

# Left empty, the scripts keep their own utilization target, insertion delay
# limit and SRAM clock lead window.
CHECK_UTILIZATION ?=
CHECK_INSERTION   ?=

.PHONY: check-four-state check-floorplan-targets check-clock-slew check-insertion-delay \
        check-sram-hold check-topmetal2 check-strict-antenna check-scan-shift clock-checks own-checks \
        check-eco-figures check-eco-front-end eco-checks check-grade-four-state grade-checks

check-four-state:
	bash tests/checks/four_state.sh design.json $(CHECKS)/four_state

check-floorplan-targets: $(RESULTS)/2_floorplan.odb
	tests/checks/floorplan_targets.tcl $(RESULTS)/2_1_floorplan.odb $(CHECK_UTILIZATION)

check-clock-slew: $(CHECK_DB)
	status=0; \
	for corner in slow fast; do \
	    tests/checks/clock_slew.tcl $< $$corner func $(CHECK_SDC) $(CHECK_PARASITICS) || status=1; \
	    tests/checks/clock_slew.tcl $< $$corner shift $(CHECK_SCAN_SDC) $(CHECK_PARASITICS) || status=1; \
	done; \
	exit $$status

check-insertion-delay: $(CHECK_DB)
	tests/checks/insertion_delay.tcl $< slow func $(CHECK_SDC) $(CHECK_PARASITICS) $(CHECK_INSERTION)

check-sram-hold: $(CHECK_DB)
	status=0; for corner in fast slow; do \
	    tests/checks/sram_hold.tcl $< $$corner func $(CHECK_SDC) $(CHECK_PARASITICS) || status=1; done; \
	exit $$status

check-topmetal2: $(RESULTS)/6_final.gds
	$(PYTHON_EXE) tests/checks/no_topmetal2.py $<

check-strict-antenna: $(RESULTS)/6_final.gds
	tests/checks/strict_antenna.sh $< vdi $(CHECKS)/strict_antenna

check-scan-shift: $(CHECK_DB)
	bash tests/checks/scan_shift.sh $< $(CHECKS)/scan_shift

clock-checks: check-clock-slew check-insertion-delay check-sram-hold

own-checks: check-four-state check-floorplan-targets clock-checks check-topmetal2 check-scan-shift \
            check-strict-antenna

# ECO CHECKS
# The clock, scan and antenna checks on the ECO layout with its own
# constraints, the touched cells and hold buffers against the base, and the
# front-end layers against the base's GDS.
check-eco-figures: $(ECO_RESULTS)/6_final.odb
	tests/checks/eco_figures.tcl $(RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.odb

check-eco-front-end: $(ECO_RESULTS)/6_final.gds
	$(PYTHON_EXE) tests/checks/eco_front_end.py $(RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.gds vdi

eco-checks: $(ECO_RESULTS)/6_final.odb
	status=0; \
	$(SUBMAKE) clock-checks CHECK_DB=$(ECO_RESULTS)/6_final.odb CHECK_PARASITICS=$(ECO_RESULTS)/6_final.spef \
	    CHECK_SDC=eco/vdi_eco.sdc CHECK_SCAN_SDC=eco/vdi_eco_scan.sdc || status=1; \
	$(SUBMAKE) check-eco-figures || status=1; \
	$(SUBMAKE) check-eco-front-end || status=1; \
	bash tests/checks/scan_shift.sh $(ECO_RESULTS)/6_final.odb $(CHECKS)/scan_shift_eco || status=1; \
	tests/checks/strict_antenna.sh $(ECO_RESULTS)/6_final.gds vdi $(CHECKS)/strict_antenna_eco || status=1; \
	exit $$status

# 135 MHZ GRADE CHECKS
# The base's checks on the grade's layout with its own constraints. The die
# is kept from the 120 MHz layout, so the utilization at the floorplan
# follows the grade's synthesis and is held below GRADE_UTILIZATION.
GRADE_UTILIZATION ?= 54
GRADE_DIE         ?= 5385.12x790.02
GRADE_DELAY_MAX   ?= 2.5
GRADE_LEAD_MIN    ?= 0.4
GRADE_LEAD_MAX    ?= 2.0

check-grade-four-state:
	bash tests/checks/four_state.sh design_135.json $(CHECKS)/four_state_135

grade-checks: grade
	status=0; \
	$(SUBMAKE) check-grade-four-state || status=1; \
	$(SUBMAKE) check-floorplan-targets VARIANT=$(GRADE) CHECK_UTILIZATION="$(GRADE_UTILIZATION) $(GRADE_DIE)" \
	    || status=1; \
	$(SUBMAKE) clock-checks VARIANT=$(GRADE) CHECK_DB=$(GRADE_RESULTS)/6_final.odb \
	    CHECK_PARASITICS=$(GRADE_RESULTS)/6_final.spef CHECK_SDC=grade135/vdi_135.sdc \
	    CHECK_SCAN_SDC=grade135/vdi_135_scan.sdc \
	    CHECK_INSERTION="$(GRADE_DELAY_MAX) $(GRADE_LEAD_MIN) $(GRADE_LEAD_MAX)" || status=1; \
	$(SUBMAKE) check-topmetal2 VARIANT=$(GRADE) || status=1; \
	bash tests/checks/scan_shift.sh $(GRADE_RESULTS)/6_final.odb $(CHECKS)/scan_shift_135 || status=1; \
	tests/checks/strict_antenna.sh $(GRADE_RESULTS)/6_final.gds vdi $(CHECKS)/strict_antenna_135 || status=1; \
	exit $$status
