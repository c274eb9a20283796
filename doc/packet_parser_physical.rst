========================================
Packet parser physical design datasheet
========================================

1 Design
========

The packet parser is built by the stock flow (OpenROAD-flow-scripts, platform
ihp-sg13g2) from the RTL in ``blocks/packet_parser/rtl``. The full block (top
``packet_parser``) has four classification entries and a CRC-32 flow hash. The
reduced block (top ``packet_parser_small``) has two entries and a CRC-16 and
proves the flow on a smaller netlist. The parameters of both are those of the
Packet parser functional data, section 11. The block has one clock, ``clk``,
one reset, ``rst_n``, and one mode, ``func``. It holds no SRAM, so all of its
current is drawn by standard cells.

The block is the core of a wire-bonded chip. Its supply enters the core ring
from two pad pairs, and its supply pins lie on the ring at those pads only.

Every block is built from two start grids (section 5), which differ only in
the pitch of the TopMetal1 and TopMetal2 straps. Every start is built with the
second release's settings (section 7), which repair each corner in a session
of its own and end routing with repair rounds timed as signoff times them.

2 Floorplan
===========

2.1 Core size
-------------

The core is sized so that the standard cells of the floorplan netlist fill 65%
of the rows. The cell area is taken after the synthesis buffers are removed
(``REMOVE_ABC_BUFFERS``), so the repair buffers and the clock tree come on top
of it. The core is square to within a row, because the block has no macro to
set its shape.

The core origin lies at (17.76, 18.90) um, on the site grid (0.48 um) and the
row grid (3.78 um), with the ring in the margin between core and die, as for
the packet buffer. The figures of both blocks are given in the table below.

================================  ==================  ==================
Quantity                          Full                Reduced
================================  ==================  ==================
Standard cells (floorplan)        16,489              11,599
Synthesis buffers removed         1,764               1,307
Cell area                         274,916 um²         182,801 um²
Rows needed at 65%                422,948 um²         281,232 um²
Sites across                      1,355               1,105
Rows                              172                 140
Core                              650.40 x 650.16     530.40 x 529.20
Die                               685.92 x 687.96     565.92 x 567.00
Utilization of the rows           65.0%               65.1%
================================  ==================  ==================

For the full block the square root of 422,948 um² is 650.3 um. The width is
rounded to 1,355 sites (650.40 um) and the height, 422,948 / 650.40 =
650.3 um, to 172 rows (650.16 um). The reduced block is sized the same way
from 281,232 um², at 1,105 sites and 140 rows.

2.2 Pins
--------

The 301 signal pins stand on two sides, as given in the table below. The
supply pads (section 4) stand at the middle of the same two sides.

=======  ===========================================  =====
Side     Ports                                        Pins
=======  ===========================================  =====
West     ``clk``, ``rst_n``, ``in_*``, ``cfg_*``      158
East     ``out_*``, ``vector_*``                      143
=======  ===========================================  =====

3 Clock period
==============

The period is the shortest at which the stock flow can still close at the slow
corner (1.08 V, 125 °C). It is found as for the packet buffer (Packet buffer
physical design datasheet, section 3). The floorplan netlist is spread by a
scratch global placement, high fanouts are buffered (``repair_design``) and
setup is repaired against a margin of 5 ns, so that the remaining slack shows
how far the logic can be pushed. Clocks are ideal, with the constraints'
0.15 ns setup uncertainty and 5% late derate. The packet buffer's
``floorplan_estimate.tcl`` is run unchanged on the parser's floorplan.

Both tops were estimated at a trial period of 10.4 ns. The worst register path
of each runs from a flag of the header walk into the classification result,
through the key, the ternary compare and the priority choice. The figures of
the two paths are given in the table below (slow corner, at the trial period).

==========================================  ================  ==================
Step                                        Full              Reduced
==========================================  ================  ==================
Start                                       ``u_walk.ipv4``   ``u_walk.tcp``
End                                         ``class_result``  ``class_result``
Clock to output, logic and wire             7.88 ns           9.02 ns
Setup time                                  0.21 ns           0.25 ns
Uncertainty                                 0.15 ns           0.15 ns
Path, with setup and uncertainty            8.24 ns           9.42 ns
==========================================  ================  ==================

