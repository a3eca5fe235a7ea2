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

The picture shows the top level `infl` after detailed placement (trial run of
`runs/trial_placement.rst`): the four lanes in one row with 40 um channels, the
west region with the scanner, dispatcher and resolver, and the narrow east region
with the merger.

**Status: not signed off.** The RTL of both levels is complete and passes the
top-level bench. Both levels have been placed at the real clock, and neither has
met placed timing yet. Clock trees, routing, GDS and the full sign-off run are the
next work.

## Targets and results

| Target | Required | Measured | Commit and run |
|---|---|---|---|
| Throughput on the sustained workload | 4.0 bytes a cycle or more | 6.163 | d149a19, `make function` (bench run `test=workload`) |
| One large member (reported, no target) | none | 2.691 bytes a cycle | d149a19, bench run `test=large` |
| Bench | every run passes | 12 of 12 | b1eb477, `make function` |
| Mutants caught | 85% of 30, 70% of 20 in control | see `signoff/pending` | RESULT_MUTANTS |
| Lane cells (estimate 17,000; ceiling 1.5 x 34,000) | | 35,164 (Yosys map), 55,289 (flow synthesis) | b1eb477, `runs/first_synthesis.rst` |
| Top cells without lanes (estimate 13,000; ceiling 1.5 x 26,000) | | 32,015 at `SCAN_OFFSETS` = 4 | b1eb477, `runs/first_synthesis.rst` |
| Lane setup at the slow corner after placement | within 5% of 11.76 ns (WNS -0.59 ns or better) | RESULT_LANE_WNS | RESULT_LANE_RUN |
| Top setup at the slow corner after placement | within 5% of 11.76 ns | RESULT_TOP_WNS (estimate, lane views before the clock tree) | RESULT_TOP_RUN |
| Lane utilization at the floorplan | 52% of the core less macros and halos | RESULT_LANE_UTIL | RESULT_LANE_RUN |
| Outline | about 4:1 | lane RESULT_LANE_DIE, top RESULT_TOP_DIE | RESULT_TOP_RUN |
| Channels between lanes | 40 um at most | 39.84 um | RESULT_TOP_RUN |
| Hold at the fast corner, IR drop, layer RC, stage margins, DRC, LVS | as the specification | not run yet | |

Every figure that rests on placement parasitics or on lane views written before
the lane's clock tree is an estimate.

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

## Open items

Every miss stands in `signoff/pending` with its figure and cause.
