=============================
Packet parser functional data
=============================

1 Function
==========

The packet parser reads a stream of 64-bit words, walks the headers of each
packet and sends the packet on unchanged. For every packet it also sends a
header vector of ten 64-bit beats on a port of its own. The vector holds the
offsets of the headers, the values of the fields taken from them, the result of
the IPv4 header checksum, a hash of the flow's 5-tuple and the result of a
classification table of programmable ternary entries. The table is held in
flip-flops, and the block has no SRAM.

The headers walked are Ethernet II, up to two VLAN tags (TPID 0x8100 or
0x88A8), IPv4 with options, IPv6 with up to ``MAX_EXT_HEADERS`` extension
headers of four kinds (hop-by-hop options 0, routing 43, fragment 44 and
destination options 60), TCP and UDP. The block has one clock, ``clk``, and one
mode. Every port is sampled and driven on the rising edge of ``clk``.

The block comes in two sizes, which share all of the RTL. The full block (top
``packet_parser``) and the reduced block (top ``packet_parser_small``) have the
same ports and the same header vector, and differ in the parameters of section
11. Their sizes are given in the table below.

=============================  ================  =================
Quantity                       Full              Reduced
=============================  ================  =================
Classification entries         4                 2
Flow hash                      CRC-32            CRC-16
Extension headers walked       4                 2
Vectors buffered               2                 1
=============================  ================  =================

The RTL lies in ``blocks/packet_parser/rtl``. The files are compiled in the
order of ``sources.f``, which is the order below. ``synth_check.sh TOP``
synthesizes a top with Yosys and counts its cells, and ``lint.sh`` runs
Verilator on both tops.

==========================  ==========================================
File                        Content
==========================  ==========================================
``pp_reset_sync.sv``        reset synchronizer
``pp_skid.sv``              two-word buffer with a registered ready
``pp_walk.sv``              header walk and field capture
``pp_classify.sv``          key, flow hash and classification table
``pp_vector.sv``            vector assembly and beat output
``pp_config.sv``            configuration registers
``packet_parser.sv``        full top
``packet_parser_small.sv``  reduced top
==========================  ==========================================

2 Ports
=======

Both tops have the ports in the table below, 301 pins in all.

==================  =====  ===========  ===========================================================
Port                Width  Direction    Function
==================  =====  ===========  ===========================================================
``clk``             1      in           clock
``rst_n``           1      in           reset, active low, asynchronous assert
``in_valid``        1      in           input word valid
``in_ready``        1      out          input word accepted when ``in_valid`` is also high
``in_data``         64     in           input word, first byte in bits 63:56
``in_keep``         8      in           byte valid, bit 7 for bits 63:56, read on the last word only
``in_sop``          1      in           first word of a packet
``in_eop``          1      in           last word of a packet
``out_valid``       1      out          output word valid
``out_ready``       1      in           output word taken when ``out_valid`` is also high
``out_data``        64     out          output word, as received
``out_keep``        8      out          byte valid, as received
``out_sop``         1      out          first word of a packet, as received
``out_eop``         1      out          last word of a packet, as received
``vector_valid``    1      out          header vector beat valid
``vector_ready``    1      in           beat taken when ``vector_valid`` is also high
``vector_data``     64     out          header vector beat (section 5)
``vector_last``     1      out          last beat of a vector
``cfg_valid``       1      in           configuration request valid
``cfg_ready``       1      out          configuration request accepted when ``cfg_valid`` is high
``cfg_write``       1      in           1 for a write, 0 for a read
``cfg_addr``        12     in           register number (section 7)
``cfg_wdata``       32     in           write data
``cfg_rvalid``      1      out          read data valid, for one cycle
``cfg_rdata``       32     out          read data
==================  =====  ===========  ===========================================================

The three streams follow the usual valid and ready handshake. A word or beat
moves on a rising edge of ``clk`` at which valid and ready are both high.
``out_valid``, ``vector_valid`` and their data stay unchanged until taken,
unless a reset intervenes. The input side may change its word or drop
``in_valid`` at any time before it is accepted. ``in_ready`` and ``cfg_ready``
are decoded from registers alone and never depend on an input in the same
cycle.

