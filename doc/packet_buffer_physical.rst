========================================
Packet buffer physical design datasheet
========================================

1 Design
========

The packet buffer is built by the stock flow (OpenROAD-flow-scripts, platform
ihp-sg13g2) from the RTL in ``blocks/packet_buffer/rtl``. The full block
(top ``packet_buffer``) has 64 queues and 12 kit SRAMs. The reduced block (top
``packet_buffer_small``) has 8 queues and 2 SRAMs and serves CI. Both run on two
clocks, ``clk_port`` for the ingress, egress and configuration ports and
``clk_core`` for the buffer, the queues and the scheduler, which are joined by
asynchronous FIFOs. A glitch-free clock mux in the scheduler selects
``clk_core`` (mode full) or ``clk_core`` divided by two (mode half), as the
static input ``mode_half`` says.

The block is the core of a wire-bonded chip. Its supply enters the core ring
from two pad pairs, and its supply pins lie on the ring at those pads only.

Every block is built from two start grids (section 5), which differ only in
the pitch of the TopMetal1 and TopMetal2 straps.

2 Floorplan
===========

2.1 SRAM placement
------------------

The SRAMs stand in two rows along the top and bottom edges of the core, six to
a row for the full block. Every signal pin of the kit's SRAMs is on the bottom
edge of the LEF (Metal2, y = 0). The top row is therefore placed at R0 and the
bottom row mirrored (MX), so that both rows face the logic between them. The
SRAMs are sorted by height and dealt alternately to the two rows, and each row
is centred across the core with 10.08 um between neighbours. Rows of standard
cells are cut 40 um around every SRAM (the halo), which leaves a clear channel
for the SRAM pins.

The full block's SRAMs are placed as given in the table below (lower-left
corner of the placed outline, in die coordinates).

===============  ===============================  ===============  ======  =================
Instance         Master                           Size (um)        Orient  Placed at (um)
===============  ===============================  ===============  ======  =================
g_sram.u_data_0  RM_IHPSG13_1P_512x16_c2_bm_bist  236.80 x 191.34  R0      (57.60, 693.18)
g_sram.u_data_2  RM_IHPSG13_1P_512x16_c2_bm_bist  236.80 x 191.34  R0      (304.48, 693.18)
g_sram.u_data_4  RM_IHPSG13_1P_512x16_c2_bm_bist  236.80 x 191.34  R0      (551.36, 693.18)
g_sram.u_data_6  RM_IHPSG13_1P_512x16_c2_bm_bist  236.80 x 191.34  R0      (798.24, 693.18)
g_sram.u_desc_0  RM_IHPSG13_1P_512x16_c2_bm_bist  236.80 x 191.34  R0      (1045.12, 693.18)
g_sram.u_link_0  RM_IHPSG13_1P_512x8_c3_bm_bist   236.80 x 110.38  R0      (1292.00, 774.14)
g_sram.u_data_1  RM_IHPSG13_1P_512x16_c2_bm_bist  236.80 x 191.34  MX      (57.60, 18.90)
g_sram.u_data_3  RM_IHPSG13_1P_512x16_c2_bm_bist  236.80 x 191.34  MX      (304.48, 18.90)
g_sram.u_data_5  RM_IHPSG13_1P_512x16_c2_bm_bist  236.80 x 191.34  MX      (551.36, 18.90)
g_sram.u_data_7  RM_IHPSG13_1P_512x16_c2_bm_bist  236.80 x 191.34  MX      (798.24, 18.90)
g_sram.u_desc_1  RM_IHPSG13_1P_512x16_c2_bm_bist  236.80 x 191.34  MX      (1045.12, 18.90)
g_sram.u_link_1  RM_IHPSG13_1P_512x8_c3_bm_bist   236.80 x 110.38  MX      (1292.00, 18.90)
===============  ===============================  ===============  ======  =================

The reduced block places ``u_buffer.g_sram.u_data_0``
(RM_IHPSG13_1P_512x16_c2_bm_bist) at R0 at (181.44, 315.18) and
``u_buffer.g_sram.u_link_0`` (RM_IHPSG13_1P_256x16_c2_bm_bist) at MX at
(181.44, 18.90).

