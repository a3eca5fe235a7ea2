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
(RTL 9121e6d, flow f11e58a, run "Lane 5" in `runs/full_pass.rst`): the four
2048x64 banks in two rows, the logic band between them with the 512x16, and the
ring pins on the west and east edges.

**Status: not signed off.** Both levels are routed to GDS, and the sign-off
command has run whole on both (runs "Lane 5" and "Top 10"). Every check of the
lane passes but mutants, where the command's prover leaves two survivors
undecided that the project's own proofs show equivalent (25 of 30 caught, bar
85%; a `tool:` row in `signoff/pending`). Every check of the top passes but
levels, which waits for the lane to pass, and DRC, which has no verdict yet. The top's first whole run lost two
checks to the machine rather than the design: it started while the lane's run
was still writing its report, so LVS found no report for the lane's GDS, and a
DRC deck was killed when the machine ran out of memory beside the own checks.
A second whole run, alone on the machine, passed every check up to DRC, LVS
included, and was still in one DRC deck after an hour when the session had to
close, so the top's final layout has no DRC verdict yet; the top's layout of run
"Top 8" passed DRC. The RTL is frozen at
9121e6d (specification, RTL freeze and outline).

## Targets and results

The lane's figures come from its whole sign-off run on run "Lane 5" (RTL
9121e6d, flow f11e58a, three ECO rounds), and the top's from its first whole
run on run "Top 10" (RTL 9121e6d, flow f11e58a, three ECO rounds), with LVS and
levels from a run of those two checks after the lane's run, and power from a run
of power and IR after it, so that each lane counts at its own run's power. Both are
recorded by the sign-off command in `runs/signoff.csv` (`--record`).

| Target | Required | Measured | Commit and run |
|---|---|---|---|
| Throughput on the sustained workload | 4.0 bytes a cycle or more | 6.162 | 9121e6d, bench run `test=workload` in both sign-off runs |
| One large member (reported, no target) | none | 2.691 bytes a cycle | same, `test=large` |
| Bench | every run passes | 12 of 12 | both sign-off runs |
| Coverage of lines and branches, all runs | 90% each | top 98.3% and 97.1%; lane 99.4% and 99.3% | both sign-off runs |
| Mutants caught, top | 85% of 30, 70% of 20 in control | 27 of 30 (90%), 17 of 20 (85%) | "Top 10" sign-off run |
| Mutants caught, lane | 85% of 30 | 25 of 30 (83.3%; miss, `tool:` row), 20 of 20 in control | "Lane 5" sign-off run |
| Lane logic cells | at most 1.5 x 34,000 | 40,023 | "Lane 5" sign-off run |
| Top logic cells without lanes | at most 1.5 x 26,000 | 33,891 | "Top 10" sign-off run |
| Lane setup after placement | WNS -0.59 ns or better | +0.59 ns (estimate) | run "Lane 5" |
| Top setup after placement | WNS -0.59 ns or better | +0.61 ns (estimate) | run "Top 10" |
| Setup and hold at sign-off, both modes, all corners | no negative slack | lane +0.002 / +0.050 ns; top +0.245 / +0.067 ns | both sign-off runs |
| Routing, LVS, antennas | no violations | pass at both levels | both sign-off runs; the top's LVS run again after the lane's run |
| DRC | no violations | lane 0; top not judged on its final layout (run "Top 10": one run lost a deck for memory, the other did not end before the session closed); 0 on run "Top 8" | "Lane 5" sign-off run |
| IR drop (static) | 1.5% each level | lane 0.118%; top 0.29% | both sign-off runs |
| Power on the sustained workload | reported | lane 66.9 mW; top 305.2 mW with four lanes, each counted at its own run's 66.9 mW | both sign-off runs, the top's power run again after the lane's run (typical corner) |
| Equivalence, RTL, gate-level simulation, crossings, clocks, electrical | pass | pass at both levels | both sign-off runs |
| Top clock tree (own check) | port registers within sign-off's bar | skew 0.57 ns (slow), 0.25 ns (fast); port registers within 0.38 ns of the mean (bar 0.50 ns) | run "Top 10", `scripts/clock_tree.py` |
| Lane clock tree (own check) | the same; no drive-1 cells | skew 0.56 ns (slow), 0.28 ns (fast); port registers within 0.16 ns; banks, with their own clock path, 29 to 69 ps after their capture flops (open: the plan clocks them early) | run "Lane 5", `scripts/clock_tree.py` |
| Flat timing (own check) | no negative slack | slow +0.307 / +0.176 ns, fast +2.554 / +0.030 ns (setup / hold) | runs "Top 10" and "Lane 5", `scripts/flat_timing.py` |
| Scan shift (own check) | every chain passes | lane 2 of 2; top 11 of 11 | runs "Lane 5" and "Top 10", `scripts/scan_shift.py` |
| Four-state run (own check) | no control output unknown after reset | pass | 9121e6d, `make xcheck` |
| Strict antennas across the lane's edge (own check) | cumulative ratio 220 or less | worst 203.9; 8 gate shapes over the kit's 200 | run "Top 10", `scripts/antenna_strict.py` |
| Layer RC against OpenRCX (own check) | within 5% | lane: Metal5 C -6.4% (miss); top: Metal2 C -5.6%, Metal3 C -9.0%, TopMetal1 C -7.1% and R unresolved (miss) | runs "Lane 5" and "Top 10", `scripts/rc_correlation.py` |
| Stage margins (own check) | loss within each stage's margin | lane: placement lost up to 1.468 ns (margin 0.60), tree 0.594 ns (0.45); top: placement 1.109 ns, tree 0.785 ns, global route 0.854 ns (misses) | runs "Lane 5" and "Top 10", `scripts/stage_margins.py` |
| Outline | 52% utilization, about 4:1, channels 40 um at most | lane 1,628.64 x 2,388.96 um; top 7,313.76 x 2,426.76 um (17,748,740 um2, 3.0:1); channels 39.84 um | 9121e6d, specification "RTL freeze and outline" |
| Protocol models | no error within five minutes | every configuration passes | 47247fd, `make model` |

