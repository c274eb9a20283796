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
equivalence) of each start and of every result, replay and
baseline on it are compared with the start's rule by rule. The added metal
is drawn for the drop's floorplan results at 1% and 0.6%, the 1% results of
the pre-drop start and the first release's floorplan start, and the
parser's floorplan result. The target runs the first release's floorplan
start's no-edit rerun, decks and picture since 2dc75bd. The release run of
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
| Packet buffer, first release, floorplan grid | 1% | | yes | | start, result |

Stages run side by side where their inputs allow, eight at a time with four
cores each by default (`RELEASE_JOBS`, `FULL_CORES`). A stage fails when its
judging is incomplete, a missing current-density report included, and a
judged figure that misses its bar is reported, not stopped on. The engine
and `pgcheck` are built during the run, so it needs the Rust toolchain of
the user's own HOME (rustup's `RUSTUP_HOME`). `make release1` runs
the first release's set of runs on its two starts, on six cores each; its
floorplan start is the one that `make release` builds, with repair rounds.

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

Commit 619ba87 mends the packet buffer's RTL, 8d66ffd makes its phase a
`clk_core` register, 967d14b mends the order in which the port logic leaves a
port reset and gives the scheduler's outputs into the core side two
`clk_core` periods in mode half, and 4e628f8 changes the repair rounds of the
second release's settings, so none of the starts above is built any more.
The settings keep four changes made after builds of the mended RTL stopped:
the pre-drop start takes its signal pins from the drop's pin plan (a2d5736),
the drop's platform start and the first release's floorplan start repair
antennas after detailed routing only (a5f2288), a repair round legalizes
every cell when its resized cells find no room (a5f2288), and the first
release's settings repair hold after the clock tree at a margin of 0.10 ns
(80a442b).
The first release's platform start was built whole at 967d14b. Its
floorplan start was built up to detailed routing at 967d14b, and since
980f8b8 it takes the repair rounds of the second release's settings after
routing (`run_flow.sh --rounds`), which were run with its finishing at
980f8b8. The second release's starts of the packet buffer were
built up to detailed routing at 967d14b, and their repair rounds and
finishing at 4e628f8 (`runs/fullsize2_port_reset.md`). These are frozen for
the tool's runs. The reduced block's capacitance margin (805694d) is given
on the flow's command line for the reduced block alone.

## Status

### Packet buffer with the mended port reset

Commit 967d14b makes the port logic leave a port reset after the port pins
(review row PB-7), gives the scheduler's outputs into the core side two
`clk_core` periods in mode half (PB-8) and has the repair rounds add the
shortest delay gate (RR-5); 4e628f8 repairs hold of mode half at the slow
corner too and aims the setup rounds at 0.12 ns (RR-6), and 980f8b8 gives
the first release's floorplan start the repair rounds (RR-7)
(`runs/fullsize2_port_reset.md`). The figures below come from `make release
RELEASE_BLOCKS=packet_buffer` in a fresh clone of 4e628f8, run from 14:44
UTC on 2026-12-24, into whose build folder the databases of a release run of
967d14b had been copied: the drop's starts with their rounds of 4e628f8 made
and judged in the same clone, and the pre-drop start up to routing, whose
rounds and finishing the run made again. The first release's floorplan start
and every run on it, and the replay of its 1% list onto the drop, come from
the same clone checked out at 980f8b8, run from 19:58 UTC with the targets
that `make release` uses (`runs/fullsize2_port_reset.md`, section 9); its
stages up to routing are those of the 967d14b run. The first release's
platform start was built and judged at 967d14b outside the release target,
with no tool run on it. No input of these starts' stages, of the tool or of
the judge changed after those runs but a comment of `config.mk`'s rounds
section (484b749). Every figure was judged by
`scripts/judge.sh` (signoff 1.6d with DRC and LVS, and `pgcheck em`) in a
fresh process. Drops are those of mode full, the worse mode, as VDD / VSS;
setup slacks are at the slow corner, as mode full / mode half.

