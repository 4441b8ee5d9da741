SHELL       := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c

NUM_CORES ?= 8
WORK       = build/flow
RESULTS    = $(WORK)/results/ihp-sg13g2/vdi/base
SETTINGS   = $(WORK)/settings

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(CURDIR)/$(WORK) NUM_CORES=$(NUM_CORES)

VERILOG_FILES ?= $(addprefix $(CURDIR)/,$(shell python3 -c \
    'import json; print(*json.load(open("design.json"))["files"])'))

.PHONY: all synth floorplan place flow check-flow check-floorplan early cases check-cases ci clean

all: flow

# STAGE SETTINGS
# Each stage of flow/config.mk is copied out on its own and replaced only when
# it changes, so that an edited setting restarts the flow at its own stage.
$(SETTINGS)/%.mk: flow/config.mk | $(SETTINGS)
	@awk -v stage="$*" 'BEGIN { section = "common" } \
	    /^# [A-Z ]+$$/ { section = tolower(substr($$0, 3)); gsub(/ /, "_", section) } \
	    section == stage' $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SETTINGS):
	mkdir -p $@

# SYNTHESIS
synth: $(RESULTS)/1_synth.odb

$(RESULTS)/1_synth.odb: $(VERILOG_FILES) flow/vdi.sdc $(SETTINGS)/common.mk \
                        $(SETTINGS)/libraries_and_corners.mk $(SETTINGS)/synthesis.mk
	$(ORFS) clean_synth
	$(ORFS) synth
	python3 flow/count_cells.py $(WORK)/reports/ihp-sg13g2/vdi/base/synth_stat.txt

# FLOORPLAN
floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(SETTINGS)/floorplan.mk $(SETTINGS)/routing.mk \
                            flow/floorplan.tcl flow/scan_replace.tcl flow/tracks.tcl flow/macros.tcl \
                            flow/pdn.tcl
	$(ORFS) clean_floorplan
	$(ORFS) floorplan

# PLACEMENT
place: $(RESULTS)/3_place.odb

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(SETTINGS)/placement.mk flow/vdi.pins \
                        flow/pins.tcl flow/scan_chains.tcl flow/place.tcl flow/detail_place.tcl
	$(ORFS) clean_place
	$(ORFS) place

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
	$(MAKE) check-cases
	bash tests/run_units.sh
	$(MAKE) flow
	$(MAKE) early

clean:
	rm -rf $(WORK)