3 Packets
=========

3.1 Framing
-----------

The parser delimits packets by ``in_eop`` alone. The first word after reset,
and every word after a word with ``in_eop``, starts a packet. A packet of n
words whose last word has k valid bytes is L = 8(n-1) + k bytes long, where k
is the number of ones in ``in_keep`` counted from bit 7 down to the first zero
(``8'b1110_0000`` gives 3, ``8'b0100_0000`` gives 0). ``in_keep`` is ignored on
the other words, which count as eight bytes. Byte i of the packet is byte
i mod 8 of word i/8, and byte 0 of a word lies in bits 63:56.

``in_sop`` is passed on but does not delimit packets. A first word without
``in_sop``, or a later word with it, sets the framing flag of the packet's
vector, so a stream with wrong flags still gives exactly one vector for every
word with ``in_eop``.

3.2 Ordering
------------

Every accepted word leaves on the output stream, unchanged in data, keep, sop
and eop, and in the order of acceptance. Every packet gives one vector, and
the vectors leave in the order of the packets. A vector is sent in ten beats,
beat 0 first, with ``vector_last`` on beat 9, and the beats of two vectors never
mix. A packet's vector is offered only after the packet's last word has been
accepted on the input. The two outputs are not aligned with each other, so a
vector may leave before, during or after its packet's words. A testbench pairs
them by their order.

3.3 Back-pressure
-----------------

The output stream and the vector port stall the input, and never each other
directly. Words pass through a two-word buffer at the input and another at the
output. A word moves from the first to the second once the walk is done with
it (section 3.4) and the output buffer has room, so ``out_ready`` held low
stops the parser after two words, and ``in_ready`` falls once the input buffer
is full as well.

The vector of a packet is formed in the cycle after the walk is done with the
packet's last word, and waits in the vector buffer until it is sent. The full
block holds two vectors (one being sent and one waiting), the reduced block
one. The parser does not begin a packet while the vector buffer is full, so
``vector_ready`` held low stops the input after at most one (full) or no
(reduced) further packet plus the two words of the input buffer. No word and
no vector is lost or repeated under any pattern of ``out_ready`` and
``vector_ready``.

3.4 Rate
--------

The walk reads one 4-byte group per cycle. A word takes two cycles when the
walk is still running after its first group, and one cycle otherwise, so the
payload passes at one word per cycle. Between packets the parser takes one
cycle to form the vector. The vector port sends one beat per cycle and needs
one cycle between vectors in the full block. A packet of W words of which H
take two cycles therefore takes max(W + H + 1, 11) cycles in the full block
and W + H + 11 cycles in the reduced block when neither output stalls. A
64-byte TCP packet over IPv4 has H = 7 and takes 16 and 26 cycles.

4 Header walk
=============

4.1 Walk
--------

The walk starts at byte 0 with the Ethernet header and goes from header to
header. Each header must be complete before the next one is chosen, and the
walk stops at the first event of section 4.3, in the order of the bytes. A
header is complete when all of its bytes lie in the packet and end at or
before byte 254. The headers, their lengths and the choice of the next header
are given in the table below.

===============  ================================  ===========================================================
Header           Length in bytes                   Next header
===============  ================================  ===========================================================
Ethernet II      14                                by its EtherType (bytes 12 and 13)
VLAN tag         4                                 by its EtherType (bytes 2 and 3 of the tag)
IPv4             4 times IHL                       TCP for protocol 6, UDP for 17
IPv6             40                                by its next header (byte 6)
Extension        8 (fragment), 8 (len + 1) others  by its next header (byte 0)
TCP              4 times data offset               none, the walk ends
UDP              8                                 none, the walk ends
===============  ================================  ===========================================================

An EtherType of 0x8100 or 0x88A8 starts a VLAN tag, 0x0800 IPv4 and 0x86DD
IPv6. A next header of 0, 43, 44 or 60 after IPv6 or an extension header starts
an extension header, 6 TCP and 17 UDP. Extension headers may come in any order
and may repeat. Because every VLAN tag is 4 bytes and every later header a
multiple of 4, all headers from IPv4 or IPv6 on start at a byte offset of 2
mod 4. The walk never reads bytes at or beyond offset 254.

