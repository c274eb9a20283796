# Engine test cases

These cases drive the `pgstrap` binary as a black box. Each folder holds the
DEF, sidecar, rules and change-list files of one case, and the tests in
`crates/pgstrap/tests` run them and compare the report and the change list with
figures worked out by hand. Run them with:

```
CARGO_TARGET_DIR=build/cargo-tests cargo test -p pgstrap -j 2 -- --test-threads=2
```

## 1 Technology

`tech/sg13g2_subset.lef` holds Metal1 to TopMetal2 and their cut layers with the
widths, pitches, spacing tables, sheet and cut resistances and current densities
of the IHP SG13G2 technology LEF, plus its generated via rules. `tech/pgload.lef`
holds one load cell of one site (0.48 by 3.78 um) with VDD and VSS pins on the
row edges, as on the kit's cells, and a signal pin A.

Every other file is written by `generate.py` and says so in its header, except
those of `network_macro_pin`, which are written by hand. After a change to the
script, run `python3 tests/cases/generate.py` and commit the script and its
output together.

## 2 Cases

The cases and their expected results are listed in the table below. Drops are
judged against 60 mV (5% of 1.2 V) unless a case sets another limit.

| Folder | Block | Expected |
|---|---|---|
| `rail_uniform` | 0.44 um Metal1 rail of 1171.2 um fed at both ends, 40 taps of 20 uA at the middle of each 29.28 um pitch | worst drop qRL²/8 = 35.93 mV exactly for taps at mid-pitch, end current 0.4 mA (ratio 0.909), half of both in mode half |
| `via_array` | Metal2 feed, 10 um of 2 um Metal2, Via1 array, 5 um of 2 um Metal1, one tap | drop I (20/cuts + 0.3375 + 0.515) ohm: 7.298 mV for 1x1 at 0.35 mA, 7.535 mV for 2x3 at 1.8 mA |
| `current_split` | Metal2 straps of 0.5 and 1.5 um, 400 um long, fed at the top, joined by 3x1 and 3x3 Via1 arrays to a 4 um rail with the tap between | currents split by branch conductance, narrow strap at ratio 0.99 and 1.01 of its 1 mA limit while the wide one stays under |
| `current_limits` | single Via1 cut, 2x1 Via1 array, 0.2 um Metal1 line | Via1 passes at 0.39 mA and fails at 0.41 mA per cut, the pair at 0.79 and 0.81 mA, Metal1 passes at 0.359 and 0.36 mA and fails at 0.365 mA, `EM_DERATE 0.5` halves the via limit |
| `strap_only` | four rows of 3030 um, 0.44 um rails fed only through stacks at a two-net ring, 3 uA per cell | shared rails drop about 78 mV, only a new strap with its stacks fixes them |
| `clock_keepout` | one row, only VDD fails, TopMetal1 blocked but for the track beside a clock (or low-slack) net and, in two variants, a far track | strap on the far track, or the spot open for `timing_keepout`; beside a net of 5 ns slack the near track is used |
| `replay` | change lists for `strap_only`, the same block with a Metal3 signal over one stack site, and a block with an unfed VDD piece | the blocked group is dropped whole, a floating group is dropped, the unfed input piece is an input error |
| `own_metal` | one row, VDD 98 mV and VSS 74 mV, one TopMetal1 track for both nets and a second one that only VDD can use | both spots fixed, VSS on the shared track |
| `open_reasons` | one row, only VSS fails (74 mV), one TopMetal1 window, crossed on Metal3 by q_tail at the VSS rail or lying in a dont-touch region | the spot open for `stack_blocked` with `q_tail@Metal3`, or for `dont_touch` |
| `block_pin` | the `open_reasons` block with its one TopMetal1 window free, and the signal block pin in_frame across the window's track at the VSS rail, 6 by 1 um on TopMetal1 or 3 by 0.6 um on Metal5, or no pin | without the pin a VSS strap on the track fixes the spot, with it the spot is open for `no_free_track` (TopMetal1) or `stack_blocked` with `in_frame@Metal5`, and no new shape comes within spacing of the pin |
| `supply_pins` | the `block_pin` block, TopMetal1 open at the middle track and, in one variant, 26 tracks off it, with the VSS pin VSS_south on TopMetal1 over the middle track from y 0 to 14 um, given a `FEED` or left out of the feeds | with the pin fed the strap takes the other track, or the spot is open with no VSS group when only the middle track is open, no new wire overlaps a `FEED` on its layer and the strap's TopVia2 pads lie inside the fed TopMetal2 bars; with the pin not fed the strap runs over it on the middle track |
| `cut_spacing` | the `block_pin` block with its one TopMetal1 window free and a 2.2 um VSS piece on TopMetal2 over the upper 1 um of the inner VSS bar across the window's track, where centred TopVia2 arrays on bar and piece would put cuts 0.72 um apart | the spot is fixed by a strap on the window's track with a TopVia2 into both VSS bars, and no two TopVia2 or TopVia1 cuts of one group lie closer than the layer's cut spacing (1.06 and 0.42 um) |
| `bad_inputs` | a small good block and one file per fault | status 1, a message naming the cause, no output file |
| `formats` | rules file setting the drop limit to 4% | `LIMIT drop 48` |
| `withdraw_overload` | one row, a 0.44 um VDD rail of 4000 um fed only at its ends and loaded with 0.672 mA near its middle, two fed TopMetal1 straps with single-cut stacks g1 and g2, a VSS stack g3 far off, q_grant on Metal3 0.495 um from g1 | each VDD cut carries about 0.29 mA with both stacks and 0.49 mA with g2 alone, so a withdraw-only round that keeps q_grant out drops g1 and g2, keeps g3 and leaves no current violation |
| `guard_keepout` | the `strap_only` block with q_head on Metal3 beside the upper stack of a middle VDD strap, q_m3 on Metal3 under a Metal4 strap and q_m2 on Metal2 under a TopMetal1 strap, with a change list for each and a second, far VSS strap | only the strap beside a kept-out net is dropped and new metal stays 1.05 um from it, the Metal4 strap is dropped in every replay, the TopMetal1 strap only in a withdraw-only round, a strap inside a `KEEPOUT` region is dropped |
| `keepout_window` | one row, only VDD fails (98 mV), TopMetal1 straps only and one TopMetal1 window, q_tail on Metal3 beside its stack site | with q_tail kept out the spot is open for `timing_keepout`, after a first run and after a replay |
| `rules_records` | rules for the `strap_only` block (`STRAP_LAYERS Metal4` with a hand-made Metal4 strap, `MAX_GROUPS 1`, a `KEEPOUT` region of 230 um around the middle track) | straps on Metal4 only and no `no_free_track`, at most one group with the other spot open for `iteration_limit`, no new shape in the region with both nets fixed |
| `timing_clearance` | the `clock_keepout` block, TopMetal1 open only at the middle track (and 20 tracks off in one variant), under it on Metal2, Metal4 or Metal5 a net of worst slack -0.25 ns (`q_late`), 0.25 ns (`q_ready`) or 0.05 ns (`q_near`), or the clock `clk_div` of -0.25 ns named only by `CLOCK_NET` | the strap takes the middle track over every `q_ready` and over the Metal2 and Metal4 nets, and over a Metal5 net of the other kinds the spot is open for `timing_keepout` with the net in the detail, or the strap moves to the far track |
| `spot_batches` | one row of separate 300 um VDD rails 499.2 um apart, each fed at its left end, loaded at its right end and given one TopMetal1 window, at a 2% limit (24 mV): 40 rails of 29.4 to 36.5 mV, or 32 blocked rails of 33.0 to 35.9 mV (no window, a dont-touch window, or `q_lane<k>` on Metal3 at the stack site) and one free rail of 27.5 mV | every spot fixed from its own window, or the free rail fixed and the 32 others open for `no_free_track`, `dont_touch` or `stack_blocked` |
| `dead_tiles` | the `spot_batches` rails at a 0.4% limit (4.8 mV): one rail of 0.30 mA with three windows two tracks apart, beside rails with no window, a dont-touch window or a stack site crossed by `q_lane0` on Metal3; and a block of two rails in two modes, rail A under an unfed TopMetal1 piece with TopMetal2 free only from y 19 to 25 um, rail B with one TopMetal1 window and a fed TopMetal2 bar above it but nothing below, at a 2% limit; and the three-window rail beside one rail with no window, with `q_credit` on Metal3 near that rail's feed, more than 250 um from both hot spots, named by `KEEPOUT_NET` or not | the three-window rail takes one stack per iteration and ends at about 4.6 mV while every siteless spot is skipped from iteration 2 on and ends open with its reason; rail A's TopMetal2 strap crosses rail B's window, and rail B is searched again in iteration 2 and fixed by a strap from that strap to the top bar, where alone it is open for `no_free_track`; with `q_credit` kept out, the rail with no window is searched die-wide in iteration 1 and still skipped from iteration 2 on, because the three straps land on TopMetal1 tracks that this search tried, about 480 um from its hot spot, and without the `KEEPOUT_NET` line it is skipped in the same way |
| `network` | one row from 18 to 420 um with u0, u1 and the macro m0 (`pgmacro.lef`, VDD! and VDDARRAY! at 220 and 320 um), and hand-made networks in openroad's format: VDD a 0.44 um rail fed through a Metal2 strap and a Via1 of 4 cuts at 20 um and held by a second source at 420 um, a BPinNode at m0's VDD! node and a fed TopMetal1 strap over 81.26 um; VSS a 1 um rail in two pieces joined by a 0.05 ohm link under u1's pin, fed through a Via1 of 2 cuts | drops of the tridiagonal ladder (VDD 9.7705 mV at 0.24 mA for m0), m0's current halved over its terminals, the rail end (0.471 mA against 0.44 mA) and the VSS via (0.42 mA per cut) as the only current spots at overload, 8.411 mV after the stack of `stack.changes` splits the rail resistor, a stack pad inside the TopMetal1 strap kept on replay beside the kept-out q_keep and one that leaves the strap dropped, and every fault of the network, terminal and NETWORK records an input error |
| `network_macro_pin` | a Metal5 macro pin 1 um wide under three TopMetal1 straps at 69.86, 92.66 and 138.26 um, each held at both ends, with one-cut TopVia1s under the left and middle straps only, so the network models the pin only between them; the macro draws 1 mA | a two-cut TopVia1 under the right strap, 45.6 um past the middle via, joins the pin through 0.103 x 45.6 / 1.0 = 4.697 ohm from the nearest node: 2.505 mV before, 1.8305 mV after within 0.2%, and neither the floating (2.505 mV) nor the zero-ohm (1.142 mV) answer |
| `withdraw_reasons` | empty change lists for `strap_only`, `spot_batches` (`forty` and `blocked`), `block_pin`, and `open_reasons` (`stack_blocked` and `dont_touch`), replayed with `--withdraw-only`, beside the `replay`, `guard_keepout` and `keepout_window` lists | no group is added; a spot that a normal run fixes is open for `withdraw_only` (also under `MAX_GROUPS 1`), and a spot with no legal site keeps its `no_free_track`, `stack_blocked`, `dont_touch` or `timing_keepout` reason and detail |

