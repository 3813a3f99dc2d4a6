export PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))..)
export FLOW_DIR = $(PROJECT_DIR)/flow

export DESIGN_NAME = bookcache
export DESIGN_NICKNAME = bookcache
export PLATFORM = asap7

# design
RTL_DIR ?= $(PROJECT_DIR)/rtl
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
export SDC_FILE = $(FLOW_DIR)/bookcache.sdc
export BOOKCACHE_SDC = $(SDC_FILE)
ifneq ($(TIER_ENTRIES),)
export VERILOG_TOP_PARAMS = TIER_ENTRIES $(TIER_ENTRIES)
endif

# macros
SRAM_MASTERS = fakeram_256x128 fakeram7_256x256
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1250

# corners for timing repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
# The core holds the scan netlist's cells, with placement's buffers, and the
# 12 macros at 50%, with a width of 1.4 times its height. The first
# synthesis, at TIER_ENTRIES 12 and before the chain engines, gave 5,108 um2
# of cells, scan added 6,276 x 0.073 um2 and placement about 13% more, about
# 6,300 um2 in all. With 22,408 um2 of macros that asks for 57,400 um2, or
# 283.5 by 202.5 um (5,250 sites by 750 rows). The die is at its limit. At
# TIER_ENTRIES 8 with the engines, synthesis gives 6,237 um2 of cells, an
# estimated 52.2% here and 57.4% in the reduced outline, which gives up the
# north 68 rows.
export DIE_AREA = 0 0 285.66 204.66
export CORE_AREA = 1.08 1.08 284.58 203.58
export REDUCED_STRIP_ROWS = 68
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/post_floorplan.tcl
# Rows end 4.32 um beside each macro. With cells up to 1.08 um from the pins,
# the detailed router found no path out of 23 SRAM pins (DRT-0255, run 10),
# and a soft blockage in front of the pins left 824 cells there.
export MACRO_ROWS_HALO_X = 4.32
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MAX_ROUTING_LAYER = M7

# wire estimates and layers
# Global routing puts critical nets on the layers of least resistance:
# on run 14's clocked database it moved 10.6% of the long nets' length to
# M7 (1.7% before) and took the estimated worst slack from -228 to -193 ps.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/setrc.tcl
export ENABLE_RESISTANCE_AWARE = 1

# placement
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/resize.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_place.tcl
export SCAN_CHAINS_FILE = $(RESULTS_DIR)/scan_chains.tsv

# clock tree
# 20 ps of hold margin over the fast corner
export HOLD_SLACK_MARGIN = 20
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts.tcl

# finish
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final.tcl
