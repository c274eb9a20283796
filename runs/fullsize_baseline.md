# Full packet buffer: the owner's baseline at a 1% share

## 1 Runs

The baseline is the script that a block owner would write in place of the
tool: straps at a fixed pitch over every failing region of the start, then
the stock repair round. It was run on the full packet buffer's floorplan start
(34,756 cells, TopMetal straps at 128.52 um) at a drop share of 1% of VDD,
the case of the record of the tool at that share. Every run read the start
database in `build/packet_buffer/full/floorplan/results/ihp-sg13g2/packet_buffer/base`
and the judged start's voltage files of both modes, and was judged by
`scripts/judge.sh --config signoff/packet_buffer_baseline.toml -D
start=floorplan -D share=1` (signoff 1.6d, then `pgcheck em` in both modes).
The runs are listed in the table below.

| Run                | Commit                            | Variant      | Outcome                                               |
|--------------------|-----------------------------------|--------------|-------------------------------------------------------|
| Old baseline       | cc08be0                           | baseline     | meets the share, 34,349 DRC errors, setup much worse  |
| Straps-only probes | uncommitted changes over e492d13  | baseline2-4  | which stacks the share needs (section 3)              |
| Attempt 1          | uncommitted changes over e492d13  | baseline2    | clean layout, 50 and 341 new setup misses, SRAM slew  |
| Attempt 2          | uncommitted changes over 10898ab  | baseline3    | clean layout so far, 111 and 387 new setup misses    |
| Attempt 3          | e944adb                           | baseline5    | every bar met, setup better than the start            |

No commit after e492d13 touched the baseline's files, so attempt 2 differs from
attempt 1 only by the changes named in section 5. The old baseline was made by
`make fullsize-baseline/floorplan FULL_SHARE=1` at 6 cores. Each attempt was
made at 4 cores by

    make baseline BASELINE_CORES=4 BASELINE_CONFIG=blocks/packet_buffer/flow/config.mk \
      BASELINE_WORK=build/packet_buffer/full/floorplan BASELINE_VARIANT=baselineN \
      BASELINE_ODB=$BASE/6_final.odb BASELINE_SDC=$BASE/6_final.sdc BASELINE_DROP_PCT=1 \
      BASELINE_VOLTAGE="build/fullsize/floorplan/start/{full,half}/ir/{VDD,VSS}.voltage.csv"