## 3 Readings of the specification

The tests rest on the readings below where the specification leaves a choice.

1. `--lef FILE...` and `--sidecar FILE...` take all their files after one option.
2. A cell tap sits at the centre of its supply pin, and a fed wire end is held
   at the supply.
3. A branch fails only when its current exceeds its limit, so a current equal
   to the limit passes.
4. The second `NET` figure (unit `x`) is the worst current over its limit, and
   its counts are of failing branches. A current hot spot gives its branch's
   current and limit in mA, for a via array either for the array or per cut.
5. `check` reports every figure after equal to the one before.
6. The extra clearance of a clock or low-slack net is the spacing table's
   distance plus two track pitches of the layer, edge to edge on the net's own
   layer (6.2 um on TopMetal1).
7. A replayed run writes every kept group to its new change list, and `DROPPED`
   and `GROUP` records use the identifiers of the replayed list.
8. A `CURRENT` missing in one mode, `EM_DERATE` above 1 and a version other
   than 1 are input errors.
9. A net named by `KEEPOUT_NET` gets the clearance of reading 6. The cases
   place each kept-out net 0.495 um from the metal that must give way, and
   check new metal against 1.05 um on Metal2 to Metal4 (0.21 um spacing plus
   two pitches of 0.42 um), the least value that reading can give.
