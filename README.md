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

The picture shows the lane `infl_lane` after routing, filler and its three ECO
rounds on the reshaped outline (0842f8a, run "Closure 4" in
`runs/closure_4.rst`): the four 2048x64 banks in two rows, the logic band
between them with the 512x16 at its middle, the columns beside the banks, and
the ring pins on the west and east edges.

**Status: not signed off.** The last whole sign-off runs of both levels are
runs "Lane 6" and "Top 11", on the RTL frozen at 9121e6d and the old 3.0:1
outline. Since then the RTL has changed at five commits to remove faults of
the error path (specification, RTL freeze and outline), and the floorplan has
been reshaped into a strip of 4.08:1. Run "Closure 4" is the first to route
both levels on that RTL and outline: `make -j2 signoff` from a clean checkout
of 0842f8a, moved to 6c8980b after the top stopped at global routing (a repair
buffer over a lane, fixed in the top's global-routing hook), so its figures
come from two commits and it is not the single clean run the closure needs.
Its lane was routed with no violation, and its whole sign-off gave SIGNOFF
FAIL on two checks: `electrical` (one and2_1 at 308.7 fF against 300 fF) and
`record` (its figures moved from run "Lane 6"'s record); its mutants check
passes on the design's own twelve runs (26 of 30). The top was routed with no
violation and through its ECO rounds; its sign-off, which ran alone after the
lane's had failed, had passed every check that had reported but `electrical`
(one drive-1 buffer on a 2.3 mm net across lane 3, 660 fF against 300 fF)
when this was written, with DRC, levels and record still running. The ECO now
mends such misses from the timer's own checks on the extraction (c589987,
a74f980): run "Closure 5", the lane's ECO rounds and sign-off again with it,
passes `electrical` and every other check that had reported, and on the top's
database the mend clears its miss. Of the own checks, scan shift, strict
antennas and stage margins pass at both levels, and the top's clock tree
(16 ps over its bar) and layer RC (two layers) miss. The table below keeps the figures of runs "Lane 6" and "Top 11"
where no later run has one, and names the run of every figure.

## Targets and results

The lane's figures come from its whole sign-off run on run "Lane 6", and the
top's from its whole sign-off run on run "Top 11" (RTL 9121e6d, flow 4b8cc5f for
the lane and 60bc21d for the top's fourth ECO round), after the lane's run, so
that levels, LVS and power read the lane's report. Both are recorded by the
sign-off command in `runs/signoff.csv` (`--record`).

| Target | Required | Measured | Commit and run |
|---|---|---|---|
| Throughput on the sustained workload | 4.0 bytes a cycle or more | 6.162 | 9121e6d, bench run `test=workload` in both sign-off runs |
| One large member (reported, no target) | none | 2.691 bytes a cycle | same, `test=large` |
| Bench | every run passes | 12 of 12 | both sign-off runs |
| Coverage of lines and branches, all runs | 90% each | top 98.3% and 97.1%; lane 99.4% and 99.3% | both sign-off runs |
| Mutants caught, top | 85% of 30, 70% of 20 in control | 27 of 30 (90%), 14 of 20 in control (70%), by the design's own runs | run "Closure 4" top sign-off (6c8980b) |
| Mutants caught, lane | 85% of 30 | 26 of 30 (86.7%) by the design's own twelve runs, 19 of 20 in control (95%) | run "Closure 4" lane sign-off (0842f8a) |
| Lane logic cells | at most 1.5 x 34,000 | 37,351 | sign-off's size check on the synthesis of run "Closure 1" |
| Top logic cells without lanes | at most 1.5 x 26,000 | 33,508 | Yosys `stat` on the flow's synthesis of 5c0b0c8, buffers and ties aside (the size check needs the lane's Liberty, which no build had) |
| Lane setup after placement | WNS -0.59 ns or better | +0.84 ns, TNS 0 (estimate) | run "Closure 4" (0842f8a) |
| Top setup after placement | WNS -0.59 ns or better | +1.12 ns (estimate) | run "Top 11" |
| Setup and hold at sign-off, both modes, all corners | no negative slack | lane +0.067 / +0.054 ns; top +0.484 / +0.060 ns | both sign-off runs |
| Routing, LVS, antennas | no violations | pass at both levels | both sign-off runs |
| DRC | no violations | lane 0; top 0 | both sign-off runs |
| IR drop (static) | 1.5% each level | lane 0.118%; top 0.24% | both sign-off runs |
| Power on the sustained workload | reported | lane 66.9 mW; top 306.1 mW with four lanes, each counted at the lane run's 66.9 mW | both sign-off runs (typical corner) |
| Equivalence, RTL, gate-level simulation, crossings, clocks, electrical | pass | pass at both levels | both sign-off runs |
| Top clock tree (own check) | port registers within sign-off's bar | skew 0.73 ns (slow), 0.23 ns (fast); lane 1's clock +0.516 ns from the mean at the slow corner (bar 0.50 ns, miss), +0.343 ns at the fast one | run "Closure 4" (6c8980b), `scripts/clock_tree.py` |
| Lane clock tree (own check) | the same; no drive-1 cells; banks ahead of their capture registers | skew 0.81 ns (slow), 0.45 ns (fast); port registers within 0.24 ns of the mean; banks 143 to 286 ps ahead of their capture registers at the slow corner, 71 to 130 ps at the fast one | run "Closure 4" (0842f8a), `scripts/clock_tree.py` |
| Flat timing (own check) | no negative slack | slow +0.608 / +0.199 ns, fast +2.997 / +0.075 ns (setup / hold) | runs "Top 11" and "Lane 6", `scripts/flat_timing.py` |
| Scan shift (own check) | every chain passes | lane 2 of 2; top 11 of 11 | run "Closure 4", `scripts/scan_shift.py` |
| Four-state run (own check) | no control output unknown after reset | pass | 9121e6d, `make xcheck` |
| Strict antennas across the lane's edge (own check) | cumulative ratio 220 or less | worst 200.9 on the top's final GDS, 2 gate shapes over the kit's 200, pass | run "Closure 4" (6c8980b), `scripts/antenna_strict.py` |
| Layer RC against OpenRCX (own check) | within 5% | lane: R within 0.2%, C within 3.8% (Metal3), pass; top: C of Metal4 +5.1% and TopMetal1 +5.8% (miss), the rest within 3.4%, on the table fitted on runs "Top 10" and "Top 11" | run "Closure 4" (one database a level), `scripts/rc_correlation.py` |
| Stage margins (own check) | loss within each stage's margin on the worst 500 endpoints | lane: placement 1.369 ns (margin 1.95), tree 0.394 ns (0.50), global route 0.044 ns (0.15); top: 1.095 ns (1.95), 0.170 ns (1.10), 0.190 ns (0.90); pass at both levels | run "Closure 4", `scripts/stage_margins.py` |
| Outline | 52% utilization, about 4:1, channels 40 um at most | lane 1,892.64 x 2,037.42 um, 52.0% at the floorplan, 3.856 mm2 (goal 4.0); top 8,475.84 x 2,075.22 um, 4.08:1, 17.589 mm2 (goal 18.2) by its outline, channels 39.84 um | lane: run "Closure 1", `flow/check_floorplan.py`; top: specification "Outline at closure" (not yet placed on this outline) |
| Protocol models | no error within five minutes | every configuration passes | 47247fd, `make model` |