4.2 Checks inside a header
--------------------------

Three fields are checked as soon as their 4-byte group is in the packet, before
the header is complete. The IPv4 version must be 4 and its IHL at least 5, the
IPv6 version must be 6, and the TCP data offset must be at least 5. The group
of the version and IHL is bytes 0 to 3 of the header, and that of the data
offset is bytes 12 to 15.

4.3 End of the walk
-------------------

The walk ends with one of the status codes in the table below, which the
vector reports. Codes 0 to 2 are normal endings and codes 3 to 10 are walk
errors. Fields of a header that is not complete read as 0 in the vector
(section 5.2), and the payload offset is the end of the last complete header.

====  ======================  ================================================================  ==========================================
Code  Name                    Cause                                                             Vector
====  ======================  ================================================================  ==========================================
0     complete                a TCP or UDP header is complete                                   every header walked is reported
1     no next header          next header 59 after IPv6 or an extension header                  L3 reported, no L4
2     later fragment          IPv4 fragment offset not 0, or an IPv6 fragment header with       L3 and the fragment header reported,
                              offset not 0, at the end of that header                           no L4
3     unknown EtherType       EtherType not listed in section 4.1                               L2 reported, no L3
4     unknown next header     IPv4 protocol not 6 or 17, or an IPv6 or extension next header    L3 reported, ``protocol`` holds the value
                              not listed in section 4.1
5     truncated               the packet ends before the header in progress is complete, or     headers complete before the end reported
                              before a required next header starts
6     bad IP header           IPv4 version not 4 or IHL below 5, or IPv6 version not 6          L2 reported, L3 fields 0, L3 offset 0
7     bad TCP header          data offset below 5                                               L3 reported, L4 fields 0, L4 offset 0
8     too many VLAN tags      a third TPID after two tags                                       L2 and both tags reported, EtherType the
                                                                                                third TPID
9     too many extensions     an extension header after ``MAX_EXT_HEADERS`` of them             L3 and the extensions walked reported
10    too deep                a header would pass byte 254 and the packet is at least 254       headers complete before byte 254 reported
                              bytes long
====  ======================  ================================================================  ==========================================

A header that would pass byte 254 in a packet shorter than 254 bytes ends the
walk as truncated. The IPv4 header checksum is checked on every complete IPv4
header, whatever the status, and a bad checksum does not stop the walk. Its
result has two flags of its own (section 5.1). A packet with a later fragment
of IPv4 still has its IPv4 header reported and checked.

The framing flag and the checksum flags do not change the status. Note that
code 5 covers a packet of fewer than 14 bytes, which reports only its length,
the framing flag and the class of a key in which only the walk error bit is
set.

5 Header vector
===============

5.1 Beats
---------

The beats of a vector are given in the table below. Reserved bits are 0.

====  ==========  ============================================================================
Beat  Bits        Field
====  ==========  ============================================================================
0     63:48       ``length``, packet length L in bytes, held at 65,535 for longer packets
0     47:44       ``status``, the code of section 4.3
0     43          ``framing``, ``in_sop`` missing on the first word or present on a later one
0     42          ``checksum_good``, IPv4 header complete and its checksum right
0     41          ``checksum_bad``, IPv4 header complete and its checksum wrong
0     40          ``ipv4``, IPv4 header complete
0     39          ``ipv6``, IPv6 header complete
0     38          ``tcp``, TCP header complete
0     37          ``udp``, UDP header complete
0     36:35       ``tags``, VLAN tags complete, 0 to 2
0     34:32       ``extensions``, extension headers complete, 0 to ``MAX_EXT_HEADERS``
0     31:28       ``extension_kinds``, one bit per kind complete: 31 hop-by-hop, 30 routing,
                  29 fragment, 28 destination options
