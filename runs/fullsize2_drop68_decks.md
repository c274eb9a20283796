# 68-queue drop: density, extra DRC rules and equivalence

## Runs

The drop's starts, the tool's results and both baselines were judged by
signoff 1.6d with the kit's density deck and extra rules, and by signoff's
`equiv` check against the start's synthesized netlist, with the targets of
`mk/decks.mk` at 4ab5b2c (`FULL_RELEASE=2 FULL_SIZE=drop`, `DECKS_CORES=2`),
several at once beside the tool runs and baselines. The rules of each layout
were compared with its start's by `make fullsize-decks-compare/START`
(`scripts/decks_rules.tcl`). The layouts are listed in the table below.

| Layout                         | Command                                                                    | Folder under build/fullsize2/drop-q68            |
|--------------------------------|----------------------------------------------------------------------------|--------------------------------------------------|
| Floorplan start                | `make fullsize-decks/floorplan`                                            | `floorplan/decks_extra`                          |
| pgstrap, 1%, floorplan         | `make fullsize-decks-result/floorplan FULL_SHARE=1`                        | `floorplan-share1/result_decks_extra`            |
| pgstrap, 0.6%, floorplan       | `make fullsize-decks-result/floorplan FULL_SHARE=0.6`                      | `floorplan-share0.6/result_decks_extra`          |
| Baseline, 1%, floorplan        | `make fullsize-decks-baseline/floorplan FULL_SHARE=1 FULL_SUFFIX=-share1`  | `floorplan-share1-share1/baseline-share1_decks_extra` |
| Baseline, 0.6%, floorplan      | `make fullsize-decks-baseline/floorplan FULL_SHARE=0.6 FULL_SUFFIX=-share0.6` | `floorplan-share0.6-share0.6/baseline-share0.6_decks_extra` |
| Platform start                 | `make fullsize-decks/platform`                                             | `platform/decks_extra`                           |
| pgstrap, 0.6%, platform        | `make fullsize-decks-result/platform FULL_SHARE=0.6`                       | `platform-share0.6/result_decks_extra`           |

## Results

Every layout breaks the same twelve rules as its start, each with the
start's count of markers, and signoff's `equiv` passes on every one. The
start's markers and the comparison of the floorplan start's 1% result are
shown below. The 0.6% result, both baselines and the platform pair compare
the same way, and every comparison exits with 0.

```
rule                          start     result_decks_extra
AFil.g                            1                     1
M2Fil.h                           6                     6
TM1.c                             1                     1
TM2.c                             1                     1
equiv pass
  registers                pass  5405 of 5405 registers' next states proved equal to the synthesised netlist
  macros                   pass  1040 of 1040 macro inputs proved equal to the synthesised netlist
```

The rules broken are the minimum densities of Activ fill, Metal1 to Metal5,
their fill and both top metals, since no layout of the block has metal fill
(`runs/fullsize_decks.md`). The added metal raises only the top metals'
density, as given in the table below in percent of the die.

| Layout                   | Metal5 | TopMetal1 | TopMetal2 |
|--------------------------|--------|-----------|-----------|
| Floorplan start          | 11.84  | 4.53      | 5.59      |
| pgstrap, 1%              | 11.84  | 4.53      | 8.50      |
| pgstrap, 0.6%            | 11.84  | 4.92      | 18.66     |
| Baseline, 1%             | 11.96  | 7.17      | 8.20      |
| Baseline, 0.6%           | 12.15  | 17.63     | 18.23     |
| Platform start           | 11.94  | 6.85      | 7.77      |
| pgstrap, 0.6%, platform  | 11.94  | 6.85      | 15.52     |

No layout adds a marker to its start's, so the DRC bar with the kit's main
and extra rules and density, held rule by rule against the start, and the
equivalence bar are met on every result and on both baselines.

## Not checked

The replays' results had DRC and LVS in their judging but not these decks. The block's density is not signed off, since the starts
themselves break the minimum-density rules.
