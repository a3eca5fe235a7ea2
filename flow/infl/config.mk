# Top level flow settings

export INFL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
export INFL_BUILD ?= $(INFL_ROOT)/build
export INFL_FLOW = $(INFL_ROOT)/flow
export INFL_LEVEL_BUILD = $(INFL_BUILD)/infl

export DESIGN_NAME = infl
export DESIGN_NICKNAME = infl
export PLATFORM = ihp-sg13g2
export PLATFORM_DIR = $(INFL_BUILD)/platform/ihp-sg13g2
export WORK_HOME = $(INFL_LEVEL_BUILD)
export FLOW_VARIANT = base
export NUM_CORES ?= 3

# lane partition, from the lane's own run
INFL_LANE_VIEWS ?= $(INFL_BUILD)/infl_lane
export ADDITIONAL_LEFS = $(INFL_LANE_VIEWS)/infl_lane.lef
export ADDITIONAL_SLOW_LIBS = $(INFL_LANE_VIEWS)/infl_lane_slow.lib
export ADDITIONAL_FAST_LIBS = $(INFL_LANE_VIEWS)/infl_lane_fast.lib
export ADDITIONAL_GDS = $(INFL_LANE_VIEWS)/infl_lane.gds

# Give synthesis the lane's SRAMs as black boxes too, because it reads the lane's
# RTL to find the block's ports.
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_typ_1p20V_25C.lib \
                         $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_typ_1p20V_25C.lib

# corners
export CORNERS = slow fast

