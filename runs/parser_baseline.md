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

## Not checked

The baseline's slack comparison against the start (`scripts/baseline/compare.tcl`)
stopped, because it reads the packet buffer's mode folder `full` and the
parser's mode is `func`. The comparison above is from signoff's own items.
The decks beyond DRC and LVS were not run.
