# Implementation flow targets

INFL_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
INFL_BUILD ?= $(INFL_ROOT)/build
FLOW_HOME ?= /opt/orfs/flow
INFL_PYTHON ?= python3

# The outlines declared at closure (specification, RTL freeze and outline). The
# floorplan scripts derived them from the synthesized area of RTL f629e19 at 52%
# utilization, with the lane's columns beside its banks; a later synthesis keeps them,
# and the band and regions take what they leave.
INFL_LANE_DIE_HEIGHT = 2037.42
INFL_TOP_DIE_WIDTH = 8475.84

# Threads of each level's OpenROAD runs, pinned so that runs repeat exactly
LANE_CORES ?= 7
TOP_CORES ?= 7

INFL_PLATFORM = $(INFL_BUILD)/platform/ihp-sg13g2
LANE_BUILD = $(INFL_BUILD)/infl_lane
TOP_BUILD = $(INFL_BUILD)/infl
LANE_RESULTS = $(LANE_BUILD)/results/ihp-sg13g2/infl_lane/base
TOP_RESULTS = $(TOP_BUILD)/results/ihp-sg13g2/infl/base
LANE_FINAL = $(LANE_BUILD)/results/ihp-sg13g2/infl_lane/eco4
TOP_FINAL = $(TOP_BUILD)/results/ihp-sg13g2/infl/eco3

# ORFS runs its steps one at a time. Its steps of a level form one chain, and under
# make test's -j4 the lane's ORFS make stopped after the floorplan's first step with
# no message.
ORFS = env INFL_BUILD=$(INFL_BUILD) $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME)
LANE_MAKE = $(ORFS) DESIGN_CONFIG=$(INFL_ROOT)/flow/infl_lane/config.mk NUM_CORES=$(LANE_CORES)
TOP_MAKE = $(ORFS) DESIGN_CONFIG=$(INFL_ROOT)/flow/infl/config.mk NUM_CORES=$(TOP_CORES)
# the top's stages up to routing, on the routed lane's views (lane-views-routed)
TOP_MAKE_ROUTED = $(TOP_MAKE) INFL_LANE_VIEWS=$(INFL_BUILD)/infl_lane/routed

.PHONY: platform lane-synth lane-place lane-route lane-eco lane-abstract lane-fill lane-views-routed lane-views-placed top-synth top-outline top-place top-sources top-route top-eco top-abstract top-fill check-floorplan

# derived platform
platform: $(INFL_PLATFORM)/config.mk

$(INFL_PLATFORM)/config.mk: $(INFL_ROOT)/flow/platform/derive_platform.py
	$(INFL_PYTHON) $< --out $(INFL_PLATFORM)

# lane partition
# Link each level's views where the sign-off configuration reads them
lane-synth: platform
	$(LANE_MAKE) synth
	ln -sfn results/ihp-sg13g2/infl_lane/base/1_2_yosys.v $(LANE_BUILD)/synth.v

$(LANE_BUILD)/floorplan.mk: $(LANE_RESULTS)/1_synth.odb $(INFL_ROOT)/flow/floorplan/lane.py
	$(INFL_PYTHON) $(INFL_ROOT)/flow/floorplan/lane.py --platform $(INFL_PLATFORM) \
	  --synth-stat $(LANE_BUILD)/reports/ihp-sg13g2/infl_lane/base/synth_stat.txt --out $(LANE_BUILD) \
	  --die-height $(INFL_LANE_DIE_HEIGHT)

lane-place: lane-synth
	$(MAKE) -f $(lastword $(MAKEFILE_LIST)) $(LANE_BUILD)/floorplan.mk
	$(LANE_MAKE) place
	ln -sfn results/ihp-sg13g2/infl_lane/base/3_place.odb $(LANE_BUILD)/placed.odb
	$(INFL_PYTHON) $(INFL_ROOT)/flow/check_floorplan.py --level infl_lane --build $(INFL_BUILD)