Setup reads about 0.6 ns worse at global route than after the clock tree, so
the period takes that allowance on top. For the full block this gives
8.24 + 0.6 = 8.84 ns, rounded up to 8.9 ns. The reduced block's path is the
longer of the two, and 9.42 + 0.6 = 10.02 ns is rounded up to 10.1 ns, which
is the reduced block's own period. The constraints tell the two tops apart by
the reduced top's instance ``u_parser``.

The port paths are budgeted as a share of the period (section 6), so they are
checked apart. The vector port's paths from the beat registers to
``vector_data`` were the worst port paths, with 4.09 ns inside the full block
(uncertainty included) at the trial period. With 40% of the period outside,
they need 0.6 P ≥ 4.09 + 0.6 ns, that is 7.8 ns, below the register paths.

The full block was estimated again at 8.9 ns. The worst slack was then
1.02 ns, on the paths from ``u_vector.beat`` to ``vector_data``, and no
register path was worse. This is more than the 0.6 ns allowance, so the logic
may close a little below 8.9 ns. The period stays at the one derived from the
trial estimate, as the method takes it, and the two full starts closed with
0.15 and 0.30 ns of setup slack at signoff's slow corner (section 9).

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
Full     VDD     TopMetal1  3.76      303.98    682.16    303.98
Full     VSS     TopMetal1  10.76     383.98    675.16    383.98
Reduced  VDD     TopMetal1  3.76      243.50    562.16    243.50
Reduced  VSS     TopMetal1  10.76     323.50    555.16    323.50
=======  ======  =========  ========  ========  ========  ========

5 Start grids
=============

5.1 Recipe
----------

Both grids are built by pdngen with the platform's recipe, given in the table
below. Only the pitch of the TopMetal1 and TopMetal2 straps differs. The block
has no macro, so there is no macro grid.

==========================  ==========================================================
Part                        Shapes
==========================  ==========================================================
Rails                       Metal1 followpins, 0.44 um, pitch 7.56 um per net
Straps                      TopMetal1 (vertical) and TopMetal2 (horizontal), 2.2 um,
                            offset 13.6 um, at the start's pitch
Ring                        TopMetal1 and TopMetal2, 5 um wide, 2 um apart, 4.5 um
                            from the core
Connections                 Metal1 to TopMetal1, TopMetal1 to TopMetal2
==========================  ==========================================================

5.2 Pitches
-----------

The platform start keeps the platform's pitch of 75.6 um. The floorplan start
takes the widest pitch at which the flow's own floorplan power estimate drops
at most 2.5% of VDD (30 mV) from the real feed, which is a margin of two on the
5% limit. The method is the packet buffer's (Packet buffer physical design
datasheet, section 5.2), and the packet buffer's ``floorplan_estimate.tcl`` is
run unchanged.

The estimate is the floorplan's ``report_power``, with pin capacitance only and
the default activity, at the larger of the two corners. For the full block it
is 49.9 mW at the fast corner (27.1 mW at the slow one), that is 41.6 mA into
each net, or 20.8 mA through each feed point. For the reduced block it is
30.7 mW (18.1 mW at the slow corner).

The default activity adds up the densities at the inputs of an XOR gate, so
4,590 drivers of the full block read more than one transition per cycle, which
no net makes without glitches. With those drivers capped at one transition per
cycle and a duty of one half, working forward from the registers, the estimate
at the fast corner read 52.4 mW instead of 49.9 mW. The two figures lie within
5% of each other, so the default is kept, as the method has it.

The drop was found with ``analyze_power_grid`` on the floorplan database, with
the cells spread by a scratch global placement, the feed pins of section 4 as
the only sources and the kit's LEF resistances. The drops at the trial pitches,
worst of VDD and VSS, are given in the table below.

