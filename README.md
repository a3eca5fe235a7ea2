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

![Lane after routing](runs/infl_lane_route.png)

The picture shows the lane `infl_lane` after routing and filler (RTL df41604, flow
27fa245, run "Lane 3" in `runs/full_pass.rst`): the four 2048x64 banks in two
rows, the logic band between them with the 512x16, and the ring pins on the west
and east edges.

**Status: not signed off.** Both levels are routed to GDS with no router
violations, and the sign-off command has run on both. The misses are listed in
`signoff/pending` with their figures and causes. The RTL is frozen at df41604.

## Targets and results

| Target | Required | Measured | Commit and run |
|---|---|---|---|
| Throughput on the sustained workload | 4.0 bytes a cycle or more | 6.162 | df41604, `make function`, bench run `test=workload` |
| One large member (reported, no target) | none | 2.691 bytes a cycle | df41604, bench run `test=large` |
| Bench | every run passes | 12 of 12 | df41604, `make function` |
| Coverage of lines and branches, all runs | 90% each | 97.4% and 96.1% (without exclusions) | df41604, coverage check |
| Mutants caught, top | 85% of 30, 70% of 20 in control | 25 of 30, 15 of 20 | df41604, mutants check (miss, pending) |
| Mutants caught, lane | 85% of 30 | 23 of 30 | df41604, lane sign-off run (miss, pending) |
| Lane cells | at most 1.5 x 34,000 | 51,091 | df41604, lane sign-off size check (miss, pending) |
| Top cells without lanes | at most 1.5 x 26,000 | 44,381 (synthesis) | df41604, `runs/full_pass.rst` |
| Lane setup after placement | WNS -0.59 ns or better | +0.57 ns (estimate) | df41604, run "Lane 3" |
| Top setup after placement | WNS -0.59 ns or better | +0.41 ns (estimate, lane views from the tree stage) | run "Top 4" |
| Lane routing | no violations | 0 DRC, 0 antenna, no overflow | run "Lane 3" |
| Top routing | no violations | 0 DRC, no overflow | run "Top 4" |
| Outline | 52% utilization, about 4:1, channels 40 um at most | lane 1,628.64 x 2,388.96 um; top 7,311.84 x 2,426.76 um (17,744,081 um2, 3.0:1); channels 39.84 um | df41604, specification "RTL freeze and outline" |
| Protocol models | no error within five minutes | every configuration passes | 47247fd, `make model` |

The sign-off figures of the final runs are in `runs/signoff.csv`, and the runs
that decided the flow are recorded in `runs/full_pass.rst`.

## Using the repository

The project needs the tools installed on the build machine: Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator,
KLayout, the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`) and the `signoff` command,
which is the project's sign-off. Only `SIGNOFF PASS` from `signoff` counts as
signed off. `make model` also needs Debian's `rumur`.

The test command, which CI runs on every landing, is:

    make test

It runs the reference model against every case, the sign-off command's lock,
design, bench, mutants and coverage checks on the top and lock, design and bench
on the lane, the lane flow through detailed placement, the sign-off command's
early constraint checks on the placed lane and the synthesized top, and the
floorplan check. It takes about half an hour on eight cores.

| Target | What it does |
|---|---|
| `make cases` | Regenerates the bench inputs in `tests/cases/` |
| `make check-model` | Runs the reference model on every case and checks it against zlib |
| `make model` | Runs the Murphi models of the chunk protocol and the store pipeline (not in CI) |
| `make function` | Sign-off function checks of both levels |
| `make lane-place`, `make top-place` | Each level through detailed placement |
| `make lane-route`, `make top-route` | Each level through clock tree, routing, filler and GDS |
| `make lane-eco`, `make top-eco` | Two timing ECO rounds on sign-off's extraction; the level's final views |
| `make lane-abstract` | The lane's LEF and Liberty views from its final database, one corner a run |
| `make early` | Sign-off's early constraint checks of both levels |
| `make signoff` | Both levels from a clean checkout to GDS, the sign-off command on each, then the own checks |
| `make own-checks` | Scan shift, clock trees, RC correlation, stage margins, flat timing, four-state run |
| `make coverage`, `make xcheck`, `make scan-shift`, `make flat-timing` | Each own check alone |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff` |

## Documents

- `doc/specification.rst`: the specification, with the floorplan and clocking
- `doc/interface.rst`: ports, registers, resets and the outcomes at the ports
- `doc/integration.rst`: integration notes
- `doc/design_review.rst`: the plan review and the cases it found
- `doc/flow.rst`: the implementation flow and the technology set-up
- `runs/`: the runs table, a record of each run that decided something, and
  `runs/signoff.csv` with the sign-off figures (written by `scripts/signoff_figures.py`)

## Own checks

The project's own checks cover what the sign-off command does not. Each was seen
to fail once on a bad input.

| Check | Script | Seen to fail on |
|---|---|---|
| Reference model against zlib | `model/check_model.py` | `--corrupt` |
| Floorplan and scan targets of a placed level | `flow/check_floorplan.py` | an unstitched database, a bank turned the wrong way, scan ports away from their lane |
| Four-state run, no control output unknown after reset | `scripts/xcheck.sh` (`make xcheck`) | `--skip-reset`, `--x-input` |
| Scan shift through every chain of both levels | `scripts/scan_shift.py` (`make scan-shift`) | `--break-chain`, an unstitched database |
| Clock trees: insertion, skew, port registers, tree cells | `scripts/clock_tree.py` | a database without a tree, dummy loads |
| Layer RC table against OpenRCX | `scripts/rc_correlation.py` | a table with Metal3 C raised 6% |
| Slack lost from each stage to extraction | `scripts/stage_margins.py` | the real margins on an earlier run |
| Flat timing across the hierarchy | `scripts/flat_timing.py` (`make flat-timing`) | a SPEF of the wrong block, a missing lane netlist |

`make own-checks` runs the scripts on the routed levels, and `make signoff`
runs them after the sign-off command.

## Open items

A miss of a check that has run stands in `signoff/pending` with its figure and
cause; none is open at this commit. The checks that have not run yet are listed
in the table above.
