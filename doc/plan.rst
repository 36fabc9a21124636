==========================
Markeb-TXF specification
==========================

Markeb-TXF is the inline TLS 1.3 transmit framer of the 400G SmartNIC. It takes
TCP payload for up to 256 connections from the segmentation engine on a 128-bit
stream, frames every TLS record in it with AES-GCM (128-bit or 256-bit keys),
and passes the stream on to the MAC scheduler. The framer writes each record
header, replaces the plaintext with ciphertext, and writes the 16-byte tag over
the bytes reserved for it. TCP sequence numbers are therefore the same on both
streams, and a retransmitted segment covers the same bytes as the first time.

The block is one flat level, ``markeb_txf``, in ASAP7 at 1.0625 GHz (941 ps)
with twelve SRAMs and about 84,000 instances. It has two clocks, ``clk_core``
for all of the data path and ``clk_reg`` (250 MHz, asynchronous) for the
register port. You find the ports, the registers and everything seen at them in
the interface specification. This document gives the function, the units, and
the plan by which the block is sized, placed, clocked and powered.

Record model
============

The byte stream of a connection already holds each record in its TLS layout.
The record spans 5 + L bytes, where L (17 to 16,640) is the length field of
its header.

====================  ==============  ==========================================
Offset in record      Bytes           Written by the framer
====================  ==============  ==========================================
0 to 4                header, 5       0x17, 0x03, 0x03, L[15:8], L[7:0]
5 to 4 + P            ciphertext, P   plaintext XOR keystream, P = L - 16
5 + P to 4 + L        tag, 16         GHASH(H, AAD, C) XOR E(K, J0)
====================  ==============  ==========================================

The header is the additional authenticated data (AAD). It is five bytes, zero
padded to one GHASH block. The nonce is the connection's 96-bit IV with bytes 4
to 11 XORed with the 64-bit record sequence number, most significant byte
first. J0 is the nonce followed by the 32-bit counter 1, and payload block k
(k = 0, 1, ...) uses counter 2 + k, big-endian in bytes 12 to 15 of the
counter block. The length block holds len(AAD) = 40 and len(C) = 8P, each as a
64-bit big-endian number. A record of one connection follows the last without
a gap, so the record sequence number counts up by one at every record end.

Each counter block is encrypted exactly once. When a segment ends inside a
keystream block, the whole block is kept in live state for the connection's
next segment. E(K, J0) is encrypted in the segment that holds the record's last
ciphertext byte, after that record's payload blocks.

Descriptors and the posted-record pool
======================================

The driver posts a record's descriptor just before it hands the segmentation
engine the segment that reaches the record's start, and not earlier, so a
stalled connection holds no pool entry. A normal descriptor carries only the
connection and L, because TLS 1.3 gives every record the same outer type and
version and the record sequence number only counts up. A restart descriptor
also carries the TCP sequence number of the record's first header byte and the
record sequence number. The formats are in the interface specification,
section Descriptor port.

Normal descriptors go straight into one pool of 32 entries (connection, L)
that all connections use. The pool is kept in arrival order in flops, never
in a live SRAM word, so no segment write-back can erase a posted record. A
descriptor never waits on a connection's state. A normal descriptor that finds
the pool full is dropped and counted in DESC_DROPPED.

A pool entry is released when its record becomes active in live state, or when
a restart discards it. Every release adds one to RELEASED, which is the driver's
credit return. The driver may have at most 32 unreleased posts, counting a
dropped descriptor as released.

A restart descriptor takes no pool entry. It enters a restart queue of four
entries. The scheduler applies a queued restart whenever no segment is in
progress, so the queue also drains without traffic. When a restart is
accepted at the port, every older pool entry of its connection is discarded
and counted as released at once. The driver then
reposts every record after the restart record. A new connection is started
with a restart descriptor for its first record. desc_ready is high except in
reset, during the live clear, and while the restart queue is full.

The host sends a connection's first segment only after desc_ready has taken
the opening restart. A segment that the scheduler takes before the restart is
applied is checked against the connection's old or cleared state (expected
number 0 after the live clear). If it matches, it takes the descriptor posted
for the next record and is framed under the wrong record.

The driver posts the descriptors of one connection in the order in which the
records appear on its stream. Across connections it posts them in the order in
which it hands over those segments. All connections
use the one pool and its 32 credits, so posts of another connection's later
records can fill the pool while a segment waits for its own record's
descriptor. That segment then waits until its time-out.

Restart, resync and replay
==========================

The scheduler checks each segment's TCP sequence number S against the
connection's expected number E on the segment's first beat. The connection
state is one of idle (no record loaded), active, parked and restart.

=========================  ===========  ======  ================================  ==============
State                      Segment      S, E    Outcome                           Next state
=========================  ===========  ======  ================================  ==============
any, connection disabled   any          any     drop and count, no resync         unchanged
parked                     any          any     drop and count, no resync         parked
idle or active             normal       S = E   process and send                  active or idle
idle or active             replay       S = E   process, do not send              active or idle
idle or active             any          S != E  drop, count, raise one resync     parked
restart                    replay       S = E   process, do not send              active
restart                    normal       S = E   process and send (empty prefix)   active
restart                    replay       S != E  drop, count, raise one resync     parked
restart                    normal       S != E  drop and count, no resync         restart
=========================  ===========  ======  ================================  ==============

"Process" means encrypt, hash and advance E by the segment's length. A
processed segment leaves the state idle when it ends exactly at a record end,
else active. A segment longer than 2,048 bytes is dropped and counted before
the check, and leaves the state and E unchanged.

A sequence miss parks the connection and raises one resync descriptor with the
connection, the reason, the replay flag and S. Later segments of the parked
connection are dropped and counted without a new resync. The host answers with
a restart descriptor for the record that holds the missed bytes. It waits until
desc_ready has taken the restart, then replays the record's prefix up to the
missed bytes, flagged as replay. Replay bytes are encrypted and hashed but not
sent. The retransmitted segment then continues the record as a normal segment.

