====================================
Markeb-TXF interface specification
====================================

This is what you see at the ports and registers of ``markeb_txf``: every port,
every register, the rules of each interface, the effect of each reset, and
the outcome wherever two requests can meet on one address or resource. The
function behind it is in the specification.

Byte order is lane order everywhere. Byte i of a 16-byte beat or block is at
bits [8i+7:8i], and byte 0 is the first byte on the wire (the lowest TCP
sequence number). Keys, IV, hash subkey, counter blocks and keystream use the
same order, so byte 0 of an AES block, the first byte in the GCM
specification, is at bits [7:0]. Numbers (lengths, sequence numbers, counters)
are plain binary integers with the most significant bit at the highest index.

Ports
=====

All ports of an interface are on the clock named in its table. Every input and
output is registered at the port, except that ``m_axis_tready`` feeds a skid
buffer.

Clocks, resets and scan
-----------------------

==============  ===  =====  ====================================================
Port            Dir  Width  Description
==============  ===  =====  ====================================================
clk_core        in   1      core clock, 1.0625 GHz
clk_reg         in   1      register port clock, 250 MHz, asynchronous to core
rst_core_n      in   1      core reset, asynchronous, active low
rst_reg_n       in   1      register port reset, asynchronous, active low
scan_en         in   1      scan shift enable, 0 in functional mode
scan_mode       in   1      scan mode, 0 in functional mode, 1 passes the reset
                            pins straight to the reset of each domain
scan_in         in   16     chain inputs, bit 15 is the clk_reg chain
scan_out        out  16     chain outputs, low until scan is inserted
==============  ===  =====  ====================================================

Keep ``scan_en`` and ``scan_mode`` at 0 in functional use. With ``scan_mode``
at 1, each domain's reset follows its reset pin directly, both the gate on the
ready and valid outputs and the synchronous reset of the logic, without the
synchronizer and its timed flops. Scan capture then controls reset directly
from ``rst_core_n`` and ``rst_reg_n``.

Stream in, clk_core
-------------------

==============  ===  =====  ====================================================
Port            Dir  Width  Description
==============  ===  =====  ====================================================
s_axis_tvalid   in   1      beat valid
s_axis_tready   out  1      beat accepted when tvalid and tready are high
s_axis_tdata    in   128    payload bytes in lane order
s_axis_tkeep    in   16     bytes present, bit i for byte i
s_axis_tlast    in   1      last beat of a segment
s_axis_tid      in   8      connection, read on the first beat
s_axis_tuser    in   33     [31:0] TCP sequence number of the segment's first
                            byte, [32] replay, read on the first beat
==============  ===  =====  ====================================================

After every core reset, power-up included, the block discards the beats on
``s_axis`` up to and including the first tlast. Send one short segment for a
disabled connection before the first real segment, as the section Streams
describes.

Stream out, clk_core
--------------------

==============  ===  =====  ====================================================
Port            Dir  Width  Description
==============  ===  =====  ====================================================
m_axis_tvalid   out  1      beat valid
m_axis_tready   in   1      beat taken when tvalid and tready are high
m_axis_tdata    out  128    framed bytes in lane order
m_axis_tkeep    out  16     bytes present, as on the input beat
m_axis_tlast    out  1      last beat of a segment, or the abort beat
m_axis_tid      out  8      connection
m_axis_tuser    out  32     TCP sequence number of the segment's first byte
==============  ===  =====  ====================================================

Descriptor and resync ports, clk_core
-------------------------------------

==============  ===  =====  ====================================================
Port            Dir  Width  Description
==============  ===  =====  ====================================================
desc_valid      in   1      descriptor valid
desc_ready      out  1      descriptor accepted when valid and ready are high
desc_data       in   128    descriptor, format below
resync_valid    out  1      resync descriptor valid
resync_ready    in   1      resync taken when valid and ready are high
resync_data     out  64     resync descriptor, format below
==============  ===  =====  ====================================================

Register port, clk_reg
----------------------

==============  ===  =====  ====================================================
Port            Dir  Width  Description
==============  ===  =====  ====================================================
reg_req         in   1      request level of the four-phase handshake
reg_we          in   1      1 for a write, 0 for a read
reg_addr        in   12     word address
reg_wdata       in   32     write data
reg_ack         out  1      acknowledge level
reg_rdata       out  32     read data, valid while reg_ack is high
==============  ===  =====  ====================================================

