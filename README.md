# badalona-pdn

pgstrap adds power-grid metal to routed IHP SG13G2 blocks. A Rust engine solves
the static drop and the branch currents of VDD and VSS in every mode, and adds
straps and via stacks in free tracks and via sites, worst first, until the
block meets its drop limit and the kit's current limits, or until no legal
metal is left. A thin Tcl layer inside openroad exports the routed block and
applies the engine's change list. The repository also holds the two test blocks
on which it is judged: the packet buffer (first release, and a netlist drop
that adds queues in the second) and the packet parser (second release).

## Layout

| Path | Contents |
|---|---|
| `crates/pgstrap` | engine: readers of openroad's grid network, grid, solver, checks, edit selection, change list and report |
| `crates/pgcheck` | current-density check of signoff's per-segment currents against the kit's limits |
| `tcl/` | Tcl layer: `pgstrap::write_network`, `pgstrap::export`, `pgstrap::apply`, `pgstrap::write_slacks`, `pgstrap::write_timing`, `pgstrap::guard` |
| `scripts/` | run script of a whole pgstrap run and its prefix search, block flow stages, repair rounds after routing, judge script, floorplan check, timing agreement and open-spot checks, baseline scripts, release stage timer and summary |
| `blocks/packet_buffer` | RTL, netlist drop, testbench and flow of the packet buffer |
| `blocks/packet_parser` | RTL, testbench and flow of the packet parser |
| `designs/`, `signoff/` | design descriptions and judge configurations |
| `doc/` | user guide, specification, datasheets of both blocks, review record |
| `tests/` | engine cases, Tcl tests, script tests, constraint tests, the port reset check of the packet buffer's netlist, planted faults |
| `runs/` | records of the runs that decided something |

The user guide (`doc/user_guide.rst`) tells a block owner how to prepare the
inputs, run the tool, read its report and judge the result.

## Test

```
make test
```

`make test` builds the engine and the current-density check and runs their
unit and case tests, the Tcl tests in openroad, the early constraint check,
the reduced packet buffer end to end (stock flow, start judged, pgstrap,
result judged), the floorplan check on that layout, the tests of the run
script's prefix search, the slack comparison and the judge's summary, the
packet parser's testbench on its reduced top, the port reset check of the
packet buffer's synthesized reduced top (`make test-reset`, with
`RESET_TOP=packet_buffer` or `packet_buffer_drop` for the full and drop tops),
and the planted faults. `.ci/run` installs what is missing and
runs the groups of `make test` in five lanes side by side, with the products
that several groups share built once.

Full-size runs are outside CI. Each release run builds everything from a
clean build folder in one target and writes the commit, stage times,
pictures and every judged figure to its release folder, `build/fullsize2/release`
for `make release` and `build/fullsize/release` for `make release1`:

```
make release                      # second release: six starts, pgstrap, replays, no-edit reruns, baselines, decks
make release1                     # first release: both starts, pgstrap at 1% and 0.6%, no-edit reruns, baseline, decks
make fullsize                     # both starts, pgstrap, no-edit rerun, baseline
make fullsize FULL_SHARE=1        # the same with a drop share of 1% of VDD
make fullsize-pgstrap/floorplan FULL_SHARE=1 FULL_SUFFIX=-tryN   # one tool run kept beside the others
make fullsize-decks/floorplan     # density, the kit's extra rules and equivalence of a layout
make fullsize2                    # second release: pre-drop and drop starts, the parser, every tool run, replay and baseline
make fullsize-start/floorplan FULL_RELEASE=2 FULL_SIZE=full|drop       # a second-release start of the packet buffer
make fullsize-pgstrap/floorplan FULL_RELEASE=2 FULL_SIZE=drop FULL_SHARE=1 FULL_REPLAY=LIST FULL_SUFFIX=-replay
make fullsize-start/floorplan FULL_BLOCK=packet_parser                 # a start of the packet parser
```

The runs that `make release` makes on each start are given in the table
below. Every start is judged before the runs on it, and every pgstrap result
and baseline is judged too. The decks (density, the kit's extra rules and
equivalence) of each second-release start and of every result, replay and
baseline on it are compared with the start's rule by rule. The added metal
is drawn for the drop's floorplan results at 1% and 0.6%, the pre-drop
start's 1% result and the parser's floorplan result. The release run of
release 2.0 was made with the target of e3a8b33, which ran the decks only
where the last column says "at e3a8b33"; the others were run after it on the
same layouts (`runs/release_2_0.md`, section 8).