0     23:16       ``l3_offset``, byte offset of the IPv4 or IPv6 header
0     15:8        ``l4_offset``, byte offset of the TCP or UDP header
0     7:0         ``payload_offset``, end of the last complete header
1     63:32       ``flow_hash``, ``HASH_WIDTH`` bits, upper bits 0
1     31          ``class_hit``, a valid entry matched
1     28:24       ``class_entry``, lowest matching entry, 0 without a hit
1     23:16       ``tcp_flags``, byte 13 of the TCP header (CWR to FIN)
1     15:0        ``class_result``, result of that entry, or the default result
2     63:16       ``destination_mac``
2     15:0        ``ethertype``, EtherType of the last complete Ethernet or VLAN header
3     63:16       ``source_mac``
3     15:0        ``outer_tci``, tag control of the first VLAN tag
4     63:48       ``inner_tci``, tag control of the second VLAN tag
4     47:32       ``ip_length``, IPv4 total length or IPv6 payload length
4     31:16       ``fragment``, bit 14 DF, bit 13 MF or M, bits 12:0 fragment offset
4     15:8        ``protocol``, IPv4 protocol, or next header of the last complete IPv6 or
                  extension header
4     7:0         ``hop_limit``, IPv4 TTL or IPv6 hop limit
5     63:48       ``source_port``
5     47:32       ``destination_port``
5     31:24       ``traffic_class``, IPv4 type of service or IPv6 traffic class
5     19:0        ``flow_label``, IPv6 only
6, 7  63:0        ``source_address``, bits 127:64 in beat 6; IPv4 in bits 31:0 of beat 7
8, 9  63:0        ``destination_address``, bits 127:64 in beat 8; IPv4 in bits 31:0 of beat 9
====  ==========  ============================================================================

Multi-byte fields hold their bytes in network order, the first byte in the
highest bits. ``fragment`` takes bits 15:0 of bytes 6 and 7 of an IPv4 header
with bit 15 cleared. For an IPv6 fragment header it holds the M flag in bit 13
and the 13-bit offset in bits 12:0.

5.2 Offsets and zero fields
---------------------------

A field of a header that is not complete reads as 0, and so does an offset of a
header that is not complete. Every field is taken from its header at the place
the protocol gives it, so its offset is that of its header plus a constant. The
offsets of the headers are given in the table below.

=====================  =================================================================
Header                 Byte offset
=====================  =================================================================
Ethernet II            0
outer VLAN tag         12 (its TCI at 14)
inner VLAN tag         16 (its TCI at 18)
IPv4 or IPv6           ``l3_offset``, which is 14, 18 or 22
first extension        ``l3_offset`` + 40, and each further one at the end of the last
TCP or UDP             ``l4_offset``
payload                ``payload_offset``
=====================  =================================================================

A packet never holds both a complete IPv4 header and a complete IPv6 fragment
header, since the walk never passes from IPv4 to an extension header. When
several IPv6 fragment headers are complete, the last one fills ``fragment``.

6 Classification
================

6.1 Key and hash
----------------

The key of a packet is 128 bits wide and is built from its vector as the table
below gives. The fold of an address is the XOR of its four 32-bit words, which
is the address itself for IPv4 and 0 when no L3 header is complete.

=========  ====================================================
Key bits   Content
=========  ====================================================
127        ``ipv4``
126        ``ipv6``
125        walk error, ``status`` at or above 3
124        fragment, ``fragment`` bit 13 set or bits 12:0 not 0
123:112    VLAN identifier, ``outer_tci`` bits 11:0
111:104    ``protocol``
103:96     ``tcp_flags``
95:64      fold of ``source_address``
63:32      fold of ``destination_address``
31:16      ``source_port``
15:0       ``destination_port``
=========  ====================================================

The flow hash is a CRC over the 104-bit message {key[95:64], key[63:32],
key[111:104], key[31:0]}, sent most significant bit first, with the polynomial
``HASH_POLYNOMIAL`` of degree ``HASH_WIDTH``, an initial value of 0, no
reflection and no final XOR. A model computes it bit by bit: for each message
bit m, from the highest, the feedback f = m XOR crc[HASH_WIDTH-1] is taken,
crc is shifted left by one, and crc is XORed with the polynomial when f is 1.
A packet without an L3 header thus has a hash of 0.

