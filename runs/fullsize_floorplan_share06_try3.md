# Third reach run at a 0.6% share (run end with the best clean layout)

## Run

`make fullsize-pgstrap/floorplan FULL_SHARE=0.6 FULL_SUFFIX=-try3
FULL_START_READY=1 FULL_CORES=6` at commit 0eeef1b, in a checkout of that
commit beside other full-size flows (load 15 to 30 on 15 cores), on the first
release's floorplan start rebuilt from its frozen sources (34,756 placed
cells, 12.82 mV, setup WNS −0.178 ns, the figures of `runs/fullsize_starts.md`).
It was the first run with the end of a run of the specification's section
6.1: a time budget of 2,400 s, reselection rounds capped by `pgstrap fix
--time-limit`, the best clean layout kept, and a prefix search of the last
broken list.

## Rounds

The rounds are given in the table below, from the run folder
`build/fullsize/floorplan-share0.6-try3/pgstrap`. Drops are the engine's, mode
full. TNS is the slow corner's in mode half, against −14.9411 ns at the start.

| Round | Groups | Engine VDD / VSS, mV | Engine time, s | TNS half slow, ns | New failing endpoints |
|-------|--------|----------------------|----------------|-------------------|-----------------------|
| 1     | 53     | 8.500 / 7.451        | 55             | −17.9090          | 5 full, 24 half       |
| 2     | 188    | 9.905 / 9.701        | 1,593          | −15.1444          | 1, 2                  |
| 3     | 137    | 10.524 / 10.257      | 93             | −14.9631          | 0, 1                  |
| 4     | 121    | 11.035 / 10.493      | 98             | −14.9436          | 0, 0                  |
| 5, 6  | 113    | 11.067 / 10.594      | 23, 21         | −14.9434          | 0, 0                  |
| 7     | 0      | start                |                | −14.9411 (met)    |                       |

```
pgstrap_run: 6 trials of about 90 s on round 1's 53 groups, so the search keeps 540 s
pgstrap_run: round 2 selects for at most 1555 s
pgstrap_run: round 3 selects for at most 60 s
pgstrap_run: round 7 ends on 0 groups, so round6's 113 are searched for a larger clean prefix
pgstrap_run: search: best 0 deadline
pgstrap_run: result is round7, worst drop 12.621 mV, metal 0.000 um2
```

## Cause and fix

The run ended at the start again, after 2,565 s of steps, 165 s over its
budget. The reservation held the search's six trials (540 s) out of round 2's
cap, but not the rounds that follow it. Rounds 3 to 7 took about 630 s of
engine, apply, extraction, timing and guard, and the search found the deadline
passed before its first trial. Round 2's engine also overran its cap by 38 s,
because the re-search checks the limit only between its passes (640 s of its
1,593 s).

Commit 9222e60 takes the later rounds into the cap: a reselection round leaves
one trial's time for itself and for each round up to the seventh, and the
rounds end as soon as the time left holds only the search and one round, with
the start as the clean layout to beat. The fourth reach run tests it.

## Not checked

The result is the start, so it was not judged (its judging was stopped). The
probe ran and its report is in the run folder. Round 6's metal moved mode
half's TNS by 2.3 ps, as in the second reach run; which groups do so was not
traced, and the search is meant to find the clean part of that list.
