# Baseline: fixed-pitch straps over failing regions

## 1 Function

The baseline is the script that a block owner would write when the routed
block misses its drop limit. Every failing region of the start, grown by one
TopMetal1 pitch, gets TopMetal1 and TopMetal2 straps at a fixed pitch, and
the TopMetal1 straps reach the Metal1 rails through the stock generator's via
stacks, except where a stack would move a clock net. The signal nets that the
stacks crowd are rerouted together with the nets of the stock repair round
(repair_timing for setup and hold with the flow's margins), followed by
antenna repair, filler cells, metal fill and global_connect. The result is
judged exactly as the tool's result. The script knows no block by name.

The work runs under the stock flow's `make run` in three sessions, and two
more for each mode of the setup rounds (section 3.5), so every step reads the
flow's own variables. `mk/baseline.mk` copies the start into a
new flow variant and runs the sessions in the order given in the table below,
then the flow's final steps (`do-6_report do-gds`), which write 6_final.odb,
.def, .v, .spef, .sdc and .gds.

| Script        | Log                         | Writes                                  |
|---------------|-----------------------------|-----------------------------------------|
| `baseline.tcl`| `6_0_baseline.log`          | baseline_edit.odb, regions, touched nets |
| `extract.tcl` | `6_0_baseline_extract.log`  | baseline_edit.spef                      |
| `repair.tcl`  | `6_0_baseline_repair.log`   | 6_1_fill.odb and .sdc                   |
| `extract.tcl` | `6_0_baseline_extract_MODE.log` | baseline_round.spef, for each mode of section 3.5 |
| `repair.tcl`  | `6_0_baseline_round_MODE.log` | 6_1_fill.odb, for each mode of section 3.5 |

Extraction has a session of its own because `extract_parasitics` rewrites
every signal wire in memory without the router's min-area patches. A database
written after it in the same session has lost all of them, which signoff's
deck reads as Metal2 to Metal4 minimum-area errors at nearly every single-via
landing pad.

## 2 Inputs

The make variables are listed in the table below. Either a region list or the
voltage files must be given.

| Variable                 | Meaning                                                | Default |
|--------------------------|--------------------------------------------------------|---------|
| `BASELINE_CONFIG`        | the block's flow configuration (config.mk)             |         |
| `BASELINE_WORK`          | the flow's work folder (WORK_HOME)                     |         |
| `BASELINE_VARIANT`       | the flow variant that receives the result              |         |
| `BASELINE_ODB`           | the routed start (6_final.odb)                         |         |
| `BASELINE_SDC`           | its constraints (6_final.sdc)                          |         |
| `BASELINE_REGIONS`       | region list, one `x0 y0 x1 y1` in um a line            |         |
| `BASELINE_VOLTAGE`       | signoff's ir `NET.voltage.csv` files                   |         |
| `BASELINE_DROP_PCT`      | drop limit in percent of the supply                    | 5       |
| `BASELINE_SUPPLY_V`      | supply voltage of the power nets                       | 1.2     |
| `BASELINE_TM1_PITCH`     | TopMetal1 strap pitch in um, also the region growth    | 25.2    |
| `BASELINE_TM1_WIDTH`     | TopMetal1 strap width in um                            | 2.2     |
| `BASELINE_TM2_PITCH`     | TopMetal2 strap pitch in um                            | 25.2    |
| `BASELINE_TM2_WIDTH`     | TopMetal2 strap width in um                            | 2.2     |
| `BASELINE_STACK_COLUMNS` | via columns of a stack from Metal1 to TopMetal1        | 3       |
| `BASELINE_STACKS`        | stacks dropped beside `clock` nets, any net (`clear`) or none (`all`) | clock |
| `BASELINE_STACK_SLACK`   | also keep nets with less setup slack, in ns            |         |
| `BASELINE_PATCH_REACH`   | growth of signal via pads for their patches, in um     | 0.45    |
| `BASELINE_REPAIR_DESIGN` | 1 to run repair_design in the repair round             | 0       |
| `BASELINE_CORES`         | the flow's NUM_CORES                                   | 2       |
| `BASELINE_MODES`         | modes that get a setup round after the ECO route       |         |
| `BASELINE_MODE_SDC`      | the SDC that signoff reads, with its mode from `SIGNOFF_MODE` |  |
| `BASELINE_ROUND_MARGIN`  | setup margin of those rounds, in ns                    | 0.02    |
| `BASELINE_SLOW_CAP`      | capacitance scale of the slow corner, as in signoff     | 1.12    |

The strap pitch is a third of the platform grid's 75.6 um. With
`BASELINE_STACK_SLACK`, the start's 6_final.spef beside `BASELINE_ODB` is read
for the slack of each crowded net's driver. A TopMetal2 pitch of 0 leaves the
TopMetal2 straps out.

## 3 Method

**3.1 Regions.** With voltage files, every instance pin whose drop exceeds the
limit contributes its instance's box. Boxes and listed regions are grown by
one TopMetal1 pitch, clipped to the core and merged wherever they touch. The
regions are written to `baseline_regions.txt` in the variant's results.

**3.2 Straps.** pdngen has no area option for a strap, so each region becomes
a floorplan region with a voltage domain of its own, and the domain's grid is
built inside the region only. The grid has TopMetal1 and TopMetal2 straps and
the connections Metal1 to TopMetal1 (the platform grid's stack), Metal5 to
TopMetal1 (the SRAM straps) and TopMetal1 to TopMetal2. The existing grid is
declared as an existing grid, so the new straps join its straps. The floorplan
regions are removed once the grid is built. No strap is laid on a signal
layer.

**3.3 Stacks.** A stack from Metal1 to TopMetal1 is limited to three via
columns. The full stack under a 2.2 um strap has five columns and pads of 1.84
to 1.93 um on Metal2 to Metal5, and it crowds a third more signal nets. Two
columns would leave a Metal3 pad of 0.7 by 0.2 um (0.14 um2), under the kit's
minimum area of 0.144 um2, at every stack. Three columns leave pads of about
1.0 by 0.29 um on Metal2 and Metal4 and 1.1 by 0.2 um on Metal3 and Metal5.
A stack whose pads or cuts come within spacing of a clock wire or via is
removed whole, because a rerouted clock net moves the latency of every
register behind it. Signal via pads count with the reach of a min-area patch
(0.45 um), which the wire path iterator does not show. With
`BASELINE_STACKS=clear` every signal net is kept that way, and with
`BASELINE_STACK_SLACK` every net whose driver has less setup slack at the
start. On the full packet buffer the first left 44 of 1,024 stacks and the
second, at 0.6 ns, 711, and neither met the 1% share (Full packet buffer: the
owner's baseline at a 1% share, section 3).

**3.4 Repair round.** Metal fill that reaches into a region is removed before
the straps are built and that area is filled again at the end. Every signal
net with a wire or via within spacing of a new supply shape is listed in
`baseline_touched_nets.txt`. The strapped block is extracted with the flow's
RCX rules. Fillers are removed, and repair_timing runs with the flow's
margins between `global_route -start_incremental` and `-end_incremental`.
repair_design is left out by default. On the routed block it sizes from
wire-load estimates (EST-0027) and found 7 slew and 2 capacitance misses in
the full packet buffer's start, which signoff does not see, and its
sg13g2_buf_1 repeaters in front of two SRAM inputs then broke the SRAM pins'
slew limit in signoff. Cells that repair left unchanged are locked while
detailed_placement legalizes the new and resized ones. The touched nets and
every net whose pins changed or moved lose their wires and are routed again
by the flow's detailed-route arguments. If the router stops with DRT-1231 on
a pin without an access point, that pin's net loses its wires too and the
route is run again, at most three times. Antenna repair follows the flow's
route step, then fillers, metal fill in the edited areas and global_connect.
The run stops with an error if a net is left unrouted or if any signal wire
or via overlaps supply metal in the regions.

**3.5 Setup rounds.** The flow's timing with both corners loaded reads about
0.38 ns more setup slack at the slow corner than signoff, because a generated
clock's latency mixes the corners, so the stock repair round leaves the
misses that signoff reads. With `BASELINE_MODES`, each listed mode then gets
one more round on the rerouted block: a session of its own extracts it
(`extract.tcl`, which writes `baseline_round.spef`), and `repair.tcl` loads
the slow corner alone with `BASELINE_MODE_SDC` in that mode and the
capacitance scaled by `BASELINE_SLOW_CAP`, which is how signoff times it, and
runs repair_timing for setup with `BASELINE_ROUND_MARGIN`. Cells that repair
leaves unchanged are locked as in the first round, the changed nets are
routed again, and fillers follow. Metal fill is left as the first round laid
it, which holds only for a block whose routed area has none.

## 4 Checking a judged result

`compare.tcl` reads signoff's `sta.tsv` of every mode and corner of a judged
start and a judged result, and prints setup and hold WNS, TNS and failing
endpoints of both, with the endpoints that fail in the result only. The
tables are read under the judge's mode folder given as the third argument,
which is `full` by default. The packet parser is judged in mode `func` alone,
so `fullsize-baseline` passes the first of the block's modes. Rows of the
checks `output setup`, `output hold`, `recovery` and `removal` are not read.

    tclsh scripts/baseline/compare.tcl build/fullsize/floorplan/start RESULT_JUDGE
    tclsh scripts/baseline/compare.tcl build/fullsize2/parser/floorplan/start RESULT_JUDGE func

It exits with 0 when every endpoint that fails in the result also fails in
the start, with 1 on a new failing endpoint, and with 2 when a table is
missing or empty or holds an unparsed slack row (a `nan` or `inf` slack
included). Against the old baseline's judged result it exits with 1 (253 and
246 new setup misses), against the start itself with 0, and with 2 for a
folder without tables. `tests/scripts/test_compare.sh` runs it on small
judged folders built from the tables in `tests/cases/compare`, and
`COMPARE_TCL` points the test at another copy of the script.

The overlap check of the repair round (`region_shorts` in `shapes.tcl`) found
31 signal nets on gcd's strapped database with five-column stacks before any
reroute, and none on the smoke run's result.

## 5 Results on gcd

The smoke run `make baseline-gcd` on the stock flow's gcd example for
ihp-sg13g2 uses a made-up region (60 60 100 100). Its figures are given in
section 7 of the run record "Full packet buffer: the owner's baseline at a 1%
share". Multi-corner repair and regions over SRAMs are exercised only on the
full packet buffer.
