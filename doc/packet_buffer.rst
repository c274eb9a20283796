=============================
Packet buffer functional data
=============================

1 Function
==========

The packet buffer stores packets of 32-bit words in linked cells of SRAM, keeps
one packet list per queue, and sends the packets out in deficit round-robin
order over the queues. It has two clocks. The ingress, egress and configuration
ports run on ``clk_port``. The buffer, the queues and the scheduler run on
``clk_core``, and the two are joined by asynchronous FIFOs. A glitch-free clock
mux clocks the scheduler alone, either from ``clk_core`` (mode full) or from
``clk_core`` divided by two (mode half).

The block comes in two sizes, which share all of the RTL. The full block
(top ``packet_buffer``) has 64 queues and 12 SRAMs. The reduced block (top
``packet_buffer_small``) has 8 queues and 2 SRAMs and has the same ports. Its
buffer is smaller and its data memory is half as wide, so it moves data at a
lower rate.

The sizes of the two tops are given in the table below.

========================  ================  =================
Quantity                  Full              Reduced
========================  ================  =================
Queues                    64                8
Cell size                 4 words           4 words
Cells                     512               64
Buffer capacity           2,048 words       256 words
Longest packet            256 words         64 words
SRAM macros               12                2
========================  ================  =================

The RTL lies in ``blocks/packet_buffer/rtl``. The files are compiled in the
order of ``sources.f``, which is the order below. ``synth_check.sh TOP``
synthesizes a top with Yosys and counts its cells, and ``lint.sh`` runs
Verilator on both tops.

==========================  ==========================================
File                        Content
==========================  ==========================================
``pb_reset_sync.sv``        reset synchronizer
``pb_sync.sv``              two-flop synchronizer
``pb_async_fifo.sv``        Gray-pointer FIFO between two clocks
``pb_first_set.sv``         lowest set bit, as a mux tree
``pb_clock_divider.sv``     clock divider of mode half
``pb_clock_mux.sv``         glitch-free clock mux
``pb_scheduler.sv``         deficit round-robin scheduler
``pb_queue_manager.sv``     per-queue packet lists
``pb_allocator.sv``         free cell list
``pb_ingress.sv``           ingress engine
``pb_egress.sv``            egress engine
``pb_data_memory.sv``       packet data banks
``pb_table_memory.sv``      link and descriptor tables
``pb_config.sv``            configuration registers
``packet_buffer.sv``        full top, and the SRAM macros
``packet_buffer_small.sv``  reduced top
==========================  ==========================================

2 Ports
=======

Both tops have the ports in the table below. Queue identifiers are 7 bits wide
in both sizes, so that a netlist with up to 128 queues keeps its ports. The
ports other than the clocks, the resets and ``mode_half`` are sampled and driven
on the rising edge of ``clk_port``.

================  =====  ===========  ==========================================================
Port              Width  Direction    Function
================  =====  ===========  ==========================================================
``clk_port``      1      in           clock of the ingress, egress and configuration ports
``rst_port_n``    1      in           reset of the port domain, active low, synchronized (section 8.1)
``clk_core``      1      in           clock of the buffer, queues and scheduler
``rst_core_n``    1      in           reset of the core domain, active low, asynchronous assert
``mode_half``     1      in           scheduler clock select, 0 mode full, 1 mode half (static)
``in_valid``      1      in           ingress word valid
``in_ready``      1      out          ingress word accepted when ``in_valid`` is also high
``in_data``       32     in           ingress word
``in_sop``        1      in           first word of a packet
``in_eop``        1      in           last word of a packet
``in_queue``      7      in           queue of the packet, read with the first word only
``out_valid``     1      out          egress word valid
``out_ready``     1      in           egress word taken when ``out_valid`` is also high
``out_data``      32     out          egress word
``out_sop``       1      out          first word of a packet
``out_eop``       1      out          last word of a packet
``out_queue``     7      out          queue of the packet, the same on all of its words
``cfg_valid``     1      in           configuration request valid
``cfg_ready``     1      out          configuration request accepted when ``cfg_valid`` is high
``cfg_write``     1      in           1 for a write, 0 for a read
``cfg_addr``      12     in           register address (section 7)
``cfg_wdata``     32     in           write data
``cfg_rvalid``    1      out          read data valid, for one ``clk_port`` cycle
``cfg_rdata``     32     out          read data
================  =====  ===========  ==========================================================