The host must keep this order. A replay sent before the restart is taken can
reach the still parked connection, where it is dropped without a resync, and
the connection then drops every later normal segment in the restart state. A
retransmission covers exactly the bytes that it covered the first time, so the
segment after the replay starts where the replay ends. A retransmission cut
anew could start before the restart point, and in the restart state it would
be dropped without a resync, so the connection would never leave that state.

Segments that were queued behind the stall before the restart can still
arrive. In the restart state a normal segment that does not start at the
restart point is one of these. It is dropped without parking, so that it
cannot undo the restart. The connection leaves the restart state at its first
replay segment, or at the first normal segment that starts at the restart point
when the prefix is empty. A replay segment that misses parks the connection
again and raises a new resync.

Descriptor wait and time-out
============================

A segment reaches a record start when its connection has no record loaded, or
when the record loaded ended inside the segment. It then takes the oldest pool
entry of its connection. The entry is released and the record becomes active
with offset 0. Its record sequence number is one more than that of the record
before it, because the number counts up at every record end.

With no entry for the connection, the segment waits. The scheduler keeps
accepting descriptors, which go straight into the pool, so the descriptor that
the segment needs is never held behind it. The wait starts when the scheduler
reaches the record start and lasts DESC_TIMEOUT core cycles (reset value
4,096, or 1,024 in release 1.1). When it runs out, the connection parks, a
resync with the time-out reason is raised, and the segment is dropped and
counted.

A segment that times out may already have sent the pieces of the record before
the record start. If none of its beats has left, nothing of it appears on
``m_axis``. Otherwise the data stage ends the segment with one abort beat, which
has tlast = 1 and tkeep = 0 and tells the MAC scheduler to discard the segment.
An aborted or dropped segment changes nothing in live state except the
connection state and the dropped-segment count.

When a restart of the waiting segment's own connection is accepted during the
wait, the wait ends at once. The segment is dropped and counted without a park
or a resync, like a segment queued before the restart, and is ended with the
abort beat if part of it has left. It cannot take a descriptor posted after the
restart, which belongs to the records that follow the restart record.

Data flow
=========

Data flows west to east through five units. Every unit is on ``clk_core`` and
uses the synchronous reset ``rst`` from the reset block, except the clk_reg half
of the register port.

=================  =====================================================  ==================
Unit               Modules (prefix txf\_)                                 Cells, synthesized
                                                                          alone
=================  =====================================================  ==================
AES ring           aes_ring, aes_round (x ROUND_UNITS), sbox              26,334
GHASH              ghash                                                  11,234
Record aligner     aligner                                                12,439
Context engine     ingress, sched, pool, context                          18,009
Register port      regs, sync, reset_sync                                 3,298
=================  =====================================================  ==================

The first synthesis of the whole design gave 82,344 cells, and later runs give
about 83,700 cells with 12,247 flops, before scan, clock tree and hold repair.
The units alone add up to less, because the flat netlist also holds the port
buffers and the buffers on the long nets between units. The first plan
estimated 46,500 cells. The measured count replaces that estimate, as the
section Sizes and margins explains.

Ingress
-------

``txf_ingress`` takes ``s_axis`` beats through a skid buffer and writes them
into the payload buffer ``u_payload_buf`` (256 beats, 4 KB), which holds two
segments of the largest size. It stores and forwards, so a segment enters the
segment queue only after its last beat is in the buffer. A stall on the input
therefore never stalls the data stage in mid-segment. The buffer has one port.
The aligner's reads have priority, and ingress writes in cycles without a read.

A segment longer than 2,048 bytes stops being written at 128 beats, is taken
to its tlast, and is queued marked oversize so that the scheduler drops it
whole. After a core reset ingress discards beats up to and including the first
beat with tlast, because a beat after a reset cannot be told from a segment's
middle. The driver's short segment for this discard is described in the
section Core reset alone.

Scheduler
---------

``txf_sched`` holds the descriptor port, the pool, the restart queue and the
resync port. It takes segments in arrival order, reads their control state,
makes the sequence check, and walks the record layout over the segment's bytes.
For each segment it sends the data stage one SEG job followed by PIECE jobs in
byte order that cover every byte once. A piece ends at every record boundary,
so a segment that starts or ends inside a record has pieces that start or end
inside it.

For every piece the scheduler sends counter blocks to the ring by one rule,
which the data stage uses to match keystream to bytes. Let p0 and p1 be the
first and last payload byte of the piece, counted from the record's first
ciphertext byte. The ring gets blocks floor(p0 / 16) to floor(p1 / 16), except
that block floor(p0 / 16) is left out when the piece is the segment's first and
p0 is not a multiple of 16, because that block is in ``u_live_ekctr``. When p1
is the record's last ciphertext byte (P - 1), E(K, J0) follows. The scheduler
and the data stage both take P as 0 for an L of 16 or less. Such a record has
no payload blocks, and E(K, J0) goes with the piece that reaches the end of its
header. Its bytes are undefined, but the data stage uses exactly the blocks
that the ring encrypts for it, so the other connections are unaffected.

The scheduler is the only writer of control state (``u_live_record``,
``u_live_recseq``, ``u_live_status``). It fetches the next segment's control
and static words while the current segment's counters are sent, so the ring
never waits on a context swap. It writes a segment's control words back when
the segment's last piece has been sent. When the next segment belongs to the
same connection, it uses its own updated copy instead of the SRAM word. A
restart applied between two segments updates that prefetched copy too when the
next segment is of the restarted connection. The sequence check of a segment is
made when the scheduler starts it, on the copy with every restart applied.

