# Onomichi-INFL build

SHELL := /bin/bash
.DEFAULT_GOAL := help

INFL_ROOT := $(abspath .)
INFL_BUILD := $(INFL_ROOT)/build
SIGNOFF_CORES ?= 8
export TMPDIR := /tmp

include flow/flow.mk

.PHONY: help test ci cases check-model model function function-top function-lane lane-function mutants early early-lane early-top \
        signoff signoff-lane signoff-top own-checks-after-eco antenna-after-signoff handoff test-steps coverage xcheck scan-shift own-checks antenna-strict \
        physical-lane physical-top eco-names flat-timing mutant-proofs rc-fit density fill-protect fill-extract fill-bound view-compare

help:
	@echo "make test         checks that CI runs on every landing"
	@echo "make eco-names    the ECO rounds' electrical mend on escaped names (tests/eco_names.tcl)"
	@echo "make cases        regenerate the bench inputs in tests/cases"
	@echo "make check-model  reference model against every case and zlib"
	@echo "make model        Murphi models of the chunk protocol and store pipeline"
	@echo "make function     sign-off function checks of both levels"
	@echo "make lane-place   lane partition through detailed placement"
	@echo "make top-place    top level through detailed placement"
	@echo "make early        sign-off constraint checks on the placed lane and the synthesized top"
	@echo "make lane-route   lane partition to GDS, top-route the top level to GDS"
	@echo "make signoff      both levels to GDS, the sign-off command on each, and the own checks"
	@echo "make handoff      hand-off views of both levels in build/handoff (HANDOFF_RUN names the run)"
	@echo "make coverage     line and branch coverage of the bench"
	@echo "make xcheck       four-state run: no control output unknown after reset"
	@echo "make scan-shift   shift a pattern through every scan chain of both routed levels"
	@echo "make own-checks   scan shift, clock trees, RC correlation, stage margins, flat timing, X check, strict antennas, fill bound"
	@echo "make fill-protect nets that fill keeps away from, on both routed levels (INFL_FILL_PROTECT_MARGIN)"
	@echo "make fill-extract capacitance that each level's drawn fill adds to each net, by extraction"
	@echo "make fill-bound   setup and hold of both routed levels with fill (FILL_BOUND=class or extracted)"
	@echo "make lane-fill    metal and Activ fill in the lane's final GDS, top-fill in the top's"
	@echo "make density      density of every layer of the filled top, by the kit's deck"
	@echo "make rc-fit       refit a level's layer RC table on routed databases (RC_LEVEL, RC_ODBS, RC_RUNS)"
	@echo "make view-compare each level's Liberty views against sign-off's timing of the same ports"

# bench inputs
cases:
	python3 tests/gen_cases.py

check-model:
	python3 model/check_model.py

model:
	bash model/run_models.sh

# function checks
# The top's run holds the mutants check, the longest step of make test, so the lane's run
# goes beside it. The lane's twelve runs take about 20 s of simulation, so two threads serve.
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

function: function-top function-lane

function-top:
	signoff lock
	signoff run signoff/infl.toml -j $(SIGNOFF_CORES) --only $(FUNCTION_CHECKS) --out build/signoff-function/infl

function-lane:
	signoff run signoff/infl_lane.toml -j 2 --only lock,design,bench --out build/signoff-function/infl_lane

# coverage of the bench over all runs
coverage:
	signoff run signoff/infl.toml -j $(SIGNOFF_CORES) --only lock,design,coverage --out build/signoff-coverage/infl

# four-state run of the top after reset
xcheck:
	bash scripts/xcheck.sh

# equivalence proofs of the mutants that no test can catch, and the register port's hold property
mutant-proofs:
	python3 tests/proofs/run_proofs.py --build $(INFL_BUILD)/mutant_proofs

# early constraint checks
early: early-lane early-top

early-lane: lane-place
	signoff run signoff/infl_lane.toml -j $(SIGNOFF_CORES) --early build/infl_lane/placed.odb --out build/signoff-early/infl_lane

# The top is judged with the placed lane's timing views, so its paths into and
# out of the lanes are checked too, without routing the lane.
early-top: top-synth lane-views-placed
	signoff run signoff/infl.toml -j $(SIGNOFF_CORES) --early build/infl/synth.v --out build/signoff-early/infl

# landing checks
# Make stops at the first step that fails, so reaching the count means all nine
# steps (model, two function runs, two early runs, mutant proofs, the lane's floorplan
# check, the top's outline check and the ECO electrical-mend test) passed.
# The function checks, the lane's flow and the mutant proofs are independent, so they
# run side by side, the longest first. Six jobs start all of them at once, and the
# top's synthesis beside the lane's.
test:
	$(MAKE) -j6 test-steps
	python3 flow/check_floorplan.py --level infl_lane --build $(INFL_BUILD)
	@echo "test: 9 passed, 0 failed"