2.2 Core size
-------------

The core is sized so that the standard cells of the floorplan netlist fill 65%
of the rows left after the SRAMs and their halo are cut out. The cell area is
taken after the synthesis buffers are removed (``REMOVE_ABC_BUFFERS``), so the
repair buffers and the clock tree come on top of it.

The core origin lies at (17.76, 18.90) um, on the site grid (0.48 um) and the
row grid (3.78 um), with the ring in the margin between core and die. The
figures of both blocks are given in the table below.

================================  ==================  ==================
Quantity                          Full                Reduced
================================  ==================  ==================
Standard cells (floorplan)        25,346              5,895
Cell area                         434,213 um²         99,382 um²
Rows needed at 65%                668,020 um²         152,895 um²
SRAM row width                    1,471.20 um         236.80 um
Core                              1551.36 x 865.62    564.48 x 487.62
Die                               1586.88 x 903.42    600.00 x 525.42
Rows left after cut_rows          656,849 um²         149,323 um²
Utilization of the rows           66.1%               66.6%
SRAM area                         505,369 um²         73,436 um²
================================  ==================  ==================

For the full block the width follows from the SRAM rows: six SRAMs of
236.80 um with five gaps of 10.08 um make 1,471.20 um, and a halo of 40 um at
each end gives 1,551.36 um (3,232 sites). Each row edge is cut to a depth of
191.34 + 40 = 231.34 um over the whole width, apart from about 20,000 um² above
each of the two shorter link-table SRAMs. The band between the cuts must then
hold 668,020 − 40,000 = 628,020 um², which is 404.8 um of height, and the core
is 404.8 + 2 x 231.34 = 867.5 um high, rounded down to 229 rows (865.62 um).
The rows that cut_rows leaves come out 8,000 um² below this sum, because the
cut at each SRAM row ends inside a row, so the utilization is 66.1% rather than
65%.

The reduced block has one SRAM on each edge, so its width is free. It keeps the
width of 564.48 um, and the height for the cells and the two cuts,
(152,895 + 316.8 x 231.34 + 316.8 x 158.78) / 564.48 = 489.8 um, rounded to
129 rows (487.62 um).

3 Clock period
==============

The period is the shortest at which the stock flow can still close at the slow
corner (1.08 V, 125 °C). It is taken from a timing estimate of the floorplan
netlist in which the cells are spread by a scratch global placement, high
fanouts are buffered (``repair_design``) and setup is repaired against a margin
of 5 ns, so that the remaining slack shows how far the logic can be pushed
(``floorplan_estimate.tcl``). Clocks are ideal, with the constraints' 0.15 ns
setup uncertainty and 5% late derate.

The worst path of the full block runs from the configuration registers into
the scheduler's deficit counters (``u_config.read_register`` to
``u_scheduler.deficit``), as given in the table below (slow corner, at a trial
period of 10.4 ns). The SRAM reads into ``u_data_memory.read_data`` come next,
with 6.54 ns from the SRAM clock to ``A_DOUT`` alone.

==========================================  ========
Step                                        Delay
==========================================  ========
Register clock to output                    0.37 ns
Logic and wire, 45 stages                   8.99 ns
Setup time                                  0.21 ns
Uncertainty                                 0.15 ns
Path, with setup and uncertainty            9.71 ns
==========================================  ========

Setup reads about 0.6 ns worse at global route than after the clock tree, and
repair at global route is slow, so the period takes that allowance on top:
9.71 + 0.6 = 10.31 ns, rounded up to 10.4 ns. The reduced block reached 7.29 ns
in the same estimate and runs at the same period.

``clk_port`` has the same period. Its logic is the FIFO write and read sides
and the configuration handshake, which had 2.2 ns of slack in the estimate.

4 Supply feed
=============