| Start | pgstrap | Replayed 1% lists | No-edit rerun | Baseline | Decks |
|---|---|---|---|---|---|
| Packet buffer, pre-drop, floorplan grid | 1%, 0.6% | | yes | | start, both results |
| Packet buffer drop, floorplan grid | 1%, 0.6% | pre-drop start's, first release's | yes | 1%, 0.6% | start, both results, both replays, both baselines (at e3a8b33: start, 1% result, 1% baseline) |
| Packet buffer drop, platform grid | 0.6% | | yes | | start, result |
| Packet parser, floorplan grid | 0.6% | | yes | 0.6% | start, result, baseline (all at e3a8b33) |
| Packet parser, platform grid | 0.6% | | yes | | start, result |
| Packet buffer, first release, floorplan grid | 1% | | | | |

Stages run side by side where their inputs allow, eight at a time with four
cores each by default (`RELEASE_JOBS`, `FULL_CORES`). A stage fails when its
judging is incomplete, a missing current-density report included, and a
judged figure that misses its bar is reported, not stopped on. The engine
and `pgcheck` are built during the run, so it needs the Rust toolchain of
the user's own HOME (rustup's `RUSTUP_HOME`). `make release1` runs
the first release's stages as they were, on six cores each.

## Frozen sources

The full packet buffer's starts recorded in `runs/fullsize_starts.md` were
built from the sources and settings of commit c767e94 (`blocks/packet_buffer/rtl`,
`blocks/packet_buffer/flow`, `designs/packet_buffer*.json`). These are frozen
for the tool's runs. Commit 68ad3dd raised the flow's setup margin to 1.0 ns
after those figures were taken, and commit 586c6e7 set it back to 0.2 ns, so
the flow settings are again those of c767e94. No start was built with the
1.0 ns margin. Every start below was rebuilt from those sources with the
figures of its first build.

The second release's starts are built with `PACKET_BUFFER_SETTINGS = 2`
(packet buffer physical datasheet, section 11.1) and the repair rounds of
`scripts/rounds`. The pre-drop start was built and frozen at 5c42a2f, the
packet parser's starts at 21ed55d, and the 68-queue netlist drop, which keeps the
pre-drop start's signal pins, at 49e86e2 (platform grid) and d8b21a9
(floorplan grid, with the check and extra rounds after the repair rounds,
which leave the platform start byte for byte as it was).
The first drop, of 72 queues, was built at 5c42a2f and superseded because it
placed more than 35,000 cells.

## Status

### Release 2.0

Release 2.0 is commit ef305e5, a fresh clone of which passed `.ci/run`
with an empty HOME, 12 of 12 groups in 636 s on a quiet machine
(`runs/ci_time.md`, section 15). Its full-size figures come from the release
run, `make release` from a clean checkout of e3a8b33 with an empty build
folder (`runs/release_2_0.md`), whose CI passed at its landing and in a
fresh clone (679 s, section 14). That run rebuilt the six starts byte for
byte as the frozen ones, and every tool run, replay and baseline gave the
change list or layout of the separate runs named in its record, so their
figures are the release run's too. Three routing checks that the kernel
killed for memory in the run, and the decks of eleven layouts that its
target left out, were made after it at the same commit on the same layouts
(`runs/release_2_0.md`, sections 7 and 8). The commits from e3a8b33 to
ef305e5 make the judge fail on a check that ended in an error (review row
JG-1) and add those decks to the release target; neither changes an edit of
the tool or a judged figure. Every figure was judged by
`scripts/judge.sh` (signoff 1.6d with DRC and LVS, and `pgcheck em`) in a
fresh process. The starts of both blocks meet the 5% bar with a wide
margin, so the tool is judged at the block shares of 1% and 0.6% of VDD
(architecture, section 11.5).

The packet buffer's bars are given in the table below. The pre-drop start
has 64 queues, and the netlist drop 68, in the same floorplan with the same
signal pins (`runs/fullsize2_starts.md`). A first drop of 72 queues placed
36,950 cells, over the tool's 35,000, and was superseded. Drops are those of
mode full, the worse mode, as VDD / VSS.