| Bar | Pre-drop start, 1% | Pre-drop start, 0.6% | 68-queue drop, floorplan grid, 1% | 68-queue drop, floorplan grid, 0.6% | 68-queue drop, platform grid, 0.6% | First release's floorplan start, 1% |
|---|---|---|---|---|---|---|
| Start | 33,114 cells, 1.027% / 1.046%, setup +0.137 / +0.194 ns, hold +0.010 ns, DRC 0, LVS pass, 0 current-density violations | same start | 34,723 cells, 1.150% / 1.107%, setup +0.049 / +0.049 ns, hold +0.017 ns, DRC 0, LVS pass, 0 current-density violations | same start | 34,684 cells, 0.936% / 0.855%, setup +0.021 / +0.021 ns, hold +0.019 ns, DRC 0, LVS pass, 0 current-density violations | 33,613 cells, 1.057% / 1.009%, setup +0.106 / +0.158 ns, hold +0.106 ns, DRC 0, LVS pass, 0 current-density violations |
| Drop below the share, both nets, both modes | met: 0.922% / 0.968%, 6 groups | not met: 0.624% / 0.629%, 49 groups (`timing_keepout` on wires of `clk_core`, `clk_port` and `mode_half`); the probe reaches 0.581% on VDD and leaves VSS at 0.614% (`stack_blocked`) | met: 0.821% / 0.895%, 16 groups | not met: 0.701% / 0.660%, 66 groups (`timing_keepout` on wires of `clk_core`, `mode_half` and `clk_port`) | met: 0.597% / 0.574%, 33 groups | met: 0.859% / 0.928%, 5 groups |
| Current density, timing, DRC, LVS, frozen | met: 0 violations, setup +0.137 / +0.192 ns, hold +0.010 ns, DRC 0, LVS pass, no change | met: the same, setup +0.130 / +0.186 ns | met: 0 violations, setup +0.048 / +0.048 ns, hold +0.017 ns, DRC 0, LVS pass, no change | met: the same, setup +0.038 / +0.038 ns | met: 0 violations, setup +0.012 / +0.012 ns, hold +0.018 ns, DRC 0, LVS pass, no change | met: 0 violations, setup +0.103 / +0.155 ns, hold +0.106 ns, DRC 0, LVS pass, no change |
| Density and extra rules against the start, equivalence | met: no new marker, `equiv` passes | met: no new marker, `equiv` passes | met: no new marker, `equiv` passes | met: no new marker, `equiv` passes | met: no new marker, `equiv` passes | met: no new marker, `equiv` passes |
| Timing noise (no-edit rerun) | 0 on every set | | 0 on every set | | 0 on every set | 0 on every set |
| Guard timing against signoff's | all 8 sets agree | all 8 sets agree | all 8 sets agree | all 8 sets agree | all 8 sets agree | all 8 sets agree |
| Tool time, export to guarded result | 217 s | 294 s | 504 s | 370 s | 365 s, 114 s of it the engine's build | 142 s, the engine already built |

Replays of a 1% list onto the drop's floorplan start, and the owner's
baselines there:

| Run | Drop | Timing | Checks |
|---|---|---|---|
| Pre-drop start's 1% list, replayed | met: 0.947% / 0.907%, all 6 of its groups kept, 6 new | setup +0.046 / +0.046 ns, hold +0.017 ns | DRC 0, LVS pass, no change; decks: no new marker, `equiv` passes |
| First release's 1% list, replayed | met: 0.941% / 0.898%, all 5 of its groups kept, 3 new | setup +0.049 / +0.049 ns, hold +0.017 ns | DRC 0, LVS pass, no change; decks: no new marker, `equiv` passes |
| Owner's baseline, 1% | 0.994% / 0.956%, no cell added | setup −0.044 / −0.044 ns, 35 endpoints newly failing | DRC 0, LVS pass; decks, run after the release run: no new marker, `equiv` passes |
| Owner's baseline, 0.6% | 0.811% / 0.775%, 2 cells added | setup +0.006 / +0.049 ns | DRC 0, LVS pass, one current-density violation in mode full; decks: no new marker, `equiv` passes |

The first release's platform start, built at 967d14b: 33,802 cells,
0.829% / 0.780%, setup −0.688 / −0.688 ns (55 and 5 endpoints), hold
+0.092 ns, DRC 0, LVS pass, 0 current-density violations, one SRAM data pin
at 0.599 ns of slew against 0.595 ns.

The first release's set of runs, `make release1` in the same clone at
2dc75bd, from 21:23 UTC (`runs/fullsize2_port_reset.md`, section 10), gave
the floorplan start's 1% result above to the last digit, and:

| Run | Drop | Timing | Checks |
|---|---|---|---|
| Platform start, 1% | met at the start: 0.829% / 0.780%, empty list | the start's: −0.688 / −0.688 ns, hold +0.092 ns | DRC 0, LVS pass, 0 current-density violations, no-edit noise 0 |
| Floorplan start, reach at 0.6% | not met: 0.626% / 0.601%, 38 groups (`timing_keepout` on wires of `clk_port`, `clk_core_regs` and `clk_core`); the probe meets VSS and leaves VDD open (`stack_blocked`) | setup +0.100 / +0.146 ns, hold +0.106 ns | DRC 0, LVS pass, 0 current-density violations |
| Owner's baseline, floorplan start, 1% | met: 0.992% / 0.970%, 1 cell added | setup +0.037 / +0.037 ns (0.069 / 0.121 ns lost, no endpoint failing), hold +0.105 ns | DRC 0, LVS pass, 0 current-density violations; decks: no new marker, `equiv` passes |

Met and open:

- 68-queue drop: both starts meet every timing set, and the tool meets 1% on
  the floorplan grid, fresh and with either 1% list replayed, and 0.6% on
  the platform grid, each with no new violation. At 0.6% on the
  floorplan grid the drop is open, with 0.701% / 0.660% left where new metal
  would cross wires of `clk_core`, `clk_port` and `mode_half`. The owner's
  baseline at 1% meets the share but loses 0.093 ns of setup (35 new
  endpoints), and at 0.6% meets neither the share nor the current limits.
- Pre-drop start: every bar met at 1%; at 0.6% the drop is open as above.
- First release's floorplan start: with the repair rounds of 980f8b8 it
  meets every timing set (+0.106 / +0.158 ns), where the start of release
  1.0 missed by 0.18 / 0.29 ns, and every bar is met at 1%. At 0.6% the
  drop is open behind `timing_keepout` (0.626% / 0.601%), and the owner's
  1% baseline meets the share with 0.069 ns less setup than the start. Its
  hold repair after the clock tree was not changed, and the five
  `dlygate4sd3` cells that it put on the worst path of mode full stay.
- First release's platform start: it has no repair rounds and misses setup
  by 0.688 ns in both modes (release 1.0: 0.75 / 1.03 ns); it meets 1% at
  its start.
- The packet parser is not touched by the mends, and its figures stay those
  of release 2.0 below.

![68-queue drop, floorplan grid, at 1%, with the grid and the added straps](runs/fullsize2_port_reset_drop_share1.png)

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
with the RTL before the mends of section "Packet buffer with the mended port
reset" above, which replaces them.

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
with the RTL before the mend. Its starts and runs were made again with the
mended RTL, and their figures are those of section "Packet buffer with the
mended port reset" above.

The reduced block, which CI builds and judges end to end at a share of 0.45%,
is given in the table below, from the CI run of 805694d in a fresh clone with
an empty HOME (`runs/ci_time.md`, section 18).

| Bar | Reduced block (CI), 0.45% share |
|---|---|
| Start | 7,613 placed cells, 0.652% / 0.472% in mode full, setup +0.870 ns and hold +0.076 ns, no other failing or pending item |
| Drop below the share | not met: 0.623% / 0.468% in mode full, 0.619% / 0.457% in mode half, 9 groups. Every instance over the share lies in the one hot spot of each net, between the core's left edge and the data SRAM's halo, where the probe finds no legal stack site (`stack_blocked`); the bar lets a drop stay there (pgstrap specification, section 2.9) |
| Current density, timing | met: 0 violations, setup +0.867 ns, hold +0.076 ns |
| No new DRC or LVS error | not judged in CI (decks left out for time) |
| Guard timing against signoff's | all 8 mode, corner and check sets agree |
| Tool run time, export to guarded result | 140 s on 4 cores, beside a release run |
| CI within twenty minutes | met: 14 of 14 groups in 528 s at 68485b3 on a quiet machine, 630 s at 484b749 beside one deck run; 1,620 s at 805694d on 4 cores beside a release run of eight stages |

## Known issues

- The first release's floorplan start takes the second release's repair
  rounds after routing (review row RR-7), while its platform start and CI's
  reduced block, of the same settings, do not. The platform start misses
  setup by 0.688 ns in both modes. The hold repair after the clock tree of
  the first release's settings, with both corners in one session, still adds
  delay cells that signoff, one corner at a time, does not need: five
  `dlygate4sd3` cells lie on the floorplan start's worst path of mode full,
  on hold paths that had +2.2 ns of slack at the fast corner on the layout
  before the rounds (`runs/fullsize2_port_reset.md`, sections 6 and 9).