The ingress and egress ports follow the usual valid and ready handshake. A word
moves on a rising edge of ``clk_port`` at which valid and ready are both high.
``out_valid`` and the egress word stay unchanged until the word is taken,
unless a reset intervenes. The ingress side may change its word or drop
``in_valid`` at any time before it is accepted.

3 Packet flow
=============

3.1 Ingress
-----------

A packet is a run of words from one with ``in_sop`` high to one with ``in_eop``
high, and a one-word packet has both. Its length is counted in words and must
lie between 1 and ``MAX_PACKET_WORDS``. The packet is stored cell by cell as it
arrives and joins its queue only when its last word has been written. A packet
that is dropped never reaches a queue, and its cells return to the free list.

The words that do not form a good packet are handled as the table below gives.
Each case is counted in a global register (section 7.2).

=============================================  =========================================================  ===================
Case                                           Action                                                     Counter
=============================================  =========================================================  ===================
``in_queue`` at or above ``NUM_QUEUES``        the packet is discarded up to its last word                invalid packets
word without ``in_sop`` outside a packet       the word is discarded                                      stray words
``in_sop`` inside a packet                     the unfinished packet is dropped, and the word starts a     dropped packets
                                               new packet
more than ``MAX_PACKET_WORDS`` words           the packet is dropped at its next word, and the rest of    dropped packets
                                               it is discarded up to its last word
no free cell when a new cell is needed         the packet is dropped, and the rest of it is discarded     dropped packets
                                               up to its last word
=============================================  =========================================================  ===================

The words of a packet that was discarded or dropped, up to its last word, are
not counted as stray words. A word with ``in_sop`` ends such a discard and
starts a new packet, and the discarded packet is not counted again. A new cell
is needed at the first word and at every fourth word after it. The ingress
engine waits while the free list is refilling or a returned chain is being added
to it, and drops the packet only when no cell is free at all, so a packet is dropped for lack of space only when the
buffer is full.

``in_ready`` is low while the ingress FIFO is full. The ingress engine takes at
most one word per ``clk_core`` cycle. It waits for the data memory when the
egress engine holds the same bank, and for the link table when another engine
holds it.

3.2 Egress
----------

Each packet chosen by the scheduler is read out whole, in order, with
``out_sop`` on its first word and ``out_eop`` on its last. ``out_queue`` shows
the queue of the packet on every word. The words of two packets never mix.

The egress engine keeps up to two chosen packets waiting besides the one that it
reads. It reads a word only when the egress FIFO has room for it and for every
word still in flight, so ``out_ready`` held low stops the reads, then the
scheduler, without losing data. The cells of a packet return to the free list
once the reads of all its words have been issued.

4 Buffer and queues
===================

Packet data is kept in cells of four words. A packet of L words takes
ceil(L/4) cells, and its first word starts a cell. Word k of a packet lies in
word k mod 4 of its cell. The cells of a packet are chained by the link table,
which holds for every cell the number of the next cell of the same packet.

A packet is described by its first cell. The descriptor table holds, for the
first cell of each packet, the first cell and the length of the next packet in
the same queue. The first cell of a queue's head packet, its length, and the
first cell of its tail packet are kept in flip-flops, so the scheduler can
compare head lengths without reading a memory.

The per-queue state in flip-flops is listed in the table below.

==================  =====================  =======================================================
Field               Width (full, reduced)  Content
==================  =====================  =======================================================
head cell           9, 6                   first cell of the head packet
tail cell           9, 6                   first cell of the tail packet
packet count        10, 7                  packets in the queue, 0 to the number of cells
head length         9, 7                   length of the head packet in words, 0 when empty
quantum             10                     DRR quantum in words
deficit             11                     DRR deficit counter in words
==================  =====================  =======================================================

