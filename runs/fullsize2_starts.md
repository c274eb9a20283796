# Second-release starts of the packet buffer

## Runs

The starts of the second release are built with the settings of section 11.1
of the packet buffer physical datasheet (`PACKET_BUFFER_SETTINGS = 2`): repair
of mode full at the slow corner alone up to routing, a hold margin of 0.02 ns,
a placement density of 0.76, and after routing a hold round of each mode at
the fast corner and a setup round of each mode at the slow corner
(`scripts/rounds`). They are built and judged by `make
fullsize-start/START FULL_RELEASE=2 FULL_SIZE=full|drop`, from the committed
files of the commit named below, and judged by `scripts/judge.sh` with
`signoff/packet_buffer2.toml` (signoff 1.6d, both modes, DRC and LVS, and
`pgcheck em`).

The reduced block was built once with the same settings
(`make packet-buffer-start SIZE=small SETTINGS=2`) to prove the rounds and to
measure the cells per queue. Its placed cells and timing were read by
`signoff run --only placement,timing`.

## Faults on the way

Four builds were stopped or repeated, each for a fault found in the new
rounds and fixed at its cause.

1. The reduced block's setup round stopped with `RSZ-0074` ("Failed to build
   tree from global routes ... found route to 1 pins, expected 5"). The
   setup rounds now size,
   swap and clone without rebuffering (3d9d77b, after a fresh global
   route in c2f355c had not helped), and the reduced block's
   four rounds then took its setup slack from −0.48 to −0.023 ns. The
   pre-drop build that was running was stopped before its third round.
2. The first complete pre-drop build (3d9d77b) met setup in both modes
   (+0.026 ns) but missed hold in mode half at every corner, by up to
   0.023 ns on two to five scheduler quantum registers. Its mode-half hold
   round had ended with `RSZ-0064` ("Unable to repair all hold checks within
   margin") at −0.014 ns. A hold round now gives each data pin still under the
   margin a delay cell of its own (a329fda).
3. That build's signoff power check stopped on the netlist, because the
   mended cells were named after the round (`5_4_round2_hold_half_...`), which
   is no Verilog identifier. They now start with a letter (5c42a2f), and the
   pre-drop start and both drop starts were rebuilt from their routed
   databases at that commit (the stages before the rounds were kept by their
   stamps).
4. The drop builds were stopped once in placement when item 2 was found,
   and restarted at the rounds after item 3.
5. The 72-queue drop's platform start crashed in its setup round with
   signal 11 inside `repair_timing`'s buffer removal
   (`rsz::Resizer::stitchTrees` from `UnbufferMove`). A round whose session
   fails now runs once more without buffer removal (ca86483).

## Figures

The figures are given in the table below. Drops are signoff's worst instance
of each net at the 5% limit, and TNS is the sum of the missing slack.

| Figure                                   | Reduced block     | Pre-drop start (64 queues)   |
|------------------------------------------|-------------------|------------------------------|
| Grid                                     | floorplan         | floorplan, 128.52 um         |
| Placed cells                             | 7,176             | 31,496 (31,491 before the mends) |
| Utilization (cells and macros)           |                   | 76.8%                        |
| Power, mode full / half                  |                   | 50.2 / 44.0 mW               |
| Drop VDD / VSS, mode full                |                   | 1.039% / 1.040%              |
| Drop VDD / VSS, mode half                |                   | 0.934% / 0.940%              |
| Setup WNS, slow, full / half             | −0.023 / −0.023 ns | +0.026 / +0.026 ns          |
| Hold WNS, fast, full / half              | +0.037 / +0.012 ns | +0.019 / +0.004 ns          |
| Hold WNS, slow and typical, half         |                   | +0.069 / +0.016 ns           |
| Failing endpoints, all eight sets        | setup only        | none                         |
| Clocks, electrical, routing, antenna     |                   | pass                         |
| Router violations                        |                   | 0                            |

The pre-drop start meets every timing set that signoff times, which no start
of the first release did. The floorplan start of the first release, built
with the same floorplan and grid, placed 34,756 cells with 173 and 237 failing
setup endpoints and 12.8 mV of drop. The new settings removed about 3,260
cells, most of them the hold buffers of the 0.15 ns margin, and left the drop
nearly as it was (12.5 mV). The start meets the 5% limit and fails both
shares (1% and 0.6%), so the tool runs at both.

The flow's stages took 27, 16, 125, 50, 938 and 94 s (synthesis to
finishing) on 5 cores at a load of about 15, and the four rounds 346, 509, 397
and 31 s. The hold round of mode half inserted 18 cells and mended five
endpoints, the setup round of mode full resized one cell, and the setup round
of mode half found nothing to repair.

