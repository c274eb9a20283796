# Packet buffer: port reset release order, the scheduler boundary in mode half, and the hold cells of the repair rounds

This record follows `runs/fullsize2_phase.md`, whose starts of 8d66ffd left
the 68-queue drop with setup misses on both grids. It covers commits 967d14b
to 805694d, and the repair rounds of the first release's floorplan start at
980f8b8 (section 9).

## 1 Port reset release order

Cause. `rst_port_n` reached the port side through two synchronizers on
`clk_port`: `u_port_reset`, which gates the four port pins, and
`u_port_clear`, which took `rst_port_n` itself as data and released the write
sides of `u_ingress_fifo` and `u_config_fifo` and `cfg_read_waiting`. The
constraints bound `rst_port_n` to its synchronizers with no hold check, so its
rise can reach the two on either side of a `clk_port` edge, and two first
stages that sample one changing input can also resolve apart. When
`u_port_clear` left reset first, the FIFOs ran for one edge with the pins
still held, and their write enables (`in_valid` with the FIFO's room, and
`cfg_valid`) stored a word and a read that the port never accepted. The port
then accepted the same word and read again.

Fix (967d14b). `u_port_clear` takes the pins' reset `port_rst_n` as data, so
the port logic leaves a port reset two `clk_port` edges after the pins,
whatever the skew. On entry the pins still close at once and the logic on the
second edge after. The port reset check listed the new first stage, which
samples a register that `rst_port_n` clears at once; e6543b4 reports a
two-flop synchronizer fed straight from such a register apart and keeps
listing five near-misses (`tests/rtl/README.md`).

## 2 Scheduler boundary in mode half

Cause. In mode half the core side acts on the scheduler's `dequeue_request`,
`dequeue_queue`, `read_done` and `read_value` only at the end of a cycle with
phase high, so these paths have two `clk_core` periods (functional datasheet,
section 6.2), but the constraints gave them one. On the starts of 8d66ffd
they were the worst paths of mode half: −0.095 ns on the drop's platform
start (`dequeue_request` to `u_queue_manager.head_length[402]`) and −0.806 ns
on the first release's floorplan start.

Fix (967d14b). The constraints give those paths two periods for setup in mode
half, with the hold check on the launching edge. The bench's phase check
(section 4) replaces the four signals at the core side by random values in
every cycle with phase low. Timed again at the slow corner with the new
constraints, the drop starts of 8d66ffd read in mode half:

| Start of 8d66ffd, mode half | Before     | With the multicycle paths |
|-----------------------------|------------|---------------------------|
| Drop, floorplan grid        | −0.011 ns  | +0.25 ns                  |
| Drop, platform grid         | −0.095 ns  | +0.45 ns                  |

## 3 Hold cells of the repair rounds

Cause. On the drop's floorplan start of 8d66ffd the mode-full miss
(−0.083 ns, 43 endpoints) ran from the configuration answer flag
`u_config.answered` into the scheduler's deficit registers. Its path carried
two `sg13g2_dlygate4sd3_1` cells, `hold17408` and `hold17409`, which the hold
round of mode half at the fast corner had added (they are absent from
`5_4_round1_hold_full.odb` and present in `5_4_round2_hold_half.odb`). In mode
half the scheduler's clock reaches its registers about 0.3 ns after
`clk_core`'s at the fast corner, so the configuration answer's paths into the
scheduler need hold delay there, while the same paths have one period in mode
full. The two cells add 0.25 ns at the fast corner and 0.68 + 0.64 ns at the
slow one:

```
     1    3.9789    0.0636    0.6791    3.5640 v hold17408/X (sg13g2_dlygate4sd3_1)
     1    4.4490    0.0647    0.6432    4.3401 ^ hold17409/X (sg13g2_dlygate4sd3_1)
                                       -0.0829   slack (VIOLATED)
```

On the final layout the hold slack of that flag's paths into the scheduler is
+0.27 ns in mode half at the fast corner, so the cells overshoot by about the
delay of one of them. The round works at the fast corner alone and cannot see
the slow corner's setup, and the setup rounds after it size cells only. At
global routing, before the rounds, the same flag's path into `deficit[303]`
had +1.18 ns at the slow corner.

Fix (967d14b). The hold rounds of the packet buffer add `sg13g2_dlygate4sd1_1`
cells (0.08 ns at the fast corner, 0.18 ns at the slow one) and may not use the
longer delay gates (`ROUND_HOLD_CELL`, `ROUND_HOLD_DONT_USE`). The packet
parser's rounds are unchanged.