A packet joins its queue as its tail. If the queue was empty it also becomes the
head. Otherwise the descriptor of the old tail packet is written with the new
packet's first cell and length. When the scheduler takes the head packet, the
queue manager passes its first cell and length to the egress engine and, if
another packet is queued, reads the head's descriptor to find the new head and
its length.

Free cells are kept in a linked list in the link table. Cells that have never
been used since the core reset are taken in order from a watermark, so the list
needs no initialization. A dropped or sent packet returns its whole chain to
the list in one write of the link table. The allocator keeps one free cell ready
for the ingress engine.

5 Scheduler
===========

5.1 Service order
-----------------

The scheduler serves the queues by deficit round-robin, with lengths, quanta
and deficits counted in words. It visits non-empty queues in increasing order
of queue number and wraps from the last queue to queue 0. Each search for the
next queue starts after the queue visited last, and after a core reset it starts
at queue 0.

A reference model that gives the exact order of service is the following.

1. The next queue is the first non-empty queue after the last one visited,
   wrapping around. Empty queues are skipped and keep a deficit of 0.
2. At the start of a visit, the queue's quantum is added to its deficit.
3. While the queue is not empty and its head length is at most its deficit,
   the head packet is sent and its length is subtracted from the deficit.
4. If the queue is now empty its deficit is set to 0. Otherwise the deficit is
   kept. The visit ends and the scheduler goes back to step 1.

A quantum may be smaller than the packets of its queue, and the queue is then
served once its deficit has grown over several visits. A quantum of 0 stops a
queue. It is still visited but never served, and the other queues are not held
up. The deficit never exceeds 2,046 words, since a visit only starts with a
deficit below the head length.

The order of service equals the model whenever the queue contents do not change
while the scheduler runs. A packet that joins a queue becomes visible to the
scheduler at its next decision, so with traffic arriving the order also depends
on timing. A packet joins its queue in the cycle in which the packets register
of the queue counts it, and the delay from its last word is free. A testbench
can check the order exactly by clearing the scheduler enable (register 0 of
section 7.2), loading the queues, and setting it again. With the enable cleared,
no visit starts and no packet is taken. A visit whose queue is empty still ends,
and its deficit returns to 0. A visit in progress stops before its next packet
and resumes there, with its deficit kept, once the enable is set again.

5.2 Back-pressure
-----------------

A packet is taken from its queue only when the egress engine has room for one
more chosen packet (section 3.2). Until then the scheduler waits inside the
visit, so back-pressure delays service but never changes its order. The
packet count of a queue drops when the scheduler takes the packet, before its
words are sent.

5.3 Rate
--------

The scheduler takes one packet at a time. It decides on the next packet only
after the queue manager has reported the new head of the queue, so each packet
costs a handshake across the boundary of section 6.2 and, when another packet is
queued, a descriptor read. Finding the next non-empty queue takes one
scheduler cycle whatever the number of queues.

6 Clocks
========

6.1 Scheduler clock
-------------------

The scheduler clock comes from the divider and mux inside ``u_scheduler``. The
divider toggles a register on every rising edge of ``clk_core``, retimes it on
the falling edge, and gates ``clk_core`` with it. Its output therefore rises
with every second rising edge of ``clk_core`` and falls with the next falling
edge (edges 1, 2 and 5 of ``clk_core``, for a generated clock). Its rising edges
stay aligned with those of ``clk_core``, one gate later, which also keeps a
zero-delay simulation of the boundary in section 6.2 true to the silicon.

The mux has two registers on each side. A side's enable is set on the rising
edge of its own clock once the other side's enable is clear, and is retimed on
that clock's falling edge before it opens the side's AND gate. The two gated
clocks are joined by an OR gate. ``mode_half`` passes through a two-flop
synchronizer on ``clk_core`` before it reaches the mux. It is static and should
change only while ``rst_core_n`` is low. The mux does not glitch when it
changes, but the scheduler boundary assumes one mode at a time.

