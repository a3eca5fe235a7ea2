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

**Status: not signed off.** Both levels are routed to GDS, and the sign-off
command has run whole on both. The top passes every check but two: its size
(44,680 cells against 39,000) and the levels check, which needs the lane to pass
its own run. The lane misses its size by 91 cells, three bank outputs exceed the
SRAM's load limit, and its mutants check catches 25 of 30 against 26. Every miss
is listed in `signoff/pending` with its figure and cause. The RTL is frozen at
9121e6d (specification, RTL freeze and outline).

## Targets and results

The top's figures come from run "Top 8" in `runs/full_pass.rst`: RTL 9121e6d,
flow 6776563, two ECO rounds, and the full sign-off run. Its timing figures are
from a second sign-off run of the timing and crossing checks after two
constraint fixes that the full run called for (f463fd1 and later). The lane's
come from its full sign-off run on its final layout (RTL df41604, which equals
9121e6d in `rtl/lane` and `rtl/common`), with the bench of f463fd1.

| Target | Required | Measured | Commit and run |
|---|---|---|---|
| Throughput on the sustained workload | 4.0 bytes a cycle or more | 6.162 | f463fd1, bench run `test=workload` |
| One large member (reported, no target) | none | 2.691 bytes a cycle | f463fd1, bench run `test=large` |
| Bench | every run passes | 12 of 12 | f463fd1, top and lane sign-off runs |
| Coverage of lines and branches, all runs | 90% each | top 98.3% and 97.0%; lane 99.4% and 99.3% | f463fd1, sign-off coverage checks |
| Mutants caught, top | 85% of 30, 70% of 20 in control | 27 of 30 (2 proved equivalent), 17 of 20 | top sign-off run |
| Mutants caught, lane | 85% of 30 | 25 of 30 (miss, pending) | lane sign-off run |
| Lane cells | at most 1.5 x 34,000 | 51,091 (miss, pending) | lane sign-off run |
| Top cells without lanes | at most 1.5 x 26,000 | 44,680 (miss, pending) | top sign-off run |
| Lane setup after placement | WNS -0.59 ns or better | +0.57 ns (estimate) | df41604, run "Lane 3" |
| Top setup after placement | WNS -0.59 ns or better | +0.68 ns | run "Top 8" |
| Setup and hold at sign-off, both modes, all corners | no negative slack | lane +0.163 / +0.045 ns; top +0.223 / +0.083 ns | both sign-off runs, `runs/signoff.csv` |
| Routing, DRC, LVS, antennas | no violations | pass at both levels | both sign-off runs |
| IR drop (static) | 1.5% each level | lane 0.14%, top 0.19% | both sign-off runs |
| Power on the sustained workload | reported | lane 66.2 mW; top 301.7 mW with four lanes | both sign-off runs (typical corner) |
| Equivalence, RTL, gate-level simulation, crossings, clocks | pass | pass at both levels | both sign-off runs |
| Top clock tree (own check) | skew and port registers within sign-off's bars | skew 0.40 ns (slow), 0.19 ns (fast); port registers and lanes within 0.26 ns of the mean | run "Top 8", `scripts/clock_tree.py` |
| Lane clock tree (own check) | the same; no drive-1 cells | skew 0.44 ns, port registers within 0.13 ns; banks 27 to 65 ps ahead of their capture flops | final lane, `scripts/clock_tree.py` |
| Flat timing (own check) | no negative slack | slow +0.434 / +0.219 ns, fast +4.086 / +0.074 ns (setup / hold) | run "Top 8" with the final lane, `scripts/flat_timing.py` |
| Scan shift (own check) | every chain passes | lane 2 of 2; top 11 of 11 (routed top before its ECO rounds) | `scripts/scan_shift.py` |
| Four-state run (own check) | no control output unknown after reset | pass | 9121e6d, `make xcheck` |
| Layer RC against OpenRCX (own check) | within 5% | lane: Metal2 to Metal5 within 2.1%; top: C up to 46.8% off (miss) | final lane and run "Top 8", `scripts/rc_correlation.py` |
| Stage margins (own check) | loss within each stage's margin | lane: within; top: placement lost 0.848 ns against 0.60 ns (miss) | final lane and run "Top 8", `scripts/stage_margins.py` |
| Outline | 52% utilization, about 4:1, channels 40 um at most | lane 1,628.64 x 2,388.96 um; top 7,313.76 x 2,426.76 um (17,748,740 um2, 3.0:1); channels 39.84 um | 9121e6d, specification "RTL freeze and outline" |
| Protocol models | no error within five minutes | every configuration passes | 47247fd, `make model` |