6.2 Table
---------

The table has ``NUM_ENTRIES`` entries. Each holds a 128-bit value, a 128-bit
mask, a 16-bit result and a valid bit. An entry matches when it is valid and
(key XOR value) AND mask is 0, so a mask bit of 0 ignores its key bit. The
lowest matching entry wins, and its number and result go into the vector with
``class_hit`` set. Without a match ``class_hit`` and ``class_entry`` are 0 and
``class_result`` is the default result register. A packet is classified in the
cycle after the walk is done with its last word, against the table and the
default result as they stand in that cycle.

Entries are written through staging registers. Value, mask, result and valid
are first written to the staging registers, then a write of the commit register
copies them all into one entry at once, so that a packet never sees half an
entry. Entries cannot be read back, because a read path would need a mux about
as large as the compare logic. The staging registers and the valid bits of the
entries can be read.

7 Configuration
===============

7.1 Access
----------

A request moves on a rising edge of ``clk`` at which ``cfg_valid`` and
``cfg_ready`` are both high. A read accepted in cycle t returns its data in
cycle t + 1 with a one-cycle pulse of ``cfg_rvalid``, which has no ready.
``cfg_ready`` is low in that cycle, so at most one request is outstanding.
Bits of ``cfg_wdata`` beyond a register's width are ignored, and unused bits
read as 0. Reserved register numbers read as 0 and ignore writes.

A write accepted in cycle t applies to every packet whose last word is
accepted on the input after cycle t, and to no packet whose last word was
accepted in or before cycle t. To keep this rule, ``in_ready`` and
``cfg_ready`` are low from cycle t + 1 until the write has taken effect. The
write takes effect at the end of the first cycle from t + 1 on in which the
input buffer is empty, and both ready signals may rise in the cycle after. A
write therefore holds the input for one to five cycles when the words already
accepted can leave at once, and longer while the output stream or the vector
port holds them back. The rule holds for every write, the staging registers
and reserved numbers included.

7.2 Registers
-------------

The registers are listed in the table below. ``cfg_addr`` is a register
number, not a byte address. The counters are 16 bits wide and wrap. They count
each vector in the cycle in which it is formed, so their values are exact only
when no packet is in flight.

========  ===================  ======  =======  ==================================================================
Register  Name                 Access  Reset    Content
========  ===================  ======  =======  ==================================================================
0x000     default result       RW      0        bits 15:0, ``class_result`` of a packet without a hit
0x001     entry valid          RO      0        bit i, entry i valid
0x002     packets              RO      0        vectors formed
0x003     walk errors          RO      0        vectors with ``status`` at or above 3
0x004     checksum errors      RO      0        vectors with ``checksum_bad``
0x005     sizes                RO      fixed    bits 7:0 ``NUM_ENTRIES``, bits 15:8 ``HASH_WIDTH``, bits 19:16
                                                ``MAX_EXT_HEADERS``, bits 23:20 vectors buffered
0x008     staging value 0      RW      0        value bits 127:96
0x009     staging value 1      RW      0        value bits 95:64
0x00A     staging value 2      RW      0        value bits 63:32
0x00B     staging value 3      RW      0        value bits 31:0
0x00C     staging mask 0       RW      0        mask bits 127:96
0x00D     staging mask 1       RW      0        mask bits 95:64
0x00E     staging mask 2       RW      0        mask bits 63:32
0x00F     staging mask 3       RW      0        mask bits 31:0
0x010     staging result       RW      0        bits 15:0 result, bit 16 valid
0x011     commit               WO      none     bits 4:0 entry number, the staging registers are copied into it;
                                                numbers at or above ``NUM_ENTRIES`` are ignored. Reads as 0.
========  ===================  ======  =======  ==================================================================

The staging registers keep their contents after a commit, so one set can be
committed to several entries. An entry is disabled by committing it with the
valid bit clear.

8 Reset
=======