The resync port holds one resync on the port and one waiting behind it. While
it holds two, the scheduler takes no further segment, and a segment in progress
that must raise a resync waits for space, so ingress stalls with it. No resync
is lost.

The scheduler's output register and the aligner's holding register make the job
stream to the data stage two jobs deep. The aligner takes the next job into its
holding register while the current piece runs, so a new segment or piece
starts without a gap and the ring is not starved at a segment boundary.

AES ring
--------

``txf_aes_ring`` holds the injector, ROUND_UNITS = 3 round units and the
reorder buffer. Each round, key step included, takes exactly two cycles, and
the register of each round sits inside the S-box inversion of the composite
field GF((2^4)^2). Each unit therefore holds two slots. A slot carries 384
bits: 128 of block state and 256 of key state, with a round count and a
reorder-buffer tag. The key is expanded on the fly, so each unit has twenty
S-boxes, sixteen for the state and four for the key step.

The injector XORs the counter block with the first round key (key whitening)
and places the block into the ring at whichever unit has a slot just freed.
Every unit has an entry multiplexer and an exit tap after the final round, so
a block leaves at the unit where its last round ends. A 128-bit key leaves
after 10 rounds and a 256-bit key after 14, so blocks of mixed key lengths
leave out of order. The reorder buffer has eight entries (six slots, the
injector and the exit register) and delivers keystream in request order.
``ks_req_ready`` is high only with the injector free and a reorder-buffer entry
reserved, so the ring never drops a block.

Data stage
----------

``txf_aligner`` reads the segment's beats from the payload buffer, lines
keystream bytes up with the record's payload bytes, XORs them, merges the
header and tag bytes, and drives ``m_axis``. Input bytes at header and tag
positions are ignored. Replay segments run through the stage without output,
and dropped segments only free their beats.

``txf_ghash`` folds one 32-bit digit a cycle: Z becomes Z x^32 mod P XOR d H
mod P. A block takes four cycles, and the loop closes in one cycle because
each digit depends on the last accumulation. H is loaded into a register once
a segment, so its fan-out across the array comes from a flop. There are two
accumulators. One works on the current record while the other finishes the
length block and tag of a record that ended, or holds the state that is being
written back, so a record boundary or a segment swap costs no multiplier
cycles.

A segment that ends inside a 16-byte block leaves the accumulator XOR the
partial block, unmultiplied, and the next segment of the connection completes
it. After the record's last ciphertext byte, the length block is folded and
E(K, J0) is added to give the tag. If tag bytes remain for the next segment,
the whole tag is stored in ``u_live_ghash`` in place of the accumulator.

The data stage reads its data state (``u_live_ghash``, ``u_live_ekctr``) in
the first cycle of a segment and writes it back when the segment leaves.
Write-backs land in segment order, and the stage counts those still open,
meaning not yet on the data port. The first row that fits decides:

====================================================  =========================
At the segment's first cycle                          Data state
====================================================  =========================
The last segment to end is of the same connection     forwarded, no read
A tag result is due from GHASH                        wait for it
No write-back open                                    read at once
One open, which is the last segment's                 read at once
Two or more open                                      wait until one is left
====================================================  =========================

Forwarding takes the last segment's final state from the stage's own registers
whatever the count, because that state is newer than any open write-back. With
one open, the write-back belongs to the last segment to end, so it is of
another connection and the read is safe. With two or more open, an older one
may belong to the segment's connection, so the read waits. The tag result and
the read data share one register, so a read also waits while a tag is due. A
write-back always wins the data port, and a read that meets one is held for one
cycle. An aborted segment writes nothing back and clears the forwarding
register, so the segment after it reads.

Because the scheduler and the data stage both work in segment order, a later
segment of a connection always reads after the earlier one has written,
whatever lies between them.

Live state
----------

``txf_context`` owns the ports of the eleven SRAMs addressed by connection. It
arbitrates the scheduler's control port, the data stage's data port, the
register window and the live clear. The data port is always granted outside
the live clear. The context engine gives a window command its SRAM within 32
core cycles, so that a register access completes in a bounded time.

=================  =========  =================================================
Word               Bits       Content
=================  =========  =================================================
u_live_record      [31:0]     expected TCP sequence number E
                   [46:32]    offset in the record stream, 0 to 4 + L
                   [61:47]    L of the loaded record (0 when idle)
                   [63:62]    state: 0 idle, 1 active, 2 parked, 3 restart
u_live_recseq      [63:0]     record sequence number of the loaded or next record
u_live_status      [15:0]     finished records, wrapping
                   [31:16]    dropped segments, wrapping
                   [42:32]    index k of the block holding the next
                              ciphertext byte, floor((offset - 5) / 16),
                              0 while the offset is below 5
                   [63:43]    zero
u_live_ghash       [127:0]    accumulator with partial block, or the tag
u_live_ekctr       [127:0]    keystream block split between two segments
=================  =========  =================================================

The 128-bit data words are kept in lo and hi SRAMs, with bytes 0 to 7 in lo.
A record is finished when its last byte leaves in a sent segment. When idle,
the offset reads 0.

Memories
========

All twelve memories are single-port fakeram macros of the kit behind the
wrappers ``txf_sram_256x128`` and ``txf_sram_256x64``. Read data is valid in the
cycle after the read access. The SRAM clocks are not gated, because each
macro's enable already stops an access and the peak workload takes every SRAM
as active.

