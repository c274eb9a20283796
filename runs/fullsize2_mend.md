# Packet buffer starts and results after the RTL mend

## 1 Change

Commit 619ba87 mends four faults of the packet buffer's RTL (review rows PB-1
to PB-5): quantum writes lost after a core reset in mode half, a packet
dropped behind a dropped one with room for it, a discard counted for a packet
whose last read had been issued, and a port reset that reached running core
registers between clock edges. The port reset is now taken as data by a
two-flop synchronizer on each clock, and only the four port pins follow it at
once. Every packet buffer start of the README was built from the RTL of
release 2.0, so each was built again from the mended RTL and every tool run,
replay and baseline on it was made again.

The mend changes the netlist on every top, so no start is byte for byte the
frozen one, and no change list of release 2.0 can be expected to recur. The
second release's starts keep their settings. The pre-drop start now places
its signal pins from the drop's pin plan (`blocks/packet_buffer/drop/pins.tcl`,
generated from the pre-drop start of 5c42a2f), as the drop does, so that the
two keep equal floorplans when the netlist changes (a2d5736).

## 2 Runs

`make release RELEASE_BLOCKS=packet_buffer` was started at 21:38 UTC on
2026-12-23 in a fresh clone of 619ba87 with an empty build folder, with the
defaults (`RELEASE_JOBS=8`, `FULL_CORES=4`). The parser's stages were left
out, because the mend does not touch the parser, whose figures stay those of
the release run of release 2.0.

Two starts stopped in the flow's antenna repair after global routing, which
inserts diodes, legalizes them and routes their nets incrementally:

```
start-first-floorplan exit   2    1962 s
[INFO GRT-0012] Found 58 antenna violations.
[INFO DPL-0034] Detailed placement failed on the following 4 instances:
[ERROR DPL-0036] Detailed placement failed.

start-drop-platform  exit   2    2473 s
[INFO GRT-0015] Inserted 24 diodes.
[WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: delaynet_61_clk_core
[ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
```

Both starts built with the netlist of release 2.0, whose placement left the
diodes room. The flow repairs antennas after detailed routing as well, in
rounds of `repair_antennas` and `detailed_route`, so commit 06b2721 skips the
repair after global routing on those two starts alone. They were built again
from a fresh clone of 06b2721, with the stages of `make release` that follow
them (`release2-compare/drop-platform-0.6`, `release2-noedit/drop-platform`,
`release2-pgstrap1/first-floorplan`). Commit a5f2288 passes the same setting
from the block's flow script instead of `config.mk`, so that no other start's
stage stamps change, and the setting is the same for those two starts.

The drop's floorplan start then stopped in the second extra pass of its
repair rounds (`5_4_round4_setup_half_again`), where a setup round had resized
18 cells that found no room between their locked neighbours:

```
[INFO DPL-0034] Detailed placement failed on the following 18 instances:
[ERROR DPL-0036] Detailed placement failed.
Error: round.tcl, 60 DPL-0036
```

The drop's platform start, built again at 06b2721, stopped the same way in
its rounds (`DPL-0036`, 20 cells listed). A round now legalizes every cell
when the changed cells alone find no room, and its ECO route takes the nets
of every moved cell (a5f2288). The drop's floorplan start was resumed at its
rounds in the release clone, brought to a5f2288, with its earlier stages kept
by their stamps. The drop's platform start was resumed at its rounds in the
clone of 06b2721 with the rounds script of a5f2288 copied into that run's
source export, which is the only difference between the two commits that
this start reads; that resumed run is therefore not a build from a committed
tree, although its inputs are a5f2288's.

## 3 Pre-drop start

The pre-drop start was built and judged in the release run at 619ba87. Its
repair rounds met every set at the check. The figures are given in the table
below, with those of release 2.0 (`runs/release_2_0.md`, section 3) for
comparison. Slacks are the worst of all endpoints, and every set is met, so
TNS and failing endpoints are 0 throughout.

