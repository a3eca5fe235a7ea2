# Onomichi-INFL

Onomichi-INFL is the parallel gzip (Deflate) decompressor of the logging-appliance
storage controller, on IHP SG13G2 at 85 MHz. Compressed data enters on a 64-bit
AXI4-Stream at the west end of a long strip. A header scanner and a dispatcher cut
the stream into chunks, four identical decode lanes (the hardened partition
`infl_lane`, placed four times) decode them at once into their own SRAM stores, a
resolver fills in what a lane that started inside a member could not know, and a
merger returns the bytes in stream order on a 64-bit AXI4-Stream at the east end.
Settings and status go through a request/acknowledge register port on its own
25 MHz clock.

![Top level after detailed placement](runs/infl_place.png)

The picture shows the top level `infl` after detailed placement (commit
47247fd, run recorded in `runs/trial_placement.rst`): the
four lanes in one row with 40 um channels, the west region with the scanner,
dispatcher and resolver, and the narrow east region with the merger.

**Status: not signed off.** The RTL of both levels is complete and passes every
run of the top-level bench. The lane meets setup after detailed placement at the
real clock, and the top does not yet. Clock trees, routing, GDS and the full
sign-off run are the next work.

## Targets and results

| Target | Required | Measured | Commit and run |
|---|---|---|---|
| Throughput on the sustained workload | 4.0 bytes a cycle or more | 6.162 | 0eff7db, `make function`, bench run `test=workload` |
| One large member (reported, no target) | none | 2.691 bytes a cycle | 0eff7db, bench run `test=large` |
| Bench | every run passes | 12 of 12 | 0eff7db, `make function` |
| Mutants caught | 85% of 30, 70% of 20 in control | 26 of 30, 15 of 20 | 0eff7db, `make function` |
| Lane cells | estimate 17,000 | 35,164 (Yosys map), 55,289 (flow synthesis) | b1eb477, `runs/first_synthesis.rst` |
| Top cells without lanes | estimate 13,000 | 32,015 at `SCAN_OFFSETS` = 4 | b1eb477, `runs/first_synthesis.rst` |
| Lane setup at the slow corner after placement | WNS -0.59 ns or better (5% of 11.76 ns) | +0.04 ns (estimate, ideal clock) | 48ce90d, `runs/trial_placement.rst` |
| Top setup at the slow corner after placement | WNS -0.59 ns or better | -4.86 ns (estimate, lane views before the clock tree) | 47247fd, `runs/trial_placement.rst` |
| Lane utilization at the floorplan | 52% of the core less macros and halos | 52.2% | 48ce90d, `runs/trial_placement.rst` |
| Outline | about 4:1 | lane 1.63 x 2.34 mm, top 7.23 x 2.37 mm (3.0:1) | 47247fd and 48ce90d, `runs/trial_placement.rst` |
| Channels between lanes | 40 um at most | 39.84 um | 47247fd, `runs/trial_placement.rst` |
| Protocol models | no error within five minutes | every configuration passes | 47247fd, `make model` |
| Hold at the fast corner, IR drop, layer RC, stage margins, DRC, LVS | as the specification | not run yet | |

Both levels are well above their cell estimates, so both outlines are larger
than planned and the strip is 3:1 rather than 4:1. The top outline is fixed at
RTL freeze from the measured area. The lane's flow synthesis (55,289 cells)
exceeds sign-off's size bar of 1.5 times the locked 34,000. Sign-off's size
check has not been run yet, so this stands as an expected miss rather than a
pending row.

## Using the repository

The project needs the tools installed on the build machine: Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator,
KLayout, the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`) and the `signoff` command,
which is the project's sign-off. Only `SIGNOFF PASS` from `signoff` counts as
signed off. `make model` also needs Debian's `rumur`.

The test command, which CI runs on every landing, is:

    make test

It runs the reference model against every case, the sign-off command's lock,
design, bench and mutants checks on both levels, the lane flow through detailed
placement, the sign-off command's early constraint checks on the placed lane and
the synthesized top, and the floorplan check.

| Target | What it does |
|---|---|
| `make cases` | Regenerates the bench inputs in `tests/cases/` |
| `make check-model` | Runs the reference model on every case and checks it against zlib |
| `make model` | Runs the Murphi models of the chunk protocol and the store pipeline (not in CI) |
| `make function` | Sign-off function checks of both levels |
| `make lane-place`, `make top-place` | Each level through detailed placement |
| `make early` | Sign-off's early constraint checks of both levels |

## Documents

- `doc/specification.rst`: the specification, with the floorplan and clocking
- `doc/interface.rst`: ports, registers, resets and the outcomes at the ports
- `doc/integration.rst`: integration notes
- `doc/design_review.rst`: the plan review and the cases it found
- `doc/flow.rst`: the implementation flow and the technology set-up
- `runs/`: the runs table and a record of each run that decided something

## Own checks

The project's own checks cover what the sign-off command does not: the reference
model against zlib (`model/check_model.py`, seen to fail with `--corrupt`), the
floorplan and scan check (`flow/check_floorplan.py`, seen to fail on an
unstitched database and on a bank turned the wrong way), and the Murphi models
(`make model`, whose `--broken` variants give their counterexamples). The scan
shift simulation, the four-state Icarus run, flat timing across the hierarchy,
the layer RC correlation and the stage-margin check are not written yet.

## Open items

A miss of a check that has run stands in `signoff/pending` with its figure and
cause; none is open at this commit. The checks that have not run yet are listed
in the table above.