Each pad pair stands at the middle of the west or the east side of the core.
The VDD and VSS pads of a pair are one pad pitch apart (80 um, the platform's
``IO_WIDTH``), VDD 40 um below the core's middle and VSS 40 um above it. Each
pad meets the ring on its vertical side (TopMetal1), and that piece of the
ring, 10 um long and as wide as the ring (5 um), is the block's supply pin. The
ring is built with VDD outside and VSS inside, 2 um apart, 4.5 um from the
core. No strap carries a pin, so that the whole grid between the pads and the
cells is analysed.

The feed points, which serve both as the supply pins of the layout and as
signoff's power sources, are given in the table below (centre of the pin, um).

=======  ======  =========  ========  ========  ========  ========
Block    Net     Layer      West x    West y    East x    East y
=======  ======  =========  ========  ========  ========  ========
Full     VDD     TopMetal1  3.76      411.71    1583.12   411.71
Full     VSS     TopMetal1  10.76     491.71    1576.12   491.71
Reduced  VDD     TopMetal1  3.76      222.71    596.24    222.71
Reduced  VSS     TopMetal1  10.76     302.71    589.24    302.71
=======  ======  =========  ========  ========  ========  ========

5 Start grids
=============

5.1 Recipe
----------

Both grids are built by pdngen with the platform's recipe, given in the table
below. Only the pitch of the TopMetal1 and TopMetal2 straps differs.

==========================  ==========================================================
Part                        Shapes
==========================  ==========================================================
Rails                       Metal1 followpins, 0.44 um, pitch 7.56 um per net
Straps                      TopMetal1 (vertical) and TopMetal2 (horizontal), 2.2 um,
                            offset 13.6 um, at the start's pitch
Ring                        TopMetal1 and TopMetal2, 5 um wide, 2 um apart, 4.5 um
                            from the core
Connections                 Metal1 to TopMetal1, TopMetal1 to TopMetal2
SRAM grid                   Metal5 stripes, 2.2 um, pitch 20 um, across the SRAMs'
                            Metal4 pins VDD!, VDDARRAY! and VSS!, joined to Metal4
                            and to TopMetal1
==========================  ==========================================================

5.2 Pitches
-----------

The platform start keeps the platform's pitch of 75.6 um. The floorplan start
takes the widest pitch at which the flow's own floorplan power estimate drops
at most 2.5% of VDD (30 mV) from the real feed, which is a margin of two on the
5% limit.

The estimate is the floorplan's ``report_power``, as the flow reports it at the
end of the floorplan stage: pin capacitance only and the default activity.
The larger of the two corners is used. For the full block it is 54.9 mW at the
fast corner (30.5 mW at the slow one), that is 45.8 mA into each net, or
22.9 mA through each feed point. For the reduced block it is 14.2 mW.

The drop was found with ``analyze_power_grid`` on the floorplan database, with
the cells spread by a scratch global placement, the feed pins of section 4 as
the only sources and the kit's LEF resistances. The drops at the trial pitches,
worst of VDD and VSS, are given in the table below.

==========  ============  ============
Pitch       Full          Reduced
==========  ============  ============
30.24 um    9.3 mV        1.9 mV
45.36 um    12.9 mV       4.1 mV
60.48 um    16.6 mV       4.6 mV
75.60 um    18.0 mV       6.7 mV
90.72 um    23.5 mV       7.0 mV
105.84 um   27.0 mV       11.3 mV
113.40 um   24.8 mV       15.4 mV
120.96 um   29.2 mV       17.3 mV
128.52 um   26.8 mV       15.3 mV
136.08 um   36.7 mV       15.2 mV
249.48 um                 23.5 mV
257.04 um                 21.5 mV
264.60 um                 not joined
==========  ============  ============

The drop does not grow evenly with the pitch. Much of it lies beside the feed
points, where the current of one pad spreads along the ring into the nearest
straps. The ring's TopMetal1 side has 0.021 Ω/sq over 5 um, that is 4.2 mΩ per
um, so half a pad's current loses 0.0114 A x 4.2 mΩ/um = 48 uV for every
micrometre that it runs along the ring before it meets a TopMetal2 strap, and
that distance changes with the pitch from one step to the next (120.96 um
against 128.52 um). The uniform load between the straps adds the rest: with the
TopMetal2 mesh at 0.0145 x 128.52 / 2.2 = 0.85 Ω/sq, a load of 3.4e-8 A/um²
over a width of 1,551 um fed from both sides drops J R W² / 8 = 8.7 mV.

