=====================================
pgstrap post-route power-grid repair
=====================================

1 Function
==========

pgstrap adds power-grid metal to a routed and extracted IHP SG13G2 block of up
to 35,000 placed cells. It solves the static drop and the branch currents of
every supply net in every mode, and adds straps and via stacks in free tracks
and via sites, worst first, until every node meets the drop limit and every
strap and via meets its current limit, or until no legal metal is left. It never
moves a cell or a signal wire.

The tool has two parts. A Tcl layer runs inside openroad. It exports the routed
block as DEF with a sidecar file, applies a change list to a copy of the
database, and runs the timing guard. A Rust engine reads the LEF, the DEF and
the sidecar, builds and solves the grid, chooses the edits and writes the change
list and the report. All files that pass between the two parts are plain text
and are described in section 4.

A run is held to the limits in the table below.

========================  =========================================  ==========================================
Quantity                  Limit                                      Source
========================  =========================================  ==========================================
Static drop               5% of VDD (60 mV at 1.2 V) on every         specification; an input of every run
                          supply net in every mode, from the feed
Wire current density      per layer, table 3.1                        technology LEF and process specification
Via current               per cut, table 3.1                          process specification
Timing                    no new setup or hold violation at the slow  specification
                          and fast corners, 5% derate; WNS and TNS
                          no worse than a rerun with no edits
DRC and LVS               no new error                                specification
Block size                35,000 placed cells                         specification
========================  =========================================  ==========================================

The drops of the levels of a hierarchy add, so the drop limit stands for the
block's share of the chip budget. It is given in percent of the supply
(``--drop-limit-pct``, or ``DROP_LIMIT_PCT`` in the rules file) and is 5 by
default.

2 Operation
===========

2.1 Steps
---------

A run has the steps below. Each reads files and writes new ones, and the input
database is never overwritten.

=====  ==============================  ==========================================================
Step   Command                         Result
=====  ==============================  ==========================================================
1      ``pgstrap::export``             routed DEF and sidecar of the block
2      ``pgstrap fix``                 change list and report
3      ``pgstrap::apply``              new database, DEF and GDS with the edits as special wires
4      ``pgstrap::guard``              timing of the changed block at both corners in every mode,
                                       and the nets that must be kept out, if any
5      ``pgstrap fix --replay``        a new change list without the groups near kept-out nets
=====  ==============================  ==========================================================

Steps 3 to 5 repeat while the timing bars are broken. Rounds 2 to 4 select
again around the kept-out nets, and every later round only withdraws
(section 6).

2.2 Engine
----------

Every metal and cut shape of the block, whatever its net, is entered into a
per-layer index with its net. Macro obstructions and pin shapes are placed from
the LEF with the instance's orientation.

For each supply net the engine solves the resistive network that openroad's
power-grid analysis (``analyze_power_grid``) builds, which is the network that
signoff's drop check solves. The export runs that analysis once per supply net
with the layer resistances of the technology LEF (``RESISTANCE RPERSQ`` for a
wire, ``RESISTANCE`` per cut for a via) and writes the network with
``write_pg_spice``, together with the node of every instance terminal. In that
network each cell terminal is joined by 1 mohm links to every Metal1 node under
its pin, and the rails are cut at the edges of the cells' pin shapes. Both
change the drop by far more than the margin of a tool run. With a network of
its own (one tap per pin on the drawn rail), the engine read 15 to 25% more
drop than signoff on the full packet buffer and up to 23% less at short rail
pieces of the reduced one (Engine and signoff correlation records). Solving
openroad's network removes that difference at its cause.

Each resistor of the network is entered as follows:

* between two nodes of one routing layer, as a piece of the DEF shape of the
  net that holds both ends, which gives the piece its width for the current
  limit and lets new metal join the shape between the ends,