test-steps: function-top early mutant-proofs function-lane top-outline check-model eco-names

# The ECO rounds' electrical mend on names that the database keeps with escapes
eco-names:
	INFL_ROOT=$(INFL_ROOT) openroad -threads 1 -no_init -exit tests/eco_names.tcl

ci: test

# full sign-off
# Each level runs whole into its default folder, where the top's levels check finds the
# lane's report, so the top's run follows the lane's, whatever its verdict. The own
# checks read only the final databases and run beside both, but for the strict antenna
# deck, which follows the top's run. Each part writes its exit status into
# build/signoff-status, and the target fails after all have run if any failed.
# SIGNOFF_ARGS=--record renews runs/signoff.csv with the run's figures, after a change
# that moves them (commit the file).
SIGNOFF_STATUS = $(INFL_BUILD)/signoff-status
signoff:
	rm -rf $(SIGNOFF_STATUS)
	mkdir -p $(SIGNOFF_STATUS)
	$(MAKE) -j3 signoff-top own-checks-after-eco antenna-after-signoff
	@status=0; for part in infl_lane infl own-checks antenna-strict; do \
	  if [ ! -f $(SIGNOFF_STATUS)/$$part ]; then echo "signoff: $$part did not run"; status=1; \
	  elif [ "$$(cat $(SIGNOFF_STATUS)/$$part)" != 0 ]; then \
	    echo "signoff: $$part failed (exit $$(cat $(SIGNOFF_STATUS)/$$part))"; status=1; \
	  else echo "signoff: $$part passed"; fi; done; exit $$status

signoff-lane: lane-fill
	mkdir -p $(SIGNOFF_STATUS)
	signoff run signoff/infl_lane.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS); echo $$? > $(SIGNOFF_STATUS)/infl_lane

signoff-top: top-fill signoff-lane
	signoff run signoff/infl.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS); echo $$? > $(SIGNOFF_STATUS)/infl

# Give the own checks two job slots of their own. On the shared slots of make -j3 they
# took all three, and the top's sign-off waited for them after the lane's had ended.
own-checks-after-eco: lane-eco top-eco
	mkdir -p $(SIGNOFF_STATUS)
	$(MAKE) -k -j2 $(OWN_CHECKS_BESIDE); echo $$? > $(SIGNOFF_STATUS)/own-checks

# Run the strict antenna deck (5 GB) only once the top's sign-off has ended. That run's
# own process holds about 30 GB while its density deck runs, and with the antenna deck
# beside it the build machine's 47 GB ran out (run "Mend 2").
antenna-after-signoff: signoff-top
	$(MAKE) antenna-strict; echo $$? > $(SIGNOFF_STATUS)/antenna-strict

# scan shift through every chain of both routed levels
scan-shift:
	python3 scripts/scan_shift.py --level infl_lane --db $(LANE_FINAL)/6_final.odb
	python3 scripts/scan_shift.py --level infl --db $(TOP_FINAL)/6_final.odb --lane-db $(LANE_FINAL)/6_final.odb

# clock trees, RC correlation and stage margins of each routed level; each script runs
# whatever an earlier one found, and the target fails if any failed
physical-lane:
	status=0; \
	python3 scripts/clock_tree.py --level infl_lane --odb $(LANE_FINAL)/6_final.odb --parasitics rcx \
	  --out build/physical/infl_lane/clock_tree || status=1; \
	python3 scripts/rc_correlation.py --level infl_lane --odb $(LANE_FINAL)/6_final.odb || status=1; \
	python3 scripts/stage_margins.py --level infl_lane || status=1; \
	exit $$status

physical-top:
	status=0; \
	python3 scripts/clock_tree.py --level infl --odb $(TOP_FINAL)/6_final.odb --parasitics rcx \
	  --out build/physical/infl/clock_tree || status=1; \
	python3 scripts/rc_correlation.py --level infl --odb $(TOP_FINAL)/6_final.odb || status=1; \
	python3 scripts/stage_margins.py --level infl || status=1; \
	exit $$status

# refit one level's layer RC table on its routed databases and derive the platform again,
# for example: make rc-fit RC_LEVEL=infl RC_RUNS="runs Top 10 and Top 11" RC_ODBS="a/6_final.odb b/6_final.odb"
rc-fit:
	@test -n "$(RC_LEVEL)" -a -n "$(RC_ODBS)" -a -n "$(RC_RUNS)" || \
	  { echo "rc-fit needs RC_LEVEL, RC_ODBS and RC_RUNS"; exit 1; }
	python3 scripts/rc_correlation.py --level $(RC_LEVEL) --odb $(RC_ODBS) --refit "$(RC_RUNS)" \
	  --out build/physical/$(RC_LEVEL)/rc_fit
	$(MAKE) platform