with PACKET_BUFFER_SIZE=full and PACKET_BUFFER_START=floorplan in the
environment and $BASE the start's results folder. Attempt 1 ran with the
script's defaults of then, which kept every stack and ran repair_design in
the repair round. Each was judged with `-D start_db=$BASE -D
result=.../baselineN -D tag=baselineN --odb .../baselineN/6_final.odb --out
build/fullsize/floorplan-share1/baselineN_judge`, and its slack was held to
the start's by `tclsh scripts/baseline/compare.tcl build/fullsize/floorplan/start
build/fullsize/floorplan-share1/baselineN_judge`, whose output is kept as
`slack_against_start.txt` in the judge's folder.

## 2 Causes in the old baseline

**2.1 DRC and router errors.** All of the old baseline's minimum-area errors,
34,345 of its 34,349 deck errors and 9,700 of its 9,705 router errors, are
missing min-area patches of signal nets, and none comes from its supply
stacks. The other nine (M2.a and M2.b, two each, and four Metal2 spacing and
one NS_Metal items of the router) were not traced. The start holds 59,308 router patches
(RECT entries of the signal wires, counted with odb's wire decoder), and the
old result holds none. Of the 27,006 M2.d items, 26,630 are polygons of
exactly 0.21 by 0.29 um, the pad of one Via1 or Via2, and 78% of them lie
outside the two strapped regions. No item has the size of a stack pad (1.84
by 0.29 um on Metal2). The router's own items name signal nets only.

```
Min Area/Metal2: _00013_ at 215.040 456.540 um
Min Area/Metal2: _00028_ at 215.520 395.220 um
rule/M2.d  fail  27006 of 'Min. Metal2 area (µm²) = 0.144' at (669.65, 451.68) ...
```

The patches are lost to `extract_parasitics`, which rewrites every signal
wire in memory without them. The old script extracted in the session that
then wrote the database, once before the repair round and once at its end. On
the stock gcd example the count went from 407 at the start to 410 after the
ECO route, to 0 after the extraction, to 417 after the repair round's route,
and to 0 again after the closing extraction. The new flow extracts in a
session of its own that writes no database (`extract.tcl`), and leaves the
final extraction to the stock report step, which writes 6_final.odb before it
extracts.

**2.2 Timing.** The old baseline laid Metal5 straps, on a signal layer, beside
five-column stacks, which crowded 1,735 signal nets, and its repair round
legalized with every cell free to move. The flow's own timing of the
rerouted block fell from a worst setup slack of 0.20 to 0.08 ns before
repair. Repair then inserted 496 hold buffers (the flow's hold margin of
0.15 ns is above the start's fast-corner hold slack of 0.135 ns at 495
endpoints), upsized 5 cells and added 4 buffers, and detailed_placement moved
3,232 cells, so 6,205 nets were routed again. Signoff then read 253 new
failing setup endpoints in mode full and 246 in mode half at the slow corner.
The new flow lays straps on TopMetal1 and TopMetal2 only, where no signal is
routed, cuts the stacks to three via columns, and locks every cell that
repair leaves unchanged while the new and resized cells are legalized.

## 3 Straps-only probes

Before a full run, the straps alone (`baseline.tcl`, no reroute and no
repair) were judged for drop in mode full with `signoff run
signoff/packet_buffer_baseline.toml ... -D power_mode=full --only power,ir`,
about 5 minutes each. The results are given in the table below.

| Stacks from Metal1 to TopMetal1                  | Kept        | Nets crowded | VDD, full        | VSS, full        |
|--------------------------------------------------|-------------|--------------|------------------|------------------|
| Start                                            |             |              | 12.8 mV (1.068%) | 12.2 mV (1.013%) |
| Only where clear of all signal routing           | 44 of 1,024 | 0            | 12.9 mV (1.071%) | 11.6 mV (0.969%) |
| Every crossing, five columns                     | 1,024       | 1,539        | 11.8 mV (0.982%) | 11.3 mV (0.944%) |
| Every crossing, two columns                      | 1,024       | 1,057        | 11.8 mV (0.982%) | 11.3 mV (0.944%) |
| Three columns, none beside a clock net           | 891         | 1,014        | 11.8 mV (0.982%) | 11.3 mV (0.944%) |
| Same without the TopMetal2 straps                | 891         | 1,014        | 12.0 mV (0.998%) | 11.4 mV (0.948%) |
| Three columns, none beside a net under 0.6 ns    | 711         | 786          | 12.7 mV (1.059%) | 11.3 mV (0.944%) |
| Three columns, none beside a net under 0.9 ns    | 592         | 637          | 12.7 mV (1.058%) | 11.3 mV (0.944%) |

A stack clear of all signal routing on Metal2 to Metal5 was found at only 4%
of the crossings, and the top-metal mesh alone did not lower the worst VDD
drop. The share needs a stack at nearly every crossing near the worst
instance (602.16, 597.75), where the nets with less than 0.6 ns of setup
slack in the flow's timing of the start also run, so some signal wires must
move. Two columns gave the same drop as five with a third fewer crowded nets,
but they leave a Metal3 pad of 0.7 by 0.2 um (0.14 um2) under every stack,
below the kit's 0.144 um2, so three columns are used. Keeping stacks off clock
nets cost 133 stacks and no drop. The first clear-only probe left the pdngen
pad wires of the 980 removed stacks floating on Metal5, which signoff's grid
check refused ("VDD is not in one piece"). A stack's pad wires now go with it.

## 4 Attempt 1 (baseline2)

The straps are TopMetal1 and TopMetal2 at 25.2 um over the two regions, with a
three-column stack at every one of the 1,024 rail crossings. The stacks
crowded 1,151 signal nets. Repair found 3 setup endpoints under the flow's
0.2 ns margin (2 cells upsized), 506 hold endpoints under its 0.15 ns margin
(507 hold buffers) and 7 slew and 2 capacitance misses (5 buffers), and
detailed_placement, with the other cells locked, placed the 512 new cells.
The ECO route of 2,165 nets ended with no violation, and antenna repair added
two diodes.

```
baseline: repair added 512 cells, resized 2 and removed 0; 2165 nets to route, 1151 of them beside the new metal
[INFO DRT-0199]   Number of violations = 0.
Took 1272 seconds: detailed_route ...
```

The layout is clean: no DRC, LVS or router error, no current-density
violation, and the result holds 59,763 router patches. The drop meets the
share on both nets in both modes. Timing does not meet its bar.

```
full/slow_1p08V_125C       setup      -0.1781   -0.1842    -10.931    -13.027     173     219    50
half/slow_1p08V_125C       setup      -0.2882   -0.3867    -14.941    -61.827     237     578   341
slew/full/slow_1p08V_125C  fail  2 pins over; worst g_sram.u_data_7/A_ADDR[2] 0.7068 ns (at most 0.5952), ...
```

The stacks crowded 65 clock nets, the divider's gated clock trunk among them.
Over the 341 new misses of mode half, signoff's clock arrival at the launching
register is 35 ps later than at the start on average, and at the capturing
register 10 ps later. On the new miss of mode half that lost most slack
(u_queue_manager.packet_count[318], 0.183 to -0.020 ns) no cell was added,
and four data cells were 20 to 40 ps slower, which points to rerouted wires
and the capacitance of the new top metal above Metal5. The two SRAM inputs over
their slew limit are driven by sg13g2_buf_1 repeaters (wire19530,
wire19532) that repair_design inserted from its wire-load estimate (EST-0027
on the routed block). At the start signoff reads no pin over, and the old
baseline had three. The clock pin over the typical-corner slew limit is the
start's own miss (188.2 ps), read at 198.4 ps.

## 5 Attempt 2 (baseline3)

Two changes were made. Stacks that crowd a clock net are removed (default
BASELINE_STACKS=clock), which kept 891 of the 1,024 stacks and crowded 1,014
signal nets and no clock net. The repair round runs repair_timing only,
because repair_design on the routed block sees misses that signoff does not
and its repeaters broke the SRAM slew limit. Both changes are in the result
together, so their shares in it are not separated. Repair found the same 3
setup and 506 hold endpoints under the flow's margins as in attempt 1, upsized
2 cells and added 435 hold buffers.

```
baseline: repair added 435 cells, resized 2 and removed 0; 1883 nets to route, 1014 of them beside the new metal
Took 1426 seconds: detailed_route ...
```

The first run of this attempt stopped after filler placement with
`[ERROR STA-0341] incomplete command at end of file`, before it wrote its
database. `repair.tcl` had been edited (the overlap check moved into a
procedure of `shapes.tcl`) while the session was running it, and OpenROAD's
`source` reads a script as it goes. The repair session and the final steps
were then run again on the same straps and extraction (`baseline_edit.odb`
and `.spef` of that run), with the same commands as the recipe. Its route and
antenna repair before the stop had ended with no violation.

The route ended with no violation and antenna repair added one diode. The
result holds 59,593 router patches, no router or placement error, no
current-density violation, and no SRAM pin over its slew limit. The drop
meets the share on both nets in both modes. Timing is worse than in attempt 1.

```
full/slow_1p08V_125C       setup      -0.1781   -0.2065    -10.931    -17.394     173     278   111
half/slow_1p08V_125C       setup      -0.2882   -0.3547    -14.941    -71.038     237     621   387
```

With both changes the new misses rose. Either the clock latency shift of
attempt 1 was not their main cause, or the five repair_design buffers of
attempt 1, missing here, sped more paths than the clock nets' reroute slowed.
The two were not run apart. The flow's own worst setup slack after
the round was 0.11 ns, against 0.09 ns in attempt 1 and 0.20 ns at the start.
Its DRC and LVS were still running in signoff when this record was written,
and are listed as not checked in section 8.

## 6 Attempt 3 (baseline5)

The flow's own timing cannot see the new misses: with both corners loaded it
reads 0.38 ns more setup slack at the slow corner than signoff, so its repair
round at a 0.2 ns margin has nothing to repair on the paths that signoff
fails. Attempt 3 adds a setup round for each mode after the ECO route
(`BASELINE_MODES`, section 3.5 of the baseline's README). A session of its own
extracts the rerouted block, and the round times it as signoff does, with the
slow corner alone, the signoff SDC in that mode and the capacitance scaled by
1.12. repair_timing then repairs setup with a 0.02 ns margin, the unchanged
cells are locked, and the changed nets are routed again.

Attempt 3 started from attempt 2's first round (its `6_1_fill.odb`, made by the
same scripts and settings), copied into variant baseline5, and ran the
recipe's rounds and final steps as `mk/baseline.mk` writes them, with
`BASELINE_MODES="full half"`, `BASELINE_MODE_SDC=blocks/packet_buffer/flow/packet_buffer.sdc`
and 6 cores. The round's timing at its start agreed with signoff's judging of
attempt 2 (mode full: WNS -0.206 ns, TNS -17.4 ns).

```
[INFO RSZ-0094] Found 321 endpoints with setup violations.
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.206 |     -117.0 |      -17.4 |    321 | u_scheduler.deficit\[600\]$_DFFE_PN0P_/D
    final |       0 |       5 |        0 |      0 |     0 |    +0.0% |    0.032 |     -116.6 |        0.0 |      0 | u_scheduler.dequeue_queue\[0\]$_DFFE_PN0P_/D
