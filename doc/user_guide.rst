==================
pgstrap user guide
==================

1 Function
==========

pgstrap adds power-grid metal to a routed and extracted IHP SG13G2 block. It
solves the static drop and the branch currents of every supply net in every
mode of the block, and adds straps, via stacks and via reinforcements in free
tracks and via sites, worst hot spot first, until the block meets its drop
limit and the kit's current limits or no legal metal is left. Cells, signal
wires and the existing grid are never moved or removed. The added metal is
written as a change list, which is applied to a copy of the routed database as
special wiring, so the result can be judged by signoff like any other layout.

The tool has a Tcl layer (``tcl/pgstrap.tcl``), which runs inside openroad,
and a Rust engine (``pgstrap``). The Tcl layer exports the block, applies a
change list and guards the timing. It also writes the resistive network of
each supply net that openroad's power-grid analysis builds, which is the
network that signoff's drop check solves. The engine reads that network, adds
the new metal to it by its own rules, solves it, and chooses the edits. The
method is given in the pgstrap specification, sections 2 and 6.

1.1 Flow of a run
-----------------

A whole run is made by one script, ``scripts/pgstrap_run.sh``, which takes the
routed database and leaves the result database, DEF and GDS in a folder of its
own. Its steps are listed in the table below.

=====================  ===========================================================================
Step                   Action
=====================  ===========================================================================
``start_extract``      parasitics of the routed database, scaled for the slow and the fast corner
``start_timing``       one openroad session for each mode and corner: endpoint slacks, failing
                       paths and net slacks of the start
``start_network``      openroad's power-grid network of every supply net, with the node of
                       every instance terminal
``start_export_MODE``  one session for each mode: the routed DEF and the mode's sidecar, which
                       names the networks
``engine_build``       the engine, built by cargo in the repository
``roundN_fix``         the engine: a change list and a report
``roundN_apply``       the change list applied to the start database, written as a new database
                       and DEF
``roundN_gds``         the GDS of the new database, streamed as the stock flow streams it
``roundN_extract``     parasitics of the new database
``roundN_timing``      the timing sessions again, on the new database
``roundN_guard``       the new timing held to the start's, and the nets to keep out
``probe``              the engine once more on the result, with no timing clearance, to find
                       the open hot spots that no legal metal can reach
=====================  ===========================================================================

Round 1 selects edits on the start. When the guard finds a timing bar broken,
round 2 replays round 1's list without the groups near the nets that the guard
keeps out and selects again around them, and rounds 3 and 4 do the same on
the previous round's list. Round 5 and later only withdraw groups. When a
withdraw-only round removes nothing more, or after round 7, the next round
applies the empty change list, which is the start itself. The first
round that meets the timing bars becomes the result. The round structure is
the one of the pgstrap specification, section 6. The probe runs after the
result is chosen, and its change list is never applied (section 4.4).

The script judges timing only. It does not hold the result to the drop limit
or to DRC and LVS, which are judged afterwards by signoff (section 5).

2 Inputs
========

2.1 Views of the block
----------------------

The views that a run reads are given in the table below. The standard-cell
views are the platform's and are found by the run script itself.

==========================  ===============================================  ====================================
Input                       Source                                           Run script option
==========================  ===============================================  ====================================
Routed database             the stock flow's ``6_final.odb``                 ``--odb``
Technology and cell LEF     ``$FLOW_HOME/platforms/ihp-sg13g2/lef``           none (read by the script)
                            (``sg13g2_tech.lef``, ``sg13g2_stdcell.lef``)
Cell Liberty                the platform's ``slow_1p08V_125C`` and           none (read by the script)
                            ``fast_1p32V_m40C`` views
Macro LEF and GDS           the macro's own views (for the kit's SRAMs,      ``--macro-lef``, ``--macro-gds``
                            ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram``)
Macro Liberty               the macro's slow and fast views (for the kit's   ``--macro-lib-slow``,
                            SRAMs, ``slow_1p08V_125C`` and                   ``--macro-lib-fast``
                            ``fast_1p32V_m55C``)
SDC of each mode            the block's own constraints (section 2.3)        ``--mode NAME:SDC``
Instance powers             a power table of each mode (section 2.4)         ``--power NAME:TSV``
Rules                       the owner's rules file (section 2.7)             ``--rules``
==========================  ===============================================  ====================================

Every macro of the block needs its LEF, because the engine places its pins and
obstructions from it. An instance's current is shared equally over its
terminals on the net, as openroad's analysis shares it, so each of the kit's
SRAMs draws half of its current at ``VDD!`` and half at ``VDDARRAY!``. The
run script also gives the engine the slow Liberty of the macros, which only
the engine's own model uses (section 3.2). That model draws a macro's current
only at the supply pins that its signal pins name as ``related_power_pin`` or
``related_ground_pin``, and stops when a macro with more than one supply pin on
one net has no Liberty that names them. On the full packet buffer's export the
check of section 3.3 gave the same report with and without ``--liberty``,
apart from its ``TIME`` records.

2.2 Parasitics
--------------

The run script extracts the parasitics itself, with openroad's
``extract_parasitics`` and the platform's ``rcx_patterns.rules``, and scales
the capacitance by 1.12 for the slow corner and 0.88 for the fast one, as
signoff's timing check does. The same is done for the database of every round,
so the start and the result are timed alike. No SPEF of the owner is read.
When the Tcl commands are used alone, each corner's SPEF is read into its own
session before the SDC.

2.3 Constraints of each mode
----------------------------

Every mode is given as a name and an SDC (``--mode full:block.sdc``). The name
is one word of letters, digits, ``_``, ``.`` or ``-``. Several modes may share
one SDC file, when the SDC reads its mode from the environment as an SDC
written for signoff does. Every timing and export session of the run script
sets the variables below before it reads the SDC, and sets every clock
propagated after it.

=========================  =======================================================  ==================
Variable                   Value                                                    Set in
=========================  =======================================================  ==================
``env(SIGNOFF_MODE)``      the mode's name                                          timing and export
``env(SIGNOFF_ROLE)``      ``slow`` or ``fast``, the corner of the session          timing and export
``::clock_tree_built``     1                                                        timing and export
=========================  =======================================================  ==================

Signoff also sets ``SIGNOFF_CORNER`` to the corner's full name
(``slow_1p08V_125C``), but the run script does not. An SDC that chooses its
figures by corner must read ``SIGNOFF_ROLE`` to get the same constraints in
both tools. An SDC that sources ``/opt/signoff/sdc.tcl`` for its port budgets
works in these sessions unchanged.

Slacks are taken at both corners of every mode, each corner in its own
session. The export itself loads the slow corner only, for the clock network
of its mode, and takes the net slacks from the files that the timing sessions
write.

2.4 Instance powers
-------------------

Each mode needs a power table, which gives the average power of every instance
in that mode under the owner's own activity. Signoff's ``power`` check writes
one (``power/instances.tsv``) when it is run with a workload of the mode, and
any other tool may be used if it writes the same format. The table is
tab-separated, with a header line that names its columns. Only two columns are
read, as the table below gives, and the others are ignored.

=============  =======================================================================
Column         Content
=============  =======================================================================
``instance``   the instance's full name without escapes (``u_core.data_reg[3]``)
``total_w``    its total power in W, internal, switching and leakage together
=============  =======================================================================

The export divides the power by the voltage of the supply on the instance's
power pins, so an instance must have exactly one supply voltage. A value below
zero down to -1 nW is read as zero, because the timer's rounding gives some
antenna diodes a few pW below zero. Every instance of the table must exist in
the database. An instance that the table leaves out draws no current in that
mode. Every instance that draws current in any mode must appear in the table
of every mode, or the engine stops, so the tables of all modes are best written
from the same netlist and the same list of instances.

2.5 Supply nets, network and feeds
----------------------------------

The supply nets are the nets of the database with signal type ``POWER`` or
``GROUND``. Each needs a voltage, which the network and export commands take
from their ``-supplies`` option (``VDD 1.2 VSS 0`` by default). A ground net
that the option does not name is at 0 V, and a power net that it does not name
is an error. The run script passes no ``-supplies``, so it serves blocks whose
power net is named ``VDD`` at 1.2 V.

