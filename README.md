# badalona-pdn

pgstrap adds power-grid metal to routed IHP SG13G2 blocks. A Rust engine solves
the static drop and the branch currents of VDD and VSS in every mode, and adds
straps and via stacks in free tracks and via sites, worst first, until the
block meets its drop limit and the kit's current limits, or until no legal
metal is left. A thin Tcl layer inside openroad exports the routed block and
applies the engine's change list. The repository also holds the packet buffer,
the test block on which the first release is judged.

## Layout

| Path | Contents |
|---|---|
| `crates/pgstrap` | engine: readers of openroad's grid network, grid, solver, checks, edit selection, change list and report |
| `crates/pgcheck` | current-density check of signoff's per-segment currents against the kit's limits |
| `tcl/` | Tcl layer: `pgstrap::write_network`, `pgstrap::export`, `pgstrap::apply`, `pgstrap::write_slacks`, `pgstrap::write_timing`, `pgstrap::guard` |
| `scripts/` | run script of a whole pgstrap run, judge script, timing agreement and open-spot checks, baseline scripts, release stage timer and summary |
| `blocks/packet_buffer` | RTL, testbench and flow of the packet buffer |
| `designs/`, `signoff/` | design descriptions and judge configurations |
| `doc/` | user guide, specification, packet buffer datasheets, review record |
| `tests/` | engine cases, Tcl tests, constraint tests, planted faults |
| `runs/` | records of the runs that decided something |

The user guide (`doc/user_guide.rst`) tells a block owner how to prepare the
inputs, run the tool, read its report and judge the result.

## Test

```
make test
```

`make test` builds the engine and the current-density check and runs their
unit and case tests, the Tcl tests in openroad, the early constraint check,
the reduced packet buffer end to end (stock flow, start judged, pgstrap,
result judged) and the planted faults. `.ci/run` installs what is missing and
runs the groups of `make test` in five lanes side by side, with the products
that several groups share built once.

Full-size runs are outside CI. The release run builds everything from a
clean build folder in one target and writes its stage times, picture and
figures to `build/fullsize/release`:

```
make release                      # both starts, pgstrap at 1% and 0.6%, no-edit reruns, baseline, decks
make fullsize                     # both starts, pgstrap, no-edit rerun, baseline
make fullsize FULL_SHARE=1        # the same with a drop share of 1% of VDD
make fullsize-pgstrap/floorplan FULL_SHARE=1 FULL_SUFFIX=-tryN   # one tool run kept beside the others
make fullsize-decks/floorplan     # density, the kit's extra rules and equivalence of a layout
```

## Frozen sources

The full packet buffer's starts recorded in `runs/fullsize_starts.md` were
built from the sources and settings of commit c767e94 (`blocks/packet_buffer/rtl`,
`blocks/packet_buffer/flow`, `designs/packet_buffer*.json`). These are frozen
for the tool's runs. Commit 68ad3dd raised the flow's setup margin to 1.0 ns
after those figures were taken, and commit 586c6e7 set it back to 0.2 ns, so
the flow settings are again those of c767e94. No start was built with the
1.0 ns margin. Every start below was rebuilt from those sources with the
figures of its first build.

## Status

Release 1.0 is commit 2ef0962, whose CI passed every group (run 9 of
`runs/ci_time.md`). Its full-size figures come from the release run, `make
release` from a clean checkout of commit 83af4e4 (`runs/release_1_0.md`). The
commits between the two change the baseline's default to the setup rounds
of attempt 3, whose figures come from a run of its own on the same start, the
order of CI's `test-block`, two refusals of `pgstrap::write_network`, and the
reason given to hot spots that a withdraw-only round leaves open. None of
them changes an edit of the tool at the 1% share, where no round only
withdraws. After release 1.0, commit b81eb5f narrows the record of hot spots
without a site in reselection rounds, commit 54d0f2f keeps new wires off
the block's supply pins, and commit be85ee7 keeps the vias of one group at
the cut spacing. The tool's change list on the floorplan start at the 1%
share is byte for byte the release run's at 4eb22b8 and at 54d0f2f, and at
both every judged figure equals the release run's, DRC and LVS included.
At be85ee7 the change list is again the release run's byte for byte, with
every judged figure equal and DRC and LVS passing. The second
reach run is recorded in `runs/fullsize_floorplan_share06_try2.md`.

The bars and their state are given in the table below, with the record and
commit that gave each figure. The drop and current bars are the
specification's (5% of VDD and the kit's current limits). All three starts
meet the 5% bar at their start with a wide margin. The share rows therefore
judge the block as a lower level of a hierarchy, with a part of the drop
budget that each start fails (packet buffer physical datasheet, section 10).