* between two layers, as a via with Rcut / R cuts,
* from a terminal node, or on one layer where no single shape holds it (a
  detour through a cell's pin metal), as a link with no current limit.

The nodes that the analysis holds as sources are held at the supply voltage
(0 V for a ground net). The export feeds each net at its block pins, where
signoff feeds it at the source boxes of its configuration, so the engine reads
about 1 to 2% less drop than signoff (section 2.8).

An instance's current is shared equally over its terminals on the net, as the
analysis shares it, so an SRAM draws half of its current at ``VDD!`` and half
at ``VDDARRAY!``. New metal of an edit group is built by the engine's own rules
(R = Rsq L / W for a wire, Rcut / cuts for a via array). Where a new via lands
on an existing shape between two nodes of the network, the resistor between
them is split in proportion to length. Where it lands on a shape with no
resistor under it (a macro pin, which the analysis models only between its own
vias), the shape is extended from its nearest node.

Before every factorization the graph is checked for pieces that no path joins to
a feed. Such a piece in the input stops the run with its net, layer and place,
and nothing is written. Such a piece made by an edit group drops that group.

The graph is solved once per net with every mode as a right-hand side. A node
fails when its drop exceeds the limit. A wire edge fails when its current
exceeds the layer's limit for its width, and a via edge when its current per cut
exceeds the cut limit.

2.3 Hot spots
-------------

Failing nodes and edges are clustered into hot spots, separately for each net
and mode. Two failures belong to one hot spot when they lie within one strap
pitch of each other. A hot spot keeps its identifier for the whole run, and a
later failure that overlaps a known hot spot takes its identifier.

2.4 Edit groups
---------------

Every edit is an edit group, which is checked, scored, kept and dropped whole.
The kinds are listed in the table below.

=================  ======================================  =====================================================
Kind               Metal                                   Joins
=================  ======================================  =====================================================
``strap``          TopMetal1 (vertical), TopMetal2         the grid of its net at both ends, with end vias and a
                   (horizontal), Metal5 (horizontal),      stack at every free crossing with a rail of its net in
                   Metal4 (vertical), in a free track      the hot spot
``stack``          Via1 to TopVia1 with pads on Metal2     a strap to a Metal1 rail where every layer of the stack
                   to Metal5                               has a free site
``reinforce``      extra cuts or a parallel via array      the same two shapes as an overloaded via
``macro_feed``     Metal5 bars over a macro's Metal4       the macro's supply pins to the grid above
                   supply pins, with Via4 and TopVia1
=================  ======================================  =====================================================

2.5 Legality
------------

A new shape keeps the spacing table's distance (width and parallel run length)
to every shape of another net, meets the layer's minimum width and area, and
keeps via enclosure and cut spacing. No new shape enters a macro obstruction, a
placement or routing blockage on its layer, a dont-touch region, or a cell pin
of another net on its layer. The vias of one group keep the cut spacing from
each other, which the checks against the layout alone miss where a strap
joins two neighbouring pieces of its net. Groups chosen into one batch are
checked against each other.

Some nets get an extra clearance of ``CLOCK_CLEARANCE_TRACKS`` track pitches
of the new shape's layer (2 by default) on top of the spacing. The worst slack
of a net is its lowest setup or hold slack over every corner and mode. Every
net of the clock network in any mode, every net whose worst slack is below the
slack threshold, and every net named by ``KEEPOUT_NET`` gets the clearance on
each layer that carries the net and on the routing layers directly above and
below. Nets that fail at the start get the same clearance and no more. Most of
the capacitance that a new shape adds to a wire comes from its own and the
adjacent layers, and a plan-view clearance on every layer closed every stack
site of the reduced packet buffer. The timing guard of section 6 holds what the
clearance leaves. No new shape comes
closer to any routing shape of such a net (wire, via pad or pin) than the
largest spacing of the new shape's layer plus the clearance. A new wire that lies
inside metal of its own net is refused, because it adds no conductance. A new
wire also stays off the outline of every placed cell that has a signal pin on
a net on the wire's layer or on the routing layer below it, because the
detailed placer reserves those layers for the cell's pin access and its
placement check fails on a supply wire there. A via's own enclosures are not
held to that rule. No new wire overlaps a supply pin of the block (a ``FEED``
rectangle of the sidecar) on the pin's layer, and only a via pad may land on
one. Signoff feeds the net at its source boxes over the pins, and a strap
over part of a pin changes that feed. In the second reach run a TopMetal1
VSS strap over 1.5 um of the left VSS pin raised signoff's VSS drop from 10.7
to 12.9 mV, where the engine read 10.2 mV. A via pad (new
metal no longer than 5 um either way) keeps the clearance from clock and
kept-out nets only. A pad adds far less capacitance than a strap, and on
Metal1 and Metal2 the low-slack nets' cell pins lie within the clearance of
nearly every stack site on a rail.

2.6 Selection
-------------

A candidate group is reduced onto the existing nodes that it joins (the Schur
complement of its own nodes), and the adjoint of the summed excess (drop over
the limit and current over the limit, over every net and mode) gives its
first-order gain. The four best candidates of a hot spot by that estimate are
confirmed by trial solves, a low-rank update of the net's factor (a direct
update up to 24 joined nodes, and conjugate gradients preconditioned by the
factor above that). A group's score is its confirmed gain divided by its cost,
which is its metal area plus the coupling capacitance that it adds to each
neighbouring signal net, weighted by that net's slack. A drop hot spot wider
or taller than two strap pitches of its net is searched as tiles of one pitch,
each around its own worst node, so one large hot spot can take a group in
every tile. An iteration searches the 32 worst open hot spots or tiles, and
the next 32 only when none of these gives a group. The best group of each
searched spot that does not conflict with the groups already taken joins the
batch. The grid is solved again and the loop repeats until nothing fails, no
candidate is left, or the iteration limit is reached.