| Figure                                   | Start, release 2.0 | Start            | pgstrap, 1%       | pgstrap, 0.6%     |
|------------------------------------------|--------------------|------------------|-------------------|-------------------|
| Placed cells                             | 31,496             | 31,865           | 31,865            | 31,865            |
| Drop VDD / VSS, mode full                | 1.039% / 1.040%    | 1.060% / 1.065%  | 0.965% / 0.920%   | 0.784% / 0.891%   |
| Drop VDD / VSS, mode half                | 0.934% / 0.940%    | 0.953% / 0.957%  | 0.869% / 0.832%   | 0.708% / 0.809%   |
| Groups kept                              |                    |                  | 7                 | 36                |
| Worst setup slack, slow, full / half, ns | +0.0263 / +0.0263  | +0.0279 / +0.0279 | +0.0275 / +0.0275 | +0.0279 / +0.0279 |
| Worst hold slack, fast, full / half, ns  | +0.0190 / +0.0040  | +0.0264 / +0.0185 | +0.0267 / +0.0185 | +0.0264 / +0.0184 |
| Worst hold slack, all corners, ns        |                    | +0.000026        | +0.000094         | 0.000000          |
| Current density violations               | 0                  | 0                | 0                 | 0                 |
| DRC, LVS, frozen                         | 0, pass            | 0, pass          | 0, pass, pass     | 0, pass, pass     |
| Guard timing against signoff's           |                    |                  | 8 of 8 sets agree | 8 of 8 sets agree |
| Tool time, export to guarded result      |                    |                  | 297 s             | 1,830 s           |

The 1% share is met. The 0.6% share is not met. Its worst hold slack is that
of mode half at the slow corner, +0.026 ps at the start, because the repair
rounds repair hold at the fast corner only. Every layout of the 0.6% run
whose metal reached the nets of that path read it at −0.0000 ns and was
withdrawn (`trial37` of the prefix search, 3 nets kept out), and the run ended
at its best clean layout of 36 groups after seven rounds. The report leaves
every hot spot of both nets open for `withdraw_only`, and the probe without
timing rules reaches 7.044 mV on VDD and 7.209 mV on VSS in mode full against
an aim of 6.984 mV, `stack_blocked`:

```
SPOT VDD.full.1 VDD full drop 3760 4900 1585375 898520 12.545 9.234 6.984 open withdraw_only
SPOT VSS.full.1 VSS full drop 10760 11900 1578375 891520 12.604 10.562 6.984 open withdraw_only
probe: SPOT VDD.full.1 ... 12.545 7.044 6.984 open stack_blocked _00090_@Metal2 _00091_@Metal2 _00093_@Metal4
```

The no-edit rerun reads every drop and slack of the start, so the timing
noise is 0; its frozen check ends in the error that the README's known issues
describe. The decks of the start and of both results
break only the twelve minimum-density rules of the start, with the start's
counts, and `equiv` passes on all three.

## 4 Drop, floorplan grid

The drop's floorplan start has no layout. It routed at 619ba87 and its hold
rounds met both modes, but setup missed by 1.01 ns in mode full before its
first setup round, where the drop of release 2.0 had missed by tens of
picoseconds. The setup rounds size cells only, and after the first round set
the check read:

```
== check 0: setup of mode full at the slow corner, worst -1.307489 ns, 2172 failing
== check 0: setup of mode half at the slow corner, worst -1.307489 ns, 1438 failing
```

The first setup round of mode half had stopped the build at 619ba87
(`DPL-0036`, 18 cells), and in the resumed build at a5f2288 it legalized every
cell (323 cells had no room between locked neighbours) and routed 2,206 nets
again. The extra passes then made setup worse, and the last round stopped in
its ECO route:

```
== check 1: setup of mode full at the slow corner, worst -2.092313 ns, 2230 failing
5_4_round7_setup_full: repair added 0 cells, resized 930 and removed 0; 5207 nets to route
[ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
```

The worst paths of this start were not reported, since no timing report was
written between the rounds. On the first release's start the worst path
begins at the clock mux's half-side request register, which the mended phase
reads (section 6), and the pre-drop start, whose queue logic is smaller, met
every set. With no drop start, the drop's tool runs at 1% and 0.6%, both
replays, the no-edit rerun, both baselines and the decks were not made.

