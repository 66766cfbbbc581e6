include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = ctu_bank
export VERILOG_FILES = $(addprefix $(CTU_ROOT)/rtl/,$(CTU_BANK_RTL))
export SDC_FILE = $(CTU_ROOT)/constraints/ctu_bank.sdc
export CTU_SDC_FILE = $(SDC_FILE)

# tag SRAMs
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export CTU_SLOW_MACRO_LIBS = $(ADDITIONAL_LIBS)
export CTU_FAST_MACRO_LIBS = $(ADDITIONAL_LIBS)
export CTU_TYPICAL_MACRO_LIBS = $(ADDITIONAL_LIBS)

# scan chains by clock and scan port bit
export SCAN_CHAINS = clk {0 1 2 3}

# floorplan
# 2,408 sites by 453 rows, about 15,900 um2: run 28's bank with the mended RTL
# took 8,232 um2 after placement and 8,604 after routing, 55.6% and 58.1% of the
# 14,800 um2 sized before the mends, so the outline grows by 7.5% at the same
# aspect to hold them at 51.8% and 54.1%; a row's height is left at the south
# and north edges, so that the outer rails keep their vias inside the die
export DIE_AREA = 0 0 130.032 122.85
export CORE_AREA = 0 0.27 130.032 122.58
export MACRO_PLACEMENT_TCL = $(CTU_ROOT)/flow/ctu_bank/macros.tcl
export PDN_TCL = $(CTU_ROOT)/flow/ctu_bank/pdn.tcl
export POST_PDN_TCL = $(CTU_ROOT)/flow/ctu_bank/pins.tcl

# placement
export PLACE_DENSITY = 0.62

# timing repair
# the routed bank's extracted setup on the SRAM address paths came out 10 ps
# worse than at global route, so repair at the tree and at global route aims
# for 20 ps
export SETUP_SLACK_MARGIN = 20
# the routed bank of run 14 ended 5 ps over the 320 ps slew limit on a net of
# 45 loads that repair at global route had passed, so repair keeps slew 10%
# under the limit
export SLEW_MARGIN = 10

# clock tree
# the tree is estimated and routed on M5 and M6, and the SRAMs are hung on the
# register tree after it is built
export CTU_CLOCK_LAYER = M5
export CTU_CTS_DETACH_MACROS = fakeram_*
export PRE_CTS_TCL = $(CTU_SCRIPTS)/pre_cts.tcl

# routing
export PRE_GLOBAL_ROUTE_TCL = $(CTU_SCRIPTS)/pre_global_route.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
