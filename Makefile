# Onomichi-INFL build

SHELL := /bin/bash
.DEFAULT_GOAL := help

INFL_ROOT := $(abspath .)
INFL_BUILD := $(INFL_ROOT)/build
SIGNOFF_CORES ?= 8
export TMPDIR := /tmp

include flow/flow.mk

.PHONY: help test ci cases check-model model function lane-function mutants early early-lane early-top \
        signoff signoff-lane signoff-top handoff test-steps coverage xcheck scan-shift own-checks antenna-strict \
        physical-lane physical-top flat-timing mutant-proofs rc-fit

help:
	@echo "make test         checks that CI runs on every landing"
	@echo "make cases        regenerate the bench inputs in tests/cases"
	@echo "make check-model  reference model against every case and zlib"
	@echo "make model        Murphi models of the chunk protocol and store pipeline"
	@echo "make function     sign-off function checks of both levels"
	@echo "make lane-place   lane partition through detailed placement"
	@echo "make top-place    top level through detailed placement"
	@echo "make early        sign-off constraint checks on the placed lane and the synthesized top"
	@echo "make lane-route   lane partition to GDS, top-route the top level to GDS"
	@echo "make signoff      both levels to GDS, the sign-off command on each, and the own checks"
	@echo "make handoff      hand-off views of both levels in build/handoff"
	@echo "make coverage     line and branch coverage of the bench"
	@echo "make xcheck       four-state run: no control output unknown after reset"
	@echo "make scan-shift   shift a pattern through every scan chain of both routed levels"
	@echo "make own-checks   scan shift, clock trees, RC correlation, stage margins, flat timing, X check, strict antennas"
	@echo "make rc-fit       refit a level's layer RC table on routed databases (RC_LEVEL, RC_ODBS, RC_RUNS)"

# bench inputs
cases:
	python3 tests/gen_cases.py

check-model:
	python3 model/check_model.py

model:
	bash model/run_models.sh

# function checks
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

function:
	signoff lock
	signoff run signoff/infl.toml -j $(SIGNOFF_CORES) --only $(FUNCTION_CHECKS) --out build/signoff-function/infl
	signoff run signoff/infl_lane.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff-function/infl_lane

# coverage of the bench over all runs
coverage:
	signoff run signoff/infl.toml -j $(SIGNOFF_CORES) --only lock,design,coverage --out build/signoff-coverage/infl

# four-state run of the top after reset
xcheck:
	bash scripts/xcheck.sh

# equivalence proofs of the lane mutants that no test can catch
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
# Make stops at the first step that fails, so reaching the count means all eight
# steps (model, two function runs, two early runs, mutant proofs, the lane's floorplan
# check and the top's outline check) passed.
# The function checks, the lane's flow and the mutant proofs are independent, so they
# run side by side.
test:
	$(MAKE) -j4 test-steps
	python3 flow/check_floorplan.py --level infl_lane --build $(INFL_BUILD)
	@echo "test: 8 passed, 0 failed"

test-steps: check-model function early mutant-proofs top-outline

ci: test

# full sign-off
# Each level runs whole into its default folder, where the top's levels check finds the
# lane's report.
signoff: signoff-lane signoff-top
	$(MAKE) own-checks

signoff-lane: lane-eco
	signoff run signoff/infl_lane.toml -j $(SIGNOFF_CORES)

signoff-top: top-eco signoff-lane
	signoff run signoff/infl.toml -j $(SIGNOFF_CORES)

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

# own checks after routing; -k runs every one after a failure
own-checks:
	$(MAKE) -k scan-shift physical-lane physical-top flat-timing xcheck antenna-strict

# hand-off views
HANDOFF = $(INFL_BUILD)/handoff

handoff: lane-abstract top-eco
	mkdir -p $(HANDOFF)/infl_lane $(HANDOFF)/infl
	cp -L $(LANE_FINAL)/6_final.gds $(LANE_FINAL)/6_final.v $(LANE_FINAL)/6_final.spef \
	  $(LANE_FINAL)/6_final.sdc $(LANE_FINAL)/infl_lane.lef $(LANE_FINAL)/infl_lane_*.lib $(HANDOFF)/infl_lane/
	cp -L $(TOP_FINAL)/6_final.gds $(TOP_FINAL)/6_final.v $(TOP_FINAL)/6_final.spef \
	  $(TOP_FINAL)/6_final.sdc $(HANDOFF)/infl/
	cp constraints/infl_lane_func.sdc constraints/infl_lane_shift.sdc $(HANDOFF)/infl_lane/
	cp constraints/infl_func.sdc constraints/infl_shift.sdc $(HANDOFF)/infl/
	@echo "hand-off views in $(HANDOFF)"
