export PLATFORM = sky130hd
export DESIGN_NAME = txiq
export DESIGN_NICKNAME = txiq

export TXIQ_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export WORK_HOME ?= $(TXIQ_ROOT)/build/flow
export NUM_CORES = 8

# sources
RTL_DIR ?= $(TXIQ_ROOT)/rtl
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(TXIQ_ROOT)/flow/flow.sdc
export TXIQ_SDC = $(SDC_FILE)

# kit views
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_NAMES = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
export TXIQ_VIEWS = $(WORK_HOME)/views
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(TXIQ_VIEWS)/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(SRAM_NAMES),$(TXIQ_VIEWS)/$(name)_TT_1p8V_25C.lib)
export ADDITIONAL_GDS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/gds/$(name).gds)

# the macros have a typical view only, so both corners use it
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# synthesis
# enable flip-flops have no scan form among the sdfrtp and sdfxtp cells, so synthesis maps enables to a mux
export DONT_USE_CELLS = sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# Every unit keeps its module, so constants at a module's ports (the zero-padded multiplier operands) stay as
# logic unless they are propagated across the hierarchy. Left in, they drove 20 loads from one xor2_1 tied to
# a constant, which no timing path reaches and repair_design never sized (run L, slew up to 3.3 ns at ss).
export SYNTH_OPT_HIER = 1
# The platform's adder map turns the carry-save rows of the multipliers into fa and ha cells. With -noabc the
# carry-propagate adders stay Kogge-Stone trees. With ABC in the coarse synthesis the same map had left ripple
# chains in them, which missed setup at ss by 11 ns (run record "Cell count and adder mapping").
export ABC_AREA = 1
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 12658

# floorplan
-include $(WORK_HOME)/floorplan.mk
export FOOTPRINT_TCL = $(TXIQ_ROOT)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TXIQ_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TXIQ_ROOT)/flow/macro_check.tcl
export TAPCELL_TCL = $(TXIQ_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(TXIQ_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(TXIQ_ROOT)/flow/pdn_pins.tcl
export TXIQ_MACRO_HALO = 10
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3
export FASTROUTE_TCL = $(TXIQ_ROOT)/flow/fastroute.tcl

# placement
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1

# CI places without the timing-driven repair rounds, which take most of the placement time at this size
ifeq ($(TXIQ_CI),1)
export GPL_TIMING_DRIVEN = 0
endif
export GPL_ROUTABILITY_DRIVEN = 0
export BUFFER_PORTS_ARGS = -buffer_cell sky130_fd_sc_hd__buf_4
export POST_GLOBAL_PLACE_TCL = $(TXIQ_ROOT)/flow/scan_stitch.tcl
export TXIQ_SCAN_CHAINS = $(WORK_HOME)/scan_chains.txt

# clock tree and repair
# Leaf clusters of up to 30 sinks within 100 um take one level off the lanes' and the core's trees.
export CTS_CLUSTER_SIZE = 30
export CTS_CLUSTER_DIAMETER = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TXIQ_ROOT)/flow/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# routing
export PRE_GLOBAL_ROUTE_TCL = $(TXIQ_ROOT)/flow/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TXIQ_ROOT)/flow/post_global_route.tcl
export PRE_DETAIL_PLACE_TCL = $(TXIQ_ROOT)/flow/tie_padding.tcl
export PRE_CTS_TCL = $(TXIQ_ROOT)/flow/clock_roots.tcl

# final report
export PWR_NETS_VOLTAGES = VPWR 1.8
export GND_NETS_VOLTAGES = VGND 0.0