In a round with kept-out nets, a drop hot spot or tile whose own region
gives no group that relieves it is searched again over the whole die, for
straps nearest first outside its region, with rail stacks only inside it.
Such a strap shunts the grid between the spot and the ring, where the
clearances of the kept-out nets close every site beside the spot. In the
sixth full-size try this took the reselection from 11.896 to 11.582 mV on VDD
against an aim of 11.640 mV.

A hot spot or tile whose search confirms no group is not searched again
until metal changes within the reach of that search. The reach is the
spot's region, which any added or withdrawn metal opens, and every strap
line that the search tried, from die edge to die edge, which only withdrawn
metal opens. Metal is within a reach when its group's bounding box, grown by
3 um, overlaps it. A withdrawal can free a track on a tried line or in the
region, and added metal within the region can give a new crossing or stack
landing beside the spot. Added metal that crosses a tried line away from the
region can give that line a new end, but it does not open the search: each
die-wide strap that a round keeps crosses every tried line of the other
direction, so every tile would be searched again after each such strap. A
site that such a crossing opens near the region is found by the re-search
below, which searches every open hot spot again in its region before it is
reported as unfixable. A kept-out net that is set free comes with a new
round, which starts with no such record.

Selection never takes an edit back within one run, so a group can take the only
site of another hot spot. Before a hot spot is reported as unfixable, it is
searched again with the run's own groups removed. If a site appears there, the
blocking groups are withdrawn, both hot spots are selected again, and the
result with the smaller summed excess is kept.

2.7 Replay
----------