`fullsize2_predrop_start.png` shows the pre-drop start's placement (Metal1)
with its TopMetal1 and TopMetal2 grid.

## The first netlist drop (72 queues)

The drop of 72 queues was built on the floorplan grid at 5c42a2f and judged
the same way. Its figures are given in the table below, beside the pre-drop
start of the same floorplan.

| Figure                                   | Pre-drop start (64 queues) | Drop (72 queues)            |
|------------------------------------------|----------------------------|-----------------------------|
| Placed cells                             | 31,496                     | 36,950                      |
| Utilization (cells and macros)           | 76.8%                      | 81.8%                       |
| Power, mode full                         | 50.2 mW                    | 56.6 mW                     |
| Drop VDD / VSS, mode full                | 1.039% / 1.040%            | 1.130% / 1.127%             |
| Drop VDD / VSS, mode half                | 0.934% / 0.940%            | 1.019% / 1.011%             |
| Setup WNS, slow, both modes              | +0.026 ns                  | −0.126 ns, 56 endpoints, TNS −2.199 ns |
| Hold WNS, fast, mode half                | +0.004 ns                  | +0.021 ns                   |
| Clock-pin slew at typical                | met                        | 185.8 ps at one pin (limit 150) |
| Current density, mode full               | 0                          | 8 violations, a VSS Metal1 rail beside the east feed, 1.053 of the limit |
| DRC, LVS                                 | 0, pass                    | 0, pass                     |

It breaks the tool's limit of 35,000 placed cells. The cost of a queue
beyond 64 was 681.75 cells, not the 434.2 that the full and the reduced block
gave, and the queue count was set again to 68 (packet buffer physical
datasheet, section 11.2). The floorplan check (`scripts/floorplan_compare.sh`)
on this drop against the pre-drop start failed on 294 records: die, core,
rows, SRAMs and supply wiring were equal, but the signal pins had moved with
the new placement. The drop now places its signal pins where the pre-drop
start has them (`blocks/packet_buffer/drop/pins.tcl`, generated by
`scripts/pin_places.sh`, applied after the pin placer because `place_pins`
aborts when every pin is placed beforehand). On the reduced block all 171
pins, one of them planted elsewhere, came out where the file puts them. The
platform start of this drop was stopped in its rounds, after `repair_timing`
crashed (fault list above), and never finished.

## The netlist drop (68 queues)

The drop of 68 queues keeps the pre-drop start's signal pins and was built on
both grids with `make fullsize-start/START FULL_RELEASE=2 FULL_SIZE=drop`.
The platform start was built at 49e86e2, and its setup round of mode half
stopped with `RSZ-0074` (a tree from global routes, in buffer removal) and
passed when run again without buffer removal. The flow's stages took 36, 19,
169, 65, 1,497, 2,036 and 82 s (synthesis to finishing) on 4 cores.

The floorplan start's first build (rounds at 6366566, same flow files as
49e86e2) missed two timing sets in mode half at signoff:

```
FAIL  slack        40 of 42 items passed, 56 s
        fail setup/half/slow_1p08V_125C: -0.02898 ns (at least 0), u_buffer.u_scheduler.dequeue_request$_DFFE_PN0P_/Q to u_buffer.u_queue_manager.head_cell[385]$_DFFE_PN0P_/D; 3 of 5699 endpoints miss, by 0.0573 ns in all
        fail hold/half/fast_1p32V_m40C: -0.004667 ns (at least 0), u_buffer.u_config.quantum_queue[4]$_DFFE_PN0P_/Q to u_buffer.u_scheduler.quantum[291]$_DFFE_PN0P_/D; 2 of 5674 endpoints miss, by 0.009303 ns in all
```

