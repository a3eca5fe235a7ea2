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

**Status: not signed off.** Both levels are routed to GDS with no violations from
the router (sign-off finds four rail shorts at the top), and the sign-off command
has run on both. The misses are listed in
`signoff/pending` with their figures and causes. The full pass ran on the RTL of
df41604, declared frozen for it, but two defects found afterwards need RTL
changes, so the freeze does not hold yet (see Open items).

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
| Lane routing | no violations | 0 DRC, 0 antenna, no overflow; sign-off routing check passes | run "Lane 3" and ECO round 2 |
| Lane setup and hold at sign-off, both modes, all corners | no negative slack | +0.163 ns setup, +0.045 ns hold (42 of 42 items) | final lane (eco2), lane sign-off run, `runs/signoff.csv` |
| Lane power on the sustained workload | reported | 66.2 mW | final lane, lane sign-off run |
| Lane LVS, IR drop, equivalence, gate-level simulation | pass | pass | final lane, lane sign-off run |
| Lane clock tree (own check) | skew and port registers within sign-off's bars; no drive-1 cells | skew 0.44 ns, port registers within 0.13 ns; banks 27 to 65 ps ahead of their capture flops | final lane, `scripts/clock_tree.py` |
| Layer RC against OpenRCX (own check) | within 5% | Metal2 to Metal5 within 2.1% | final lane, `scripts/rc_correlation.py` |
| Stage margins (own check) | loss within each stage's margin | placement, tree and global route within | final lane, `scripts/stage_margins.py` |
| Scan shift (own check) | every chain passes | lane: 2 of 2; top: not run on its final layout | final lane, `scripts/scan_shift.py` |
| Top routing | no violations | 0 router violations, no overflow; sign-off finds 4 rail shorts to the lanes' obstruction | run "Top 4", ECO round 1 |
| Top clocks | every register clocked | 6,387 registers without a clock: the tree builder left two of three roots open (fixed in the flow, not re-run) | top sign-off run |
| Flat timing (own check) | no negative slack | -4.99 ns on the top whose region clocks were open; to run again | `scripts/flat_timing.py` |
| Outline | 52% utilization, about 4:1, channels 40 um at most | lane 1,628.64 x 2,388.96 um; top 7,311.84 x 2,426.76 um (17,744,081 um2, 3.0:1); channels 39.84 um | df41604, specification "RTL freeze and outline" |
| Protocol models | no error within five minutes | every configuration passes | 47247fd, `make model` |

The lane's sign-off figures are recorded in `runs/signoff.csv`; the top's are not,
since its layout is not final. The runs that decided the flow are recorded in
`runs/full_pass.rst`. The top after routing (run "Top 4", before its clock roots
were found open):

![Top level after routing](runs/infl_route.png)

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
  `runs/signoff.csv`, the sign-off command's own record of its main figures
  (`signoff run ... --record`)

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

Every miss of a check that has run stands in `signoff/pending` with its figure
and cause. The main ones:

- A deadlock in the error path, found by the bench's last errors step: the
  resolver confirms a lane that has already abandoned its start, and no rule frees
  it once it reports a continuation. The test stays in and fails, so the checks
  that need every run to pass (mutants, coverage) cannot run until the RTL is
  fixed.
- The STATUS busy bit reads 0 while output beats wait on `m_axis_tready`,
  against its definition in `doc/interface.rst`. A probe found it; no bench test
  covers it yet.
- A lane confirmed after its start still drops member headers past eight before
  its confirmation, so a good member after a failed one can be lost in that case
  (specification, Lane).
- The lane is at 51,091 cells against sign-off's 51,000, and three bank outputs
  exceed the SRAM's 64 fF load limit by up to 5.4 fF.
- The lane's mutants check caught 23 of 30 (bar 85%); its survivors in the table
  build and the candidate list need tests of their own.
- The strip is 3.0:1, not the planned 4:1, because the lane's height follows
  from its banks and the area at 52% (specification, RTL freeze and outline).
- The top's clock: the tree builder left the west and east roots' inputs open,
  so 6,387 of the top's registers had no clock in the routed top, which fails
  sign-off's structure, equivalence, crossings, power and IR checks and makes
  its passing slack figures meaningless for those registers. The flow now joins
  the roots after the tree (`flow/scripts/top_clock_join.tcl`), but a trial run
  from placement with the fix gave -6.11 ns setup and -8.51 ns hold after the
  tree, because the regions' trees were then not balanced to the lanes. The
  regions need their latency matched to the lanes' before the top is routed
  again.
- The top's Metal1 supply rails in the corridor reach 0.11 um into each lane's
  obstruction (4 shorts).
- The top's second ECO round was not run. Flat timing and the scan shift were
  not run again on a top with every register clocked.
