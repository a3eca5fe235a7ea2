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

The picture shows the lane `infl_lane` after routing, filler and its timing ECO
(RTL 9121e6d, flow 4b8cc5f, run "Lane 6" in `runs/full_pass.rst`): the four
2048x64 banks in two rows, the logic band between them with the 512x16, and the
ring pins on the west and east edges.

**Status: not signed off.** Both levels are routed to GDS, and the sign-off
command has run whole on both (runs "Lane 6" and "Top 11"). Every check of the
lane passed but mutants (25 of 30 caught, bar 85%). On the RTL since then the
lane's function run catches 26 of 30 with an extra bench run that a release
does not count (see open items). Every check of the top passes but levels, which waits for the lane to pass (SIGNOFF OPEN), DRC included after 132 minutes. The RTL is frozen at
9121e6d (specification, RTL freeze and outline). Two of the project's own
checks miss and are listed in `signoff/pending`: stage margins at both levels,
and the strict antenna ratio at two gates in lane 0.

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
| Mutants caught, top | 85% of 30, 70% of 20 in control | 27 of 30 (90%), 17 of 20 (85%); 27 of 30, 14 of 20 (70%) | "Top 11" sign-off run; function run on 33e423b |
| Mutants caught, lane | 85% of 30 | 25 of 30 (83.3%, miss), 20 of 20 in control; 26 of 30 (86.7%), 19 of 20 in control with the extra run `test=large_error_end` | "Lane 6" sign-off run; function run on 8d50204 |
| Lane logic cells | at most 1.5 x 34,000 | 40,023 | "Lane 6" sign-off run |
| Top logic cells without lanes | at most 1.5 x 26,000 | 33,891 | "Top 11" sign-off run |
| Lane setup after placement | WNS -0.59 ns or better | +0.99 ns (estimate) | run "Lane 6" |
| Top setup after placement | WNS -0.59 ns or better | +1.12 ns (estimate) | run "Top 11" |
| Setup and hold at sign-off, both modes, all corners | no negative slack | lane +0.067 / +0.054 ns; top +0.484 / +0.060 ns | both sign-off runs |
| Routing, LVS, antennas | no violations | pass at both levels | both sign-off runs |
| DRC | no violations | lane 0; top 0 | both sign-off runs |
| IR drop (static) | 1.5% each level | lane 0.118%; top 0.24% | both sign-off runs |
| Power on the sustained workload | reported | lane 66.9 mW; top 306.1 mW with four lanes, each counted at the lane run's 66.9 mW | both sign-off runs (typical corner) |
| Equivalence, RTL, gate-level simulation, crossings, clocks, electrical | pass | pass at both levels | both sign-off runs |
| Top clock tree (own check) | port registers within sign-off's bar | skew 0.71 ns (slow), 0.37 ns (fast); port registers within 0.38 ns of the mean (bar 0.50 ns) | run "Top 11", `scripts/clock_tree.py` |
| Lane clock tree (own check) | the same; no drive-1 cells; banks ahead of their capture registers | skew 0.57 ns (slow), 0.30 ns (fast); port registers within 0.18 ns; banks 147 to 277 ps ahead of their capture registers at the slow corner, 82 to 131 ps at the fast one | run "Lane 6", `scripts/clock_tree.py` |
| Flat timing (own check) | no negative slack | slow +0.608 / +0.199 ns, fast +2.997 / +0.075 ns (setup / hold) | runs "Top 11" and "Lane 6", `scripts/flat_timing.py` |
| Scan shift (own check) | every chain passes | lane 2 of 2; top 11 of 11 | runs "Lane 6" and "Top 11", `scripts/scan_shift.py` |
| Four-state run (own check) | no control output unknown after reset | pass | 9121e6d, `make xcheck` |
| Strict antennas across the lane's edge (own check) | cumulative ratio 220 or less | worst 228.8 on 4 gate shapes in lane 0 (miss); 12 over the kit's 200 | run "Top 11" before its fourth ECO round, `scripts/antenna_strict.py` |
| Layer RC against OpenRCX (own check) | within 5% | lane: every layer within 0.2%; top: every layer within 1.7% (C measured on OpenRCX's segments, tables refitted on these runs, which the flow built with the earlier tables) | runs "Lane 5", "Lane 6", "Top 10" and "Top 11", `scripts/rc_correlation.py` |
| Stage margins (own check) | loss within each stage's margin | lane: placement within its 1.55 ns, tree 0.976 ns (margin 0.70), global route 0.716 ns (0.35); top: placement 1.289 ns (1.20), tree and global route within theirs (misses) | runs "Lane 6" and "Top 11", `scripts/stage_margins.py` |
| Outline | 52% utilization, about 4:1, channels 40 um at most | lane 1,628.64 x 2,388.96 um; top 7,313.76 x 2,426.76 um (17,748,740 um2, 3.0:1); channels 39.84 um | 9121e6d, specification "RTL freeze and outline" |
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
mutants that no test catches. It takes about half an hour on seven cores.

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

- The lane's mutants check catches 26 of 30 (86.7%, bar 85%) and 19 of 20 in
  control logic, in a function run (`--only lock,design,bench,mutants`) on
  8d50204. Mutant 28 (`capturing` stuck at 1) is caught only by the extra
  bench run `test=large_error_end`, which a release does not count, so the
  design's own twelve runs catch 25 of 30 (83.3%) and the release bar is not
  met until that case joins one of them. The command's prover leaves survivors
  0, 7 and 20 undecided, and `make mutant-proofs` proves all three equivalent.
  Survivor 14 (the decoder's clock gate held open by its test pin) has neither
  a test nor a proof. Since f629e19 the gate stays open while the table walk
  runs, so it should change no output, but a proof must model the table SRAM,
  which runs on the gated clock, and none was written. Control survivor 92
  (entry 3 of the candidate list kept on a pop) shows only when a chunk lists
  five or more candidates with the true start among them, which no case does
  (argued, not tested).
- The top's levels check stays open until the lane passes its own run.
- The stage-margin check fails at both levels. The margins were raised to the
  worst losses of runs "Lane 5" and "Top 10", and on runs "Lane 6" and
  "Top 11" the worst losses moved to other endpoints: the lane's tree stage
  lost 0.976 ns (margin 0.70) and its global-route stage 0.716 ns (0.35), on
  copy-engine paths that keep 1.18 ns of final slack, where a drive-1 gate
  drives 0.10 pF by the estimate and 0.14 pF after extraction; the top's
  placement lost 1.289 ns (1.20) on 10 of the merger's output registers. Paths
  with a nanosecond to spare are never repaired, so their weak drivers carry
  the estimates' error in full.
- The layer RC tables were refitted on OpenRCX's segments after runs "Top 11"
  and "Lane 6", which the flow built with the earlier tables. The top's table
  now carries 11% more capacitance on Metal3 and 7% less on Metal4, so the
  top's estimates and stage losses will move on its next run. Both tables must
  be refitted on the reshaped layout (`make rc-fit`, implementation flow,
  Layer RC table).
- The strict antenna check of the top's GDS finds 4 gate shapes in lane 0 over
  its bar of 220 (worst 228.8): an input gate of bank 2 by its `A_DIN[52]`
  and `A_BM[53]` pins, and the hold delay cell at lane 0's west input
  `w_me[124]`. It ran on the GDS of the top's third ECO round; the fourth
  rerouted 4 of the top's clock nets and was not checked again.
- The top's tree reaches a few registers in the channel between lanes 0 and 1
  from the west region by 1.3 mm of wire. The fourth ECO round puts a
  repeater on that wire and brings them within sign-off's bar (0.38 ns from
  the mean by the own check, bar 0.50 ns); the tree script does not yet serve
  them from the spine.
- No test catches the top's six mutants survivors, although the check passes.
  Read against the RTL (argued, not proved), five of them change no output in
  any cycle, and one changes only the output's timing:
  - 6, the resolver's item mask without its group end: an item then also takes
    the slots behind a second new predecessor word, with bytes of the first
    word, but the next item of the same group writes those slots again before
    the packed word is sent.
  - 8, lane 3's decode state kept through `rst_n`: the kept state can only
    raise START or CONTINUATION in the first cycles after release, which the
    resolver drops while lane 3 holds no chunk, and start the decoder at
    position 0, where it waits for a word that lane 3 has not captured. Lane 3
    gets its first chunk at least three chunks later (42 cycles after `rst_n`
    rises in `test=reset_core`), and its ASSIGN sets the state again. That run
    now resets with lane 3 waiting for a candidate after an abandoned start,
    and passes with the mutant.
  - 93, the dispatcher's `assign_pos` loaded outside its ASSIGN cycle: a FIRST
    chunk sent in the first cycle of its ASSIGN step is entered with the previous
    chunk's start. The lane's START replaces it a few cycles later, and in between
    it is read only as the stop of a predecessor that holds a failed member and
    by confirmation rules that skip a confirmed chunk.
  - 101, the dispatcher's `bc` without reset: `bc` is loaded with every beat
    sent, and the lanes read it only with `bc_valid`.
  - 104, lane 0's `fixed_q` set at a restart: every block header writes it
    before the table placement reads it, as for the lane's survivor 20.
  - 4, lane 2's copy engine idle without its three stages: HALTED can leave a
    few cycles early, but the resolver's first read reaches lane 2 17 cycles
    after HALTED is raised (9 cycles for lane 0, 4 more for each lane east, in
    `test=resolve_short`), when the stages have written the store, so only the
    output's timing moves, which the specification leaves free. The
    data differs only if a decode error is in the copy pipeline as HALT arrives,
    the race of HALT and abandon below, which no run reaches.
- A lane confirmed after its start still drops member headers past eight before
  its confirmation, so a good member after a failed one can be lost in that case
  (specification, Lane).
- Two races in the error path are argued, not tested: a confirmation that
  crosses a lane's abandon of the same start, and a lane that abandons its start
  while a HALT is on its way to it. Either can leave a member's failure without
  its closing beat.
- The strip is 3.0:1, not the planned 4:1, because the lane's height follows
  from its banks and the area at 52% (specification, RTL freeze and outline).
- The top was placed, clocked and routed on the lane's views from before its
  ECO rounds (`lane-views-routed`); the top's own ECO rounds and sign-off read
  the final views. On run "Lane 5" the two sets differ by up to 0.89 ns in
  `rst_n`'s setup and 0.31 ns elsewhere.