Both levels' figures are recorded in `runs/signoff.csv` by the sign-off command
(`--record`). The top after routing (run "Top 8"), with the lanes, the west and
east regions and the clock spine in the corridor along the south edge:

![Top level after routing](runs/infl_route.png)

The top's clock at the slow corner, coloured by latency (run "Top 8"):

![Top clock](runs/infl_clock.png)

## Using the repository

The project needs the tools installed on the build machine: Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator,
KLayout, SymbiYosys (`sby`, with its `abc pdr` engine), the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`) and the `signoff` command,
which is the project's sign-off. Only `SIGNOFF PASS` from `signoff` counts as
signed off. `make model` also needs Debian's `rumur`.

The test command, which CI runs on every landing, is:

    make test

It runs the reference model against every case, the sign-off command's lock,
design, bench, mutants and coverage checks on the top and lock, design and bench
on the lane, the lane flow through detailed placement, the sign-off command's
early constraint checks on the placed lane and the synthesized top, the
floorplan check and the equivalence proofs of two lane mutants. It takes about
half an hour on seven cores.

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
| `make coverage`, `make xcheck`, `make scan-shift`, `make flat-timing`, `make mutant-proofs` | Each own check alone |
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
| Equivalence of the lane mutants 0 and 7, which the sign-off command's prover leaves undecided | `tests/proofs/run_proofs.py` (`make mutant-proofs`) | its two negative controls on every run, a wrong substitution, a time-out, missing tools |

`make own-checks` runs the scripts on the routed levels, and `make signoff`
runs them after the sign-off command.

## Open items

Every miss of a check that has run stands in `signoff/pending` with its figure
and cause. The main ones:

- The lane is at 51,091 cells against sign-off's 51,000, and three bank outputs
  exceed the SRAM's 64 fF load limit by up to 5.4 fF. Both need the lane built
  again; the flow's repair did not buffer those macro outputs.
- The lane's mutants check caught 25 of 30 (bar 85%). Survivors 0 and 7 were
  shown equivalent outside sign-off, and 14, 20 and 25 are argued unobservable at
  the ports (the pending row gives each reason), so tests alone cannot reach the
  bar with this draw.
- The top is at 44,680 cells against 39,000, because its units synthesize to
  about 1.7 times their estimate.
- The top's levels check fails until the lane passes its own run.
- The top's mutants survivors 4, 6 and 8 (all modules) and 93, 101 and 104
  (control) have no test that catches them yet, though the check passes.
- A lane confirmed after its start still drops member headers past eight before
  its confirmation, so a good member after a failed one can be lost in that case
  (specification, Lane).
- Two races in the error path are argued, not tested: a confirmation that
  crosses a lane's abandon of the same start, and a lane that abandons its start
  while a HALT is on its way to it. Either can leave a member's failure without
  its closing beat.
- The strip is 3.0:1, not the planned 4:1, because the lane's height follows
  from its banks and the area at 52% (specification, RTL freeze and outline).
- The top's own layer RC check fails: the platform's table, correlated on the
  lane, is up to 46.8% above the top's sparse Metal5 wires in capacitance. Its
  stage-margin check fails too: placement lost up to 0.848 ns against its
  0.60 ns margin on 47 endpoints (`runs/full_pass.rst`, run "Top 8").