The network of a supply net is the one that openroad's ``analyze_power_grid``
builds and ``write_pg_spice`` writes (section 3.2). Its cell terminals join
every Metal1 node under their pins, and its rails are cut at the edges of the
cells' pin shapes, as in signoff's drop check. The analysis holds the net at
its block pins, so a supply net without a block pin cannot be written, and the
engine holds the same nodes at the supply voltage.

Signoff's ``ir`` check feeds a net at the points listed under
``[power.sources]`` in its configuration, where the packet buffer gives one
point on each TopMetal1 block pin. The engine's network is fed on the whole
pin, and for this reason the engine reads about 1.5% less drop than signoff
(pgstrap specification, section 2.8, and section 5.4), which the aim of
section 2.6 covers. Sources far from the block pins would make
a larger difference, which has not been measured.

The export also writes feed rectangles (``FEED`` records). By default it takes
every shape of every block pin of each supply net, on every layer, or the
rectangles given as ``-feeds``. Every supply net must have a feed, and the
feeds are checked against the DEF, but with a network they do not change the
solution. They feed only the engine's own model, which is used when the export
is given no ``-network`` (section 3.2). A supply net without a block pin and
without ``-feeds`` is an error of the export. The feed rectangles also keep
new wires off the supply pins on their layers, where signoff places its
sources, and only via pads land on them. A hot spot whose only sites lie on
a pin is reported as ``dont_touch``.

2.6 Drop limit
--------------

The drop limit is given in percent of the highest power supply voltage, and
the same limit in mV holds for every supply net, ground nets included. A
block that is a lower level of a hierarchy gets only its share of the chip's
drop budget, since the drops of the levels add. The limit is taken from
``--drop-limit-pct`` when it is given, else from ``DROP_LIMIT_PCT`` of the
rules file, else it is 5.

The engine's network is fed a little differently from signoff's (section 2.5),
and new metal is placed into it by the engine's own rules, so the engine is
given a limit somewhat below the share that signoff will judge. The packet
buffer's runs give the engine 97% of the share (``--drop-limit-pct 0.97`` for
a share of 1%, and 0.4365 for the reduced block's 0.45%), which covers the
residuals of the pgstrap specification, section 2.8, with about 1% to spare.
Runs before the network was read gave the engine 80% of the share.

2.7 Rules file
--------------

The rules file is optional and is written by the block owner. Its format is
that of the pgstrap specification, section 4.5. Lengths are in microns, a
``#`` starts a comment, and the first line is ``PGSTRAP_RULES 1``. Its records
are listed in the table below.

===============================  ======================================================  ===========================
Record                           Effect                                                  Default
===============================  ======================================================  ===========================
``DROP_LIMIT_PCT pct``           drop limit in percent of the supply                     5
``EM_DERATE factor``             factor on every current limit, in (0, 1]                1
``STRAP_LAYERS layer ...``       layers that may take new straps                         TopMetal1 TopMetal2 Metal5
                                                                                         Metal4
``STRAP_WIDTH layer um``         width of a new strap on a layer                         the narrowest long wire of
                                                                                         the net's grid on the
                                                                                         layer, else 2.2 um on
                                                                                         TopMetal1 and TopMetal2
                                                                                         and 1 um below
``SLACK_THRESHOLD_NS ns``        nets of lower worst slack keep the extra clearance      0.1
``CLOCK_CLEARANCE_TRACKS n``     extra clearance in track pitches of the new shape's     2
                                 layer
``KEEPOUT x0 y0 x1 y1 reason``   a region that takes no new metal                        none
``KEEPOUT_NET net reason``       a net kept out as the timing guard keeps it             none
``MAX_ITERATIONS n``             selection iterations of one run                         400
``MAX_GROUPS n``                 kept edit groups                                        2000
===============================  ======================================================  ===========================

The extra clearance holds around every clock net, every net whose worst setup
or hold slack over all corners and modes is below the threshold, and every
kept-out net. The layers on which it holds are given in the pgstrap
specification, section 2.5.

The current limits are the kit's, and the rules file does not restate them.
The wire limits are read from the technology LEF's ``DCCURRENTDENSITY
AVERAGE``, and the narrow-line and per-cut limits are built into the engine
(pgstrap specification, section 3.1). ``EM_DERATE`` can only lower them. An
example is given below.

::

   PGSTRAP_RULES 1
   # share of 1% of VDD, engine aims at 97% of it
   DROP_LIMIT_PCT 0.97
   STRAP_LAYERS TopMetal2 TopMetal1 Metal5
   KEEPOUT 600 400 700 500 analog bias lines above
   KEEPOUT_NET clk_core root of the core clock

3 Commands
==========

3.1 Run script
--------------

The whole run is made by the command below, from any folder. ``FLOW_HOME``
must be set, and openroad, klayout, python3 and cargo must be on the path. The
routed database is only read.

::

   scripts/pgstrap_run.sh --odb 6_final.odb --out DIR \
       --mode full:block.sdc --mode half:block.sdc \
       --power full:full.tsv --power half:half.tsv \
       --macro-lef RAM.lef --macro-gds RAM.gds \
       --macro-lib-slow RAM_slow.lib --macro-lib-fast RAM_fast.lib \
       [--rules FILE] [--drop-limit-pct PCT] [--changes FILE | --replay FILE] \
       [--noise-wns NS] [--noise-tns NS] [--cores N] [--time-limit SECONDS]

Its options are listed in the table below. Every option takes one value, and
the options that name files may be repeated.

=====================  ===========================================================  ==========================
Option                 Meaning                                                      Default
=====================  ===========================================================  ==========================
``--odb``              routed database of the start                                 required
``--out``              run folder, made if missing                                  required
``--mode NAME:SDC``    a mode and its SDC, once per mode, the first being the       at least one required
                       main mode
``--power NAME:TSV``   the power table of a mode, once per mode                     required for every mode
``--macro-lef``        LEF of a macro                                               none
``--macro-gds``        GDS of a macro                                               none
``--macro-lib-slow``   slow Liberty of a macro                                      none
``--macro-lib-fast``   fast Liberty of a macro                                      none
``--rules``            rules file of round 1, carried into later rounds             none
``--drop-limit-pct``   drop limit of the engine in every round                      from the rules, else 5
``--changes``          a change list for round 1 in place of the engine's           none
``--replay``           a change list of an earlier database, which round 1's        none
                       engine checks on this one and selects on top of (section 6)
``--time-limit``       time budget of the run in seconds, counted from the start    2400
                       of the script (section 3.6)
``--noise-wns``        WNS noise of a rerun with no edits, in ns                    0
``--noise-tns``        TNS noise of a rerun with no edits, in ns                    0
``--cores``            openroad threads, parallel timing sessions, cargo jobs and    3
                       engine threads
=====================  ===========================================================  ==========================

The corners are fixed at slow and fast. The script sets ``PGSTRAP_THREADS`` to
the value of ``--cores`` for every engine step. The engine is built into the
repository's own ``target`` folder and run from there, so
``CARGO_TARGET_DIR`` must not be set for the script and the checkout must be
writable. The first run in a fresh checkout builds the engine from scratch,
which takes about three minutes on 3 cores (section 7). A user who must not
build in a shared checkout runs the script from a copy of it
(``git archive HEAD | tar -x -C COPY``).

``make pgstrap-run ODB=... OUT=... MODES="NAME:SDC ..." POWER="NAME:TSV ..."
RUN_ARGS="..."`` runs the script with ``--cores`` from ``PGSTRAP_CORES`` (3 by
default). The packet buffer's full-size run is made by
``make fullsize-pgstrap/floorplan FULL_SHARE=1 FULL_CORES=6``, which gives both
modes the same SDC, the power tables of the judged start, the two SRAM masters
with their slow and fast views, and ``--drop-limit-pct 0.97``. After the run
the target holds the guard's timing of the start to signoff's
(``scripts/timing_agreement.tcl``, section 5.3), writes the verdict to
``timing_agreement.txt`` in the run folder, and judges the result. Neither
step stops the target when it fails, so both outputs must be read. The CI
group ``test-block`` runs the same agreement check and fails on it.

