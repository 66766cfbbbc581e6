include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = ctu_top
export VERILOG_FILES = $(filter-out $(addprefix $(CTU_ROOT)/rtl/,$(CTU_BANK_RTL)),$(sort $(wildcard $(CTU_ROOT)/rtl/*.sv)))
export SDC_FILE = $(CTU_ROOT)/constraints/ctu_top.sdc
export CTU_SDC_FILE = $(SDC_FILE)

# queue SRAMs and the four banks, by the views written from the bank's database
CTU_BANK_VIEWS = $(CTU_ROOT)/build/flow/ctu_bank/views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(CTU_BANK_VIEWS)/ctu_bank.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(CTU_BANK_VIEWS)/ctu_bank_slow.lib
export CTU_SLOW_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(CTU_BANK_VIEWS)/ctu_bank_slow.lib
export CTU_FAST_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(CTU_BANK_VIEWS)/ctu_bank_fast.lib
export ADDITIONAL_GDS = $(CTU_BANK_VIEWS)/ctu_bank.gds
export CTU_BANK_CLOCK = $(CTU_BANK_VIEWS)/ctu_bank_clock.txt
export GDS_ALLOW_EMPTY = fake.*

# scan chains by clock and scan port bit; chains 0 to 15 pass through the banks
export SCAN_CHAINS = clk {16 17 18 19 20 21 22} pclk {23}

# floorplan
# two banks of 130.0 um and the 10 um channel, with 2 um to each edge, and 1.3
# times as tall; the band between the bank rows is 106.7 um
export DIE_AREA = 0 0 274.104 356.4
export CORE_AREA = 0 0.27 274.104 356.13
export MACRO_PLACEMENT_TCL = $(CTU_ROOT)/flow/ctu_top/macros.tcl
export PDN_TCL = $(CTU_ROOT)/flow/ctu_top/pdn.tcl
export POST_PDN_TCL = $(CTU_ROOT)/flow/ctu_top/pins.tcl
export POST_TAPCELL_TCL = $(CTU_ROOT)/flow/ctu_top/channels.tcl

# placement
# the routability mode's estimate counted overflow in 27% of the tiles and
# reverted to its first, uninflated placement, which then routed globally
# without overflow; the mode is left out
export PLACE_DENSITY = 0.55
export GPL_ROUTABILITY_DRIVEN = 0

# clock tree
# the builder's insertion delay clocks each clock gate ahead of the free flops
# by its subtree's delay; every gate enable comes from registers or the banks'
# outputs, so the gates can be clocked early
export PRE_CTS_TCL = $(CTU_SCRIPTS)/top_pre_cts.tcl
export POST_CTS_TCL = $(CTU_SCRIPTS)/top_post_cts.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L

# repair
# run 17 ended routing with 87 pins over the slew limit at SS on long wires of
# the APB block and the scan and APB inputs, none of them seen before routing
export SLEW_MARGIN = 10

# global route
export POST_GLOBAL_ROUTE_TCL = $(CTU_SCRIPTS)/top_post_global_route.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M5

# reports
# the stock metrics at each stage cost minutes on the top; the flow's own
# timing and clock reports stand in
export SKIP_REPORT_METRICS = 1