A change list is replayed against a fresh export, for example after a netlist
drop, which builds the clock tree again and retimes every net. Every group of
the list is checked on the fresh export with the whole of section 2.5, as if
the selection had proposed it there. This covers spacing, width, area,
enclosure and cut spacing, obstructions, blockages, dont-touch regions, supply
pins and the pin access of the cells, a wire inside metal of its own net, the
cut spacing between the group's own vias, and the clearances of the clock
nets, the low-slack nets and the kept-out nets as the fresh sidecar and the
rules file give them. A net that has become a clock net or a low-slack net
since the list was made gets its clearance against the replayed metal like
any other. The groups of the list are also checked against each other in the
order of the list, as one batch. A group is kept or dropped whole, so a strap
never stays without the stacks that feed it, and a group is never shortened
or moved to make it legal. A dropped group is reported with the first rule
that it breaks, as a word of the report (``spacing``, ``width``, ``area``,
``obstruction``, ``blockage``, ``dont_touch``, ``timing_keepout``,
``cut_spacing``, ``own_metal`` and so on) followed by the net and layer where
one is concerned (``timing_keepout clk_core_leaf_3@Metal3``). The grid is then solved with the kept groups, and the normal
selection loop runs on top of them unless ``--withdraw-only`` is given.

The report tells the groups of a replay apart by their origin. A group read
from the replayed list is ``replayed``, whether it is kept or dropped, and a
group that the run itself selects is ``new``.

With ``--withdraw-only``, a kept group whose own wire or via would then exceed
its current limit is dropped too, and this repeats until no group of the list
fails, so a withdrawal never leaves a new current-density violation on the
tool's own metal.

2.8 Aim
-------

The engine works to a limit somewhat below the judged one, because its
network is fed at the block pins where signoff feeds it at its source boxes,
and because openroad places the nodes of new metal a little differently from
the engine's own pieces. The residuals measured so far are given in the table
below, as the engine's worst drop minus signoff's.

==========================================  ==================  =================================================
Case                                        Residual            Source
==========================================  ==================  =================================================
Reduced block start, both nets and modes    -1.1 to -1.6%       Engine and signoff correlation on the reduced
                                                                packet buffer, section 4
Full block start, re-solved at the pins     -1.6% (VDD),        openroad's network solved with the block pins as
                                            -1.5% (VSS)         sources against signoff's ir, mode full
Full block, 84 groups added                 -0.08 to +0.10 mV   the engine's pieces against openroad's network
                                                                of the edited layout, at every loaded terminal
==========================================  ==================  =================================================

The engine therefore aims at 97% of the judged share, which covers the
feeding residual and the node placement of new metal with about 1% to spare.

2.9 Probe of open hot spots
---------------------------

After the last round the engine selects once more on the result, with no
timing clearance and no kept-out net (``pgstrap fix --replay --without-timing``).
A hot spot that this probe still leaves open for ``stack_blocked``,
``no_free_track``, ``dont_touch`` or ``macro_internal`` has no legal site of
the tool's edit kinds within its reach, whatever the timing rules. Such a hot
spot is reported as unfixable, and an instance of the judged result over the
drop limit is accepted only inside one of them (one placement site beside it
at most). A hot spot that the probe leaves open for ``iteration_limit`` or
``timing_keepout``, or relieves, is not unfixable.

3 Limits
========

3.1 Current limits
------------------

The limits of the grid's layers are given in the table below. Wire limits are
the technology LEF's ``DCCURRENTDENSITY AVERAGE`` in mA per um of drawn width,
with the absolute limits that the process specification gives for narrow lines
(SG13G2 Process Specification, section 2.15 Maximum Current Densities). The
same section gives the via limits per cut. The technology LEF states the same
numbers on its cut layers, where the LEF language's unit would be mA per um² of
cut area. The engine reads a cut layer's value as mA per cut, because that is
the process specification's meaning, and the two readings differ by 27.7 times
on Via1 to Via4.

=============  =====================  ==========================================
Layer          Limit                  Narrow lines
=============  =====================  ==========================================
Metal1         1 mA/um                0.36 mA for a width of 0.16 to 0.36 um
Metal2         2 mA/um                0.6 mA for a width of 0.2 to 0.3 um
Metal3         2 mA/um                0.6 mA for a width of 0.2 to 0.3 um
Metal4         2 mA/um                0.6 mA for a width of 0.2 to 0.3 um
Metal5         2 mA/um                0.6 mA for a width of 0.2 to 0.3 um
TopMetal1      15 mA/um
TopMetal2      16 mA/um
Via1 to Via4   0.4 mA per cut
TopVia1        1.4 mA per cut
TopVia2        10 mA per cut
=============  =====================  ==========================================