# Clock tree, routing, filler and GDS. ORFS tracks these stages by date.
lane-route: lane-place
	$(LANE_MAKE) finish
	ln -sfn results/ihp-sg13g2/infl_lane/base/6_final.odb $(LANE_BUILD)/final.odb
	ln -sfn results/ihp-sg13g2/infl_lane/base/6_final.gds $(LANE_BUILD)/final.gds

# Timing ECO on the routed level, timed with the sign-off command's own extraction at its
# slow and fast corners (flow/scripts/eco.tcl), then the ORFS report and GDS steps of the
# round's variant. Three rounds: the first reroutes the nets that it changes, which costs
# slack that the second, on the new extraction, wins back, and the third repairs what
# is left with no setup margin. The level's final views are the third round's.
ECO_LIBS = $(INFL_PLATFORM)/lib/sg13g2_stdcell_$(1).lib \
           $(INFL_PLATFORM)/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_$(2).lib \
           $(INFL_PLATFORM)/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_$(2).lib
LANE_ECO_LIBS = INFL_ECO_SLOW_LIBS="$(call ECO_LIBS,slow_1p08V_125C,slow_1p08V_125C)" \
                INFL_ECO_FAST_LIBS="$(call ECO_LIBS,fast_1p32V_m40C,fast_1p32V_m55C)"
TOP_ECO_LIBS = INFL_ECO_SLOW_LIBS="$(INFL_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(LANE_BUILD)/infl_lane_slow.lib" \
               INFL_ECO_FAST_LIBS="$(INFL_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(LANE_BUILD)/infl_lane_fast.lib"

# Hold margin of each level's ECO rounds. The top keeps 0.15 ns for the metal fill,
# which sign-off's extraction leaves out: on run "Trial 1.1" the drawn fill delayed
# the capture clock at lane 0's ring inputs by 0.109 ns (implementation flow, Fill
# capacitance bound).
ECO_HOLD_MARGIN_infl_lane = 0.05
ECO_HOLD_MARGIN_infl = 0.15
# Buffers that repair_design may not add in an ECO round, since it sizes them without
# wire there (eco.tcl)
ECO_WEAK_BUFFERS = sg13g2_buf_1 sg13g2_buf_2

# One round: $(1) level, $(2) its ORFS make, $(3) its libraries, $(4) input variant,
# $(5) output variant, $(6) setup margin, $(7) 0 to leave out repair_design, $(8) more
# settings
define ECO_ROUND
	ln -sfn results/ihp-sg13g2/$(1)/$(4)/6_final.odb $(INFL_BUILD)/$(1)/final.odb
	signoff run signoff/$(1).toml -j 8 --only parasitics --out $(INFL_BUILD)/eco/$(1)-$(5)
	rm -f $(INFL_BUILD)/$(1)/results/ihp-sg13g2/$(1)/$(5)/6_1_fill.odb
	env INFL_ECO_SETUP_MARGIN=$(6) INFL_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN_$(1)) INFL_ECO_REPAIR_DESIGN=$(if $(7),$(7),1) $(3) $(8) \
	  INFL_ECO_WEAK_BUFFERS="$(ECO_WEAK_BUFFERS)" \
	  INFL_ECO_IN=$(INFL_BUILD)/$(1)/results/ihp-sg13g2/$(1)/$(4) \
	  INFL_ECO_OUT=$(INFL_BUILD)/$(1)/results/ihp-sg13g2/$(1)/$(5) \
	  INFL_ECO_SPEF=$(INFL_BUILD)/eco/$(1)-$(5)/parasitics INFL_ECO_SDC=$(INFL_ROOT)/flow/$(1)/flow.sdc \
	  $(2) FLOW_VARIANT=$(5) RUN_LOG_NAME_STEM=6_0_eco run RUN_SCRIPT=$(INFL_ROOT)/flow/scripts/eco.tcl
	test -f $(INFL_BUILD)/$(1)/results/ihp-sg13g2/$(1)/$(5)/6_1_fill.odb
	$(2) FLOW_VARIANT=$(5) do-6_report do-gds
	cp $(INFL_BUILD)/$(1)/results/ihp-sg13g2/$(1)/$(5)/6_1_fill.sdc $(INFL_BUILD)/$(1)/results/ihp-sg13g2/$(1)/$(5)/6_final.sdc
	ln -sfn results/ihp-sg13g2/$(1)/$(5)/6_final.odb $(INFL_BUILD)/$(1)/final.odb
	ln -sfn results/ihp-sg13g2/$(1)/$(5)/6_final.gds $(INFL_BUILD)/$(1)/final.gds