| Bar | Pre-drop start, 1% | Pre-drop start, 0.6% | Drop, floorplan grid, 1% | Drop, floorplan grid, 0.6% | Drop, platform grid, 0.6% |
|---|---|---|---|---|---|
| Start | 31,496 cells, 1.039% / 1.040%, every timing set met, DRC 0, LVS pass | same start | 34,050 cells, 1.135% / 1.052%, every timing set met, DRC 0, LVS pass, floorplan equal to the pre-drop start's | same start | 34,048 cells, 0.859% / 0.803%, every timing set met, DRC 0, LVS pass; meets 1% at the start |
| Drop below the share, both nets, both modes | met: 0.846% / 0.894%, 7 groups | not met: 0.643% / 0.625% (met in mode half); the probe reaches 0.617% on VDD, `stack_blocked` | met: 0.878% / 0.976%, 12 groups | not met: 0.731% / 0.647%, below the 1% run; the probe reaches 0.661% on VDD, `stack_blocked` | not met: 0.603% / 0.576%, VDD 0.003 points over (met in mode half) |
| Current density, timing, DRC, LVS, frozen | met: 0 violations, every timing set met, DRC 0, LVS pass, no change | met, the same | met, the same | met, the same | met, the same |
| Density and extra rules against the start, equivalence | met: no new marker, `equiv` passes (decks made after the run) | met, the same (after the run) | met: no new marker, `equiv` passes; both replays the same (after the run) | met, the same (after the run) | met, the same (after the run) |
| Timing noise (no-edit rerun) | 0 on every set | | 0 on every set | | 0 on every set |
| Replay of a 1% list | | | pre-drop list: 7 of 7 kept, no new group, 0.965% / 0.903%; first release's list: 14 of 18 kept (one beside a clock leaf, three for spacing), 6 new, 0.987% / 0.927%; every bar met, no replay fault | | |
| Tool time, export to guarded result, at the release run's load | 129 s | 227 s | 248 s (replays 244 s and 248 s) | 573 s | 161 s |
| Owner's baseline | not run | not run | met: 0.987% / 0.946%, every other bar met, 2,002 nets rerouted, no new deck marker, `equiv` passes | not met: 0.795% / 0.731%, and 2 current-density violations (1.070 of the limit); no new deck marker, `equiv` passes | not run |

The packet parser's bars are given in the table below.

| Bar | Floorplan start (173.88 um) | Platform start (75.6 um) |
|---|---|---|
| Start | 19,842 cells, 0.739% / 0.711%, timing met at every corner, DRC 0, LVS pass | 19,823 cells, 0.586% / 0.586%, timing met, DRC 0, LVS pass |
| 1% share | met at the start | met at the start |
| 0.6% share | met by the tool: 0.558% / 0.580%, 75 groups, 287 s with the engine's build (171 s) | met at the start; the engine's 97% aim added 4 groups: 0.574% / 0.581%, 76 s |
| Current density, timing, DRC, LVS, frozen | met: 0 violations, setup and hold met, DRC 0, LVS pass, no change | met, the same |
| Density and extra rules against the start, equivalence | met: no new marker, `equiv` passes | met, the same (decks made after the run) |
| Timing noise (no-edit rerun) | 0 on every set | 0 on every set |
| Owner's baseline | met: 0.592% / 0.584%, timing met, DRC 0, LVS pass, one cell added, no new deck marker, `equiv` passes | the start meets the share, so the baseline adds nothing |

Met and open, by block:

- Packet buffer, pre-drop start: every bar met at 1%. At 0.6% the drop is
  open in mode full, because the remaining hot spots have no legal stack site
  (`stack_blocked`), which the probe without timing rules shows too.
- Packet buffer, 68-queue drop, floorplan grid: every bar met at 1%, fresh
  and with both replayed lists. At 0.6% the drop is open: VDD is held back by
  the timing clearance (`timing_keepout`) of `clk_core`, `clk_port` and
  `mode_half` on Metal3, VSS by `stack_blocked`, and even the probe without
  timing rules stops at 0.661% on VDD (`stack_blocked`). Every other bar
  holds there.
- Packet buffer, 68-queue drop, platform grid: the start meets 1%. At 0.6%
  VDD is open by 0.003 points, because the engine reads 2.9% less drop than
  signoff on that layout and left one spot 0.7% above its aim for the
  clearance of two clock nets. Every other bar holds.