## 4 Bench checks inside the design

signoff's bench may hold at most twelve runs and may not reach inside `dut`,
and gatesim runs the same bench on netlists that keep no instance names, so
both new checks are built on signoff's bench command line by
`blocks/packet_buffer/tb/faults.sh`, and `make test-bench-inside` runs them in
CI on the reduced top.

- `+test=reset_skew` (both modes) forces the input of `u_port_reset` low
  until just after the first `clk_port` edge that follows each rise of
  `rst_port_n`, with a one-word packet and a configuration read offered
  through every release, 72 port resets at six clock ratios. On the RTL of
  f066517 it fails on the full, reduced and drop tops:

  ```
  ERROR at 368.4 ns: cfg_rvalid without a read
  ERROR at 514.0 ns: packet 7 of queue 21 sent twice
  ```

  On the RTL of 967d14b it passes on all three tops, seeds 1 to 30 in both
  modes (60 of 60 on each top).
- `+phase_check` (`pb_phase_check.sv`, bound into `packet_buffer`) forces
  random values onto the scheduler's outputs at the core side in every cycle
  with phase low, in the four runs of mode half. It passes on all three tops.
  Forcing `scheduler_read_value` in every such cycle failed the reads of the
  scheduler's registers, because the response FIFO takes it one cycle after
  the answer, at the end of a cycle with phase low. It changes only on the
  scheduler edge that raises `read_done`, two cycles before the answer, so
  the check forces it in the cycle after each change, which is the cycle the
  multicycle path gives it, and the functional datasheet's section 6.2 says so.
- `faults.sh small` caught 21 of 21 planted faults (26 minutes on three cores
  beside the release run). The new faults `dequeue_phase`, `answer_phase` and
  `answer_early` are caught only by the phase check runs, `port_clear_raw`
  (`u_port_clear` fed from `rst_port_n` again) only by the `reset_skew` runs,
  and `reset_release`, which passed every run before, by the `reset_skew` runs.

## 5 Runs

`make release RELEASE_BLOCKS=packet_buffer` ran from a fresh clone of 967d14b
with an empty build folder, 07:02 to 11:29 UTC, beside the bench work
above. The first release's platform start, which the release target does not
build, was built and judged in the same clone by `make fullsize-start/platform
FULL_RELEASE=1 FULL_SIZE=full` on three cores. Every figure below was judged
by `scripts/judge.sh` (signoff 1.6d with DRC and LVS, and `pgcheck em`).
Drops are signoff's worst instance of each net in mode full, as VDD / VSS,
and setup slacks are at the slow corner, as mode full / mode half.

| Start | Cells | Drop | Setup, ns | Hold, worst, ns | EM, DRC, LVS |
|---|---|---|---|---|---|
| Pre-drop, floorplan grid | 33,114 | 1.027% / 1.046% | +0.057 / +0.057 | +0.010 | 0, 0, pass |
| Drop, floorplan grid | 34,717 | 1.150% / 1.107% | −0.041 / −0.041 (7 endpoints) | −0.055 (mode half, slow corner, 9 endpoints) | 0, 0, pass |
| Drop, platform grid | 34,681 | 0.936% / 0.855% | −0.040 / −0.040 (3 endpoints) | −0.005 (mode half, slow corner, 1 endpoint) | 0, 0, pass |
| First release, floorplan grid | 33,611 | 1.057% / 1.009% | −0.242 (216 endpoints) / −0.063 (1) | +0.106 | 0, 0, pass |
| First release, platform grid | 33,802 | 0.829% / 0.780% | −0.688 (55) / −0.688 (5) | +0.092 | 0, 0, pass; one SRAM data pin 0.599 ns slew (limit 0.595) |