The script ends with status 0 when it has a clean result (section 3.6), 1 when a
step fails or an input cannot be read, and 2 on a usage error. A failed step
names its log and shows its last lines.

3.2 Export
----------

The export runs in openroad after ``source tcl/pgstrap.tcl``. Its three
commands are given below.

::

   pgstrap::write_network -dir DIR -lef TECH_LEF [-supplies LIST]
   pgstrap::write_slacks -out FILE -mode NAME
   pgstrap::export -def FILE -sidecar FILE -mode NAME -power TSV
                   [-network DIR] [-slacks FILES] [-feeds auto|LIST] [-supplies LIST]
                   [-clock_nets auto|LIST]

``pgstrap::write_network`` needs the routed database and the Liberty of one
corner, and no SDC or parasitics. For every supply net it runs
``analyze_power_grid`` and ``write_pg_spice`` and writes the files below into
``DIR``, which is made if missing.

=====================  ===========================================================================
File                   Content
=====================  ===========================================================================
``NET.network``        openroad's resistor list of the net, with its sources, ending in ``.END``
``NET.terminals``      the network node of every instance terminal on the net
``NET.voltage.csv``    the analysis's voltage file, from which the terminals are read
=====================  ===========================================================================

Before the analysis the command sets each layer's resistance in the session
to the technology LEF's ``RESISTANCE`` value, because a flow's
``set_layer_rc`` changes the database's values and signoff reads the LEF's.
It also sets 0 W on every instance, because openroad's writer stops part way
through the file when an instance has no power. The database is not written.
A network without resistors, without a source or without its ``.END`` line
stops the command. The options are ``-dir`` and ``-lef`` (both required) and
``-supplies`` as for the export.

``pgstrap::write_slacks`` and ``pgstrap::export`` need the routed database,
the Liberty of at least one corner and the SDC of the mode loaded.
``pgstrap::write_slacks`` writes the worst setup and hold slack of every
signal net at the one corner loaded in its session, and stops when more than
one corner is loaded. ``pgstrap::export`` writes the DEF and one sidecar of
one mode (pgstrap specification, section 4.2). Its options are listed in the
table below.

================  ====================================================================  ======================
Option            Meaning                                                               Default
================  ====================================================================  ======================
``-def``          DEF written from the database                                         required
``-sidecar``      sidecar of the mode                                                   required
``-mode``         mode name                                                             required
``-power``        power table of the mode (section 2.4)                                 required
``-network``      folder of ``pgstrap::write_network``'s files of the same database,    none, and the engine
                  named in a ``NETWORK`` record for every supply net as paths from      builds a model of its
                  the sidecar's folder                                                  own
``-slacks``       a list of slack files of the mode from ``pgstrap::write_slacks``,     the corners loaded in
                  one for each corner                                                   the session
``-feeds``        feed rectangles ``{net layer x0 y0 x1 y1}`` in microns, on routing    ``auto``, every block
                  layers                                                                pin shape of each
                                                                                        supply net
``-supplies``     net and voltage pairs, which replace the default                      ``{VDD 1.2 VSS 0}``
``-clock_nets``   names of the clock nets                                               ``auto``, the timer's
                                                                                        clock network
================  ====================================================================  ======================

With ``auto``, the clock nets are those of the timer's clock network in the
mode, with the nets that lead a generated clock's source back to its master
through up to four gates or register clock pins. The export also writes a
dont-touch region for every region of the database and for the outline of
every instance marked dont-touch.

The network folder must stay where the sidecar's paths point, so a sidecar
that is copied takes the folder with it. Without ``-network`` the engine builds
a model of its own from the DEF, with one tap for each cell pin on the drawn
rail. That model read 15 to 25% more drop than signoff on the full packet
buffer and up to 23% less at short rail pieces of the reduced one (pgstrap
specification, section 2.2), so it serves only a block whose network cannot
be written.

The run script gives the network and export commands no ``-feeds``,
``-supplies`` or ``-clock_nets``. A block that needs one of them runs the
steps by hand, with copies of the session scripts that the run script writes
into ``DIR/tcl`` (``extract.tcl``, ``timing.tcl``, ``network.tcl``,
``export.tcl``, ``apply.tcl`` and ``guard.tcl``). They read their files from
environment variables, which are set as in the run script.

3.3 Engine
----------

The engine has a read-only check and the fix run, with the command lines
below.

::

   pgstrap check --lef FILE... --def FILE --sidecar FILE... [--liberty FILE...]
                 [--rules FILE] [--drop-limit-pct PCT] --report FILE
   pgstrap fix   --lef FILE... --def FILE --sidecar FILE... [--liberty FILE...]
                 [--rules FILE] [--drop-limit-pct PCT] [--replay FILE]
                 [--withdraw-only] [--without-timing] --changes FILE --report FILE

``check`` solves the grid as it is and writes the report, with every figure
after equal to the one before and every open hot spot without a reason.
``fix`` also selects edits and writes the change list. The options are listed
in the table below. An option that takes several files takes all of them after
it, up to the next option.

=====================  =================================================================  =================
Option                 Meaning                                                            Default
=====================  =================================================================  =================
``--lef``              technology LEF first, then the cell and macro LEFs                 required
``--def``              the exported DEF                                                   required
``--sidecar``          the sidecars of every mode, which are merged                       required
``--liberty``          Liberty of each macro with several supply pins on one net, read    none
                       only by the engine's own model (section 2.1)
``--rules``            rules file (section 2.7)                                           none
``--drop-limit-pct``   drop limit in percent, in (0, 100], over the rules file            from the rules,
                                                                                          else 5
``--report``           report                                                             required
``--changes``          change list written by ``fix``                                     required for
                                                                                          ``fix``
``--replay``           a change list checked again and kept as the start of the           none
                       selection (``fix`` only)
``--withdraw-only``    keep or drop the replayed groups and select nothing new            off
                       (``fix`` only, needs ``--replay``)
``--without-timing``   select with no timing clearance and no kept-out net, as the        off
                       probe does (``fix`` only, section 4.4)
=====================  =================================================================  =================

Two environment variables are read. ``PGSTRAP_THREADS`` sets the worker
threads (4 by default). ``PGSTRAP_TRACE`` prints the lines below on standard
error for each supply net: the size of its graph with the number of nodes
held at the supply voltage, the five branches with the highest ratio of
current to limit in the first mode, the first mode's total load, and the
worst loaded node of each mode with one instance that draws current there.
A branch line gives the branch's kind in the engine's own notation (layer
index, width in database units and shape number), then its current, its ratio
to the limit and its ends in microns. A ``fix`` run prints one line for each
selection iteration. The exit status is 0 when
the run completed, whether or not hot spots remain open, 1 on an input error
and 2 on a usage error. On an error no output file is written.

A line such as ``select: iteration 3, 5 open spots, 3 without a site
skipped, 2 searched, batch of 1`` counts the hot spots and tiles whose last
search confirmed no group. They are not searched again until metal is added
or withdrawn within the hot spot's region, or withdrawn from a strap line that
the search tried (pgstrap specification, section 2.6).

The check below was run on an export with networks of the full packet
buffer's floorplan start (section 5.4), at the limit of a 1% share.

::

   PGSTRAP_TRACE=1 PGSTRAP_THREADS=2 pgstrap check \
       --lef $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
             $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
             $SRAM/lef/RM_IHPSG13_1P_512x16_c2_bm_bist.lef $SRAM/lef/RM_IHPSG13_1P_512x8_c3_bm_bist.lef \
       --liberty $SRAM/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_slow_1p08V_125C.lib \
                 $SRAM/lib/RM_IHPSG13_1P_512x8_c3_bm_bist_slow_1p08V_125C.lib \
       --def 6_final.def --sidecar full.sidecar half.sidecar \
       --drop-limit-pct 0.97 --report check.rpt

Here ``SRAM`` stands for ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram``. The
trace of VDD read as below.

