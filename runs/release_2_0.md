# Release 2.0: the full-size run from a clean checkout

## 1 Run

The release run was made by `make release` in a fresh clone of commit
e3a8b33, whose `build/` was a link to an empty folder, on this machine's 15
cores with the defaults (`RELEASE_JOBS=8`, `FULL_CORES=4`) and the user's own
HOME (the engine and `pgcheck` are built during the run with rustup's
toolchain). It ran from 01:38 to 05:01 UTC on 2026-12-23
(`build/fullsize2/release/times.txt`). It built the six starts from the frozen
sources and settings, judged each, and then ran pgstrap at every share that
each start fails, both replays of a 1% list on the 68-queue drop's floorplan
start, the no-edit rerun of five starts, the owner's baseline at both shares
on the drop's floorplan start and at 0.6% on the parser's floorplan start,
the density, extra-rule and equivalence decks of the start, result and
baseline of those two starts with their rule-by-rule comparison, and four
pictures of the added metal. Every stage exited with 0 and the summary
script found every item (`summary.txt`), but three judgings had a routing
check that ended in an error, which the judge of e3a8b33 let pass (section
7). After the run, at the same commit and on the same layouts, the routing
check was run again on those three, and the decks were run on the eleven
layouts that the target of e3a8b33 leaves out (section 8). Only a fresh `.ci/run` of the same
commit shared the machine for 11 minutes (section 11); the load came from the
run's own stages (6 to 50 on 15 cores).

| Start                                   | Block, netlist                       | Grid                 | Used for                                   |
|-----------------------------------------|--------------------------------------|----------------------|--------------------------------------------|
| Pre-drop, floorplan                     | packet buffer, 64 queues             | floorplan estimate   | pgstrap 1% and 0.6%, no-edit rerun; its 1% list is replayed |
| Drop, floorplan                         | packet buffer, 68 queues             | floorplan estimate   | pgstrap 1% and 0.6%, both replays, no-edit rerun, baselines 1% and 0.6%, decks |
| Drop, platform                          | packet buffer, 68 queues             | platform, 75.6 um    | pgstrap 0.6%, no-edit rerun                |
| Parser, floorplan                       | packet parser                        | floorplan estimate   | pgstrap 0.6%, no-edit rerun, baseline 0.6%, decks |
| Parser, platform                        | packet parser                        | platform, 75.6 um    | pgstrap 0.6%, no-edit rerun                |
| First release, floorplan                | packet buffer of release 1.0         | floorplan estimate   | pgstrap 1%, whose list is replayed         |

Every start came out byte for byte as the frozen start that the earlier
records judged: the MD5 sums of their `6_final.def` are equal (ae334560…,
b7acc5f5…, 59ff2ab1…, b0226c51…, 520a1b31… and 11969d36…). Every change list
of a tool run and every baseline's `6_final.def` equals that of the earlier
runs of `runs/fullsize2_predrop_tool.md`, `runs/fullsize2_drop68_tool.md`,
`runs/fullsize2_drop68_baseline.md`, `runs/parser_tool.md` and
`runs/parser_baseline.md`, and the first release's 1% list equals the
18-group list of bc2bb17. The drops, worst slacks, current-density counts,
DRC and LVS below were compared with those records and are equal to them.

## 2 Stages

The stages' times are given in the table below, from `times.txt` and the
flow's and judge's own logs. A start's time includes its judging, and a tool
run's, replay's or baseline's includes its judging.

