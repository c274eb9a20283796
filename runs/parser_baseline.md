# Owner's baseline on the parser's floorplan start

## Runs

`make fullsize-baseline/floorplan FULL_BLOCK=packet_parser FULL_SHARE=0.6
FULL_START_READY=1` with the baseline of the first release's attempt 3
(straps at a fixed pitch over every failing region, the stock repair round,
then a setup round of the block's one mode after the ECO route), judged by
`scripts/judge.sh --modes func` with `signoff/packet_parser_baseline.toml`.

The first two attempts, at 2ed25d5 and 80eceba, stopped in the ECO route with
`DRT-0206`: the router left the clock root net `clk` open ("checkConnectivity
break, net clk"). The second attempt routed such a net again whole, but read
its name from the command's own output, where the router does not print it.
The third, at d45717b, reads the session's log as well, routed `clk` again
once and ended.

```
baseline: VDD has 9796 of 35681 instance pins over 0.6% of 1.2 V
baseline: VSS has 9137 of 35681 instance pins over 0.6% of 1.2 V
baseline: 2 regions after growth and merging
baseline: pdngen added 18063 supply shapes
baseline: clk is left open, it is routed again
```

## Result

The figures are given in the table below, beside the start and the tool's
result (`runs/parser_tool.md`).

| Figure                              | Start            | pgstrap, 0.6%      | Baseline, 0.6%     |
|-------------------------------------|------------------|--------------------|--------------------|
| Drop VDD / VSS                      | 0.739% / 0.711%  | 0.558% / 0.580%    | 0.592% / 0.584%    |
| Placed cells                        | 19,842           | 19,842             | 19,843             |
| Worst setup slack, slow, ns         | +0.540           | +0.520             | +0.502             |
| Worst hold slack, fast, ns          | +0.0706          | +0.0706            | +0.0706            |
| Current density violations          | 0                | 0                  | 0                  |
| Router violations, DRC, LVS         | 0, 0, pass       | 0, 0, pass         | 0, 0, pass         |

The baseline meets the share too, with 0.8% and 2.7% less margin than the
tool on VDD and VSS, and it added one cell and rerouted the nets beside its
metal, where the tool moved no cell and no signal wire.

## Platform start

The tool changed the platform start too (four groups from the engine's 97%
aim, `runs/parser_tool.md`), so the baseline was run on it at 0.6% with
`make fullsize-baseline/platform FULL_BLOCK=packet_parser FULL_SHARE=0.6
FULL_START_READY=1 FULL_CORES=3` at d53f8bd. The first two attempts stopped.
At d8b21a9 the repair round could not open the refill list, which only the
strap branch wrote (fixed in cb2fdb4). At cb2fdb4 the short check of the
edited regions stopped on an empty region file (fixed in d53f8bd, which
skips that check with a message when no region was edited). The third attempt
ran through:

```
baseline: VDD has 0 of 35569 instance pins over 0.6% of 1.2 V
baseline: VSS has 0 of 35569 instance pins over 0.6% of 1.2 V
baseline: no failing region, the start goes to the repair round unchanged
baseline: repair added 0 cells, resized 0 and removed 0; 0 nets to route, 0 of them beside the new metal
baseline: no region was edited, so no supply metal was added to check for shorts
```

The start meets the share, so the owner's method adds nothing, and the
judged baseline has the start's figures: 0.586% on both nets, 19,823 placed
cells, setup +0.302 ns at the slow corner, hold +0.0639 ns at the fast corner,
no current-density violation, DRC 0 and LVS pass. The slack comparison
against the start finds no new failing endpoint, and every WNS is the
start's.

## Slack against the start

After the comparison learned the parser's mode (70c701e), it was run on the
floorplan baseline again. No endpoint fails in either layout, and the worst
setup slack at the slow corner moved from +0.5396 to +0.5021 ns.

```
func/fast_1p32V_m40C       hold        0.0706    0.0706      0.000      0.000       0       0     0
func/slow_1p08V_125C       setup       0.5396    0.5021      0.000      0.000       0       0     0
func/slow_1p08V_125C       hold        0.2088    0.2125      0.000      0.000       0       0     0
```

## Not checked

The density, extra-rule and equivalence decks were not run on either
baseline.
