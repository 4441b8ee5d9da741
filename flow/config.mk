export DESIGN_NAME     = vdi
export DESIGN_NICKNAME = vdi
export PLATFORM        = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_DIR    := $(PROJECT_DIR)/flow

# Flow variants whose names begin with g135 build the 135 MHz grade: the
# same RTL with VDI_GRADE_MHZ defined, the grade's constraints, ABC's speed
# script, the 120 MHz outline and a longer SRAM clock lead.
GRADE_135 := $(filter g135%,$(FLOW_VARIANT))
GRADE_DIR := $(PROJECT_DIR)/grade135
export VDI_FLOW_DIR = $(FLOW_DIR)

SRAM       = RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# LIBRARIES AND CORNERS
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_VIEWS)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_VIEWS)/lib/$(SRAM)_fast_1p32V_m55C.lib
export LIB_FILES       = $(SLOW_LIB_FILES)
export ADDITIONAL_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(SRAM).lef
export ADDITIONAL_GDS  = $(SRAM_VIEWS)/gds/$(SRAM).gds

# The platform bars the scan clock gate, which the RTL instantiates in every
# clock_gate. The list is replaced here because the platform appends to it.
override export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# SYNTHESIS
export VERILOG_FILES := $(addprefix $(PROJECT_DIR)/,$(shell python3 -c \
    'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $(PROJECT_DIR)/design.json))
# The constraints take the core period from a variable, which the platform
# can't read, so the clock period for ABC is given here. The grade maps with
# ABC's speed script: the area script leaves ripple carries in the adders,
# and neither script reads the period.
ifneq ($(GRADE_135),)
export VERILOG_DEFINES        = -D VDI_GRADE_MHZ=135
export SDC_FILE               = $(GRADE_DIR)/vdi_135.sdc
export ABC_CLOCK_PERIOD_IN_PS = 7407
export ABC_AREA               = 0
else
export SDC_FILE               = $(FLOW_DIR)/vdi.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8333
export ABC_AREA               = 1
endif
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export REMOVE_ABC_BUFFERS = 1

# FLOORPLAN
export FLOORPLAN_UTILIZATION = 52
export FLOORPLAN_ASPECT      = 7
export CORE_MARGIN           = 10
ifneq ($(GRADE_135),)
export DIE_OUTLINE           = 5385.12 790.02
endif
export SRAM_HALO             = 10
export PRE_FLOORPLAN_TCL     = $(FLOW_DIR)/floorplan.tcl
export MAKE_TRACKS           = $(FLOW_DIR)/tracks.tcl
export MACRO_PLACEMENT_TCL   = $(FLOW_DIR)/macros.tcl
export PDN_TCL               = $(FLOW_DIR)/pdn.tcl

# PLACEMENT
export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(FLOW_DIR)/place_regions.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_chains.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_DIR)/release_regions.tcl
export PLACE_FENCES                 ?= 0
export FENCE_DENSITY                 = 0.5
export PIN_ORDER_FILE          = $(FLOW_DIR)/vdi.pins
export PRE_IO_PLACEMENT_TCL    = $(FLOW_DIR)/pins.tcl
export IO_PLACER_H             = Metal3
export IO_PLACER_V             = Metal4
export PLACE_DENSITY           = 0.65
export GPL_TIMING_DRIVEN       = 0
export POST_RESIZE_TCL         = $(FLOW_DIR)/place.tcl
export POST_DETAIL_PLACE_TCL   = $(FLOW_DIR)/detail_place.tcl
export SETUP_SLACK_MARGIN      = 0.05

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# CLOCK TREE
# The SRAM clock pins leave clk_core for the tree build and come back on
# their own buffers, SRAM_CLOCK_LEAD ns ahead of their pin registers'
# leaves. CTS_ARGS replaces the separate CTS settings, so it repeats them.
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts.tcl
ifneq ($(GRADE_135),)
export CLOCK_SDC              = $(GRADE_DIR)/vdi_135.sdc
export SRAM_CLOCK_LEAD        = 1.0
export SRAM_TAP_REACH         = 2600
else
export CLOCK_SDC              = $(FLOW_DIR)/vdi.sdc
export SRAM_CLOCK_LEAD        = 0.5
export SRAM_TAP_REACH         = 1600
endif
export CTS_BUF_DISTANCE       = 400
export CTS_CLUSTER_SIZE       = 8
export CTS_CLUSTER_DIAMETER   = 100
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -distance_between_buffers $(CTS_BUF_DISTANCE) \
                                -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                                -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 0.06
export SIGNOFF_SETUP_MARGIN   = 0.2
export SRAM_CLOCK_BUFFER      = sg13g2_buf_8

# GLOBAL ROUTE
# Repair after global routing leaves out rebuffering, which strings chains
# of rebuffer cells on this design. The slew and capacitance margins cover
# sign-off's maximum RC.
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/antennas.tcl
export SKIP_ANTENNA_REPAIR   = 1
export SETUP_MOVE_SEQUENCE   = unbuffer,sizeup,swap,clone
export SLEW_MARGIN           = 30
export CAP_MARGIN            = 30

# DETAILED ROUTE
# The repair after routing covers sign-off's maximum RC at slow, about 11%
# over the extraction that it reads. At 7.407 ns that cost the grade's
# tracker adders 0.23 ns of setup, so the grade sizes for a setup margin as
# well. Fill holds no decap cells, which break M1.b on this kit.
export ROUTE_SLEW_MARGIN            = 30
export ROUTE_CAP_MARGIN             = 20
ifneq ($(GRADE_135),)
export ROUTE_SETUP_MARGIN           = 0.25
else
export ROUTE_SETUP_MARGIN           = 0.0
endif
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2
export FILL_CELLS                   = sg13g2_fill_1 sg13g2_fill_2

# CHECKS
export FLOW_SDC      ?= $(if $(GRADE_135),$(GRADE_DIR)/vdi_135.sdc,$(FLOW_DIR)/vdi.sdc)
export PLACED_DB     ?= $(RESULTS_DIR)/3_place.odb
export FLOORPLAN_DB  ?= $(RESULTS_DIR)/2_1_floorplan.odb