## 5 Drop, platform grid

The drop's platform start has no layout. After the antenna setting of 06b2721
it routed, and its repair rounds stopped in the first extra setup pass. With
the rounds script of a5f2288 the round legalized every cell, and 39 cells
still found no place:

```
legalize: DPL-0036, so every cell is legalized
Total cells:                   36459
Total Placement Failures:         39
[ERROR DPL-0036] Detailed placement failed.
```

Its tool run at 0.6%, its no-edit rerun and its decks were therefore not
made. The platform grid's straps and rails leave less room in the rows than
the floorplan grid's, and the setup rounds of mode full size cells up in the
densest rows. The rounds were not changed further in this run.

## 6 First release's floorplan start

The first release's floorplan start was built at 06b2721 with the first
release's settings and the antenna setting of section 2. The figures are
given in the table below, with those of the release run of release 2.0
(`runs/fullsize_starts.md`, the start that the release runs of releases 1.0
and 2.0 rebuilt byte for byte) for comparison.

| Figure                                   | Start, release 2.0 RTL | Start             | pgstrap, 1%       |
|------------------------------------------|------------------------|-------------------|-------------------|
| Placed cells                             | 34,756                 | 35,476            | 35,476            |
| Drop VDD / VSS, mode full                | 1.07% / 1.01%          | 1.016% / 0.982%   | 0.986% / 0.982%   |
| Drop VDD / VSS, mode half                | 0.94% / 0.90%          | 0.914% / 0.843%   | 0.887% / 0.843%   |
| Groups kept                              |                        |                   | 9                 |
| Worst setup slack, slow, full, ns        | −0.178                 | −1.060            | −1.060            |
| Worst hold slack, fast, ns               | +0.135                 | +0.133            | +0.133            |
| Current density violations, mode full    | 0                      | 5 (1.061 of the limit) | 5            |
| DRC, LVS, frozen                         | 0, pass                | 0, pass           | 0, pass, pass     |
| Tool time, export to guarded result      |                        |                   | 379 s             |

The mended netlist places 35,476 cells with the first release's hold margin
of 0.15 ns, over the 35,000 that the tool is built for. Its worst setup path
starts at the clock mux's half-side request register, which the mended phase
reads, and ends in the queue manager:

```
setup/full/slow_1p08V_125C fail -1.06 ns, u_scheduler.u_clock_mux.half_request$_DFF_PN0_/Q to u_queue_manager.desc_address[8]$_DFFE_PN0P_/D; 1553 of 5458 endpoints miss
VSS        wire  Metal1      1565.0650   495.1800  1565.3250   495.1800    0.440um       0.4667       0.4400   1.061
```

The tool meets the 1% drop share and leaves the five current-density
violations of the start open for the clearance of nearby signal nets:

```
SPOT VSS.full.1 VSS full current 1552410 495180 1569770 495180 0.459 0.459 0.440 open timing_keepout _00023_@Metal4 _00023_@Metal5 _00093_@Metal1 ...
```

Its guard timing agreed with signoff's on all 8 sets.

## 7 Failed or not checked

- The drop has no start on either grid, so none of its runs was made. The
  repair rounds' fallback of a5f2288, which legalizes every cell, let the
  floorplan start's rounds go on, but the rounds after it made setup worse
  and ended in a congested ECO route.
- The mended phase path from the half-side request register of the clock mux
  is about a nanosecond longer at the slow corner than the old phase from the
  divider register. A phase made on `clk_core` alone would remove it; that
  change was not made or run.
- The runs were not one `make release` from a clean checkout, and the drop's
  platform start was resumed with a rounds script copied into a clone of an
  earlier commit (section 2).
- The first release's platform start, its owner's baseline and its reach
  runs were not built again, and the parser was not built again, since the
  mend does not touch it.
- The pre-drop start has no owner's baseline, as in the release run of
  release 2.0.