==========  ============  ============
Pitch       Full          Reduced
==========  ============  ============
30.24 um    6.5 mV        5.2 mV
45.36 um    8.4 mV        5.8 mV
60.48 um    9.2 mV        7.9 mV
75.60 um    14.0 mV       13.5 mV
90.72 um    15.3 mV       15.0 mV
105.84 um   18.9 mV       14.8 mV
113.40 um   20.3 mV       14.0 mV
120.96 um   21.7 mV       24.7 mV
128.52 um   22.5 mV       31.7 mV
143.64 um   24.1 mV
158.76 um   28.4 mV
166.32 um   28.8 mV
173.88 um   29.4 mV
181.44 um   30.5 mV
==========  ============  ============

As on the packet buffer, the drop does not grow evenly with the pitch, because
much of it lies beside the feed points, where the distance that a pad's current
runs along the ring before it meets a TopMetal2 strap changes from one step to
the next. The scan runs upward from 30.24 um in steps of one rail pair
(7.56 um) and takes the last pitch before the first failure. For the full
block that is 173.88 um, at which the estimate drops 29.4 mV (2.45%), with four
straps of each layer across the core against nine at the platform's pitch. For
the reduced block it is 120.96 um.

The pitches of the three starts are given in the table below.

==========  ==========  ============
Block       Start       Strap pitch
==========  ==========  ============
Full        platform    75.60 um
Full        floorplan   173.88 um
Reduced     floorplan   120.96 um
==========  ==========  ============

6 Constraints
=============

One SDC file (``blocks/packet_parser/flow/packet_parser.sdc``) serves the flow,
the repair rounds and signoff. signoff and the rounds name the mode ``func`` in
``SIGNOFF_MODE``, and any other name stops the SDC. The flow gives none.

The clock is ``clk`` at 8.9 ns, or 10.1 ns on the reduced top (section 3).
Uncertainty is 0.15 ns for setup and 0.05 ns for hold, and the derate is 5%
early and late.

The stream and configuration ports get budgets against the mean clock arrival
of the registers (``at_mean_arrival``), which follows the built tree. The
budgets are given in the table below, with a sg13g2_buf_4 driver on every
input and 10 fF on every output.

=======  ==============  ==============  ==============
Ports    Minimum         Maximum         At 8.9 ns
=======  ==============  ==============  ==============
Inputs   0.1 ns          40% of period   0.1 to 3.56 ns
Outputs  0.0 ns          40% of period   0.0 to 3.56 ns
=======  ==============  ==============  ==============

``rst_n`` is asynchronous. It reaches only the reset synchronizer, and is
bounded to half a period with ``-ignore_clock_latency`` and no hold check.
The synchronized reset is timed as an ordinary path, with recovery and
removal checks at every register.

7 Flow
======

7.1 Settings
------------

The settings of ``blocks/packet_parser/flow/config.mk`` are given by stage in
the table below. There is only one set, the second release's.

===========  =====================================================================
Stage        Settings
===========  =====================================================================
All          ``CORNERS = slow``, the cells' slow Liberty up to routing;
             ``SETUP_SLACK_MARGIN = 0.2``, ``HOLD_SLACK_MARGIN = 0.02``,
             ``CAP_MARGIN = 35``, ``SLEW_MARGIN = 35``
Synthesis    slang front end; ``ABC_AREA = 1``; ABC's clock at the block's
             period (8.9 or 10.1 ns)
Floorplan    ``REMOVE_ABC_BUFFERS = 1``; die and core of section 2; tracks at
             0.48 um across and 0.42 um upward on Metal1 to Metal5
             (``tracks.tcl``); layer adjustment 0.3 for placement
             (``fastroute.tcl``); signal pins west and east (``io.tcl``);
             rows left whole (``tapcell.tcl``); grid (``pdn.tcl``) and feed
             pins (``feed.tcl``)
Placement    ``PLACE_DENSITY = 0.76``
Clock tree   ``CTS_CLUSTER_SIZE = 8``, ``CTS_BUF_DISTANCE = 100``;
             ``SKIP_CTS_REPAIR_TIMING = 1`` with ``post_cts.tcl``, which reads
             the SDC again with the tree built, then repairs setup and hold and
             legalizes