- Packet parser: every bar met on both starts at 1% and 0.6%.
- On every start and share the tool adds no new setup or hold violation,
  no DRC or LVS error and no current-density violation, and moves no cell.

The reach run on the first release's floorplan start, which ended at the
start twice in the first release and is not part of the release run, now
ends with its best clean layout: a prefix search kept 37 groups, and signoff reads 0.956% on VDD and 0.942% on
VSS in mode full, below the 1% run's 0.986% and 0.985%, with the start's
timing, DRC 0 and LVS pass, in 1,792 s of tool time (fourth reach run,
9222e60, `runs/fullsize_floorplan_share06_try4.md`). It does not meet 0.6%,
and its probe leaves every hot spot open for `stack_blocked`.

### Release 1.0

Release 1.0 is commit 2ef0962, whose CI passed every group (run 9 of
`runs/ci_time.md`). Its full-size figures come from the release run, `make
release` from a clean checkout of commit 83af4e4 (`runs/release_1_0.md`). The
commits between the two change the baseline's default to the setup rounds
of attempt 3, whose figures come from a run of its own on the same start, the
order of CI's `test-block`, two refusals of `pgstrap::write_network`, and the
reason given to hot spots that a withdraw-only round leaves open. None of
them changes an edit of the tool at the 1% share, where no round only
withdraws. After release 1.0, commit b81eb5f narrows the record of hot spots
without a site in reselection rounds, commit 54d0f2f keeps new wires off
the block's supply pins, and commit be85ee7 keeps the vias of one group at
the cut spacing. The tool's change list on the floorplan start at the 1%
share is byte for byte the release run's at 4eb22b8 and at 54d0f2f, and at
both every judged figure equals the release run's, DRC and LVS included.
At be85ee7 the change list is again the release run's byte for byte, with
every judged figure equal and DRC and LVS passing. The second
reach run is recorded in `runs/fullsize_floorplan_share06_try2.md`.

The bars and their state are given in the table below, with the record and
commit that gave each figure. The drop and current bars are the
specification's (5% of VDD and the kit's current limits). All three starts
meet the 5% bar at their start with a wide margin. The share rows therefore
judge the block as a lower level of a hierarchy, with a part of the drop
budget that each start fails (packet buffer physical datasheet, section 10).

| Bar | Reduced block (CI), 0.5% share | Full block, platform start, 1% share | Full block, floorplan start, 1% share |
|---|---|---|---|
| Drop below 5% of VDD, both nets, both modes | met at the start: 0.74% | met at the start: 0.82% (release run) | met at the start: 1.07% (release run) |
| No current-density violation on grid straps and vias | met: 0 at the start and after the tool | met: 0, worst 0.76 of the limit (release run) | met: 0 at the start and after the tool, worst 0.79 of the limit after it (release run) |
| Drop below the share | met outside two rails that the probe shows unfixable: VDD 8.87 to 8.58 mV in mode full, VSS 5.63 mV (CI run 9 at 2ef0962) | met at the start (0.820%), empty change list (release run) | met: VDD 0.986%, VSS 0.985% in mode full, 0.875% and 0.875% in mode half, from 1.068% and 1.013% (release run) |
| No new setup or hold violation, WNS and TNS within noise | met: the start's 7 endpoints short by 15 ps, unchanged | met: WNS, TNS and failing endpoints the start's, no-edit noise 0 (release run) | met: WNS, TNS and failing endpoints the start's, no-edit noise 0 (release run) |
| No new DRC or LVS error | not judged in CI (decks left out for time); met on the 0.5% run of `runs/reduced_block_share.md` | met: DRC 0, LVS pass (release run) | met: DRC 0 with the kit's main and extra rules, LVS pass, no new density or extra-rule marker (release run) |
| Frozen netlist, placement, pins and outline; logic equivalence | met | no change | met: 0 changes, signoff's `equiv` passes (release run) |
| Engine drop against signoff's | within 1.6% on both nets and modes (`runs/correlation_network.md`) | VDD 1.9 to 2.0% below signoff, VSS equal to signoff (`runs/correlation_network.md`) | within 1.6% on both nets and modes, worst node within 7.2 um of signoff's worst instance (`runs/correlation_network.md`) |
| Guard timing against signoff's | checked in every CI run (`scripts/timing_agreement.tcl`) | all 8 mode, corner and check sets agree (release run) | all 8 sets agree (release run) |
| Tool run time, export to guarded result | 149 s on 15 cores (CI run 9) | 254 s, empty change list (release run) | 1,053 s on 6 cores at a load of 25 to 29 (release run) |
| CI within twenty minutes | met: 984 s on a quiet machine (landing check of 4465362, `runs/ci_time.md`) | | |
| Owner's baseline, judged as the tool | | not run: no failing region | attempt 3 (e944adb) meets every bar, adding 437 cells (`runs/fullsize_baseline.md`) |
| Reach run at a 0.6% share | | | not met, as expected: ends at the start after seven rounds, because the last metal (136 groups, engine 10.72 mV on VDD) still moved setup TNS by 0.1 and 2.3 ps; without timing rules the probe reaches 0.69% on VDD; 6,932 s (second reach run, b81eb5f) |