baseline: repair added 0 cells, resized 5 and removed 0; 15 nets to route, 0 of them beside the new metal
[INFO RSZ-0094] Found 329 endpoints with setup violations.
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.297 |     -116.9 |      -19.3 |    329 | u_queue_manager.read_value\[3\]$_DFFE_PN0P_/D
    final |       0 |      21 |        1 |      0 |    10 |    +0.0% |    0.095 |     -116.6 |        0.0 |      0 | u_queue_manager.head_cell\[118\]$_DFFE_PN0P_/D
baseline: repair added 1 cells, resized 21 and removed 0; 72 nets to route, 0 of them beside the new metal
```

Five upsized cells cleared every setup miss of mode full, and the round of
mode half, which started after them, needed 21 resized cells, one buffer and
10 pin swaps. Both routes ended with no violation, and antenna repair found
nothing. Signoff then read no failing setup endpoint at the slow corner in
either mode, against 173 and 237 at the start, and the layout is clean. The
one item that fails is the start's own clock pin over the typical-corner slew
limit, read at 200.9 ps against 188.2 ps at the start, as in attempt 2.

```
full/slow_1p08V_125C       setup      -0.1781    0.0909    -10.931      0.000     173       0     0
half/slow_1p08V_125C       setup      -0.2882    0.0141    -14.941      0.000     237       0     0
full/fast_1p32V_m40C       hold        0.1347    0.1344      0.000      0.000       0       0     0
drop/VDD pass 0.98242 % (at most 1), 11.8 mV at place11756 (923.01, 498.792)
drop/VSS pass 0.94617 % (at most 1), 11.4 mV at clkbuf_leaf_362_clk_core_regs (844.56, 306.569)
```

The rounds took 1,099 s (mode full, of which 961 s detailed route) and 912 s
(mode half, 796 s), and the final steps 241 s. A whole run of the recipe is
therefore about 2,896 + 2,252 = 5,150 s at 4 to 6 cores. Judging took 1,677 s
with the decks.

This shows that the start itself leaves setup that the stock repair steps
could reach with signoff's view of the clocks. The start is what the stock
flow gives and stays frozen, and the tool is held to no new violation against
it. The baseline is held to the same bar and, with its own repair round, ends
better than the start.

## 7 Figures

The figures of the start, the old baseline and each attempt are given in the
table below, from the judges' `figures.txt`, `report.json`, `em_*/em.rpt` and
`slack_against_start.txt`. Slack columns count the register setup and hold
checks of signoff's `sta.tsv` (rows `max setup` and `min hold`), and a new
miss is an endpoint that fails in the result and passes at the start.
Current density gives the violations with the worst branch as a share of its
limit. At the fast and typical corners nothing fails in any run, in either
mode.

| Figure                                    | Start               | Old baseline         | Attempt 1             | Attempt 2     | Attempt 3     |
|-------------------------------------------|---------------------|----------------------|-----------------------|---------------|---------------|
| Drop VDD, mode full                       | 12.8 mV (1.068%)    | 11.9 mV (0.989%)     | 11.8 mV (0.983%)      | 11.8 mV (0.984%) | 11.8 mV (0.982%) |
| Drop VSS, mode full                       | 12.2 mV (1.013%)    | 11.4 mV (0.947%)     | 11.3 mV (0.945%)      | 11.4 mV (0.946%) | 11.4 mV (0.946%) |
| Drop VDD, mode half                       | 11.2 mV (0.937%)    | 10.7 mV (0.888%)     | 10.6 mV (0.881%)      | 10.6 mV (0.881%) | 10.6 mV (0.880%) |
| Drop VSS, mode half                       | 10.8 mV (0.901%)    | 10.2 mV (0.850%)     | 10.1 mV (0.846%)      | 10.2 mV (0.846%) | 10.2 mV (0.847%) |
| Current density, full / half              | 0 (0.81) / 0 (0.75) | 0 (0.80) / 0 (0.74)  | 0 (0.82) / 0 (0.75)   | 0 (0.82) / 0 (0.75) | 0 (0.82) / 0 (0.75) |
| Setup WNS / TNS, full, slow, ns           | -0.178 / -10.93     | -0.573 / -46.16      | -0.184 / -13.03       | -0.206 / -17.39 | 0.091 / 0 |
| Setup WNS / TNS, half, slow, ns           | -0.288 / -14.94     | -0.656 / -51.86      | -0.387 / -61.83       | -0.355 / -71.04 | 0.014 / 0 |
| Failing (new) setup endpoints, full, slow | 173                 | 424 (253)            | 219 (50)              | 278 (111) | 0 (0) |
| Failing (new) setup endpoints, half, slow | 237                 | 483 (246)            | 578 (341)             | 621 (387) | 0 (0) |
| Setup WNS, typical / fast, both modes, ns | 2.886 / 3.598       | 2.879 / 3.594        | 2.900 / 3.608         | 2.883 / 3.596 | 2.883 / 3.596 |
| Hold WNS, fast / typical / slow, ns       | 0.135 / 0.236 / 0.413 | 0.147 / 0.251 / 0.413 | 0.149 / 0.254 / 0.419 | 0.134 / 0.239 / 0.420| 0.134 / 0.239 / 0.420 |
| SRAM input slew over limit, slow          | 0                   | 3                    | 2                     | 0 | 0 |
| Clock slew at typical, worst pin          | 188.2 ps            | 187.3 ps             | 198.4 ps              | 200.9 ps | 200.9 ps |
| Router violations                         | 0                   | 9,705                | 0                     | 0 | 0 |
| DRC items by rule                         | 0                   | M2.d 27,006, M3.d 5,502, M4.d 1,837, M2.a 2, M2.b 2 | 0 | not checked | 0 |
| LVS                                       | pass                | pass                 | pass                  | not checked | pass |
| Placed cells                              | 34,756              | 35,269               | 35,270                | 35,192 | 35,193 |
| Cells added / upsized, other cells moved  |                     | 513 / 5, 2,727       | 514 / 2, none         | 436 / 2, none | 437 / 28, none |
| Signal nets rerouted                      |                     | 1,735 + 6,205        | 2,165                 | 1,883 | 1,883 + 15 + 72 |
| Run time, flow / judge (decks), s         |                     | 5,151 / 2,084        | 2,954 / 2,358         | 2,896 / not finished | about 5,150 / 1,677 |

The old baseline's router items are Min_Area on Metal2 (7,680), Metal3
(1,527) and Metal4 (493), Metal2 spacing (4) and one NS_Metal on Metal2. Its
cells added are 496 hold buffers and 4 repair_design buffers, and its run
time is from the file times of its results. The attempts' added cells include
the two antenna diodes.

## 8 Not met and not checked

Attempts 1 and 2 do not meet the timing bar: both leave new setup misses at
the slow corner in both modes (sections 4 and 5). The straps-only probes show
why a fixed-pitch grid cannot avoid moving signal wires here. The stacks that
bring the worst VDD instance under the share crowd nets with less than 0.6 ns
of setup slack, and without them the drop stays at 12.7 mV. Attempt 3 keeps
those stacks and repairs setup afterwards with signoff's view of the clocks,
and meets every bar that the tool is held to. Its one failing item is the
start's clock pin over the typical-corner slew limit, the same pin, read
12.7 ps higher than at the start.

From the commit that follows this record, `make fullsize-baseline/START`
runs the setup rounds of both modes (attempt 3). The release run of
`runs/release_1_0.md` was made before, so its baseline stage ran the
structure of attempt 2. Attempt 3 was not run whole from the start in one
recipe call: its first round is attempt 2's, and only the rounds and final
steps were run for it, by the recipe's commands.

Attempt 2's DRC and LVS were not finished when this record was written, and
its current density was computed by `make pgcheck-em PGCHECK_ODB=.../baseline3/6_final.odb
PGCHECK_IR=build/fullsize/floorplan-share1/baseline3_judge/MODE/ir` for each
mode by hand, ahead of the judge's own pass, which follows the decks.

The gcd smoke run (`make baseline-gcd BASELINE_GCD_WORK=build/baseline/gcd-check
BASELINE_CORES=1`, on the final scripts) finished in 224 s. Its one made-up
region got 60 stacks, and the 3 beside a clock net were removed. The 24
crowded signal nets were rerouted with no router violation, repair changed no
cell, the router patches went from 407 to 408, and the flow's worst setup
slack went from 0.54 to 0.53 ns. The gcd result was not judged by signoff or
a DRC deck.

Signoff's DRC leaves metal density out and treats the SRAMs as black boxes,
as for the start. The straps-only probes were judged for drop in mode full
only, and only the last probe of each variant keeps its signoff folder (under
`probe_edit/signoff` in the variant's results). The three-column stacks of
attempt 1 were not probed before it ran, and its judged result gave their
drop. The hold margin at the fast corner moved from 0.1347 to 0.1344 ns in
attempt 3, which repairs setup only in its rounds. Attempt 3's result was
judged with the density and extra-rule deck and signoff's `equiv` by `make
fullsize-decks-baseline/floorplan FULL_SHARE=1 DECKS_VARIANT=baseline5`: it
breaks the same twelve rules as the start with the same counts (`make
fullsize-decks-compare/floorplan FULL_SHARE=1`), and `equiv` passes on all 77
outputs, 5,153 registers and 1,040 macro inputs.