endef

# A third round, without repair_design, repairs only what the second round's rerouting
# left, so that it changes as few nets as it can.
LANE_VARIANTS = $(LANE_BUILD)/results/ihp-sg13g2/infl_lane
TOP_VARIANTS = $(TOP_BUILD)/results/ihp-sg13g2/infl
ECO_SCRIPT = $(INFL_ROOT)/flow/scripts/eco.tcl $(INFL_ROOT)/flow/scripts/eco_electrical.tcl

lane-eco: lane-route
	$(MAKE) -f $(lastword $(MAKEFILE_LIST)) $(LANE_FINAL)/6_final.odb
	ln -sfn results/ihp-sg13g2/infl_lane/eco4/6_final.odb $(LANE_BUILD)/final.odb
	ln -sfn results/ihp-sg13g2/infl_lane/eco4/6_final.gds $(LANE_BUILD)/final.gds
	ln -sfn results/ihp-sg13g2/infl_lane/eco4/6_final.gds $(LANE_BUILD)/infl_lane.gds

$(LANE_VARIANTS)/eco/6_final.odb: $(LANE_RESULTS)/6_final.odb $(ECO_SCRIPT)
	$(call ECO_ROUND,infl_lane,$(LANE_MAKE),$(LANE_ECO_LIBS),base,eco,0.05)

$(LANE_VARIANTS)/eco2/6_final.odb: $(LANE_VARIANTS)/eco/6_final.odb $(ECO_SCRIPT)
	$(call ECO_ROUND,infl_lane,$(LANE_MAKE),$(LANE_ECO_LIBS),eco,eco2,0.2)

# The lane's last round also speeds up the clock of registers more than 0.40 ns after the
# mean (derated, slow corner), under sign-off's 0.50 ns bar for port registers
# (eco.tcl, infl_speed_late_clocks), and repairs what that moves.
$(LANE_VARIANTS)/eco3/6_final.odb: $(LANE_VARIANTS)/eco2/6_final.odb $(ECO_SCRIPT)
	$(call ECO_ROUND,infl_lane,$(LANE_MAKE),$(LANE_ECO_LIBS),eco2,eco3,0.0,0,INFL_ECO_LATE_CLOCK=0.40 INFL_ECO_CLOCK_CELL=sg13g2_buf_16)

# A round's electrical mend follows its hold repair, so buffers that it adds can leave
# hold misses, and the lane's last round has no round after it to repair them. A fourth
# round, like the third but without the late clocks, repairs what the third left; the
# lane's final database and views are its.
$(LANE_VARIANTS)/eco4/6_final.odb: $(LANE_VARIANTS)/eco3/6_final.odb $(ECO_SCRIPT)
	$(call ECO_ROUND,infl_lane,$(LANE_MAKE),$(LANE_ECO_LIBS),eco3,eco4,0.0,0)