- The drop's floorplan start and the pre-drop start miss 0.6%: 0.701% /
  0.660% and 0.624% / 0.629% in mode full, where new metal would cross wires
  of `clk_core`, `clk_port` and `mode_half` on Metal3 (`timing_keepout`).
  Without the timing rule the probe reaches 0.581% on the pre-drop start's
  VDD and leaves its VSS at 0.614% (`stack_blocked`).
- The first release's settings now repair hold after the clock tree at a
  margin of 0.10 ns. At 0.15 ns, with the mended RTL, that repair added delay
  cells that mended nothing once some paths into the late-clocked scheduler
  could not reach the margin, until the rows could not hold them (the
  reduced block's global route ended congested, and the first release's
  floorplan start stopped in legalization). The scheduler's registers are
  clocked up to 1.1 ns after the core's at the fast corner on the reduced
  block, and the tree builder's balancing of the divided clock was not
  changed.
- The figures of the mended port reset come from `make release
  RELEASE_BLOCKS=packet_buffer` in a clone of 4e628f8 into which the
  databases of a release run of 967d14b were copied: the pre-drop start up
  to routing, and the drop's starts up to routing with their rounds and
  judging made at 4e628f8 in the same clone. The first release's floorplan
  start, its runs and the replay of its list were made in the same clone at
  980f8b8 by the targets that the release run uses, one after another, not
  by the release target, and the first release's set of runs by `make
  release1` at 2dc75bd. The first release's platform start was built at
  967d14b outside the release target. `make release RELEASE_BLOCKS=packet_buffer`
  at the final commit has not been run whole. The comment of `config.mk`'s
  rounds section changed at 484b749, after those runs; no setting changed,
  but the stamps count that text, so a build folder made before it runs the
  rounds and finishing of every start with rounds again. The target does not
  run the decks of a baseline that fails its check against the start's
  slacks, so those of the drop's 1% baseline were run after it in the same
  clone.
- `rst_port_n` must be held low for at least three cycles of the slower
  clock, because both domains take it through two-flop synchronizers
  (functional datasheet, section 8.1). The bench's `reset_after_eop` run
  holds some port resets for two `clk_port` cycles, below that minimum
  (`blocks/packet_buffer/tb/README.rst`, section 8). The planted fault
  `reset_release` is caught only by the `reset_skew` runs, which signoff's
  bench can't hold and `make test-bench-inside` runs on the reduced top in
  CI; the full and drop tops were run with them outside CI.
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
  of 0 on every set (release run of release 2.0), and so do those of the
  pre-drop and drop starts of 4e628f8. signoff's frozen check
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
- CI's time depends on the load of the machine. On a quiet machine a fresh
  clone of 68485b3 passed its 14 groups in 528 s on all 15 cores, and
  484b749 in 630 s beside a deck run of six cores; 805694d
  passed them in 1,620 s on four cores beside a release run of eight
  stages, over the twenty-minute aim (`runs/ci_time.md`, section 18).
  Earlier runs are in the same record.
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
- CI's reduced block does not meet its share of 0.45%: the tool takes VDD
  from 0.652% to 0.623% in mode full, and both nets' worst drop stays in one
  hot spot between the core's left edge and the data SRAM's halo, where the
  probe finds no legal stack site. The bar accepts that (pgstrap
  specification, section 2.9), so test-block passes, but the run no longer
  shows the share met, as it did on the RTL of 8d66ffd (0.486% to 0.440%).
- The reduced block takes a capacitance margin of 50%, given on the flow's
  command line, where `config.mk` says 35% for every start (review row
  CB-1). The resizer can put a repeater on an SRAM, and the legalizer then
  moves it past the halo; the full-size starts passed signoff's capacitance
  check at 35%.
- The flow repairs mode full only. With both corners in one session the
  divided clock takes the slow corner's latency at the fast corner, and hold
  repair of mode half chased misses that no single corner shows. Mode half is
  judged by signoff.
- pgcheck judges via arrays on their summed current and leaves out branches
  that lie only on cell-pin metal (crates/pgcheck/README.md).
- signoff's `frozen` check reports an error on the no-edit reruns and on the
  platform start's result ("frozen.start is the final layout itself"),
  because their databases hold the start's layout unchanged. Their timing and
  drop were read from the other checks.