For a narrow line the limit is the larger of the absolute limit and the width
times the density limit. Currents are DC averages of the mode. ``EM_DERATE`` in
the rules file multiplies every limit and may only lower it.

3.2 Resistances
---------------

Sheet and cut resistances are taken from the technology LEF (Metal1
0.135 ohm/sq, Metal2 to Metal5 0.103 ohm/sq, 20 ohm per cut on Via1 to Via4).
A layer without a resistance is an input error.

4 File formats
==============

4.1 Common rules
----------------

The sidecar, the change list, the report and the rules file are line-oriented
ASCII. The first line is the version line. Fields are separated by spaces or
tabs, a ``#`` starts a comment that runs to the end of the line, and blank lines
are ignored. Names follow DEF, with escapes kept as written. Coordinates are
integers in database units, given by the ``UNITS`` record, which must equal the
DEF's ``UNITS DISTANCE MICRONS``. Only the rules file uses microns. Numbers of
other kinds are decimal, with an optional exponent. An unknown record, a missing
field or an unparsable number is an input error that names the file and line.

4.2 Sidecar
-----------

The sidecar is written by ``pgstrap::export`` beside the DEF. Several sidecar
files may be given to one run (for example one for each mode), and their
records are merged. Its records are listed in the table below.

=====================================================  ============================================================
Record                                                 Meaning
=====================================================  ============================================================
``PGSTRAP_SIDECAR 1``                                  version line
``UNITS <dbu_per_um>``                                 database units
``DESIGN <name>``                                      the DEF's design name
``SUPPLY <net> POWER|GROUND <volts>``                  a supply net and its nominal voltage
``FEED <net> <layer> <x0> <y0> <x1> <y1>``             a feed rectangle of a supply net, held at its voltage
``MODE <name>``                                        a mode (for example ``full``); at least one
``CORNER <name>``                                      a timing corner (for example ``slow``)
``CURRENT <instance> <mode> <amps>``                   average supply current of an instance in a mode
``SLACK <net> <corner> <mode> <setup_ns> <hold_ns>``   worst slack of a signal net's pins (``inf`` when untimed)
``CLOCK_NET <net> <mode>``                             a net of the clock network in a mode
``DONT_TOUCH <x0> <y0> <x1> <y1> <reason>``            a region that takes no new metal
``NETWORK <net> <network> <terminals>``                openroad's network of a supply net and its terminal nodes,
                                                       as paths from the sidecar's folder
=====================================================  ============================================================

The network file is the resistor list of ``write_pg_spice`` and must end with
``.END``, because openroad's writer can stop part way. The terminals file has
the version line ``PGSTRAP_TERMINALS 1``, a ``NET <net>`` record and one
``TERMINAL <instance> <pin> <node>`` record for each instance terminal of the
net. Either every supply net has a ``NETWORK`` record or none has, and without
them the engine builds a network of its own from the DEF as in earlier
versions.

An instance that draws current in one mode must have a ``CURRENT`` record in
every mode. An instance that the DEF lacks, or one that is not placed, is an
input error. A supply net of the DEF without a ``SUPPLY`` record, or a
``SUPPLY`` without a ``FEED``, is an input error.

4.3 Change list
---------------

The change list is written by ``pgstrap fix`` and read by ``pgstrap::apply`` and
by a later ``pgstrap fix --replay``. A record is never a deletion. Its records
are listed in the table below.

===============================================================  =========================================================
Record                                                           Meaning
===============================================================  =========================================================
``PGSTRAP_CHANGES 1``                                            version line
``UNITS <dbu_per_um>``                                           database units
``DESIGN <name>``                                                design name
``GROUP <group> <kind> <spot>``                                  opens an edit group of a kind (section 2.4) serving a
                                                                 hot spot