================  ==========  =================================  ================
Instance          Macro       Contents                           Addressed by
================  ==========  =================================  ================
u_payload_buf     256x128     payload buffer, 4 KB               beat, circular
u_static_key_lo   256x128     key bytes 0 to 15                  connection
u_static_key_hi   256x128     key bytes 16 to 31 (AES-256)       connection
u_static_iv       256x128     IV, key length, enable             connection
u_static_hash     256x128     hash subkey H                      connection
u_live_ghash_lo   256x64      GHASH state bytes 0 to 7           connection
u_live_ghash_hi   256x64      GHASH state bytes 8 to 15          connection
u_live_ekctr_lo   256x64      split keystream bytes 0 to 7       connection
u_live_ekctr_hi   256x64      split keystream bytes 8 to 15      connection
u_live_recseq     256x64      record sequence number             connection
u_live_record     256x64      E, offset, L, state                connection
u_live_status     256x64      counts and block index             connection
================  ==========  =================================  ================

The kit's models give 218 ps from clock to read data and 50 ps of setup and of
hold on every input at every corner. Static context survives a core reset.
Live state does not, so after the core reset the context engine clears it.

Clocks and resets
=================

===========  =================  =================  ==========================
Clock        Period, func       Period, shift      Uncertainty setup / hold
===========  =================  =================  ==========================
clk_core     0.941 ns           10 ns              30 / 8 ps
clk_reg      4.0 ns             10 ns              30 / 8 ps
===========  =================  =================  ==========================

The clocks are asynchronous. The only crossings are the register port's
request level into the core and its acknowledge level back, each through a
two-flop synchronizer ``txf_sync``, with address, write data and read data held
stable while the level crosses. Levels are used rather than toggles so that the
reset value, 0, is the idle state on both sides, and a reset of either domain
alone cannot create or lose a request. ``rst_core_n`` also reaches the
register side, through a reset synchronizer of its own on ``clk_reg``, so that
the register side sees a core reset at once. Every crossing and asynchronous
input is bounded by set_max_delay of one core period.

Reset structure
---------------

In each domain, the two flops of ``txf_reset_sync``, with asynchronous
assertion and synchronous release, give ``port_reset``, which asserts at once
when the reset input falls. ``port_reset`` gates every ready and valid output
of the domain, ``reg_ack`` included, so no transfer completes on the clock edge
after the reset input falls. ``port_reset`` then passes through two more
clocked flops to give ``rst``, the synchronous reset of all other logic. The
two flops make the assertion of ``rst`` a timed path, so that every flop sees
it on the same edge and a multi-word SRAM write in flight completes or does not
start as a whole. No ASAP7 scan flop has an asynchronous reset, which is why
all other flops reset synchronously. Every clock gate's enable is forced on by
``rst``, so that the flops behind it see the reset edge.

With ``scan_mode`` at 1, each reset block drives both of its outputs,
``port_reset`` and ``rst``, straight from its reset pin, bypassing the
synchronizer and the two timed flops. Scan capture then controls reset directly
from ``rst_core_n`` and ``rst_reg_n``. In functional use ``scan_mode`` is 0.

Core reset alone
----------------

While ``rst_core_n`` is low, ``s_axis_tready``, ``m_axis_tvalid``,
``desc_ready`` and ``resync_valid`` are low. The reset empties the pool, the
restart queue, the segment queue, the payload buffer, the ring and the data
stage, and sets the counters to 0 and DESC_TIMEOUT to its reset value. A segment being
sent on ``m_axis`` is cut without tlast and without an abort beat, so the MAC
scheduler's receive side must be reset with ``rst_core_n``.

After the release the context engine writes every entry of the seven live
SRAMs to idle, one address a cycle (256 cycles), before any core port becomes
ready. Ports become ready at most 270 core cycles after ``rst_core_n`` rises.
Ingress then discards beats up to and including the first tlast. Static context
is kept, and so are the window registers CTX_CONN and CTX_DATA0 to CTX_DATA3,
which have no reset. The driver restarts every connection that it uses with a
restart descriptor.

The discard applies after every core reset, power-up included. After each one,
and before the first real segment, the driver must hand the segmentation engine
a short segment for a disabled connection, for example one beat on a connection
whose enable bit is 0, so that the discard consumes it. Otherwise the discard
takes the first real segment, with the outcome given in the interface
specification, section Streams. If the
discard has already ended on an earlier tlast, the short segment reaches the
scheduler and is dropped and counted as a disabled connection's segment.

The register side is not reset, but from the fall of ``rst_core_n`` it
completes no access. Its request stays up, and an acknowledge that was still
crossing from before the reset is dropped, since the reset may have undone
the access. The core holds its acknowledge low through the reset and the live
clear, and then carries the pending access out, again if it had already done
so before the reset.

Register reset alone
--------------------

While ``rst_reg_n`` is low, ``reg_ack`` is low and the register side drops its
request level to the core. The core side is untouched. A request that the core
had already captured completes in the core, but its acknowledge is ignored.
Either reset clears the register side's acknowledge synchronizer. After it the
register side waits two clk_reg cycles for the synchronizer to refill with the
core's level, and then until that level is low, before it passes a new request
to the core. This keeps a stale acknowledge of the old request from completing
a new one, even while ``clk_core`` is stopped.

Both resets
-----------

Each domain follows its own sequence. No register access completes until the
core has finished its live clear, whichever reset ends last.

Minimum reset lengths
---------------------

A reset must last until its domain has reached its complete reset state while
the input is still low, so that the release starts from a known state. The
steps, counted in cycles of the domain's own clock from the fall of the input:

===========================================================  ========  ========
Step                                                         clk_core  clk_reg
===========================================================  ========  ========
The fall lands anywhere in a cycle                           1         1
Two timed flops carry port_reset to rst                      2         2
Every flop clears, behind clock gates and in synchronizers   1         1
The SRAM access set up before rst completes whole            1         none
The core sees the request level low (3 core cycles)          none      1
Total needed                                                 5         5
Minimum specified                                            8         8
===========================================================  ========  ========