# Write the lane's abstract from its routed database and sign-off's extraction of it, one
# corner per run, because with both corners loaded the fast view gets the slow
# clock-to-output. The flow's own script leaves out the port drivers, which
# write_timing_model would count into every arc. LANE_ABSTRACT_SOURCE=4_cts writes views
# from the tree stage, with estimated wires, so that the top can start before the lane is
# routed, and LANE_ABSTRACT_SOURCE=3_place writes them from placement with an ideal clock.
LANE_ABSTRACT_SOURCE ?= 6_final
LANE_ABSTRACT_RESULTS = $(if $(filter 6_final,$(LANE_ABSTRACT_SOURCE)),$(LANE_FINAL),$(LANE_RESULTS))
LANE_ABSTRACT_EXTRACTION = $(if $(filter 6_final,$(LANE_ABSTRACT_SOURCE)),$(INFL_BUILD)/views/infl_lane)

# Libraries of one corner, for the corner loop of LEVEL_VIEWS: $$1 is the corner's short
# name, $$2 the cells' corner and $$3 the SRAMs'. The top reads the lane's view of the corner.
LANE_CORNER_LIBS = $(INFL_PLATFORM)/lib/sg13g2_stdcell_$$2.lib \
  $(INFL_PLATFORM)/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_$$3.lib $(INFL_PLATFORM)/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_$$3.lib
TOP_CORNER_LIBS = $(INFL_PLATFORM)/lib/sg13g2_stdcell_$$2.lib $(LANE_FINAL)/infl_lane_$$1.lib

