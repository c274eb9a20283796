# pgstrap on the packet parser's starts

## Runs

`make fullsize-pgstrap/START FULL_BLOCK=packet_parser FULL_SHARE=0.6
FULL_START_READY=1` for both starts, at commit ca86483, side by side with 3 and 2
cores beside the packet buffer's flows (load about 20 to 30 on 15 cores). The
starts are those of `runs/parser_starts.md`. Each result was judged by
`scripts/judge.sh --modes func` with `signoff/packet_parser_result.toml`
(signoff 1.6d with DRC, LVS and the frozen check, and `pgcheck em`). The tool
knows the parser by no name: it was run with the parser's SDC, its one mode
and its power table, and no rule was added for it.

## Results

Round 1 met the timing bars on both starts. The figures are given in the
table below.

| Figure                                | Floorplan start | Floorplan, 0.6%   | Platform start | Platform, 0.6% |
|---------------------------------------|-----------------|-------------------|----------------|----------------|
| Drop VDD / VSS                        | 0.739% / 0.711% | 0.558% / 0.580%   | 0.586% / 0.586% | 0.574% / 0.581% |
| Engine drop VDD / VSS, mV             | 8.867 / 8.528   | 6.689 / 6.966     | 7.028 / 7.029  | 6.886 / 6.974  |
| Groups, wires and vias, metal         |                 | 75, 687 and 1,625, 106,346 um² | | 4, 32 and 76, 6,390 um² |
| Worst setup slack, slow, ns           | +0.540          | +0.520            | +0.302         | +0.299         |
| Worst hold slack, fast, ns            | +0.0706         | +0.0706           | +0.0639        | +0.0639        |
| Setup and hold WNS / TNS              | 0 / 0           | 0 / 0             | 0 / 0          | 0 / 0          |
| Current density violations            | 0               | 0                 | 0              | 0              |
| DRC, LVS, frozen                      | 0, pass         | 0, pass, pass     | 0, pass        | 0, pass, pass  |
| Guard timing against signoff's        |                 | 4 of 4 sets agree |                | 4 of 4 sets agree |
| Tool time                             |                 | 202 s             |                | 182 s          |

The floorplan start meets the 0.6% share after the tool, with every other bar
kept. The platform start met the share already (0.586%). Its expected result
was an empty change list, but the engine aims at 97% of the share (6.984 mV)
and read the start at 7.029 mV, so it added four small groups and took the
drop to 0.574% and 0.581%. That is the aim working as specified (the
specification's section 2.8), not a fault, and the result meets every bar.

`parser_floorplan_share06.png` shows the floorplan result's added metal in
black over its grid: TopMetal1 and TopMetal2 straps across the logic, most of
them in the lower half of the core, where the header walk and the
classification table lie.

## Noise and decks from the trial release run

The trial of `make release` at c1212e5 (`runs/release2_trial.md`) rebuilt
both parser starts byte for byte (equal MD5 of `6_final.def`), reproduced the
floorplan run's change list exactly (75 groups) and both results' figures,
and added what this record lacked. The no-edit rerun of each start reads
every WNS, TNS and failing-endpoint count of the start, so the noise is 0.
The density, extra-rule and equivalence decks of the floorplan start, the
tool's result and the baseline break the same eight global minimum-density
rules, one marker each, and no other, and signoff's `equiv` passes on all
three:

```
rule                          start   baseline_decks_extra    result_decks_extra
AFil.g                            1                     1                     1
M1.j                              1                     1                     1
TM2.c                             1                     1                     1
```

The tool's metal raises TopMetal1 from 5.39% to 12.54% of the die and
TopMetal2 from 5.39% to 17.39%.

## Not checked

The decks were not run on the platform start's result. The owner's baseline
is recorded separately (`runs/parser_baseline.md`).