The gates are kit cells, instantiated by name so that the constraints can refer
to their pins. Their names in the flattened netlist of the full top are given
in the table below. In the reduced top each name starts with ``u_buffer.``.

===============================================  ==================  =========================================
Instance                                         Cell                Output
===============================================  ==================  =========================================
``u_scheduler.u_clock_divider.u_clock_gate``     ``sg13g2_and2_1``   ``clk_core`` gated on every second cycle
``u_scheduler.u_clock_divider.u_clock_buffer``   ``sg13g2_buf_1``    divided clock, ``X``
``u_scheduler.u_clock_mux.u_full_gate``          ``sg13g2_and2_1``   ``clk_core`` while mode full is enabled
``u_scheduler.u_clock_mux.u_half_gate``          ``sg13g2_and2_1``   divided clock while mode half is enabled
``u_scheduler.u_clock_mux.u_clock_or``           ``sg13g2_or2_1``    scheduler clock, ``X``
===============================================  ==================  =========================================

6.2 Scheduler boundary
----------------------

The scheduler alone runs on the scheduler clock. The queue manager, the
configuration registers and everything else in the core stay on ``clk_core``,
and every signal between the two sides obeys the phase rule below.

A phase signal on ``clk_core`` marks the cycle that ends on a rising edge of the
scheduler clock. It follows the request register of the mux side that passes
the next edge, so it is always high in mode full and high whenever the divider
register is high in mode half. While the mux changes sides after a core reset,
it follows the side that is about to pass an edge. Phase is itself a
``clk_core`` register, which takes at each edge the value that the mux's
requests and the divider give the next cycle, so no path from it starts on the
divided clock.

* The core side acts on a request from the scheduler (a dequeue, or the answer
  to a configuration read) only in a cycle with phase high. A request that the
  scheduler holds for one of its cycles, which is two ``clk_core`` cycles in
  mode half, is therefore counted once.
* A one-cycle event from the core side to the scheduler (dequeue done, quantum
  write) is held from the ``clk_core`` edge that raises it to the end of the
  next cycle with phase high. The scheduler therefore sees it on exactly one of
  its edges and never misses it.
* The configuration registers take no request until the scheduler has left its
  own reset, so no quantum write or read meets a scheduler in reset.
* Levels from the core side (queue non-empty flags, head lengths, egress room,
  scheduler enable, and a configuration read request, held until answered) are
  sampled on every scheduler edge.

A path from the core side to the scheduler has one ``clk_core`` period in both
modes. In mode half a path from the scheduler to the core side has two
``clk_core`` periods, because the core side acts on it only at the end of a
phase cycle. The signals on such paths are ``dequeue_request``,
``dequeue_queue``, ``read_done`` and ``read_value`` of ``u_scheduler``, and the
constraints give them two periods in mode half. ``read_value`` is taken into the
response FIFO one cycle after the answer, at the end of a cycle with phase low,
but it changes only on the scheduler edge that raises ``read_done``, two cycles
before the answer, and holds until the read is over. The testbench's phase check
holds this rule. In mode half it replaces ``dequeue_request``,
``dequeue_queue`` and ``read_done`` at the core side by random values in every
``clk_core`` cycle with phase low, and ``read_value`` in the cycle after each
change.

6.3 Clock crossings
-------------------

``clk_port`` and ``clk_core`` are asynchronous and may stand in any ratio. The
crossings between ``clk_port`` and ``clk_core`` are listed in the table below.
Each FIFO passes Gray-coded pointers through two-flop synchronizers, apart from
the write pointers of ``u_ingress_fifo`` and ``u_config_fifo``, which reach the
core through three and four flops (section 8.2). The storage has no reset. It is
written on the write clock and read through a mux on the read clock once the
synchronized pointer shows the entry.

