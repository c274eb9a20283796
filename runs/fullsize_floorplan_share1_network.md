# Full packet buffer at a 1% share: per-corner timing and openroad's network

## 1 Runs

These runs follow the three tries of the record "Full packet buffer,
floorplan start, at a 1% drop share". Every run used the frozen floorplan or
platform start (commit c767e94 settings), the judged start's power tables and
`make fullsize-pgstrap/START FULL_SHARE=1 FULL_SUFFIX=-tryN FULL_CORES=5` (6
for the fourth try) from a clone of the commit in the table below. The machine
ran other full-size work beside them at a load of 20 to 37 on its 15 cores.
Each result was judged by `scripts/judge.sh` (signoff 1.6d, both modes, decks,
`pgcheck em`), and the guard's timing of the start was held to signoff's by
`scripts/timing_agreement.tcl`.

| Try | Start | Commit | Engine network | Aim | Result |
|---|---|---|---|---|---|
| 4 | floorplan | e492d13 | its own | 80% | meets the share on both nets, timing unchanged |
| 5 | floorplan | 14d997a | openroad's | 97% | 1.014% (VDD) and 1.013% (VSS) in mode full |
| 6 | floorplan | d56b284 | openroad's | 97% | 1.010% and 1.013% |
| 7 | floorplan | 336177f | openroad's | 97% | 1.009% and 1.013% |
| 8 | floorplan | 11bd927 | openroad's | 97% | meets the share on both nets, timing unchanged |
| 5 | platform | 14d997a | openroad's | 97% | meets the share at the start, empty change list |

A first start of the seventh try at commit 004a925 was stopped during its
export, before any round, to add the wider search of commit 336177f.

## 2 Cause and fix

**Fourth try.** The export had timed both corners in one openroad session,
where a generated clock's latency mixes the corners. It read 1,539 failing nets
at the slow corner of mode full and 9,179 at the fast corner of mode half,
against 663 and 22 in one-corner sessions, and drew the clearances of
section 2.5 of the specification around all of them. From commit 6affbc5 the
slacks come from one-corner sessions, and tiles without a legal site are not
searched again. The fourth try then kept 79 groups, mostly TopMetal2 straps
over the SRAM rows, and met the share with the start's timing. Its
reselection round took 953 s against 1,926 s in the third try. The engine's
own network still read 15 to 25% more drop than signoff (12.46 mV on VDD
where signoff read 11.5 mV).

**Fifth try.** From commit 14d997a the engine solves openroad's own network
(`runs/correlation_network.md`) and aims at 97% of the share. Its first round
met the aim with seven die-wide TopMetal2 straps (engine 10.56 mV on VDD and
11.30 mV on VSS), which slowed 1 and 6 endpoints by up to 3 ps. The guard kept
out every path net whose capacitance grew by more than 0.05%, 302 nets after
round 2, and no site was left for the VSS hot spot. The guard now keeps out
the three most grown nets of each path (d56b284).

**Sixth try.** With 50 kept-out nets the reselection round kept 11 groups
(engine 11.90 and 11.44 mV), but slowed 10 other endpoints in mode half, and
the withdraw-only round 3 took back the VSS group. Two changes followed: a
drop spot whose own region gives no relieving group in a round with kept-out
nets searches straps over the whole die (336177f), and two rounds may
reselect before withdrawal (004a925).

**Seventh try.** Round 2 met the engine's aim on VDD (11.58 mV) and VSS
(11.44 mV) but broke 10 endpoints. Round 3 met it again (11.64 and 11.48 mV)
with one new failing endpoint and TNS 0.5 ps worse in mode full and 19 ps in
mode half. Those endpoints moved by a fraction of a picosecond, and no net on
their paths grew by 0.05%, so the guard kept out every net of their paths,
961 in all, and the withdraw-only round 4 left 8 groups and the start's VSS
drop. The guard now takes the three most grown nets of each path whatever
their growth, and three rounds may reselect (365e684).

**Eighth try.** Round 3 met the engine's aim again with no new failing
endpoint, but TNS 0.1 ps worse in mode full and 36 ps in mode half. The
guard kept out 15 more nets, and the third reselection, round 4, found 18
groups that meet the aim on both nets (engine 11.63 and 11.60 mV) and leave
every endpoint of the start as it was. Its wider search placed TopMetal2
straps along the edges of the SRAM rows and TopMetal1 straps beside the left
ring, away from the core's clock trunks. Signoff reads 0.986% on VDD and
0.985% on VSS, 1.7% and 1.9% above the engine, inside the 3% of the aim.

**Platform start.** The engine reads 9.66 mV on VDD and 9.23 mV on VSS
against its aim of 11.64 mV, so the change list is empty, the guard meets
the bars in round 1, and signoff reads the start's drop (0.820% and 0.770%).
The agreement check first reported two sets as different, because it held
the TNS to the finer of the two items' shown digits (155.8 and 0.6833 ns);
from commit 11bd927 it sums the rounding of each item, and all 8 sets agree.