10. A strap may reach the grid through a stacked end via, as a Metal4 strap
    does to reach a TopMetal2 ring.
11. A replayed group inside a `KEEPOUT` region is dropped, as new metal in a
    dont-touch region would be. The wording of a `DROPPED` reason is free.
12. A block pin is a shape of its net, so new metal keeps the spacing table's
    distance to a signal net's block pin as to any other shape of that net.
13. The `timing_clearance` tests hold new metal on a clearance layer to its
    smallest spacing plus two of the smaller of its LEF pitch and DEF track step
    (1.02 um on Metal1, 1.05 um on Metal2 to Metal5, 6.2 um on TopMetal1 and
    10 um on TopMetal2). Cut shapes are not held to it.
14. The layer after the net in a `timing_keepout` detail may be the net's or
    the new shape's, so only the net name is checked.
15. The failing ends of the `spot_batches` rails lie about 390 um apart, which
    is read as more than one strap pitch, so each rail makes its own hot spot.
16. A hot spot open for `stack_blocked` has no legal site, as one open for
    `no_free_track` or `dont_touch` has, so it is skipped until metal changes
    within its region.
17. A strap may end on a strap that another group of the same run added.
18. A resistance of 0 ohm in a network file is either refused or read as a
    short between its nodes.
19. The message for a sidecar whose supply nets do not all have a `NETWORK`
    record names the sidecar, and need not name the net.
