# Ouzel-BDP flow settings

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = ouzel_bdp
export PLATFORM = sky130hd
export WORK_HOME ?= $(PROJECT_DIR)/build/flow

# Run-time views
# The cell list and the SRAM copies are made from the installed kit before
# anything else reads them. Make rebuilds the included file and restarts.
VIEW_DIR = $(PROJECT_DIR)/build/flow/views
KIT_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM = sky130_sram_2kbyte_1rw1r_32x512_8

include $(VIEW_DIR)/cells.mk

$(VIEW_DIR)/cells.mk: $(FLOW_DIR)/cell_list.tcl $(FLOW_DIR)/sram_views.tcl
	tclsh $(FLOW_DIR)/sram_views.tcl $(VIEW_DIR) $(SRAM_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib $(SRAM_DIR)/lef/$(SRAM).lef
	tclsh $(FLOW_DIR)/cell_list.tcl $(VIEW_DIR) $(SC_LEF) \
		$(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(KIT_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib

# Synthesis
ifeq ($(origin VERILOG_FILES), undefined)
VERILOG_FILES := $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))'))
endif
export VERILOG_FILES
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export SCAN_ENABLE_FREE = 1

# Map the adders and multipliers to the kit's full and half adders. They
# cost 1 ns each at the slow corner, but the pipeline keeps 1 ns of slack
# before placement with them and they take a quarter of the cells away.
# The platform reads the SDC's period as picoseconds, so it is given here.
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 11764
export ADDER_MAP_FILE = $(PLATFORM_DIR)/cells_adders_hd.v
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0

# Keep the Kogge-Stone carry networks, which the flow adds by default. With
# Yosys's own Brent-Kung networks the beam's overlap stage loses 0.9 ns.
export SYNTH_OPERATIONS_ARGS = -extra-map $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# Map the partial products before ABC
# ABC's area script maps a lone AND as a NAND and an inverter, two cells for
# each partial product. The project's script maps them to and2_1 first, and
# otherwise runs the flow's flat synthesis unchanged.
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl

# Corners
# Every step reads the filtered Liberty, so no step can pick a removed cell.
# The platform sets LIB_FILES to its typical corner, which override replaces.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(VIEW_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(VIEW_DIR)/$(SRAM)_TT_1p8V_25C.lib
export FAST_LIB_FILES = $(VIEW_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(VIEW_DIR)/$(SRAM)_TT_1p8V_25C.lib
override export LIB_FILES = $(SLOW_LIB_FILES)

# Wire parasitics of the estimates, at the slow corner those of sign-off's
# extraction rules
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# SRAM macros
export ADDITIONAL_LEFS = $(VIEW_DIR)/$(SRAM).lef
export ADDITIONAL_LIBS = $(VIEW_DIR)/$(SRAM)_TT_1p8V_25C.lib
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds

# Floorplan
# The outline is an L, a rectangle with its upper right corner (40% of the
# width, 45% of the height) removed. The core is the same L, 10 um inside.
# The die is the square that gives 46% starting utilization. The upper arm
# holds two banks side by side with 54 um channels at each side, and the
# band and the gaps between the bank rows take the rest of the height. The
# plan's Floorplan section derives it.
export DIE_WIDTH = 2582
export DIE_HEIGHT = 2582
export CORE_MARGIN = 10
NOTCH_X := $(shell echo "$(DIE_WIDTH) * 0.6" | bc)
NOTCH_Y := $(shell echo "$(DIE_HEIGHT) * 0.55" | bc)
CORE_RIGHT := $(shell echo "$(DIE_WIDTH) - $(CORE_MARGIN)" | bc)
CORE_TOP := $(shell echo "$(DIE_HEIGHT) - $(CORE_MARGIN)" | bc)
CORE_NOTCH_X := $(shell echo "$(NOTCH_X) - $(CORE_MARGIN)" | bc)
CORE_NOTCH_Y := $(shell echo "$(NOTCH_Y) - $(CORE_MARGIN)" | bc)
export DIE_AREA = 0 0 $(DIE_WIDTH) 0 $(DIE_WIDTH) $(NOTCH_Y) $(NOTCH_X) $(NOTCH_Y) $(NOTCH_X) $(DIE_HEIGHT) 0 $(DIE_HEIGHT)
export CORE_AREA = $(CORE_MARGIN) $(CORE_MARGIN) $(CORE_RIGHT) $(CORE_MARGIN) $(CORE_RIGHT) $(CORE_NOTCH_Y) \
	$(CORE_NOTCH_X) $(CORE_NOTCH_Y) $(CORE_NOTCH_X) $(CORE_TOP) $(CORE_MARGIN) $(CORE_TOP)

export FOOTPRINT_TCL = $(FLOW_DIR)/footprint.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export POST_TAPCELL_TCL = $(FLOW_DIR)/band.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4

# Placement
# Spread the cells to an even density
# At 0.50 the placer packed the band's left half and two clusters at its
# right, with a fifth of the core at over 50% and most of it empty, and
# global routing overflowed there. The cells and taps fill about 22% of the
# free core, so 0.30 spreads them over most of it.
export PLACE_DENSITY = 0.30
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/pre_place.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_place.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/repair_cells.tcl

# Let repair size cells across widths
# The platform holds every resize to the cell's own footprint, so repair at
# placement and after the tree could not take a buf_6 to a buf_12 or an
# inv_8 to an inv_16. On route-9's worst path a buf_6 drove 380 fF in
# 1.15 ns at ss. The placer legalizes every repair, and the ECO stage's
# repair never held to the footprint.
override export MATCH_CELL_FOOTPRINT = 0
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/tie_padding.tcl

# Repair slew and capacitance to 70% of their limits
# Repair at placement and after global routing judges estimated wires. On
# route-9 the extracted slew of pins above 0.5 ns ran 1.16 times the
# estimate at the median and 1.41 times at the 90th percentile, and the
# extracted wire of nets above 50 fF 1.38 times at the 75th percentile.
export SLEW_MARGIN = 30
export CAP_MARGIN = 30

# Clock tree
# Timing repair runs in the hook, after the constraints are read again
# against the tree, so that port delays count from its mean arrival.
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl

# Clock trees
# The hook before the tree builds both trees itself: leaf groups under the
# clock gates and leaf buffers, a tree of equal depth over them, and a
# trunk from each pin. The tree builder is pointed at the trunks' last
# nets, which have one sink each, so it adds nothing. The hook after the
# tree trims early branches with delay buffers at ss.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
	-clk_nets {clk_trunk axil_clk_trunk} \
	-buf_list {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export CONSTRAINTS_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.05

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_grt.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/pre_detail_route.tcl

# Global routing
# The stage stops on congestion, so that detailed routing only starts on a
# global route without overflow. Repair after global routing and antenna
# repair after both routers are the flow's own, with the SRAM inputs' gate
# area in the flow's copy of their LEF.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose

# ECO stage
# A pass is kept when its own extraction reaches the setup and hold targets
# (ns), the margins by which the stage's slack must exceed zero so that
# sign-off's extraction meets it. make eco-calibration on release 1.1's
# final database found no difference on any endpoint in either mode at
# either corner, once the stage read its extraction before the constraints
# and timed one corner a session, so both are zero.
export ECO_SETUP_TARGET = 0
export ECO_HOLD_TARGET = 0
export ECO_MAX_PASSES = 4

# Reroutes of a pass
# An in-place resize moves no pin by more than a few sites, so a rerouted
# net comes back about as long as before. A net on a path within 0.3 ns of
# the setup target (the most that the stage's reroutes took from one
# endpoint on release 1.1) that comes back more than 1.5 times and 20 um
# longer drops the pass. Release 1.1's resize that made its worst path took
# the input net from 237 to 708 um, and 20 um of wire is about 4 fF.
export ECO_REROUTE_WINDOW = 0.3
export ECO_REROUTE_RATIO = 1.5
export ECO_REROUTE_EXTRA = 20

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/pre_final.tcl