::

   net VDD: 222499 nodes, 302675 edges, 1438 conductors, 4 feed nodes
     edge Wire { layer: 1, width: 440, conductor: 168 } 0.362 mA ratio 0.82 from Metal1 (1568.23 446.04) to Metal1 (1576.92 446.04)
     ...
     load 42.097 mA in mode full
     worst loaded node in mode full: 12.621 mV at Metal1 (602.400 596.746), instance _40785_
     worst loaded node in mode half: 11.086 mV at Metal1 (805.680 453.092), instance delaybuf_69_clk_core

3.4 Apply
---------

``pgstrap::apply -changes FILE`` adds a change list to the database loaded in
openroad. It first checks every record: the version line, ``UNITS`` and
``DESIGN`` against the database, that every net is a supply net, every layer a
routing layer and every cut layer a cut between two routing layers, and that
every shape lies inside the die. It reports up to 20 faults with their lines,
and when there is any fault the database is left as it was. Only then is every
wire added as a special wire of shape ``STRIPE`` on its net, and every via as
a generated via named ``pgstrap_CUT_...`` after its parameters. The command
does not check spacing, so a change list must come from the engine for the
same database (section 6). The caller writes the database and the DEF
afterwards (``write_db``, ``write_def``).

3.5 Timing and guard
--------------------

The timing guard compares the timing of the changed block with the start's, in
every mode at both corners. Its two commands are given below.

::

   pgstrap::write_timing -out FILE -mode NAME
   pgstrap::guard -start DIR -result DIR -out FILE [-rules FILE]
                  [-noise_wns_ns NS] [-noise_tns_ns NS] [-start_caps FILE -result_caps FILE]

``pgstrap::write_timing`` writes the worst slack of every setup and hold
endpoint of the one corner loaded, with the nets of every failing endpoint's
worst path, launch and capture clock branches included. ``pgstrap::guard``
pairs the ``*.timing`` files of the two folders by name and writes a rules
file. Its options are listed in the table below.

==================  ===========================================================================  ==========
Option              Meaning                                                                      Default
==================  ===========================================================================  ==========
``-start``          folder of the start's timing files                                           required
``-result``         folder of the changed block's timing files, with the same names              required
``-out``            rules file written: the given rules and a ``KEEPOUT_NET`` for every net      required
                    to keep out
``-rules``          rules file whose records are carried into the output                         none
``-noise_wns_ns``   WNS noise allowed, in ns                                                     0
``-noise_tns_ns``   TNS noise allowed, in ns                                                     0
``-start_caps``     net capacitances of the start, one net and value in pF a line                none
``-result_caps``    the same of the changed block, given together with ``-start_caps``           none
==================  ===========================================================================  ==========

A mode, corner and check is broken when an endpoint that met at the start now
fails, or when WNS or TNS is worse than the start's by more than the noise.
The nets on the failing paths are then kept out. With both capacitance files,
only the path nets whose capacitance grew by more than 0.05% are kept out, or
every net of a path on which none grew. The command prints a line for every
mode, corner and check, and returns the number that are broken. The output's
header lines carry the same table.

3.6 Rounds
----------

A later round runs ``pgstrap fix --replay`` on the previous round's change
list, with the guard's rules file. Every replayed group is checked again and
kept or dropped whole. Rounds 2 to 4 then select again around the kept-out
nets. From round 5, ``--withdraw-only`` keeps or drops the replayed groups, and also
drops any group whose own wire or via would exceed its current limit once
others are gone. Each round applies its list to the start database, never to
an earlier result. A replay checks every group as the selection checked it,
so on the same database a group that the selection kept is kept again unless
the guard has since kept out a net beside it or, in a withdraw-only round, its
own metal exceeds its current limit (section 6).

After the round that meets the timing bars, the probe step runs
``pgstrap fix --replay DIR/result/changes --without-timing`` with the owner's
rules file and drop limit, into ``DIR/probe``. It selects on top of the
result with no clearance from clock, low-slack or kept-out nets, and its
change list is never applied. Its report tells which open hot spots have no
legal site at all (section 4.4). The probe is skipped, with no message, when
the run was given ``--changes`` and the engine does not build.

The run ends with the best layout that it has timed clean. That can be the
start, the round that met the bars, or a trial of the search below. Of two
clean layouts the one with the lower worst drop in the engine's report wins,
then the one with the lower sum of every net's and mode's worst drop, then the
one with less metal. The script prints one ``clean`` line for each candidate
and then the choice.

When the round that ends the run holds fewer groups than the last list that
broke the bars, the script searches that list for a larger clean prefix in
``DIR/search``. It bisects the prefix length in selection order. Each trial
replays the prefix with ``--withdraw-only`` and the rules of the round that
broke, then applies, extracts, times and guards it like a round. A GDS is
streamed only for the trial that becomes the result. A trial that fails to run
ends the run with an error. The search stops when its bounds are one group
apart, after eight trials, or at the end of the budget.

The budget of ``--time-limit`` is shared out after round 1. The time of one
trial is taken from round 1's engine, apply, extraction, timing and guard
steps, and the search keeps that time times the trials that a bisection of
round 1's list needs (at most eight). Rounds 2 to 4 give the engine the rest
as its ``--time-limit``, at least 60 s, and a reselection that reaches it keeps
what it has chosen and leaves the other hot spots open for
``iteration_limit``. When the start is the best layout, the empty list is
timed in ``DIR/empty`` to give the result its database.

4 Outputs
=========

4.1 Run folder
--------------

The run script writes the files below into its run folder.

=================================  ===============================================================
File                               Content
=================================  ===============================================================
``times.txt``                      time of every step
``STEP.log``                       log of every step
``tcl/``                           the openroad session scripts of the run
``start/6_final.def``              DEF exported from the start
``start/MODE.sidecar``             sidecar of each mode
``start/network/``                 ``NET.network``, ``NET.terminals`` and ``NET.voltage.csv`` of
                                   each supply net (section 3.2)