``WIRE <group> <net> <layer> <x0> <y0> <x1> <y1>``               one rectangle of metal on a supply net
``VIA <group> <net> <cut_layer> <cut_w> <cut_h> <rows> <cols>``  one via array centred at ``x y``, with cut spacing
``<x> <y> <space_x> <space_y> <bot_enc_x> <bot_enc_y>``          ``space_x space_y`` and the enclosures of the layers
``<top_enc_x> <top_enc_y>``                                      below and above the cut, all in database units
===============================================================  =========================================================

The ``VIA`` record is one line, the keyword followed by 15 fields. Every ``WIRE`` and ``VIA`` names a
group opened above it, and its net must be the group's only net. Identifiers of
groups are ``g`` followed by digits, and of hot spots the net, the mode and a
number (``VDD.full.12``).

4.4 Report
----------

Every run writes a report, also when no hot spot is found. Its records are
listed in the table below. Drops are in mV and currents in mA.

=====================================================================  ===========================================================
Record                                                                 Meaning
=====================================================================  ===========================================================
``PGSTRAP_REPORT 1``                                                   version line
``UNITS <dbu_per_um>``                                                 database units
``DESIGN <name>``                                                      design name
``LIMIT drop <mV>``                                                    the drop limit of the run
``NET <net> <mode> <worst_before> <worst_after> <unit> <fail_before>   worst figure of a net in a mode and the number of
<fail_after>``                                                         failing nodes, once with unit ``mV`` for drop and once
                                                                       with unit ``x`` for current over its limit (ratio)
``SPOT <spot> <net> <mode> <kind> <x0> <y0> <x1> <y1> <before>         a hot spot: ``kind`` is ``drop`` or ``current``, figures in
<after> <limit> <state> <reason> [<detail> ...]``                      mV or mA, ``state`` is ``fixed`` or ``open``, ``reason`` is
                                                                       ``-`` when fixed
``GROUP <group> <kind> <spot> <state> <gain> <metal_um2> <vias>        an edit group, ``state`` is ``kept`` or ``dropped``, and
<origin>``                                                             ``origin`` is ``replayed`` or ``new`` (section 2.7)
``DROPPED <group> <reason>``                                           why a replayed or withdrawn group was dropped
``TIME <step> <seconds>``                                              run time of a step
=====================================================================  ===========================================================

An open hot spot of a ``fix`` run carries one of the reasons below. A
``check`` run makes no search, so its open hot spots carry ``-``.

====================  ==========================================================================
Reason                Meaning
====================  ==========================================================================
``no_free_track``     no track on an allowed layer has room for a strap that reaches the grid
``stack_blocked``     every via site within reach is blocked by signal routing; the detail lists
                      the blocking nets and layers as ``net@layer``
``dont_touch``        the only sites lie in a dont-touch region, a ``KEEPOUT`` or a supply pin
``macro_internal``    the drop or current lies beyond a macro's supply pins
``timing_keepout``    every group that would relieve the hot spot, searched with the
                      clearances of section 2.5 ignored, enters one of them; the detail
                      lists up to eight of those nets as ``net@layer``
``iteration_limit``   the run stopped at its iteration or metal limit, or at its time limit
                      (``--time-limit``)
``withdraw_only``     the run only withdrew groups (``--withdraw-only``), and a legal group
                      would relieve the hot spot
====================  ==========================================================================

4.5 Rules file
--------------

The rules file is optional and written by the block owner. Its records are
listed in the table below. Lengths in this file are in microns.