# the top timed flat with each lane copy's netlist and parasitics
flat-timing:
	python3 scripts/flat_timing.py --lane-odb $(LANE_FINAL)/6_final.odb --top-odb $(TOP_FINAL)/6_final.odb \
	  --lane-views $(LANE_BUILD) --out $(INFL_BUILD)/flat_timing

# antenna ratios across the lane's edge, on the top's flat GDS (about 45 minutes)
antenna-strict:
	python3 scripts/antenna_strict.py --gds $(TOP_FINAL)/6_final.gds --out $(INFL_BUILD)/antenna_strict

# the kit's density deck on the filled top, for the figures of each layer; the sign-off
# command's DRC of the top judges density, so this is not one of the own checks
density:
	python3 scripts/density.py --gds $(TOP_FINAL)/6_final_fill.gds --topcell infl --out $(INFL_BUILD)/density/infl

# protected nets of both routed levels, each from its final database and its own
# extraction by sign-off's parasitics step
fill-protect:
	python3 scripts/fill_protect.py --level infl_lane
	python3 scripts/fill_protect.py --level infl --lane-views $(LANE_BUILD)

# each net's capacitance from the drawn fill of both levels, by sign-off's extraction
# of each final database with and without the fill of its filled GDS
fill-extract: lane-fill top-fill
	python3 scripts/fill_extract.py --level infl_lane --gds $(LANE_FINAL)/6_final_fill.gds
	python3 scripts/fill_extract.py --level infl --gds $(TOP_FINAL)/6_final_fill.gds

# setup and hold of both routed levels with fill on the pessimistic side; fails if
# either level fails. FILL_BOUND=extracted times the drawn fill of fill-extract,
# FILL_BOUND=class the bound of each net's class on the extraction that chose the
# protected nets.
FILL_BOUND ?= extracted
FILL_BOUND_SOURCE = $(if $(filter extracted,$(FILL_BOUND)),fill_extract,fill_protect)
FILL_BOUND_ADDED = $(if $(filter extracted,$(FILL_BOUND)),--added $(INFL_BUILD)/fill_extract/$(1)/added.tsv)
fill-bound: $(if $(filter extracted,$(FILL_BOUND)),fill-extract,fill-protect)
	status=0; \
	python3 scripts/fill_bound.py --level infl_lane $(call FILL_BOUND_ADDED,infl_lane) \
	  --spef $(INFL_BUILD)/$(FILL_BOUND_SOURCE)/infl_lane/extraction/parasitics || status=1; \
	python3 scripts/fill_bound.py --level infl --lane-views $(LANE_BUILD) $(call FILL_BOUND_ADDED,infl) \
	  --spef $(INFL_BUILD)/$(FILL_BOUND_SOURCE)/infl/extraction/parasitics || status=1; \
	exit $$status

# own checks after routing; -k runs every one after a failure
OWN_CHECKS_BESIDE = scan-shift physical-lane physical-top flat-timing xcheck fill-bound
own-checks:
	$(MAKE) -k $(OWN_CHECKS_BESIDE) antenna-strict

# Each level's Liberty views against sign-off's timing of the same ports, on the SPEF that
# the views were timed on; the target fails after both levels if either failed
view-compare: lane-abstract top-abstract
	status=0; \
	python3 scripts/view_compare.py --level infl_lane --views $(LANE_FINAL) --odb $(LANE_FINAL)/6_final.odb \
	  --extraction $(INFL_BUILD)/views/infl_lane --platform $(INFL_PLATFORM) \
	  --out $(INFL_BUILD)/view_compare/infl_lane || status=1; \
	python3 scripts/view_compare.py --level infl --views $(TOP_FINAL) --odb $(TOP_FINAL)/6_final.odb \
	  --extraction $(INFL_BUILD)/views/infl --platform $(INFL_PLATFORM) --lane-views $(LANE_FINAL) \
	  --out $(INFL_BUILD)/view_compare/infl || status=1; \
	exit $$status

# hand-off views
# Each level's views come from its final database, so name the run that built them:
# make handoff HANDOFF_RUN="..." writes build/handoff, with index.txt naming each file's source.
HANDOFF = $(INFL_BUILD)/handoff
ifneq ($(filter handoff,$(MAKECMDGOALS)),)
ifeq ($(HANDOFF_RUN),)
$(error make handoff needs HANDOFF_RUN, the name of the run that built the final databases)
endif
endif
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
LANE_HANDOFF_LIBS = INFL_HANDOFF_LIBS_SLOW="$(call ECO_LIBS,slow_1p08V_125C,slow_1p08V_125C)" \
                    INFL_HANDOFF_LIBS_TYP="$(call ECO_LIBS,typ_1p20V_25C,typ_1p20V_25C)" \
                    INFL_HANDOFF_LIBS_FAST="$(call ECO_LIBS,fast_1p32V_m40C,fast_1p32V_m55C)"