==============================  ===============  =====================  =======================
Instance                        Direction        Content                Depth (full, reduced)
==============================  ===============  =====================  =======================
``u_ingress_fifo``              port to core     word, sop, eop, queue  8, 2
``u_egress_fifo``               core to port     word, sop, eop, queue  8, 2
``u_config_fifo``               port to core     configuration request  2, 2
``u_response_fifo``             core to port     read data              2, 2
``u_port_at_core``              pin to core      ``rst_port_n``         two-flop synchronizer
``u_port_reset``                pin to port      ``rst_port_n``         reset synchronizer
``u_port_clear``                port to port     ``port_rst_n``         two-flop synchronizer
``u_core_at_port``              core to port     ``rst_core_n``         reset synchronizer
``u_mode_sync``                 pin to core      ``mode_half``          two-flop synchronizer
==============================  ===============  =====================  =======================

7 Configuration
===============

7.1 Access
----------

A request moves on a rising edge of ``clk_port`` at which ``cfg_valid`` and
``cfg_ready`` are both high. Requests take effect in the core in the order in
which they were accepted, so a read is answered only after every earlier write
has taken effect, a quantum write in the scheduler included. A read returns its
data with a one-cycle pulse of ``cfg_rvalid``, which has no ready. Only one read
is outstanding at a time, and ``cfg_ready`` stays low from the accepted read
until the cycle after ``cfg_rvalid``. Bits of ``cfg_wdata`` beyond a register's
width are ignored. Reserved registers read as 0 and ignore writes.

``cfg_addr[11]`` selects the global registers (1) or the per-queue registers
(0). For a per-queue register ``cfg_addr[10:4]`` is the queue and
``cfg_addr[3:0]`` the register (the quantum of queue 5 at 0x050, the free
cells at 0x801). A queue at or above ``NUM_QUEUES`` reads as 0 and ignores
writes.

7.2 Registers
-------------

The per-queue registers are listed in the table below.

========  ===============  ======  ==================  ===================================================
Register  Name             Access  Reset               Content
========  ===============  ======  ==================  ===================================================
0         quantum          RW      MAX_PACKET_WORDS    DRR quantum in words, bits 9:0
1         deficit          RO      0                   DRR deficit in words, bits 10:0
2         packets          RO      0                   packets in the queue
3         head length      RO      0                   length of the head packet in words, 0 when empty
========  ===============  ======  ==================  ===================================================

The global registers are listed in the table below. ``cfg_addr[10:4]`` is
ignored for them. The counters are 16 bits wide and wrap.

========  ===================  ======  ======  =========================================================
Register  Name                 Access  Reset   Content
========  ===================  ======  ======  =========================================================
0         control              RW      1       bit 0 scheduler enable, bit 1 ``mode_half`` as the core
                                               sees it (read only)
1         free cells           RO      cells   cells on the free list, the spare cell, and cells never used
2         stray words          RO      0       words discarded outside a packet (section 3.1)
3         invalid packets      RO      0       packets discarded for their queue number
4         dropped packets      RO      0       packets dropped by the ingress engine
5         discarded packets    RO      0       packets cut short by a port reset at the egress
6         sizes                RO      fixed   bits 7:0 ``NUM_QUEUES``, bits 19:8 cells, bits 31:20
                                               ``MAX_PACKET_WORDS``
========  ===================  ======  ======  =========================================================

A quantum write reaches the scheduler before any later read is answered
(section 7.1), and applies from the queue's next visit. Without resets, the
counters of a quiet block balance. Every packet sent in was sent out, dropped,
discarded or counted as invalid, and the free cells return to the number of
cells.

8 Resets
========

8.1 Synchronization
-------------------

