# pgstrap on the 68-queue drop: fresh runs and replays

## Runs

The starts are the 68-queue drop's floorplan and platform starts of
`runs/fullsize2_starts.md` (34,050 and 34,048 placed cells, every timing set
met, drop 1.135% / 1.052% and 0.859% / 0.803% in mode full). Every run was
made by `make fullsize-pgstrap/START FULL_RELEASE=2 FULL_SIZE=drop
FULL_START_READY=1` with the tool of d45717b (the engine and run script are
unchanged since). The floorplan runs were made at 4ab5b2c, side by side on 3
cores each beside two baselines, a no-edit rerun and the start's decks (load
25 to 34 on 15 cores), and the platform run at 6366566. The runs are listed
in the table below.

| Run                      | Start     | Share | Replayed list                                                                      |
|--------------------------|-----------|-------|------------------------------------------------------------------------------------|
| Fresh, 1%                | floorplan | 1%    | none                                                                               |
| Replay of the pre-drop list | floorplan | 1% | the pre-drop start's 1% list (7 groups, `runs/fullsize2_predrop_tool.md`)        |
| Replay of release 1's list | floorplan | 1%  | the first release floorplan start's 1% list (18 groups, made at bc2bb17)           |
| Fresh, 0.6%              | floorplan | 0.6%  | none                                                                               |
| Fresh, 0.6%              | platform  | 0.6%  | none                                                                               |

The platform start meets 1% at the start (0.859% and 0.803%), and the tool's
run there at 1% (80eceba) left the change list empty, since the engine reads
10.112 mV on VDD against its aim of 11.640 mV. Each result was judged in a
fresh process by `scripts/judge.sh` with `signoff/packet_buffer2_result.toml`
(signoff 1.6d with DRC and LVS, the frozen check, `pgcheck em`), and its slack
was compared with the start's by `scripts/baseline/compare.tcl`.

## Results at 1% on the floorplan start

Every run met its timing guard in its first round, so none needed a
reselection round or a search. The replayed groups' fates are given in the
engine's report:

```
GROUP g13 macro_feed VDD.full.1 dropped 0.000000e0 705.031 24 replayed
DROPPED g13 timing_keepout clknet_leaf_0_clk_core@Metal4
DROPPED g22 spacing net779@Metal2
DROPPED g25 spacing clknet_leaf_11_clk_port@Metal2
DROPPED g27 spacing net15423@Metal2
```

The three runs are set side by side in the table below, from signoff and the
engine's report.

| Figure                                   | Start            | Fresh             | Pre-drop list      | Release 1's list     |
|------------------------------------------|------------------|-------------------|--------------------|----------------------|
| Groups replayed / dropped / new          |                  | 0 / 0 / 12        | 7 / 0 / 0          | 14 / 4 / 6           |
| Wires and vias, metal                    |                  | 12 and 168, 43,227 um² | 7 and 98, 25,160 um² | 20 and 288, 67,437 um² |
| Drop VDD / VSS, mode full                | 1.135% / 1.052%  | 0.878% / 0.976%   | 0.965% / 0.903%    | 0.987% / 0.927%      |
| Drop VDD / VSS, mode half                | 1.032% / 0.950%  | 0.812% / 0.885%   | 0.886% / 0.821%    | 0.905% / 0.842%      |
| Engine drop VDD / VSS, mode full, mV     | 13.405 / 12.466  | 10.305 / 11.574   | 11.343 / 10.648    | 11.619 / 10.946      |
| Worst setup slack, slow, full / half, ns | +0.0418 / +0.0340 | +0.0384 / +0.0308 | +0.0387 / +0.0337 | +0.0382 / +0.0319    |
| Worst hold slack, fast, full / half, ns  | +0.0216 / +0.0213 | +0.0219 / +0.0214 | +0.0216 / +0.0214 | +0.0218 / +0.0213    |
| Failing endpoints, all twelve sets       | 0                | 0                 | 0                  | 0                    |
| Current density violations               | 0                | 0                 | 0                  | 0                    |
| DRC, LVS, frozen                         | 0, pass          | 0, pass, pass     | 0, pass, pass      | 0, pass, pass        |
| Guard timing against signoff's           |                  | 8 of 8 sets agree | 8 of 8 sets agree  | 8 of 8 sets agree    |
| Tool time                                |                  | 162 s             | 166 s              | 238 s                |

