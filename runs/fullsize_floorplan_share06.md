# Full packet buffer, floorplan start, reach run at a 0.6% share

## 1 Run

The floorplan start (12.8 mV on VDD, 1.07%) was run at a share of 0.6% of VDD
(7.2 mV), which the tool was not expected to meet, to show how far it gets
and what stops it. The command was `make fullsize-pgstrap/floorplan
FULL_SHARE=0.6 FULL_CORES=4` from a clone of commit d56b284, so the engine
solved openroad's network with the guard's blame of the three most grown nets,
one reselection round and no wider search. The engine aimed at 6.98 mV. The
guard's timing of the start agreed with signoff's in all 8 sets.

## 2 Rounds

The rounds are given in the table below, with the engine's own worst drop of
mode full, the nets kept out after the round and the guard's verdict.

| Round | Kind | Groups | Engine VDD / VSS | Kept-out nets | Setup TNS, full / half, slow | Verdict |
|---|---|---:|---|---:|---|---|
| 1 | selection | 53 | 8.50 / 7.45 mV | 88 | -11.752 / -17.909 ns | broken |
| 2 | reselection | 176 | 9.65 / 9.43 mV | 111 | -10.976 / -15.151 ns | broken |
| 3 | withdrawal | 125 | 10.47 / 9.96 mV | 585 | -10.938 / -14.979 ns | broken |
| 4 | withdrawal | 92 | 10.98 / 10.45 mV | 1,239 | -10.932 / -14.944 ns | broken |
| 5 | withdrawal | 85 | 11.35 / 10.55 mV | 1,246 | -10.9313 / -14.9434 ns | broken |
| 6 | empty list | 0 | the start's | | the start's | met |

The start's TNS is -10.9312 ns in mode full and -14.9411 ns in mode half.
Round 5 was 0.1 ps of TNS from the bar in mode full and 2.3 ps in mode half,
with no new failing endpoint, and the run script's limit of five rounds then
applied the empty list, which is the start. The result therefore holds no new
metal, and signoff's figures are the start's.

## 3 What stops it

The probe on the result (`pgstrap fix --without-timing`) kept 88 groups and
brought the engine's drop to 8.24 mV on VDD and 7.32 mV on VSS in mode full
(0.69% and 0.61%), and 7.21 and 6.55 mV in mode half. It left three hot spots
open for `stack_blocked`, the stacks to the rails being blocked by signal
wires on Metal2 (`_00001_`, `_00012_`, `_00025_` and others). So even without
any timing rule the tool's edit kinds reach about 0.69% on VDD here, and with
the timing bars held to a noise of 0 each round's metal slowed endpoints on
the start's failing paths, and the withdrawals ended at the start.

```
SPOT VDD.full.1 VDD full drop 3760 4900 1585375 898520 12.621 8.239 6.984 open stack_blocked _00001_@Metal2 ...
SPOT VSS.full.1 VSS full drop 10760 11900 1578375 891520 11.970 7.320 6.984 open stack_blocked _00018_@Metal2 ...
SPOT VSS.half.1 VSS half drop 208160 11900 1576325 891520 10.647 6.553 6.984 fixed -
```

Commit 365e684 allows three reselection rounds and seven in all, and keeps out
only the three most grown nets of a path even where none grew by 0.05%. The
reach run was not repeated with it.

## 4 Picture

`fullsize_floorplan_share06_round5.png` shows round 5's layout, the last with
new metal (85 groups, 166,853 um², 1,996 vias), drawn by `scripts/picture.py`
with the new wires in black.

## 5 Times and what was not checked

The tool's steps took 3,268 s on 4 cores of the loaded machine, of which the
engine's rounds 1 and 2 took 438 s and 978 s and the probe 384 s. The result
is the start, so its judging repeats the start's figures and was not read
further. Round 5's layout was not judged by signoff.