The scan therefore runs upward from 30.24 um in steps of one rail pair
(7.56 um) and takes the last pitch before the first failure. For the full block
that is 128.52 um, sparser than the platform's, at which the estimate drops
18.0 mV (1.5%). For the reduced block it is 257.04 um, and at the next step an
SRAM's grid has no TopMetal1 strap above it.

The pitches of the three starts are given in the table below.

==========  ==========  ============
Block       Start       Strap pitch
==========  ==========  ============
Full        platform    75.60 um
Full        floorplan   128.52 um
Reduced     floorplan   257.04 um
==========  ==========  ============

6 Constraints
=============

One SDC file (``blocks/packet_buffer/flow/packet_buffer.sdc``) serves the flow
and both modes. signoff names the mode in ``SIGNOFF_MODE`` (``full`` or
``half``). The flow gives none and is timed in mode full. Timed in both modes at
once, with both corners in one session, the divided clock took the slow
corner's latency at the fast one too, and hold repair of mode half chased
misses of up to 3 ns after the full block's tree that no single corner shows.

The clocks are given in the table below.

==================  =================================================  ======================
Clock               Source                                             Modes
==================  =================================================  ======================
clk_port            port clk_port, 10.4 ns                             both
clk_core            port clk_core, 10.4 ns                             both
clk_div             clk_core edges 1, 2 and 5, on the divider's gate   both
                    ``u_scheduler.u_clock_divider.u_clock_gate/X``
clk_full_gated      combinational, ``u_clock_mux.u_full_gate/X``       full, after the tree
clk_half_gated      combinational from clk_div, ``u_half_gate/X``      half, after the tree
clk_sched_full      combinational, ``u_clock_mux.u_clock_or/X``        full, after the tree
clk_sched_half      combinational, ``u_clock_mux.u_clock_or/X``        half, after the tree
==================  =================================================  ======================

The divided clock is ``clk_core`` gated by a falling-edge copy of the divider
flop, so it is high for the first half of every other ``clk_core`` period. It
is defined on the gate, because a generated clock on a flop's own output
crashes the tree builder. The mux output clocks are made only once the tree is
built, because two generated clocks on one pin stop the tree builder, and the
clocks on the mux inputs are made then as well. Made before the tree, they hid
the scheduler's registers from the tree builder's latency balancing against
``clk_core``, and on the reduced block those registers were clocked 2 ns after
the rest of the core, with 1.38 ns of hold left unrepaired after the tree.

The enable arcs (B to X) of the divider gate and of both mux gates are disabled.
Each enable comes from a falling-edge register and changes only while its
clock is low, so a clock edge passes the gate through its clock input alone.
With the arcs enabled, the timer carried the divided clock's latency through
the enable register, and the mux handshake register ``full_request`` stayed
2 ns short of setup on the full block after the tree. In a mode, ``mode_half``
is held by case analysis, and the clock arc (A to X) of the unused mux gate is
disabled, because the enables follow ``mode_half`` through the mux's handshake
registers, where the timer carries no constant. A constant on the unused
gate's enable pin instead, beside its disabled enable arc, crashed
``report_power``. The reduced block's names carry the prefix ``u_buffer.``.

Ports on ``clk_port`` get budgets against the mean clock arrival of its
registers (``at_mean_arrival``): 0.1 to 4.16 ns on inputs and 0.0 to 4.16 ns on
outputs, with a sg13g2_buf_4 driver and 10 fF of load. The resets are bounded
to 5.2 ns with no hold check, and ``mode_half`` is held by case analysis in
every mode and in the flow. Every path between
``clk_port`` and the ``clk_core`` family is bounded to 10.4 ns with
``-ignore_clock_latency`` and has no hold check. In mode half the paths from
the scheduler's ``dequeue_request``, ``dequeue_queue``, ``read_done`` and
``read_value`` registers to ``clk_core`` have two periods for setup, with the
hold check on the launching edge, by the phase rule of the functional
datasheet's section 6.2, which the testbench's phase check holds. Uncertainty is 0.15 ns for
setup and 0.05 ns for hold, and the derate is 5% early and late.