You must hold each reset low for at least 8 cycles of its domain's clock, which
is 8 clk_core cycles (7.5 ns) for ``rst_core_n`` and 8 clk_reg cycles (32 ns)
for ``rst_reg_n``. The three cycles over the need are margin for a reset input
that comes from another clock domain. The handshake between the domains needs
no extra length, because the live clear holds the core's acknowledge low for
256 core cycles, and the register side waits for the acknowledge to be seen low
after its own reset. The register side's synchronizer of ``rst_core_n`` holds
the core reset for at least two clk_reg cycles after the input rises, however
short the input's low phase.

Throughput and latency
======================

The ring has two slots a unit, so with three units six blocks are in flight. An
AES-256 block holds its slot for 14 rounds of two cycles, 28 cycles, so the
ring takes one block every 28 / (2 x 3) = 4.67 cycles. An AES-128 block holds
a slot for 20 cycles, which would give 3.33 cycles a block, but GHASH folds
one block in four cycles, so GHASH limits AES-128 to 4.0.

================================  =========  =========
Per 16-byte block                 AES-256    AES-128
================================  =========  =========
Ring: 2 x rounds / 6 slots        4.67       3.33
GHASH: 128 / 32 bits a cycle      4.00       4.00
Limit                             4.67       4.00
================================  =========  =========

For the peak workload, take records of P = 16,384 ciphertext bytes (L =
16,400, 16,405 bytes on the wire) in 1,448-byte segments, with the connection
changing every segment.

===========================================  ===================================
Quantity                                     Value
===========================================  ===================================
Ring slots a record                          1,024 payload blocks + 1 for E(K, J0)
Ring cycles a record                         1,025 x 28 / 6 = 4,783
GHASH cycles a record                        (1 + 1,024 + 1) x 4 = 4,104
Output blocks a record                       16,405 / 16 = 1,025.3
Cycles a block, AES-256                      4,783 / 1,025.3 = 4.665
Cycles a block, AES-128                      4,104 / 1,025.3 = 4.003
If split blocks were encrypted twice         (1,025 + 11) x 28 / 6 / 1,025.3 = 4.72
===========================================  ===================================

The goal is at most 4.7 cycles for every 16 bytes that leave on ``m_axis``.
The margin is 0.035 cycles a block, about 3 cycles for each 1,448-byte segment.
So the scheduler's context swap must stay hidden behind the counters of the
segment before, as planned. The header and the tag cost no ring slot, while
E(K, J0) costs one slot a record.

The top-level bench measures the block against these figures. Each run prints
its figure as ``FIGURE`` followed by name and value.

==================  ==========================  ========  ===========================
Run                 Figure                      Measured  Bound
==================  ==========================  ========  ===========================
test=workload       cycles_per_block            4.668     goal, at most 4.7
test=workload128    aes128_cycles_per_block     4.048     at most 4.05 cycles a block
==================  ==========================  ========  ===========================

The AES-256 figure is 0.003 cycles over the limit of 4.665 above and leaves
0.032 cycles a block to the goal. The AES-128 figure is 0.045 cycles over its
GHASH limit of 4.003, which is about three GHASH cycles at every segment
boundary (the fold at the segment end and the loads of the subkey and the
state) and about ten at every record end. Before the aligner
took the next job while the current piece ran, test=workload measured 4.994,
because the ring starved at every segment boundary. The reorder buffer stays at
eight entries.

The keystream of a block must be in the reorder buffer within 31 cycles of its
counter entering the ring, without contention for a slot:

============================================================  ======  ==========
Step (AES-256)                                                Cycles  Cumulative
============================================================  ======  ==========
Injector: counter block XOR first round key, registered       1       1
Rounds 1 to 14, two cycles each                               28      29
Exit tap: final state into the exit register                  1       30
Reorder-buffer write                                          1       31
============================================================  ======  ==========

AES-128 takes 1 + 20 + 1 + 1 = 23 cycles.

Timing budget
=============

Each interface input and output is registered at the port, except that
``m_axis_tready`` feeds the egress skid buffer. A stage between flops gets
about 650 ps of logic.

========================================  ========
Item                                      ps
========================================  ========
Period                                    941
Setup uncertainty                         -30
Worst skew                                -80
Clock to output and setup of the flops    -90
5% on-chip variation of the path          -40
Margin for wire after placement           -50
Logic between flops                       about 650
========================================  ========

That is roughly 18 to 22 cells. The GHASH step closes in one cycle and is
never multicycled. Each AES round is cut inside the S-box inversion, at a point
chosen from the first synthesis. Wide multiplexers are kept shallow.

Sizes and margins
=================

The two macro sizes come from the kit's LEF: 256x128 is 16.72 x 84 um and
256x64 is 16.72 x 42 um.

The first synthesis gave 82,344 cells with 10,701 um2 of standard cells, and
later runs about 83,700 cells with 12,247 flops. Standard cells average about 0.13 um2 a cell.

=========================================  ======================================
Item                                       Value
=========================================  ======================================
SRAM area                                  5 x 16.72 x 84 + 7 x 16.72 x 42
                                           = 7,022 + 4,916 = 11,938 um2
Standard cells (83,700 at 0.13 um2)        about 10,880 um2
Core, fixed after the first synthesis      252.72 x 194.40 um = 49,129 um2
                                           (1.30:1)
Starting utilization                       (11,938 + 10,880) / 49,129 = 46.4%
Die                                        257.04 x 198.72 um
=========================================  ======================================

The plan before synthesis assumed 46,500 cells at 0.19 um2 and a core of about
243 x 186 um. The cells came out smaller on average but 1.8 times as many,
so the core was fixed from the measured area instead.