The release run reproduced the eighth try's change list on the floorplan
start exactly, and every start figure. The tries on the floorplan start are
recorded in `runs/fullsize_floorplan_share1_network.md`, the reach runs in
`runs/fullsize_floorplan_share06.md` and `runs/fullsize_floorplan_share06_try2.md`,
the engine's correlation with signoff
in `runs/correlation_network.md`, the baseline's attempts in
`runs/fullsize_baseline.md`, and CI's time in `runs/ci_time.md`.

## Known issues

- In the release run of release 2.0 the kernel killed three of signoff's
  router-checker sessions for memory (`openroad exited with -9`) while eight
  stages judged and routed side by side, so the routing check of the drop's
  fresh 1% result, its pre-drop replay and its no-edit rerun ended in an
  error and the judge still passed (review row JG-1). The routing check was
  run again on those three layouts alone and passed (0 violations, 0 opens,
  0 shorts). Since the fix the judge fails on a check that ended in an
  error, so a release run at eight stages that runs out of memory stops
  rather than passes; the release run has not been repeated with the fix or
  with the decks that the target now adds, which raise its memory use.

- The first netlist drop, of 72 queues, placed 36,950 cells, over the
  tool's 35,000. The count came from the rule of the design review (row
  R2-1), whose cells per queue (434.2) were measured between the full and the
  reduced block, both at or below 64 queues. A queue beyond 64 widens every
  queue index to 7 bits and cost 681.75 cells. The drop now has 68 queues
  and places 34,050 and 34,048 cells on the two grids
  (`runs/fullsize2_starts.md`). That first drop also moved its signal pins,
  which the floorplan check caught; the 68-queue drop keeps the pre-drop
  start's pins.
- The 68-queue drop's floorplan start missed setup by 0.029 ns and hold by
  0.0047 ns in mode half after its four repair rounds, because a setup round
  times resized cells on their old nets' parasitics before its ECO route. The
  rounds now end with a check of every mode at both corners and up to two
  more rounds of a set that still fails (review row RR-4). On that start the
  second extra pass was needed; the other second-release starts met every
  set at the check and were left as they were.
- Neither drop start meets 0.6%. On the floorplan start the tool ends at
  0.731% and 0.647% in mode full, below its 1% run, with VDD held back by
  the clearance of `clk_core`, `clk_port` and `mode_half` on Metal3, and its
  probe without timing rules reaches only 0.661% (`stack_blocked`). On the
  platform start it ends at 0.603% on VDD in mode full, 0.003 points over,
  because the engine read 2.9% less than signoff on that result and left one
  spot 0.7% above its aim for the clearance of two clock nets
  (`runs/fullsize2_drop68_tool.md`). The owner's baseline at 0.6% ends higher
  still and breaks the current limit on a VSS rail
  (`runs/fullsize2_drop68_baseline.md`).
- The no-edit reruns of the five second-release starts read a timing noise
  of 0 on every set (release run of release 2.0). signoff's frozen check
  reports an error on a no-edit result, which is the start's database
  unchanged ("frozen.start is the final layout itself"), and on a tool run
  whose change list is empty; the release run of release 2.0 met it again on
  all five reruns.