Routing      layer adjustment 0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4
             and Metal5 (``global_route.tcl``); antenna repair on; fill cells
             sg13g2_fill_1, _2, _4 and _8, without decap
Rounds       a hold round of mode ``func`` at the fast corner, then a setup
             round at the slow corner, each extracted and timed with the SDC
             and signoff's capacitance scale; ``ROUND_SETUP_MARGIN = 0.02``,
             ``ROUND_HOLD_MARGIN = 0.02``; both sets timed again after them,
             and up to two more rounds of a set that still fails
             (``ROUND_EXTRA_PASSES = 2``)
===========  =====================================================================

The values that differ from the packet buffer's second-release settings are
given in the table below with their reasons.

===================  ================  ================  ================================================
Setting              Packet buffer     Packet parser     Reason
===================  ================  ================  ================================================
Clock and ABC        10.4 ns           8.9 ns, 10.1 ns   section 3
Die and core         SRAM rows         square core       section 2.1
Floorplan pitch      128.52 um         173.88 um         section 5.2
ROUND_MODES          full half         func              one mode
SRAM views, macros   12 SRAMs          none              no SRAM; no macro placement, halo or macro grid
===================  ================  ================  ================================================

The placement density is the packet buffer's second-release figure, for a
reason of its own. Global placement counts the full block's cells with their
pin density at 0.707 of the rows (0.714 on the reduced block), and raised a
density of 0.70 to 0.71 and 0.72 with a warning. ``repair_design`` then adds about 6% of cell area (5.8% in the
floorplan estimate of section 3), so 0.707 x 1.06 = 0.75, and 0.76 holds it.

The capacitance and slew margins are the packet buffer's, which its SRAM
pins set. The parser has no SRAM pin, and the margins stand until its own
sign-off shows what extraction adds to the flow's estimate on this block.

Every stage's database is kept in the results folder
(``results/ihp-sg13g2/packet_parser/base``), from ``1_synth.odb`` to
``6_final.odb``, with the rounds' ``5_4_round*.odb`` between routing and
finishing.

7.2 Runs
--------

``make packet-parser-start SIZE=full|small START=platform|floorplan`` runs the
flow in ``build/packet_parser/SIZE/START``. ``SOURCE=head`` builds from the
committed files of HEAD, from the same export as the packet buffer's, so that
a long run never reads a file that is edited while it goes.

The stages are run by ``scripts/run_flow.sh``, which serves both blocks. A
stage is redone when the content of its inputs changes, never because of a
file date. Each stage keeps a SHA-256 stamp made of the previous stage's stamp,
its section of ``config.mk``, its own scripts (and for synthesis the RTL and
the SDC), and the versions of openroad and yosys. A script in the flow folder
that belongs to no stage stops the run.

The judged full-size starts and the runs on them are the targets of
``mk/fullsize.mk`` with ``FULL_BLOCK=packet_parser``:
``make fullsize-start/START``, ``fullsize-pgstrap/START``,
``fullsize-noedit/START`` and ``fullsize-baseline/START``, with results under
``build/fullsize2/parser/START``. They judge mode ``func`` only and pass
``--modes func`` to the judging script.

The floorplan estimates of sections 3 and 5 are run on a floorplanned build
with the packet buffer's script and the parser's configuration:

.. code-block:: sh

   make -C $FLOW_HOME DESIGN_CONFIG=blocks/packet_parser/flow/config.mk \
     WORK_HOME=WORK PACKET_PARSER_SIZE=full PACKET_PARSER_START=floorplan \
     CORNERS="slow fast" run \
     RUN_SCRIPT=blocks/packet_buffer/flow/floorplan_estimate.tcl \
     FLOORPLAN_ESTIMATE=grid GRID_ESTIMATE_LIMIT_PCT=2.5