=========================================  ==============================================================  ==============
Record                                     Meaning                                                         Default
=========================================  ==============================================================  ==============
``PGSTRAP_RULES 1``                        version line
``DROP_LIMIT_PCT <pct>``                   drop limit in percent of the supply                             5
``EM_DERATE <factor>``                     factor on every current limit, at most 1                        1
``STRAP_LAYERS <layer> ...``               layers that may take new straps                                 TopMetal1 TopMetal2 Metal5 Metal4
``STRAP_WIDTH <layer> <um>``               width of a new strap on a layer                                 the platform grid's
``SLACK_THRESHOLD_NS <ns>``                nets below this slack get the extra clearance (section 2.5)     0.1
``CLOCK_CLEARANCE_TRACKS <n>``             extra clearance in track pitches                                2
``KEEPOUT <x0> <y0> <x1> <y1> <reason>``   a region that takes no new metal                                none
``KEEPOUT_NET <net> <reason>``             a net whose clearance no new shape may enter (section 6)        none
``MAX_ITERATIONS <n>``                     limit of selection iterations                                   400
``MAX_GROUPS <n>``                         limit of kept edit groups                                       2000
=========================================  ==============================================================  ==============

5 Commands
==========

5.1 Engine
----------

The engine is one program with the subcommands below.

::

   pgstrap check --lef FILE... --def FILE --sidecar FILE... [--liberty FILE...]
                 [--rules FILE] [--drop-limit-pct PCT] --report FILE
   pgstrap fix   --lef FILE... --def FILE --sidecar FILE... [--liberty FILE...]
                 [--rules FILE] [--drop-limit-pct PCT] [--replay FILE]
                 [--withdraw-only] [--without-timing] [--time-limit SECONDS]
                 --changes FILE --report FILE

``check`` solves the grid and writes the report with no edits. ``fix`` also
chooses edits and writes the change list. ``--without-timing`` selects with no
timing clearance and no kept-out net, for the probe of section 2.9. ``--time-limit`` stops the selection once the run has taken that many
seconds, a positive number, as section 6.1 gives it. A limit already spent when
the selection starts takes no group. ``--lef``
is given the technology LEF first. Without ``NETWORK`` records, ``--liberty``
is needed for every macro with more than one supply pin of one kind. The exit status is 0 when the run completed (hot spots may remain
open, as the report says), 1 on an input error and 2 on a usage error. On an
input error the message names the file, the line where there is one, and the
cause, and no output file is written or left behind.

5.2 Tcl layer
-------------

The Tcl layer is sourced into openroad and provides the commands below.

==========================================================  ====================================================
Command                                                     Action
==========================================================  ====================================================
``pgstrap::write_network -dir DIR -lef FILE``               writes openroad's network and the terminal nodes of
                                                            every supply net into DIR
