# Packet parser: the two starts

## Runs

Both starts of the full packet parser were built by the stock flow with the
second release's settings (packet parser physical datasheet, section 7), with
`make packet-parser-start SIZE=full START=floorplan|platform NUM_CORES=4` from
the working tree, and then confirmed from the committed files of commit
21ed55d: `make fullsize-start/START FULL_BLOCK=packet_parser` kept every stage
by its stamps ("unchanged, kept") and judged each start with
`scripts/judge.sh --modes func` (signoff 1.6d: placement, grid, routing,
antenna, timing, power and drop in mode func, DRC and LVS, then `pgcheck
em`). The platform start has TopMetal1 and TopMetal2 straps at 75.6 um, the
floorplan start at 173.88 um. The sources and settings are frozen at that
commit for the tool's runs.

The platform start's first repair-rounds stage was stopped from outside and
run again; no other build was repeated.

## Figures

The figures of both starts are given in the table below.

| Figure                                  | Platform start (75.6 um) | Floorplan start (173.88 um) |
|-----------------------------------------|--------------------------|-----------------------------|
| Placed cells                            | 19,823                   | 19,842                      |
| Utilization (signoff)                   | 77.3%                    | 77.4%                       |
| Power, workload                         | 40.0 mW                  | 40.1 mW                     |
| Drop VDD / VSS                          | 0.586% / 0.586%          | 0.739% / 0.711%             |
| Current density                         | 0 violations             | 0 violations                |
| Setup slack, slow / typ / fast          | 0.302 / 2.33 / 3.42 ns   | 0.154 / 2.22 / 3.37 ns      |
| Hold slack, slow / typ / fast           | 0.20 / 0.12 / 0.064 ns   | 0.21 / 0.13 / 0.071 ns      |
| Clocks, electrical, SDC, exceptions     | pass                     | pass                        |
| Router violations, DRC, LVS             | 0, pass, pass            | 0, pass, pass               |
| Flow time, s (synth to finish)          | rounds 209, finish 52    | 22, 15, 90, 24, 805, 36, 57 |
| Judge time (signoff func, decks), s     | 167, 358                 | 173, 377                    |

Both starts meet every bar of the specification at 5% with a wide margin, and
meet timing at every corner. At the shares of the architecture's section 11.5
the floorplan start meets 1% and fails 0.6%, and the platform start meets
both (0.586% against 0.6%), as the design review estimated (row R2-5). The
tool therefore runs at 0.6% on the floorplan start, and at 0.6% on the
platform start to show its expected empty change list.

Placed cells came to about 19,800, some 10% under the estimate of about
22,000. The functional datasheet's size section derives the full parameters
from the function, and no logic was added to reach the figure.

`parser_floorplan_start.png` and `parser_platform_start.png` show each start's
placement (Metal1) with its TopMetal1 and TopMetal2 grid.

## Not checked

Equivalence, the density and extra-rule decks and gate-level simulation of the
final netlists were not run on the starts. The reduced parser's start was
built (13,842 placed cells) but not judged.
