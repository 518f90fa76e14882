# =============================================================================
# config.mk
# ORFS design configuration of the pdm block
# =============================================================================

FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
SRAM_DIR    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_2P     := RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_1P     := RM_IHPSG13_1P_256x32_c2_bm_bist

export DESIGN_NAME     = pdm
export DESIGN_NICKNAME = pdm
export PLATFORM        = ihp-sg13g2

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

# The file list and its order come from design.json.
DESIGN_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['files']))" 2>/dev/null)
export VERILOG_FILES      ?= $(addprefix $(PROJECT_DIR)/,$(DESIGN_FILES))
export SYNTH_HDL_FRONTEND  = slang

# SDC_FILE is unset after the clock tree, so later hooks read FLOW_SDC_FILE.
export SDC_FILE      ?= $(FLOW_DIR)/constraints/pdm_flow.sdc
export FLOW_SDC_FILE ?= $(SDC_FILE)

# -----------------------------------------------------------------------------
# Libraries and corners
# -----------------------------------------------------------------------------

export ADDITIONAL_LEFS       = $(SRAM_DIR)/lef/$(SRAM_2P).lef \
                               $(SRAM_DIR)/lef/$(SRAM_1P).lef
export ADDITIONAL_GDS        = $(SRAM_DIR)/gds/$(SRAM_2P).gds \
                               $(SRAM_DIR)/gds/$(SRAM_1P).gds
export ADDITIONAL_SLOW_LIBS  = $(SRAM_DIR)/lib/$(SRAM_2P)_slow_1p08V_125C.lib \
                               $(SRAM_DIR)/lib/$(SRAM_1P)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS  = $(SRAM_DIR)/lib/$(SRAM_2P)_fast_1p32V_m55C.lib \
                               $(SRAM_DIR)/lib/$(SRAM_1P)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS   = $(SRAM_DIR)/lib/$(SRAM_2P)_typ_1p20V_25C.lib \
                               $(SRAM_DIR)/lib/$(SRAM_1P)_typ_1p20V_25C.lib

# Cells are timed with the kit's own Liberty (revision 0.1.4), whose input
# capacitance ranges bound the platform's copy (0.1.3) on both sides: late
# analysis reads the top of each range and early analysis the bottom. Repair
# on 0.1.4 therefore also closes 0.1.3, which sign-off reads.
CELL_LIB_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib

# Synthesis maps against the slow corner, and every later step repairs both.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export LIB_FILES      = $(SLOW_LIB_FILES)

# Tristate drivers, latches and the set-reset scan flop have no use here.
export DONT_USE_CELLS = sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8 \
                        sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8 \
                        sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 \
                        sg13g2_dllr_1 sg13g2_dllrq_1 sg13g2_sdfbbp_1

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# With Yosys's own ABC pass the adders came out as ripple chains, 60 gates deep
# in the CORDIC. Without it the carry trees reach the final mapping, for about
# 20% more cell area.
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 7407
export REMOVE_ABC_BUFFERS     = 1
export SYNTH_HIERARCHICAL     = 0

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# The outline was fixed at RTL freeze from the frozen netlist's synthesized
# area (flow/scripts/outline.tcl, make outline) and holds DIE_AREA and CORE_AREA.
export OUTLINE_FILE ?= $(FLOW_DIR)/outline.mk
-include $(OUTLINE_FILE)

export MAKE_TRACKS         = $(FLOW_DIR)/scripts/tracks.tcl
export FASTROUTE_TCL       = $(FLOW_DIR)/scripts/fastroute.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scripts/floorplan.tcl
export PRE_MACRO_PLACE_TCL = $(FLOW_DIR)/scripts/scan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macro_place.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/scripts/tapcell.tcl
export PDN_TCL             = $(FLOW_DIR)/scripts/pdn.tcl

export KEEPOUT_FRACTION    = 0.2
export SRAM_HALO           = 10
export MACRO_PLACE_HALO    = $(SRAM_HALO) $(SRAM_HALO)
export TIE_SEPARATION      = 10

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# Estimates scale the wire capacitance by corner as sign-off's extraction
# does (1.12 slow, 0.88 fast). With the platform's nominal figures, repair
# left paths that sign-off found 0.69 ns short (run 19).
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/scripts/layer_rc.tcl

export PRE_IO_PLACEMENT_TCL  = $(FLOW_DIR)/scripts/pins.tcl
export PRE_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scripts/spares.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/place.tcl
export POST_RESIZE_TCL       = $(FLOW_DIR)/scripts/place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/place_repair.tcl
export IO_PLACER_H           = Metal3
export IO_PLACER_V           = Metal2

# Spare groups on tiles of at most SPARE_PITCH, each moved by up to
# SPARE_SHIFT toward fewer cells, and a line of them along each channel. Every
# row lies within SPARE_REACH of a group, and no group comes nearer than
# SPARE_EDGE to the core's edge, where the pins and port buffers are.
export SPARE_PITCH = 135
export SPARE_SHIFT = 12
export SPARE_REACH = 150
export SPARE_EDGE  = 10

export PLACE_DENSITY                      = 0.62
export GPL_ROUTABILITY_DRIVEN             = 1
export GPL_TIMING_DRIVEN                  = 1
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0

# Detailed routing drew some nets beside the SRAM column at several times
# their global-routing length, and size-1 drivers then broke the slew and
# capacitance limits (run 16). Repair leaves a fifth of each limit free.
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20

# Setup carries the gap that remained between global-route estimates and
# sign-off's extraction once the wire figures were fitted (0.12 ns on run 23's
# worst path). Hold at the fast corner kept only 0.006 ns with 0.03.
export SETUP_SLACK_MARGIN = 0.15
export HOLD_SLACK_MARGIN  = 0.06

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

export PRE_CTS_TCL       = $(FLOW_DIR)/scripts/clock_roots.tcl
export CLOCK_TREE_TCL    = $(FLOW_DIR)/scripts/clock_tree.tcl
export POST_CTS_TCL      = $(FLOW_DIR)/scripts/post_cts.tcl
export CLOCK_BALANCE_TCL = $(FLOW_DIR)/scripts/clock_balance.tcl

# Liberty's fanout limit of 8 binds the clock nets too, so every clock gate
# copy, leaf and trunk buffer drives at most eight pins.
export CTS_CLUSTER_SIZE = 8

# A clock gate is copied for each group of at most eight of its registers
# within this span (um). Such a group is light enough for the gate to drive,
# or takes one leaf buffer.
export CTS_GATE_SINKS  = 8
export CTS_GATE_REGION = 80

# Span (um) of a leaf of free-running registers, and of each trunk level
# above the gates and leaves. Four levels reach across the die, so the
# deepest register sits seven cells below the clock port.
export CTS_LEAF_SPAN   = 80
export CTS_TRUNK_SPANS = 150 400 900 2000

# The stock repair would run before the port delays follow the tree, so repair
# is left to post_cts.tcl.
export SKIP_CTS_REPAIR_TIMING = 1

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = Metal2
export MAX_ROUTING_LAYER     = Metal5
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/scripts/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/post_grt.tcl

# Stages after global routing compare the spares with their record.
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/scripts/spares_check.tcl
export POST_FILLCELL_TCL     = $(FLOW_DIR)/scripts/spares_check.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/spares_check.tcl

# Fill without decap cells, which break spacing once placed after routing.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# Each antenna round after detailed routing reruns the router's first passes
# (several minutes at this size), so two rounds are allowed after the five of
# global routing.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2
