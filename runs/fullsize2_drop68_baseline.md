# Owner's baseline on the 68-queue drop

## Runs

The owner's baseline (attempt 3's method of `runs/fullsize_baseline.md`:
straps by the stock generator over every failing region, the stock repair
round after the ECO route, then a setup round of each mode timed as signoff
times it) was run on the drop's floorplan start at both shares that the tool
runs there, by

    make fullsize-baseline/floorplan FULL_RELEASE=2 FULL_SIZE=drop FULL_START_READY=1 \
      FULL_SHARE=S FULL_SUFFIX=-shareS FULL_CORES=3

with S = 1 and 0.6, at 4ab5b2c, beside the tool runs of
`runs/fullsize2_drop68_tool.md`. Each result was judged by `scripts/judge.sh`
with `signoff/packet_buffer2_baseline.toml` (signoff 1.6d with DRC and LVS,
`pgcheck em`) and compared with the start's slack by
`scripts/baseline/compare.tcl`. The flow of the 1% baseline took 38 minutes
(21:51 to 22:29) and its judging 15.

The baselines' own lines are shown below, 1% first.

```
baseline: VDD has 5987 of 54306 instance pins over 1% of 1.2 V
baseline: 1 regions after growth and merging
baseline: 10896 new supply shapes kept, 2002 signal nets within spacing of them
baseline: repair added 0 cells, resized 1 and removed 0; 5 nets to route, 0 of them beside the new metal
baseline: VDD has 49213 of 54306 instance pins over 0.6% of 1.2 V
baseline: 30843 new supply shapes kept, 4442 signal nets within spacing of them
[INFO GRT-0015] Inserted 7 diodes.
```

## Results

The figures are given in the table below, beside the tool's results on the
same start.

| Figure                                   | Start            | pgstrap, 1%       | Baseline, 1%      | pgstrap, 0.6%     | Baseline, 0.6%    |
|------------------------------------------|------------------|-------------------|-------------------|-------------------|-------------------|
| Drop VDD / VSS, mode full                | 1.135% / 1.052%  | 0.878% / 0.976%   | 0.987% / 0.946%   | 0.731% / 0.647%   | 0.795% / 0.731%   |
| Drop VDD / VSS, mode half                | 1.032% / 0.950%  | 0.812% / 0.885%   | 0.872% / 0.823%   | 0.687% / 0.601%   | 0.710% / 0.650%   |
| Placed cells                             | 34,050           | 34,050            | 34,050 (1 resized) | 34,050           | 34,057 (7 diodes, 1 resized) |
| Signal nets routed again                 |                  | 0                 | 2,002             | 0                 | 4,442             |
| Worst setup slack, slow, full / half, ns | +0.0418 / +0.0340 | +0.0384 / +0.0308 | +0.0337 / +0.0337 | +0.0353 / +0.0255 | +0.0550 / +0.0550 |
| Worst hold slack, fast, full / half, ns  | +0.0216 / +0.0213 | +0.0219 / +0.0214 | +0.0220 / +0.0156 | +0.0219 / +0.0209 | +0.0161 / +0.0161 |
| Failing endpoints, all twelve sets       | 0                | 0                 | 0                 | 0                 | 0                 |
| Current density violations               | 0                | 0                 | 0                 | 0                 | 2 (mode full)     |
| DRC, LVS                                 | 0, pass          | 0, pass           | 0, pass           | 0, pass           | 0, pass           |

At 1% both meet the share and every bar. The tool ends with 0.109 points
more margin on VDD and 0.030 less on VSS, and it moves no cell and no signal
wire, where the baseline reroutes 2,002 nets and resizes a cell. At 0.6%
neither meets the share. The tool ends lower on both nets in both modes, and
the baseline also breaks the current limit on two Metal1 pieces of one VSS
rail beside the east feed, at 1.070 of the limit in mode full:

```
VSS        wire  Metal1      1567.9450   495.1800  1568.2050   495.1800    0.440um       0.4706       0.4400   1.070
```

Both baselines keep every timing set met. The 0.6% baseline's worst setup
slack rose by 13 ps in mode full and 21 ps in mode half, with one cell
resized by its setup rounds, and its hold slack at the fast corner fell by
5.5 ps, which the bars allow while no endpoint fails.

`fullsize2_drop68_baseline1.png` shows the 1% baseline: its one region of
dense TopMetal1 and TopMetal2 straps over the middle of the logic, drawn with
the start's grid.

## Not checked

The density, extra-rule and equivalence decks of both baselines
(`runs/fullsize2_drop68_decks.md`) add no marker to the start's, and signoff's
`equiv` passes on both.