20. The network tests copy the good files of `network` with one edit each
    into their own folder, so that the `NETWORK` paths resolve beside the
    copied sidecar.
21. The region of a hot spot reaches less than half of the 499.2 um rail
    pitch of `dead_tiles` beyond its box, so metal at the next rail lies
    outside it, also when grown by 3 um.

22. A hot spot whose only track crosses a fed supply pin is open for
    `dont_touch`, which the specification's reason table gives for a site on
    a supply pin.

## 4 Timing agreement case

`timing_agreement` holds a hand-written signoff `report.json` and the timing
files of modes full and half at the slow and fast corners. Every set of mode,
corner and check agrees with signoff within the script's tolerances. The slow
setup sets sum setup with output_setup (mode full) or with recovery (mode
half), and the fast hold set of mode half is a removal endpoint. The typ
corner's figures and the pulse-width items are set to fail, so that a script
that reads them differs. `tests/tcl/test_agreement.tcl` copies the case with
one edit for each way to differ or to fail.

## 5 Open hot spots case

`open_spots` holds a hand-written probe report and signoff's voltage files of
VDD and VSS in mode full, at a share of 0.5% (6 mV at 1.2 V). The five
instances over the share lie in spots open for `stack_blocked`,
`no_free_track` (0.45 um beyond its edge), `macro_internal` (two terminals)
and `dont_touch` (VSS), and the instances in the spots open for
`timing_keepout` and `iteration_limit` stay under the share.
`tests/tcl/test_open_spots.tcl` copies the case with one edit for each way to
fail or to stop the check.

## 6 Subset search case

`subset_search` holds the change lists of `tests/scripts/test_subset_search.sh`,
which sources `scripts/subset_search.sh` and runs its prefix search with stub
trial commands in place of apply, extraction and the timing guard. The groups
of `twelve_groups.changes` are of every kind and hold one to nine wire and via
records each, so a prefix can only be cut at its `GROUP` records. The main
searches and their expected ends are listed in the table below.

| List | Trial command | Expected |
|---|---|---|
| `twelve_groups.changes` | broken when the prefix holds g9 | trials 6, 9, 7 and 8, then best 8 by bounds, with `best` linked to `trial8`, whose list is the header and g1 to g8 byte for byte |
| `twelve_groups.changes` | every prefix broken | trials 6, 3 and 1, then best 0 with no `best` link |
| `twelve_groups.changes` | exits with 3 at trial 9 | status 2, a message naming trial 9 and no best line |
| `twelve_groups.changes` | g9 broken, `--max-trials 1` | trial 6 alone, then best 6 by trials |
| `twelve_groups.changes` | a deadline in the past | no trial, best 0 by deadline |
| `one_group.changes` | any | no trial, best 0 by bounds |
| `no_groups.changes` | any | status 2 |

The test also writes a list of 300 one-wire groups in which only the whole
list is broken, so the default limit of eight trials ends the search at 298.
Run it with `make test-scripts`. `SUBSET_SEARCH_LIB` points it at another copy
of the library.

## 7 Replay legality case

`replay_legality` holds change lists made on one export of a block, which the
tests replay with `--withdraw-only` on a fresh export that differs in one
point, as a netlist drop can leave it. Its files are written by
`replay_legality/generate.py`, which takes the block model of `generate.py`.
The ring block is the `strap_only` block with q_head on Metal3, 0.495 um above
the upper VDD stack site of the middle track, and q_m5 on Metal5 under that
track. Both nets have 5 ns of slack in `before.sidecar`. A 2.2 um VSS piece on
TopMetal2 lies over the top 1 um of the inner VSS bar 300 tracks right of the
middle. `two_groups.changes` holds g1, a VDD strap on the middle track with
stacks on both VDD rails, and g2, a VSS strap 300 tracks left of it. The pin
block is one row under a 0.44 um VDD rail crossed by two fed TopMetal1 straps,
and its list joins each strap to the rail by a single-cut stack with Metal2 to
Metal4 pads.

The exports, lists and expected results are listed in the table below.