The fakeram inputs need about 50 ps of hold at every corner, on each of the
1,208 macro inputs: 5 x (8 + 2 + 128) + 7 x (8 + 2 + 64) = 690 + 518 = 1,208.
The plan budgeted about five hold buffers (HB1xp67, 0.058 um2) on each, 6,000
in all, and about 2,500 more for scan, 8,500 in all. The first placements, with
ideal clocks, repaired hold with about 800 buffers. The block comes to about
84,000 cells after synthesis and about 84,000 placed instances. These figures
come from placement with ideal clocks, and the clock tree and the repair after
it add to them.

ROUND_UNITS stays at three, because the throughput goal needs three. Two units
give 28 / 4 = 7.0 cycles a block. The ring synthesized alone gives 19,152 cells
with two units, 26,334 with three and 40,319 with four, so the whole design
would be about 76,000, 83,000 or 97,000 cells. The planned size is corrected to
the measured count rather than the unit count cut. The run record titled R1,
first synthesis and unit count, gives the figures.

Pins by edge
------------

Pins on the west and east edges are on M4 and those on the north edge on M5,
both at a 48 nm pitch. No pin lies along a macro.

==========  ===============================  ======  ==========  =====  ===============
Edge        Interfaces                       Pins    Free edge   um a   M4 or M5
                                                     um          pin    tracks a pin
==========  ===============================  ======  ==========  =====  ===============
West        s_axis                           188     194         1.03   21
East        m_axis                           187     194         1.04   21
North       desc, resync, reg, scan,         312     179         0.57   11
            clocks and resets
South       none                             0       0           none   none
==========  ===============================  ======  ==========  =====  ===============

The north edge loses about 74 um to the three live control SRAMs and their
channels. The west and east edges keep their full length because the south row
stays clear of them by a channel.

Floorplan
=========

The data flow runs west to east. Ingress and the payload buffer take the west,
the scheduler the north-west, the AES ring the centre, and GHASH and the
aligner the east. Every SRAM is flush with the core edge, in R0 or MY so that
its pin edge (the west edge in R0) faces a channel of 12 um, and its interface
registers and hold buffers sit in that channel. Two macros whose pin edges face
each other share one channel.

The south row, from west to east, in data-flow order, with x measured from the
core's west edge:

=================  ======  ===========  ===========================================
Instance           Orient  x, um        Channel it faces
=================  ======  ===========  ===========================================
u_payload_buf      R0      12 to 29     0 to 12, with the s_axis input registers
u_static_key_lo    MY      29 to 45     45 to 57
u_static_key_hi    R0      57 to 74     45 to 57
u_static_iv        MY      74 to 91     91 to 103
u_static_hash      R0      103 to 120   91 to 103
u_live_ekctr_lo    MY      120 to 136   136 to 148
u_live_ekctr_hi    R0      148 to 165   136 to 148
u_live_ghash_lo    MY      165 to 182   182 to 194
u_live_ghash_hi    R0      194 to 210   182 to 194
=================  ======  ===========  ===========================================

The 256x128 macros stand 84 um tall. The four 256x64 data-state macros are 42
um tall and sit under GHASH and the aligner, leaving 33 um of the south-east
corner for the egress registers. The three control-state macros sit on the north
edge above the scheduler: ``u_live_recseq`` (MY), a 12 um channel,
``u_live_record`` (R0) and ``u_live_status`` (MY) facing a second channel, from
about x = 12 to 86 um.

The three round units sit as a triangle around the centre of the free area
above the south row, about 40 um apart, so that every hop of the 384-bit ring
is short. The injector sits west of the triangle, toward the key SRAMs, and the
reorder buffer east of it, between the ring and the aligner. The register port
sits in the north-east near its pins.

Pins are grouped by interface and placed in bit order: ``s_axis`` in the middle
of the west edge, ``m_axis`` in the middle of the east edge. On the north edge,
from west to east after the control SRAMs, come ``desc``, ``clk_core`` and the
resets at the centre, then ``resync``, the register port and scan. Signals use
M1 to M7, and M8 and M9 carry power only.

The outline is fixed after the first synthesis and then locked.

Clock tree
==========

Insertion delay of ``clk_core`` is at most 350 ps and skew at most 80 ps at SS,
which is what the neighbouring framers are built to. The tree is a planned
trunk from the pin at the middle of the north edge down to the centre, about
94 um, then a balanced tree over four quadrants and their sub-quadrants, then
leaf buffers. Clock wires use M5 and M6 with double spacing at the default
width. A double width is not used, because the kit's width tables allow only
0.024 um or 0.12 um and up on M5 and 0.032 um or 0.16 um and up on M6, and both
layers take rectangles only, so a doubled width breaks the rules at every via.

=========================================  =======  ===========
Section                                    Stages   Budget, ps
=========================================  =======  ===========
Trunk, north pin to centre (94 um)         2        90
Quadrants and sub-quadrants (160 um)       3        135
Leaf buffers                               2        90
Wire beyond the buffers' own load                   35
Total                                      7        350
=========================================  =======  ===========

Each SRAM clock pin (25 fF) is a sink of the same tree as the flops, driven by
a leaf buffer in its channel at the same level as the channel's interface
registers, not by a separate macro tree. Clock gates sit next to their registers.
``clk_reg`` has its own small tree in the north-east. Skew and insertion are
measured by the project's own script at every corner, because the tree has no
room to detour around power straps.

Power grid
==========

Supply comes from bumps on a 50 um pitch over the whole block. Sites are at
(25 + 50i, 25 + 50j) um from the die's lower-left corner, so the 257.04 x
198.72 um die has five columns (x = 25 to 225) and four rows (y = 25 to 175).
The nets form a checkerboard: VDD where i + j is even and VSS where it is odd,
so every bump row and every bump column holds both rails. There are ten VDD
and ten VSS bumps. Each bump is a 16 um square M9 pad in the LEF abstract,
drawn as five fingers of 2 um, and sign-off feeds the grid over those pads.