# Synthesis reads only the cells, so that it can run before the lane's abstract exists
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(INFL_ROOT)/rtl/infl_pkg.sv \
                       $(sort $(wildcard $(INFL_ROOT)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(INFL_ROOT)/rtl/lane/*.sv)) \
                       $(sort $(wildcard $(INFL_ROOT)/rtl/top/*.sv))
export SYNTH_BLACKBOXES = infl_lane
export SDC_FILE = $(INFL_FLOW)/infl/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 11760
# The flow's speed script (ABC_AREA = 0): on the frozen RTL it maps each level to about
# a fifth fewer logic cells than the area script (which maps for delay), at the same
# cell area (runs/first_synthesis.rst, "Mapping script")
export ABC_AREA = 0
export REMOVE_ABC_BUFFERS = 1
export SYNTH_HIERARCHICAL = 1

# floorplan
-include $(INFL_LEVEL_BUILD)/floorplan.mk
export INFL_FLOORPLAN_TCL = $(INFL_LEVEL_BUILD)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(INFL_FLOW)/scripts/scan_swap.tcl
export IO_CONSTRAINTS = $(INFL_FLOW)/scripts/top_pins.tcl
export MACRO_PLACEMENT_TCL = $(INFL_FLOW)/scripts/top_macros.tcl
# The lanes need no halo, and the macro placer's default one does not fit the core.
export MACRO_PLACE_HALO = 0 0
export TAPCELL_TCL = $(INFL_FLOW)/scripts/tapcell.tcl
export INFL_ROW_MIN_WIDTH = 10
export INFL_HALO = 0
# Drop the corridor row under each lane, whose top Metal1 rail would reach 0.11 um into
# the lane's Metal1 obstruction at its south edge
export INFL_HALO_Y = 0.5
export PDN_TCL = $(INFL_FLOW)/scripts/top_pdn.tcl

# placement
# Repair electrical limits with room for sign-off's 1.12 times nominal capacitance at
# the slow corner
export CAP_MARGIN = 20
export SLEW_MARGIN = 20

export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(INFL_FLOW)/scripts/post_global_place.tcl
# Spare gates, about 1% of the logic cells (implementation flow, "Spare cells")
export INFL_SPARE_SHARE = 0.01
# Buffer tree of the scan enable, within the cells' fanout limit of 8 (implementation
# flow, "Scan enable tree")
export PRE_RESIZE_TCL = $(INFL_FLOW)/scripts/pre_resize.tcl
export INFL_FANOUT_TREE_PORTS = scan_en
export INFL_FANOUT_TREE_FANOUT = 8
export INFL_FANOUT_TREE_BUFFERS = sg13g2_buf_4 sg13g2_buf_8
export INFL_REGION_REGISTERS = 1
export POST_DETAIL_PLACE_TCL = $(INFL_FLOW)/scripts/place_repair.tcl
# Repeaters of nets that reach over 1,000 um go from the channels to the corridor, at
# drive 8 or more (implementation flow, "Nets across the strip")
export INFL_CORRIDOR_SPAN = 1000
export INFL_CORRIDOR_DRIVE = 8
# Weak drivers on long nets: after setup repair at placement and after the tree, a
# drive-1 driver on a path under 3.0 ns of slack gets at least one unit of drive for
# each 0.04 pF of estimated load (implementation flow, "Weak drivers on long nets")
export INFL_WEAK_DRIVER_LOAD = 0.04
export INFL_WEAK_DRIVER_SLACK = 3.0
export INFL_WEAK_DRIVER_BUFFERS = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export INFL_SCAN_CHAINS = 8 clk 9 clk 10 reg_clk
export INFL_LANE_MASTER = infl_lane
export INFL_BLOCK_CHAINS = $(INFL_LANE_MASTER) 2

# clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
# CTS_ARGS replaces the two settings above, so they are repeated. Without dummy loads,
# since the tree builder takes sg13g2_inv_1 for them (120 on the lane's clock nets).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                  -distance_between_buffers $(CTS_BUF_DISTANCE) -buf_list "$(CTS_BUF_LIST)" -dont_use_dummy_load
# The spine's repeaters in the corridor, and the cells that delay the regions' roots
export INFL_CLOCK_SPINE_CELL = sg13g2_buf_16
export INFL_CLOCK_STEP = 550
export INFL_CLOCK_DELAY_CELL = sg13g2_buf_4
export INFL_CLOCK_GATE_CELL = sg13g2_slgcp_1
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(INFL_FLOW)/scripts/top_clock.tcl
export POST_CTS_TCL = $(INFL_FLOW)/scripts/cts_repair.tcl
# A register that the tree builder hangs on a trunk net of the tree gets a leaf buffer
# of this cell beside its clock pin (flow/scripts/trunk_registers.tcl)
export INFL_TRUNK_REGISTER_BUFFER = sg13g2_buf_4
export INFL_SDC_FILE := $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.10
# Hold repair after the tree takes only the shortest delay cell. With all three it put
# an sg13g2_dlygate4sd3_1 (0.86 ns at the slow corner) on m_axis_tready's trunk for a
# 25 ps need at the fast corner, in front of every merger output register.
export INFL_HOLD_CELLS = sg13g2_dlygate4sd1_1
# Repair at global route aims for that stage's margin
export SETUP_SLACK_MARGIN = $(INFL_SETUP_MARGIN_GRT)

# routing and finishing
export PRE_GLOBAL_ROUTE_TCL = $(INFL_FLOW)/scripts/top_grt.tcl
export INFL_EDGE_DIODE_CELL = sg13g2_antennanp
export INFL_EDGE_DIODE_SKIP = clk reg_clk
# Filler without decap, since decap cells as filler after routing break Metal1 rules.
# The wider fill cells carry more Activ (sg13g2_fill_8 37%, sg13g2_fill_1 24%), which the
# kit's global Activ minimum of 35% needs, since Activ fill finds room only beside macros.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export SKIP_REPORT_METRICS = 1

# stage inputs that ORFS does not track
INFL_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)
$(INFL_RESULTS)/2_1_floorplan.odb: $(INFL_LEVEL_BUILD)/floorplan.mk $(INFL_FLOORPLAN_TCL) \
    $(INFL_FLOW)/scripts/scan_swap.tcl $(INFL_FLOW)/scripts/top_pins.tcl $(INFL_FLOW)/scripts/top_macros.tcl \
    $(PLATFORM_DIR)/config.mk
$(INFL_RESULTS)/3_3_place_gp.odb: $(INFL_FLOW)/scripts/post_global_place.tcl $(INFL_FLOW)/scripts/region_registers.tcl $(INFL_FLOW)/scripts/spare_cells.tcl $(INFL_FLOW)/scripts/scan_stitch.tcl $(INFL_FLOW)/scripts/port_buffers.tcl
$(INFL_RESULTS)/3_4_place_resized.odb: $(INFL_FLOW)/scripts/pre_resize.tcl $(INFL_FLOW)/scripts/fanout_tree.tcl
$(INFL_RESULTS)/3_5_place_dp.odb: $(INFL_FLOW)/scripts/place_repair.tcl $(INFL_FLOW)/scripts/repair_chains.tcl \
    $(INFL_FLOW)/scripts/weak_drivers.tcl $(INFL_FLOW)/scripts/corridor_repeaters.tcl $(PLATFORM_DIR)/rc_$(DESIGN_NAME).tcl
$(INFL_RESULTS)/4_1_cts.odb: $(INFL_FLOW)/scripts/cts_repair.tcl $(INFL_FLOW)/scripts/weak_drivers.tcl $(INFL_FLOW)/scripts/top_clock.tcl \
    $(INFL_FLOW)/scripts/top_clock_balance.tcl $(INFL_FLOW)/scripts/region_registers.tcl $(INFL_FLOW)/scripts/clock_wire_rc.tcl $(PLATFORM_DIR)/rc_$(DESIGN_NAME).tcl \
    $(SDC_FILE)
$(INFL_RESULTS)/5_1_grt.odb: $(PLATFORM_DIR)/fastroute.tcl $(PLATFORM_DIR)/route_adjustments.tcl $(INFL_FLOW)/scripts/pre_global_route.tcl $(INFL_FLOW)/scripts/top_grt.tcl \
    $(INFL_FLOW)/scripts/edge_diodes.tcl