- The setup rounds after routing add no buffer (`-skip_buffering`), because
  rebuffering stopped with `RSZ-0074` on detail-routed nets, and a round that
  fails is run again without buffer removal, because `repair_timing`
  crashed with signal 11 in its buffer removal on the 72-queue drop's platform
  start and stopped with `RSZ-0074` in it on the 68-queue drop's (review rows
  RR-1 to RR-3). A hold round that `repair_timing` leaves short is mended by
  one delay cell on each pin.
- The packet parser places about 19,800 cells, some 10% under the estimate of
  about 22,000 (`runs/parser_starts.md`). Its platform start met the 0.6%
  share at 0.586%, but the engine aims at 97% of a share and added four
  small groups there.
- The packet buffer's testbench keeps its lists in associative arrays,
  because Verilator 5.046 merged the lists of a fixed array of queues whose
  size is not a power of two (review row TB-1).
- The tie-break of the best clean layout by the sum of every net's and mode's
  worst drop (review row RE-1) has no case that fails without it.
- `make release` builds the second release's starts and runs from a clean
  build folder, and `make release1` the first release's. The second
  release's run was made whole at e3a8b33 in 3.4 hours
  (`runs/release_2_0.md`); `make fullsize2`, which makes the second
  release's runs one after another, has not been run as a whole. The target
  of e3a8b33 left out the decks of eleven layouts (the pre-drop start and
  results, the replays, the drop's 0.6% result and baseline, both platform
  starts and their results), which were made after the run at the same
  commit. The target now runs them and compares each run folder with its
  start, but it has not been run as a whole since.

- The release run was made at 83af4e4, before the baseline's setup rounds,
  so its baseline stage reproduced attempt 2 (111 and 387 new setup misses,
  DRC 0, LVS pass). The baseline figure of the status table is attempt 3's,
  from a run of its own on a start with an equal `6_final.def`.
- The starts meet the 5% drop bar and the current limits with a wide margin,
  because a grid fed from two pad pairs through its ring carries a block of
  this power easily. The tool is therefore exercised at a drop share of a
  hierarchy (0.5% or 1% of VDD), where the starts fail.
- With the timing noise at 0, the floorplan start at a 1% share needs four
  selection rounds: the first three rounds' metal met the engine's aim but
  slowed endpoints by fractions of a picosecond to 3 ps, and the fifth to
  seventh tries, with fewer reselection rounds, ended at 1.01% on both nets
  (`runs/fullsize_floorplan_share1_network.md`). The margin of the eighth try
  under the share is 1.4% of it.
- The reach run at 0.6% on the first release's floorplan start does not meet
  the share. Its fourth run (9222e60) ends at its best clean layout, 0.956%
  and 0.942% in mode full, below the 1% run, and the probe without timing
  rules leaves every hot spot open for `stack_blocked` at 0.67% and 0.60%.
  The first two reach runs and the third (0eeef1b, which spent the search's
  time in its later rounds) ended at the start
  (`runs/fullsize_floorplan_share06_try3.md`). The engine checks its time
  limit only between passes of its re-search, so a capped round can overrun
  its cap by about a pass (38 s in the third run).
- Signoff judged the second reach run's round 6, the last layout with new
  metal, at 12.9 mV on VSS, worse than the start's 12.2 mV, because one
  strap lay over the block's VSS pin, where signoff feeds the net. Without
  that strap signoff reads 10.7 mV. The same layout failed DRC on 23
  TopVia2 spacing markers between two via arrays of one group. Commits
  54d0f2f and be85ee7 keep new wires off the supply pins and the vias of a
  group apart, and the reach run was not repeated with them. The 1% runs
  had neither fault.
- The reduced block's rail above its SRAM at y = 461.16 um is fed only from
  the ring at its two ends, and no legal stack site reaches it. The probe
  without timing rules leaves it open for stack_blocked (signal wires on
  Metal2 and Metal4), and a short stretch of rail at y = 408.24 um, x = 72 to
  141 um, likewise. CI accepts signoff's VDD drop of up to 8.58 mV (0.72%)
  there, which is 80 instances of mode full and 55 of mode half, all on those
  two rails, and more than the few listed cases that the drop bar allows.
  Every other instance meets the 0.5% share.