Each reset input is synchronized into both clocks. ``rst_core_n`` is asserted at
once and released on the second rising edge of each clock after the input goes
high. ``rst_port_n`` clears ``u_port_reset`` at once, which holds the port pins
low, and ``u_port_reset`` releases them on the second rising edge of
``clk_port`` after the input goes high. The port logic takes the pins' reset
(``port_rst_n``) as data through the two-flop synchronizer ``u_port_clear``, so
it enters a port reset on the second rising edge of ``clk_port`` after the input
falls and leaves it two edges after the pins. The logic behind a port therefore
never runs while that port's pins are held, and no register that the reset does
not clear changes between clock edges. The core takes ``rst_port_n`` as data
through ``u_port_at_core`` and enters and leaves a port reset on the second
rising edge of ``clk_core`` after the input changes. ``rst_port_n`` must
therefore be held low for at least three cycles of the slower clock. Either
reset clears both sides of all four crossing FIFOs. ``in_ready``,
``out_valid``, ``cfg_ready`` and ``cfg_rvalid`` are low while either reset input
is low, and rise at the earliest just after the fourth rising edge of
``clk_port`` that follows the later of the two releases. No port accepts or
offers a transfer while the logic behind it is in reset.

The core logic outside the FIFOs is reset by ``rst_core_n`` alone. The scheduler
has its own synchronizer on the scheduler clock, and leaves reset two scheduler
edges after the core does. The configuration registers take no request before
then. The port logic is reset by either input.

8.2 Port reset alone
--------------------

A reset of the port domain while the core runs has the effects in the table
below. Packets already in their queues are kept, and so are the quanta, the
counters and the scheduler state.

=================================  ===========================================================================
Traffic in flight                  Fate
=================================  ===========================================================================
ingress words in the FIFO          lost, apart from words accepted more than about one ``clk_core`` period
                                   before the reset, which can reach the core before it
packet partly received by the      dropped whole, counted as dropped, its cells freed
core
rest of that packet after the      words without ``in_sop`` are discarded as stray words until the next packet
reset
packet being read out              read to its end without sending, counted as discarded, its cells freed
egress words in the FIFO           lost
packets already chosen             kept, and sent whole after the reset
configuration read in flight       lost, with no ``cfg_rvalid``
configuration request in the FIFO  lost if accepted less than two ``clk_core`` periods before the reset,
                                   and can take effect if accepted earlier
=================================  ===========================================================================

After a port reset every word without ``in_sop`` is a stray word until the next
packet, whatever the ingress engine was doing. A packet counts as being read out
until the read of its last word has been issued. After that its words not yet
sent are lost with the egress FIFO, and the packet is not counted.

While the port domain is in reset the egress engine takes no new packet, so the
scheduler stops once two packets wait. After the reset the first word on the
egress port carries ``out_sop``.

8.3 Core reset alone
--------------------

A reset of the core domain empties the buffer. Every queued packet is lost, the
quanta return to ``MAX_PACKET_WORDS``, the scheduler enable returns to 1, and
the counters and the free list are cleared. Both FIFOs are cleared, so words
already accepted on the ingress port are lost, and a packet partly sent on the
egress port ends without ``out_eop``. The next egress word carries ``out_sop``.
The rest of a packet that was partly accepted before the reset is counted as
stray words. A configuration read in flight is lost.

9 Memories
==========

All memories are kit single-port SRAMs, placed in the top module under one
generate block named ``g_sram`` in both sizes. ``A_DLY`` is tied to 1 as the
macro datasheet requires, ``A_BM`` is held all ones since every write covers the
whole word, and the BIST pins are tied to 0 with ``A_BIST_EN`` low. All macros
are clocked by ``clk_core``, and their outputs are registered, through at most a
bank select, before any other logic.

The macros of the full top are listed in the table below.

=======================================  ===================================  =======  ===============  =============================================
Instance                                 Macro                                Words    W x H (um)       Use
=======================================  ===================================  =======  ===============  =============================================
``g_sram.u_data_0`` to ``u_data_7``      ``RM_IHPSG13_1P_512x16_c2_bm_bist``  512x16   236.80 x 191.34  packet data, four banks of two macros
``g_sram.u_link_0``, ``u_link_1``        ``RM_IHPSG13_1P_512x8_c3_bm_bist``   512x8    236.80 x 110.38  link table, next cell bits 7:0 and bit 8 in turn
``g_sram.u_desc_0``                      ``RM_IHPSG13_1P_512x16_c2_bm_bist``  512x16   236.80 x 191.34  descriptor, first cell of the next packet
``g_sram.u_desc_1``                      ``RM_IHPSG13_1P_512x16_c2_bm_bist``  512x16   236.80 x 191.34  descriptor, length of the next packet
=======================================  ===================================  =======  ===============  =============================================

