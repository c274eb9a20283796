# Packet buffer: phase on clk_core, the settings-1 hold margin and the release run

This record follows `runs/fullsize2_mend.md`, whose runs of 619ba87 left the
68-queue drop without a start. It covers commits 8d66ffd to HEAD.

## 1 Phase on clk_core

Cause. The mend of 619ba87 took phase from the clock mux's request registers,
`full_request || (half_request && divided_level)`. `half_request` is clocked
by the divided clock, whose tree the clock-tree builder delays to balance it
with the scheduler's: on the first release's floorplan start of 619ba87 it
launched at 4.36 ns against 2.1 ns for the core's registers at the slow
corner. Its fan-out through the dequeue logic into the queue manager was the
worst setup path of that start (−1.06 ns, 1,553 endpoints) and kept the
drop's floorplan start at −1.01 ns before its setup rounds, which then sized
cells until legalization failed (`runs/fullsize2_mend.md`, sections 4 to 6).

Fix (8d66ffd). Phase is a `clk_core` register that takes at each edge the
value the former expression has in the next cycle:
`(!mode_half && !half_enable) || (half_request && !divided_level)`. The mux
exports `half_enable` instead of `full_request`. No path from phase starts on
the divided clock.

Checks run on 8d66ffd:
- A probe bound into `pb_scheduler` compared the register with the former
  expression at every falling edge of `clk_core` after the core reset, in all
  11 bench runs of the full top: 0 differences (for example 1,894 checks in
  `reset_quantum +mode=half`, 944 with phase high). The probe is not
  committed.
- Bench, 11 of 11 runs on the reduced, full and drop tops; `make test-reset`
  on all three tops; Verilator lint of both tops clean.
- Planted faults on the reduced top (`faults.sh small`): 16 of 17 caught as
  before; the `phase` fault, now planted in the register's next value, is
  caught by 4 runs.

## 2 Hold margin of the first release's settings, and CI's share

The first CI run of 8d66ffd (fresh clone, empty HOME, 6 cores) failed
`test-block`: the reduced block's global route ended congested
(`GRT-0116`, total overflow 1,491, wire length 792 mm against 492 mm at
63de5b0). The cause was in the clock-tree stage. Its hold repair, at the
first release's margin of 0.15 ns, reached every endpoint but one by about
iteration 200 and then went on to iteration 720 adding delay cells, 759 in
all. It added them away from the endpoint it could not mend, so they mended
nothing. The run of 63de5b0 did the same (793 cells) and still routed. The
legalizer then moved 8,209 cells by 15.4 um on average and up to 416 um,
since the rows near the configuration pins had no room, and HPWL rose by 68%.
On the reduced block the scheduler's registers are clocked 0.6 to 1.1 ns
after the core's at the fast corner (divided clock 1.74 ns, core 0.61 ns), so
hundreds of paths into them need delay cells. Delay cells put by hand on the
one endpoint that stopped the repair first (`half_request`) only moved the
stop to another endpoint (`held_queue[2]`, +0.043 ns against the 0.15 ns
margin).

The first release's floorplan start stopped the same way in the release run
of 8d66ffd: its clock-tree repair found 4,056 hold endpoints, ran 4,110
iterations (area +6.6%), and the legalization after it failed (`DPL-0036`, 3
cells).

At 0.12 ns the same repair added 158 cells and the block routed, but the
judged start had one SRAM output over its capacitance limit
(`u_data_0/A_DOUT[2]`, 72.78 fF of 64 at the slow corner, to a repair buffer
315 um away). At 0.10 ns it added 153 cells and the judged start passed every
check (80a442b); 0.10 ns still covers the 0.09 ns of hold that signoff's
extraction adds at an SRAM address pin (physical datasheet, section 7.1).
Only the starts of the first release's settings, that is the reduced block
and the first release's starts, read this margin.

With it the reduced start's drop is 0.486% / 0.389% in mode full, which
meets CI's share of 0.5%, so CI's tool run had nothing to fix. CI now judges
the reduced block at 0.45% (7b68917).

## 3 Runs

