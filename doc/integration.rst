===============================
Markeb-TXF integration notes
===============================

``markeb_txf`` is the inline TLS 1.3 transmit framer of the 400G SmartNIC, a
flat hard block in ASAP7 with twelve SRAMs. Payload comes in on ``s_axis``
from the segmentation engine, leaves framed and encrypted on ``m_axis`` to the
MAC scheduler, and the driver reaches the block through the descriptor,
resync and register ports. This guide tells you how to place, supply, clock,
reset, time and test the block in the chip. The function and every rule seen
at the ports are in the specification and the interface specification.

Layout figures come from run F6, the layout of release 1.3, and each one
names the run that made it. Sign-off of run F6 (run S8) ends in SIGNOFF PASS
in both modes at SS, TT and FF. Setup is met by 7.5 ps at SS and hold by
2.3 ps at FF.

Outline and orientation
=======================

The block is a rectangle with its origin at the lower-left corner. It was
built and checked in R0, and the abstract describes it in R0.

==========================  ==================================  ==========
Item                        Value                               Source
==========================  ==================================  ==========
Die (the abstract's SIZE)   257.04 x 198.72 um, 51,079.0 um2    run F6
Core                        252.72 x 194.40 um, inset 2.16 um   run F6
Instances                   92,250, fillers and taps left out   run F6
Standard cell area          12,968.3 um2                        run F6
Utilization at floorplan    46.7%                               run F6
Utilization, final          50.7%                               run F6
==========================  ==================================  ==========

In R0 the data flows west to east, so place the segmentation engine to the
west and the MAC scheduler to the east. The north edge carries the
descriptor, resync, register and scan ports with both clocks and both
resets. The south edge has no pins, because the row of 256x128 SRAMs stands
flush with it. A mirror about the y axis (MY) swaps the stream edges. Any
mirror also moves the bump pads relative to the lower-left corner or onto
the other net's sites, so match the bump grid again for any orientation other
than R0 (see Bump map).

Pins by edge
============

The LEF abstract is the exact source of every pin shape. The tables below
summarize it for run F6. Each interface is grouped and in bit order, bit 0
first, from south to north on the west and east edges and from west to east
on the north edge. Pin centres stand 0.096 um apart. Pins on the west and east
edges are 0.084 x 0.024 um on M4, and pins on the north edge 0.024 x 0.084 um
on M5. ``clk_core`` is wider, 0.048 x 0.5 um on M5.

West edge, M4, 188 pins (run F6):

=================  ===  =====  =====================
Port               Dir  Width  y of centres, um
=================  ===  =====  =====================
s_axis_tvalid      in   1      83.916
s_axis_tready      out  1      84.012
s_axis_tlast       in   1      84.108
s_axis_tid         in   8      84.204 to 84.876
s_axis_tuser       in   33     84.972 to 88.044
s_axis_tkeep       in   16     88.140 to 89.580
s_axis_tdata       in   128    89.676 to 101.868
=================  ===  =====  =====================

East edge, M4, 187 pins (run F6):

=================  ===  =====  =====================
Port               Dir  Width  y of centres, um
=================  ===  =====  =====================
m_axis_tvalid      out  1      96.780
m_axis_tready      in   1      96.876
m_axis_tlast       out  1      96.972
m_axis_tid         out  8      97.068 to 97.740
m_axis_tuser       out  32     97.836 to 100.812
m_axis_tkeep       out  16     100.908 to 102.348
m_axis_tdata       out  128    102.444 to 114.636
=================  ===  =====  =====================

North edge, M5, 313 pins (run F6):

=================  ===  =====  =====================
Port               Dir  Width  x of centres, um
=================  ===  =====  =====================
desc_valid         in   1      107.628
desc_ready         out  1      107.724
desc_data          in   128    107.820 to 120.012
resync_valid       out  1      120.108
resync_ready       in   1      120.204
resync_data        out  64     120.300 to 126.348
rst_core_n         in   1      126.444
clk_core           in   1      128.508
clk_reg            in   1      149.292
rst_reg_n          in   1      149.388
reg_req            in   1      149.484
reg_we             in   1      149.580
reg_ack            out  1      149.676
reg_addr           in   12     149.772 to 150.828
reg_wdata          in   32     150.924 to 153.900
reg_rdata          out  32     153.996 to 156.972
scan_en            in   1      157.068
scan_mode          in   1      157.164
scan_in            in   16     157.260 to 158.700
scan_out           out  16     158.796 to 160.236
=================  ===  =====  =====================

The south edge has no pins.

Bump map
========

Supply enters only through bumps on a 50 um pitch over the whole block. Each
bump lands on a 16 um square pad on M9, drawn as five fingers of 2 um, and
these pads are the only pins of ``VDD`` and ``VSS`` in the abstract. The pad
centres are at (25 + 50i, 25 + 50j) um from the block's lower-left corner, with
i from 0 to 4 and j from 0 to 3, which gives twenty pads. The nets form a
checkerboard: VDD where i + j is even and VSS where it is odd, ten pads each.

=====  ========  ==================================
Row j  y, um     Nets at x = 25, 75, 125, 175, 225 um
=====  ========  ==================================
3      175       VSS, VDD, VSS, VDD, VSS
2      125       VDD, VSS, VDD, VSS, VDD
1      75        VSS, VDD, VSS, VDD, VSS
0      25        VDD, VSS, VDD, VSS, VDD
=====  ========  ==================================

Place the block so that its lower-left corner lies 25 um west and 25 um south
of a site of the chip's bump grid, and assign VDD and VSS to the bumps as in
the table. Because the die is 257.04 x 198.72 um, two copies that both stay
in step with a 50 um grid stand at least 300 um apart from origin to origin in
x and 200 um in y. A mirror about the x axis, or a rotation by 180 degrees,
moves every pad onto a site of the other net's pattern, and a mirror about the
y axis keeps the nets but moves the pads by 7.04 um, so check the bump grid
again for any orientation other than R0.

Inside the block, M8 straps 1.92 um wide run every 4 um in alternating nets,
and each pad has vias only to the M8 straps of its own net under it. In each
gap between bump columns M9 carries two bundles of five 2 um fingers, VDD on
the west side and VSS on the east side, each joined by four 2 um bars to the
pads of its net beside it. M7, M6 and M5 tie the straps down to the cell
rails, and M5 straps over each SRAM tie in its M4 supply pins. No shape on M8
or M9 is wider than 2 um, the deck's limit.

Clocks
======

Both clocks enter on the north edge. ``clk_core`` (941 ps) enters at the
middle of the edge, x = 128.508 um. ``clk_reg`` (4 ns, asynchronous to the
core) enters at x = 149.292 um and has its own small tree in the north-east.
In scan shift both clocks run at 100 MHz.

The ``clk_core`` tree starts with a buffer just inside the pin and runs as a
trunk of about 96 um to the core centre, then splits west and east into four
quadrant taps, with a balanced tree under each tap and the SRAM clock pins on
its leaves. Clock gates hang on a branch of their own. The neighbouring
framers come off the same spine and are built to the same numbers, so the
insertion delay of ``clk_core`` at SS must be at most 350 ps and its skew at
most 80 ps.

The table gives the rise arrival from the clock pin at every corner, measured
on the extracted layout without on-chip variation (run F6). Functional and
shift mode give the same figures.

=========  ======  =================  =================  ========  ======================
Clock      Corner  Earliest sink, ps  Insertion, ps      Skew, ps  SRAM clock pins, ps
=========  ======  =================  =================  ========  ======================
clk_core   SS      237.0              294.0              57.0      262.5 to 287.6
clk_core   TT      185.9              242.7              56.8      208.2 to 232.6
clk_core   FF      157.2              217.5              60.3      180.0 to 204.2
clk_reg    SS      63.4               65.3               1.9       none
clk_reg    TT      48.3               50.2               1.9       none
clk_reg    FF      40.3               42.3               2.0       none
=========  ======  =================  =================  ========  ======================

In run F6 the ``clk_core`` tree meets both limits at SS, with 294.0 ps of
insertion delay and 57.0 ps of skew. The slowest of the 12,589 register clock
pins (``u_aligner.tag[111]``) has a slew of 45.0 ps at TT, against the
60 ps that sign-off allows in this kit (run S8).

The tree was built and signed off with every input, both clock pins
included, driven by a BUFx4_ASAP7_75t_L. At the first trunk buffer, just inside
the ``clk_core`` pin, that gives a slew of 16.6 ps at SS, 11.8 ps at TT and
9.4 ps at FF (run F6). The tree assumes an edge at
the pin no slower than this. A slower edge adds delay in the first trunk buffer, which the timing
model does not show, because its clock tree arcs are single values taken at
an ideal edge (see Port budgets and the timing model).

Resets
======

Each domain has its own reset, asynchronous and active low. Its fall acts at
once on every ready and valid output of its domain, so no transfer completes
on the clock edge after the fall. Its rise is synchronized inside the block,
so you may release it at any time relative to the clock. The minimum length
is counted in cycles of the domain's own clock, which must therefore run
while the reset is low.

=============  ========  ==========================  ==================================
Reset          Domain    Minimum length              Ports ready after the rise
=============  ========  ==========================  ==================================
rst_core_n     clk_core  8 clk_core cycles (7.5 ns)  after the live clear, 256 to 270
                                                     clk_core cycles (about 254 ns)
rst_reg_n      clk_reg   8 clk_reg cycles (32 ns)    takes a request at once, with up to
                                                     8 clk_reg cycles more for the
                                                     first acknowledge
=============  ========  ==========================  ==================================

The specification, section Minimum reset lengths, derives both lengths. They
hold with ``scan_mode`` at 0. With ``scan_mode`` at 1 each reset pin drives
its domain's reset directly, for scan capture.

A reset of one domain alone acts at the ports as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Port
     - rst_core_n alone
     - rst_reg_n alone
   * - s_axis_tready
     - Low from the fall until the live clear has finished. Then beats are
       taken and discarded up to and including the first beat with tlast.
     - Not affected.
   * - m_axis_tvalid
     - Low from the fall until the live clear has finished. A segment being
       sent stops without tlast and without an abort beat.
     - Not affected.
   * - desc_ready
     - Low from the fall until the live clear has finished. Posted
       descriptors and queued restarts are lost.
     - Not affected.
   * - resync_valid
     - Low from the fall until the live clear has finished. A pending resync
       is lost.
     - Not affected.
   * - reg_ack, reg_rdata
     - An access not yet acknowledged at the fall, or started during the
       reset or the live clear, waits with reg_ack low and is carried out
       after the clear. If reg_ack has already risen, the access is complete
       and reg_ack stays high until reg_req falls.
     - reg_ack is low from the fall. An access that the core had captured may
       complete in the core, and its acknowledge is ignored. After the reset a
       new access waits until the core's old acknowledge has fallen, which
       can add up to 8 clk_reg cycles to the first access.

The core reset keeps static context and the context window registers, and
clears live state, the pool and every counter. After both resets the first
register access is acknowledged only after the live clear. Outside the core
reset and the live clear, reg_ack rises within 16 clk_reg cycles of reg_req.

Driver rules
============

The block relies on the driver for these rules and does not check them. The
interface specification gives each in full, in the sections Descriptor port,
Resync port and Streams.

* After every core reset, power-up included, hand the segmentation engine one
  short segment for a disabled connection before the first real segment, so
  that the block's discard up to the first tlast consumes it.
* Open every connection, and open it again after each core reset, with a
  restart descriptor for its first record. Send its first segment only after
  ``desc_ready`` has taken that restart.
* Post a normal descriptor (connection and L, 17 to 16,640) for every later
  record, only when you hand the segmentation engine the segment that reaches
  the record's start, just before that segment. Within a connection post in
  stream order, and across connections in the order in which you hand over
  those segments. A connection whose segments stop then holds no pool entry.
* Keep at most 32 normal descriptors unreleased, so that the number posted,
  less RELEASED and less DESC_DROPPED, never exceeds 32 in 32-bit wrapping
  arithmetic. A restart takes no credit. It releases every older pool entry
  of its connection, and you then post again every record after the restart
  record.
* Answer each resync with a restart descriptor for the record that holds
  byte S. ``resync_ready`` must not wait on ``m_axis`` or ``s_axis``, because
  the block stalls ``s_axis`` while it holds two resyncs.
* After ``desc_ready`` has taken the restart, replay the record's bytes before
  S as replay segments (``s_axis_tuser[32]`` set), then send the missed segment
  again and the segments after it. If S is the record's first header byte the
  prefix is empty, and you send the segment directly, again only after the
  restart has been taken.
* A retransmitted segment must cover exactly the bytes that it covered the
  first time.
* Change a connection's static context only while its segments are stopped.

The MAC scheduler's side
========================

The MAC scheduler must discard a segment that ends with tkeep = 0. The block
ends a segment with such an abort beat (tlast = 1, tkeep = 0, tdata = 0) when
the segment timed out waiting for its descriptor after some of its beats had
left.

Reset the MAC scheduler's receive side of ``m_axis`` with ``rst_core_n``, as
the interface reset (ARESETn) that AXI4-Stream shares between the two ends of
an interface. A core reset cuts a segment in progress on ``m_axis`` without
tlast and without an abort beat, and ``m_axis_tvalid`` falls at once, the one
exception to the AXI4-Stream rule that tvalid stays high until the transfer.
Only a receiver reset at the same time drops the partial segment instead of
joining it to the next one. The block keeps ``m_axis_tvalid`` low for at least
256 clk_core cycles after the rise of ``rst_core_n``, so the receiver may
leave reset anywhere in that time.

The segmentation engine need not share the reset. The block discards the
beats on ``s_axis`` up to and including the first tlast after a core reset
either way, which is why the driver sends the short segment of Driver rules.

Port budgets and the timing model
=================================

Each budget below is the part of the cycle that the chip may use outside the
block, the same for inputs and outputs of an interface. It counts from the
mean clock arrival at the block's registers at the corner concerned. An input
must be stable no later than its budget after that arrival, and an output
leaves its budget before the next one. Every minimum delay is 0. The block was
closed with every input driven by a BUFx4_ASAP7_75t_L and every output loaded
with 10 fF.

==================================================  ========  ========  ========================
Ports                                               Clock     Budget    Mode
==================================================  ========  ========  ========================
s_axis_*                                            clk_core  380 ps    functional
m_axis_*                                            clk_core  420 ps    functional
desc_*, resync_*                                    clk_core  470 ps    functional
reg_*                                               clk_reg   1.6 ns    functional
scan_en, scan_mode, scan_in[14:0], scan_out[14:0]   clk_core  376.4 ps  functional, 40% of 941 ps
scan_in[15], scan_out[15]                           clk_reg   1.6 ns    functional, 40% of 4 ns
every port                                          both      4 ns      shift, 40% of 10 ns
==================================================  ========  ========  ========================

The reset pins belong to no clock. The constraints bound the path from each
reset pin into the block to one core period (941 ps) and check no hold on it.

The port registers of ``clk_core`` do not all clock at the mean arrival. In
run S8 the furthest from the mean is ``u_ingress.main_user[28]``, at
274.3 ps against a mean of 248.6 ps at SS, 25.7 ps off where sign-off allows
47.05 ps (5% of the period). The timing models time every port against its
own register, so the spread is seen when you time the top with them.

``make handoff`` builds the views of the final database into
``build/handoff/``, and the LEF abstract and the timing models are also
committed in ``views/``. Earlier releases and their views are listed in the
README, section Releases.

=====================  =================================================================
View                   Contents
=====================  =================================================================
GDS                    the routed layout. The SRAMs are empty cells, because the kit's
                       fakeram macros have no layout.
LEF abstract           outline, signal pins, the M9 supply pads and obstructions
Liberty, SS, TT, FF    timing models ``markeb_txf_SS``, ``markeb_txf_TT`` and
                       ``markeb_txf_FF``, functional mode
Netlist                the final gate-level Verilog
SPEF, SS, TT, FF       the extracted parasitics of the final layout, the same in
                       every file because the kit has one set of extraction rules
SDC                    functional and shift mode, with the clock tree propagated
=====================  =================================================================

Each Liberty model is written in a session of its own with one corner loaded,
because a session with two corners loaded gave the fast model the slow
clock-to-output delays. The models are written from the functional SDC with
the port drivers left out, so that your own drivers and wires are timed at
the top and the driver is not counted twice. For the same reason the clock
tree arcs of ``clk_core`` and ``clk_reg`` start from an ideal edge at the pin.
Setup and hold arcs are single values, and output arcs are tables of load
from 1.44 to 92.16 fF. The arcs carry none of the block's 5% on-chip
variation, which write_timing_model leaves out. There is no model for shift
mode, so time scan at the top on the netlist, the SPEF and the shift SDC.

``make handoff`` also times every named port path on the block and on each
model, both without derates. In run F6 the setup and hold arcs match the
block at every corner, and the clock-to-output arcs are up to 1.8 ps earlier
than the block (the descriptor output at TT).

=========  ======================  ======================
Model      clk_core tree, min/max  clk_reg tree, min/max
=========  ======================  ======================
SS         216.5 / 286.0 ps        48.4 / 56.3 ps
TT         169.5 / 237.3 ps        37.9 / 44.2 ps
FF         144.2 / 213.5 ps        32.8 / 37.9 ps
=========  ======================  ======================

These are rise values of run F6's models.

Power
=====

Two figures describe the block's power. The workload figure comes from the
testbench's peak workload. The peak figure is the one that the supply and the
bumps are designed for, and it rests on assumed activity.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Figure
     - Value
     - Conditions
   * - Workload power
     - 86.6 mW (run S8)
     - TT, logic activity from the bench's peak workload, SRAMs from their
       Liberty (about 3 mW each with a free-running clock)
   * - Peak power, estimate
     - 88.9 mW (run F6)
     - SS at 0.63 V, every round unit, GHASH and all twelve SRAMs active
       every cycle, SRAMs at 1.8 mW per 256x128 and 1.1 mW per 256x64
       (16.7 mW in all), the AES ring, the aligner and their fan-in toggling
       at 0.5 a cycle and the rest at 0.1
   * - 1.25 times peak power, estimate
     - 111.09 mW (run F6)
     - the IR design case
   * - Current at 1.25 times peak, each rail
     - about 176 mA (run F6)
     - 111.09 mW at 0.63 V, about 17.6 mA a pad on average over ten pads

Peak power is the IR map's 111.09 mW divided by 1.25.

Share of the chip's IR budget
=============================

Static drops add from level to level. The block's own drop runs from its M9
pads to its cells, with every pad held at the ideal supply. Whatever the chip
loses from its supply through the bumps to those pads adds to it, and the sum
must stay within the chip's budget. The block takes 3% of the supply on each
rail at 1.25 times peak power, 18.9 mV at 0.63 V, so the chip has its budget
less 3% for its own part.

======  =============  ==========================  ==========================
Rail    Block's limit  At 1.25 times peak          At workload power
======  =============  ==========================  ==========================
VDD     3%, 18.9 mV    12.30 mV, 1.95% (run F6)    1.25% (run S8)
VSS     3%, 18.9 mV    11.70 mV, 1.86% (run F6)    1.30% (run S8)
======  =============  ==========================  ==========================

The workload column is sign-off's check, held to 2.4%, which is 3% divided by
1.25. In run F6 both rails hold the block's share at 1.25 times peak. The
worst VDD drop is at (155.3, 15.9) um and the worst VSS drop at (194.2, 55.1)
um, both from the block's lower-left corner. The project's IR analysis writes
the map at 1.25 times peak as a picture and as a table of the voltage at every
instance.

Scan
====

There are sixteen chains. Chains 0 to 14 are on ``clk_core`` and chain 15 on
``clk_reg``, never mixed, each with its own ``scan_in`` and ``scan_out`` bit.
The synchronizer flops are in no chain. Every scan flop inverts, so a chain
with an odd number of flops returns the complement of what was shifted in.

===============================  ==============  ========  ====================
Chains                           Clock           Flops     scan_out
===============================  ==============  ========  ====================
0, 3, 7, 11                      clk_core        829 each  inverted
1, 2, 4 to 6, 8 to 10, 12 to 14  clk_core        830 each  true
15                               clk_reg         127       inverted
all                              both            12,573
===============================  ==============  ========  ====================

Chain lengths and polarity are from run F6. The chains are stitched after
placement and can change with it.

=============  ==========  ==========  ==========
Pin            Functional  Shift       Capture
=============  ==========  ==========  ==========
scan_en        0           1           0
scan_mode      0           1           1
rst_core_n     chip reset  1           tester
rst_reg_n      chip reset  1           tester
=============  ==========  ==========  ==========

Tie ``scan_en`` and ``scan_mode`` to 0 in functional use. With ``scan_mode`` at
1 both reset pins drive their domain's reset directly, without the
synchronizers, so that the tester controls reset during capture. Clock gates
take ``scan_en`` on their test input, so every gated flop shifts. Shift runs
both clocks at 100 MHz.

Routing layers
==============

The block uses every layer up to M9. M1 to M7 carry its signals, and M8 and
M9 carry only its own VDD and VSS. Route none of the chip's wires over the
block, on any layer up to M9. The twenty M9 pads are the only place where the
chip connects over the block. The abstract of run F6 obstructs M1 to M8 over
the whole outline, less one spacing around each pin on M4 and M5, and M9 only
over its straps, so that the pads stay open as pins. Because M9 is open
between the straps in the abstract, add your own M9 blockage over the block.

======  ==================================================================
Layer   Use in the block
======  ==================================================================
M1      cell pins and cell rails
M2      cell rails and signal routing
M3      signal routing
M4      signal routing, pins on the west and east edges
M5      signal routing, pins on the north edge, clock wires at double
        spacing, power straps
M6      signal routing, clock wires at double spacing, power straps
M7      signal routing, power straps
M8      power only
M9      power only, bump pads
======  ==================================================================

Reach the west and east pins on M4 and the north pins on M5 from outside the
outline.

Figures that rest on estimates
==============================

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Figure
     - What it rests on
   * - Peak power 88.9 mW, 1.25 times peak 111.09 mW, and the current a rail
       and a pad (run F6)
     - Assumed activity (0.5 a cycle in the AES ring, the aligner and their
       fan-in, 0.1 elsewhere) and the specification's SRAM powers, 1.8 mW
       per 256x128 and 1.1 mW per 256x64
   * - IR drop at 1.25 times peak, 12.30 mV on VDD and 11.70 mV on VSS (run F6)
     - The peak power estimate above, with the resistance of M8 and M9 taken
       as sign-off takes it
   * - Workload power 86.6 mW and its drop, 1.25% and 1.30% (run S8)
     - SRAM power from the fakeram Liberty, an abstract model with a typical
       view only
   * - Every timing figure on a path into or out of an SRAM, and the SRAM
       clock pin arrivals (run F6)
     - The fakeram models, typical only, with 218 ps from clock to read data
       and 50 ps of setup and hold at every corner, derated by 10% each way
   * - Every FF figure (run F6)
     - The kit's single set of extraction rules, so the fast corner is timed
       on the same parasitics as the slow one
   * - The timing model's clock tree arcs (run F6)
     - An ideal edge at the clock pin, in place of the BUFx4_ASAP7_75t_L with
       which the block was closed