TOP_HANDOFF_LIBS = INFL_HANDOFF_LIBS_SLOW="$(INFL_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(LANE_FINAL)/infl_lane_slow.lib" \
                   INFL_HANDOFF_LIBS_TYP="$(INFL_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(LANE_FINAL)/infl_lane_typ.lib" \
                   INFL_HANDOFF_LIBS_FAST="$(INFL_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(LANE_FINAL)/infl_lane_fast.lib"

# Copy a view into the hand-off and list it: $(1) source, $(2) name in the hand-off
HANDOFF_COPY = cp -L $(1) $(HANDOFF)/$(2) && echo "$(2)  $(1)" >> $(HANDOFF)/index.txt

# One level: $(1) level, $(2) folder of its final views, $(3) its libraries by corner.
# The SPEF of each corner is sign-off's own extraction, and the SDC of each mode is the
# committed one with its port budgets' reference registers named on this layout.
define HANDOFF_LEVEL
	mkdir -p $(HANDOFF)/$(1)
	test "$$(readlink -f $(INFL_BUILD)/$(1)/final.odb)" = "$$(readlink -f $(2)/6_final.odb)" || \
	  { echo "$(INFL_BUILD)/$(1)/final.odb, which sign-off extracts, is not $(2)/6_final.odb"; exit 1; }
	signoff run signoff/$(1).toml -j $(SIGNOFF_CORES) --only parasitics --out $(HANDOFF)/extraction/$(1)
	for corner in $(HANDOFF_CORNERS); do \
	  $(call HANDOFF_COPY,$(HANDOFF)/extraction/$(1)/parasitics/$$corner.spef,$(1)/$(1)_$$corner.spef) || exit 1; done
	for mode in func shift; do \
	  env INFL_HANDOFF_ODB=$(2)/6_final.odb INFL_HANDOFF_SDC=constraints/$(1)_$$mode.sdc \
	    INFL_HANDOFF_OUT=$(HANDOFF)/$(1)/$(1)_$$mode.sdc INFL_HANDOFF_RUN="$(HANDOFF_RUN)" $(3) \
	    INFL_HANDOFF_SPEF_SLOW=$(HANDOFF)/$(1)/$(1)_slow_1p08V_125C.spef \
	    INFL_HANDOFF_SPEF_TYP=$(HANDOFF)/$(1)/$(1)_typ_1p20V_25C.spef \
	    INFL_HANDOFF_SPEF_FAST=$(HANDOFF)/$(1)/$(1)_fast_1p32V_m40C.spef \
	    openroad -threads $(SIGNOFF_CORES) -no_init -exit flow/scripts/handoff_sdc.tcl || exit 1; \
	  echo "$(1)/$(1)_$$mode.sdc  constraints/$(1)_$$mode.sdc on $(2)/6_final.odb" >> $(HANDOFF)/index.txt; done
	env INFL_SPARE_ODB=$(2)/6_final.odb INFL_SPARE_OUT=$(HANDOFF)/$(1)/$(1)_spares.txt \
	  openroad -no_init -exit flow/scripts/spare_list.tcl
	echo "$(1)/$(1)_spares.txt  spare cells of $(2)/6_final.odb (flow/scripts/spare_list.tcl)" >> $(HANDOFF)/index.txt
	$(call HANDOFF_COPY,$(2)/6_final_fill.gds,$(1)/$(1).gds)
	$(call HANDOFF_COPY,$(2)/6_final.v,$(1)/$(1).v)
	$(call HANDOFF_COPY,$(2)/$(1).lef,$(1)/$(1).lef)
	for corner in slow typ fast; do $(call HANDOFF_COPY,$(2)/$(1)_$$corner.lib,$(1)/$(1)_$$corner.lib) || exit 1; done
	$(call HANDOFF_COPY,$(INFL_BUILD)/view_compare/$(1)/report.txt,$(1)/$(1)_view_compare.txt)
endef

handoff: lane-abstract top-abstract view-compare lane-fill top-fill
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	echo "Hand-off views of run \"$(HANDOFF_RUN)\" (commit $$(git rev-parse --short HEAD)); each file and its source" > $(HANDOFF)/index.txt
	$(call HANDOFF_LEVEL,infl_lane,$(LANE_FINAL),$(LANE_HANDOFF_LIBS))
	$(call HANDOFF_LEVEL,infl,$(TOP_FINAL),$(TOP_HANDOFF_LIBS))
	@echo "hand-off views in $(HANDOFF), listed in $(HANDOFF)/index.txt"
