# Fourth reach run at a 0.6% share

## Run

`make fullsize-pgstrap/floorplan FULL_SHARE=0.6 FULL_SUFFIX=-try4
FULL_START_READY=1 FULL_CORES=5` at commit 9222e60, in a checkout of that
commit beside two full-size flows (load 12 to 20 on 15 cores), on the first
release's floorplan start (the start of the third reach run). The commit ends
the reselection rounds in time for the prefix search, which the third run
(`runs/fullsize_floorplan_share06_try3.md`) never reached.

## Rounds and search

Rounds 2 to 4 were capped at 341, 81 and 63 s, and round 8 was the empty list,
as in the third run. The search then bisected round 7's 89 groups.

```
pgstrap_run: 6 trials of about 90 s on round 1's 53 groups, so the search keeps 540 s
pgstrap_run: round 8 ends on 0 groups, so round7's 89 are searched for a larger clean prefix
pgstrap_run: search: trial 44 broken 36
pgstrap_run: search: trial 22 clean 36
pgstrap_run: search: trial 33 clean 34
pgstrap_run: search: trial 38 broken 31
pgstrap_run: search: trial 35 clean 34
pgstrap_run: search: trial 36 clean 37
pgstrap_run: search: trial 37 clean 38
pgstrap_run: search: best 37 bounds
pgstrap_run: result is search/trial37, worst drop 11.277 mV, metal 106463.993 um2
```

The steps took 1,792 s in all, within the 2,400 s of the specification:
start 252 s with the engine's build, round 1 149 s, round 2 399 s, rounds 3 to
8 about 520 s, the search 246 s for seven trials, and the probe 35 s.

## Result

The result was judged by `scripts/judge.sh` (signoff 1.6d with DRC and LVS,
and `pgcheck em`), beside the 1% run of the same start made with the first
release's tool (bc2bb17, whose change list is byte for byte the release run's,
94 wires and 363 vias in 18 groups). The figures are given in the table below.

| Figure                                  | Start             | 1% run (bc2bb17)  | Reach run (9222e60) |
|-----------------------------------------|-------------------|-------------------|---------------------|
| Drop VDD / VSS, mode full               | 1.068% / 1.013%   | 0.986% / 0.985%   | 0.956% / 0.942%     |
| Drop VDD / VSS, mode half               | 0.94% / 0.90%     | 0.875% / 0.875%   | 0.842% / 0.837%     |
| Engine drop VDD / VSS, mode full, mV    | 12.621 / 11.970   | 11.628 / 11.603   | 11.277 / 11.106     |
| Groups, metal                           |                   | 18                | 37, 106,464 um²     |
| Setup WNS / TNS full, slow, ns          | −0.178 / −10.93   | the start's       | the start's         |
| Setup WNS / TNS half, slow, ns          | −0.288 / −14.94   | the start's       | the start's         |
| Failing setup endpoints, full / half    | 173 / 237         | 173 / 237         | 173 / 237           |
| Hold WNS, fast, ns                      | 0.1347            | 0.1347            | 0.1347              |
| Current density violations              | 0                 | 0                 | 0                   |
| DRC, LVS, frozen                        | 0, pass           | 0, pass, pass     | 0, pass, pass       |
| Guard timing against signoff's          |                   | 8 of 8 sets agree | 8 of 8 sets agree   |
| Tool time                               |                   |                   | 1,792 s             |

The run meets its target of the architecture's section 11.6: it ends below
the 1% run's drop on both nets in both modes, with the start's timing, within
40 minutes. It does not meet the 0.6% share. The probe, which selects on the
result with no timing rules, reaches 8.01 mV on VDD and 7.15 mV on VSS (0.67%
and 0.60%) and leaves every hot spot open for `stack_blocked` by Metal2 and
Metal3 signal wiring. The result's own report leaves VDD in mode full open for
`timing_keepout` (nets `_00585_`, `_00586_`, `_00800_`) and the rest for
`withdraw_only`.

`fullsize_floorplan_share06_try4.png` shows the result: Metal1 of the
placement, the start's TopMetal1 and TopMetal2 grid, and the 37 groups in
black, most of them TopMetal2 straps over the two SRAM rows and a column of
TopMetal1 straps beside the left feed.

## Not checked

The density, extra-rule and equivalence decks were not run on this result.
The run was made once; its selection path is not repeated, and a run on a
quieter machine gets a larger trial time and so a different cap. The search
found the largest clean prefix of round 7's list, which is not the largest
clean subset of it.
