# Lane partition flow settings

export INFL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
export INFL_BUILD ?= $(INFL_ROOT)/build
export INFL_FLOW = $(INFL_ROOT)/flow
export INFL_LEVEL_BUILD = $(INFL_BUILD)/infl_lane

export DESIGN_NAME = infl_lane
export DESIGN_NICKNAME = infl_lane
export PLATFORM = ihp-sg13g2
export PLATFORM_DIR = $(INFL_BUILD)/platform/ihp-sg13g2
export WORK_HOME = $(INFL_LEVEL_BUILD)
export FLOW_VARIANT = base
export NUM_CORES ?= 3

# macros
export INFL_MACROS = RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(INFL_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(INFL_MACROS),$(PLATFORM_DIR)/gds/$(m).gds)
export ADDITIONAL_LIBS = $(foreach m,$(INFL_MACROS),$(PLATFORM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(INFL_MACROS),$(PLATFORM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(INFL_MACROS),$(PLATFORM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)

# corners
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(INFL_ROOT)/rtl/infl_pkg.sv \
                       $(sort $(wildcard $(INFL_ROOT)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(INFL_ROOT)/rtl/lane/*.sv))
export SDC_FILE = $(INFL_FLOW)/infl_lane/flow.sdc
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
export IO_CONSTRAINTS = $(INFL_FLOW)/scripts/lane_pins.tcl
export MACRO_PLACEMENT_TCL = $(INFL_FLOW)/scripts/lane_macros.tcl
export TAPCELL_TCL = $(INFL_FLOW)/scripts/tapcell.tcl
export INFL_ROW_MIN_WIDTH = 40
export INFL_HALO = 20
export INFL_HALO_Y = $(INFL_HALO)
export PDN_TCL = $(INFL_FLOW)/scripts/lane_pdn.tcl

# placement
# Repair electrical limits with room for sign-off's 1.12 times nominal capacitance at
# the slow corner
export CAP_MARGIN = 20
# The ECO buffers an SRAM output whose extracted slow-corner load passes its 64 fF limit
# less that margin, and strengthens the driver of an SRAM input whose slew passes its
# 0.5952 ns limit less the slew margin, since repair_design judges these nets by its
# own wire estimate (flow/scripts/eco.tcl)
export INFL_ECO_MACROS = $(INFL_MACROS)
export INFL_ECO_MACRO_LOAD = 0.0512
export INFL_ECO_MACRO_BUFFER = sg13g2_buf_4
export INFL_ECO_MACRO_SLEW = 0.476
export SLEW_MARGIN = 20

export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(INFL_FLOW)/scripts/post_global_place.tcl
# Spare gates, about 1% of the logic cells (implementation flow, "Spare cells")
export INFL_SPARE_SHARE = 0.01
# Buffer tree of the scan enable, within the cells' fanout limit of 8 (implementation
# flow, "Scan enable tree")
export PRE_RESIZE_TCL = $(INFL_FLOW)/scripts/pre_resize.tcl
export INFL_FANOUT_TREE_PORTS = scan_en
export INFL_FANOUT_TREE_FANOUT = 8
export INFL_FANOUT_TREE_BUFFERS = sg13g2_buf_4 sg13g2_buf_8
export POST_DETAIL_PLACE_TCL = $(INFL_FLOW)/scripts/place_repair.tcl
# Weak drivers on long nets: after setup repair at placement and after the tree, a
# drive-1 driver on a path under 3.0 ns of slack gets at least one unit of drive for
# each 0.04 pF of estimated load (implementation flow, "Weak drivers on long nets")
export INFL_WEAK_DRIVER_LOAD = 0.04
export INFL_WEAK_DRIVER_SLACK = 3.0
export INFL_WEAK_DRIVER_BUFFERS = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export INFL_SCAN_CHAINS = 0 clk 1 clk

# clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
# CTS_ARGS replaces the two settings above, so they are repeated. Without dummy loads,
# since the tree builder takes sg13g2_inv_1 for them (120 on the lane's clock nets).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                  -distance_between_buffers $(CTS_BUF_DISTANCE) -buf_list "$(CTS_BUF_LIST)" -dont_use_dummy_load
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(INFL_FLOW)/scripts/cts_repair.tcl
# A register that the tree builder hangs on a trunk net of the tree gets a leaf buffer
# of this cell beside its clock pin (flow/scripts/trunk_registers.tcl)
export INFL_TRUNK_REGISTER_BUFFER = sg13g2_buf_4
export INFL_SDC_FILE := $(SDC_FILE)
# The banks take their clock 0.25 ns ahead of their capture registers (bank_clock.tcl),
# which the read adds to the 1.98 ns that it leaves.
export INFL_BANK_CLOCK_LEAD = 0.25
export INFL_BANK_CLOCK_BUFFER = sg13g2_buf_8
export HOLD_SLACK_MARGIN = 0.10
# Repair at global route aims for that stage's margin
export SETUP_SLACK_MARGIN = $(INFL_SETUP_MARGIN_GRT)

# routing and finishing
export PRE_GLOBAL_ROUTE_TCL = $(INFL_FLOW)/scripts/pre_global_route.tcl
# Allow 100 rounds of congestion repair in place of the stock 30, since the south-east
# column's neck can need more (implementation flow, Global routing). Rounds run only
# while overflow remains.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 5 -verbose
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
    $(INFL_FLOW)/scripts/scan_swap.tcl $(INFL_FLOW)/scripts/lane_pins.tcl $(PLATFORM_DIR)/config.mk
$(INFL_RESULTS)/3_3_place_gp.odb: $(INFL_FLOW)/scripts/post_global_place.tcl $(INFL_FLOW)/scripts/spare_cells.tcl $(INFL_FLOW)/scripts/scan_stitch.tcl $(INFL_FLOW)/scripts/port_buffers.tcl
$(INFL_RESULTS)/3_4_place_resized.odb: $(INFL_FLOW)/scripts/pre_resize.tcl $(INFL_FLOW)/scripts/fanout_tree.tcl
$(INFL_RESULTS)/3_5_place_dp.odb: $(INFL_FLOW)/scripts/place_repair.tcl $(INFL_FLOW)/scripts/repair_chains.tcl \
    $(INFL_FLOW)/scripts/weak_drivers.tcl $(PLATFORM_DIR)/rc_$(DESIGN_NAME).tcl
$(INFL_RESULTS)/4_1_cts.odb: $(INFL_FLOW)/scripts/cts_repair.tcl $(INFL_FLOW)/scripts/weak_drivers.tcl $(SDC_FILE)
$(INFL_RESULTS)/5_1_grt.odb: $(PLATFORM_DIR)/fastroute.tcl $(PLATFORM_DIR)/route_adjustments.tcl $(INFL_FLOW)/scripts/pre_global_route.tcl \
    $(INFL_FLOW)/scripts/edge_diodes.tcl