``pgstrap::write_slacks -out FILE -mode NAME``              writes the net slacks of the one loaded corner
``pgstrap::export -def FILE -sidecar FILE -mode NAME``      writes the routed DEF and a sidecar for one mode:
``-power FILE [-feeds auto|LIST] [-clock_nets auto]``       supplies, feeds (the supply block pins by default),
``[-slacks FILES] [-network DIR]``                          instance currents from a power table (instance and
                                                            watts, as signoff's power check writes it), clock
                                                            nets, net slacks (from the slack files, or else of
                                                            the loaded corners), the networks, dont-touch
                                                            regions
``pgstrap::apply -changes FILE``                            checks the whole change list against the database,
                                                            then adds every wire and via as special wiring of
                                                            shape STRIPE on its net; on any error nothing changes
``pgstrap::guard -start DIR -result DIR -out FILE``         compares the timing reports of the start and the
                                                            changed block and writes the nets to keep out
==========================================================  ====================================================

``pgstrap::apply`` first checks that every net is a supply net of the database,
that every layer and cut layer exists, and that every shape lies inside the die.
Only then does it create any shape. An error ends the command with a message
that names the change list's line, and the database is left as it was.

6 Timing guard
==============

The changed block is extracted and timed again at the slow and the fast corner
in every mode, and held to the timing bars themselves: no endpoint that met
setup or hold at the start fails it now, and WNS and TNS of every mode and
corner are no worse than the start's plus the no-edit noise. The noise is
measured once for each netlist by applying an empty change list through export,
apply and judging.

When the bars are broken, the nets on the failing paths (launch and capture
clock branches included) are kept out, and every group within the clearance of
such a net is withdrawn. Of the nets on a failing path, only the three whose
extracted capacitance grew the most are kept out, because the new metal slows
a path only through the capacitance it adds (a path with no net that grew
keeps all of its nets out). In the seventh try the earlier rule, which kept
every net of a path with no net grown by more than 0.05%, kept out 961 nets
after round 3, and the withdrawal took the VSS groups. A long strap grows many nets
of a path a little. In the fifth full-size try the first round's seven straps
grew 5 to 16 nets on every path that they slowed, and keeping all 302 of them
out left no site for the VSS hot spot. A kept-out net gets the clearance of section
2.5 on every layer in plan view, because extraction adds the capacitance of a
strap to a wire beneath it across empty layers. Three rounds may select again
around the kept-out nets, because the metal that one reselection finds can
slow paths that no earlier round blamed, and a withdrawal then also takes the
groups that had fixed the VSS hot spot. In the seventh try round 2 slowed 10
new endpoints and round 3 one, by a fraction of a picosecond of TNS in mode
full, and the withdraw-only round 4 then left VSS at its start. Every later
round only withdraws (``--withdraw-only``),
and after it the grid is solved and the block is timed again. Withdrawal
continues until both the grid check and the timing bars show nothing that the
start did not have, which always ends, because the empty change list is the
start. A withdraw-only round that removes nothing more, or the seventh round,
is followed by the empty list.

6.1 End of a run
----------------

A layout is clean when the guard finds no broken timing bar on it. The run
keeps the best clean layout that it has timed, from every round and every
trial below, and the start counts as clean. Of two clean layouts the better is
the one with the lower worst drop that the engine reads over every net and mode
(``NET`` records of its report). Of two with equal worst drops the better is
the one with the lower sum of the worst drops of every net and mode, because
a worst node that no layout relieves would otherwise tie every layout with the
start, and of two equal in both the one with less metal.
A run therefore never ends above the drop of a layout that it has timed clean.

When the round that ends the run holds fewer groups than the last list that
broke the bars, the run searches that list for a larger clean subset before it
ends. A subset is a prefix of the list in its order, which is the order of
selection. The search bisects the length of the prefix between the largest
clean prefix known (at first the empty one) and the shortest broken one (at
first the whole list). Each trial replays the prefix with ``--withdraw-only``,
so that the engine gives its drop and drops nothing but groups over their own
current limit, then applies, extracts and times the trial's list and holds it
to the guard. A clean trial raises the lower bound and a broken one lowers the
upper bound. The search ends when the two bounds are one group apart, or when
its trials or its time are spent. The best clean layout of the run, trials
included, is the result, and its list, report and timing are those that the
run leaves in ``result``. A trial that fails to run (a crash, a missing
report or timing) ends the run with an error and is never taken as clean or
broken.

A run has a time budget, 40 minutes by default (``--time-limit``). The
reselection rounds get a time cap, so that the search keeps its share of the
budget. The share is the time of a trial, measured on the first round's
apply, extraction, timing and guard plus the engine's own time, times the
number of trials that a bisection of the longest list can need, at most eight.
A reselection round whose engine reaches its cap (``pgstrap fix
--time-limit SECONDS``) stops selecting, keeps the groups that it has chosen,
and reports the hot spots that it leaves open as ``iteration_limit``. The
first round and the withdraw-only rounds have no cap.

7 Input errors
==============

Bad or unsupported input gives a clear error and leaves the design untouched.
The cases below are errors.

==========================================  ===================================================
Case                                        Message names
==========================================  ===================================================
missing or unreadable file                  the path
layer of the change list or DEF unknown     the layer and the line
net unknown or not a supply net             the net and the line
record malformed                            the file, line and field
instance unplaced or missing from the DEF   the instance
supply piece with no path to a feed         the net, layer and place of the piece
units of the DEF and a side file differ     both values
LEF layer without resistance                the layer
==========================================  ===================================================