All three meet the 1% share on both nets in both modes with every other bar
kept. The pre-drop start's list is kept whole, and its seven straps alone meet
the share on the drop, so the loop added nothing on top of them. Release 1's
list loses four groups to the fresh database's legality: a macro feed within
the clearance of a clock leaf net on Metal4, and three straps whose stacks
fall at signal wires of the new routing on Metal2. Six new groups make up for
them. Neither replay is a replay fault: both replayed results meet every bar
that the fresh run meets, and every kept group passed the fresh legality. The
replays end with less margin under the share than the fresh run on VDD
(0.965% and 0.987% against 0.878%) and more on VSS, and release 1's list
spends 56% more metal than the fresh run.

`fullsize2_drop68_share1.png`, `fullsize2_drop68_replay_predrop.png` and
`fullsize2_drop68_replay_r1.png` show the added metal in black over the
start's grid.

## Results at 0.6%

Both 0.6% runs end with their first round's layout, since the guard passed
it and every hot spot was open afterwards. The figures are given in the
table below.

| Figure                                   | Floorplan start  | Floorplan, 0.6%   | Platform start   | Platform, 0.6%     |
|------------------------------------------|------------------|-------------------|------------------|--------------------|
| Groups, wires and vias, metal            |                  | 62, 126 and 960, 201,387 um² |     | 32, 32 and 715, 117,131 um² |
| Drop VDD / VSS, mode full                | 1.135% / 1.052%  | 0.731% / 0.647%   | 0.859% / 0.803%  | 0.603% / 0.576%    |
| Drop VDD / VSS, mode half                | 1.032% / 0.950%  | 0.687% / 0.601%   | 0.770% / 0.714%  | 0.549% / 0.498%    |
| Engine drop VDD / VSS, mode full, mV     | 13.405 / 12.466  | 8.534 / 7.599     | 10.112 / 9.636   | 7.035 / 6.916      |
| Probe without timing rules, VDD / VSS, mode full, mV |      | 7.931 / 7.143     |                  | 6.976 / 6.916      |
| Worst setup slack, slow, full / half, ns | +0.0418 / +0.0340 | +0.0353 / +0.0255 | +0.1297 / +0.1297 | +0.1215 / +0.1215 |
| Failing endpoints, all twelve sets       | 0                | 0                 | 0                | 0                  |
| Current density violations               | 0                | 0                 | 0                | 0                  |
| DRC, LVS, frozen                         | 0, pass          | 0, pass, pass     | 0, pass          | 0, pass, pass      |
| Tool time                                |                  | 506 s             |                  | 320 s              |

Neither run meets 0.6%. On the floorplan start the engine leaves both VDD
spots open for `timing_keepout` (the clock nets `clk_core` and `clk_port` and
the mode select `mode_half` on Metal3) and both VSS spots open for
`stack_blocked` by Metal2 signal wiring. Its probe without the timing rules
reaches 0.661% on VDD and leaves VDD open for `stack_blocked`, so the share is
out of reach of the tool's edit kinds on this start. The run ends at 0.731%
and 0.647% in mode full, below the 1% run's 0.878% and 0.976% on both nets,
in 506 s, which is the target that the plan sets for a run that cannot meet
its share.

On the platform start the engine reached 7.035 mV on VDD in mode full, 0.051
mV over its aim of 6.984 mV, with that spot open for `timing_keepout` beside
the scheduler's clock leaf `clk_sched` and the clock mux's `half_gated` on
Metal5. signoff reads 7.24 mV (0.603%) at `clkbuf_leaf_85_clk_core_regs`,
0.003 points over the share. The engine reads 2.9% less than signoff on this
result, and 1.9% less on the start (10.112 against 10.311 mV), where the
engine's 97% aim covers 3%, so the spot that the clearance left above the aim
took the result over the share. Every other net and mode meets it.

`fullsize2_drop68_share06.png` and `fullsize2_drop68_platform_share06.png`
show the added metal. On the floorplan start the 62 groups are straps across
the logic between the SRAM rows, as on the pre-drop start.

## Timing noise

The no-edit rerun of each drop start (`make fullsize-noedit/START`) applied an
empty change list through the same export, apply and judging steps. On both
starts every WNS, TNS and failing-endpoint count of all twelve mode, corner
and check sets equals the start's, so the noise is 0 and the bars above hold
the start's figures exactly. The first platform rerun stopped at the apply
step, because its empty list named the top `packet_buffer` and the drop's is
`packet_buffer_drop` (fixed in 84cc428, review row NE-1). signoff's frozen
check reports an error on a no-edit result, `frozen.start is the final layout
itself`, because the rerun writes the start's database unchanged.

## Not checked

The density, extra-rule and equivalence decks were run on the fresh results
at 1% and 0.6% and on both starts (`runs/fullsize2_drop68_decks.md`): no new
marker, and `equiv` passes. The replays' results had DRC and LVS but not
these decks. The platform start's 1% run with its empty list was judged, and
only its frozen check failed, for the reason above.
