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
the packet buffer's bench runs that reach inside the design on its reduced top
(`make test-bench-inside`: the phase check of the scheduler boundary and the
skewed release of the port reset, `INSIDE_SIZE=full` for the full top), and
the planted faults. `.ci/run` installs what is missing and
runs the groups of `make test` in five lanes side by side, with the products
that several groups share built once.

Full-size runs are outside CI. Each release run builds everything from a
clean build folder in one target and writes the commit, stage times,
pictures and every judged figure to its release folder, `build/fullsize2/release`
for `make release` and `build/fullsize/release` for `make release1`:

```
make release                      # second release: six starts, pgstrap, replays, no-edit reruns, baselines, decks
make release RELEASE_BLOCKS=packet_buffer   # the same without the parser's stages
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

Commit 619ba87 mends the packet buffer's RTL, and 8d66ffd makes its phase a
`clk_core` register, so none of those starts is built any more. The starts of
the RTL of 8d66ffd keep every setting above, with four changes made after
builds of the mended RTL stopped: the pre-drop start takes its signal pins
from the drop's pin plan (a2d5736), the drop's platform start and the first
release's floorplan start repair antennas after detailed routing only
(a5f2288), a repair round legalizes every cell when its resized cells find no
room (a5f2288), and the first release's settings repair hold after the clock
tree at a margin of 0.10 ns instead of 0.15 ns (80a442b). The second
release's starts were built and frozen at 8d66ffd, the first release's
floorplan start at 80a442b (`runs/fullsize2_phase.md`).

## Status

### Packet buffer with the mended RTL

Commit 619ba87 mends four faults of the packet buffer's RTL (review rows PB-1
to PB-5), and 8d66ffd makes its phase a `clk_core` register, which removed a
setup path of about 1 ns from the divided clock into the queue side. The
packet buffer's starts were built again from the RTL of 8d66ffd
(`runs/fullsize2_phase.md`). The second release's starts and runs were made
by `make release RELEASE_BLOCKS=packet_buffer` from a fresh clone of 8d66ffd
with an empty build folder. The first release's floorplan start stopped there
in its clock-tree stage, so it and its 1% run were made in a fresh clone of
80a442b, which lowers the first release's hold margin, and the replay of its
change list onto the drop by that stage's commands in the release clone.
Every figure was judged by `scripts/judge.sh` (signoff 1.6d with DRC and LVS,
and `pgcheck em`) in a fresh process. Drops are those of mode full, the worse
mode, as VDD / VSS; setup slacks are at the slow corner, as mode full / mode
half.

| Bar | Pre-drop start, 1% | Pre-drop start, 0.6% | 68-queue drop, floorplan grid, 1% | 68-queue drop, floorplan grid, 0.6% | 68-queue drop, platform grid, 0.6% | First release's floorplan start, 1% |
|---|---|---|---|---|---|---|
| Start | 32,912 cells, 1.072% / 1.058%, setup +0.216 / +0.058 ns, hold +0.021 ns, DRC 0, LVS pass, 0 current-density violations | same start | 34,612 cells, 1.148% / 1.096%, setup −0.083 / −0.011 ns (43 and 2 endpoints), hold +0.022 ns, DRC 0, LVS pass, 0 current-density violations | same start | 34,552 cells, 0.921% / 0.891%, setup −0.0015 / −0.095 ns (1 and 8 endpoints), hold +0.009 ns, DRC 0, LVS pass, 0 current-density violations | 33,603 cells, 1.049% / 1.048%, setup −0.249 / −0.806 ns (164 and 1,207 endpoints), hold +0.096 ns, DRC 0, LVS pass, 0 current-density violations |
| Drop below the share, both nets, both modes | met: 0.884% / 0.885%, 8 groups | not met: 0.666% / 0.623%, 48 groups (`timing_keepout` on VDD, `stack_blocked` on VSS); the probe reaches 0.625% on VDD (`stack_blocked`) | not met: 1.083% / 1.046%, 8 groups (`withdraw_only`) | not met: 1.035% / 1.019%, 29 groups (`timing_keepout` on VDD, `withdraw_only` on VSS) | not met: 0.854% / 0.836%, 30 groups (`timing_keepout`, `withdraw_only`) | met: 0.993% / 0.983%, 14 groups |
| Current density, timing, DRC, LVS, frozen | met: 0 violations, setup +0.203 / +0.056 ns, hold +0.021 ns, DRC 0, LVS pass, no change | met: the same, setup +0.202 / +0.051 ns | met against the start: 0 violations, the start's slacks, DRC 0, LVS pass, no change | met against the start: the same | met against the start: the same | met against the start: 0 violations, the start's slacks, DRC 0, LVS pass, no change |
| Density and extra rules against the start, equivalence | met: no new marker, `equiv` passes | met, the same | met: no new marker, `equiv` passes | met: no new marker, `equiv` passes | met: no new marker, `equiv` passes | not run |
| Timing noise (no-edit rerun) | 0 on every set | | 0 on every set | | 0 on every set | not run |
| Guard timing against signoff's | all 8 sets agree | all 8 sets agree | all 8 sets agree | all 8 sets agree | all 8 sets agree | all 8 sets agree |
| Tool time, export to guarded result | 345 s, 130 s of it the engine's build | 480 s, 129 s of it the build | 890 s | 1,758 s | 2,522 s | 1,326 s, 151 s of it the build |

Replays of a 1% list onto the drop's floorplan start, and the owner's
baselines there:

| Run | Drop | Timing | Checks |
|---|---|---|---|
| Pre-drop start's 1% list, replayed | 1.110% / 1.065%, 3 of its groups kept | the start's slacks | DRC 0, LVS pass, no change; decks: no new marker, `equiv` passes |
| First release's 1% list, replayed | 1.060% / 1.027%, 15 of its groups kept, 1 dropped | the start's slacks | DRC 0, LVS pass, no change; decks: no new marker, `equiv` passes |
| Owner's baseline, 1% | 1.043% / 0.965%, no cell added | setup −0.015 / −0.0000 ns, one endpoint newly failing | DRC 0, LVS pass |
| Owner's baseline, 0.6% | 0.843% / 0.780%, 7 cells added | setup −0.051 / −0.087 ns, three endpoints newly failing | DRC 0, LVS pass |

Met and open:

- Pre-drop start: every bar met at 1%. At 0.6% the drop is open, with
  0.666% / 0.623% left where new metal would cross timing-critical nets or
  find no legal stack site.
- 68-queue drop: both starts now exist, below the tool's 35,000 cells, but
  their repair rounds leave small setup misses on paths across the scheduler
  boundary (`answered` into the scheduler's deficits, and `dequeue_request`
  into the queue side in mode half). The tool keeps those slacks and adds no
  violation, and the layouts whose metal reached those paths were withdrawn,
  so the drop shares are open on both grids.
- First release's floorplan start: 33,603 cells and no current-density
  violation with the 0.10 ns hold margin; it misses setup, as the first
  release's starts did, because that flow repairs mode full alone.
- The packet parser is not touched by the mend, and its figures stay those of
  release 2.0 below.

![Pre-drop start at 1%, with the added straps](runs/fullsize2_phase_predrop_share1.png)

![68-queue drop, floorplan grid, at 0.6%, with the added straps](runs/fullsize2_phase_drop_floorplan_share06.png)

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

Its packet buffer figures (`runs/release_2_0.md`, sections 3 to 5) were made
with the RTL before the mend of section "Packet buffer with the mended RTL"
above, which replaces them.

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

The packet parser meets every bar on both starts at 1% and 0.6%, and on
every start and share the tool adds no new setup or hold violation, no DRC
or LVS error and no current-density violation, and moves no cell.

### Release 1.0

Release 1.0 is commit 2ef0962, whose CI passed every group (run 9 of
`runs/ci_time.md`). Its full-size figures come from the release run, `make
release` from a clean checkout of commit 83af4e4 (`runs/release_1_0.md`),
with the RTL before the mend. Of its full-size layouts only the floorplan
start and its 1% run were built again with the mended RTL (section "Packet
buffer with the mended RTL"). The platform start, the owner's baseline and
the reach runs at 0.6% (`runs/fullsize_floorplan_share06_try4.md`) were not
made again, so their figures are not given here.

The reduced block, which CI builds and judges end to end at a share of 0.45%,
is given in the table below, from the CI run of 7b68917 in a fresh clone with
an empty HOME (`runs/ci_time.md`, section 17).

| Bar | Reduced block (CI), 0.45% share |
|---|---|
| Start | 7,556 placed cells, 0.486% / 0.389% in mode full, setup +0.743 ns and hold +0.080 ns, no pending item |
| Drop below the share | met: 0.440% / 0.389% in mode full, 0.437% / 0.375% in mode half, 10 groups |
| Current density, timing | met: 0 violations, setup +0.740 ns, hold +0.080 ns |
| No new DRC or LVS error | not judged in CI (decks left out for time) |
| Guard timing against signoff's | all 8 mode, corner and check sets agree |
| Tool run time, export to guarded result | 72 s on 6 cores |
| CI within twenty minutes | met: 13 of 13 groups in 899 s on 6 cores beside full-size flows |

## Known issues

- The 68-queue drop's starts keep small setup misses after their repair
  rounds: −0.083 ns in mode full on the floorplan grid (43 endpoints, from
  the configuration read's `answered` flag into the scheduler's deficits)
  and −0.095 ns in mode half on the platform grid (8 endpoints, from the
  scheduler's `dequeue_request` into the queue side). The rounds size cells
  only. The tool holds a result to the start's slacks, so its layouts whose
  metal reached those paths were withdrawn, and no drop share is met on the
  drop (`runs/fullsize2_phase.md`, section 5). The owner's baseline at 1% on
  the floorplan start met neither the share (1.043%) nor the start's slacks
  (one new endpoint at −0.0000 ns in mode half).
- In mode half a path from the scheduler to the queue side has two
  `clk_core` periods by the phase rule (functional datasheet, section 6.2),
  but the constraints time it in one, because a multicycle path needs a
  testbench assertion that the core never acts on it with phase low, which
  has not been written. These paths are the worst of the first release's
  floorplan start (−0.806 ns in mode half, 1,207 endpoints; −0.249 ns in mode
  full, whose setup that flow alone repairs) and of the drop's platform start.
- The first release's settings now repair hold after the clock tree at a
  margin of 0.10 ns. At 0.15 ns, with the mended RTL, that repair added delay
  cells that mended nothing once some paths into the late-clocked scheduler
  could not reach the margin, until the rows could not hold them (the
  reduced block's global route ended congested, and the first release's
  floorplan start stopped in legalization). The scheduler's registers are
  clocked up to 1.1 ns after the core's at the fast corner on the reduced
  block, and the tree builder's balancing of the divided clock was not
  changed. The first release's platform start, its owner's baseline and its
  reach runs at 0.6% were not built again.
- The pre-drop start misses 0.6%: 0.666% / 0.623% in mode full, where new
  metal would cross timing-critical nets on VDD (`timing_keepout`) or finds
  no legal stack site on VSS (`stack_blocked`); the probe reaches 0.625% on
  VDD.
- The second release's starts and runs were made by one `make release
  RELEASE_BLOCKS=packet_buffer` from a clean checkout of 8d66ffd, but the
  first release's floorplan start stopped there, so it and its 1% run were
  made at 80a442b in a clean checkout of their own, and the replay of its
  change list onto the drop by that stage's commands in the release clone.
  The later commits change only the first release's hold margin, CI's
  share and documents. `make release RELEASE_BLOCKS=packet_buffer` at the
  final commit has not been run whole.
- `rst_port_n` must be held low for at least three cycles of the slower
  clock, because both domains take it through two-flop synchronizers
  (functional datasheet, section 8.1). The bench's planted fault
  `reset_release` is no longer caught, because the port side now leaves a
  reset through `u_port_clear` (`blocks/packet_buffer/tb/README.rst`,
  section 7).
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
  queue index to 7 bits and cost 681.75 cells. The drop now has 68 queues,
  and with the RTL of release 2.0 placed 34,050 and 34,048 cells on the two
  grids (`runs/fullsize2_starts.md`). That first drop also moved its signal pins,
  which the floorplan check caught; the 68-queue drop keeps the pre-drop
  start's pins.
- With the RTL of release 2.0 the 68-queue drop's floorplan start missed
  setup by 0.029 ns and hold by 0.0047 ns in mode half after its four repair
  rounds, because a setup round
  times resized cells on their old nets' parasitics before its ECO route. The
  rounds now end with a check of every mode at both corners and up to two
  more rounds of a set that still fails (review row RR-4). On that start the
  second extra pass was needed; the other second-release starts met every
  set at the check and were left as they were.
- The no-edit reruns of the five second-release starts read a timing noise
  of 0 on every set (release run of release 2.0), and so does that of the
  mended pre-drop start. signoff's frozen check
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

- The starts meet the 5% drop bar and the current limits with a wide margin,
  because a grid fed from two pad pairs through its ring carries a block of
  this power easily. The tool is therefore exercised at a drop share of a
  hierarchy (0.45%, 0.6% or 1% of VDD), where the starts fail.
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