7 Flow
======

7.1 Settings
------------

The settings of ``blocks/packet_buffer/flow/config.mk`` are given by stage in
the table below.

===========  =====================================================================
Stage        Settings
===========  =====================================================================
All          ``CORNERS = slow fast``, slow and fast Liberty of the cells and the
             SRAMs; ``SETUP_SLACK_MARGIN = 0.2``, ``HOLD_SLACK_MARGIN = 0.10``,
             ``CAP_MARGIN = 35``, ``SLEW_MARGIN = 35``
Synthesis    slang front end; ``ABC_AREA = 1``
Floorplan    ``REMOVE_ABC_BUFFERS = 1``; die and core of section 2; tracks at
             0.48 um across and 0.42 um upward on Metal1 to Metal5
             (``tracks.tcl``); layer adjustment 0.3 for placement
             (``fastroute.tcl``); signal pins west and east (``io.tcl``);
             SRAM rows (``macros.tcl``); rows cut 40 um around the SRAMs
             (``tapcell.tcl``); grid (``pdn.tcl``) and feed pins (``feed.tcl``)
Placement    ``PLACE_DENSITY = 0.70``
Clock tree   ``CTS_CLUSTER_SIZE = 8``, ``CTS_BUF_DISTANCE = 100``;
             ``SKIP_CTS_REPAIR_TIMING = 1`` with ``post_cts.tcl``, which reads
             the SDC again with the tree built, then repairs setup and hold and
             legalizes
Routing      layer adjustment 0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4
             and Metal5 (``global_route.tcl``); antenna repair on; fill cells
             sg13g2_fill_1, _2, _4 and _8, without decap
Rounds       the full block's floorplan start only: the repair rounds of
             section 11.1 after routing, with a hold margin of 0.10 ns
             (``run_flow.sh --rounds``)
===========  =====================================================================

The per-layer adjustment is set only before global routing, because the placer
reads the adjustment too and would inflate the cells with it.

The margins were sized from the reduced block's first sign-off, whose
extraction added to the flow's own estimate as given in the table below.

=================================  ================  ==============  ===========
Item                               Flow target       Sign-off        Margin now
=================================  ================  ==============  ===========
Setup, shared core paths           0 ns              −0.11 ns        0.2 ns
Hold, SRAM address pin             0.05 ns           −0.04 ns        0.10 ns
Capacitance, SRAM output           48 fF (25%)       69 fF of 64     35%
Slew, SRAM address input           0.476 ns (20%)    0.641 ns        35%
=================================  ================  ==============  ===========

The reduced block takes a capacitance margin of 50%, which
``blocks/packet_buffer/flow/run_flow.sh`` gives on the flow's command line.
With 35% and the RTL of 967d14b, the resizer put the repeater of the data
SRAM's output ``A_DOUT[4]`` on the macro, the legalizer moved it 108 um out
past the halo, and signoff read 66.3 fF on the pin.

The hold margin of 0.10 ns covers the SRAM address pin. Some paths into the
scheduler, whose registers the tree clocks up to 1.1 ns after the core's at
the fast corner, need delay cells to reach it, and a larger margin makes the
repair add cells that mend nothing until the rows cannot hold them.

Every stage's database is kept in the results folder
(``results/ihp-sg13g2/packet_buffer/base``), from ``1_synth.odb`` to
``6_final.odb``.

7.2 Runs
--------

``make packet-buffer-start SIZE=full|small START=platform|floorplan`` runs the
flow in ``build/packet_buffer/SIZE/START``. ``SOURCE=head`` builds from the
committed files of HEAD, exported once per commit, so that a long run never
reads a file that is edited while it goes. ``make packet-buffer-all`` builds
the three starts (full at both pitches, reduced at the floorplan pitch) that
way.