The deck allows M9 and M8 at most 2 um wide, so no shape on those layers is
wider. Nets never share a strap: M8 alternates by strap, and each pad is
joined by vias only to the M8 straps of its own net under it.

==========  ===========  ==================================================
Layer       Direction    Use
==========  ===========  ==================================================
M9          vertical     bump pads of five 2 um fingers, and two bundles of
                         five 2 um fingers (14.2 um overall) in each gap
                         between bump columns, fewer in the part of a gap
                         at the core's edge, VDD on the west side and
                         VSS on the east side, each joined on M9 by four
                         2 um bars to the pads of its net beside it
M8          horizontal   straps of 1.92 um every 4 um in alternating nets,
                         6 um apart where two bump periods meet, joined to
                         the pad above them where the net matches
M7          vertical     tie-downs from M8 to M6, a strap a net every 10 um
M6          horizontal   tie-downs from M7 to M5, a strap a net every 5.4 um
M5          vertical     straps to the rails, 0.12 um wide, a strap a net
                         every 5.4 um, and straps over each SRAM to its M4
                         supply pins
M2, M1      horizontal   cell rails along every row
==========  ===========  ==================================================

With both rails in every bump row, current no longer crosses a row of the
other rail's bumps to reach its own, and the worst drops of the two rails
became equal in the trials (runs table, V3 and V4).
M9 carries current along the columns and M8 across them. The lower straps stay
thin, so that they take few tracks over the AES ring, which is congestion-bound,
and are dense instead, because the channels between the SRAMs are as dense as
any logic. The core grid stops 0.5 um above and below each SRAM, inside the
1 um placement halo, so that the first row beside an SRAM gets its vias to
M5, and 1 um from its sides, where its pins are.

The limit is 3% of the supply on each rail at 1.25 times the peak-workload
power. The project's analysis takes the slow corner's 0.63 V, the lowest
supply and so the most current for a given power, which makes the limit
18.9 mV. The peak workload takes every round unit, GHASH and all twelve SRAMs
as active every cycle, with 1.8 mW per 256x128 and 1.1 mW per 256x64, 16.7 mW
for the SRAMs. The logic's share comes from the netlist, with the AES ring and
the aligner and their fan-in toggling at 0.5 a cycle and the rest at 0.1. The
runs table gives the figures.

The project's own analysis computes the drop at 1.25 times peak and writes the
IR map. Sign-off separately holds the drop at the simulated workload's own
power to 2.4%, which is 3% divided by 1.25. That power is not the requirement's
peak, because it takes the SRAMs from Liberty (about 3 mW each with a
free-running clock) and the logic from the testbench's activity. Both results are reported,
each must pass, and the grid is sized for the harder one.

Scan
====

There are sixteen chains, fifteen on ``clk_core`` and one on ``clk_reg``, never
mixed, each with its own ``scan_in`` and ``scan_out`` bit. The clk_reg chain
uses bit 15. The fifteen core chains are balanced to within one flop. The
synchronizer flops stay out of the chains. These are both stages of every
``txf_sync`` and the two asynchronously reset flops of every
``txf_reset_sync``. No chain ends on a synchronizer's first stage.

There are two sign-off modes. In ``func``, ``scan_en`` and ``scan_mode`` are 0.
In ``shift`` both are 1 and both clocks run at 100 MHz. With ``scan_mode`` at 1
the reset blocks pass ``rst_core_n`` and ``rst_reg_n`` straight to
``port_reset`` and ``rst`` of their domains, so the reset pins control reset
directly during scan capture. Clock gates take
``scan_en`` on their test input, so every gated flop shifts. Scan ports have 40%
of the clock period as their budget. ``scan_out`` is tied low in the RTL until
scan is inserted.

Verification
============

The specification and a Python reference model come before the RTL. The
self-checking top-level testbench is written from this specification and the
interface specification. Its runs:

====================  ===========================================================
Run                   Covers
====================  ===========================================================
test=stream128        streaming with AES-128 keys
test=stream256        streaming with AES-256 keys
test=same_conn        segments of one connection back to back and with others
                      between them, descriptors posted while segments are in flight
test=short_records    records down to the 22-byte minimum in full segments
test=mixed_keys       AES-128 and AES-256 blocks in flight together
test=resync           sequence misses, restarts, replay, queued segments, empty
                      prefix, older posted records discarded at a restart
test=registers        every register, the context window, access during traffic
test=resets           each reset alone in mid-traffic and both together, at the
                      minimum length, in every phase of the register handshake
test=backpressure     random ready on m_axis, s_axis, desc and resync
test=workload         peak workload, prints FIGURE cycles_per_block
test=workload128      AES-128 workload, prints FIGURE aes128_cycles_per_block
test=pool_full        pool-full descriptors, descriptor time-outs, abort beat
====================  ===========================================================

Model checking
--------------

The resync and replay protocol and the context pipeline were model-checked
with Rumur before their RTL was written. The two Murphi models are in
``model/murphi``. ``make model`` generates each verifier, compiles it with
``-O2 -mcx16``, runs it on two threads, and then builds every planted fault and
checks that the checker reports it. Deadlock detection is off, because each
model states a liveness property instead. From every reachable state the end
state must still be reachable.

====================  =================================  ========  ===========  ========
Model                 Size                               States    Rules fired  Run time
====================  =================================  ========  ===========  ========
Resync and replay     one connection, two records over   108,933   275,179      1 s
                      five stream bytes, pool of two
Context pipeline      two connections, three segments,   20,360    86,596       1 s
                      pool of two
====================  =================================  ========  ===========  ========

Both report no error and hit every cover point. They run in about a second, so
neither had to be cut down for time.