| Export | List | Expected |
|---|---|---|
| `clock.def` with `clock.sidecar` (q_head `USE CLOCK` and `CLOCK_NET`), `before.def` with `clock.sidecar`, or `before.def` with `half_clock.sidecar` (a clock in mode half only) | `two_groups` | g1 dropped for the clearance of q_head, g2 kept, no record of g1 in the new list |
| `before.def` with `m5_low_slack.sidecar` (q_m5 at 0.05 ns fast hold) | `two_groups` | g1 dropped for the clearance of q_m5, g2 kept |
| `before.def` with `head_low_slack.sidecar` (q_head at 0.05 ns) | `two_groups` | both kept, because only stack pads lie within the clearance |
| `before` | `two_groups`, `piece_strap`, `beside_vss_only`, `same_track_vss_only` | every group kept |
| `before` | `beside` (g1 of VDD and g2 of VSS on neighbouring TopMetal1 tracks, 0.08 um apart) or `same_track` (both on one track) | g2 dropped, for the spacing in `beside`, and g1 kept |
| `before` | `beside_swapped` (g2 listed before g1) | g1 dropped for the spacing, g2 kept |
| `supply_pin.def` with `supply_pin.sidecar` (a fed 7 um VSS pin on TopMetal1 under g2 from y 0 to 14 um) | `two_groups` | g2 dropped for the supply pin, g1 kept |
| `stock_stripe.def` (a 6 um VDD stripe on TopMetal1 over the middle track) | `two_groups` | g1 dropped for a wire inside metal of its own net, g2 kept |
| `before` | `close_cuts` (g3 with TopVia2 arrays into the bar and the piece, cuts 0.72 um apart) | g3 dropped for the TopVia2 cut spacing, g1 kept |
| `pins_moved.def` (u4 on q_move moved under the Metal2 pad of g1) | `pins` | g1 dropped and g2 kept, where `pins_before.def` keeps both |

Two more tests read the origin field of the `GROUP` record. It is `replayed`
for g1 and g2 in the clock replay. It is `new` for every group that a replay of
the clock export without `--withdraw-only` selects on top, and these groups
keep 1.05 um from q_head on Metal2 to Metal4. It is also `new` for every group
of a run with no replay.

The tests rest on the readings below.

1. A `DROPPED` reason carries the words of the legality rule that the group
   breaks first. The tests look for `clearance` and the net for a clock or
   low-slack net, `spacing` for two groups too close, `spacing` and `TopVia2`
   for the group's own cuts, `pin` or `FEED` for a supply pin, and `inside` or
   `own` for a wire in metal of its own net. The overlap on one track and the
   moved cell are checked for the drop alone.
2. A stack pad written as a `WIRE` record is a new wire and is held to the
   cell-outline rule. Only the enclosures of a `VIA` record are exempt.

A time limit already spent when the selection starts takes no group, and every
hot spot stays open for ``iteration_limit`` (``time_limit.rs``).

## 8 Slack comparison case

`compare` holds signoff `sta.tsv` tables cut down to a few rows, which
`tests/scripts/test_compare.sh` copies into judged folders of mode full and of
the packet parser's mode func and compares with `scripts/baseline/compare.tcl`.
The tables and the exit status that each pair must give are described in
`compare/README.md`. Run it with `make test-scripts`.

## 9 Judged-figures case

`figures` holds judged folders cut down to what `scripts/figures.tcl` reads
(mode full's `report.json`, the decks' `report.json` and `em_full/em.rpt`),
all written by `figures/generate.py`. `tests/scripts/test_figures.sh` runs the
script on each and checks its exit status and one line of its summary. Run it
with `make test-scripts`.

| Folder | Expected |
|---|---|
| `clean` | every check passed: exit 0 |
| `routing_killed` | the router's checker was killed (`openroad exited with -9`), so the routing check ended in an error: exit 1 |
| `frozen_self` | the frozen check's error says the result is the start's layout itself: exit 0, with a line that nothing was compared |
| `frozen_other` | the frozen check ended in another error: exit 1 |
| `frozen_no_items` | the frozen check ended in an error with no item: exit 1 |
| `lvs_error` | the decks' LVS ended in an error: exit 1 |
| `no_em` | no current-density report: exit 1 |
| `fail_only` | a drop that misses its bar is reported, not counted as missing: exit 0 |

The summary of commit e3a8b33 passes `routing_killed`, `frozen_other`,
`frozen_no_items` and `lvs_error` with exit 0, so these four and the test's
own line check of `frozen_self` fail on it.