Streams
=======

Both streams follow AXI4-Stream. A beat transfers on a rising edge of
``clk_core`` with tvalid and tready high. Once tvalid is high, it stays high
and the beat's signals stay stable until the beat transfers. The one exception
is the block's ``m_axis_tvalid``, which falls at once at a core reset. The block's
``s_axis_tready`` does not depend on ``s_axis_tvalid``.

A segment is 1 to 2,048 bytes of one connection, sent as consecutive beats
ending with tlast. Every beat but the last carries 16 bytes with tkeep all
ones. The last beat's tkeep is contiguous from lane 0 and not zero, so a
segment of n bytes has ceil(n / 16) beats. The block reads ``s_axis_tid`` and
``s_axis_tuser`` on a segment's first beat only. A replay segment has tuser[32]
set. The block does not check these rules, except the length.

After every core reset, power-up included, the block discards ``s_axis`` beats
up to and including the first beat with tlast, because a beat after a reset
cannot be told from a segment's middle. After each core reset, before the first
real segment, hand the segmentation engine a short segment for a disabled
connection, for example one beat on a connection whose enable bit is 0, so that
the discard consumes it. Otherwise the discard takes the first real segment.
Its connection stays in the restart state and drops its later segments,
counted and without a resync, until the lost segment is sent again at the
restart point. If the discard has already ended on an earlier tlast, the
short segment is dropped as a disabled connection's and counted in
SEG_DROPPED.

============================  ==================================================
Input segment                 Outcome on m_axis
============================  ==================================================
processed, not replay         sent, same beats, tkeep, tid, tuser[31:0]
processed replay              nothing
dropped (see below)           nothing
longer than 2,048 bytes       nothing, counted in SEG_DROPPED and in the
                              connection's dropped-segment count
times out after beats left    beats already sent, then the abort beat
============================  ==================================================

A sent segment has the same length, byte positions, tkeep and tid as on
input. ``m_axis_tuser`` carries the segment's TCP sequence number on every
beat. Header bytes are written as 0x17, 0x03, 0x03, L[15:8], L[7:0], payload
bytes become ciphertext, and tag bytes become the tag. Input bytes at header
and tag positions are ignored. Segments leave in the order they arrived, never
interleaved, but ``m_axis_tvalid`` may fall between the beats of a segment while
keystream is on its way.

The abort beat ends a segment that timed out after some of its beats had left.
It has tlast = 1, tkeep = 0, tdata = 0, and the segment's tid and tuser. The MAC
scheduler discards a segment that ends with tkeep = 0.

A segment is dropped when its connection is disabled or parked, when its
sequence number misses, when it is a normal segment that does not start at the
restart point of a connection in the restart state, when it times out waiting
for a descriptor, and when a restart of its connection ends its wait. Every
dropped segment is counted in SEG_DROPPED and in the connection's
dropped-segment count. The sequence check is given in the specification,
section Restart, resync and replay.

Descriptor port
===============

A descriptor transfers on a rising edge of ``clk_core`` with ``desc_valid`` and
``desc_ready`` high. Hold ``desc_valid`` and ``desc_data`` stable until the
transfer. ``desc_ready`` is low in reset, during the live clear, and while the
restart queue holds four restarts. It does not depend on ``desc_valid`` or
``desc_data``.

============  ===================================================================
Bits          Field
============  ===================================================================
[7:0]         connection
[8]           restart
[15:9]        reserved, ignored
[30:16]       record length L, 17 to 16,640
[31]          reserved, ignored
[63:32]       TCP sequence number of the record's first header byte, restart only
[127:64]      record sequence number, restart only
============  ===================================================================

A normal descriptor (restart = 0) enters the pool when it is accepted. If the
pool holds 32 entries it is dropped and counted in DESC_DROPPED. Its record
becomes active when a segment of its connection reaches its record start, and
the pool entry is released then, adding one to RELEASED.