## 3 Figures

The figures of the floorplan start and each try's result are given in the
table below, from signoff 1.6d and `pgcheck em`. Drops are the worst instance
of each net, engine figures are the engine's own for its last round.

| Figure | Start | Try 4 | Try 5 | Try 6 | Try 7 | Try 8 |
|---|---|---|---|---|---|---|
| Drop VDD, mode full | 12.8 mV (1.068%) | 11.5 mV (0.956%) | 12.2 mV (1.014%) | 12.1 mV (1.010%) | 12.1 mV (1.009%) | 11.8 mV (0.986%) |
| Drop VSS, mode full | 12.2 mV (1.013%) | 10.9 mV (0.908%) | 12.2 mV (1.013%) | 12.2 mV (1.013%) | 12.2 mV (1.013%) | 11.8 mV (0.985%) |
| Drop VDD, mode half | 11.2 mV (0.937%) | 9.99 mV (0.833%) | 10.7 mV (0.892%) | 10.7 mV (0.889%) | 10.7 mV (0.892%) | 10.5 mV (0.875%) |
| Drop VSS, mode half | 10.8 mV (0.901%) | 9.68 mV (0.807%) | 10.8 mV (0.901%) | 10.8 mV (0.901%) | 10.8 mV (0.901%) | 10.5 mV (0.875%) |
| Engine VDD / VSS, mode full | 12.62 / 11.97 mV | 12.46 / 12.93 mV (own network) | 11.96 / 11.97 mV | 11.91 / 11.97 mV | 11.89 / 11.97 mV | 11.63 / 11.60 mV |
| Groups kept | | 79 | 6 | 7 | 8 | 18 |
| Current density, violations | 0 | 0 | 0 | 0 | 0 | 0 |
| Setup WNS / TNS, full and half, slow | -0.178 / -10.93, -0.288 / -14.94 ns | the start's | the start's | the start's | the start's | the start's |
| Failing setup endpoints, full / half | 173 / 237 | 173 / 237 | 173 / 237 | 173 / 237 | 173 / 237 | 173 / 237 |
| Frozen netlist and placement | | 0 changes | 0 changes | 0 changes | 0 changes | 0 changes |
| DRC, LVS | 0, pass | 0, pass | 0, pass | 0, pass | 0, pass | 0, pass |

Signoff's lines for the fourth try:

```
drop/VDD pass 0.956 % (at most 1), 11.5 mV at clkbuf_6_4_0_clk_core_regs (602.16, 597.747)
drop/VSS pass 0.90833 % (at most 1), 10.9 mV at place15464 (883.645, 404.247)
setup/full/slow_1p08V_125C -0.17812 ns (at least 0), ...; 173 of 5448 endpoints miss
timing agreement: all 8 mode, corner and check sets agree with signoff's
RESULT PASS 0 violations
```

## 4 Step times

The tool's steps, from the run script's `times.txt`, are given in the table
below in seconds. The judging is not included.

| Step | Try 4 | Try 5 | Try 6 | Try 7 | Try 8 | Platform |
|---|---|---|---|---|---|---|
| Extraction, timing, network, exports | 21, 94, -, 49 | 93, 323, 214, 134 | 57, 194, 152, 104 | 28, 90, 73, 61 | 41, 186, 133, 56 | 39, 124, 119, 63 |
| Engine, round 1 | 31 | 25 | 30 | 25 | 15 | 6 |
| Engine, rounds 2 on | 953, 5 | 228, 11 | 147, 21 | 33, 57, 18 | 39, 67, 57 | - |
| Whole run | 1,314 | 1,538 | 1,284 | 965 | 1,096 | 416 |

Every run took less than 40 minutes on 5 or 6 cores of the loaded machine.

## 5 Picture

`fullsize_floorplan_share1_try8.png` shows the eighth try's result, drawn by
`scripts/picture.py`: Metal1 of the placement in light blue, the TopMetal1
grid in orange, TopMetal2 in red, and the new wires of the change list in
black. They are TopMetal2 straps along the SRAM rows and TopMetal1 straps
beside the left ring. `fullsize_floorplan_share1_try4.png` shows the fourth
try's result the same way, mostly TopMetal2 straps over the SRAM rows.

## 6 Not checked

The probes of the fifth to seventh tries (`pgstrap fix --without-timing` on
each result) fix both hot spots, so their open spots were closed by the
timing rules alone and not by the layout. The eighth try leaves no hot spot
open. Its density and the kit's extra rules were judged with signoff's
drc of `scripts/judge.sh`, which holds the extra rules, but not with the
density deck of `make fullsize-decks-result`, which takes over an hour on
this machine. The no-edit rerun was not repeated with
the per-corner export; its noise of 0 comes from the earlier record.