Against the figures of the first release's starts stated in the physical
datasheet's section 9 (−0.18 / −0.29 ns on the floorplan grid, −0.75 /
−1.03 ns on the platform grid), mode half is better on both grids and mode
full on the platform grid, and mode full on the floorplan grid is worse by
0.06 ns (`u_scheduler.current` to the scheduler's deficits). The flow of the
first release repairs mode full alone with its own margins and has no rounds
after routing. Section 6 traces the path.

The drop starts' rounds ended with setup misses of about 0.04 ns on
queue-manager paths in both modes (`u_queue_manager.state[0]` to
`head_length` and `head_cell`), after the two extra passes, and the rounds
read +0.03 to +0.06 ns before each ECO route:

```
== check 0: setup of mode full at the slow corner, worst -0.057080 ns, 9 failing
== check 2: setup of mode full at the slow corner, worst -0.041480 ns, 7 failing
== checks: setup:full:slow setup:half:slow still failing after 2 extra passes
```

The rounds time hold at the fast corner alone, and signoff found hold misses
of mode half at the slow corner (−0.055 ns on the floorplan grid, from
`u_config.quantum_queue` into the scheduler's quanta), where the scheduler's
clock lags `clk_core`'s by more. With `dlygate4sd3` cells these paths had
kept their slow-corner margin by the cells' overshoot. The first round of
mode full setup started at −0.48 ns on the floorplan grid, where 8d66ffd's
had started at −0.92 ns.

The tool's runs on these starts are given in the table below, as the
release folder's `summary.txt` lists them. Every result kept its
start's slacks and cells, added no current-density violation, DRC error or
LVS difference, and its decks compared with the start's gave no new marker.

| Run at 967d14b | Drop after, mode full | Groups | Bar |
|---|---|---|---|
| First release, floorplan grid, 1% | 0.983% / 0.974% | 14 | met |
| Pre-drop, 1% | 0.922% / 0.968% | 6 | met |
| Pre-drop, 0.6% | 0.624% / 0.629% | 49 | not met (`timing_keepout` on wires of `clk_core` and `mode_half`) |
| Drop, floorplan grid, 1% | 1.119% / 1.080% | 5 | not met (`withdraw_only`, `timing_keepout`) |
| Drop, floorplan grid, 0.6% | 1.030% / 0.995% | 62 | not met |
| Drop, platform grid, 0.6% | 0.936% / 0.855% (the start) | 0 | not met: no clean subset found |
| Drop, floorplan grid, first release's 1% list replayed | 1.084% / 1.072% | 10 | not met |
| Drop, floorplan grid, pre-drop 1% list replayed | 1.086% / 1.028% | 21 kept, 4 dropped | not met |

Both owner's baselines on the drop's floorplan start exited with 2, because
their check against the start's slacks failed. At 1% the baseline reached
0.994% / 0.956% with setup at −0.063 ns in both modes, 14 endpoints newly
failing on `u_queue_manager.head_cell` and `head_length`; at 0.6% it reached
0.812% / 0.775%, setup −0.048 ns with 11 endpoints newly failing, hold
−0.072 ns, and one current-density violation in mode full. The no-edit
reruns equal their starts on every set.

4e628f8 repairs and checks hold of mode half at the slow corner too and aims
the setup rounds at 0.12 ns, the most that an ECO route took here. The drop
starts' rounds were run again at 4e628f8 from their routed databases
(section 6).

## 6 Repair rounds of 4e628f8 and the release run

The drop's routed databases of the 967d14b release run were copied into a
fresh clone of 4e628f8, whose stage stamps kept every stage up to routing, and
`make FULL_START_READY=1 FULL_CORES=4 FULL_RELEASE=2 FULL_SIZE=drop
fullsize-start/GRID` ran the repair rounds, finishing and judging again
(10:01 to 11:30 UTC). The rounds, now five, end with the check of every set:

```
== round 3: hold of mode half at the slow corner (10:26:43)
== check 0: hold of mode full at the fast corner, worst 0.016943 ns, 0 failing
== check 0: setup of mode full at the slow corner, worst 0.049374 ns, 0 failing
== check 0: hold of mode half at the fast corner, worst 0.016943 ns, 0 failing
== check 0: hold of mode half at the slow corner, worst 0.044427 ns, 0 failing
== check 0: setup of mode half at the slow corner, worst 0.049374 ns, 0 failing
```

(floorplan grid; the platform grid's check read +0.021 ns of setup and
+0.019 ns of hold). Neither start needed an extra pass. The setup rounds aimed
at 0.12 ns before their ECO routes, and the checks after them read +0.049 and
+0.021 ns.

| Start, rounds of 4e628f8 | Cells | Drop | Setup, ns | Hold, worst, ns | EM, DRC, LVS |
|---|---|---|---|---|---|
| Drop, floorplan grid | 34,723 | 1.150% / 1.107% | +0.049 / +0.049 | +0.017 | 0, 0, pass |
| Drop, platform grid | 34,684 | 0.936% / 0.855% | +0.021 / +0.021 | +0.019 | 0, 0, pass |

Every check of signoff passes on both starts (placement, macros, grid,
routing, antenna, power, corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions, drc and lvs), with no current-density violation.

`make release RELEASE_BLOCKS=packet_buffer` then ran in that clone from
14:44 UTC, with the first release's floorplan start and the pre-drop start's
routed database copied in from the 967d14b run. The first release's settings
have no rounds, so that start's stages were all kept; the pre-drop start ran
its rounds and finishing again.

The pre-drop start's rounds left it at 33,114 cells, as at 967d14b; their
check read:

```
== check 0: setup of mode full at the slow corner, worst 0.136720 ns, 0 failing
== check 0: hold of mode half at the slow corner, worst 0.035424 ns, 0 failing
== check 0: setup of mode half at the slow corner, worst 0.193516 ns, 0 failing
```

Starts and tool runs of the release run, before and after (drop in mode
full as VDD / VSS, setup at the slow corner as mode full / mode half):

| Run | Drop before | Drop after | Groups | Setup before | Setup after | Bar |
|---|---|---|---|---|---|---|
| Pre-drop, 1% | 1.027% / 1.046% | 0.922% / 0.968% | 6 | +0.137 / +0.194 | +0.137 / +0.192 | met |
| Pre-drop, 0.6% | 1.027% / 1.046% | 0.624% / 0.629% | 49 | +0.137 / +0.194 | +0.130 / +0.186 | not met (`timing_keepout`) |
| Drop, floorplan grid, 1% | 1.150% / 1.107% | 0.821% / 0.895% | 16 | +0.049 / +0.049 | +0.048 / +0.048 | met |
| Drop, floorplan grid, 0.6% | 1.150% / 1.107% | 0.701% / 0.660% | 66 | +0.049 / +0.049 | +0.038 / +0.038 | not met (`timing_keepout`) |
| Drop, platform grid, 0.6% | 0.936% / 0.855% | 0.597% / 0.574% | 33 | +0.021 / +0.021 | +0.012 / +0.012 | met |
| First release, floorplan grid, 1% | 1.057% / 1.009% | 0.983% / 0.974% | 14 (6 withdrawn) | −0.242 / −0.063 | −0.242 / −0.063 | met |
| Drop, floorplan grid, first release's 1% list | 1.150% / 1.107% | 0.822% / 0.866% | 13 of 14 replayed, 14 new | +0.049 / +0.049 | +0.046 / +0.046 | met |
| Drop, floorplan grid, pre-drop start's 1% list | 1.150% / 1.107% | 0.947% / 0.907% | 6 of 6 replayed, 6 new | +0.049 / +0.049 | +0.046 / +0.046 | met |
| Owner's baseline, drop, floorplan grid, 1% | 1.150% / 1.107% | 0.994% / 0.956% | no cell added | +0.049 / +0.049 | −0.044 / −0.044 (35 endpoints new) | fails its check against the start |
| Owner's baseline, drop, floorplan grid, 0.6% | 1.150% / 1.107% | 0.811% / 0.775% | 2 cells added | +0.049 / +0.049 | +0.006 / +0.049 | not met; one current-density violation in mode full |

Every tool result kept its start's cells, added no current-density
violation, DRC error or LVS difference, and all eight of its guard's timing
sets agreed with signoff's. The no-edit reruns of the pre-drop start and both
drop starts read every slack of their starts to the last digit. The decks of
the starts and results, compared rule by rule:

```
compare-predrop-floorplan-1                 differing rules 0, equiv pass
compare-predrop-floorplan-0.6               differing rules 0, equiv pass
compare-drop-floorplan-1                    differing rules 0, equiv pass
compare-drop-floorplan-0.6                  differing rules 0, equiv pass
compare-drop-platform-0.6                   differing rules 0, equiv pass
compare-drop-floorplan-1-replay-first       differing rules 0, equiv pass
compare-drop-floorplan-1-replay-predrop     differing rules 0, equiv pass
compare-drop-floorplan-0.6-share0.6         differing rules 0, equiv pass (baseline)
decks_rules.tcl, drop 1% baseline (after)    differing rules 0, equiv pass (baseline)
```

Each of the three starts breaks the same twelve of the kit's density and
extra rules with 32 markers (no layout has fill), and no layout added one.
The release run ended at 17:30 UTC with `stages.failed`, because the 1%
baseline's check against the start's slacks failed and the target then
skips its decks.

The drop's open hot spots at 0.6% on the floorplan grid lie along wires of
`clk_core`, `clk_port` and `mode_half` on Metal3, which the tool keeps clear
of new metal; with no timing rule the probe reached 0.581% on the pre-drop
start's VDD and left its VSS at 0.614% for want of a stack site.

The first release's floorplan start misses setup in mode full by 0.06 ns
more than the start of release 1.0. Its worst path, from
`u_scheduler.current[0]` to `u_scheduler.deficit[4]` in `clk_sched_full`,
carries five `sg13g2_dlygate4sd3_1` cells (`hold17290` to `hold17294`) that
the first release's hold repair after the clock tree added, 3.5 ns of its
10.4 ns at the slow corner:

```
     1    5.9467    0.0722    0.6511    5.1241 v hold17290/X (sg13g2_dlygate4sd3_1)
     1    4.4092    0.0644    0.6500    5.8933 ^ hold17291/X (sg13g2_dlygate4sd3_1)
     1   26.7286    0.1730    0.8876    7.0554 v hold17292/X (sg13g2_dlygate4sd3_1)
     1    3.9998    0.0623    0.6335    7.8379 ^ hold17293/X (sg13g2_dlygate4sd3_1)
     1    3.2481    0.0604    0.6612    8.5960 v hold17294/X (sg13g2_dlygate4sd3_1)
                                       -0.2421   slack (VIOLATED)
```

On the judged layout the same five cells lie on hold paths from the queue
side into the deficits, which have +2.2 ns of hold at the fast corner in mode
full (`u_queue_manager.head_length[366]` to `u_scheduler.deficit[6]`, read
with signoff's own timing script of that start, its constraints and
extraction, and `report_checks -path_delay min -through hold17290/X`):

```
u_scheduler.deficit[6]$_DFFE_PN0P_/D (sg13g2_dfrbpq_1)    0.98    3.19    2.21 (MET)
```

So the cells overshoot by more than they add there. It resembles review row
RR-5, here in the first release's own flow, which repairs hold at both
corners in one session after the clock tree and has no rounds; with both
corners in one session the divided clock took the slow corner's latency at
the fast corner (README, known issues). What the repair saw when it added
them was not traced. A change to that repair would rebuild the first
release's starts from the clock tree, and none was made; section 9 gives
the repair rounds that met the start's timing instead.

## 7 Earlier settings and figures

The physical datasheet now states only the settings and figures of the
current RTL. The passages below were taken out of it and are kept here.

Hold margin of the first release's settings (datasheet section 7.1 and the
settings table of section 11.1, up to f066517): the hold margin was 0.15 ns up
to release 2.0. With the RTL of 619ba87 the reduced block's hold repair after
the clock tree then added 759 delay cells, since some paths into the
scheduler, whose registers the tree clocks up to 1.1 ns after the core's at the
fast corner, could not reach that margin and the repair went on adding cells
elsewhere. The legalizer moved cells up to 416 um to fit them, and global
routing ended congested. At 0.10 ns the same repair adds 153 cells
(`runs/fullsize2_phase.md`, section 2). The first release's starts had missed
setup at signoff's slow corner, and their hold repair at 0.15 ns had added
about 3,000 buffers.

Reduced block with the RTL of release 2.0 (datasheet section 8): judged by
signoff on the layout of the committed settings (layout, timing, crossings,
structure, size, equiv, rtl, drc and lvs, both modes).

| Figure                            | Release 2.0 RTL                    | RTL of 8d66ffd (CI of 7b68917) |
|-----------------------------------|------------------------------------|--------------------------------|
| Placed cells                      | 8,184 (5,895 at the floorplan)     | 7,556                          |
| Utilization (signoff, with SRAMs) | 77.1%                              | not read                       |
| Power, workload of mode full      | 14.6 mW                            | 14.4 mW                        |
| Static drop, worst net            | 8.9 mV (0.74% of VDD)              | 5.8 mV (0.49% of VDD)          |
| Setup slack, slow corner          | −0.015 ns, 7 endpoints, both modes | +0.743 ns full, +1.174 ns half |
| Hold slack, fast corner           | 0.135 ns                           | 0.080 ns                       |
| Clock skew, latency               | 0.31 ns, 3.13 ns                   | 0.25 ns, 2.79 ns               |
| Router violations                 | 0                                  | 0                              |

With the RTL of release 2.0 every check named passed but slack. The seven
endpoints that missed setup all lay behind the mode synchronizer's output
(`u_mode_sync.q`), a single-drive register that carried 107 fF and two hold
delay gates, whose path lost 0.2 ns between the flow's estimate at global
route and extraction.

Full block starts of the RTL of release 1.0 (datasheet section 9): platform
start 34,872 cells, 0.82% drop, setup −0.75 ns (948 endpoints) in mode full
and −1.03 ns (1,237) in mode half, recovery −0.35 ns; floorplan start 34,756
cells, 1.07% drop, setup −0.18 ns (173) and −0.29 ns (237). Their stages took
3,238 s and 3,183 s on six cores.

Cell counts of earlier RTL (datasheet section 11.2): the 68-queue drop placed
34,050 cells on the floorplan grid and 34,048 on the platform grid with the RTL
of release 2.0, 173 and 175 under the estimate, at 638.5 cells for each added
queue. With the RTL of 619ba87 the pre-drop start placed 31,865 cells, and
with that of 8d66ffd 32,912, and the drop 34,612 and 34,552.

## 8 Not run or not checked

- `make release RELEASE_BLOCKS=packet_buffer` was not run whole at the final
  commit, nor from an empty build folder at 4e628f8; section 6 says which
  databases were copied in. No input of a full-size stage, the tool or the
  judge changed after 4e628f8.
- The first release's platform start has no decks and no repair rounds;
  its tool run at 1% found the share met at the start (section 10).
- The first release's hold repair after the clock tree was not changed; its
  five `dlygate4sd3` cells stay on the worst path of mode full, which the
  repair rounds of 980f8b8 brought to +0.106 ns by sizing other cells
  (section 9).
- The packet parser was not built again; the mends do not touch it.
- The decks of the drop's 1% baseline were run after the release run, by
  `make fullsize-decks-baseline/floorplan FULL_RELEASE=2 FULL_SIZE=drop
  FULL_SHARE=1 FULL_SUFFIX=-share1` in the same clone, because the target
  skips the decks of a baseline whose check against the start fails.
- The `reset_skew` and phase check runs were made on the RTL of 967d14b; the
  later commits change no RTL.

## 9 Repair rounds on the first release's floorplan start (980f8b8)

Cause. The first release's settings repair setup last at global route, with
both corners loaded in one session, and have no repair after routing. With
the RTL of 967d14b the extracted floorplan start missed setup by 0.242 ns in
mode full (216 endpoints), 0.06 ns more than the start of release 1.0. The
worst path, `u_scheduler.current` to `u_scheduler.deficit[4]`, carries the
five `dlygate4sd3` cells of section 6. Section 6 traced the miss to those
cells; the run below shows that sizing six single-drive cells up, three of
them repair buffers, recovers more than the miss with the delay cells left
in place. Which wires those six cells drive, and how much longer they came
out than global routing had them, was not traced.

Fix. `scripts/run_flow.sh` takes `--rounds`, which gives a start of the
first release's settings the repair rounds of the second release
(`scripts/rounds`), and the packet buffer's flow wrapper gives it to the full
block's floorplan start alone. The rounds run with the first release's hold
margin of 0.10 ns, the `dlygate4sd1` hold cell and the 0.12 ns setup aim.
`--rounds` is not a make variable, so the stamps of the stages up to routing
stayed, and the hold repair after the clock tree was not changed.

Run. In the clone of section 6, checked out at 980f8b8, a script ran `make
FULL_RELEASE=1 FULL_SIZE=full fullsize-start/floorplan` (ten cores), then the
tool at 1%, the no-edit rerun, the start's decks, the result's decks, the
first release's new 1% list replayed onto the drop's floorplan start, and
that replay's decks, each with the make target that `make release` uses and
its time in `build/fullsize2/first_rounds/times.txt` (19:58 to 21:15
UTC on 2026-12-24). The stages up to routing were kept; the rounds took
613 s, finishing 125 s, and judging the rest of the 1,577 s:

```
== round 1: hold of mode full at the fast corner (19:58:07)
5_4_round1_hold_full: repair added 2 cells, resized 0 and removed 0; 4 nets to route
5_4_round4_setup_full: repair added 0 cells, resized 6 and removed 0; 17 nets to route
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.243 |     -119.9 |      -13.6 |    452 | u_scheduler.deficit\[4\]$_DFFE_PN0P_/D
    final |       0 |       6 |        0 |      0 |     2 |    +0.0% |    0.105 |     -119.6 |        0.0 |      1 | u_scheduler.deficit\[4\]$_DFFE_PN0P_/D
== check 0: hold of mode full at the fast corner, worst 0.104349 ns, 0 failing
== check 0: setup of mode full at the slow corner, worst 0.105681 ns, 0 failing
== check 0: hold of mode half at the slow corner, worst 0.225008 ns, 0 failing
== check 0: setup of mode half at the slow corner, worst 0.157579 ns, 0 failing
```

The setup round of mode full sized up `_25052_` (inv_1 to inv_2), `_25839_`
(and2_1 to and2_2), `_27636_` (nor2_1 to nor2_2) and the repair buffers
`place14736`, `place14741` and `place14440` (buf_1 to buf_2), and swapped
the pins of two cells; the hold round of mode full added `hold17332` and
`hold17333` (`dlygate4sd1`). The five `dlygate4sd3` cells `hold17290` to
`hold17294` are still there (read from both databases with odb). No extra
pass was needed. signoff's figures of the start:

```
setup/full/slow_1p08V_125C  0.10568 ns (at least 0), u_scheduler.current[1]$_DFFE_PN1P_/Q to u_scheduler.deficit[4]$_DFFE_PN0P_/D
drop/VDD  1.0572 % (at most 5), 12.7 mV at delaybuf_46_clk_core (804.72, 453.092)
drop/VSS  1.0085 % (at most 5), 12.1 mV at hold16545 (737.478, 450.027)
```

| First release's floorplan start | Cells | Drop | Setup, ns | Hold, worst, ns | EM, DRC, LVS |
|---|---|---|---|---|---|
| 967d14b, no rounds | 33,611 | 1.057% / 1.009% | −0.242 (216 endpoints) / −0.063 (1) | +0.106 | 0, 0, pass |
| 980f8b8, with rounds | 33,613 | 1.057% / 1.009% | +0.106 / +0.158 | +0.106 | 0, 0, pass |
| Release 1.0 (section 7) | 34,756 | 1.07% | −0.18 (173) / −0.29 (237) | | |

Every check of signoff passes on the start but the share, which it is built
to fail. The tool's runs on it and on the drop with its new list, before and
after (mode full, VDD / VSS; setup at the slow corner, mode full / mode half):

| Run | Drop before | Drop after | Groups | Setup before | Setup after | Bar |
|---|---|---|---|---|---|---|
| First release, floorplan grid, 1%, 967d14b start | 1.057% / 1.009% | 0.983% / 0.974% | 14 (6 withdrawn) | −0.242 / −0.063 | −0.242 / −0.063 | met |
| First release, floorplan grid, 1%, 980f8b8 start | 1.057% / 1.009% | 0.859% / 0.928% | 5, none withdrawn | +0.106 / +0.158 | +0.103 / +0.155 | met |
| Drop, floorplan grid, first release's 1% list of 967d14b | 1.150% / 1.107% | 0.822% / 0.866% | 13 of 14 replayed, 14 new | +0.049 / +0.049 | +0.046 / +0.046 | met |
| Drop, floorplan grid, first release's 1% list of 980f8b8 | 1.150% / 1.107% | 0.941% / 0.898% | 5 of 5 replayed, 3 new | +0.049 / +0.049 | +0.049 / +0.049 | met |

Both new results keep their start's cells, add no current-density violation
(`pgcheck em`, both modes), DRC error or LVS difference, and pass signoff's
frozen check; their guards' timing agrees with signoff's on all eight sets.
The tool took 142 s from export to guarded result on the first release's
start and 161 s on the replay, with the engine already built in that
clone. The start's no-edit rerun read every slack of the start (noise: WNS
0 ns, TNS 0 ns). The start's decks break the same twelve density and extra
rules with 32 markers as the second release's starts, and `equiv` passes
(5,165 registers, 1,040 macro inputs).