A restart descriptor (restart = 1) enters the restart queue and takes no pool
entry. At the transfer, every older pool entry of its connection is discarded
and added to RELEASED. The restart is applied before the next segment that the
scheduler takes. It sets the connection's expected TCP sequence number, record
sequence number and L to its fields, its offset to 0 and its state to restart.
Start every connection, and every connection again after a core reset, with a
restart descriptor for its first record, then post a normal descriptor for
each later record. Send the connection's first segment only after
``desc_ready`` has taken that restart. A segment that the scheduler takes
before the restart is applied is checked against the state before the
restart, which after a core reset has expected number 0. If it matches, it
takes the descriptor of the next record.

Keep at most 32 normal descriptors unreleased. The number you posted, less
RELEASED and less DESC_DROPPED, must not exceed 32 in 32-bit wrapping
arithmetic. After a restart, post again every record after the restart
record. The block does not check L. A descriptor with L outside 17 to 16,640
gives undefined records on its connection until the next restart, and leaves
other connections unaffected.

Post a record's normal descriptor only when you hand the segmentation engine
the segment that reaches the record's start, that is, the segment that holds
the record's first header byte. Post it just before that segment. The segment
waits at a record start for up to DESC_TIMEOUT core cycles, so the descriptor
of a later record start in the same segment may follow it within that time,
for example while you wait for a credit. A connection whose segments stop, for
example while its TCP send window is closed, then holds no pool entry. Its
active record is kept in live state, and none of its later records has been
posted, so all 32 entries stay with the connections that are sending. If you
post records as they are written instead, connections that stall can fill the
pool, and the segments of every other connection then wait for their
descriptors until they time out.

Entries posted for records whose segments the block drops stay in the pool
until a restart of the connection discards them. A parked connection therefore
holds the entries of the records that start in segments sent after its park,
until you answer its resync.

Post the normal descriptors of a connection in the order in which their
records appear on its stream. Across connections, post them in the order in
which you hand over the segments that reach the records' starts. All
connections use the one pool and its 32 credits. If you post another
connection's later records first, they can fill the pool while a segment waits
for its own record's descriptor, and that segment then waits until its
time-out.

Resync port
===========

A resync descriptor transfers on a rising edge of ``clk_core`` with
``resync_valid`` and ``resync_ready`` high. The block holds it stable until
then. It is raised by a sequence miss (in the restart state only by a replay
segment) and by a descriptor time-out.

============  ===================================================================
Bits          Field
============  ===================================================================
[7:0]         connection
[8]           reason: 0 sequence miss, 1 descriptor time-out
[9]           the segment was a replay
[31:10]       zero
[63:32]       the segment's TCP sequence number S
============  ===================================================================

Answer a resync with a restart descriptor for the record that holds byte S.
Wait until ``desc_ready`` has taken the restart, then replay the record's bytes
before S as replay segments, then send the segment again and the segments
after it. If S is the record's first header byte, the prefix is empty and you
send the segment directly, again only after the restart has been taken.
``resync_ready`` must not wait on ``m_axis`` or ``s_axis``. The block holds one
resync on the port and one more waiting behind it. With two held, it takes no
further segment until the port has taken the first, so ``s_axis`` stalls once
the payload buffer is full.

A replay sent before the restart has transferred can reach the parked
connection. It is dropped there without a resync, and once the restart is
applied every later normal segment is dropped in the restart state, so the
connection does not recover. A retransmitted segment must cover exactly the
bytes that it covered the first time, so that the segment after the replay
starts at S. A retransmission cut anew can start before the restart point. In
the restart state it is dropped without a resync, and the connection stays in
that state.

Register port
=============

The register port is a four-phase handshake on ``clk_reg``.

=====  ==================================================================
Phase  Rule
=====  ==================================================================
1      You raise reg_req with reg_we, reg_addr and reg_wdata stable. They
       stay stable until reg_req falls.
2      The block raises reg_ack when the access has completed. For a read,
       reg_rdata holds the data while reg_ack is high.
3      You lower reg_req after you see reg_ack high.
4      The block lowers reg_ack after it sees reg_req low. Only a register
       reset lowers reg_ack earlier. You raise the next reg_req only after
       you see reg_ack low.
=====  ==================================================================