``start/*.spef``, ``caps.tsv``     nominal, slow and fast parasitics and the net capacitances
``start/timing/``                  timing and slack files of each mode and corner
``roundN/changes``                 change list of the round
``roundN/report``                  engine report of the round
``roundN/6_final.*``               the changed block as database, DEF and GDS
``roundN/*.spef``, ``caps.tsv``    parasitics and net capacitances of the changed block
``roundN/timing/``                 timing files of each mode and corner of the changed block
``roundN/keepout.rules``           guard output, with the verdict in its header
``roundN/broken``                  number of broken mode, corner and check sets
``search/search.txt``              one line for each trial of the search (prefix length, verdict,
                                   seconds), and the best length with the reason the search ended
``search/trialK/``                 a trial: its prefix (``prefix``), its replayed list and report,
                                   the changed block, its timing and its guard output
``empty/``                         the empty list, timed when the start is the best layout
``result``                         link to the best clean layout (a round, a trial or ``empty``)
``probe/changes``                  the probe's change list, which is never applied
``probe/report``                   the probe's report, with the reason of every open hot spot
=================================  ===============================================================

4.2 Change list
---------------

The change list holds edit groups, each with its kind (``strap``, ``stack``,
``reinforce`` or ``macro_feed``), the hot spot that it serves, and its wires
and via arrays in database units. A list only adds metal. Its format is given
in the pgstrap specification, section 4.3.

4.3 Report
----------

Every engine run writes a report, also when nothing fails. The records and how
to read them are given in the table below. Drops are in mV, currents in mA and
boxes in database units.

====================================================  ===================================================================
Record                                                Reading
====================================================  ===================================================================
``LIMIT drop mV``                                     the drop limit of the run
``NET net mode before after mV nodes nodes``          worst drop of the net in the mode before and after the run, and
                                                      the failing nodes
``NET net mode before after x edges edges``           worst current over its limit (1.0 is at the limit), and the
                                                      failing wires and vias
``SPOT spot net mode kind box ... reason [detail]``   a hot spot of kind ``drop`` or ``current``, its box, its worst
                                                      figure before and after, its limit, ``fixed`` or ``open``, and
                                                      the reason for an open one
``GROUP group kind spot state gain metal vias         an edit group, ``kept`` or ``dropped``, with the excess it removed
origin``                                              when chosen (0 for a replayed group), its metal in um², its via
                                                      arrays, and ``replayed`` for a group of the replayed list or
                                                      ``new`` for one that the run chose
``DROPPED group reason``                              why a replayed or withdrawn group was dropped: the first rule
                                                      that it breaks, with net and layer (``timing_keepout
                                                      clk_leaf@Metal3``, ``cut_spacing VDD@TopVia2``)
``TIME step seconds``                                 time of each engine step
====================================================  ===================================================================

A drop hot spot can cover a large part of the core, as in the lines below from
the check of section 3.3, where the hot spot of VDD in mode full spans 640 by
243 um. Such a hot spot is searched as tiles of one strap pitch, so its size
says little about how many groups it takes.

::

   LIMIT drop 11.640
   NET VDD full 12.621 12.621 mV 13334 13334
   NET VDD full 0.8235 0.8235 x 0 0
   SPOT VDD.full.1 VDD full drop 481605 399940 1122300 643340 12.621 12.621 11.640 open -

4.4 Open hot spots
------------------

An open hot spot of a ``fix`` run carries one of the reasons in the table
below, with what the owner can do about it. A ``check`` run leaves the reason
as ``-``.

===================  =========================================================  ==========================================
Reason               Cause                                                      Action
===================  =========================================================  ==========================================
``no_free_track``    no track on an allowed layer has room for a strap that     allow more layers or a narrower strap
                     reaches the grid                                           (``STRAP_LAYERS``, ``STRAP_WIDTH``), or
                                                                                free tracks at floorplan
``stack_blocked``    every via site within reach is blocked by signal           move the named nets (``net@layer``) off
                     routing                                                    the sites by rerouting with a routing
                                                                                blockage there, which makes a new start
``dont_touch``       the only sites lie in a dont-touch region, a               release the region if the block allows it
                     ``KEEPOUT`` or a supply pin
``macro_internal``   the drop or current lies beyond a macro's supply pins      list the spot as unfixable with this
                                                                                reason, since no grid metal reaches it
``timing_keepout``   every group that would relieve the spot enters the         fix the named nets' timing first, or lower
                     clearance of a clock, low-slack or kept-out net            ``SLACK_THRESHOLD_NS`` or
                                                                                ``CLOCK_CLEARANCE_TRACKS`` and let the
                                                                                guard judge the result
``iteration_limit``  the run stopped at ``MAX_ITERATIONS`` or ``MAX_GROUPS``    raise the limit
``withdraw_only``    the run only withdrew groups, and a legal group would      read the spot in the last selecting
                     relieve the spot                                           round's report, or in the probe's
===================  =========================================================  ==========================================

A withdraw-only round selects nothing, but it searches every spot that it
leaves open, which is reported with its layout or timing reason, or as
``withdraw_only`` where a legal group would relieve it. The
``timing_keepout`` detail names up to eight of the blocking nets.

The probe of section 3.6 selects with no timing clearance. A hot spot that it
leaves open for ``no_free_track``, ``stack_blocked``, ``dont_touch`` or
``macro_internal`` has no legal site of the tool's edit kinds within its
reach, whatever the timing rules, and is unfixable by the tool (pgstrap
specification, section 2.9). A hot spot that the probe relieves, or leaves
open for ``timing_keepout``, ``iteration_limit`` or ``withdraw_only``, is not
unfixable. The run
script prints the probe's open ``SPOT`` records at its end, or the line
``pgstrap_run: the probe leaves no hot spot open``. Section 5.5 holds
signoff's failing instances to these hot spots.

4.5 Dropped groups
------------------

A replayed or withdrawn group is reported by a ``DROPPED`` record. Its reasons
are listed in the table below.

====================================  ===================================================================
Reason                                Meaning
====================================  ===================================================================
``spacing net@layer``                 a shape of the group comes too close to another net
``timing_keepout net@layer``          a shape enters the clearance of a clock, low-slack or kept-out net
``dont_touch``                        a shape lies in a dont-touch region or a ``KEEPOUT``
``obstruction``, ``blockage``         a shape enters a macro obstruction, a blockage or a cell's reserved
                                      pin access
``outside_die``                       a shape lies outside the die
``width``, ``area``                   a wire is narrower than the layer's width or below its minimum area
``unconnected to the grid``           the group no longer joins its net's grid
``unfed_piece``                       the group leaves metal with no path to a feed
``own_current``                       in a withdraw-only round, the group's own metal exceeds its limit
====================================  ===================================================================

5 Judging
=========

5.1 Signoff
-----------

The result is judged by signoff on the result database and GDS, in a fresh
process. Its configuration is the start's with three additions: the result's
``odb`` and ``gds`` under ``[files]``, a ``[frozen]`` section that holds
logic, placement, pins and outline to the start's database, and, for a lower
level of a hierarchy, the share as ``ir_drop_pct`` under ``[limits]``. The
layout, timing, DRC and LVS checks are run once, and the power and drop checks
in every mode. The configuration of the packet buffer's result
(``signoff/packet_buffer_result.toml``, and ``packet_buffer_small_result.toml``
for the reduced block) can serve as a model.

Signoff's power and drop checks judge the one mode named by ``mode`` and
``workload`` under ``[power]``, so every mode takes a run of its own, each
with its own ``--out``. The models set these as variables, together with the
start, the result and the share, as in the command below for mode half of the
reduced block.

::

   signoff run signoff/packet_buffer_small_result.toml -D share=0.45 \
       -D start_db=START_DB -D result=DIR/result \
       -D power_mode=half -D workload=test=workload_half,mode=half \
       --only power,ir --out JUDGE/half

The workload must be written exactly as one of the bench's runs, mode
included. With ``test=workload_half`` alone signoff stops both checks with
``error run: power.workload is plusargs, or one of the bench's runs: ...``,
which lists the runs.

``scripts/judge.sh`` runs the packet buffer's judging in one command: signoff
in mode full with the layout, timing, power and drop checks, in mode half with
power and drop, DRC and LVS beside them, and the current-density check of
both modes. It names the modes full and half and the workloads of the packet
buffer, so another block needs a copy of its own or the same commands run by
hand.

5.2 Current density
-------------------

Signoff solves the drop but does not judge current density. Its ``ir`` check
leaves the current of every branch in ``ir/NET.current.csv``, and ``pgcheck
em`` holds those currents to the kit's limits. The command below, given from
the repository root, runs it on one judged mode, and must be run for every
mode.

::

   make pgcheck-em PGCHECK_ODB=result/6_final.odb PGCHECK_IR=judge/MODE/ir PGCHECK_OUT=judge/em_MODE

``PGCHECK_OUT`` must be given, because its default is one shared folder. The
target first builds pgcheck into ``build/cargo-pgcheck`` of the checkout, so
that folder must be writable too. The check ends with status 0 when every wire
and via meets its limit, 1 on a violation and 2 when it cannot judge, and
writes ``em.rpt`` with one line for each violation and a summary of each
layer. Its method is given in pgcheck:
current density of supply grids, section 3.

5.3 Timing and noise
--------------------

The timing bar is that no endpoint that met setup or hold at the start fails
after the tool, and that WNS and TNS of every mode and corner are no worse
than the start's plus the noise of a rerun with no edits. The noise is measured
once for each netlist by a run with an empty change list, judged like the
result. The list holds only the lines below, with the database units and the
design name of the block.

::

   PGSTRAP_CHANGES 1
   UNITS 1000
   DESIGN block

The command ``tclsh scripts/timing_agreement.tcl --timing DIR/start/timing
--report report.json [--noise-wns NS] [--noise-tns NS]``, given signoff's
report of the judged start, holds the guard's own WNS, TNS and failing
endpoints of the start to signoff's for each mode and corner, and fails where
they differ. The report must be that of the run that held the timing checks,
which time every mode (for the packet buffer, the run of mode full). The
report of a run of the power and drop checks alone stops the command with
``REPORT has no slack check or no figures``. The command tells whether the
guard's verdicts can be trusted for the block. It is run after every
full-size and CI tool run of the packet buffer (section 3.1). On the fourth
full-size try at a 1% share (commit e492d13,
``build/fullsize/floorplan-share1-try4/pgstrap/timing_agreement.txt``) all 8
mode, corner and check sets agreed. On the reduced block's floorplan start all
8 sets agreed as well (commit 693c75a, run folder
``/var/cache/badalona-pdn/guide-user/run``, against the start's mode-full
report).

5.4 Engine and signoff
----------------------

The engine solves the network that signoff's drop check builds, so the two
read nearly the same drop at the same places. The table below compares the
check of section 3.3 (engine of commit e869019, in
``/var/cache/badalona-pdn/guide/check-net``, on the export with networks of
commit 14d997a in ``/var/cache/badalona-pdn/fullnet``) with signoff's drop
check of the same start (``ir/NET.voltage.csv`` of each mode in
``build/fullsize/floorplan/start``).

=========  ===========  ============  ==========  ======================================================
Net, mode  Engine, mV   Signoff, mV   Difference  Worst place, engine and signoff (um)
=========  ===========  ============  ==========  ======================================================
VDD full   12.621       12.820        -1.6%       (602.40, 596.75) and (601.20, 597.24)
VDD half   11.086       11.245        -1.4%       (805.68, 453.09) and (800.16, 454.02)
VSS full   11.970       12.157        -1.5%       (876.45, 404.67) and (885.23, 404.75)
VSS half   10.647       10.811        -1.5%       (876.45, 404.67) and (885.23, 404.75)
=========  ===========  ============  ==========  ======================================================

The engine reads less because its network is fed on the whole block pin
(section 2.5). Where it adds metal, its own pieces and openroad's network of
the edited layout differed by -0.08 to +0.10 mV at every loaded terminal
(pgstrap specification, section 2.8). The engine's report is still only a
guide to where metal is needed, and only signoff's drop judges the block.

Before the engine read openroad's network, its own model read 15 to 25% more
drop than signoff on the full packet buffer (Engine and signoff correlation on
the full packet buffer, section 3.1). Reports and records of runs before
commit 14d997a carry that difference.

5.5 Open hot spots at signoff
-----------------------------

A block may pass the drop bar with a few instances over the limit, when each
one is shown to be unfixable. The command below holds signoff's failing
instances of one judged mode to the probe's open hot spots (section 4.4).

::

   tclsh scripts/open_spots.tcl --probe DIR/probe/report --ir JUDGE/MODE/ir \
       --mode MODE --share PCT [--supply VOLTS]

Every instance terminal in signoff's ``NET.voltage.csv`` files whose drop
exceeds ``PCT`` percent of the supply must lie in a drop hot spot of its net
and mode that the probe left open for ``no_free_track``, ``stack_blocked``,
``dont_touch`` or ``macro_internal``, or at most 0.48 um (one placement site)
outside it. Otherwise the command ends with status 1 and names up to ten such
instances. It also fails on a missing report or voltage file, a voltage file
with another header, an unparsed line and a malformed ``SPOT`` record. It
takes the net named ``VSS`` as ground and every other net as a power net at
``--supply`` (1.2 V by default). The CI group ``test-block`` runs it for every
mode in which the result fails the drop bar.

6 Replay after a netlist drop
============================

A change list can be carried to a new routed database of the same block, for
example after a netlist drop. The old list is never applied as it is, because
``pgstrap::apply`` does not check spacing, and the drop rebuilds the clock tree
and retimes every net. It is replayed by the engine on an export of the new
database, which checks every group with the whole legality of the
specification's section 2.5 against the new export (the clearances of the new
clock and low-slack nets included), keeps or drops it whole, and selects more
metal on top. The steps are given below.

#. Route the new netlist with the stock flow, and write a power table of each
   mode from the new netlist.
#. Run the script on the new database with the empty change list
   (``--changes empty.changes``) to measure the noise of the new netlist.
#. Run the script on the new database with ``--replay old.changes`` and the
   measured noise. Round 1's engine replays the old list and selects on top of
   it at the run's drop limit, and the guard, the later rounds and the probe
   follow as in any run.
#. Judge the result as in section 5.

The report of round 1 tells the groups apart. A ``GROUP`` record ends with
``replayed`` for a group of the old list, kept or dropped, and ``new`` for one
that the run chose. A dropped group has a ``DROPPED`` record with the first
rule that it breaks, with its net and layer (``timing_keepout
clk_core_leaf_3@Metal3``). A run without ``--replay`` on the same database is
the fair comparison. Two runs on one start and share can end a few tenths of a
percent apart by their selection path alone, so a difference in drop between
the two is recorded and not judged.

A replay checks the landing pad of every via as the selection does. A pad that
lies inside grid metal of its own net adds no metal, so it keeps no timing
clearance. The change lists below were replayed on their own start with
``--withdraw-only`` and no kept-out net.

==============================================  =============  ======================  ===========
Change list                                     Engine         Export                  Groups kept
==============================================  =============  ======================  ===========
round 1 of the fourth full-size try (e492d13)   e492d13        without networks        3 of 34
round 1 of the fourth full-size try (e492d13)   e869019        with networks           34 of 34
round 1 of the fifth full-size try (14d997a)    e869019        with networks           7 of 7
==============================================  =============  ======================  ===========

The first row is an earlier engine run in
``/var/cache/badalona-pdn/guide/check``, whose list (``out/fix.changes``) is
byte for byte the fourth try's. Its engine checked such pads against the
timing clearances, and the replay (``out/replay.rpt``) dropped 31 groups as
``timing_keepout``. The other rows were run in
``/var/cache/badalona-pdn/guide/replay``, on the exports in
``/var/cache/badalona-pdn/fullnet`` and in the fifth try's ``start`` folder.

7 Run times
===========

The step times of the full packet buffer (34,756 placed cells, 12 SRAMs, two
modes) at a 1% drop share are given in the table below. They come from
``times.txt`` of two runs of ``make fullsize-pgstrap/floorplan FULL_SHARE=1``
on a machine shared with other heavy jobs, so they show the order of the
times more than the tool's speed. The fourth try ran at commit e492d13 with
``FULL_CORES=6`` into ``build/fullsize/floorplan-share1-try4``. The fifth ran
at commit 14d997a with ``FULL_CORES=5`` into
``build/fullsize/floorplan-share1-try5``, on a more heavily loaded machine.

======================================================  =======================  ========================
Step                                                    Fourth try (e492d13), s  Fifth try (14d997a), s
======================================================  =======================  ========================
Extraction                                              21                       93
Timing, two modes at two corners                        94                       323
Network of VDD and VSS                                  not a step then          214
Export, mode full and mode half                         24, 25                   66, 68
Round 1: engine, apply, GDS, extraction, timing, guard  31, 3, 7, 16, 36, 5      25, 5, 19, 48, 109, 22
Round 2 (reselection), the same steps                   953, 2, 9, 14, 31, 4     228, 12, 38, 48, 101, 10
Round 3 (withdraw only), the same steps                 5, 2, 8, 11, 19, 4       11, 3, 9, 14, 64, 8
Whole run, sum of the steps                             1,324                    1,538
======================================================  =======================  ========================

The two runs did different work. The fourth try's engine used its own model
at 80% of the share and kept 34 groups in round 1. The fifth solved
openroad's network at 97% of the share and kept 7. Neither run had the probe
step, which came later. The judging of the fourth try's result took 426 s for
signoff's checks of both modes and 2,752 s for its DRC and LVS, which ran
beside them (``build/fullsize/floorplan-share1-try4/result/times.txt``).

The first release's run, now ``make release1`` (``make release`` at commit
83af4e4, run record "Release 1.0: the full-size run from a clean checkout",
section 3), took 1,053 s on the same block with ``FULL_CORES=6`` at a load of 25 to 29, the engine's first build of 124 s included. Its steps were
extraction 15 s, timing 61 s, network 50 s, exports 14 and 14 s, and four
rounds of 80, 233, 254 and 196 s (round 1 selecting, rounds 2 to 4 selecting
again around kept-out nets), then the probe in 12 s. At a share of 0.6% the
first reselection round of the same run had not ended after 49 iterations
and 4,828 s of engine time, so a share far under what the block's timing
allows can take hours. With the narrower record of siteless hot spots
(commit b81eb5f) the second reach run at 0.6% ended in 6,932 s on 6 cores at
a load of 4 to 9, with engine rounds of 84, 3,716, 1,055, 1,217, 16 and 16 s
and the probe in 82 s (run record "Full packet buffer, floorplan start,
second reach run at a 0.6% share"). At the 1% share the tool took 604 s on
the same machine at commit 4eb22b8, the engine's build included.
``make release`` now builds the second release's run, with its starts, tool
runs, replays, no-edit reruns, baselines and decks, into
``build/fullsize2/release``.

The runs of the second release are given in the table below, each the sum of
its run folder's ``times.txt`` (tool steps from the start's export to the
probe, the engine's build included), on 3 to 6 cores of a machine at a load
of 12 to 40.

===========================================================  =========  ========  ==============================
Block and run                                                Commit     Time, s   End
===========================================================  =========  ========  ==============================
Packet buffer, first release's start, 0.6%, fourth reach     9222e60    1,792     prefix search, 37 groups
Packet buffer, pre-drop start (31,496 cells), 1%             9cf72c1    229       round 1, 7 groups
Packet buffer, pre-drop start, 0.6%                          9cf72c1    291       round 1, 46 groups
Packet buffer, 72-queue drop (36,950 cells), 1%              2ed25d5    1,363     prefix search, 3 groups
Packet buffer, 72-queue drop, 1%, pre-drop list replayed     2ed25d5    1,396     prefix search, 4 groups
Packet buffer, 72-queue drop, 1%, first release's list       2ed25d5    1,157     prefix search, 24 groups
Packet buffer, 68-queue drop (34,050 cells), 1%              4ab5b2c    162       round 1, 12 groups
Packet buffer, 68-queue drop, 1%, pre-drop list replayed     4ab5b2c    166       round 1, 7 groups
Packet buffer, 68-queue drop, 1%, first release's list       4ab5b2c    238       round 1, 20 groups
Packet buffer, 68-queue drop, 0.6%                           4ab5b2c    506       round 1, 62 groups
Packet buffer, 68-queue drop, platform (34,048 cells), 0.6%  6366566    320       round 1, 32 groups
Packet parser, floorplan start (19,842 cells), 0.6%          ca86483    202       round 1, 75 groups
Packet parser, platform start (19,823 cells), 0.6%           ca86483    182       round 1, 4 groups
===========================================================  =========  ========  ==============================

The release run of release 2.0 (``make release`` at commit e3a8b33, run
record "Release 2.0: the full-size run from a clean checkout", section 2)
made the same change lists with eight stages side by side on four cores each
(load 6 to 50). Its tool times were 129 s and 227 s on the pre-drop start;
248 s fresh, 244 s and 248 s replayed and 573 s at 0.6% on the 68-queue
drop's floorplan start; 161 s on its platform start; and 287 s (the engine's
build of 171 s included) and 76 s on the parser's starts. The whole run, with
its six starts, baselines and decks, took 12,174 s.

On a start that meets timing the first round usually meets the timing bars,
and a run takes a few minutes. On a start with failing endpoints every round
moves their TNS, and the run goes through its reselection and withdrawal
rounds and the search, which the time budget of 2,400 s bounds (section 3.6).

``pgstrap::write_network`` alone took 63 s for VDD and 22.5 s for VSS on the
full block, on four threads at commit 14d997a
(``/var/cache/badalona-pdn/fullnet/net.log``). The engine alone, at commit
e869019 on two threads, took the times below on the full block's export with
networks.

===============================================================  =======  ================
Command                                                          Time, s  Peak memory, MiB
===============================================================  =======  ================
``check`` of section 3.3, with ``PGSTRAP_TRACE``                 6.6      571
``fix --replay --withdraw-only`` of a 34-group list (section 6)  7.5      738
``fix --replay --without-timing`` on the fourth try's result     7.7      748
===============================================================  =======  ================

The last row is a probe, which found nothing open on the engine's network at
a limit of 0.97% and so made no search (``/var/cache/badalona-pdn/guide/probe``).
The probe's time where hot spots stay open has not been measured.

On the reduced packet buffer (5,744 synthesized cells, 2 SRAMs) the tool took
about 50 s and the judging of its result about 100 s, in a clone with a
changed export (CI run time, section 2.3). The whole CI group of that block,
with the stock flow, two judgings and the tool, took 1,155 s on 15 cores at
commit ba83c93 (CI run time, section 5). Both were measured before the
network step and the probe were added.

The step times of a later run on the reduced packet buffer's floorplan start
are given in the table below. The script ran at commit 693c75a from a fresh
copy of the checkout, with ``--cores 3`` and ``--drop-limit-pct 0.485``, into
``/var/cache/badalona-pdn/guide-user/run``, on a machine shared with other
jobs. Round 1 met the timing bars, and the probe searched four open hot spots.

======================================================  =======
Step                                                    Time, s
======================================================  =======
Extraction                                              4
Timing, two modes at two corners                        25
Network of VDD and VSS                                  14
Export, mode full and mode half                         4, 5
Engine build, from a fresh checkout                     187
Round 1: engine, apply, GDS, extraction, timing, guard  15, 1, 5, 4, 9, 2
Probe                                                   4
Whole run, sum of the steps                             279
======================================================  =======

Its result was judged in ``/var/cache/badalona-pdn/guide-user/judge``.
Signoff's layout group (power and drop included) in mode full took 195 s on
2 cores, its power and drop checks in mode half 124 s on 1 core, DRC and LVS
680 s on 2 cores after them, and ``pgcheck em`` about 8 s for each mode.

8 Limitations
=============

The tool will not do the things listed below.

- It never moves, resizes or adds a cell, touches a signal wire, or removes or
  narrows existing grid metal. A hot spot that only such a change can fix
  stays open.
- It judges neither its own drop nor DRC and LVS. Only signoff's figures count,
  and the engine's drop differs a little from signoff's (section 5.4).
- It solves static drop from average currents. Dynamic drop and peak or RMS
  current are not modelled.
- It does not look inside a macro. Drop beyond the macro's supply pins is
  reported as ``macro_internal``.
- It does not model end-of-line spacing, polygons (kept as bounding boxes) or
  the cut patterns of generated vias (read as full arrays), and it does not
  check metal density (pgstrap engine, section 4).
- It reads the block flat, and a hierarchy's levels are joined only through
  the drop share.
- The run script times the slow and fast corners only, with the platform's
  cell Liberty. It passes no ``-supplies`` or ``-feeds``, so it serves a block
  with one power net ``VDD`` at 1.2 V that is fed at its block pins.
- The engine's network is fed on the whole block pin, where signoff feeds it
  at the source points of its configuration. On the packet buffer the engine
  reads about 1.5% less drop for this reason (section 5.4). Sources far from
  the block pins have not been measured.
- ``pgstrap::write_network`` has no ``-feeds``, so a supply net without a
  block pin can only be solved with the engine's own model, which differs from
  signoff's by far more than the aim covers (section 3.2).
- An instance with power pins on supplies of different voltages cannot be
  given a current, and the export stops.
- Its rounds are bounded. When no round up to round 5 meets the timing bars,
  the empty list is the result and the block keeps its start grid.

9 Errors on bad input
=====================

Bad or unsupported input stops the command with a message, writes no output
file and leaves the database as it was. The messages are listed below, with
the file and line that they name where there is one.

9.1 Engine
----------

The engine's messages start with ``pgstrap: input error:`` (status 1) or
``pgstrap: usage error:`` (status 2). A usage error also prints the command
lines of section 3.3. The messages are given in the table below, where
``FILE:LINE`` stands for the file and line that the message names.

===========================================================================  ============================================
Message                                                                      Cause
===========================================================================  ============================================
``PATH: cannot read file (...)``                                             a file is missing or unreadable
``FILE:LINE: version line must be 'PGSTRAP_SIDECAR 1'``                      a side file of another version
``FILE:LINE: unknown record 'TEMPERATURE'``                                  a record that the format does not have
``FILE:LINE: record SUPPLY has 3 fields, 4 expected (field 4 missing)``      a record with a field missing
``FILE:LINE: record CURRENT field 4 (amps): '0.0.00035' is not valid``       a field that is not a number
``FILE:LINE: field y: '5O00' is not a number``                               a malformed DEF or LEF
``FILE:LINE: layer 'Metal9' unknown (net VDD)``                              a DEF layer that no LEF defines
``FILE:LINE: component X has master M which no LEF defines``                 a cell or macro LEF not given
``FILE:LINE: layer Metal1 has no RESISTANCE RPERSQ``                         a LEF layer without a resistance
``FILE:LINE: sidecar UNITS 2000 differs from the DEF's ...``                 a sidecar and a DEF of different exports
``FILE:LINE: instance X is missing from the DEF``                            a current of an instance that the DEF lacks
``FILE:LINE: instance X is not placed``                                      a current of an unplaced instance
``FILE:LINE: instance X has no CURRENT record in mode half``                 a power table that leaves out an instance
                                                                             that draws current in another mode
``FILE:LINE: SUPPLY VSS has no FEED``                                        a supply net without a feed
``FILE:LINE: net VSS of FEED is not a supply net``                           a feed of a signal net, or a ``SUPPLY``
                                                                             record missing for a supply net
``FILE:LINE: supply net VSS has no SUPPLY record in the sidecar``            a supply net of the DEF without a voltage
``instance X (M) has 2 supply pins on net VDD and no --liberty names ...``   the macro's Liberty not given to the
                                                                             engine's own model
``net VDD: supply piece with no path to a feed on layer L at (x y) um ...``  grid metal joined to no feed
``net VDD: no FEED rectangle touches a shape of the net on its layer``       feeds that miss the net's metal, in the
                                                                             engine's own model
``FILE: some supply nets have a NETWORK record and others none``             sidecars of exports with and without
                                                                             ``-network``
``FILE: NETWORK names VDDQ, which has no SUPPLY record``                     a network of a net that the sidecar does
                                                                             not supply
``FILE:LINE: net VDD has the network A and B already``                       sidecars that name different networks
                                                                             for one net
``PATH: no .END line, so the network of VDD was not written whole``          a network that openroad's writer cut short
``PATH: no resistor of net VDD``, ``PATH: net VDD has no source``            an empty network, or one without a block
                                                                             pin
``FILE:LINE: expected a resistor, sink, source or dot line, found '...'``    a network of another writer, also
                                                                             ``resistance 'R=x' is not a number of
                                                                             ohms`` and ``'...' after .END``
``FILE:LINE: node name 'N' is not LAYER_X_Y of a grid, terminal or ...``     a node that is not named as openroad
                                                                             names it
``FILE:LINE: the first record must be 'PGSTRAP_TERMINALS 1'``                a terminals file of another version, also
                                                                             ``malformed record '...'`` and ``empty,
                                                                             with no 'PGSTRAP_TERMINALS 1' line``
``FILE:LINE: terminals of net VDD, where net VSS is read``                   a terminals file of another net
``FILE:LINE: terminal node N is not a node of PATH``                         a terminals file of another network
``network of VDD: unknown layer L``                                          a network of another technology, also
                                                                             ``a resistor joins A and B, which no cut
                                                                             layer joins``
``network of VDD: terminal P of instance X, which is not in the DEF``        a network of another database
``net VDD: instance X draws current but has no terminal in the ...``         an instance whose supply pins reach no
                                                                             shape of the net
``FILE:LINE: record EM_DERATE field 2 (factor): '1.5' must lie in (0, 1]``   a derate above 1
``FILE:LINE: net VDDQ unknown``                                              a change list for another database, also
                                                                             ``net n_a is not a supply net``,
                                                                             ``layer Metal7 unknown`` and
                                                                             ``UNITS 2000 differs ...``
``FILE:LINE: unknown record 'DELETE'``                                       a change list that removes metal
``--drop-limit-pct: 0 must lie in (0, 100]``                                 a limit out of range (usage error)
``unknown option '--withdraw-only' for check``                               an option of ``fix`` given to ``check``
                                                                             (usage error)
``--withdraw-only needs --replay``                                           a withdrawal with no list (usage error)
===========================================================================  ============================================

The message for a missing ``SUPPLY`` record names the ``FEED`` of that net
when the sidecar has one, because feeds are checked first.

9.2 Tcl layer
-------------

The Tcl commands end with a Tcl error that starts with the command's name.
The messages are given in the table below. ``pgstrap::write_network`` is the
one exception to the rule that nothing is written on an error: it leaves the
``NET.network`` and ``NET.voltage.csv`` of the failing net in its folder, but
no ``NET.terminals``, so the export and the engine refuse that folder.

=========================================================================  ==========================================
Message                                                                    Cause
=========================================================================  ==========================================
``no design is loaded``                                                    the database not read
``-power is required``                                                     a required option missing
``unknown option -X (known: ...)``                                         a misspelt option
``mode name 'M' must be one word of letters, digits, '_', '.' or '-'``     a mode name with a space or other sign
``supply net X has no voltage; give it with -supplies``                    a power net not named by ``-supplies``
``supply net X has no block pin to feed it``                               ``pgstrap::write_network`` on a supply net
                                                                           without a block pin
``PATH gives no layer a RESISTANCE``                                       ``-lef`` not the technology LEF
``DIR/X.network of X is not whole (N resistors, N sources, no .END)``      openroad's writer stopped part way or
                                                                           found no source
``DIR/X.voltage.csv does not begin with the expected header: ...``         a voltage file of another openroad version
``no X.network in DIR; write it with pgstrap::write_network``              ``-network`` given a folder without the
                                                                           net's files (also ``X.terminals``)
``-supplies names X, which is no supply net of the database``              a wrong net in ``-supplies``
``-feeds entry 'E' is not {net layer x0 y0 x1 y1}``                        a malformed feed
``-feeds entry 'E' names L, which is no routing layer``                    a feed on a cut or unknown layer
``supply net X has no feed (no block pin); give its feeds with -feeds``    a supply net with no block pin or feed
``[ERROR STA-2141] No liberty libraries found.``                           no Liberty read in the session
``no timing corner is loaded; read Liberty, parasitics and the SDC ...``   no corner defined
``FILE:LINE: slacks of mode M, where the export is of mode N``             a slack file of another mode
``FILE:1: the header has no 'instance' and 'total_w' columns: ...``        a power table of another format
``FILE:LINE: instance X is not in the database``                           a power table of another netlist
``FILE:LINE: field total_w 'W' is not a power``                            a power below -1 nW or not a number
``FILE:LINE: instance X has N supply voltages on its power pins, ...``     an instance on several supply voltages
``load exactly one corner in the session (loaded: ...) ...``               ``write_timing`` or ``write_slacks`` with
                                                                           several corners loaded
``N errors in the change list, the database is unchanged:``                ``pgstrap::apply``, followed by up to 20
                                                                           lines such as ``FILE:LINE: layer Metal9
                                                                           is not in the technology``
``no timing file (*.timing) in DIR``                                       ``pgstrap::guard`` given an empty folder
``M C setup: the start and the result time different endpoints``           timing files of different netlists or SDCs
``cannot read PATH``                                                       a missing file
=========================================================================  ==========================================

9.3 Run script
--------------

The run script stops with the messages in the table below. Each starts with
``pgstrap_run:``. A failed step leaves the files of the steps before it in the
run folder. A power table is first read by the export, so an instance that is
not in the database stops ``start_export_MODE`` with the export's message of
section 9.2, after the extraction, timing and network steps.

==========================================================  ==================================================
Message                                                     Cause
==========================================================  ==================================================
``--odb, --out and at least one --mode are required``       an option missing (status 2)
``unknown argument X``                                      a misspelt option (status 2)
``mode M has no --power table``                             a mode without a power table (status 2)
``cannot read FILE``                                        a missing input (status 1)
``STEP failed after N s, see DIR/STEP.log``                 a failed step, with its last lines (status 1)
``the empty change list breaks the timing bars, ...``       timing that does not repeat on the start itself
                                                            (status 1)
==========================================================  ==================================================