| Stage                              | Time, s | Parts, s                                                                  |
|------------------------------------|---------|---------------------------------------------------------------------------|
| Parser floorplan start             | 1,377   | synth 17, floorplan 11, place 66, tree 24, route 888, rounds 55, finish 49; signoff 120, decks 262 |
| Parser platform start              | 1,726   | synth 17, floorplan 11, place 71, tree 23, route 909, rounds 319, finish 51; signoff 138, decks 321 |
| Pre-drop floorplan start           | 4,336   | synth 31, floorplan 16, place 147, tree 75, route 1,765, rounds 1,461, finish 76; signoff 161 and 173, decks 760 |
| First release floorplan start      | 4,957   | synth 31, floorplan 27, place 182, tree 1,493, route 2,121, finish 126; signoff 161 and 171, decks 968 |
| Drop platform start                | 5,551   | synth 33, floorplan 17, place 149, tree 62, route 2,031, rounds 2,152, finish 151; signoff 275 and 285, decks 950 |
| Drop floorplan start               | 6,954   | synth 33, floorplan 18, place 146, tree 60, route 2,062, rounds 3,804 (seven rounds and three checks), finish 83; signoff 158 and 168, decks 741 |
| pgstrap 0.6%, parser floorplan     | 632     | tool steps 287 (engine build 171)                                         |
| pgstrap 0.6%, parser platform      | 384     | tool steps 76                                                             |
| pgstrap 1%, pre-drop               | 1,108   | tool steps 129                                                            |
| pgstrap 0.6%, pre-drop             | 1,169   | tool steps 227                                                            |
| pgstrap 1%, first release          | 1,139   | tool steps 322                                                            |
| pgstrap 0.6%, drop platform        | 970     | tool steps 161                                                            |
| pgstrap 1%, drop floorplan         | 2,048   | tool steps 248                                                            |
| Replay of the pre-drop list        | 2,044   | tool steps 244                                                            |
| Replay of the first release's list | 2,049   | tool steps 248                                                            |
| pgstrap 0.6%, drop floorplan       | 2,113   | tool steps 573                                                            |
| No-edit reruns                     | 225 to 965 | parser 275 and 225, pre-drop 466, drop platform 348, drop floorplan 965 |
| Baseline 0.6%, parser floorplan    | 1,587   | flow and judging                                                          |
| Baseline 1%, drop floorplan        | 3,285   | flow and judging                                                          |
| Baseline 0.6%, drop floorplan      | 3,830   | flow and judging                                                          |
| Decks, parser start / result / baseline | 1,195 / 877 / 755 | density, extra rules and equivalence                     |
| Decks, drop start / result / baseline | 3,073 / 1,883 / 1,935 | density, extra rules and equivalence                   |
| Pictures, rule comparisons         | 0 to 5 each |                                                                      |
| Whole run                          | 12,174  | 01:38:21 to 05:01:15, the first stage's start to the last stage's end     |