# LEFs that give the antenna areas of the cells on each level's port nets
LANE_ANTENNA_LEFS = $(INFL_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(INFL_PLATFORM)/lef/RM_IHPSG13_1P_2048x64_c2_bm_bist.lef $(INFL_PLATFORM)/lef/RM_IHPSG13_1P_512x16_c2_bm_bist.lef
TOP_ANTENNA_LEFS = $(INFL_PLATFORM)/lef/sg13g2_stdcell.lef $(LANE_FINAL)/infl_lane.lef

# The three corner views and the LEF with its pin antenna values: $(1) level, $(2) folder of
# the database, $(3) its stage, $(4) folder for sign-off's extraction of it (empty before
# routing), $(5) output folder, $(6) libraries of a corner, $(7) antenna LEFs, $(8) threads.
# Each corner is timed on sign-off's own SPEF of that corner (maximum RC at the slow one,
# minimum at the fast one), which is also what the hand-off gives the chip. The extraction
# names its database with -D, so it never depends on where final.odb points while ECO
# rounds and other views run beside it.
define LEVEL_VIEWS
	$(if $(4),signoff run signoff/$(1).toml -j $(8) --only parasitics -D database=$(2)/$(3).odb --out $(4))
	for corner in "slow slow_1p08V_125C slow_1p08V_125C" "fast fast_1p32V_m40C fast_1p32V_m55C" \
	              "typ typ_1p20V_25C typ_1p20V_25C"; do set -- $$corner; \
	  env INFL_ROOT=$(INFL_ROOT) PLATFORM_DIR=$(INFL_PLATFORM) INFL_ABSTRACT_DESIGN=$(1) INFL_ABSTRACT_DIR=$(5) \
	    INFL_ABSTRACT_ODB=$(2)/$(3).odb INFL_ABSTRACT_SDC=$(2)/$(3).sdc INFL_ABSTRACT_SPEF=$(if $(4),$(4)/parasitics/$$2.spef) \
	    INFL_ABSTRACT_CORNER=$$1 INFL_ABSTRACT_LIBS="$(6)" INFL_ANTENNA_LEFS="$(7)" \
	    openroad -threads $(8) -no_init -exit $(INFL_ROOT)/flow/scripts/abstract.tcl || exit 1; \
	done
endef

lane-abstract: lane-eco
	$(MAKE) -f $(lastword $(MAKEFILE_LIST)) $(LANE_ABSTRACT_RESULTS)/infl_lane.lef
	$(INFL_PYTHON) $(INFL_ROOT)/flow/check_floorplan.py --level infl_lane --lef $(LANE_ABSTRACT_RESULTS)/infl_lane.lef

ABSTRACT_SCRIPTS = $(INFL_ROOT)/flow/scripts/abstract.tcl $(INFL_ROOT)/flow/scripts/pin_antenna.tcl

$(LANE_ABSTRACT_RESULTS)/infl_lane.lef: $(LANE_ABSTRACT_RESULTS)/$(LANE_ABSTRACT_SOURCE).odb $(ABSTRACT_SCRIPTS)
	$(call LEVEL_VIEWS,infl_lane,$(LANE_ABSTRACT_RESULTS),$(LANE_ABSTRACT_SOURCE),$(LANE_ABSTRACT_EXTRACTION),$(LANE_ABSTRACT_RESULTS),$(LANE_CORNER_LIBS),$(LANE_ANTENNA_LEFS),$(LANE_CORES))
	for view in infl_lane.lef infl_lane_slow.lib infl_lane_fast.lib; do \
	  ln -sfn $(LANE_ABSTRACT_RESULTS)/$$view $(LANE_BUILD)/$$view; done
	ln -sfn $(LANE_ABSTRACT_RESULTS)/infl_lane_typ.lib $(LANE_BUILD)/infl_lane_typical.lib

# Metal and Activ fill in each level's final GDS (implementation flow, Metal fill). The lane
# fills inside its abstract's obstructions, less its SRAMs and their 20 um placement halo on
# the layers that they obstruct; the top fills outside the lanes, whose cells it takes from
# the filled lane GDS. Sign-off and the top's GDS read the filled GDS through the links.
FILL_SCRIPT = $(INFL_ROOT)/scripts/metal_fill.py
FILL_THREADS ?= 3
LANE_SRAM_LEFS = $(INFL_PLATFORM)/lef/RM_IHPSG13_1P_2048x64_c2_bm_bist.lef \
                 $(INFL_PLATFORM)/lef/RM_IHPSG13_1P_512x16_c2_bm_bist.lef

lane-fill: lane-abstract
	$(MAKE) -f $(lastword $(MAKEFILE_LIST)) $(LANE_FINAL)/6_final_fill.gds
	ln -sfn results/ihp-sg13g2/infl_lane/eco4/6_final_fill.gds $(LANE_BUILD)/final.gds
	ln -sfn results/ihp-sg13g2/infl_lane/eco4/6_final_fill.gds $(LANE_BUILD)/infl_lane.gds

$(LANE_FINAL)/6_final_fill.gds: $(LANE_FINAL)/6_final.gds $(LANE_FINAL)/infl_lane.lef $(FILL_SCRIPT)
	$(INFL_PYTHON) $(FILL_SCRIPT) --gds $(LANE_FINAL)/6_final.gds --def $(LANE_FINAL)/6_final.def \
	  --top infl_lane --abstract $(LANE_FINAL)/infl_lane.lef $(addprefix --macro-lef ,$(LANE_SRAM_LEFS)) \
	  --macro-halo 20 --threads $(FILL_THREADS) --out $@.partial
	mv $@.partial $@

top-fill: top-eco lane-fill
	$(MAKE) -f $(lastword $(MAKEFILE_LIST)) $(TOP_FINAL)/6_final_fill.gds
	ln -sfn results/ihp-sg13g2/infl/eco3/6_final_fill.gds $(TOP_BUILD)/final.gds

$(TOP_FINAL)/6_final_fill.gds: $(TOP_FINAL)/6_final.gds $(LANE_FINAL)/6_final_fill.gds $(FILL_SCRIPT)
	$(INFL_PYTHON) $(FILL_SCRIPT) --gds $(TOP_FINAL)/6_final.gds --def $(TOP_FINAL)/6_final.def \
	  --top infl --block infl_lane=$(LANE_FINAL)/6_final_fill.gds --threads $(FILL_THREADS) --out $@.partial
	mv $@.partial $@

# Views of the routed lane before its ECO rounds, in a folder of their own. The top's
# placement, tree and routing read these, so that they run beside the lane's ECO rounds;
# the top's ECO rounds, its GDS and its sign-off read the final views, so that what the
# rounds changed inside the lane is repaired and judged there. The rounds touch no clock
# net and hold every cell on a port net.
LANE_ROUTED_VIEWS = $(LANE_BUILD)/routed
lane-views-routed: lane-route
	$(MAKE) -f $(lastword $(MAKEFILE_LIST)) $(LANE_ROUTED_VIEWS)/infl_lane.lef

$(LANE_ROUTED_VIEWS)/infl_lane.lef: $(LANE_RESULTS)/6_final.odb $(ABSTRACT_SCRIPTS)
	mkdir -p $(LANE_ROUTED_VIEWS)
	$(call LEVEL_VIEWS,infl_lane,$(LANE_RESULTS),6_final,$(INFL_BUILD)/views/infl_lane-routed,$(LANE_ROUTED_VIEWS),$(LANE_CORNER_LIBS),$(LANE_ANTENNA_LEFS),$(LANE_CORES))
	ln -sfn $(LANE_RESULTS)/6_final.gds $(LANE_ROUTED_VIEWS)/infl_lane.gds

# Views from the placed lane, for the top's early checks in CI
lane-views-placed: lane-place
	$(MAKE) -f $(lastword $(MAKEFILE_LIST)) LANE_ABSTRACT_SOURCE=3_place $(LANE_RESULTS)/infl_lane.lef

# top level
# The top's netlist needs no lane abstract; linking it into a database does.
top-synth: platform
	$(TOP_MAKE) $(TOP_RESULTS)/1_2_yosys.v
	ln -sfn results/ihp-sg13g2/infl/base/1_2_yosys.v $(TOP_BUILD)/synth.v

$(TOP_BUILD)/floorplan.mk: $(TOP_RESULTS)/1_2_yosys.v $(LANE_ROUTED_VIEWS)/infl_lane.lef $(INFL_ROOT)/flow/floorplan/top.py
	$(INFL_PYTHON) $(INFL_ROOT)/flow/floorplan/top.py --platform $(INFL_PLATFORM) \
	  --lane-lef $(LANE_ROUTED_VIEWS)/infl_lane.lef \
	  --synth-stat $(TOP_BUILD)/reports/ihp-sg13g2/infl/base/synth_stat.txt --out $(TOP_BUILD) \
	  --die-width $(INFL_TOP_DIE_WIDTH)

# The top's outline from the placed lane's views, checked before any top database
top-outline: top-synth lane-views-placed
	$(INFL_PYTHON) $(INFL_ROOT)/flow/floorplan/top.py --platform $(INFL_PLATFORM) \
	  --lane-lef $(LANE_RESULTS)/infl_lane.lef \
	  --synth-stat $(TOP_BUILD)/reports/ihp-sg13g2/infl/base/synth_stat.txt --out $(INFL_BUILD)/outline \
	  --die-width $(INFL_TOP_DIE_WIDTH)
	$(INFL_PYTHON) $(INFL_ROOT)/flow/check_floorplan.py --level infl --outline $(INFL_BUILD)/outline/floorplan.mk

top-place: top-synth lane-views-routed
	$(MAKE) -f $(lastword $(MAKEFILE_LIST)) $(TOP_BUILD)/floorplan.mk
	$(TOP_MAKE_ROUTED) place
	ln -sfn results/ihp-sg13g2/infl/base/3_place.odb $(TOP_BUILD)/placed.odb
	$(INFL_PYTHON) $(INFL_ROOT)/flow/check_floorplan.py --level infl --build $(INFL_BUILD)

# The top's supply sources for sign-off's IR analysis, from its floorplan database:
# every TopMetal2 strap fed at its west and east ends (signoff/infl_supply.toml, committed)
top-sources:
	$(INFL_PYTHON) $(INFL_ROOT)/flow/supply_sources.py --odb $(TOP_RESULTS)/2_floorplan.odb \
	  --out $(INFL_ROOT)/signoff/infl_supply.toml

top-route: top-place
	$(TOP_MAKE_ROUTED) finish
	ln -sfn results/ihp-sg13g2/infl/base/6_final.odb $(TOP_BUILD)/final.odb
	ln -sfn results/ihp-sg13g2/infl/base/6_final.gds $(TOP_BUILD)/final.gds

top-eco: top-route lane-fill
	$(MAKE) -f $(lastword $(MAKEFILE_LIST)) $(TOP_FINAL)/6_final.odb
	ln -sfn results/ihp-sg13g2/infl/eco3/6_final.odb $(TOP_BUILD)/final.odb
	ln -sfn results/ihp-sg13g2/infl/eco3/6_final.gds $(TOP_BUILD)/final.gds

# The top's own abstract, for the hand-off, from its final database and the lane's final views
top-abstract: top-eco lane-abstract
	$(MAKE) -f $(lastword $(MAKEFILE_LIST)) $(TOP_FINAL)/infl.lef
	$(INFL_PYTHON) $(INFL_ROOT)/flow/check_floorplan.py --level infl --lef $(TOP_FINAL)/infl.lef

# Obstruct TopMetal2 in the top's LEF only between its supply straps
$(TOP_FINAL)/infl.lef: $(TOP_FINAL)/6_final.odb $(LANE_FINAL)/infl_lane.lef $(ABSTRACT_SCRIPTS) $(INFL_ROOT)/flow/scripts/lef_straps.py
	$(call LEVEL_VIEWS,infl,$(TOP_FINAL),6_final,$(INFL_BUILD)/views/infl,$(TOP_FINAL),$(TOP_CORNER_LIBS),$(TOP_ANTENNA_LEFS),$(TOP_CORES))
	$(INFL_PYTHON) $(INFL_ROOT)/flow/scripts/lef_straps.py --lef $@ || { rm -f $@; exit 1; }

# The top's hold repair keeps 0.7 ns of setup (INFL_ECO_HOLD_SETUP_MARGIN), above what the
# fill-timing check takes from the merger's registers at the east end, where the metal
# fill on the launch clock and the data costs 0.61 ns and its 0.45 ns on the capture
# clock is not credited. In run "Mend 2" a floor of 0.6 ns left u_merger/carry[0] at
# +0.601 ns at sign-off and -0.009 ns with the fill bound; in run "Candidate 1.1" hold
# repair with no floor had taken the merger's paths from +1.22 ns to +0.30 ns
# (implementation flow, Fill capacitance bound). Setup repair keeps its small margins:
# its size-up moves crash this OpenROAD on the routed top (eco.tcl).
$(TOP_VARIANTS)/eco/6_final.odb: $(TOP_RESULTS)/6_final.odb $(ECO_SCRIPT)
	$(call ECO_ROUND,infl,$(TOP_MAKE),$(TOP_ECO_LIBS),base,eco,0.05,,INFL_ECO_HOLD_SETUP_MARGIN=0.7)

$(TOP_VARIANTS)/eco2/6_final.odb: $(TOP_VARIANTS)/eco/6_final.odb $(ECO_SCRIPT)
	$(call ECO_ROUND,infl,$(TOP_MAKE),$(TOP_ECO_LIBS),eco,eco2,0.2,,INFL_ECO_HOLD_SETUP_MARGIN=0.7)

$(TOP_VARIANTS)/eco3/6_final.odb: $(TOP_VARIANTS)/eco2/6_final.odb $(ECO_SCRIPT)
	$(call ECO_ROUND,infl,$(TOP_MAKE),$(TOP_ECO_LIBS),eco2,eco3,0.0,0,INFL_ECO_HOLD_SETUP_MARGIN=0.7)

# own floorplan and scan check on both placed levels
check-floorplan:
	$(INFL_PYTHON) $(INFL_ROOT)/flow/check_floorplan.py --level infl_lane --build $(INFL_BUILD)
	$(INFL_PYTHON) $(INFL_ROOT)/flow/check_floorplan.py --level infl --build $(INFL_BUILD)