The top after routing (run "Top 10"), with the lanes, the west and east
regions and the clock spine in the corridor along the south edge:

![Top level after routing](runs/infl_route.png)

The top's clock at the slow corner, coloured by latency (run "Top 10"):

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
| `make own-checks` | Scan shift, clock trees, RC correlation, stage margins, flat timing, four-state run, strict antennas |
| `make coverage`, `make xcheck`, `make scan-shift`, `make flat-timing`, `make antenna-strict`, `make mutant-proofs` | Each own check alone |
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
| Antenna ratios of the top's flat GDS with no diode counted, which shows nets across the lane's edge that neither level's router check sees | `scripts/antenna_strict.py` (`make antenna-strict`) | the kit's bar of 200 on run "Top 10"'s report (8 gate shapes over it), a missing GDS |
| Equivalence of the lane mutants 0 and 7, which the sign-off command's prover leaves undecided | `tests/proofs/run_proofs.py` (`make mutant-proofs`) | its two negative controls on every run, a wrong substitution, a time-out, missing tools |

`make own-checks` runs the scripts on the routed levels, and `make signoff`
runs them after the sign-off command.

## Open items

Every miss of a sign-off check that has run stands in `signoff/pending` with its
figure and cause. The main open items:

- The lane's mutants check caught 25 of 30 (bar 85%). The command's prover
  leaves survivors 0 and 7 undecided; `make mutant-proofs` proves both
  equivalent. Survivors 14, 20 and 25 are argued unobservable at the ports (the
  pending row gives each reason), not proved, and no test catches them.
- The top's levels check stays open until the lane passes its own run.
- The top's final layout (run "Top 10") has no DRC verdict: the first whole run
  lost a deck when the machine ran out of memory, and the second did not end
  before the session closed. `make signoff-top`, or `signoff run
  signoff/infl.toml` after the lane's run, gives it; nothing else should run
  beside it, since one deck took 27 GB.
- The banks are not clocked ahead of their capture flops as the plan has it:
  the tree builder balances them, and with the SRAM's own clock path they are
  29 to 69 ps late (run "Lane 5"). The lane meets timing without it, with
  +0.002 ns of setup slack at sign-off.
- The layer RC check fails at both levels: the table was fitted on earlier
  runs, and the fit moves by more than 5% from run to run (lane Metal5 C
  -6.4%, top Metal2 C -5.6%, Metal3 C -9.0%, TopMetal1 C -7.1%). Sign-off and
  the ECO rounds use extraction, so only the flow's estimates carry the error.
- The stage-margin check fails at both levels: placement loses up to 1.47 ns
  (lane) and 1.11 ns (top) to the final extraction against a 0.60 ns margin,
  and the tree and global-route stages lose up to 0.85 ns on a few endpoints.
  The ECO rounds recover it, but the margins and the wire estimates do not yet
  predict it.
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