| Bar | Reduced block (CI), 0.5% share | Full block, platform start, 1% share | Full block, floorplan start, 1% share |
|---|---|---|---|
| Drop below 5% of VDD, both nets, both modes | met at the start: 0.74% | met at the start: 0.82% (release run) | met at the start: 1.07% (release run) |
| No current-density violation on grid straps and vias | met: 0 at the start and after the tool | met: 0, worst 0.76 of the limit (release run) | met: 0 at the start and after the tool, worst 0.79 of the limit after it (release run) |
| Drop below the share | met outside two rails that the probe shows unfixable: VDD 8.87 to 8.58 mV in mode full, VSS 5.63 mV (CI run 9 at 2ef0962) | met at the start (0.820%), empty change list (release run) | met: VDD 0.986%, VSS 0.985% in mode full, 0.875% and 0.875% in mode half, from 1.068% and 1.013% (release run) |
| No new setup or hold violation, WNS and TNS within noise | met: the start's 7 endpoints short by 15 ps, unchanged | met: WNS, TNS and failing endpoints the start's, no-edit noise 0 (release run) | met: WNS, TNS and failing endpoints the start's, no-edit noise 0 (release run) |
| No new DRC or LVS error | not judged in CI (decks left out for time); met on the 0.5% run of `runs/reduced_block_share.md` | met: DRC 0, LVS pass (release run) | met: DRC 0 with the kit's main and extra rules, LVS pass, no new density or extra-rule marker (release run) |
| Frozen netlist, placement, pins and outline; logic equivalence | met | no change | met: 0 changes, signoff's `equiv` passes (release run) |
| Engine drop against signoff's | within 1.6% on both nets and modes (`runs/correlation_network.md`) | VDD 1.9 to 2.0% below signoff, VSS equal to signoff (`runs/correlation_network.md`) | within 1.6% on both nets and modes, worst node within 7.2 um of signoff's worst instance (`runs/correlation_network.md`) |
| Guard timing against signoff's | checked in every CI run (`scripts/timing_agreement.tcl`) | all 8 mode, corner and check sets agree (release run) | all 8 sets agree (release run) |
| Tool run time, export to guarded result | 149 s on 15 cores (CI run 9) | 254 s, empty change list (release run) | 1,053 s on 6 cores at a load of 25 to 29 (release run) |
| CI within twenty minutes | met: 984 s on a quiet machine (landing check of 4465362, `runs/ci_time.md`) | | |
| Owner's baseline, judged as the tool | | not run: no failing region | attempt 3 (e944adb) meets every bar, adding 437 cells (`runs/fullsize_baseline.md`) |
| Reach run at a 0.6% share | | | not met, as expected: ends at the start after seven rounds, because the last metal (136 groups, engine 10.72 mV on VDD) still moved setup TNS by 0.1 and 2.3 ps; without timing rules the probe reaches 0.69% on VDD; 6,932 s (second reach run, b81eb5f) |

The release run reproduced the eighth try's change list on the floorplan
start exactly, and every start figure. The tries on the floorplan start are
recorded in `runs/fullsize_floorplan_share1_network.md`, the reach runs in
`runs/fullsize_floorplan_share06.md` and `runs/fullsize_floorplan_share06_try2.md`,
the engine's correlation with signoff
in `runs/correlation_network.md`, the baseline's attempts in
`runs/fullsize_baseline.md`, and CI's time in `runs/ci_time.md`.

## Known issues

- The release run was made at 83af4e4, before the baseline's setup rounds,
  so its baseline stage reproduced attempt 2 (111 and 387 new setup misses,
  DRC 0, LVS pass). The baseline figure of the status table is attempt 3's,
  from a run of its own on a start with an equal `6_final.def`.
- The starts meet the 5% drop bar and the current limits with a wide margin,
  because a grid fed from two pad pairs through its ring carries a block of
  this power easily. The tool is therefore exercised at a drop share of a
  hierarchy (0.5% or 1% of VDD), where the starts fail.
- With the timing noise at 0, the floorplan start at a 1% share needs four
  selection rounds: the first three rounds' metal met the engine's aim but
  slowed endpoints by fractions of a picosecond to 3 ps, and the fifth to
  seventh tries, with fewer reselection rounds, ended at 1.01% on both nets
  (`runs/fullsize_floorplan_share1_network.md`). The margin of the eighth try
  under the share is 1.4% of it.
- The reach run at a 0.6% share ends at the start. In the second reach run
  (b81eb5f) every round with new metal moved the setup TNS of the start's
  failing paths. The last such round (136 groups, 310,339 um², engine 10.72
  mV on VDD and 10.17 mV on VSS) was 0.1 ps from the start in mode full and
  2.3 ps in mode half with no new failing endpoint, the withdraw-only round
  found no group near the 999 blamed nets, and the run applied the empty
  list. Which groups cause the last 2.3 ps was not found. Without timing
  rules the probe reaches 0.69% on VDD and leaves three hot spots open for
  `stack_blocked`. The run took 6,932 s, over the 40-minute bar of a tool
  run, with the re-search of rounds 2 to 4 about half of it
  (`runs/fullsize_floorplan_share06_try2.md`).
- Signoff judged the second reach run's round 6, the last layout with new
  metal, at 12.9 mV on VSS, worse than the start's 12.2 mV, because one
  strap lay over the block's VSS pin, where signoff feeds the net. Without
  that strap signoff reads 10.7 mV. The same layout failed DRC on 23
  TopVia2 spacing markers between two via arrays of one group. Commits
  54d0f2f and be85ee7 keep new wires off the supply pins and the vias of a
  group apart, and the reach run was not repeated with them. The 1% runs
  had neither fault.