- The engine reads 1.1 to 1.6% less drop than signoff on the first
  release's results, and up to 2.9% less on the second release's (VDD of the
  drop's platform result at 0.6%), because the export feeds each net at its
  block pins where signoff feeds it at the source boxes of its
  configuration. The engine aims at 97% of the share to cover it.
- CI's time depends on the load of the machine. At 1ec2076 a fresh clone
  passed its 12 groups in about 700 s on 8 cores beside two full-size flows
  (`runs/ci_time.md`, section 12). On a quiet machine the
  landing check of 4465362 passed in 984 s, within the twenty-minute aim;
  run 9 at 2ef0962 took 1,554 s at a load of 18 to 21, with the reduced
  block's flow 1,208 s of it (`runs/ci_time.md`). Only two whole runs on a
  quiet machine are on record (1,241 s at 06682a3, before the start's
  judging moved beside the tool, and 984 s), and neither kept its group
  times.
- The owner's baseline needed three attempts. The old baseline (cc08be0)
  met the share but left 34,349 DRC and 9,705 router violations, all
  minimum-area patches that its extraction had dropped from the signal
  wires. Attempts 1 and 2 (scripts of 4c4bdf8) route clean and meet the share
  but add 50 and 341, or 111 and 387, failing setup endpoints in modes full
  and half, because the flow's two-corner timing hides them from its repair
  round. Attempt 3 (e944adb) adds a setup round of each mode after the ECO
  route, timed as signoff times it, and meets every bar: 0.982% and 0.946%
  in mode full, no failing setup endpoint in either mode (173 and 237 at the
  start), DRC 0, LVS pass, current density 0. It adds 437 cells and resizes
  28, where the tool changes none, and it reads the start's clock pin over
  the typical-corner slew limit at 200.9 ps against 188.2 ps
  (`runs/fullsize_baseline.md`). Its density and extra-rule deck adds no
  marker to the start's, and signoff's `equiv` passes on it.
- No layout has metal fill, so every start and result breaks the kit's
  twelve minimum-density rules. The density bar is held rule by rule against
  the start, and the tool's result adds no marker there, but the block's
  density is not signed off (`runs/fullsize_decks.md`).
- signoff's drc leaves the kit's extra rules, which hold the minimum-area
  rules, out of a `--release` run of a block over 10,000 cells, whatever
  `[decks] extra_rules` says, and measures density only with `[decks]
  density = true`. The full block is therefore judged without `--release` and
  with density by `make fullsize-decks-all/floorplan FULL_SHARE=1`. No deck had
  to be called outside signoff.
- Two edit groups can place the same via at one point, which openroad counts
  as two cuts (at most 0.064 mV on the third try's result). The engine does
  not merge them.
- The timing bars are held with the measured no-edit noise, which is 0 ns on
  the full block because the export, apply and judging are repeatable to the
  last digit. Any metal that moves an endpoint of the start by a femtosecond
  across zero, or the TNS of a mode by any amount, is withdrawn.
- The rule that keeps new wires off cells whose pin access the placer
  reserves follows the detailed placer's placement check as read from its
  source. Via enclosures are left out of the rule.
- Planted faults F02 (block pins left out of the engine's geometry index) and
  F04 (a larger hold uncertainty in the SDC) were not caught by the first
  checks. An engine case with a block pin across the only strap track and a
  test that holds every clock figure of the SDC to the datasheet now catch
  them.
- The reduced block has 5,744 synthesized cells against an aim of about
  5,000, because the FIFOs and engines that both sizes share take about 3,500.
- Placed cells of the full block came to 34,756 and 34,872 against a planned
  30,000, because hold repair added about 3,000 buffers, which leaves little
  room under 35,000 for a netlist drop that adds queues.
- The flow repairs mode full only. With both corners in one session the
  divided clock takes the slow corner's latency at the fast corner, and hold
  repair of mode half chased misses that no single corner shows. Mode half is
  judged by signoff.
- The scheduler-to-core paths of mode half have two clk_core cycles by design,
  but they are timed as single-cycle paths, since no assertion proves the
  multicycle.
- pgcheck judges via arrays on their summed current and leaves out branches
  that lie only on cell-pin metal (crates/pgcheck/README.md).
- signoff's `frozen` check reports an error on the no-edit reruns and on the
  platform start's result ("frozen.start is the final layout itself"),
  because their databases hold the start's layout unchanged. Their timing and
  drop were read from the other checks.
- Both full starts miss setup at the slow corner (WNS -0.75 and -0.18 ns in
  mode full), which belongs to the stock flow's result. The tool is held to
  no new violation against it.