The decks of both new results were compared rule by rule with their
starts' (`make fullsize-decks-compare/floorplan`, which fails on a rule
whose markers rise). Both comparisons passed with the same twelve rules and
32 markers as their starts, and `equiv` passed on both results. Lines of
the first release's comparison:

```
rule                          start     result_decks_extra
M2Fil.h                           6                     6
M5.j                              1                     1
TM2.c                             1                     1
```

![First release's floorplan start with the rounds, at 1%, with the grid and the added straps](fullsize2_port_reset_first_share1.png)

What was not run: the first release's platform start has no rounds and
stays at −0.688 ns in both modes; the owner's baseline and the 0.6% reach
run on the first release's floorplan start came after, with `make release1`
(section 10); `make release` was not run whole at 980f8b8 or later. The comment of `config.mk`'s rounds section was
changed at 484b749 after these runs; it changes no setting, but that text
is part of the rounds stage's stamp, so in a build folder made before it the
rounds and finishing of every start with rounds run again.

## 10 The first release's set of runs on the mended starts (`make release1`, 2dc75bd)

`make release1 RELEASE_JOBS=6 FULL_CORES=4` ran in the same clone,
checked out at 2dc75bd, from 21:23 UTC, with the first release's platform
start of 967d14b copied into its build folder. Both starts were kept as
built and judged (the floorplan start with the rounds of section 9), and the
target made the tool's runs at 1% on both starts, the reach run at 0.6% and
the owner's baseline at 1% on the floorplan start, both no-edit reruns and
the decks of the floorplan start, its 1% result and its baseline
(`build/fullsize/release/times.txt`).

| Run | Drop before | Drop after | Groups | Setup before | Setup after | Bar |
|---|---|---|---|---|---|---|
| Platform start, 1% | 0.829% / 0.780% | 0.829% / 0.780% | none (the start meets 1%) | −0.688 / −0.688 | −0.688 / −0.688 | met at the start |
| Floorplan start, 1% | 1.057% / 1.009% | 0.859% / 0.928% | 5 | +0.106 / +0.158 | +0.103 / +0.155 | met |
| Floorplan start, reach 0.6% | 1.057% / 1.009% | 0.626% / 0.601% | 38 | +0.106 / +0.158 | +0.100 / +0.146 | not met (`timing_keepout`) |
| Owner's baseline, floorplan start, 1% | 1.057% / 1.009% | 0.992% / 0.970% | 1 cell added | +0.106 / +0.158 | +0.037 / +0.037 | met, with 0.069 / 0.121 ns of setup lost and no endpoint failing |

The 1% run on the floorplan start gave the figures of section 9 to the last
digit. The tool's results add no current-density violation, DRC error or
LVS difference; their guards' timing agrees with signoff's on all eight sets,
and both no-edit reruns read a noise of 0 (WNS and TNS). The platform start
meets 1% at its start, so its list is empty; signoff's frozen check reports
an error on such a result, as on the no-edit reruns, and its slack and
slew items fail as the start's do (−0.688 ns, `g_sram.u_data_4/A_DIN[5]` at
0.5989 ns against 0.5952).