The resync and replay model (``resync.m``) holds the protocol between host and
block as messages. Record 0 covers stream bytes 0 to 2 and record 1 bytes 3
and 4, where a byte stands for any run of bytes. The segmentation is one of the
eight that cut the five bytes into segments of one or two bytes, so segments
cross the record boundary and start on it. The host keeps at most two segments
queued and the driver holds two credits. The host may retransmit once from any
earlier segment, and its retransmission timer may go back to the first
unacknowledged byte at any time. The descriptor port, the pool with its
discard at a restart, the restart queue, the sequence check of every state,
the descriptor time-out and the resync port follow the sections above. The
time-out may end any wait for a pool entry, because the port may hold a
descriptor back for any time. The model checks these properties:

* Every byte is processed under the record that holds it and at its offset in
  that record, and a pool entry is taken only by the record it was posted for.
* Bytes leave in order, and replay bytes never leave.
* A resync never names a byte beyond the bytes that have left, so the replayed
  prefix holds only bytes that the receiver already has.
* Credits are conserved. The driver's unreleased posts equal the pool entries
  plus the normal descriptors on their way.
* From every reachable state the host can still bring the whole stream out,
  with the pool empty and every credit returned.

The context pipeline model (``context_pipeline.m``) holds the pipeline cycle by
cycle. The three segments come in any of the eight patterns of two connections
(A, B, A and A, A among them), and each may start a record. Its tables are the
control word in a single-port SRAM with a one-cycle read, the data word in
another, the pool, the job queue two deep, the data stage's forwarding register
and its write-back queue. It has only the stalls and bypasses of the sections
Scheduler and Data stage, with the data stage's read rule as given there, except
the wait for a tag result, which guards a register of the data stage and not
the data word. A write-back wins the data port, and the model asserts that a
read never shares the port with one. The arrival of descriptors and segments, the end of
counter issue, the end of the data stage's work and the grant of the data port
are left open, so a write-back can land any number of cycles late. The model
checks that every segment reads the control word and the data word that the
previous segment of its connection wrote, that the data stage works in segment
order, that each segment takes its own record's descriptor, that no write is
lost, and that every state can still reach the end.

Four counterexamples in the table below changed the host and driver rules of
the interface specification. They are the first three and the last. The
committed models keep those rules. Planted faults, each a small change to a
copy of a model, bring two of these counterexamples back, and they confirm that
the checks catch a missing pool discard, stall or forwarding. ``make model``
passes only when the checker reports each planted fault. Every counterexample
is covered by a testbench run.

.. list-table::
   :header-rows: 1
   :widths: 36 14 32 18

   * - Counterexample
     - Shown by
     - Decision
     - Covered by
   * - A retransmission cut anew (bytes 2 to 4 with the restart point at byte
       3) arrives in the restart state, is dropped without a resync, and the
       connection stays in restart.
     - first version of the resync model
     - A retransmission covers exactly the bytes that it covered the first
       time.
     - test=resync
   * - A replay reaches the block before the port has taken its restart. It is
       dropped at the parked connection without a resync, and every later
       segment is dropped in restart.
     - planted fault replay_before_restart
     - The host sends the replay only after desc_ready has taken the restart.
     - test=resync
   * - A connection's first segment arrives before its opening restart is
       applied, matches the cleared state, and takes the next record's
       descriptor.
     - planted fault open_before_restart
     - The host sends a connection's first segment only after desc_ready has
       taken its opening restart.
     - test=resets
   * - Without the pool discard at a restart, a reposted record leaves a stale
       entry and its credit behind.
     - planted fault no_pool_discard
     - The restart discards every older entry of its connection, as specified.
     - test=resync
   * - In A1, B, A3, segment A3 reads its data word while A1's write-back is
       still queued.
     - planted fault no_write_back_stall
     - The data stage reads with no write-back open or with one open of another
       connection, forwards from the last segment of its own connection, and
       waits with two open, as specified.
     - test=same_conn, which does not yet show the wait to be needed
   * - The control fetch for A2 during A1 returns A's old word.
     - planted fault no_scheduler_forward
     - The scheduler forwards A1's final word to A2, as specified.
     - test=same_conn
   * - With segments A, B, B, a driver that posts both B records first fills
       the pool, and A's segment waits for ever.
     - context pipeline model with posts in any order
     - The driver posts in the order in which it hands over the segments
       that reach the records' starts.
     - test=pool_full

Two changes that look like faults pass. Without the data stage's forwarding the
segment waits for the write-back of its own connection, so that forwarding is
needed for throughput only. The model then reports no error and misses only the
cover point of a forward. Parking again on a queued segment in the restart state,
instead of dropping it, also passes, because the host's next restart still
finds a way to the end. The drop rule saves rounds of resync, which the model
does not measure.

Writing the models settled these points:

* The host restarts at the record that holds the missed segment, and the
  missed segment never lies beyond the bytes that have left.
* The descriptor time-out may happen whenever a segment waits for a pool entry.
* A connection is opened by a restart for its first record, and the host waits
  for the port to take every restart before it sends the segments that depend
  on it.
* The scheduler's fetch of the next control word overlaps the current segment,
  as the throughput needs, so the scheduler forwards its final word to a
  following segment of the same connection.
* The data stage counts its open write-backs instead of comparing connections.
  With one open it relies on that write-back being the last segment's, which
  the model confirms. A trial that waits only on open write-backs of the
  segment's own connection also passes, so the count rule waits more often
  than it must, in return for a simpler comparison.

Neither model has core resets, the live clear, the register window or static
context writes, and neither sees segment lengths, keystream or payload, which
the Python reference model covers. The resync and replay model has one
connection, so it cannot show one connection's traffic disturbing another. In
it every resync parks the connection, which ends any wait, so a restart never
meets a waiting segment of its own connection, and the rule that such a
restart ends the wait is covered only by test=resync. The context pipeline
model has no restart queue and no time-out, so a segment waits for its
descriptor as long as it takes. test=pool_full covers the restart queue and
the time-out.