A stage is redone when the content of its inputs changes, never because of a
file date. ``run_flow.sh`` keeps a SHA-256 stamp for each stage, made of the
previous stage's stamp, that stage's section of ``config.mk``, its own scripts
(and for synthesis the RTL and the SDC), and the versions of openroad and
yosys. A script in the flow folder that belongs to no stage stops the run.

The floorplan estimates of sections 3 and 5 are run on a floorplanned build
with ``make -C $FLOW_HOME ... run RUN_SCRIPT=blocks/packet_buffer/flow/floorplan_estimate.tcl``
and the variables ``GRID_ESTIMATE_LIMIT_PCT = 2.5`` and
``TIMING_ESTIMATE_MARGIN = 5.0``.

8 Reduced block start
=====================

CI builds the reduced block with the floorplan start and judges it with
signoff (layout, timing, both modes, without drc and lvs) and ``pgcheck em``.
The figures of CI's start at 805694d, with the capacitance margin of 50%
(section 7.1), are given in the table below.

=================================  ======================================
Figure                             CI's start at 805694d
=================================  ======================================
Placed cells                       7,613
Utilization (signoff, with SRAMs)  73.2%
Power, workload of mode full       14.3 mW
Static drop, VDD / VSS, mode full  0.652% / 0.472% of VDD
Setup slack, slow corner           +0.870 ns full, +1.440 ns half
Hold slack, fast corner            0.076 ns
Clock skew, latency                0.26 ns, 2.79 ns
Router violations                  0
Current-density violations         0
=================================  ======================================