Its last round, the setup round of mode half, had read +0.023 ns after
resizing six cells, on the parasitics of the nets before its ECO route.
Nothing timed the block after that route. Since d8b21a9 every mode is timed
again after the rounds, setup at the slow corner and hold at the fast one,
each in a session of its own on a new extraction, and a set that still fails
gets another round, up to two extra passes (review row RR-4). On the first
build's layout the check read −0.0290 ns (3 endpoints) and −0.0047 ns
(2 endpoints), exactly signoff's figures. Both starts were then built again
at d8b21a9 from their routed databases:

```
== check 0: hold of mode half at the fast corner, worst -0.004667 ns, 2 failing
== check 0: setup of mode half at the slow corner, worst -0.028980 ns, 3 failing
== check 1: setup of mode half at the slow corner, worst -0.019547 ns, 3 failing
== check 2: setup of mode half at the slow corner, worst 0.034042 ns, 0 failing
```

On the floorplan start the first extra pass ran a hold round (one delay cell)
and a setup round of mode half, and the second a setup round that resized
one cell. The rounds took 1,982 s in all. On the platform start the check
found every set met, so no round was added, and its `6_final.odb` and
`6_final.def` came out byte for byte as in the first build (MD5 4660108a…
and b0226c51…), so its judged figures were kept.

The figures of both drop starts are given in the table below, beside the
pre-drop start, from signoff 1.6d and `pgcheck em`.

| Figure                                   | Pre-drop start (64 queues) | Drop, floorplan grid        | Drop, platform grid         |
|------------------------------------------|----------------------------|-----------------------------|-----------------------------|
| Placed cells                             | 31,496                     | 34,050                      | 34,048                      |
| Utilization (cells and macros)           | 76.8%                      | 78.9%                       | 78.9%                       |
| Power, mode full / half                  | 50.2 / 44.0 mW             | 52.9 / 46.3 mW              | 52.6 / 45.9 mW              |
| Drop VDD / VSS, mode full                | 1.039% / 1.040%            | 1.135% / 1.052%             | 0.859% / 0.803%             |
| Drop VDD / VSS, mode half                | 0.934% / 0.940%            | 1.032% / 0.950%             | 0.770% / 0.714%             |
| Setup WNS, slow, full / half             | +0.026 / +0.026 ns         | +0.042 / +0.034 ns          | +0.130 / +0.130 ns          |
| Hold WNS, fast, full / half              | +0.019 / +0.004 ns         | +0.022 / +0.021 ns          | +0.014 / +0.014 ns          |
| Failing endpoints, all eight sets        | none                       | none                        | none                        |
| Current density violations               | 0                          | 0                           | 0                           |
| Router violations, DRC, LVS              | 0, 0, pass                 | 0, 0, pass                  | 0, 0, pass                  |

Both drops stay under 35,000 placed cells. The four added queues cost
(34,050 − 31,496) / 4 = 638.5 cells each on the floorplan grid, near the
681.75 of the 72-queue drop. The floorplan check
(`scripts/floorplan_compare.sh` on the pre-drop and the drop's floorplan
`6_final.odb`) passes, `floorplan_compare: equal, 15154 records`, on both
builds of the floorplan start. The platform start has no pre-drop twin, since
the pre-drop start was built on the floorplan grid only, so it was not
compared. The floorplan start fails the 1% and 0.6% shares in both modes, and
the platform start fails 0.6% in both modes and meets 1%, so the tool runs at
those shares.

`fullsize2_drop68_floorplan_start.png` and `fullsize2_drop68_platform_start.png`
show both placements (Metal1) with their TopMetal1 and TopMetal2 grids.

## Not checked

The pre-drop start was judged once, and its DRC, LVS and current density
passed (0 violations). The reduced block with the new settings was judged for
placement and timing only. The pre-drop start had no density, extra-rule or
equivalence deck. Both 68-queue drop starts had them
(`runs/fullsize2_drop68_decks.md`).