Bank b of the data memory holds word b of every cell, with the low half in
``u_data_(2b)`` and the high half in ``u_data_(2b+1)``, at the cell's number.
In one cycle the ingress engine can write one bank while the egress engine reads
another. When both want the same bank, the one that lost the last such conflict
goes first. The link and descriptor tables are addressed by cell number. The
allocator, the ingress engine and the egress engine share the link table's port
in round-robin order, and the queue manager alone uses the descriptor table.
Bits of the tables that no field uses are written as 0.

The macros of the reduced top are listed in the table below.

==================================  ===================================  =======  ===============  ===========================================================
Instance                            Macro                                Words    W x H (um)       Use
==================================  ===================================  =======  ===============  ===========================================================
``u_buffer.g_sram.u_data_0``        ``RM_IHPSG13_1P_512x16_c2_bm_bist``  512x16   236.80 x 191.34  packet data, one half-word per address
``u_buffer.g_sram.u_link_0``        ``RM_IHPSG13_1P_256x16_c2_bm_bist``  256x16   236.80 x 118.78  link table in words 0 to 63, descriptors in words 64 to 127
==================================  ===================================  =======  ===============  ===========================================================

In the reduced top a word is stored as two half-words at address
{cell, word, half}, low half first, so each word takes two cycles of the data
macro and the ingress and egress engines take turns. The queue manager joins
the three link clients in the round-robin order of ``u_link_0``. A descriptor
entry holds
the next packet's first cell in bits 5:0 and its length in bits 12:6. Words 128
to 255 of ``u_link_0`` are not used.

10 Parameters
=============

The parameters of ``packet_buffer`` are listed in the table below. Their
defaults give the full block. ``packet_buffer_small`` sets ``NUM_QUEUES`` to 8,
``NUM_SRAMS`` to 2 and ``MAX_PACKET_WORDS`` to 64. Other values stop
elaboration with an error.

====================  =======  ===========================================================================
Parameter             Default  Range and meaning
====================  =======  ===========================================================================
``NUM_QUEUES``        64       2 to 2^``QUEUE_ID_WIDTH``, number of queues
``NUM_SRAMS``         12       12 (512 cells) or 2 (64 cells), macro set of section 9
``MAX_PACKET_WORDS``  256      1 to 1,023 and at most four times the cells, longest packet in words
``QUEUE_ID_WIDTH``    7        width of ``in_queue`` and ``out_queue``
====================  =======  ===========================================================================

11 Size
=======

The cell counts of the two tops are given in the table below. The flow figures
come from the stock flow's synthesis with the block's settings (``ABC_AREA``
= 1, a 10.4 ns clock for ABC) with ABC's buffers removed, as the flow counts
them after ``REMOVE_ABC_BUFFERS``. The check figures come from
``synth_check.sh``, which runs the flow's ABC area script on Yosys's generic
synthesis. Neither count includes the SRAM macros. The clock tree and repair
are expected to add 15 to 20% after synthesis.

=========================  ============  ============
Quantity                   Full          Reduced
=========================  ============  ============
Flip-flops                 5,153         1,173
Cells, flow synthesis      24,599        5,744
Cells, ``synth_check.sh``  25,463        5,847
=========================  ============  ============

Each added queue brings 62 flip-flops and about 350 cells, so a netlist with 72
queues is expected at about 27,400 cells after synthesis. The reduced block
comes out above its aim of about 5,000 cells, because the FIFOs, engines and
memory controllers that both sizes share take about 3,500 cells.
