# Full packet buffer, floorplan start, second reach run at a 0.6% share

## 1 Run

The floorplan start (12.8 mV on VDD, 1.07%) was run again at a share of 0.6%
of VDD, which the tool is not expected to meet, with `make
fullsize-pgstrap/floorplan FULL_SHARE=0.6 FULL_SUFFIX=-try2
FULL_START_READY=1` from a clone of commit b81eb5f on 6 cores. The engine
aimed at 0.582% (6.984 mV). The guard's timing of the start agreed with
signoff's in all 8 mode, corner and check sets. A reproduction of round 2 and
the 1% rerun of section 6 shared the machine for part of the run (load 4 to
9 on 15 cores).

## 2 Cause and fix of the slow reselection

In the release run (`runs/release_1_0.md`, section 4) the reach run's first
reselection round selected for 57 iterations and 7,005 s of engine time and
was still in its re-search when the session ended. Its log showed no tile
skipped in any iteration of round 2, where round 1 skipped 10 to 26 an
iteration.

In a round with kept-out nets a tile whose own region gives no group is
searched over the whole die, and the engine recorded such a tile as dead
with the whole die as its reach. Any kept group then reopened it, so every
iteration searched and scored the same tiles again. Round 2 was reproduced
from the release run's round 1 list and kept-out rules with a traced engine.
A first fix, which let added metal reopen a tried strap line as well, still
reopened every dead tile after each kept group ("1 kept groups opened 30 of
30 dead tiles"), because each die-wide strap that a round keeps crosses every
tried line of the other direction. Commit b81eb5f therefore keeps a dead
tile's reach in two parts, its region for added metal and its tried strap
lines for withdrawn metal (pgstrap specification, section 2.6), and the
re-search no longer reopens tiles by taking the run's groups out and putting
them back. With it the traced reproduction skipped up to 156 of 164 tiles an
iteration, and the engine case
`kept_out_round_skips_a_siteless_spot_after_its_wide_search` fails on the
engine before the change.

Round 2 of this run then took 3,716 s: 38 selection iterations, and a
re-search that withdrew 79 groups blocking four hot spots and selected three
more times, with up to 156 tiles skipped an iteration (161 in round 3). No hot
spot ended as `iteration_limit`.

## 3 Rounds

The rounds are given in the table below, with the engine's own worst drop of
mode full at the end of each round, the nets kept out after it, the guard's
setup TNS at the slow corner and the endpoints that newly fail. The start's
TNS is -10.9312 ns in mode full and -14.9411 ns in mode half, and the noise
of a no-edit rerun is 0.

| Round | Kind | Groups | Metal, um² | Vias | Engine VDD / VSS, mV | Kept-out nets | TNS full / half, ns | New endpoints | Engine time, s | Verdict |
|---|---|---:|---:|---:|---|---:|---|---|---:|---|
| 1 | selection | 53 | 182,124 | 984 | 8.500 / 7.451 | 88 | -11.7518 / -17.9090 | 5 / 24 | 84 | broken |
| 2 | reselection | 189 | 357,203 | 4,282 | 9.740 / 9.425 | 120 | -10.9737 / -15.1460 | 1 / 2 | 3,716 | broken |
| 3 | reselection | 158 | 330,199 | 4,308 | 10.175 / 9.831 | 157 | -10.9354 / -14.9657 | 0 / 1 | 1,055 | broken |
| 4 | reselection | 150 | 325,297 | 4,318 | 10.666 / 9.801 | 990 | -10.9316 / -14.9436 | 0 / 0 | 1,217 | broken |
| 5 | withdrawal | 136 | 310,339 | 4,099 | 10.715 / 10.166 | 999 | -10.9313 / -14.9434 | 0 / 0 | 16 | broken |
| 6 | withdrawal | 136 | 310,339 | 4,099 | 10.715 / 10.166 | 999 | -10.9313 / -14.9434 | 0 / 0 | 16 | broken |
| 7 | empty list | 0 | 0 | 0 | the start's | | -10.9312 / -14.9411 | 0 / 0 | | met |

Round 6 withdrew nothing more, so the run script applied the empty list,
which is the start. The run therefore ends as the earlier reach run of
`runs/fullsize_floorplan_share06.md` did, with no new metal and signoff's
figures of the start.

## 4 What stops it

Every round with new metal moved the setup TNS of the start's failing paths.
Round 6 was 0.1 ps from the start in mode full and 2.3 ps in mode half, with
no new failing endpoint, and with the noise of 0 the bar is exact. The guard
had kept out 999 nets by then and found no new one to blame in round 6
("2 of 8 mode, corner and check sets break a bar, 0 new nets kept out"), and
the withdraw-only round found no group within the clearance of any kept-out
net, so the engine's clearances no longer explain the last 2.3 ps. The
extracted capacitance of 4,403 of the 34,878 nets grew by more than 0.05%
against the start. Which groups cause the 2.3 ps was not found.

Round 6's report names every hot spot that it left open, each for
`timing_keepout` with the kept-out nets that close its sites:

```
SPOT VDD.full.1 VDD full drop 3760 4900 1585375 898520 12.621 10.715 6.984 open timing_keepout _00585_@Metal1 _00585_@Metal2 _00585_@Metal3 ...
SPOT VDD.half.1 VDD half drop 77805 4900 1583325 898520 11.086 9.316 6.984 open timing_keepout _00585_@Metal1 ...
SPOT VSS.full.1 VSS full drop 10760 11900 1578375 891520 11.970 10.166 6.984 open timing_keepout _00903_@Metal1 _00903_@Metal2 _00903_@Metal3 ...
SPOT VSS.half.1 VSS half drop 208160 11900 1576325 891520 10.647 9.036 6.984 open timing_keepout _00903_@Metal1 ...
```

The probe on the result (no timing clearance, no kept-out net) kept 88 groups
and reached 8.239 mV on VDD and 7.320 mV on VSS in mode full (0.69% and
0.61%), 7.213 mV on VDD in mode half, and left the same three hot spots open
for `stack_blocked` as in the earlier reach run, the stacks to the rails being
crossed by signal wires on Metal2 (`_00001_`, `_00012_`, `_00025_` and
others). So without any timing rule the tool's edits reach about 0.69% here,
and with the timing bars held exactly they reach none.

## 5 Round 6 judged

Round 6's layout, the last with new metal, was judged by signoff as a result
at the 0.6% share (`scripts/judge.sh` with `signoff/share_0.6.toml`). Its
netlist and placement are frozen (0 changes), and the placement, macro,
grid, routing and antenna checks pass, as does LVS. Its DRC fails on 23
markers of one rule, all at x = 12.19 to 12.41 um on the left ring:

```
fail rule/TV2.b: 23 of '5.24. TV2.b : Min. TopVia2 space: 1.06 µm' at (12.30, 54.00) in packet_buffer, (12.30, 38.00) in packet_buffer, (12.30, 134.00) in packet_buffer and 20 more
```

Each marker lies between two TopVia2 arrays of one VSS TopMetal2 strap (for
example g327 at y = 54 um), one landing on the ring at x = 10.76 um and one on
the strap g125 at x = 12.86 um, which overlaps the ring. The legality checks
saw only the layout, not the group's own other vias, so two joints on
neighbouring anchors put their cuts 0.22 um apart. Commit be85ee7 checks the
cuts of each joint and stack against the group's own cuts and drops a joint
that crowds them (pgstrap specification, section 2.5). The change lists of
the 1% runs hold no such pair. The slack and clock
checks fail as at the start (setup -0.17812 ns with 173 failing endpoints in
mode full, the start's clock pin of 188.2 ps over the typical slew limit).
Signoff's drop is given in the table below beside the start's and the
engine's.

| Net, mode | Start, signoff | Round 6, engine | Round 6, signoff | Round 6 without g125, signoff |
|---|---|---|---|---|
| VDD, full | 12.8 mV (1.068%) | 10.715 mV | 11.0 mV (0.914%) | 11.0 mV (0.914%) |
| VSS, full | 12.2 mV (1.013%) | 10.166 mV | 12.9 mV (1.078%) | 10.7 mV (0.895%) |
| VDD, half | 11.2 mV (0.937%) | 9.316 mV | 9.54 mV (0.795%) | not run |
| VSS, half | 10.8 mV (0.901%) | 9.036 mV | 11.4 mV (0.946%) | not run |

Signoff read VSS 0.7 mV worse than at the start in mode full, at the start's worst
instance (place15464), and worse at 43,304 of 51,279 VSS terminals, by up to
6 mV beside the left ring. Round 6 holds one VSS strap (g125, TopMetal1 at x
11.76 to 13.96 um, die high) that lies over 1.5 um of the block's left VSS
pin, where signoff places its VSS source box. The same list without g125,
applied to the start and judged for drop alone, gives 10.7 mV on VSS, 0.5 mV
above the engine's figure, as on the 1% runs. So the strap over the pin
changed signoff's feed, which the engine, fed at the whole pin, does not
model. Commit 54d0f2f keeps every new wire off the block's supply pins on
their layers (pgstrap specification, section 2.5). No group of the 1% runs
lies on a pin.

## 6 The 1% result at the new engine

The tool was run again on the floorplan start at the 1% share with commit
4eb22b8 (`make fullsize-pgstrap/floorplan FULL_SHARE=1 FULL_SUFFIX=-try9
FULL_START_READY=1`), because the change of section 2 acts in its
reselection rounds too. Its change list is byte for byte the release run's,
and the judged figures are equal to the release run's in every line. The run
took 604 s from export to the guarded result, the engine's build included, at
a load of 4 to 9. With the supply-pin rule of section 5 (commit 54d0f2f) the
change list is again byte for byte the same, and its judging again gives
every figure of the release run, with DRC and LVS passing (626 s for the
tool, the engine's build included). With the cut rule as well (commit
be85ee7) the change list is once more byte for byte the same (825 s beside a
CI run), and its judging again gives every figure of the release run, with
DRC and LVS passing.

## 7 Times and what was not checked

The reach run took 6,932 s from export to the probe, 6,104 s of it in the
engine, so it misses the 40-minute bar of a whole tool run. Rounds 2 to 4 are
most of it, and in each the re-search, which withdraws the groups that block
four hot spots and selects again, took about half.

- The run's result is the start, so it was not judged again. The make
  target's judging failed at once because no 0.6% share file existed for
  signoff, which was added afterwards (`signoff/share_0.6.toml`).
- Which groups of round 6 slow the start's failing paths by 2.3 ps was not
  found (section 4).
- The reach run was not repeated with the supply-pin rule and the cut rule
  of section 5.
- The picture `fullsize_floorplan_share06_try2_round6.png` shows round 6's
  layout, the last with new metal (136 groups), drawn by `scripts/picture.py`
  with the new wires in black.