and ``FLOORPLAN_ESTIMATE=timing TIMING_ESTIMATE_MARGIN=5.0`` with
``CORNERS = slow`` for the timing estimate.

8 Reduced block start
=====================

The reduced block was built with the floorplan start on three cores, from the
settings above. It was not judged by signoff, so the figures given in the
table below are the flow's own, from its reports and the repair rounds' logs.

=================================  ==============================================
Figure                             Value
=================================  ==============================================
Placed cells                       13,842 (11,599 at the floorplan)
Utilization of the rows            76.9%
Setup slack at global route        0.89 ns, slow corner
Hold round, fast corner            worst hold slack 0.07 ns, no setup miss;
                                   nothing repaired
Setup round, slow corner           worst setup slack 0.71 ns, worst hold slack
                                   0.22 ns; nothing repaired
Router violations                  0, and no antenna violation
=================================  ==============================================

The repair rounds time the extracted block with the SDC and signoff's
capacitance scale (1.12 at the slow corner, 0.88 at the fast one). Neither
round found an endpoint to repair, so the block left the rounds as routed.

The run times of the stages are given in the table below (three cores, in
seconds).

===========  =======
Stage        Time
===========  =======
Synthesis    13
Floorplan    12
Placement    61
Clock tree   15
Routing      647
Rounds       31
Finishing    46
Total        825
===========  =======

9 Full block starts
===================

Both full starts were built on four cores from the settings above and judged
by signoff in its placement, grid, routing and timing groups (mode ``func``,
all three corners). Power, drop, DRC, LVS and equivalence were not run. The
figures are given in the table below.

=================================  ======================  ======================
Figure                             Platform start          Floorplan start
=================================  ======================  ======================
Placed cells                       19,823                  19,842
Utilization (signoff)              77.3%                   77.4%
Setup slack at global route        0.38 ns                 0.22 ns
Hold round, fast corner            hold 0.06 ns, setup     hold 0.07 ns, setup
                                   met; nothing repaired   met; nothing repaired
Setup round, slow corner           WNS −0.12 ns, TNS       WNS and TNS 0, setup
                                   −0.79 ns on 16          slack 0.15 ns; nothing
                                   endpoints; one cell     repaired
                                   resized, six nets
                                   routed again
Setup slack (signoff)              0.30, 2.33, 3.42 ns     0.15, 2.22, 3.37 ns
at slow, typical, fast
Hold slack (signoff)               0.20, 0.12, 0.06 ns     0.21, 0.13, 0.07 ns
at slow, typical, fast
Clock skew, latency (slow)         0.15 ns, 1.17 ns        0.14 ns, 1.16 ns
Router violations                  0                       0
=================================  ======================  ======================

Every check of the four groups passes on both starts. The setup slack that the
rounds read on the extracted block agrees with signoff's (0.302 ns after the
platform start's round against 0.302 ns, 0.15 ns on the floorplan start
against 0.154 ns). The platform start's worst endpoints lay in the
classification result (``u_classify.class_result``), the path that set the
period in section 3.

The block places at about 19,800 cells, 20% above the 16,489 of the floorplan
netlist, of which about 750 are clock buffers and 2,440 repair buffers. This
is below the specification's aim of 22,000 cells.

The run times of the stages are given in the table below (four cores each, in
seconds).

===========  ========  =========
Stage        Platform  Floorplan
===========  ========  =========
Synthesis    17        22
Floorplan    12        15
Placement    89        90
Clock tree   22        24
Routing      788       805
Rounds       209       36
Finishing    52        57
Total        1,189     1,049
===========  ========  =========

10 Open items
=============

The open items are given in the table below.

==================================  ========================================================
Item                                State
==================================  ========================================================
Full-size starts                    power, drop, DRC, LVS and equivalence not run; the
                                    judging script runs modes full and half only, and
                                    takes the parser's mode once it reads ``--modes``
Reduced block sign-off              no signoff configuration; judged by the flow's own
                                    reports only
Capacitance and slew margins        taken from the packet buffer, not yet sized from the
                                    parser's own sign-off
==================================  ========================================================