Outside the core reset and the live clear, reg_ack rises within 16 clk_reg
cycles of reg_req. The first access after a register reset can take up to 8
clk_reg cycles more, while the register side waits for the core's
acknowledge. A write completes in the core before reg_ack rises. Reads
have no side effects, and every write stores a value, so an access that is
carried out twice gives the same result as once. Addresses are word indexes.
Addresses not listed read 0 and ignore writes. Bits not listed read 0 and
ignore writes. Writes to read-only registers are ignored, and CTX_CMD reads 0.

Register map
------------

=============  ==================  ======  ==========  =================================================
Address        Name                Access  Reset       Content
=============  ==================  ======  ==========  =================================================
0x000          ID                  R       0x54584631  block identifier
0x001          STATUS              R       see text    [0] live clear done, [6:1] pool entries in use,
                                                       [10:8] restart queue entries
0x002          DESC_TIMEOUT        RW      4,096       [15:0] core cycles a segment waits for a descriptor
0x003          RELEASED            R       0           pool releases (credits returned), wrapping
0x004          DESC_DROPPED        R       0           normal descriptors dropped with the pool full, wrapping
0x005          SEG_DROPPED         R       0           segments dropped, all reasons and connections, wrapping
0x006          RESYNC_COUNT        R       0           resync descriptors raised, wrapping
0x010          CTX_CONN            RW      none        [7:0] connection of the context window
0x011          CTX_CMD             W       none        [1:0] static word, [8] write static word,
                                                       [9] read live words
0x012          CTX_BUSY            R       0           [0] a window command is in progress
0x020 - 0x023  CTX_DATA0 - 3       RW      none        128-bit staging word, CTX_DATA0 = bits [31:0]
0x030 - 0x031  LIVE_RECORD lo/hi   R       0           live record word of CTX_CONN, bits [31:0] in lo
0x032 - 0x033  LIVE_STATUS lo/hi   R       0           live status word
0x034 - 0x035  LIVE_RECSEQ lo/hi   R       0           record sequence number
=============  ==================  ======  ==========  =================================================

DESC_TIMEOUT resets to 4,096 from release 1.2 on. Release 1.1 resets it to
1,024.

=======  ===================  ==============================================
Release  DESC_TIMEOUT reset   Time of the wait at 1.0625 GHz
=======  ===================  ==============================================
1.1      1,024                0.96 us
1.2      4,096                3.85 us
=======  ===================  ==============================================

Under load a credit can take longer than 1,024 cycles to return. With the
reset value of release 1.2 a driver that posts as the section Descriptor port
describes needs no DESC_TIMEOUT write after a core reset to avoid time-outs.

All registers are in the core domain and are reset by ``rst_core_n`` only.
CTX_CONN and CTX_DATA0 to CTX_DATA3 have no reset. They keep their contents
through a core reset and are unknown until first written. Because a read waits
for the live clear, STATUS[0] reads 1. The counters count from 0 after a core
reset. RESYNC_COUNT counts a resync when it is raised, so a resync that waits
behind the one on the resync port is already counted. With DESC_TIMEOUT at 0,
a segment that finds no descriptor times out at once.

A segment waits from the cycle in which the block reaches its record start,
which is after its last beat is stored. For a segment that begins at a record
start of an active connection and reaches a block with nothing else in flight,
count the rising edge of ``clk_core`` that takes its last beat on ``s_axis`` as
edge 0. The ``resync_valid`` of its time-out is first sampled high at edge
DESC_TIMEOUT + 9 (4,105 at the reset value of release 1.2, 1,033 at that of
release 1.1). A record start later in a segment, or a segment queued behind
others, starts its wait later.

The live words read through LIVE_RECORD, LIVE_STATUS and LIVE_RECSEQ have the
layouts given in the specification, section Live state.

Context window
--------------

A write to CTX_CMD runs a command on connection CTX_CONN. With [8] set, the
staging word CTX_DATA0 to CTX_DATA3 is written to the static word chosen by
[1:0]. With [9] set, the three live words of the connection are read into the
LIVE registers, all three from the same cycle. With both set, the write comes
first. The write to CTX_CMD is acknowledged after the command has completed,
so CTX_BUSY reads 0 whenever you can read it.

