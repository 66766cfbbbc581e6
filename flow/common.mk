CTU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CTU_SCRIPTS := $(CTU_ROOT)/flow/scripts

export PLATFORM = asap7

# the bank's own RTL, which the top sees only through the bank's views
CTU_BANK_RTL = ctu_bank.sv ctu_bank_first.sv ctu_bank_tags.sv ctu_ecc_decode.sv ctu_ecc_encode.sv ctu_tag_ram.sv

# synthesis
# LVT comes first, so flops, clock buffers, ties and fill are LVT; ABC then picks
# the fastest threshold gate by gate, and the SLVT share is measured after repair
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 943

# constraints
# the flow times the func clock with scan_en free, so shift paths get hold repair
export SIGNOFF_MODE = flow

# timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(CTU_SLOW_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(CTU_FAST_MACRO_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(CTU_TYPICAL_MACRO_LIBS)
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# floorplan
export POST_FLOORPLAN_TCL = $(CTU_SCRIPTS)/scan_swap.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# placement
export POST_GLOBAL_PLACE_TCL = $(CTU_SCRIPTS)/post_global_place.tcl
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export POST_DETAIL_PLACE_TCL = $(CTU_SCRIPTS)/supply_connect.tcl

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(CTU_SCRIPTS)/post_cts.tcl

# routing
export POST_GLOBAL_ROUTE_TCL = $(CTU_SCRIPTS)/supply_connect.tcl

# reports
export SKIP_REPORT_METRICS = 0