The second release's starts and runs were made by `make release
RELEASE_BLOCKS=packet_buffer` from a fresh clone of 8d66ffd with an empty
build folder (`RELEASE_JOBS=8`, `FULL_CORES=4`), started at 01:40 UTC. In it
the first release's floorplan start stopped in its clock-tree stage
(section 2), so its tool run and the replay of its change list were not made
there. Commits 899dd03 to 7b68917 change the first release's hold margin,
CI's share and documents; no stage of the second release reads them, since
its starts take `HOLD_SLACK_MARGIN = 0.02` from the second release's
settings. The first release's floorplan start and its 1% run were then made
by `make release2-pgstrap1/first-floorplan` in a fresh clone of 80a442b with
an empty build folder, and the replay of its change list onto the drop's
floorplan start by the stage commands of `release2-replay/first` in the
release clone, pointed at that run's change list.

Every figure was judged by `scripts/judge.sh` (signoff 1.6d with DRC and LVS,
and `pgcheck em`) in a fresh process. Drops are of mode full as VDD / VSS
unless a mode is named.

Stage times of the release run (`times.txt` of its folder), with the two
stages of 80a442b and the replay of the first release's list, whose commands
wrote to the same file:

```
start-first-floorplan exit   2    1344 s
start-predrop-floorplan exit   0    5427 s
noedit-predrop-floorplan exit   0     797 s
pgstrap1-predrop-floorplan exit   0    1784 s
picture1-predrop-floorplan exit   0       3 s
pgstrap0.6-predrop-floorplan exit   0    1788 s
start-drop-platform  exit   0    7306 s
start-drop-floorplan exit   0    7438 s
noedit-drop-platform exit   0     488 s
decks-start-predrop-floorplan exit   0    3241 s
decks-result0.6-predrop-floorplan exit   0    2998 s
decks-result1-predrop-floorplan exit   0    3069 s
decks-start-drop-platform exit   0    3293 s
decks-start-drop-floorplan exit   0    3337 s
compare-predrop-floorplan-1 exit   0       0 s
compare-predrop-floorplan-0.6 exit   0       0 s
pgstrap1-drop-floorplan exit   0    2139 s
picture1-drop-floorplan exit   0       4 s
pgstrap0.6-drop-platform exit   0    3636 s
noedit-drop-floorplan exit   0     546 s
baseline1-drop-floorplan exit   2    4559 s
replay-predrop       exit   0    2684 s
pgstrap0.6-drop-floorplan exit   0    2839 s
picture0.6-drop-floorplan exit   0       4 s
baseline0.6-drop-floorplan exit   2    5287 s
replay-first         exit   0    2131 s
decks-result1-drop-floorplan exit   0    2977 s
compare-drop-floorplan-1 exit   0       0 s
decks-result0.6-drop-platform exit   0    2903 s
compare-drop-platform-0.6 exit   0       0 s
decks-result0.6-drop-floorplan exit   0    2179 s
compare-drop-floorplan-0.6 exit   0       0 s
decks-replay-predrop exit   0    2381 s
compare-drop-floorplan-1-replay-predrop exit   0       0 s
decks-replay-first   exit   0    2171 s
start-first-floorplan exit   0    5460 s   (80a442b)
pgstrap1-first-floorplan exit   0    2610 s   (80a442b)
```

A stage's time includes its judging and, for a tool run, the engine's build.
The release run took 4 h 18 min, from 01:40 to 05:58 UTC, beside CI runs and
the bench checks of section 1.

## 4 Pre-drop start

| Figure                                   | Start             | pgstrap, 1%       | pgstrap, 0.6%     |
|------------------------------------------|-------------------|-------------------|-------------------|
| Placed cells                             | 32,912            | 32,912            | 32,912            |
| Drop VDD / VSS, mode full                | 1.072% / 1.058%   | 0.884% / 0.885%   | 0.666% / 0.623%   |
| Drop VDD / VSS, mode half                | 0.976% / 0.962%   | 0.812% / 0.809%   | 0.623% / 0.583%   |
| Groups kept                              |                   | 8                 | 48                |
| Worst setup slack, slow, full / half, ns | +0.216 / +0.058   | +0.203 / +0.056   | +0.202 / +0.051   |
| Worst hold slack, all corners, ns        | +0.0215           | +0.0215           | +0.0215           |
| Current density violations               | 0                 | 0                 | 0                 |
| DRC, LVS, frozen                         | 0, pass           | 0, pass, pass     | 0, pass, pass     |
| Decks against the start, `equiv`         | 12 density rules  | no new marker, pass | no new marker, pass |
| Guard timing against signoff's           |                   | 8 of 8 sets agree | 8 of 8 sets agree |
| Tool time, export to guarded result      |                   | 345 s, 130 s build | 480 s, 129 s build |

The 1% share is met. At 0.6% the engine ended after its first round with
48 groups, at 7.741 mV on VDD and 7.369 mV on VSS in mode full against an aim
of 6.984 mV. Its report leaves the VDD hot spot open for `timing_keepout`,
where new metal would cross nets that the guard keeps out, and the VSS hot
spot for `stack_blocked`; the probe without timing rules reaches 7.503 mV on
VDD:

```
SPOT VDD.full.1 VDD full drop 3760 4900 1585375 898520 12.666 7.741 6.984 open timing_keepout _05213_@Metal5 ...
SPOT VSS.full.1 VSS full drop 10760 11900 1578375 891520 12.539 7.369 6.984 open stack_blocked _00046_@Metal2 ...
probe: SPOT VDD.full.1 VDD full drop 3760 4900 1585375 898520 12.666 7.503 6.984 open stack_blocked _00011_@Metal3 ...
```

The no-edit rerun reads the start's slacks on every set (`# noise: WNS 0 ns,
TNS 0 ns`). The decks of the start and of both results break only the twelve
minimum-density rules of the start, with the start's counts.

## 5 Drop, both grids

Both starts of the 68-queue drop were built, below the tool's 35,000 cells.
With phase on `clk_core`, setup after global routing missed by 0.55 ns
(floorplan grid) and 0.45 ns (platform grid) against the flow's 0.2 ns
margin, where 619ba87 had missed by more than 1 ns, and the flow's repair
met it there. After detailed routing the repair rounds' checks read:

```
floorplan 5_4_check0_setup_full: setup full slow worst -0.1395 failing 189
floorplan 5_4_check2_setup_full: setup full slow worst -0.0829 failing 43
floorplan 5_4_check2_setup_half: setup half slow worst -0.0114 failing 2
platform  5_4_check0_setup_half: setup half slow worst -0.2578 failing 319
platform  5_4_check2_setup_full: setup full slow worst -0.0015 failing 1
platform  5_4_check2_setup_half: setup half slow worst -0.0948 failing 8
```

Every hold set was met. The rounds size cells only, and after the two extra
passes the starts keep these misses, on paths across the scheduler boundary:

```
fail setup/full/slow_1p08V_125C: -0.082902 ns, u_buffer.u_config.answered$_DFFE_PN0P_/Q to u_buffer.u_scheduler.deficit[303]$_DFFE_PN0P_/D; 43 of 5711 endpoints miss
fail setup/half/slow_1p08V_125C: -0.09479 ns, u_buffer.u_scheduler.dequeue_request$_DFFE_PN0P_/Q to u_buffer.u_queue_manager.head_length[402]$_DFFE_PN0P_/D; 8 of 5711 endpoints miss
```

The first is the configuration read's answer flag into the scheduler's
deficit write. The second is the scheduler's dequeue request into the queue
side in mode half, which the core side acts on only at the end of a phase
cycle, so it has two `clk_core` periods; the constraints give it one, because
a multicycle path needs a testbench assertion that the core never acts on it
with phase low (functional datasheet, section 6.2), which has not been
written. The repair rounds' legalize-all fallback of a5f2288 was not used on
any start.

| Figure                              | Floorplan start  | pgstrap, 1%       | pgstrap, 0.6%   | Platform start   | pgstrap, 0.6%     |
|-------------------------------------|------------------|-------------------|-----------------|------------------|-------------------|
| Placed cells                        | 34,612           | 34,612            | 34,612          | 34,552           | 34,552            |
| Drop VDD / VSS, mode full           | 1.148% / 1.096%  | 1.083% / 1.046%   | 1.035% / 1.019%         | 0.921% / 0.891%  | 0.854% / 0.836%   |
| Drop VDD / VSS, mode half           | 1.026% / 0.976%  | 0.972% / 0.933%   | 0.944% / 0.908%         | 0.820% / 0.805%  | 0.760% / 0.756%   |
| Groups kept                         |                  | 8                 | 29              |                  | 30                |
| Setup, slow, full / half, ns        | −0.083 / −0.011  | −0.083 / −0.011   | −0.083 / −0.011         | −0.0015 / −0.095 | −0.0015 / −0.095  |
| Hold, all corners, ns               | +0.022           | +0.022            | +0.022          | +0.009           | +0.009            |
| Current density violations          | 0                | 0                 | 0            | 0                | 0                 |
| DRC, LVS, frozen                    | 0, pass          | 0, pass, pass     | 0, pass, pass           | 0, pass          | 0, pass, pass     |
| Guard timing against signoff's      |                  | 8 of 8 sets agree | 8 of 8 sets agree |                | 8 of 8 sets agree |
| Tool time, export to guarded result |                  | 890 s             | 1,758 s         |                  | 2,522 s           |

No share is met on the drop. The guard holds a result to the start's slacks,
and every round whose metal reached a failing path broke that bar on the two
sets of the slow corner, so its nets were kept out; the 1% run kept out 43
nets over five rounds and ended `withdraw_only`. On the platform grid the
0.6% run left its VDD hot spots for `timing_keepout` and its VSS hot spots
for `withdraw_only`. The no-edit reruns of both starts read a timing noise of
0 on every set. The decks of both starts and of the three results break only
the twelve minimum-density rules of the starts, with the starts' counts, and
`equiv` passes on every result.

## 6 First release's floorplan start

Built at 80a442b with the first release's settings and the 0.10 ns hold
margin. The clock tree's hold repair found 1,712 endpoints and ended at
−0.054 ns against its margin with area +1.1%, where at 8d66ffd with 0.15 ns
it found 4,056 and ran until legalization failed (section 2).

| Figure                              | Start, 619ba87 (`runs/fullsize2_mend.md`) | Start, 80a442b    | pgstrap, 1%     |
|-------------------------------------|-------------------------------------------|-------------------|-----------------|
| Placed cells                        | 35,476                                    | 33,603            | 33,603          |
| Drop VDD / VSS, mode full           | 1.016% / 0.982%                           | 1.049% / 1.048%   | 0.993% / 0.983% |
| Drop VDD / VSS, mode half           |                                           | 0.931% / 0.926%   | 0.883% / 0.870% |
| Groups kept                         |                                           |                   | 14              |
| Setup, slow, full / half, ns        | −1.060 /                                  | −0.249 / −0.806   | −0.249 / −0.806          |
| Hold, all corners, ns               |                                           | +0.096            | +0.096           |
| Current density violations          | 5                                         | 0                 | 0             |
| DRC, LVS, frozen                    | 0, pass                                   | 0, pass           | 0, pass, pass            |
| Guard timing against signoff's      |                                           |                   | 8 of 8 sets agree          |
| Tool time, export to guarded result |                                           |                   | 1,326 s, 151 s build |

The start misses setup on the scheduler's dequeue request into the queue
side, 164 endpoints in mode full and 1,207 in mode half, because the first
release's flow repairs mode full alone (packet buffer physical datasheet,
section 11.1). It no longer breaks the current limit.

## 7 Replays and the owner's baselines on the drop's floorplan start

| Run                                 | Drop VDD / VSS, full | Setup, slow, full / half, ns | Judge                                   |
|-------------------------------------|----------------------|------------------------------|-----------------------------------------|
| Start                               | 1.148% / 1.096%      | −0.083 / −0.011              |                                         |
| Pre-drop 1% list, replayed          | 1.110% / 1.065%      | −0.083 / −0.011              | 3 groups kept; DRC 0, LVS pass, frozen pass; decks: no new marker, `equiv` passes |
| First release's 1% list, replayed   | 1.060% / 1.027%      | −0.083 / −0.011              | 15 groups kept, 1 dropped; DRC 0, LVS pass, frozen pass; decks: no new marker, `equiv` passes |
| Owner's baseline, 1%                | 1.043% / 0.965%      | −0.015 / −0.0000             | one endpoint newly failing (`head_cell[540]`, −0.0000 ns); stage exit 2 |
| Owner's baseline, 0.6%              | 0.843% / 0.780%      | −0.051 / −0.087              | three endpoints newly failing (scheduler deficits, down to −0.024 ns); 7 cells added; stage exit 2 |

The replays keep the start's slacks, and the guard withdrew the replayed
groups whose metal reached the failing paths. The first replay took 1,493 s
and the second 1,417 s. The owner's baselines, whose repair resizes and adds
cells beside their new metal, improved the worst slack of mode full but broke
endpoints that met at the start, so their stages failed their check against
the start's slacks (`scripts/baseline/compare.tcl`); their decks were
therefore not run.

## 8 Not run or not met

- No drop share is met on the 68-queue drop, on either grid, because its
  starts keep setup misses that the tool may not worsen (section 5). A
  multicycle path of two `clk_core` periods from the scheduler to the queue
  side in mode half, which the phase rule allows, was not written, since it
  needs a testbench assertion first.
- The owner's baselines on the drop's floorplan start failed their check
  against the start's slacks, and their decks were not run.
- The first release's floorplan start misses setup in both modes, as the
  first release's flow repairs mode full alone; its result was not given the
  decks, since the release target gives them only to the second release's
  layouts. The first release's platform start, its owner's baseline and its
  reach runs at 0.6% were not built again.
- The first release's start was not built in the release run: it stopped at
  8d66ffd and was built at 80a442b in a clone of its own.
- CI judges the reduced block without the decks, for time, so its layouts of
  the 0.10 ns margin were not given them.
- The phase probe of section 1 ran on the full top's bench only and is not
  committed.