=====  ===========  ==============================================================
[1:0]  Static word  Content of the 128-bit staging word
=====  ===========  ==============================================================
0      key low      key bytes 0 to 15
1      key high     key bytes 16 to 31, AES-256 only, ignored for AES-128
2      hash subkey  H = E(K, 0^128), computed by you
3      IV word      [95:0] IV bytes 0 to 11, [96] AES-256, [97] connection
                    enable, [127:98] write 0
=====  ===========  ==============================================================

Static context cannot be read back. A static write applies from the first
segment whose context is fetched after the acknowledge. To set up a
connection:

#. Write the IV word with enable 0.
#. Write key low, key high (AES-256 only) and the hash subkey.
#. Write the IV word with the IV, the key length and enable 1.
#. Post a restart descriptor for the first record and normal descriptors for
   the records after it.
#. Send the connection's segments.

Stop sending a connection's segments before you change its static words, since
a segment fetched between two word writes would use a mix of old and new
words.

Resets at the ports
=====================

Each reset input is asynchronous. Its fall gates every ready and valid output
of its domain low at once, so no transfer completes on the clock edge after it
falls. Hold ``rst_core_n`` low for at least 8 ``clk_core`` cycles and
``rst_reg_n`` for at least 8 ``clk_reg`` cycles. The derivation of these
lengths is in the specification, section Minimum reset lengths. This holds
with ``scan_mode`` at 0. With ``scan_mode`` at 1 each domain's reset follows
its reset pin directly, as the section Clocks, resets and scan describes.

=================  ==============================================================
Reset              Effect at the ports
=================  ==============================================================
rst_core_n alone   s_axis_tready, m_axis_tvalid, desc_ready and resync_valid are
                   low from the fall until the live clear has finished, at least
                   256 and at most 270 clk_core cycles after the rise. A segment
                   being sent stops without tlast or abort beat. Beats on s_axis
                   are then taken and discarded up to and including the first
                   beat with tlast. Posted descriptors, queued restarts, a
                   pending resync and all live state are lost. Static context and
                   the window registers are kept. An access not yet acknowledged
                   at the fall, or started in that time, waits with reg_ack low
                   and is carried out after the clear.
rst_reg_n alone    reg_ack is low from the fall. The core side and every clk_core
                   port go on working. An access that the core had captured may
                   complete in the core, and its acknowledge is ignored. After
                   the reset an access waits until the core's acknowledge of the
                   old access has fallen.
both               Each has the effect above. The first access after both is
                   acknowledged only after the live clear.
=================  ==============================================================

Stream partners and the core reset
----------------------------------

Both ends of an AXI4-Stream interface share one reset, ARESETn (AMBA AXI4-Stream
Protocol Specification, section Clock and reset). For ``m_axis`` that reset is
``rst_core_n``. The segmentation engine's side of ``s_axis`` need not be reset
with it, because the block recovers on its own input with the engine's help.
The integration must follow these two rules.

#. Reset the MAC scheduler's receive side of ``m_axis`` with ``rst_core_n``.
   While ``rst_core_n`` is low, the receive side discards the beats of any
   segment that has not reached tlast. It releases its reset on ``clk_core``
   and is out of reset no later than 256 ``clk_core`` cycles after
   ``rst_core_n`` rises, or holds ``m_axis_tready`` low until it is.
#. After every core reset, power-up included, and before the first real
   segment, hand the segmentation engine a short segment for a disabled
   connection, for example one beat on a connection whose enable bit is 0.

A segment that is leaving on ``m_axis`` when the core reset falls stops without
tlast or abort beat, and the block never sends the rest of it. A receive side
on a reset of its own would join the cut segment's beats to those of the next
segment and pass them on as one segment. ``m_axis_tvalid`` stays low from the
fall of ``rst_core_n`` until at least 256 cycles after its rise, which gives the
receive side's own reset synchronizer that time. On ``s_axis`` the block
discards beats up to and including the first tlast, and the short segment of
the second rule is what the discard consumes. Without it, the first real
segment is lost, as the section Streams describes.