The tool times are the sums of the run script's step times (export to
guarded result) at the run's load. They differ from the separate runs' in
both directions (248 s against 162 s for the drop's fresh 1% run, 129 s
against 229 s for the pre-drop 1% run), with the load and with whether the
run built the engine: here only the parser's floorplan run did (171 s), and
the others found it built. The drop's floorplan start
again needed both extra passes of its repair rounds (its checks read mode
half's setup at -0.0290 ns, then -0.0195 ns, then +0.0340 ns, equal to
signoff's), and the drop's platform start's setup round of mode half again
stopped with `RSZ-0074` in buffer removal and passed when run without it,
as in their first builds.

## 3 Packet buffer: pre-drop start

The figures are given in the table below, from signoff 1.6d and `pgcheck
em`, judged in a fresh process (`scripts/judge.sh`). Slacks are the worst of
all endpoints; every start and result of the second release meets every
timing set, so TNS and failing endpoints are 0 throughout.

| Figure                                   | Start             | pgstrap, 1%       | pgstrap, 0.6%     |
|------------------------------------------|-------------------|-------------------|-------------------|
| Placed cells                             | 31,496            | 31,496            | 31,496            |
| Drop VDD / VSS, mode full                | 1.039% / 1.040%   | 0.846% / 0.894%   | 0.643% / 0.625%   |
| Drop VDD / VSS, mode half                | 0.934% / 0.940%   | 0.764% / 0.813%   | 0.594% / 0.582%   |
| Groups kept                              |                   | 7                 | 46                |
| Worst setup slack, slow, full / half, ns | +0.0263 / +0.0263 | +0.0238 / +0.0238 | +0.0173 / +0.0173 |
| Worst hold slack, fast, full / half, ns  | +0.0190 / +0.0040 | +0.0199 / +0.0036 | +0.0200 / +0.0037 |
| Current density violations               | 0                 | 0                 | 0                 |
| DRC, LVS, frozen                         | 0, pass           | 0, pass, pass     | 0, pass, pass     |
| Guard timing against signoff's           |                   | 8 of 8 sets agree | 8 of 8 sets agree |

The 1% share is met. The 0.6% share is met in mode half and not in mode full
(0.643% and 0.625%); the engine's probe without timing rules reaches
7.400 mV on VDD (0.617%) and 7.045 mV on VSS and leaves both spots of mode
full open for `stack_blocked` (signal wires on Metal2, Metal3 and Metal5), as
in `runs/fullsize2_predrop_tool.md`. The no-edit rerun reads every drop and
every slack of the start, so the timing noise is 0.

## 4 Packet buffer: 68-queue drop, floorplan start

| Figure                                   | Start             | pgstrap, 1%       | Pre-drop list     | First release's list | pgstrap, 0.6%    | Baseline, 1%      | Baseline, 0.6%    |
|------------------------------------------|-------------------|-------------------|-------------------|----------------------|-------------------|-------------------|-------------------|
| Placed cells                             | 34,050            | 34,050            | 34,050            | 34,050               | 34,050            | 34,050            | 34,057            |
| Drop VDD / VSS, mode full                | 1.135% / 1.052%   | 0.878% / 0.976%   | 0.965% / 0.903%   | 0.987% / 0.927%      | 0.731% / 0.647%   | 0.987% / 0.946%   | 0.795% / 0.731%   |
| Drop VDD / VSS, mode half                | 1.032% / 0.950%   | 0.812% / 0.885%   | 0.886% / 0.821%   | 0.905% / 0.842%      | 0.687% / 0.601%   | 0.872% / 0.823%   | 0.710% / 0.650%   |
| Groups replayed / dropped / new          |                   | 0 / 0 / 12        | 7 / 0 / 0         | 18 / 4 / 6           | 0 / 0 / 62        |                   |                   |
| Worst setup slack, slow, full / half, ns | +0.0418 / +0.0340 | +0.0384 / +0.0308 | +0.0387 / +0.0337 | +0.0382 / +0.0319    | +0.0353 / +0.0255 | +0.0337 / +0.0337 | +0.0550 / +0.0550 |
| Worst hold slack, fast, full / half, ns  | +0.0216 / +0.0213 | +0.0219 / +0.0214 | +0.0216 / +0.0214 | +0.0218 / +0.0213    | +0.0219 / +0.0209 | +0.0220 / +0.0156 | +0.0161 / +0.0161 |
| Current density violations               | 0                 | 0                 | 0                 | 0                    | 0                 | 0                 | 2 (1.070 of the limit) |
| DRC, LVS                                 | 0, pass           | 0, pass           | 0, pass           | 0, pass              | 0, pass           | 0, pass           | 0, pass           |
| Frozen                                   |                   | pass              | pass              | pass                 | pass              |                   |                   |

Every run's guard timing agreed with signoff's on all 8 mode, corner and
check sets. The fresh 1% run's report and judged lines:

```
NET VDD full 13.405 10.305 mV 34277 0
NET VSS full 12.466 11.574 mV 5640 0
drop/VDD 0.878 % (at most 1), 10.5 mV at delaybuf_64_clk_core (553.68, 643.107)
drop/VSS 0.97625 % (at most 1), 11.7 mV at delaybuf_57_clk_core (594.96, 601.409)
em full: RESULT PASS 0 violations
timing agreement: all 8 mode, corner and check sets agree with signoff's
```

The first release's list lost four groups to the drop's legality, as in
`runs/fullsize2_drop68_tool.md`:

```
DROPPED g13 timing_keepout clknet_leaf_0_clk_core@Metal4
DROPPED g22 spacing net779@Metal2
DROPPED g25 spacing clknet_leaf_11_clk_port@Metal2
DROPPED g27 spacing net15423@Metal2
```

Every 1% run meets every bar; both replays meet every bar that the fresh run
meets, so neither is a replay fault. At 0.6% the tool ends at 0.731% and
0.647% in mode full, below its 1% run, and its probe without timing rules
reaches 7.931 mV on VDD (0.661%), `stack_blocked`. The report's reasons for
the open spots (nets cut short):

```
SPOT VDD.full.1 VDD full drop 1505 4900 1585375 898520 13.405 8.534 6.984 open timing_keepout clk_core@Metal3 clk_port@Metal3 mode_half@Metal3
SPOT VSS.full.1 VSS full drop 10760 11900 1578375 891520 12.466 7.599 6.984 open stack_blocked _00087_@Metal2 _00092_@Metal2 ...
probe: SPOT VDD.full.1 VDD full drop 1505 4900 1585375 898520 13.405 7.931 6.984 open stack_blocked _00006_@Metal2 ...
``` The baseline at 0.6%
ends higher on both nets and breaks the current limit on two Metal1 pieces
of one VSS rail:

```
VSS        wire  Metal1      1567.9450   495.1800  1568.2050   495.1800    0.440um       0.4706       0.4400   1.070
VSS        wire  Metal1      1568.2050   495.1800  1573.4120   495.1800    0.440um       0.4706       0.4400   1.070
```

The no-edit rerun reads every drop and slack of the start: noise 0.

## 5 Packet buffer: 68-queue drop, platform start

| Figure                                   | Start             | pgstrap, 0.6%     |
|------------------------------------------|-------------------|-------------------|
| Placed cells                             | 34,048            | 34,048            |
| Drop VDD / VSS, mode full                | 0.859% / 0.803%   | 0.603% / 0.576%   |
| Drop VDD / VSS, mode half                | 0.770% / 0.714%   | 0.549% / 0.498%   |
| Groups kept                              |                   | 32                |
| Worst setup slack, slow, full / half, ns | +0.1297 / +0.1297 | +0.1215 / +0.1215 |
| Worst hold slack, fast, full / half, ns  | +0.0138 / +0.0138 | +0.0138 / +0.0138 |
| Current density violations               | 0                 | 0                 |
| DRC, LVS, frozen                         | 0, pass           | 0, pass, pass     |

The start meets 1%, so the tool runs there at 0.6% only. It misses 0.6% on
VDD in mode full by 0.003 points: the engine reads 7.035 mV (0.586%) on its
result where signoff reads 0.603%, and it leaves that one spot open, 0.7%
above its aim of 6.984 mV, beside two clock nets on Metal5, as in
`runs/fullsize2_drop68_tool.md`:

```
SPOT VDD.full.1 VDD full drop 3760 4900 1583325 898520 10.112 7.035 6.984 open timing_keepout clknet_leaf_59_u_buffer.u_scheduler.clk_sched@Metal5 u_buffer.u_scheduler.u_clock_mux.half_gated@Metal5
```

The no-edit rerun gives noise 0.

## 6 Packet parser

| Figure                              | Floorplan start   | pgstrap, 0.6%     | Baseline, 0.6%    | Platform start    | pgstrap, 0.6%     |
|-------------------------------------|-------------------|-------------------|-------------------|-------------------|-------------------|
| Placed cells                        | 19,842            | 19,842            | 19,843            | 19,823            | 19,823            |
| Drop VDD / VSS                      | 0.739% / 0.711%   | 0.558% / 0.580%   | 0.592% / 0.584%   | 0.586% / 0.586%   | 0.574% / 0.581%   |
| Groups kept                         |                   | 75                |                   |                   | 4                 |
| Worst setup slack, slow, ns         | +0.5396           | +0.5202           | +0.5021           | +0.3020           | +0.2989           |
| Worst hold slack, fast, ns          | +0.0706           | +0.0706           | +0.0706           | +0.0639           | +0.0639           |
| Current density violations          | 0                 | 0                 | 0                 | 0                 | 0                 |
| DRC, LVS, frozen                    | 0, pass           | 0, pass, pass     | 0, pass           | 0, pass           | 0, pass, pass     |
| Guard timing against signoff's      |                   | 4 of 4 sets agree |                   |                   | 4 of 4 sets agree |

The floorplan start fails 0.6% and the tool meets it. The platform start
meets 0.6% at its start; the engine's aim of 97% of the share added four
groups there. Both no-edit reruns give noise 0.

## 7 Router checks killed for memory

At 03:46 to 03:48 the kernel killed three `openroad` sessions of about
3.1 to 3.3 GB for memory (`dmesg`: "Out of memory: Killed process ...
(openroad.bin)"). Eight stages were then at work side by side: five
judgings of the drop's floorplan results and its no-edit rerun, each with
signoff runs of both modes and of the decks, two baseline flows in their
repair rounds, and the drop start's decks. The three sessions were
signoff's router checker on its second tile size, and the routing check of
the fresh 1% result, of the pre-drop replay and of the no-edit rerun ended
as `error`:

```
rules                              error  openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 136 STEP 6614 ;
```

Their other routing items (inside, opens, shorts) and every other check
had passed. The judge of e3a8b33 failed a stage only on a missing report,
so these three stages exited with 0 (review row JG-1). signoff's own memory
guard holds back the tools of one signoff process and cannot see the
others.

The routing check was then run again on each of the three layouts alone,
with the judge's settings (`signoff run signoff/packet_buffer2_result.toml
... --only routing`), and passed: 0 violations, 0 of 34,246 signal nets
open, 0 shorts, in 127 to 131 s each. The judge now counts a check that
ended in an error as incomplete, except the frozen check on a layout that
is the start's itself, so such a stage fails.

## 8 Decks after the run

The target of e3a8b33 runs the decks only on the drop's floorplan start, its
1% result and 1% baseline, and on the parser's floorplan start, result and
baseline. The decks of the other eleven layouts of the run were made after
it, at the same commit and in the same clone, by `make fullsize-decks/START`,
`make fullsize-decks-result/START` and `make fullsize-decks-baseline/START`
with the run's settings (`DECKS_CORES=2`, eleven side by side, 960 to
2,207 s each), and compared with their start's by `make
fullsize-decks-compare/START`. Every layout breaks exactly its start's
rules with its start's counts, and `equiv` passes on each: 77 of 77
outputs and 1,040 macro inputs on every packet buffer layout, with 5,153
registers on the pre-drop layouts and 5,405 on the drop's, and 176 of 176
outputs and 3,196 registers on the parser's.

| Layout                                   | Rules broken (as the start's) | New marker | `equiv` |
|------------------------------------------|-------------------------------|------------|---------|
| Pre-drop start                           | 12 (the density rules)        |            | pass    |
| Pre-drop, pgstrap 1%                     | 12                            | none       | pass    |
| Pre-drop, pgstrap 0.6%                   | 12                            | none       | pass    |
| Drop floorplan, pre-drop list replayed   | 12                            | none       | pass    |
| Drop floorplan, first release's list     | 12                            | none       | pass    |
| Drop floorplan, pgstrap 0.6%             | 12                            | none       | pass    |
| Drop floorplan, baseline 0.6%            | 12                            | none       | pass    |
| Drop platform start                      | 12                            |            | pass    |
| Drop platform, pgstrap 0.6%              | 12                            | none       | pass    |
| Parser platform start                    | 8                             |            | pass    |
| Parser platform, pgstrap 0.6%            | 8                             | none       | pass    |

The release target now runs these decks too, with a comparison for each run
folder (`mk/release.mk`); that target has not been run as a whole.

## 9 Decks of the release run

The density, extra-rule and equivalence decks gave the rule counts below,
held rule by rule against the start by `scripts/decks_rules.tcl`.

| Rule    | Drop start | Drop, pgstrap 1% | Drop, baseline 1% | Parser start | Parser, pgstrap 0.6% | Parser, baseline 0.6% |
|---------|------------|------------------|-------------------|--------------|----------------------|-----------------------|
| AFil.g  | 1          | 1                | 1                 | 1            | 1                    | 1                     |
| M1.j    | 1          | 1                | 1                 | 1            | 1                    | 1                     |
| M2.j    | 1          | 1                | 1                 | 1            | 1                    | 1                     |
| M2Fil.h | 6          | 6                | 6                 |              |                      |                       |
| M3.j    | 1          | 1                | 1                 | 1            | 1                    | 1                     |
| M3Fil.h | 6          | 6                | 6                 |              |                      |                       |
| M4.j    | 1          | 1                | 1                 | 1            | 1                    | 1                     |
| M4Fil.h | 6          | 6                | 6                 |              |                      |                       |
| M5.j    | 1          | 1                | 1                 | 1            | 1                    | 1                     |
| M5Fil.h | 6          | 6                | 6                 |              |                      |                       |
| TM1.c   | 1          | 1                | 1                 | 1            | 1                    | 1                     |
| TM2.c   | 1          | 1                | 1                 | 1            | 1                    | 1                     |

Every layout breaks the same minimum-density rules as its start, with the
same counts, because no layout has metal fill. signoff's `equiv` passes on
every one: on the packet buffer, 77 of 77 outputs and 5,405 registers with
their clocks and resets, and 1,040 macro inputs; on the parser, 176 of 176
outputs and 3,196 registers.

## 10 Pictures

`release_2_0_predrop_share1.png`, `release_2_0_drop_share1.png`,
`release_2_0_drop_share06.png` and `release_2_0_parser_share06.png` are the
release run's pictures, copied from its folder. They were generated by
`scripts/picture.py` in the run's picture stages (`make
release-picture-of/START`) and show the cells, the start's grid and the
added metal in black.

## 11 CI of the commits

`.ci/run` in a fresh clone of e3a8b33 with an empty HOME passed 12 of 12
groups in 679 s (11 min 19 s wall), beside this run's stages (load about 20
to 50), with test-block the longest lane (679 s). Release 2.0 is named at
ef305e5, which adds the judge's fix of section 7 and the decks of section 8
to the release target; a fresh clone of it passed 12 of 12 groups in 636 s
on a quiet machine.

## 12 Not run or not checked

- The first release's start and its 1% result, made only to give the list
  that the drop replays, have no decks here; release 1.0's run gave them.
- The routing check of three judgings was killed for memory in the run and
  made again after it (section 7); the decks of eleven layouts were made
  after the run (section 8). Neither is part of `times.txt`.
- The parser's platform start got no baseline, because it meets the share.
- signoff's `frozen` check gives an error on every no-edit rerun ("frozen.start
  is the final layout itself"), because the result is the start's database
  unchanged; their frozen state was read from equal figures.
- No layout has metal fill, so density is held rule by rule against the start.
- The reduced block is not part of this run; CI runs it.
- The release target with the decks of section 8 and the judge's fix of
  section 7 has not been run as a whole.
