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

![Lane after routing](runs/mend_6_lane_route.png)

The picture shows the lane `infl_lane` after detailed routing, before its ECO
rounds (run "Mend 6", `runs/mend_6.rst`, from the flow's final report): the
four 2048x64 banks in two rows, the logic band between them with the 512x16
at its middle, the columns beside the banks, and the ring pins on the west and
east edges.

**Status: the design is signed off at 3b1a40c. Run "Mend 6", `make signoff SIGNOFF_ARGS=--record` from a clean clone of 3b1a40c (moved before any sign-off step to 0b4f878, which changes only the strict antenna script and the specification), gave SIGNOFF PASS at both levels, and every own check passed, the layer RC and stage-margin correlations at both levels among them. No release holds this RTL yet.**

The lane gave SIGNOFF PASS with 28 checks (setup +0.607 ns, hold +0.040 ns)
and the top SIGNOFF PASS with 29, `levels` on that lane's report among them
(setup +0.879 ns, hold +0.150 ns, DRC 0 with the kit's density rules, IR drop
0.678%). `make signoff` ran from 16:07 to 21:40 on 2026-12-28 and exited 0 (`runs/mend_6.rst`).
3b1a40c mends the dispatcher: when it dropped a continuation after a 16 KiB
cut because the chunk lay inside a failed member, it popped the
continuation's first word before its hunt for the next member header had
tested it, so a member whose header lay in that word was lost.
`test=drop_at_cut` fails on the RTL before the mend and passes on it, and it
is in the run of resolver stops of both levels. The lane's layout came out
the same as in run "Mend 5". One figure misses the README's own targets: the
top's setup after placement, -2.29 ns against -0.59 ns, an estimate on the
scan enable's path, which sign-off does not time (open items).
Release 1.0 (eb5bd01) is the last release; its figures are of the RTL of
0857015.

## Release 1.1 (in progress)

Release 1.1 fixes what the chip sees of the block. Its items are in the flow and the documents, each with the run that last tried it:

| Item | Where | State |
|---|---|---|
| TopMetal2 straps 15 um wide at 60 um per net, from the west die edge to the east, fed only at their ends in the top's IR analysis (`signoff/infl_supply.toml`, written by `flow/supply_sources.py`); the LEF gives each strap as a pin and obstructs TopMetal2 between them | `flow/scripts/top_pdn.tcl`, `flow/scripts/lef_straps.py`, floorplan check; implementation flow, Top supply straps; integration notes, Supply | Run "Closure 6"'s grid fed at its strap ends drops 1.716% (`VDD`) and 1.700% (`VSS`), over the top's 1.5% share (`runs/supply_straps.rst`); run "Trial 1.1"'s top drops 0.670% (8.04 mV) fed only at its 138 strap ends, and its LEF passes the floorplan check (69 strap pins, 70 obstructions). Run "Mend 3"'s top drops 0.677% (8.12 mV) fed only at the strap ends, run "Mend 4"'s 0.679% (8.14 mV), run "Mend 5"'s 0.679% (8.14 mV), run "Mend 6"'s 0.678% (8.14 mV) |
| Metal and `Activ` fill in each level's final GDS, kept back from the lane outline and out of the SRAMs' obstructions; the top's sign-off runs the kit's density rules | `scripts/metal_fill.py`, `make lane-fill top-fill`; implementation flow, Metal fill | Lane of run "Trial 1.1" with fill: the sign-off command's DRC (3 of 3, all 862 rules, density off at the lane), LVS and routing pass. The kit's density deck, as the top's sign-off DRC runs it, passes on the filled top of run "Trial 1.1" before its ECO rounds with no marker: `Activ` 35.12%, `Metal2` 36.18% (the closest to their 35% minima), `TopMetal2` 49.87%; the top's other DRC rules did not finish. Runs "Mend 3" to "Mend 6": the sign-off DRC, LVS and routing pass with fill at both levels, the top's DRC with the kit's density rules (4,333 s in run "Mend 6") |
| Fill capacitance on timing, on the pessimistic side of each check | `make fill-bound` (drawn fill by extraction); implementation flow, Fill capacitance bound | Run "Mend 6", drawn fill by extraction: lane setup +0.467 ns and hold +0.008 ns (62.3 pF added), top setup +0.169 ns and hold +0.074 ns (61.9 pF added). Run "Mend 5", drawn fill by extraction: lane (fourth ECO round) setup +0.467 ns and hold +0.008 ns (62.3 pF added), on the third round's lane hold -0.066 ns at the SRAM input that missed sign-off; top setup +0.856 ns and hold +0.098 ns (61.1 pF added). Run "Mend 4", drawn fill by extraction: lane setup +0.238 ns and hold +0.019 ns (62.2 pF added), top setup +0.048 ns and hold +0.070 ns (60.3 pF added). Run "Mend 3": lane setup +0.253 to +0.054 ns and hold +0.055 to +0.068 ns at the slow and fast corners (61.0 pF added); top setup +1.136 to +0.888 ns and hold +0.150 to +0.150 ns (63.2 pF added). Run "Mend 2"'s top, whose hold repair kept 0.6 ns of setup, missed setup by 0.009 ns |
| Spare cells, about 1% of each level's logic cells, fixed, tied, open, off the chains | `flow/scripts/spare_cells.tcl`; implementation flow, Spare cells; integration notes, Spare cells | Run "Mend 4": lane 49 groups (490 cells, 7,645.9 um2) for 38,517 logic cells. Run "Mend 3": lane 48 groups (480 cells, 7,489.8 um2) for 38,325 logic cells, top 43 groups (430 cells, 6,709.7 um2) for 33,883, by the spare-cell script's count; not in the size check's logic cells (lane 38,327, top 33,939). Both levels pass equivalence, scan shift, LVS and the grid check with them |
| Views timed on sign-off's extraction at each corner, clock insertion with the lanes' trees, arc-by-arc comparison with sign-off, pin antenna data with the block's own wire | `flow/scripts/abstract.tcl`, `flow/scripts/pin_antenna.tcl`, `make view-compare`; integration notes, Hand-off views | The views' output tables now stand as `write_timing_model` writes them: the views written from f3ceda4 (during this release's work) to b33df8e, run "Trial 1.1"'s among them, read up to 421 ps late at the slow corner as a timing tool reads them (part of each output's own wire counted twice); release 1.0's views were written before that change. On run "Trial 1.1"'s top, slow corner, the views so written agree with sign-off within 1.3 ps on every clock-to-output arc but `s_axis_tready`'s earliest (a listed cause). Not run on runs "Mend 2" and "Mend 3" |
| The tests added after the freeze in the design's own runs | `design.json`, `designs/infl_lane.json` | Run "Mend 6"'s sign-offs, by the runs as at 3b1a40c, `test=drop_at_cut` among them: lane 26 of 30, 18 of 20 in control; top 27 of 30 (90.0%), 15 of 20 (75%). Run "Mend 5"'s sign-offs, by the runs as at 53e8c66: lane 26 of 30, 18 of 20 in control; top 26 of 30 (86.7%), 15 of 20 (75%). Run "Mend 4"'s sign-off, by the design's own twelve runs as at 9c6ce93, every test of the mends among them: lane 26 of 30, 18 of 20 in control; top 27 of 30 (90.0%), 15 of 20 (75%) |
| `busy_west[1]` without its own delay chain | `flow/scripts/region_registers.tcl` | Run "Trial 1.1": moved to the west region after global placement, no channel root, at most 7 delay buffers on a root |
| Releases named by commit hash | this README | Release 1.0 is eb5bd01 |
| Registers that the tree builder hangs on a trunk net get a leaf buffer of their own | `flow/scripts/trunk_registers.tcl` | Run "Candidate 1.1": 53 lane registers on 45 trunk nets, 11 top registers; the lane's worst clock slew at typical 34.54 ps (163.09 ps in run "Trial 1.1", limit 150); run "Mend 3": 34.1 ps |
| Each level's LEF obstructs every layer over its whole outline | `flow/scripts/abstract.tcl`, floorplan check `--lef` | Run "Candidate 1.1": the lane's LEF obstructs up to its top edge (2,037.42 um), where run "Trial 1.1"'s stopped at 2,034.27 um and its top routed two `Metal3` wires over lanes 2 and 3; the check fails on that LEF. Runs "Mend 2" and "Mend 3": the lane's LEF passes (every layer up to `TopMetal1` obstructed over 1,892.64 by 2,037.42 um) |
| The lane's last ECO round speeds up the clock of registers over 0.40 ns late; ECO rounds add no `sg13g2_buf_1` or `buf_2`; the top's hold repair keeps 0.7 ns of setup for the fill on its capture clocks | `flow/scripts/eco.tcl`, `flow/flow.mk`; implementation flow, Timing ECO | On run "Candidate 1.1"'s databases: lane port-register skew 0.366 ns at slow (0.513 ns in the run), top setup +0.521 / hold +0.150 ns at sign-off's timing groups, where the run had -0.351 ns and a crash. The fill-timing check then passed at the lane (+0.027 / +0.028 ns) and missed the top's setup by 0.107 ns at the merger, which the setup floor of the top's hold repair addresses. Run "Mend 2": the top's floor of 0.6 ns left a fill-bound miss of 0.009 ns. Run "Mend 3", with 0.7 ns: lane port-register skew 0.264 ns at sign-off, and the top's fill bound passes (above) |

![Top of run Mend 6](runs/mend_6_top_route.png)

The top of run "Mend 6" after detailed routing, before its ECO rounds (from the
flow's final report): the west and east regions with their routing, and the
four lanes, with the clock and scan channels between them.

What stands between this run and the release:

- Run "Mend 6" built both levels with every item above and passed as a
  whole. Next are the release runs (`signoff run signoff/NAME.toml
  --release` on the run's build), `make handoff HANDOFF_RUN="Mend 6"` and the
  tag.
- `make test` at 3b1a40c (`.ci/run` from a clean clone with an empty HOME,
  on seven cores beside run "Mend 6") passed in 2,241 s with its nine steps;
  the commits after it change the strict antenna script, which CI does not
  run, run records and documents.

## Release 1.0

Release 1.0 is commit eb5bd01, tagged `v1.0`. A clone that lacks the tag
finds the release by its hash. Its RTL, constraints and flow are those of
0857015, and its figures come from run "Closure 6". At the release
bars (`signoff run signoff/NAME.toml --release`, from the project's checkout on
run "Closure 6"'s build, each level into a folder of its own) both levels give
**SIGNOFF PASS**:

| Level | Release run | Verdict | Checks passed | Not applicable |
|---|---|---|---|---|
| `infl_lane` | at 957e0d1, 2026-12-25 08:24 to 08:41 | SIGNOFF PASS | 30, lock and record among them | frozen, rebuilt, levels (the lane hardens no block), faults |
| `infl` | at 044f575, 2026-12-25 10:15 to 11:10 | SIGNOFF PASS | 31, lock, levels and record among them | frozen, rebuilt, faults |

The top's levels check read the lane's release report. Both release runs say
in their notes that the kit's extra DRC rules were not run (the command leaves
them out of a release of over 10,000 cells, so 590 of the deck's 862 rules
ran) and that density was not checked. The sign-off runs of run "Closure 6"
ran all 862 rules with no violation at either level. Density was checked in
no run.
The commits after 0857015 up to eb5bd01 change no flow input, only documents,
run records, `signoff/pending` and the mutant proofs of `make mutant-proofs`.
`make handoff HANDOFF_RUN="Closure 6"` builds the hand-off views of both
levels from the run's build (integration notes, Hand-off views).

`make signoff` from a clean checkout of eb5bd01 (run "Release 1.0 check",
2026-12-25 11:12 to 16:33, beside other work on the same machine) exited 0:
the lane gave SIGNOFF PASS with 29 checks and the top SIGNOFF PASS with 30,
the record check among them at each level, and every own check passed. Every
figure of `runs/signoff.csv` came out equal to run "Closure 6" within 0.001%,
and the own checks gave the same clock tree figures (`runs/closure_6.rst`).

## Targets and results

The column for release 1.0 holds run "Closure 6" (`make signoff
SIGNOFF_ARGS=--record` from a clean clone, flow and RTL of 0857015), with its
coverage and mutant rows from the function runs of both levels at 46cbb95. The
column for the current RTL holds run "Mend 6" (`make signoff
SIGNOFF_ARGS=--record` from a clean clone of 3b1a40c, moved to 0b4f878 before
any sign-off step), in which both levels give SIGNOFF PASS; the sign-off
command recorded its figures in `runs/signoff.csv`. Estimates are marked.

| Target | Required | Release 1.0 (run "Closure 6") | Current RTL (run "Mend 6") | Source |
|---|---|---|---|---|
| Throughput on the sustained workload | 4.0 bytes a cycle or more | 6.162 | 6.162 | bench run `test=workload`, both sign-offs |
| One large member (reported, no target) | none | 2.691 bytes a cycle | 2.691 bytes a cycle | `test=large` |
| Bench | every run passes | lane 15 of 15 items; top 16 of 16 | lane 15 of 15; top 16 of 16 (the runs as at 3b1a40c) | both sign-offs |
| Coverage of lines and branches, all runs | 90% each | lane 98.7% and 98.8%; top 97.9% and 96.7% | lane 99.5% and 99.3%; top 98.5% and 97.2% | both sign-offs |
| Mutants caught, top | 85% of 30, 70% of 20 in control | 28 of 30 (93.3%), 15 of 20 (75%) | 27 of 30 (90.0%), 15 of 20 (75%) | top sign-off |
| Mutants caught, lane | 85% of 30, 70% of 20 in control | 26 of 30 (86.7%), 20 of 20 (100%) | 26 of 30 (86.7%), 18 of 20 (90%) | lane sign-off |
| Lane logic cells | at most 1.5 x 34,000 | 37,351 | 38,519 | size check |
| Top logic cells without lanes | at most 1.5 x 26,000 | 33,865 | 34,023 | size check |
| Lane setup after placement | WNS -0.59 ns or better | +0.84 ns, TNS 0 (estimate) | +0.80 ns, TNS 0 (estimate) | flow, `3_place` |
| Top setup after placement | WNS -0.59 ns or better | +2.10 ns, TNS 0 (estimate) | **-2.29 ns**, TNS -12.07 ns (estimate), `scan_en` to `u_lane0/scan_en`, a path that sign-off holds constant (open items) | flow, `3_place` |
| Setup and hold at sign-off, both modes, all corners | no negative slack | lane +0.399 / +0.053 ns; top +1.252 / +0.053 ns | lane +0.607 / +0.040 ns; top +0.879 / +0.150 ns | both sign-offs |
| Routing, LVS, antennas | no violations | pass at both levels | pass at both levels | both sign-offs |
| DRC | no violations | lane 0; top 0 (density not run) | lane 0; top 0 (density run) | both sign-offs |
| IR drop (static) | 1.5% each level | lane 0.155%; top 0.365% (every strap point held at the supply) | lane 0.161%; top 0.678% (8.14 mV) (fed only at the strap ends) | both sign-offs |
| Power on the sustained workload | reported | lane 64.7 mW; top 294.9 mW with four lanes | lane 65.4 mW; top 297.4 mW with four lanes | both sign-offs (typical corner) |
| Equivalence, RTL, gate-level simulation, crossings, clocks, electrical | pass | pass at both levels | pass at both levels; the top's `levels` check passes on the lane's report | both sign-offs |
| Top clock tree (own check) | port registers within 0.50 ns of the mean | skew 0.439 ns (slow), 0.208 ns (fast); worst port register +0.198 ns | skew 0.360 ns (slow), 0.198 ns (fast); worst port register +0.476 ns | `scripts/clock_tree.py` |
| Lane clock tree (own check) | the same; no drive-1 cells; banks ahead of their capture registers | skew 0.808 ns (slow), 0.451 ns (fast); port registers within 0.242 ns; banks 0.14 to 0.29 ns ahead | skew 0.488 ns (slow), 0.262 ns (fast); port registers within 0.201 ns; pass | `scripts/clock_tree.py` |
| Flat timing (own check) | no negative slack | slow +0.795 / +0.183 ns, fast +4.254 / +0.028 ns | slow +0.639 / +0.232 ns, fast +4.015 / +0.032 ns (setup / hold) | `scripts/flat_timing.py` |
| Scan shift (own check) | every chain passes | lane 2 of 2; top 11 of 11 | lane 2 of 2; top 11 of 11 | `scripts/scan_shift.py` |
| Four-state run (own check) | no control output unknown after reset | pass | pass | `make xcheck` |
| Strict antennas across the lane's edge (own check) | cumulative ratio 220 or less | worst 200.9, 2 gate shapes over the kit's 200 | 0 gate shapes over the kit's 200; 1,464 gate shapes at 100 or more, worst 199.3 (marking floor 100, 2,603 s) | `scripts/antenna_strict.py` |
| Layer RC against OpenRCX (own check) | within 5% | lane: R within 0.2%, C within 3.8%; top: R within 0.3%, C within 2.4% | lane: 4 layers within 5% (R within 0.1%, C within 4.4%); top: 5 layers within 5% (R within 0.1%, C within 4.1%) | `scripts/rc_correlation.py`, one database a level |
| Stage margins (own check) | loss within each stage's margin on the worst 500 endpoints | lane: placement 1.369 ns (margin 1.95), tree 0.394 (0.50), global route 0.044 (0.15); top: 1.046 (1.95), 0.582 (1.10), 0.369 (0.90) | lane: 1.026 (1.95), 0.406 (0.90), 0.089 (0.15); top: 1.032 (1.95), 0.259 (1.10), 0.064 (0.90) | `scripts/stage_margins.py` |
| Fill capacitance bound (own check) | no negative slack | not run (no fill in release 1.0) | lane +0.467 / +0.008 ns (62.3 pF added); top +0.169 / +0.074 ns (61.9 pF added) | `scripts/fill_bound.py` |
| Outline | 52% utilization, about 4:1, channels 40 um at most | lane 1,892.64 x 2,037.42 um, 52.2% at the floorplan, 3.856 mm2 (goal 4.0); top 8,475.84 x 2,075.22 um, 4.08:1, 17.589 mm2 (goal 18.2), channels 39.84 um | the same as run "Mend 2" | sign-off's placement items, `flow/check_floorplan.py` |
| Protocol models | no error within five minutes | every configuration passes | not run on the current RTL, whose chunk model was not changed | 47247fd, `make model` (not part of `make signoff`) |

The top after routing, with the lanes, the west and east regions and the clock
spine in the corridor along the south edge (run "Closure 6"):

![Top level after routing](runs/infl_route.png)

The top's clock at the slow corner, coloured by latency (run "Closure 6"):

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
floorplan check, the top's outline check, the equivalence proofs of the
mutants that no test catches, and a test of the ECO rounds' electrical mend on
a small netlist whose names the database keeps with escapes
(`tests/eco_names.tcl`, a few seconds). The top's function run, the lane's function run,
the lane's flow with the early checks and the proofs run side by side, longest
first. On a clean clone with an empty HOME (`.ci/run`) it passed in 1,090
seconds at eb5bd01 (`v1.0`), and in 1,503 seconds at 2f50b6e, which adds the
proofs of the top's mutants and two extra bench runs and shared the 15-core
build machine with a sign-off run. At 3240248, with three more runs of the
interface findings, it passed in 1,701 seconds.

The steps were then timed on four of the machine's cores (`taskset -c 11-14`),
beside other work that kept the load average at about 16 (5.7 at the start of
the first run, 4.5 at the start of the second):

| Step | e661193 (as at 3240248) | 74cc729 |
|---|---|---|
| Top function run, `-j 8` | 2,020 s (mutants 2,019 s, coverage 696 s, bench 423 s) | 2,103 s (mutants 2,102 s, coverage 485 s, bench 453 s) |
| Lane function run, `-j 8` before, `-j 2` now | 116 s, after the top's | 433 s, beside the top's |
| Mutant proofs, two at a time | 1,169 s | 1,349 s, longest first |
| Lane flow to placement, lane views, both early runs, outline | 1,311 s | 1,440 s |
| `make test` | 2,142 s (124 min of processor time) | 2,108 s (132 min) |

On four cores `make test` is bound by its processor time, so the order of its
steps gains nothing there. Its longest step is the top's function run: alone on
four cores with `-j 4` it took 1,565 s (26 minutes, 74 minutes of processor
time), of which about 8 minutes are the mutants check's own Yosys pass and
bench build before any mutant runs. Near 20 minutes therefore needs about
eight free cores for that run, with the lane's run, the flow and the proofs
beside it (an estimate; not measured, since these runs kept to four cores).
At 35ac59f, with the spare cells in the lane's placement and its floorplan
check, `.ci/run` on a clean clone with an empty HOME passed in 1,778 s
(`taskset -c 10-14`, five cores, beside run "Trial 1.1"); the commits after it
change only `flow/flow.mk`'s ECO hold margin, which CI does not reach, and
documents.
The tests of the interface findings take 2.0 s (`status_end`), 0.3 s
(`reg_held`) and under 0.1 s (`keep_partial`) in the coverage build of the
sign-off command.

| Target | What it does |
|---|---|
| `make cases` | Regenerates the bench inputs in `tests/cases/` |
| `make check-model` | Runs the reference model on every case and checks it against zlib |
| `make model` | Runs the Murphi models of the chunk protocol and the store pipeline (not in CI) |
| `make function` | Sign-off function checks of both levels |
| `make lane-place`, `make top-place` | Each level through detailed placement |
| `make lane-route`, `make top-route` | Each level through clock tree, routing, filler and GDS |
| `make lane-eco`, `make top-eco` | The timing ECO rounds on sign-off's extraction (four at the lane, three at the top); the level's final views |
| `make lane-abstract`, `make top-abstract` | Each level's LEF, with its pins' antenna values, and Liberty views from its final database, one corner a run, each timed on the sign-off command's extraction of that corner |
| `make view-compare` | Each level's Liberty views against the sign-off set-up's timing of the same ports on the same SPEF (run by `make handoff`) |
| `make lane-fill`, `make top-fill` | Metal and Activ fill in each level's final GDS, which sign-off and the hand-off read (`6_final_fill.gds`) |
| `make density` | The kit's density deck on the filled top, for the density of each layer (sign-off's DRC of the top judges density) |
| `make early` | Sign-off's early constraint checks of both levels |
| `make signoff` | Both levels from a clean checkout to GDS, the sign-off command on the lane and then on the top, with the own checks beside them and the strict antenna deck after the top's run; it fails at the end if any of the three failed (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make own-checks` | Scan shift, clock trees, RC correlation, stage margins, flat timing, four-state run, strict antennas, fill bound |
| `make coverage`, `make xcheck`, `make scan-shift`, `make flat-timing`, `make antenna-strict`, `make fill-bound`, `make mutant-proofs` | Each own check alone |
| `make fill-extract` | Capacitance that each level's drawn fill adds to each net, by extraction with and without it, in `build/fill_extract/LEVEL/added.tsv` |
| `make fill-protect` | Each level's protected nets, which fill keeps away from, in `build/fill_protect/LEVEL/protected_nets.txt` |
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
| Floorplan and scan targets of a placed level, the top's TopMetal2 straps from edge to edge (database and LEF) | `flow/check_floorplan.py` | an unstitched database, a bank turned the wrong way, scan ports away from their lane, run "Closure 6"'s placed top and released LEF, whose straps stop 4.80 um inside the edges |
| Four-state run, no control output unknown after reset | `scripts/xcheck.sh` (`make xcheck`) | `--skip-reset`, `--x-input` |
| Scan shift through every chain of both levels | `scripts/scan_shift.py` (`make scan-shift`) | `--break-chain`, an unstitched database |
| Clock trees: insertion, skew, port registers, tree cells, banks ahead of their capture registers | `scripts/clock_tree.py` | a database without a tree, dummy loads, run "Lane 5", whose banks were 55 to 69 ps late |
| Layer RC table against OpenRCX: R and C summed over OpenRCX's own segments on each layer, on every database given; `make rc-fit` refits a level's table | `scripts/rc_correlation.py` | a table with Metal3 C raised 6%, a table with Metal4 R raised 10%, an unrouted database |
| Slack lost from each stage to extraction | `scripts/stage_margins.py` | the real margins on an earlier run |
| Flat timing across the hierarchy | `scripts/flat_timing.py` (`make flat-timing`) | a SPEF of the wrong block, a missing lane netlist |
| Antenna ratios of the top's flat GDS with no diode counted, which shows nets across the lane's edge that neither level's router check sees | `scripts/antenna_strict.py` (`make antenna-strict`) | the kit's bar of 200 on run "Top 10"'s report (8 gate shapes over it), a missing GDS |
| Equivalence of the lane mutants 0, 7, 14 and 20 and of the top's mutants 92, 93, 102 and 105, which the sign-off command's prover leaves undecided and no test catches | `tests/proofs/run_proofs.py` (`make mutant-proofs`) | its seven negative controls on every run, a wrong substitution, a time-out, missing tools, a one-step induction for mutant 14, free inputs in place of the resolver's rules for mutant 92 |
| The register port's held request fields (address, data, direction) keep the values issued with the request while the core samples them, under any `reg_rst_n`, with at least three `clk` edges in each `reg_clk` period | `tests/proofs/run_proofs.py` (`make mutant-proofs`, proof `register hold`) | the RTL as it stands, whose `reg_rst_n` clears the fields while the synchronized request is still high, and a trial port that loads the fields while it is in reset |
| Setup at the slow corner with the fill capacitance bound of each net's class on the launch clock and data, and hold at the fast corner with it on the capture clock alone, on sign-off's extraction (implementation flow, Fill capacitance bound); the protected nets come first from `make fill-protect`. With `FILL_BOUND=extracted` each net takes instead the capacitance of the drawn fill, extracted as sign-off extracts | `scripts/fill_protect.py`, `scripts/fill_extract.py`, `scripts/fill_bound.py` (`make fill-bound`) | the top of run "Closure 6" with its drawn fill and no keep-away (hold -0.090 ns); `fill_extract.py` on an unfilled GDS, on another level's GDS, against another level's sign-off SPEF and with a loss limit of 0.01 fF; an extraction file from another database; a missing SPEF folder, a SPEF cut short inside a net, the minimum-spacing bound on every net of run "Closure 6" (lane setup -4.936 ns, top -5.916 ns), a missing protected list, a list from another database, a list with a net that the lane does not hold; `fill_protect.py` on an empty SPEF folder |
| Liberty views against sign-off's timing of the same ports, arc by arc at each corner: no arc more than 20 ps or 2% away without a listed cause (`scripts/view_compare_causes.tsv`); worst on run "Closure 6" -49.5 ps (lane) and -49.1 ps (top) clock to output outside the listed arcs | `scripts/view_compare.py` (`make view-compare`) | the lane's slow view given as its fast view (3,823 arcs without a cause), a slow view under the fast view's name, a missing view |

`make own-checks` runs the scripts on the routed levels, and `make signoff`
runs them beside the sign-off command.

## Open items

Rows of `signoff/pending` stand for what a sign-off run may miss, each with its
figure and cause; after run "Mend 6" only the early run's row is left.
These items are open. Release 1.0 went out with each of them, but the tests
and the four proofs named in the mutants items came after the tag; at release
1.0 the top's survivors 7, 92, 93, 102, 104 and 105 and the lane's control
survivor 92 had no test or proof.

- Each level now carries metal and `Activ` fill in its final GDS (`make
  lane-fill`, `make top-fill`, implementation flow, Metal fill), and the top's
  sign-off runs the kit's density rules. Tried on run "Closure 6"'s GDS, the
  kit's density deck on the filled top (2,452 s on one thread) passes every
  rule but two global minima (every window of 800 um within bounds, the worst
  `Metal2` at 30.28% against 25%): `Activ` at 34.66% against 35%, since `Activ`
  fill finds room only beside the SRAMs, and `TopMetal2` at 13.46% against
  25%, from release 1.0's 4 um straps. Release 1.1 fills the rows with
  `sg13g2_fill_8` and `sg13g2_fill_4` as well, which brings `Activ` to about
  35.9% on the same layout (estimate, not yet from a routed build), and widens
  the straps. On the filled lane of run "Closure 6" the sign-off
  command's DRC (862 rules), LVS and routing check pass, and its DRC of the
  filled top with density on (8,027 s) fails on those two global rules alone.
- The lane's mutants check in runs "Mend 2" to "Mend 6" passes, 26
  of 30 (86.7%, bar 85%) and 18 of 20 in control (bar 70%), by the design's
  own twelve runs, which is what binds at a release now that no extra bench run
  is left. On the mended RTL the draw moved: at 5ff51e7 the check failed with
  25 of 30, since survivor 20 (`state_q[S_BLOCK_END]` stuck at 0 in the term
  that sets `boundary_q`) changes only which lane holds a chunk and when, and
  `test=block_start_slow` now catches it through STATUS. That test relies on
  the dispatcher's round-robin order of lanes across streams. The survivors
  are 0, 7, 14 and 21 in all four runs, the same changes as the survivors 0, 7, 14 and 20 that
  `make mutant-proofs` proves equivalent under their old numbers (20 being
  `fixed_q` in the restart branch). The command's prover itself proved mutant
  28 equivalent (`member_stop_q` never set), so the registered member stop
  that a lane takes while it waits has no effect at the ports as the RTL
  stands; why was not analysed. The proof of survivor 14
  (the decoder's clock gate held open by its test pin) compares two lanes cut
  at the capture, copy, drain and store units, with the table SRAM's accesses
  compared on its own clock, and shows by two-step induction that no output and
  no SRAM access differs. With the gate held open, the idle decoder's
  length-store write registers do change; the proof compares them, and the bit
  reader, only where the decoder reads them again. Whether the bit reader can
  differ in a reachable state was not shown, and the result rests on ABC's
  induction alone. Control mutant 92 (entry 3 of the candidate list kept on a
  pop) shows only when a chunk lists five or more candidates with the true
  start among them; `test=false_headers_five`, in the run
  `test=false_candidates,false_headers_five,confirm_abandon,confirm_abandon_wrap`,
  gives every lane such a chunk and reads ABANDONED 30 instead of 25 with it.
- The top's mutants check (`signoff run signoff/infl.toml --only
  lock,design,bench,mutants,coverage -j 4` at 46cbb95, 26 minutes, 1,564 s in
  the mutants check) passes, 28 of 30 (93.3%) and 15 of 20 in control logic
  (75%), by the design's own twelve runs, with 8 and 11 proved equivalent by
  the command's prover and 26 set aside by its rule. Survivors 7 (lane 0's
  `answer_pending` stuck at 0) and 104 (lane 3's `code_index_q` loaded while
  the decoder waits for extra bits) are caught by the tests
  `confirm_abandon_wrap` and `code_length_stall`, which are now in the runs
  `test=false_candidates,false_headers_five,confirm_abandon,confirm_abandon_wrap`
  and `test=blocks,code_length_stall`. At release 1.0 the design's runs alone
  gave 90.0% and 70.0%, exactly at the control bar; a release now has one
  survivor in control logic to spare. `make
  mutant-proofs` proves survivors 92, 93, 102 and 105 equivalent, which the
  command's prover leaves undecided. Survivors 4 (lane 2's copy engine idle
  without its three stages), 6 (the resolve engine's group end) and 94 (the
  dispatcher's `assign_pos` condition inverted) are argued unobservable from
  the RTL in the specification (Verification, Mutant survivors), not proved,
  so no test was written for them.
- The mends after the freeze (specification, RTL changes after the freeze) leave these
  points open. The bench
  reaches every fault with inputs of its own (fault 8's at `SCAN_OFFSETS` 4,
  since the bench may not override a parameter), but not these cases of the
  faults as first seen: fault 3's input A as given (with `CHUNK_MIN` and `BLOCK_SPLIT` at
  1 KiB no chunk can start 19 bytes before a member's end, so
  `test=stream_end_member` runs a nearby case, which passes on the RTL before
  the mend too), fault 3's unconfirmed lane, which needs `SCAN_OFFSETS` 16,
  fault 5 at the full input rate (it is reached with a beat every 100 cycles),
  and fault 9's inputs B and C (42 and 40 streams tried). `test=resume_first_literal` and `test=stop_in_successor` reach their
  faults only at one timing, which a later change of lane or resolver timing
  can move; both still check the whole output. Found while mending and not
  mended: a search after a member error at the stream's end that must read on
  into a continuation neither reports NEED_INPUT nor ends (lanes stay busy,
  the output is right; seen on the RTL before the mends too); a
  successor that starts at a block candidate after a member error is still
  freed with its input, so the members whose headers lie there are lost (the
  specification lists it); RESUME reloads the history from the last 32 bytes of
  the ring, and after a block start whose member had fewer than 32 bytes
  before it some of those words were never written (the values are not used);
  the register port's held fields can still mix old and new values if
  `reg_rst_n` falls inside the setup window of the edge that starts an access.
  The reference model places an error inside the Deflate data at the start
  of the item in which it finds it (a block header, a code), not at the first
  bit after the field or code as the specification and the RTL do. For a
  member header that starts among the bits of that item, the model's
  expected output therefore holds the member and the RTL's output does not
  (by reasoning, not run; no case holds such an input).
  The chunk-protocol model (`make model`) was not changed with the resolver:
  its chunk has one start and its lane goes on from a moved stop, which the
  RTL's lane cannot, so it cannot hold faults 8 to 10. The proof of survivor 14
  gained the invariant that `boundary_q` is clear during a header search,
  which has not been seen to fail on a bad input.
- The tests of the two latest mends (`continuation_block_end`,
  `continuation_member_header`, `continuation_search`, `header_at_error`)
  stop at their first failure, so on the RTL before the mends each was seen
  failing at its first stream only. The later variants (the block end at
  byte 49,152, the 1 KiB settings, the block of type 3 alone) were shown
  failing there with copies of the bench that load one stream each, not
  committed, and `header_at_error`'s offsets 1 to 7 were not shown failing
  one by one. `distance_error_header` builds an error whose extra bits end
  on a byte's last bit only for a distance that reaches too far; no test
  builds one for the other errors inside the Deflate data, and the bench does
  not run `SCAN_OFFSETS` at 16, at which the distance fault was also seen.
  With 1 KiB settings the continuation cases run slower,
  not faster, since the scanner's block test then sets the input rate over
  each 16 KiB of zero bytes. The top's mutant 3 of run "Mend 3" (the
  dispatcher keeps `kill_pending` set at a dropped split) is argued
  equivalent at the ports up to one cycle (specification, Mutant survivors),
  not proved; `test=resync_at_drop`, in the top's run of resolver stops,
  reaches the drop and passes with it and without it.
- When the dispatcher drops a continuation after a cut because its chunk lies
  inside a failed member, the hunt for the next member header now starts at
  the continuation's first word; at a dropped block split it starts at the
  next word, since a member header at or after the candidate in the split
  word would have been a member split, which the dispatcher takes first (by
  reasoning from the RTL). `test=drop_at_cut` puts the next member's header
  at the first, the last and no byte of the continuation's first word, and
  is in the top's and the lane's run of resolver stops. No test builds a
  dropped block split with a header in the split word, because by the
  reasoning above the RTL cannot make one. By reasoning only, not
  simulated: the dispatcher's STEP_DECIDE clears `kill_pending` in the same
  statement order, so a resynchronization sent again after a crossing ASSIGN
  would be lost if the next input word arrived in exactly that cycle, which
  could leave a freed lane's chunk open and hang the block.
- The top's scan enable tree (`flow/scripts/fanout_tree.tcl`) crosses the
  strip three times on its way to lane 2: `scan_en` in the west, a level-2
  buffer in the east region, a level-1 buffer in the west region, then the
  lane. With the repeaters in the corridor the flow's estimate sees that
  route: the top's placement read -0.96 ns at `u_lane2/scan_en` against
  its two-cycle budget in run "Mend 4" (-1.66 ns after the tree; global
  routing met its 0.90 ns margin), -0.08 ns in run "Mend 5", whose worst
  placement path is a recovery check from `u_reset/east_q`, and -2.29 ns at
  `u_lane0/scan_en` in run "Mend 6" (TNS -12.07 ns, seven paths, all from
  `scan_en`; -3.05 ns after the tree), which misses the README's placement
  target of -0.59 ns. Sign-off holds `scan_en` constant in both modes,
  so it never times the scan enable's switching, and the top's stage margins
  on sign-off's worst 500 endpoints pass.
- The error-path faults listed at the freeze are fixed in the RTL: the header
  drop (36afa50), a confirmation or HALT that crosses a lane's abandon of the
  same start (07bf6e3), the decoder's code-table walk under its clock gate
  (f629e19), a CONTINUATION that crosses CONFIRM (5c0b0c8), and the
  resynchronization after a member that fails while its later chunks are still
  being cut (87aa259, `test=large_error`). The tests `header_drop`,
  `confirm_abandon` and `halt_abandon` fail on the frozen RTL and pass now, and
  the chunk-protocol model keeps the frozen races as listed misses and passes
  with the fix (`make model`). These tests are in the design's own runs, so
  they count at a release. `test=continuation_confirm` reaches the
  CONTINUATION crossing with CONFIRM, but no test reaches its crossing with
  HALT, and the bench cannot show the model's exact alignment of messages from
  the ports (specification, Bench plan).
- The status pipeline that carries the merger's busy flag west across the
  strip has one register (`busy_west[1]`) that the placer puts in channel 0.
  Release 1.0 gave it a root of its own with 21 delay buffers (run "Closure
  6"). Release 1.1 moves every register between the regions to the nearer
  region right after global placement, so it hangs on the west region's tree,
  and no root needs more than 7 delay buffers (run "Trial 1.1": west 7, east
  6). Its input net from the merger now crosses the strip, buffered by the
  placement repair.
- On run "Trial 1.1" the lane's clock check failed at the typical corner: one
  register clock pin, `u_decoder/u_table_build/distance_limit[49]`, had
  163.09 ps of slew (limit 150 ps), behind a tree buffer that drove four
  registers over 533 um of the column beside the banks. Registers that the
  tree builder hangs on a trunk net now get a leaf buffer of their own
  (`flow/scripts/trunk_registers.tcl`), and the lane's worst clock slew was
  34.54 ps in run "Candidate 1.1" and 34.1 ps in run "Mend 3".
- The lane's layer RC table was fitted before release 1.1's 15 um TopMetal2
  straps and holds in runs "Mend 4" to "Mend 6" (within 5%). The top's table
  missed in runs "Mend 2" and "Mend 4" and held in run "Mend 3", so it moves
  with the routing of the nets across the strip. Refitted on the final tops of
  runs "Mend 3" and "Mend 4" (fb53dbe), it held on the tops of runs "Mend 5"
  and "Mend 6", the first layouts built with it (5 layers within 5%;
  implementation flow, Layer RC table).
- Each ECO round's electrical mend runs after its hold repair, and it counts
  antenna diodes as fanout, as the timer does, where the sign-off command
  counts them as capacitance only. In runs "Mend 5" and "Mend 6" the mend of
  the lane's third and fourth rounds moved loads of nets with 15 diodes and of
  nets with 9 gates behind buffers after hold repair, and after the third
  round one SRAM input missed hold by 0.0352 ns at sign-off (run "Mend 5").
  The fourth lane round (928e492) repairs it, and its own mend left no miss at
  sign-off in either run, but nothing makes the last round's mend safe for
  hold. Moving the mend ahead of hold repair, and
  counting fanout without diodes, would change every round at both levels and
  was not done.
- The top was placed, clocked and routed on the lane's views from before its
  ECO rounds (`lane-views-routed`); the top's own ECO rounds and sign-off read
  the final views. The rounds touch no clock net and hold every cell on a port
  net.
- A reading of the interface specification against the final RTL found
  behaviour that an integrator may not expect. It is left as it is and stated
  in the interface specification: there is no soft reset, so abandoning a
  stream needs `rst_n`, which also resets the settings, and the reset
  pipeline's own stages follow the reset pins in `test_mode`. Three more
  findings were then simulated with tests of the bench, and the RTL does
  what the specification states in each. `test=status_end` reads STATUS back
  to back through 456 stream ends in every lane, most of them ending in an
  empty member, with the output ready, random or held, and never reads bit 0
  as idle while a beat is still to come. The gap that the reading suspected at
  the end of a stream whose empty last member lane 0 drains does not occur. A
  scratch build whose bench watched the core's busy term in every cycle (not
  committed, because a bench of the sign-off command may not reach inside the
  design) saw it low in none of 123,454 cycles with output to come, and the
  output side reached it 3 cycles before lane 0 let go (11, 19 and 27 cycles
  for lanes 1 to 3). Three cycles is therefore the whole margin for lane 0.
  `test=keep_partial` shows that a cleared `tkeep` bit on a beat without
  `tlast` turns its byte into a zero byte, which in a stored block only the
  member's CRC then shows, and that a member header whose flag byte is
  cleared is still decoded by the lane that reaches it. The interface
  specification said that no member header over a cleared byte is found. It
  now says that such a header starts no chunk (from the RTL, not visible at
  the ports) but is read by a lane that reaches it. `test=reg_held` shows that a
  `reg_req` held 3 or more `reg_clk` edges past `reg_ack` repeats the access
  once (a write that clears the counters clears them again) and that one held
  2 edges or fewer does not. No register clears on a read, so a repeated read
  changes nothing. The three tests are in the runs
  `test=registers,status_end,reg_held` and `test=stored_long,keep_partial`, so
  they count at a release, and both levels' mutants checks at 46cbb95 ran with
  them.
- The integration notes list what the chip's integration must still settle
  (integration notes, Open items).