The top after routing (run "Top 11"), with the lanes, the west and east
regions and the clock spine in the corridor along the south edge:

![Top level after routing](runs/infl_route.png)

The top's clock at the slow corner, coloured by latency (run "Top 11"):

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
early constraint checks on the placed lane and the synthesized top, the lane's
floorplan check, the top's outline check and the equivalence proofs of the lane
mutants that no test catches. It took 1,170 seconds (about 20 minutes) on a clean clone of 5987a0f on a 15-core build machine.

| Target | What it does |
|---|---|
| `make cases` | Regenerates the bench inputs in `tests/cases/` |
| `make check-model` | Runs the reference model on every case and checks it against zlib |
| `make model` | Runs the Murphi models of the chunk protocol and the store pipeline (not in CI) |
| `make function` | Sign-off function checks of both levels |
| `make lane-place`, `make top-place` | Each level through detailed placement |
| `make lane-route`, `make top-route` | Each level through clock tree, routing, filler and GDS |
| `make lane-eco`, `make top-eco` | The timing ECO rounds on sign-off's extraction (three at each level); the level's final views |
| `make lane-abstract`, `make top-abstract` | Each level's LEF, with its pins' antenna areas, and Liberty views from its final database, one corner a run |
| `make early` | Sign-off's early constraint checks of both levels |
| `make signoff` | Both levels from a clean checkout to GDS, the sign-off command on each, then the own checks |
| `make own-checks` | Scan shift, clock trees, RC correlation, stage margins, flat timing, four-state run, strict antennas |
| `make coverage`, `make xcheck`, `make scan-shift`, `make flat-timing`, `make antenna-strict`, `make mutant-proofs` | Each own check alone |
| `make handoff HANDOFF_RUN=...` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff`, listed with their sources and the run in `index.txt` |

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
| Clock trees: insertion, skew, port registers, tree cells, banks ahead of their capture registers | `scripts/clock_tree.py` | a database without a tree, dummy loads, run "Lane 5", whose banks were 55 to 69 ps late |
| Layer RC table against OpenRCX: R and C summed over OpenRCX's own segments on each layer, on every database given; `make rc-fit` refits a level's table | `scripts/rc_correlation.py` | a table with Metal3 C raised 6%, a table with Metal4 R raised 10%, an unrouted database |
| Slack lost from each stage to extraction | `scripts/stage_margins.py` | the real margins on an earlier run |
| Flat timing across the hierarchy | `scripts/flat_timing.py` (`make flat-timing`) | a SPEF of the wrong block, a missing lane netlist |
| Antenna ratios of the top's flat GDS with no diode counted, which shows nets across the lane's edge that neither level's router check sees | `scripts/antenna_strict.py` (`make antenna-strict`) | the kit's bar of 200 on run "Top 10"'s report (8 gate shapes over it), a missing GDS |
| Equivalence of the lane mutants 0, 7 and 20, which the sign-off command's prover leaves undecided | `tests/proofs/run_proofs.py` (`make mutant-proofs`) | its three negative controls on every run, a wrong substitution, a time-out, missing tools |

`make own-checks` runs the scripts on the routed levels, and `make signoff`
runs them after the sign-off command.

## Open items

Every miss of a sign-off check that has run stands in `signoff/pending` with its
figure and cause. The main open items:

- The lane's mutants check passes on the design's own twelve runs on run
  "Closure 4" (0842f8a): 26 of 30 (86.7%, bar 85%) and 19 of 20 in control,
  since `test=errors` ends with the case `large_error_end`, which catches
  mutant 28 (`capturing` stuck at 1). The command's prover leaves survivors
  0, 7 and 20 undecided, and `make mutant-proofs` proves all three equivalent.
  Survivor 14 (the decoder's clock gate held open by its test pin) has neither
  a test nor a proof. Since f629e19 the gate stays open while the table walk
  runs, so it should change no output, but a proof must model the table SRAM,
  which runs on the gated clock, and none was written. Control survivor 92
  (entry 3 of the candidate list kept on a pop) shows only when a chunk lists
  five or more candidates with the true start among them, which no case does
  (argued, not tested).
- The top's levels check stays open until the lane passes its own run.
- Stage margins: both levels' losses on run "Closure 4" lie within the
  margins derived from their parts (implementation flow, Stage margins): the
  lane's placement 1.369 ns of 1.95 ns, tree 0.394 ns of 0.50 ns, global route
  0.044 ns of 0.15 ns; the top's 1.095 ns of 1.95 ns, 0.170 ns of 1.10 ns and
  0.190 ns of 0.90 ns.
- The layer RC tables were refitted on OpenRCX's segments after runs "Top 11"
  and "Lane 6". On run "Closure 4", the first routed layout of the reshaped
  outline, the lane's table holds (R within 0.2%, C within 3.8% on Metal3, bar
  5%) and the top's misses on C of Metal4 (+5.1%) and TopMetal1 (+5.8%, 40
  nets). The refit over two routed reshaped databases of each level
  (`make rc-fit`) has not been done, since only one of each exists.
- The top's own clock-tree check misses on run "Closure 4": lane 1's clock
  arrives +0.516 ns from the mean of the top's registers at the slow corner
  (bar 0.50 ns). The tree script balances the regions to the lanes at the tree
  stage on placement estimates, which overstate the regions' trees more than
  the spine's branches to the lanes; a balance on the extraction is not yet
  written.
- The strict antenna check passes on the top's final GDS of run "Closure 4"
  (worst cumulative ratio 200.9, bar 220; run "Top 11" had 228.8 on 4 gate
  shapes in lane 0). Both levels put a diode beside every input of the lane,
  every bank input and every gate that a lane output drives at the top
  (implementation flow, Edge diodes), and the lane's LEF gives each pin its
  antenna areas. It must run again on the final run's GDS.
- The top's tree now serves the registers in the channels between lanes from
  the spine (`flow/scripts/top_clock.tcl`), and the fourth ECO round that
  patched them is gone. On run "Outline 1" (frozen RTL) the own clock-tree
  check passed after the tree stage (slow skew 0.406 ns, worst port register
  0.208 ns from the mean, bar 0.50 ns). On the routed top of run "Closure 4"
  the channel registers pass, and the check misses on a lane's clock pin
  (above).
- The top's mutants check passes on run "Closure 4" (6c8980b) as on the RTL
  of 33e423b (27 of 30 and 14 of 20 in control logic, exactly at that bar of
  70%), with redraws for
  8 and 11, which its prover showed equivalent, and 26, set aside. No test
  catches survivors 4 (lane 2's copy engine idle without its three stages), 6
  (the resolve engine's group end), 7 (lane 0's `answer_pending` stuck at 0),
  and in control logic 92 (the dispatcher's `kill_here` compare stuck at 1), 93
  (lane 1's `decoder_activity` stuck at 1), 94 (the dispatcher's `assign_pos`
  condition inverted), 102 (the dispatcher's `bc` without reset), 104 (lane 3's
  `fire` stuck at 1 for `code_index_q`) and 105 (lane 0's `fixed_q` set at a
  restart). They have not been read against the RTL since the freeze, and the
  resolver's change at 5c0b0c8 came after this run.
- The error-path faults listed at the freeze are fixed in the RTL: the header
  drop (36afa50), a confirmation or HALT that crosses a lane's abandon of the
  same start (07bf6e3), the decoder's code-table walk under its clock gate
  (f629e19), a CONTINUATION that crosses CONFIRM (5c0b0c8), and the
  resynchronization after a member that fails while its later chunks are still
  being cut (87aa259, `test=large_error`). Bench runs
  `test=header_drop`, `test=confirm_abandon` and `test=halt_abandon` fail on the
  frozen RTL and pass now, and the chunk-protocol model keeps the frozen races
  as listed misses and passes with the fix (`make model`). These runs are extra
  bench runs, which count for the mutants and coverage checks but not at a
  release. No bench run reaches the CONTINUATION crossing yet, and the bench
  cannot show the model's exact alignment of messages from the ports
  (specification, Bench plan).
- The lane's global routing overflowed at the south-east column's neck on run
  "Closure 2" (43 overflows, one track a tile), where every wire between the
  band and the column crosses 146 um. The lane's global routing now keeps back
  55% of Metal2 and 45% of Metal3 instead of 65% and 50%, and the same
  database routes with none (run "Closure 3", `runs/closure_3.rst`); on run
  "Closure 4" the lane routed in detail with no violation.
- On run "Closure 4" the top's global routing stopped in detailed placement
  (DPL-0036): the repair put a buffer on `merger_busy` at a corner of its
  route in the rowless 3.78 um strip above lane 3. The top's global-routing
  hook now blocks signal routing in that strip above each lane, so such nets
  take the south corridor, where the buffers have rows (6c8980b,
  `runs/closure_4.rst`).
- The lane's sign-off on run "Closure 4" failed `electrical` on one gate:
  u_control's and2_1 on `boundary_error`, 308.7 fF against 300 fF at the slow
  corner, and the top's on one net: a drive-1 buffer on a 2.3 mm hop of
  `merger_busy` across lane 3, 660 fF against 300 fF and 4.4 ns of slew at its
  loads. The ECO's repair_design cannot see either, because it works on
  wire-load models there. The ECO now mends what the timer lists on the
  extraction, stepping a driver up its family until the timer lists it no
  more (`flow/scripts/eco_electrical.tcl`, c589987 and a74f980). Run
  "Closure 5" repeated the lane's ECO rounds and sign-off with it and passes
  `electrical`; its whole sign-off had not finished. On the top's database the
  mend sizes the buffer to `sg13g2_buf_4` and the timer lists no miss; the
  top's ECO has not run again.
- The strip's outline is 4.08:1 (specification, Outline at closure), but the
  top has not been placed on it with the RTL since the freeze; run "Outline 1"
  placed and routed both levels at 3.99:1 on the frozen RTL.
- The top was placed, clocked and routed on the lane's views from before its
  ECO rounds (`lane-views-routed`); the top's own ECO rounds and sign-off read
  the final views. On run "Lane 5" the two sets differ by up to 0.89 ns in
  `rst_n`'s setup and 0.31 ns elsewhere.