Every check judged passes but the drop at CI's share of 0.45%. The worst
drop of both nets lies between the core's left edge and the data SRAM's halo
(x 30 to 141 um, y 294 to 447 um, as the tool's report gives the hot spot).

Note that this start drops 0.65% of VDD, well within the 5% limit, although the
floorplan estimate put 21.5 mV on its grid at about the same power (14.2 mW).
The estimate takes the LEF's resistances (20 Ω per cut on Via1 to Via4) and
the cells of a scratch placement, and signoff's solution of the routed block
reads less than half of its drop. The cause of the difference was not traced.

9 Full block starts
===================

Both full starts of the first release's settings were built from the RTL of
967d14b, the floorplan start with the repair rounds of 980f8b8 after routing
(section 7.1), and judged by signoff (layout, timing, DRC, LVS, both modes)
and ``pgcheck em``. The figures are given in the table below.

=================================  ====================  ====================
Figure                             Platform start        Floorplan start
=================================  ====================  ====================
Placed cells                       33,802                33,613
Static drop, VDD / VSS, mode full  0.83% / 0.78%         1.06% / 1.01%
Setup slack, mode full             −0.69 ns, 55 ends     +0.106 ns
Setup slack, mode half             −0.69 ns, 5 ends      +0.158 ns
Hold slack                         0.09 ns               0.106 ns
Slew at the slow corner            0.599 ns at one SRAM  met
                                   data pin (0.595)
Current density violations         0                     0
Router violations, DRC, LVS        0, 0, pass            0, 0, pass
=================================  ====================  ====================

The flow repairs mode full alone and has its last setup repair at global
route. The worst paths after extraction are single-drive gates and repair
buffers on wires that came out longer than global routing had them, most on
the platform start, whose denser strap pitch puts a via stack through Metal2
to Metal5 at 1.7 times as many places. On the floorplan start the repair
rounds sized six single-drive cells up, three of them repair buffers, and
swapped the pins of two, which took the worst path of mode full from
−0.243 ns to +0.106 ns as the rounds read it, and added two
``dlygate4sd1`` hold cells. The platform start has no rounds.

Both starts drop less than 1.1% of VDD on the workload of mode full, far
within the specification's 5%, so neither gives the drop check anything to
fail.

10 Drop shares
==============

In a hierarchy the drop limit is shared out between the levels, because their
drops add. The packet buffer is judged as a lower level of such a hierarchy,
with a share of VDD for its own grid. The share of each size was set after both
full starts and the reduced start had been built and seen to meet the
specification's 5% with a wide margin (section 8 and section 9), and it was
chosen so that the start of each size fails it and gives the tool work. The
shares are given in the table below.

=============  ===========  ====================  ==========================================
Size           Share        Start drop            Reason
=============  ===========  ====================  ==========================================
Full           1% (12 mV)   0.83% platform,       between the two starts, so the floorplan
                            1.06% floorplan       start fails it and the platform start
                                                  shows a start that meets it
Full, reach    0.6%         as above              a share that the tool may not fully meet,
                                                  to show where it stops and why
Reduced        0.45%        0.65%                 below the reduced start; set when the
               (5.4 mV)                           start read 0.49% and met 0.5%
=============  ===========  ====================  ==========================================

The reduced block has its own share, because it is a test configuration and
not a level of the full block's hierarchy. It draws 14.6 mW where the full
block draws 50.5 mW, and its grid has other pitches (section 5.2), so at 1%,
and with the mended RTL at 0.5%, it would meet the share at its start and give
the tool nothing to do in CI.

11 Second-release starts
========================

11.1 Settings
-------------

The first release's settings repair mode full alone, with both corners loaded
in one session, and their last setup repair is at global route, so a start
without repair rounds misses setup at signoff's slow corner. The starts
of the second release are built with ``PACKET_BUFFER_SETTINGS = 2``, which keeps every
other setting of section 7 and changes those in the table below. The first
release's settings stay the default, and CI's reduced block keeps them, with
its own capacitance margin (section 7.1).

======================  ===========================  =============================================
Setting                 Release 1                    Second release
======================  ===========================  =============================================
``CORNERS``             slow fast                    slow, up to routing
``HOLD_SLACK_MARGIN``   0.10 ns                      0.02 ns
``PLACE_DENSITY``       0.70                         0.76
Repair rounds           those of the second release  after routing, a hold round of each mode at
                        on the full block's          the fast corner and of mode half at the slow
                        floorplan start alone,       one, then a setup round of each mode at the
                        with a hold margin of        slow corner aiming at 0.12 ns, then up to two
                        0.10 ns; none elsewhere      more rounds of a set that still fails
======================  ===========================  =============================================

Each repair round is a session of its own with one corner loaded. The routed
block is extracted with the kit's rules in a session that writes no database,
the capacitance is scaled as signoff scales it (1.12 at the slow corner, 0.88 at
the fast one), and the signoff SDC is read in the round's mode with the tree
built. The stock ``repair_timing`` then repairs hold or setup, the unchanged
cells are locked while the new and resized ones are legalized, and the changed
nets are routed again (``scripts/rounds``). The hold rounds come first, because
a hold round that sees only the fast corner protects setup with that corner's
3 ns of slack and can spend the few picoseconds that a path has at the slow
one. The setup rounds size, swap and clone cells but add no buffer, because
rebuffering builds its tree from global routes, which a detail-routed net does
not give (``RSZ-0074`` on the reduced block).

The hold rounds add the shortest delay cell (``sg13g2_dlygate4sd1_1``, 0.08 ns
at the fast corner and 0.18 ns at the slow one), and the longer delay gates are
kept from them. In mode half the scheduler's registers are clocked about
0.3 ns after the core's at the fast corner, so paths from the core side into
the scheduler need hold delay there, while the same paths have one period in
mode full. A ``sg13g2_dlygate4sd3_1`` adds 0.24 ns at the fast corner and up to
0.68 ns at the slow one, which such a path cannot spare in mode full. The
scheduler's clock lags ``clk_core``'s by more at the slow corner than at the
fast one in mode half, so hold of mode half is repaired and checked at the
slow corner too (``ROUND_SLOW_HOLD_MODES``).

A setup round aims at 0.12 ns of slack (``ROUND_SETUP_MARGIN``), because it
times its resized cells on the nets' parasitics before the ECO route, and
that route took 0.08 to 0.12 ns from the slack that the rounds of the
68-queue drop had read.

After the rounds every mode is timed again, setup at the slow corner and hold
at the fast one (and at the slow one for mode half), each in a session of its own on a new extraction of the
routed block. A set that still fails gets one more round, hold rounds first,
and the check is repeated, up to two extra passes (``ROUND_EXTRA_PASSES``).
A start that meets every set after the rounds is left as it is. The check is
needed because a setup round times the resized cells with the parasitics of
the nets before its ECO route. signoff then times all eight mode, corner and check sets.

The hold margin covers only what changes after the hold rounds, since they time
hold exactly as signoff does. In the owner's baseline of the first release the
two setup rounds after its ECO route moved the fast corner's hold slack by
0.3 ps (0.1347 to 0.1344 ns), and 0.02 ns leaves about 60 times that.

The placement density was raised for the netlist drop. The design review
estimated that eight more queues fill the rows to about 73%. GPL reads the
first release's netlist at 72.3% utilization and had raised its 0.70 to 0.73
with warning ``GPL-0302``, so 0.76 leaves room for the drop's cells.

11.2 Queues of the netlist drop
-------------------------------

The drop adds as many queues as fit under the tool's 35,000 placed cells, at
the placed cells per queue measured between the full and the reduced block,
and at least four. Both blocks were built with the second release's settings
on the floorplan grid, and their placed cells are signoff's ``placed_cells``.
The arithmetic is given in the table below.

==========================================  ==============================
Quantity                                    Value
==========================================  ==============================
Pre-drop start, 64 queues                   31,491 placed cells
Reduced block, 8 queues                     7,176 placed cells
Placed cells per queue                      (31,491 − 7,176) / 56 = 434.2
Room under 35,000                           3,509 cells
Queues added                                floor(3,509 / 434.2) = 8
Expected placed cells of the drop           31,491 + 8 × 434.2 = 34,965
==========================================  ==============================

The first drop therefore had 72 queues. It placed 36,950 cells on the
floorplan grid, 1,950 over the limit, because a queue beyond 64 costs more
than one of the first 64. The queue index widens from 6 to 7 bits, and every
per-queue table, mux and first-set search of the scheduler and the queue
manager grows with it, which the difference between the full and the reduced
block, both at or below 64 queues, does not show. The drop's own figures give
the cost of the added queues, and the count is set again from them in the
table below.

==========================================  ==============================
Quantity                                    Value
==========================================  ==============================
Drop of 72 queues, floorplan grid           36,950 placed cells
Placed cells per added queue                (36,950 − 31,496) / 8 = 681.75
Room under 35,000 (pre-drop start rebuilt)  3,504 cells
Five queues                                 31,496 + 5 × 681.75 = 34,905
Four queues                                 31,496 + 4 × 681.75 = 34,223
Queues added                                4
==========================================  ==============================

Five queues would leave 95 cells, less than the 116 cells by which the first
release's two starts of one netlist differed (34,872 and 34,756), so the
platform start could pass the limit. The drop therefore adds the four queues
that the rule gives as its least, and has 68 queues. Queue identifiers stay 7
bits wide, so the ports do not change. The wrapper top ``packet_buffer_drop``
(``blocks/packet_buffer/drop``) sets ``NUM_QUEUES = 68`` and changes nothing
else. The signal pins of the drop and of the pre-drop start stand where the
pre-drop start's build at commit 5c42a2f placed them
(``blocks/packet_buffer/drop/pins.tcl``, generated from that build), because
the pin placer otherwise moves them with each new placement, and the 72-queue
drop's pins had moved. Both starts therefore keep one pin plan when the
netlist changes.

The count was set on the builds named in the tables above. With the RTL of
967d14b and the repair rounds of 4e628f8 the pre-drop start places 33,114
cells, and the drop 34,723 on the floorplan grid and 34,684 on the platform
grid.

12 Open items
=============

The open items are given in the table below.

==================================  ========================================================
Item                                State
==================================  ========================================================
Antenna diodes beside SRAM inputs   not placed; the kit's SRAM LEFs carry antenna areas,
                                    so the flow's own antenna repair sees their pins
Mode half in the flow               the flow repairs mode full alone; mode half is met by
                                    the same layout on the reduced block at signoff
First release's platform start      −0.69 ns of setup in both modes; it has no repair rounds
==================================  ========================================================