- The reduced block's rail above its SRAM at y = 461.16 um is fed only from
  the ring at its two ends, and no legal stack site reaches it. The probe
  without timing rules leaves it open for stack_blocked (signal wires on
  Metal2 and Metal4), and a short stretch of rail at y = 408.24 um, x = 72 to
  141 um, likewise. CI accepts signoff's VDD drop of up to 8.58 mV (0.72%)
  there, which is 80 instances of mode full and 55 of mode half, all on those
  two rails, and more than the few listed cases that the drop bar allows.
  Every other instance meets the 0.5% share.
- The engine reads 1.1 to 1.6% less drop than signoff, because the export
  feeds each net at its block pins where signoff feeds it at the source boxes
  of its configuration. The engine aims at 97% of the share to cover it.
- CI's time depends on the load of the machine. On a quiet machine the
  landing check of 4465362 passed in 984 s, within the twenty-minute aim;
  run 9 at 2ef0962 took 1,554 s at a load of 18 to 21, with the reduced
  block's flow 1,208 s of it (`runs/ci_time.md`). Only two whole runs on a
  quiet machine are on record (1,241 s at 06682a3, before the start's
  judging moved beside the tool, and 984 s), and neither kept its group
  times.
- The owner's baseline needed three attempts. The old baseline (cc08be0)
  met the share but left 34,349 DRC and 9,705 router violations, all
  minimum-area patches that its extraction had dropped from the signal
  wires. Attempts 1 and 2 (scripts of 4c4bdf8) route clean and meet the share
  but add 50 and 341, or 111 and 387, failing setup endpoints in modes full
  and half, because the flow's two-corner timing hides them from its repair
  round. Attempt 3 (e944adb) adds a setup round of each mode after the ECO
  route, timed as signoff times it, and meets every bar: 0.982% and 0.946%
  in mode full, no failing setup endpoint in either mode (173 and 237 at the
  start), DRC 0, LVS pass, current density 0. It adds 437 cells and resizes
  28, where the tool changes none, and it reads the start's clock pin over
  the typical-corner slew limit at 200.9 ps against 188.2 ps
  (`runs/fullsize_baseline.md`). Its density and extra-rule deck adds no
  marker to the start's, and signoff's `equiv` passes on it.
- No layout has metal fill, so every start and result breaks the kit's
  twelve minimum-density rules. The density bar is held rule by rule against
  the start, and the tool's result adds no marker there, but the block's
  density is not signed off (`runs/fullsize_decks.md`).
- signoff's drc leaves the kit's extra rules, which hold the minimum-area
  rules, out of a `--release` run of a block over 10,000 cells, whatever
  `[decks] extra_rules` says, and measures density only with `[decks]
  density = true`. The full block is therefore judged without `--release` and
  with density by `make fullsize-decks-all/floorplan FULL_SHARE=1`. No deck had
  to be called outside signoff.
- Two edit groups can place the same via at one point, which openroad counts
  as two cuts (at most 0.064 mV on the third try's result). The engine does
  not merge them.
- The timing bars are held with the measured no-edit noise, which is 0 ns on
  the full block because the export, apply and judging are repeatable to the
  last digit. Any metal that moves an endpoint of the start by a femtosecond
  across zero, or the TNS of a mode by any amount, is withdrawn.
- The rule that keeps new wires off cells whose pin access the placer
  reserves follows the detailed placer's placement check as read from its
  source. Via enclosures are left out of the rule.
- Planted faults F02 (block pins left out of the engine's geometry index) and
  F04 (a larger hold uncertainty in the SDC) were not caught by the first
  checks. An engine case with a block pin across the only strap track and a
  test that holds every clock figure of the SDC to the datasheet now catch
  them.
- The reduced block has 5,744 synthesized cells against an aim of about
  5,000, because the FIFOs and engines that both sizes share take about 3,500.
- Placed cells of the full block came to 34,756 and 34,872 against a planned
  30,000, because hold repair added about 3,000 buffers, which leaves little
  room under 35,000 for a netlist drop that adds queues.
- The flow repairs mode full only. With both corners in one session the
  divided clock takes the slow corner's latency at the fast corner, and hold
  repair of mode half chased misses that no single corner shows. Mode half is
  judged by signoff.
- The scheduler-to-core paths of mode half have two clk_core cycles by design,
  but they are timed as single-cycle paths, since no assertion proves the
  multicycle.
- pgcheck judges via arrays on their summed current and leaves out branches
  that lie only on cell-pin metal (crates/pgcheck/README.md).
- signoff's `frozen` check reports an error on the no-edit reruns and on the
  platform start's result ("frozen.start is the final layout itself"),
  because their databases hold the start's layout unchanged. Their timing and
  drop were read from the other checks.
- Both full starts miss setup at the slow corner (WNS -0.75 and -0.18 ns in
  mode full), which belongs to the stock flow's result. The tool is held to
  no new violation against it.