``rst_n`` resets the whole block. It is asserted at once and released on the
second rising edge of ``clk`` after the input goes high. While it is asserted
``in_ready``, ``out_valid``, ``vector_valid``, ``cfg_ready`` and ``cfg_rvalid``
are low, and ``in_ready`` and ``cfg_ready`` rise just after that second edge,
so a transfer can be made in the first cycle after the release.

The reset clears every register. The word buffers and the vector buffers
are emptied, the walk waits for the first word of a packet, the table entries
become invalid with value, mask and result 0, the staging registers, the
default result and the counters return to 0, and a pending write or read is
dropped without taking effect or answering. The traffic in flight has the fates
in the table below.

=========================================  ================================================================
Traffic in flight                          Fate
=========================================  ================================================================
words accepted and not yet sent            lost
packet partly sent on the output stream    ends without ``out_eop``, and the next word sent is the first
                                           word accepted after the reset
vector partly sent                         ends without ``vector_last``, and the next beat sent is beat 0
                                           of a new vector
vectors formed and not yet sent            lost
rest of a packet partly accepted before    accepted as a new packet, which sets its framing flag unless
the reset                                  its first word after the reset carries ``in_sop``
=========================================  ================================================================

9 Reference model
=================

A testbench can compute every vector from the packet's bytes alone, apart from
the classification, which also needs the table state of section 6.2 and the
write rule of section 7.1. For a packet of L bytes b[0] to b[L-1], the model is
the following.

1. Set every field to 0, and set the limit A to the smaller of L and 254. A
   group of bytes from p to q - 1 is present when q is at most A.
2. If bytes 0 to 13 are present, the Ethernet header is complete. Take the
   MAC addresses and the EtherType, and go on at byte 14. Otherwise end with
   status 5 (or 10, see step 7).
3. While the EtherType is 0x8100 or 0x88A8: with two tags complete, end with
   status 8. Otherwise the tag at p needs bytes p to p + 3 present. Take its TCI
   and EtherType, count it, and go on at p + 4.
4. Choose IPv4, IPv6 or status 3 by the EtherType. For IPv4 at p, bytes p to
   p + 3 must be present, the version must be 4 and IHL at least 5, or end with
   status 6. The header is complete when bytes p to p + 4 IHL - 1 are present.
   Check its checksum, take its fields, and end with status 2 if the fragment
   offset is not 0. Otherwise go to TCP, UDP or status 4 by the protocol. IPv6
   is handled alike with its version and a length of 40, then step 5.
5. After IPv6 or an extension header with next header h: 59 ends with status
   1, 6 and 17 go to TCP and UDP, and 0, 43, 44 and 60 start an extension
   header unless ``MAX_EXT_HEADERS`` are already complete (status 9). Any other
   value ends with status 4. An extension header at p needs bytes p to p + 3
   present to learn its length. A complete fragment header with an offset not
   0 ends with status 2.
6. For TCP at p, bytes p to p + 15 must be present and the data offset at
   least 5 (status 7). TCP is complete when bytes p to p + 4 data offset - 1
   are present, and UDP when p to p + 7 are. Either ends with status 0.
7. Whenever a group of bytes that the walk needs is not present, the walk ends
   with status 10 if L is at least 254 and the group passes byte 254, and with
   status 5 otherwise. A header that ends exactly at L or at byte 254 is
   complete.
8. Fill the flags, offsets and counts of section 5.1 from the complete
   headers, compute the key, the hash and the class, and fill ``length``.

The checksum is good when the sum of the 2 IHL 16-bit words of the IPv4 header,
with every carry out of bit 15 added back in, is 0xFFFF.

10 Structure
============

The walk works on 4-byte groups, so every header boundary after the Ethernet
addresses falls on a group boundary. The input word is realigned by two bytes,
so that word j holds the two groups of bytes 8j - 2 to 8j + 5, and the walk
reads one group per cycle. Its state is the header in progress, the position
in it and its length, so one cycle holds one step of the walk and no more.
The first 24 bytes of the packet and the first 40 bytes of the IPv4 or IPv6
header are kept as raw bytes, from which the fields of those headers are taken
at their fixed places. The ports, TCP flags, fragment fields and next headers
are captured as their groups pass, and the IPv4 checksum is summed one group at
a time. At the end of a packet the walk registers hold the complete headers,
their flags and their offsets.

