==========================
pgstrap plan review record
==========================

1 Method
========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each worked concrete cases through the plan and
reported only faults shown by a failing case. A second set of cases came from a
later reading of the plan and the requirements. The plan was fixed as each row
says, and no requirement was eased. Rows NR-2 to NR-8 come from concrete cases
worked through the change to solving openroad's own network, on the full
block's networks and layouts, before that change was built. Rows TA, RP, SR,
GB, SP, PR, NW and WR come from the full-size runs and the tests that followed them.
Rows R2-1 to R2-5 come from the review of the second release's plan, and rows
RR, RL, TB and RE from the work on it. Rows PB-1 to PB-5 come from concrete
cases worked through the packet buffer's RTL against its functional datasheet
after the second release, rows PB-6 and HM-1 from the full-size runs of
the mended RTL, and rows PB-7, PB-8, RR-5, RR-6, RR-7 and CB-1 from the runs
of the mended port reset.

2 Findings
==========

The findings, their fixes and the test or run that covers each are given in the
table below. A row whose cover is a run names the record in runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 6 30 30 28

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - A grid fed over every top-layer strap holds the whole top grid at VDD.
       Only the drop inside one 75.6 um strap cell is left (about 4 mV at
       0.2 W/mm²), so there is no hot spot and nothing to fix.
     - Each block is fed through its core ring from stated core supply pads,
       in signoff's power sources and in the sidecar alike. Each block is
       built from two frozen starts, the platform's 75.6 um pitch and the
       pitch that the floorplan power estimate needs with a margin of two.
     - Start records of both grids in both modes (runs/). CI's
       ``test-block`` asserts that the reduced block's start fails a bar and
       that the tool's result meets it.
   * - DR-2
     - high
     - A new TopMetal1 strap joined only to nodes near feed potential has an
       adjoint gain near zero, and its stacks land on a strap not yet in the
       graph. The loop would only pick via reinforcements.
     - A candidate is a whole edit group, reduced onto the nodes it joins
       before the adjoint, and the best few are confirmed by trial solves.
     - ``only_fix_is_a_strap_group_with_its_stacks`` (engine case
       ``strap_only``).
   * - DR-3
     - high
     - With no-edit noise of 0 ps, a guard that withdraws edits near any net
       that lost slack withdraws nearly every stack.
     - The guard holds the block to the timing bars themselves, allows one
       re-selection round, and ends with rounds that only withdraw.
     - Tcl tests ``guard_no_edit_rerun``, ``guard_blames_strap_neighbour``
       and ``guard_worse_wns``. Engine tests
       ``replay_withdraws_only_the_group_beside_the_kept_out_net`` and
       ``withdraw_only_round_withdraws_only_the_group_beside_the_kept_out_net``.
       The full block's first run came true to the finding: the guard kept
       out 1,367 path nets with both clock roots and left 2 groups
       (runs/fullsize_floorplan_share1.md). Only path nets whose capacitance
       grew are blamed since.
   * - DR-4
     - high
     - A strap beside the scheduler's mux output delays the capture clock,
       fast-corner hold fails, and the guard withdraws innocent edits.
     - Every clock-network net in any mode gets the extra clearance, and a
       loss is blamed on capacitance added along launch and capture paths.
     - ``strap_skips_the_track_beside_a_clock_net`` and
       ``only_track_beside_a_clock_net_leaves_the_spot_open_for_timing``
       (engine case ``clock_keepout``), and the layer rules of clock, failing
       and low-slack nets (engine case ``timing_clearance``). Hold at the fast
       corner in both modes in the full-size run records.
   * - DR-5
     - high
     - After a netlist drop a new signal blocks one stack site. Checking
       records one by one keeps a strap with no stacks, which carries no
       current or floats and makes the conductance matrix singular.
     - Groups are kept or dropped whole. A connectivity check runs before
       every factorization. Replay solves the grid and runs the loop on top.
     - ``blocked_stack_site_drops_the_whole_group``,
       ``group_that_makes_an_unfed_piece_is_dropped`` and
       ``unfed_rail_piece_in_the_input_is_an_error`` (engine case
       ``replay``).
   * - DR-6
     - high
     - The LEF language reads a cut layer's current density in mA/um², the
       process specification gives mA per via. The readings differ by 27.7
       times on Via1 to Via4.
     - Each layer's limit and unit are stated in the specification and cite
       the process specification's Maximum Current Densities section.
     - Engine tests ``single_via1_cut_fails_at_0_41_ma`` and
       ``narrow_metal1_fails_just_above_its_absolute_limit``, and the
       matching pgcheck tests in ``crates/pgcheck/tests``.
   * - DR-7
     - medium
     - The SRAM Liberty puts all internal power on VDD, while VDDARRAY holds
       78% of the pin area. Spreading by area under-reads the VDD vias 4.6
       times.
     - Macro current is split by related power pin first, then by area.
     - Engine unit test ``macro_current_follows_related_power_pin``.
       Comparison with signoff's per-pin currents on the full block's twelve
       SRAMs (runs/correlation_full.md): signoff splits each SRAM's current
       equally between VDD! and VDDARRAY!, the engine puts it on VDD!, and
       the worst drop moves by 0.001 mV between the two.
   * - DR-8
     - medium
     - Each timing-guard round reran steps 4 to 6, giving 103 to 136 min.
     - Rounds keep the parsed geometry and grid, and at most two further
       rounds run.
     - Full-size run records with the time of each step
       (runs/fullsize_floorplan_share1.md).
   * - DR-9
     - medium
     - CI's twenty minutes held no judging and no rebuild for a fault planted
       in flow settings.
     - CI is budgeted from a measured run, and a flow-setting fault is caught
       at the earliest stage that shows it.
     - CI time recorded in runs/.
   * - DR-10
     - medium
     - 64 queues at about 450 cells each leave little room under 35,000
       cells, and twelve SRAMs with 40 um halos do not fit along the edges.
     - Cells are counted as signoff's placed_cells, the block is sized to
       leave room for the netlist drop, and the core is derived from the
       listed SRAM sizes.
     - Placed-cell counts in the start records.
   * - DR-11
     - medium
     - A baseline that only reroutes its shorted nets is weaker than the
       stock tools make it.
     - The baseline runs the stock repair round with the flow's settings
       before it is judged.
     - Baseline run record with its repair log: on the full block's
       floorplan start the repair round changed 3,232 cells and 6,205 nets
       (runs/fullsize_floorplan_share1.md).
   * - NR-1
     - high
     - The engine's own network of the Metal1 rails, one tap per cell pin,
       read 15 to 25% more drop than signoff on the full block and 23 to 43%
       off on the reduced one, with its worst VDD node 270 um from signoff's.
     - The engine solves openroad's own network of each supply net, written
       by the export, and adds its edit groups to it (pgstrap specification,
       section 2.2).
     - runs/correlation_network.md: 1.1 to 1.6% below signoff on both
       blocks, worst node within 9.3 um. Engine case test ``network_solve``.
   * - NR-2
     - high
     - openroad's ``write_pg_spice`` stops after the resistors when an
       instance has no power (``map::at``), and a reader that takes the cut
       file solves a net with no sources.
     - ``pgstrap::write_network`` sets 0 W on every instance and fails unless
       the file has resistors, sources and ``.END``. The engine's reader
       rejects a file without ``.END``.
     - ``network_solve`` rejection tests (no ``.END``, anything after it).
   * - NR-3
     - medium
     - The resistor list links a ``BPinNode`` to the ring, but the solver
       holds other nodes, so holding the ``BPinNode`` reads up to 0.27 mV off
       at the terminals.
     - The engine holds the nodes of the file's ``V`` sources and treats a
       ``BPinNode`` as an ordinary node.
     - ``every_source_node_is_held``, ``network_drops_match_the_hand_ladder``.
   * - NR-4
     - medium
     - The export feeds each net at its block pins, where signoff feeds it at
       its configured source boxes, so the engine reads 1.5 to 1.6% low on
       the full block.
     - The engine aims at 97% of the judged share (pgstrap specification,
       section 2.8).
     - runs/correlation_network.md, sections 2 and 5.
   * - NR-5
     - medium
     - A net with no block pin gets invented sources from the analysis with
       only an information message, and reads a third of signoff's drop.
     - ``pgstrap::write_network`` stops on a supply net with no block pin.
     - ``network_supply_without_pin`` in ``test_network.tcl``.
   * - NR-6
     - medium
     - 26,163 Metal1 resistors of the full block lie on no single DEF shape
       (detours through cell pin metal), and a width from their resistance
       would flag 988 of them over the limit.
     - Such a resistor carries no current limit, as pgcheck leaves branches
       on cell-pin metal unjudged.
     - ``wires_and_vias_are_judged_and_links_are_not``.
   * - NR-7
     - medium
     - A new via on an SRAM pin finds no resistor to split, because openroad
       models a macro pin only between its own vias.
     - The pin is extended from its nearest node by the engine's own rule.
     - Engine case test ``network_macro_pin``: a via 45.6 um past the last
       modelled node reads the hand solution within 0.2%.
   * - NR-8
     - low
     - Two groups can place the same via at one point, which openroad counts
       as two cuts (57 points in the third try's result, at most 0.064 mV).
     - None. Listed in runs/correlation_network.md, section 6.
     - None.
   * - TA-1
     - high
     - The export timed both corners in one session, where a generated
       clock's latency mixes corners: in mode half it read 9,179 failing nets
       at the fast corner against 22, and on the reduced block 115 failing
       nets where signoff meets setup, so the clearances closed sites beside
       nets that do not fail.
     - Net slacks come from one-corner sessions (``pgstrap::write_slacks``,
       ``export -slacks``).
     - ``test_slacks.tcl``. ``scripts/timing_agreement.tcl`` after every
       tool run in CI and at full size: all 8 sets agree on the full block
       (runs/fullsize_floorplan_share1_network.md, tries 4 to 8).
   * - TA-2
     - medium
     - Slacks were written to 0.1 ps, which rounds -0.04 ps to zero and lost
       one failing endpoint that signoff counts (236 against 237).
     - Slacks are written to seven significant digits.
     - ``slacks_tiny_negative`` in ``test_slacks.tcl``, and the agreement
       check.
   * - RP-1
     - high
     - A replay held each via landing pad to the timing clearance, although
       a pad inside grid metal of its own net adds no metal. The fourth
       full-size try's round 2 dropped 66 of round 1's groups this way.
     - Replay skips the clearance of a pad inside own-net metal, as the
       selection does.
     - ``replay_keeps_a_pad_inside_its_own_strap`` and
       ``replayed_pad_outside_its_own_strap_keeps_the_clearance``.
   * - SR-1
     - medium
     - Tiles with no legal site were searched again in every iteration, and
       the full block's reselection round hit its iteration limit after
       1,926 s.
     - A tile whose search confirms no group is skipped until metal changes
       within its region. The iteration limit is 400.
     - ``dead_tiles`` engine case. Round times in
       runs/fullsize_floorplan_share1_network.md (reselection 953 s in the
       fourth try, 39 to 67 s in the eighth).
   * - SR-2
     - medium
     - In a round with kept-out nets a tile searched over the whole die was
       recorded with the whole die as its reach, so each kept group opened
       every such tile again. The reach run's first reselection round kept 1
       to 9 groups an iteration and took 7,005 s of engine time in 57
       iterations without ending.
     - The reach of a search is the spot's region for added metal and its
       tried strap lines for withdrawn metal (pgstrap specification,
       section 2.6). The re-search keeps the record across its own removal
       and restoring of the run's groups.
     - ``kept_out_round_skips_a_siteless_spot_after_its_wide_search``
       engine case (fails on the engine before the change). Round times in
       runs/fullsize_floorplan_share06_try2.md.
   * - GB-1
     - high
     - A round of seven die-high straps grew 5 to 16 nets on every path that
       it slowed, and keeping all 302 such nets out left no legal site for
       the VSS hot spot, so the fifth try ended at the start's VSS drop.
     - The guard keeps out the three nets of each blamed path whose
       capacitance grew most, a drop spot closed by kept-out nets searches
       straps over the whole die, and three rounds may select again before
       withdrawal.
     - Eighth full-size try: 0.986% and 0.985% with the start's timing
       (runs/fullsize_floorplan_share1_network.md).
   * - SP-1
     - high
     - A die-high TopMetal1 VSS strap over 1.5 um of the block's VSS pin,
       where signoff places its source box, raised signoff's VSS drop from
       10.7 to 12.9 mV (above the start's 12.2 mV) while the engine, fed at
       the whole pin, read 10.2 mV.
     - No new wire overlaps a supply pin of the block on the pin's layer;
       only via pads may land on one (pgstrap specification, section 2.5).
     - ``strap_moves_to_the_track_clear_of_a_supply_pin`` and
       ``only_track_across_a_supply_pin_leaves_the_spot_open`` engine cases
       (fail on the engine before the rule). Second reach run, round 6,
       judged with and without the strap
       (runs/fullsize_floorplan_share06_try2.md).
   * - SP-2
     - high
     - A TopMetal2 strap joined both the ring and a new TopMetal1 strap
       overlapping it, and its two TopVia2 arrays lay 0.22 um apart, 23 DRC
       markers of rule TV2.b in the second reach run's round 6. The cut
       checks saw only the layout, not the group's own vias.
     - Each joint and stack is checked against the cuts already in its
       group and dropped if it crowds them (pgstrap specification, section
       2.5).
     - ``joints_of_one_strap_keep_the_cut_spacing`` engine case (fails on
       the engine before the rule). Second reach run, round 6
       (runs/fullsize_floorplan_share06_try2.md).
   * - PR-1
     - medium
     - A hot spot left open for a reason that the timing rules give cannot
       be told from one that no legal metal can relieve, so a block either
       fails on an unfixable spot or passes on a fixable one.
     - A probe without timing rules after the last round (pgstrap
       specification, section 2.9), and signoff's failing instances must lie
       in hot spots that it leaves open for a layout reason.
     - ``test_open_spots.tcl``. The reduced block's rail above its SRAM in
       CI's ``test-block``.
   * - NW-1
     - medium
     - ``pgstrap::write_network`` set the technology LEF's layer
       resistances before it checked the nets, so a call refused for a net
       without a voltage left the session's Metal1 at 0.135 ohm and every
       cut ten times its flow value. It also accepted a ``-supplies`` entry
       for a net that the database lacks.
     - Every net and ``-supplies`` entry is checked before the session is
       changed, and an entry that names no supply net is an error, as in
       the export.
     - ``network_refusal_keeps_database`` and
       ``network_supplies_unknown_net`` in ``test_network.tcl``, both seen
       to fail before the fix.
   * - WR-1
     - low
     - A withdraw-only round made no search, so it reported every hot spot
       that it left open as ``iteration_limit``, also where no legal metal
       exists or no limit was reached.
     - The round searches the spots it leaves open and reports their layout
       or timing reason, or ``withdraw_only`` where a legal group would
       relieve the spot.
     - Engine case test ``withdraw_reasons``, seen to fail with the old
       rule.
   * - RC-1
     - medium
     - Two hot spots compete for the last free track. The VDD strap takes it,
       although VDD had a second fix, and VSS is reported as no_free_track,
       which reads as proof that no legal metal exists.
     - Before a hot spot is reported unfixable it is searched again with the
       run's own groups removed. If a site appears, the blocking groups are
       withdrawn and both spots are selected again, keeping the better
       result.
     - ``own_strap_does_not_leave_the_other_spot_without_a_track`` (engine
       case ``own_metal``).
   * - RC-2
     - medium
     - The last guard round withdraws one of two stacks feeding a rail, and
       the other then carries 0.5 mA against 0.4 mA. Withdrawals can also
       unbalance launch and capture clock coupling on a path that no round
       looked at.
     - A withdraw-only round drops every group whose own metal then breaks
       its current limit, and after each withdrawal the grid is solved and
       the block is timed again until both show nothing that the start did
       not have.
     - ``withdraw_only_drops_a_stack_left_overloaded_by_a_withdrawal``
       (engine case ``withdraw_overload``). The repeated timing after each
       withdrawal is in the run script's rounds.
   * - RC-3
     - medium
     - A reset of the port domain alone returns the write pointer of an
       ingress FIFO to 0 while the read pointer stays, so the core reads 27
       stale words as traffic.
     - Either reset clears both sides of every crossing FIFO, and every port
       holds its ready or valid low until both domains run.
     - Testbench runs of each reset alone in mid-traffic, with an access in
       the first cycle after the reset ends.
   * - RC-4
     - medium
     - In mode half the scheduler and the queues disagree on the number of
       transfers when only the scheduler is divided.
     - The mux output clocks the scheduler alone, and the queue side counts
       a request only in the phase that ends at the scheduler's edge.
     - Testbench runs in mode half against the reference model.
   * - R2-1
     - high
     - Eight more queues do not fit. In the first release 24,599 synthesized
       cells placed as 34,756, so 72 queues would place about 35,400 cells
       even with no hold buffer. The drop's cells also fill the rows above the
       flow's placement density of 0.70.
     - The queues added are set from the pre-drop start's placed cells and
       the cells per queue measured against the reduced block, recorded
       before the drop's RTL was built (packet buffer physical datasheet,
       section 11.2): 31,491 and 7,176 placed cells give 434.2 a queue and 8
       queues. The density is 0.76 for both builds. GPL had raised the first
       release's 0.70 to 0.73 with a warning rather than stop, so the stop
       that the row foresaw did not happen. The 72-queue drop then placed
       36,950 cells: a queue beyond 64 widens every queue index and cost
       681.75 cells, which the full and reduced blocks, both at or below 64
       queues, did not show. The count was set again from the drop's own
       figure, with the spread between two grids' starts as margin, to 68.
     - Placed cells of the pre-drop and drop starts
       (``runs/fullsize2_starts.md``); the datasheet's arithmetic. The
       68-queue drop placed 34,050 cells on the floorplan grid and 34,048 on
       the platform grid.
   * - R2-2
     - high
     - A run that cannot meet its share timed only the empty list clean and
       ended at the start, and bisecting its last list after reselection
       rounds of 5,988 s does not fit in 40 minutes.
     - The run keeps its best clean layout from every round and trial, and
       bisects the prefixes of the last broken list before it ends
       (``scripts/subset_search.sh``). Rounds 2 to 4 get ``pgstrap fix
       --time-limit``, which leaves the search its trials' time (specification,
       section 6.1).
     - ``tests/scripts/test_subset_search.sh`` (the last list breaks and a
       clean prefix of 8 of 12 groups exists; 72 checks); engine case
       ``time_limit``; reach run records ``runs/fullsize_floorplan_share06_try3.md``
       and ``runs/fullsize_floorplan_share06_try4.md``; the 0.6% run on the
       68-queue drop (``runs/fullsize2_drop68_tool.md``), which ends below
       its 1% run.
   * - R2-3
     - medium
     - A last repair round that ends with hold at the fast corner protects
       setup with that corner's slack and can spend the few picoseconds that
       a path has at the slow one. Both corners in one session bring back the
       divided clock's mixed latency.
     - After routing, a hold round of each mode at the fast corner and then a
       setup round of each mode at the slow corner, each corner in a session
       of its own (``scripts/rounds``), and all eight sets timed by signoff.
     - Start records with all eight sets (``runs/fullsize2_starts.md``).
   * - R2-4
     - medium
     - Replay rechecked only spacing, enclosure and connection, so a replayed
       stack could sit beside a new clock or low-slack net after the drop.
     - Replay checks every group with the selection's own legality
       (``Checker::group_faults``) on the fresh export, the groups of the
       list against each other in order, and reports each group's origin.
     - Engine case ``replay_legality`` (19 tests, among them
       ``strap_beside_a_net_that_became_a_clock_is_dropped``); replay records
       ``runs/fullsize2_drop_replay.md`` (72 queues) and
       ``runs/fullsize2_drop68_tool.md`` (68 queues: a replayed macro feed
       beside a clock leaf net dropped for ``timing_keepout``).
   * - R2-5
     - medium
     - At a single 1% share the parser's starts would likely meet the share
       and give the tool nothing to do.
     - Every full start is judged at 5% and at the 1% and 0.6% shares, and
       the tool runs at every share that a start fails.
     - Parser start records and tool runs (``runs/parser_starts.md``).
   * - RR-1
     - high
     - The setup round after the hold rounds stopped with ``RSZ-0074`` on the
       reduced block: rebuffering builds its tree from global routes, which
       a detail-routed net does not give, also after a fresh global route.
     - The setup rounds size, swap and clone (``-skip_buffering``).
     - The reduced block's build with the second release's settings, whose
       four rounds ended and whose setup slack went from −0.48 to −0.023 ns
       (``runs/fullsize2_starts.md``).
   * - RR-2
     - medium
     - The pre-drop start's mode-half hold round left five scheduler quantum
       registers up to 0.014 ns short (``RSZ-0064``), and signoff read hold
       misses of up to 0.023 ns in mode half at every corner.
     - A hold round gives every data pin still under the margin a delay cell
       of its own (``insert_buffer``), in up to three passes.
     - The pre-drop start's second build (``runs/fullsize2_starts.md``).
   * - RL-1
     - high
     - Replay kept a group whose own TopVia2 cuts lie 0.72 um apart against
       the 1.06 um spacing, never checked cut size or spacing inside a via
       array as written, and dropped a group that joins the grid only
       through an earlier group of the list.
     - Replay and selection share one legality check of a whole group.
     - ``own_vias_closer_than_the_cut_spacing_drop_the_group``
       (``replay_legality``), which failed on the engine before; the
       engine's own unit checks of the group check.
   * - RE-1
     - medium
     - Comparing clean layouts by the worst drop alone ties every layout with
       the start when the worst node cannot be relieved, and the start then
       wins on metal.
     - Ties on the worst drop go to the lower sum of every net's and mode's
       worst drop before metal.
     - Found by reasoning over the run script; no case fails on it yet.
   * - TB-1
     - medium
     - The packet buffer's testbench failed at 66, 70 and 72 queues: Verilator
       5.046 handled a fixed array of queues whose size is not a power of two
       through one shared temporary, so every list took the pushes of those
       below it.
     - The bench keeps its lists in associative arrays.
     - Every run of the bench at 64, 8, 68, 70 and 72 queues, seeds 1 to 30.
   * - FP-1
     - high
     - The 72-queue drop kept die, core, rows, SRAMs, ring and grid, but its
       signal pins moved with the new placement (294 records differ), so the
       drop did not keep the floorplan that the plan promised.
     - The drop places its signal pins where the pre-drop start has them,
       from a file generated from that start (``scripts/pin_places.sh``),
       after the pin placer.
     - ``scripts/floorplan_compare.sh``, which found it, and its test
       ``test_floorplan_compare.sh`` (moved macro and moved pin copies fail);
       the reduced block's build with a planted pin place.
   * - RR-3
     - medium
     - ``repair_timing`` crashed with signal 11 in buffer removal
       (``Resizer::stitchTrees``) in the 72-queue drop's platform setup round.
     - A round whose session fails runs once more without buffer removal.
     - The 68-queue drop's platform start, whose setup round of mode half
       stopped with ``RSZ-0074`` (a tree from global routes, in buffer
       removal) and passed when run again without buffer removal. No build
       has hit the signal 11 again.
   * - BL-1
     - medium
     - The owner's baseline on the parser's floorplan start stopped in its ECO
       route with ``DRT-0206``: the clock root net ``clk`` was left open.
     - A net that the route leaves open is routed again whole, its name read
       from the session's log as well, since the router prints it outside the
       command's output.
     - The parser's third baseline attempt, which routed ``clk`` again once
       and met every bar (``runs/parser_baseline.md``).
   * - RR-4
     - high
     - The last setup round of the 68-queue drop's floorplan start read
       +0.023 ns in mode half before its ECO route, and signoff read
       −0.029 ns after it (3 endpoints), with hold at the fast corner short by
       0.0047 ns (2 endpoints). A round times resized cells on the parasitics
       of their old nets, and nothing timed the block after the last round.
     - Every mode is timed again at both corners after the rounds, each in a
       session of its own on a new extraction, and a set that still fails gets
       another round, up to two extra passes (``scripts/rounds/check.tcl``).
     - The check read signoff's figures exactly on the failing layout; the
       rebuilt floorplan start of the 68-queue drop
       (``runs/fullsize2_starts.md``).
   * - NE-1
     - medium
     - The no-edit rerun of the drop wrote an empty change list that named
       the top ``packet_buffer``, and the apply step refused it against the
       drop's database, ``packet_buffer_drop``.
     - The empty list names the top of the block that the run reads.
     - The no-edit reruns of both drop starts.
   * - BL-2
     - medium
     - The owner's baseline on a start without a failing region (the parser's
       platform start, which meets 0.6%) stopped in its repair round, which
       reads a refill list that only the strap branch wrote.
     - An empty refill list is written on that branch too.
     - The parser's platform baseline at 0.6% (``runs/parser_baseline.md``).
   * - JG-1
     - high
     - In the release run of release 2.0 the kernel killed three of
       signoff's router-checker sessions for memory (``openroad exited with
       -9``), while eight stages judged and routed side by side. Their routing
       check ended as ``error`` on the drop's fresh 1% result, its pre-drop
       replay and its no-edit rerun, and the judge still exited with 0,
       because it failed only on a missing report.
     - The judge's summary (``scripts/figures.tcl``) counts a check that
       ended in an error as incomplete, so the stage fails; the frozen check
       on a layout that is the start's itself stays allowed, since it has
       nothing to compare.
     - ``tests/scripts/test_figures.sh`` with the cases of
       ``tests/cases/figures`` (five of its eight checks fail on the summary
       of e3a8b33); the routing check run again on the three layouts
       (``runs/release_2_0.md``).
   * - PB-1
     - high
     - A quantum write accepted just after a core reset in mode half is lost.
       The configuration registers took requests as soon as the core left
       reset, two scheduler edges before the scheduler did, and phase followed
       the synchronized mode while the clock mux was still passing
       ``clk_core``, so a quantum write was cleared in a cycle that ended on
       no scheduler edge.
     - Phase follows the request register of the mux side that passes the
       next edge, as a ``clk_core`` register of its own, and the configuration
       registers take no request until the scheduler has left its own reset.
     - Testbench run ``+test=reset_quantum +mode=half`` on every top (fails
       on the RTL of release 2.0).
   * - PB-2
     - medium
     - A packet that follows a dropped one at once is dropped too, although
       the dropped packet's cells are being returned. ``out_of_cells`` took no
       account of a chain offered or being pushed to the free list.
     - ``out_of_cells`` holds only while no chain is offered or pushed, so
       the ingress engine waits.
     - Testbench run ``+test=drop_next`` on every top (fails on the RTL of
       release 2.0).
   * - PB-3
     - medium
     - A port reset just after a packet has left counts a discarded packet,
       because the egress engine counted any active packet, also one whose
       last read had been issued and whose chain waited for the allocator.
     - A discard is counted only while a read of the packet is still to be
       issued.
     - Testbench run ``+test=reset_after_eop`` on every top (fails on the RTL
       of release 2.0).
   * - PB-4
     - high
     - A port reset alone reached running core registers asynchronously,
       through the core side of the crossing FIFOs and ``port_in_reset``. A
       reset edge inside a cycle in which the egress engine issues a read can
       leave ``in_flight`` and the data memory's read state disagreeing, and
       the error lasts until a core reset.
     - The core takes ``rst_port_n`` as data into ``u_port_at_core``, a
       two-flop synchronizer cleared by the core reset, which clears the core
       side of the FIFOs and raises ``port_in_reset`` on one ``clk_core``
       edge. The FIFO storage has no reset.
     - ``make test-reset`` (``tests/rtl/port_reset.tcl``) on the reduced top
       in CI and on the full and drop tops outside it; it lists 61 registers
       of the reduced top and 66 of the full top on the RTL of release 2.0.
   * - PB-5
     - medium
     - With PB-4's mend alone, the storage of the ingress and configuration
       FIFOs, written on ``clk_port`` and without reset, took its write
       enable and address from pointers that ``rst_port_n`` clears at once.
       A reset edge at a ``clk_port`` edge can write part of a word to an
       entry that the core still reads before its own reset arrives.
     - The port logic also takes ``rst_port_n`` as data, through
       ``u_port_clear``, and only the four port pins follow it at once. The
       write pointers of those two FIFOs reach the core through three and
       four flops, so an entry written once the reset input has fallen is
       never read before the core side's reset.
     - ``make test-reset``, which lists that storage on the RTL with PB-4's
       mend alone; the testbench's reset runs on every top.
   * - PB-6
     - high
     - PB-1's phase, ``full_request || (half_request && divided_level)``,
       started its paths into the queue side on the divided clock's
       ``half_request`` register, which the tree builder clocks up to 2.2 ns
       after the core's registers. It was the worst setup path of the first
       release's floorplan start (−1.06 ns) and kept the drop's starts from
       closing.
     - Phase is a ``clk_core`` register that takes at each edge the value
       the former expression has in the next cycle.
     - A probe that compared the two at every core cycle of all 11 testbench
       runs (no difference); the testbench on every top; the starts of the
       phase register (``runs/fullsize2_phase.md``).
   * - HM-1
     - high
     - With the mended RTL the first release's hold repair after the clock
       tree, at a margin of 0.15 ns, could not bring some paths into the
       late-clocked scheduler to the margin and went on adding delay cells
       that mended nothing: 759 on the reduced block, whose global route
       then ended congested, and a repair of 4,110 iterations on the first
       release's floorplan start, whose legalization then failed.
     - The first release's settings take a hold margin of 0.10 ns, which
       still covers the 0.09 ns of hold that signoff's extraction adds at an
       SRAM address pin.
     - CI's reduced block (153 delay cells, every check passes); the first
       release's floorplan start of 80a442b (``runs/fullsize2_phase.md``).
   * - PB-7
     - high
     - The port logic could leave a port reset one ``clk_port`` edge before
       the port pins. ``u_port_clear`` took ``rst_port_n`` itself, apart from
       ``u_port_reset``, which gates the pins, and the rise of an
       asynchronous input reaches two synchronizers on either side of an
       edge. The FIFOs' write enables then stored a word and a read that the
       port had not accepted, and the port accepted them again.
     - ``u_port_clear`` takes the pins' reset ``port_rst_n`` as data, so the
       port logic leaves reset two ``clk_port`` edges after the pins whatever
       the skew. The port reset check reports a two-flop synchronizer fed
       straight from a register that ``rst_port_n`` clears at once as a
       synchronizer, and keeps listing five near-misses.
     - Testbench run ``+test=reset_skew`` on every top, built by
       ``blocks/packet_buffer/tb/faults.sh inside`` and run in CI by ``make
       test-bench-inside`` (fails on the RTL of f066517 with a packet sent
       twice and a ``cfg_rvalid`` without a read); the planted fault
       ``port_clear_raw``; ``make test-reset`` with the six cases of
       ``tests/cases/port_reset/sync*.sv``.
   * - PB-8
     - high
     - In mode half the core side takes the scheduler's dequeue request and
       read answer only on the scheduler edge after the one that launched
       them, but the constraints gave those paths one ``clk_core`` period.
       They were the worst paths of mode half on the drop's platform start
       (−0.095 ns) and the first release's floorplan start (−0.806 ns).
     - The constraints give those paths two periods for setup in mode half,
       with the hold check on the launching edge.
     - The testbench's phase check (``pb_phase_check.sv``), which puts
       random values on those signals at the core side in the cycles that
       could not take them, in the four runs of mode half on every top; the
       planted faults ``dequeue_phase``, ``answer_phase`` and
       ``answer_early``, which only that check catches
       (``runs/fullsize2_port_reset.md``).
   * - RR-5
     - high
     - The hold round of mode half at the fast corner added two
       ``dlygate4sd3`` cells on a path from ``u_config.answered`` into the
       scheduler, which cost the drop's floorplan start 0.083 ns of setup in
       mode full at the slow corner. The round cannot see the slow corner's
       setup, and the setup rounds after it size cells only.
     - The packet buffer's hold rounds add ``dlygate4sd1`` cells and may not
       use the longer delay gates (``ROUND_HOLD_CELL``,
       ``ROUND_HOLD_DONT_USE``).
     - The drop's starts built again at 4e628f8, which meet setup in both
       modes (``runs/fullsize2_port_reset.md``).
   * - RR-6
     - high
     - With the shorter hold cells, signoff found hold misses of mode half at
       the slow corner (−0.055 ns on the drop's floorplan start), where the
       scheduler's clock lags ``clk_core``'s by more than at the fast corner
       and which the rounds did not time for hold. The setup rounds read
       +0.03 to +0.06 ns before their ECO routes, which then took up to
       0.12 ns, and left −0.04 ns on both drop starts.
     - Hold of mode half is repaired and checked at the slow corner too
       (``ROUND_SLOW_HOLD_MODES``), and the setup rounds aim at 0.12 ns
       (``ROUND_SETUP_MARGIN``).
     - The drop's starts built again at 4e628f8 from their routed databases:
       every check passes on both grids (``runs/fullsize2_port_reset.md``).
   * - RR-7
     - high
     - With the RTL of 967d14b the first release's floorplan start missed
       setup by 0.242 ns in mode full at signoff, 0.06 ns more than the start
       of release 1.0. Its flow repairs setup last at global route and has no
       repair after routing; the worst path after extraction, from
       ``u_scheduler.current`` into the deficits, also carries five
       ``dlygate4sd3`` cells of the hold repair after the clock tree.
     - That start takes the repair rounds of the second release's settings
       after routing (``run_flow.sh --rounds``), with the first release's
       hold margin of 0.10 ns. The stages before the rounds keep their
       stamps.
     - The start built again at 980f8b8 from its routed database: the
       rounds sized six single-drive cells up, and signoff passes every
       check but the share, which the start is built to fail, with
       +0.106 / +0.158 ns of setup and 0.106 ns of hold
       (``runs/fullsize2_port_reset.md``, section 9).
   * - CB-1
     - medium
     - On CI's reduced block of the RTL of 967d14b, signoff found 66.3 fF on
       the data SRAM's output ``A_DOUT[4]``, whose limit is 64 fF. The
       resizer had put that pin's repeater on top of the macro, and the
       legalizer moved it 108 um beyond the macro's halo, which left 300 um
       of wire that the repair after global routing did not take up at a
       capacitance margin of 35%.
     - The reduced block takes a capacitance margin of 50%
       (``blocks/packet_buffer/flow/run_flow.sh``); the full-size starts
       keep 35%.
     - CI's test-block, which fails on the start of 99a4af8 with that pin
       listed and passes at 805694d (``runs/ci_time.md``, section 18).