The reach run leaves both nets above 0.6% in mode full: VDD where new metal
would cross wires of `clk_port` and `clk_core_regs` on Metal5, VSS beside
`clk_core` on Metal3 and clock nets on Metal5 (`timing_keepout`). Without the
timing rule the probe meets VSS and leaves VDD open for want of a stack site
through signal wires on Metal2 (`stack_blocked`):

```
SPOT VDD.full.1 VDD full drop 3760 4900 1585375 898520 12.506 7.312 6.984 open timing_keepout clknet_3_0_0_clk_port@Metal5 clknet_5_23_0_clk_core_regs@Metal5 clknet_5_25_0_clk_core_regs@Metal5
SPOT VDD.full.1 VDD full drop 3760 4900 1585375 898520 12.506 7.312 6.984 open stack_blocked _00021_@Metal2 _01110_@Metal2 _01424_@Metal2 ...
```

(the first line from the result's report, the second from the probe's).
The owner's baseline adds straps by `pdngen` (2,251 supply shapes) and
reroutes 429 nets:

```
baseline: pdngen added 2251 supply shapes
baseline: repair added 1 cells, resized 0 and removed 0; 429 nets to route, 427 of them beside the new metal
full/slow_1p08V_125C       setup       0.1057    0.0367      0.000      0.000       0       0     0
half/slow_1p08V_125C       setup       0.1576    0.0367      0.000      0.000       0       0     0
```

The decks of the floorplan start, its 1% result and its baseline break the
same twelve rules with 32 markers, compared rule by rule by
`scripts/decks_rules.tcl --start` (exit 0 on both), and `equiv` passes on
all three. The target ended at 22:38 UTC without a failed stage, and its
summary (`build/fullsize/release/summary.txt`) names no missing item.