The fields of incomplete headers are cleared where they leave the walk
registers. The vector is then formed in two register stages. In the first, the
key is built, compared with every entry, and the lowest match and its result
chosen, while the flow hash is computed and the checksum sum folded once. Each
hash bit is the parity of a fixed set of message bits, built as a balanced XOR
tree. In the second, the full block loads the vector into the vector buffer,
from which its beats are sent, and the reduced block sends the beats straight
from the walk and result registers. The table write of section 7.1 is held
back until the input buffer is empty, which is the only coupling between the
configuration port and the packet path.

11 Parameters
=============

The parameters of ``packet_parser`` are listed in the table below. Their
defaults give the full block, and ``packet_parser_small`` sets the reduced
values. The number of VLAN tags, the key width and the vector are fixed.

=====================  ============  ============  ========================================================
Parameter              Full          Reduced       Range and meaning
=====================  ============  ============  ========================================================
``NUM_ENTRIES``        4             2             1 to 32, classification entries
``HASH_WIDTH``         32            16            8 to 32, width of the flow hash
``HASH_POLYNOMIAL``    0x04C11DB7    0x1021        CRC polynomial without its top term
``MAX_EXT_HEADERS``    4             2             0 to 7, IPv6 extension headers walked
``VECTOR_BUFFER``      1             0             1 holds a second vector while one is sent, 0 does not
=====================  ============  ============  ========================================================

The full values follow from the function. Four entries hold the few rules of a
port filter (for example a drop rule, a mirror rule and two classes), and the
default result covers all other traffic. CRC-32 is the usual flow hash and
gives 32 bits for a receive-side scaling table. Four extension headers allow
one of each kind. The second vector lets the next packet be walked while a
vector is sent, so the vector port limits only packets that pass in fewer
than 11 cycles. Each further entry costs about 1,360 cells (section 12).

12 Size
=======

The cell counts of the two tops are given in the table below. The flow figures
come from the stock flow's synthesis with ``ABC_AREA`` = 1 and a 10.4 ns clock
for ABC, with ABC's buffers removed, as the flow counts them after
``REMOVE_ABC_BUFFERS``. The check figures come from ``synth_check.sh``, which
runs the flow's ABC area script on Yosys's generic synthesis.

=========================  ============  ============
Quantity                   Full          Reduced
=========================  ============  ============
Flip-flops                 3,196         2,009
Cells, flow synthesis      16,490        11,599
Cells, ``synth_check.sh``  16,499        11,508
=========================  ============  ============

The flow adds 25 to 30% to the synthesized cells for repair buffers, the clock
tree and hold buffers, so the full block is expected at 20,600 to 21,400
placed cells, a little under its aim of 22,000. A fifth entry would take it to
22,300 to 23,200. The flip-flops of each part of the full block, and its cells
when it is synthesized alone by the script of ``synth_check.sh``, are given in
the table below. The cells of the parts add up to about 14% more than the
flattened top, in which logic is shared across their boundaries.

=======================================  ==========  ============
Part                                     Flip-flops  Cells alone
=======================================  ==========  ============
walk (``pp_walk``)                       700         4,440
classification, 4 entries, CRC-32        1,145       8,630
vector buffer and beats (``pp_vector``)  636         2,520
configuration (``pp_config``)            415         1,960
word buffers (two ``pp_skid``)           304         1,240
=======================================  ==========  ============

An entry holds 273 flip-flops (two 128-bit halves, the result and the valid
bit), each with a load mux, and compares the key with one mux and a share of
the AND tree per key bit. The flattened top grows by about 1,360 cells per
entry between 2 and 6 entries (13,919, 16,499 and 19,372 cells for 2, 4 and 6).
With four entries the table is the largest part of the block, and its compare
logic is the densest.

The reduced block comes out above its aim of a few thousand cells. The walk,
the beat output, the configuration and the word buffers do not scale with the
parameters and take about 8,900 cells of it, synthesized alone. The reduced
block keeps two entries and a CRC-16 and has no vector buffer.