Where requests meet
=====================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A static-context write to a connection whose segment is in flight
     - A segment whose context was fetched before the acknowledge uses the old
       word, and every later one the new word. Each word is seen whole. Which
       segments are which cannot be seen at the ports, so change static words
       only with the connection's segments stopped.
   * - A descriptor and a segment of one connection
     - The descriptor enters the pool at its transfer and never touches live
       state. The segment takes it if it is in the pool when the segment
       reaches the record start, or arrives before the wait runs out. The order
       is free within DESC_TIMEOUT.
   * - A restart while older normal descriptors of the connection are in the
       pool
     - At the transfer every older entry of the connection is discarded and
       added to RELEASED. The restart is applied after the segment in progress
       and before the scheduler starts the next one. A segment whose last beat
       transfers after the restart is checked against the restarted state. A
       segment that arrived earlier is checked against it too unless the
       scheduler had already started it, and the order is free for these.
   * - A replay, or a connection's first segment, sent before its restart
       has transferred
     - The order is free. A segment that the scheduler takes before the
       restart is applied is checked against the old state. A replay is then
       dropped at the parked connection without a resync, and a first segment
       that matches takes the next record's descriptor. Send these segments
       only after ``desc_ready`` has taken the restart.
   * - A normal descriptor posted after a restart
     - It stays in the pool and is taken by the first record start after the
       restart record. A normal descriptor posted before the restart is
       discarded by it.
   * - A restart of a connection whose segment waits at a record start, or
       reaches one while the restart is queued
     - The wait ends at the restart's transfer. The segment is dropped and
       counted without park or resync, ended by the abort beat if part of it
       has left. The restart is then applied.
   * - A register access during a core reset or the live clear
     - reg_ack stays low. The access is carried out after the clear and then
       acknowledged. A read returns the value after the reset.
   * - A register access during a register reset
     - reg_ack stays low. If reg_req is still high after the reset, the access
       is carried out then, once the core's old acknowledge has fallen. If the
       core had captured it before the reset, it may be carried out twice, with
       the same result.
   * - A core reset during a register access
     - If reg_ack has not yet risen, the access is carried out after the live
       clear, again if the core had already done it, and then acknowledged. If
       reg_ack has risen, the access is complete and reg_ack stays high until
       reg_req falls.
   * - Two segments of one connection back to back
     - The second uses the first's final state, forwarded in the scheduler and
       in the data stage. The output is the same as with an idle gap between
       them.
   * - Two segments of one connection with another connection's segment
       between them
     - The second reads after the first's write-back. The output is the same
       as without the other segment.
   * - A descriptor arriving while a segment waits at a record start
     - It enters the pool at once, whatever the connection. If it is for the
       waiting segment's connection, the segment takes it and goes on.
       desc_ready does not fall for the wait.
   * - A normal descriptor that finds the pool full
     - It is accepted and dropped, DESC_DROPPED counts it, and RELEASED does
       not. A restart descriptor takes no pool entry and is not affected.
   * - A connection whose segments stop while others keep sending
     - With its descriptors posted as the section Descriptor port asks, it
       holds no pool entry. Its active record stays in live state, and the
       other connections keep all 32 entries. Records posted ahead of its
       segments hold their entries until its segments reach them or a restart
       discards them.
   * - A resync raised while resync_ready is low
     - resync_valid stays high with the same data. A second resync waits in
       the block behind it. With two held, the block takes no further segment
       until the first transfers. No resync is lost.
   * - A core reset while a segment leaves on m_axis
     - The segment stops without tlast or abort beat and is not sent again.
       The MAC scheduler's receive side, reset with ``rst_core_n``, discards
       the beats it has received of it.
   * - The first segment after a core reset, power-up included
     - Ingress discards beats up to and including the first tlast. Without a
       short segment for a disabled connection sent first, the first real
       segment is discarded, with the outcome given in the section Streams.
   * - A restart descriptor while the restart queue is full
     - desc_ready is low until the scheduler applies a queued restart. A
       segment waiting for a descriptor meanwhile can run out of time.
   * - Reading live words while traffic runs
     - The snapshot is from before or after a segment of the connection,
       whichever was written last. The three words are from the same cycle.
   * - A DESC_TIMEOUT write while a segment waits
     - The wait uses the old or the new value. The order is free.
   * - Two restarts of one connection
     - They are applied in order. The second discards every pool entry of the
       connection posted before it, including those after the first.
