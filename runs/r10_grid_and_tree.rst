======================================================
V1 to V5 and A to H: the power grid and the clock tree
======================================================

Run F2's sign-off DRC found 25 markers of M9.W.5: the 16 um bump pads and the
14.2 um M9 straps are wider than the deck's 2 um maximum. The own IR map of F2
also failed on VDD, at 19.4 mV (3.08%) against 18.9 mV. These runs rebuilt the
grid on a copy of F2's clock tree database (``6_cts.odb`` of commit 25884f5)
and ran the own IR map on it, at 1.25 times peak power (111.83 mW) and the
slow corner's 0.63 V, with three threads each.

The hot spot of F2
==================

F2's worst VDD drop lay along one row, just north of the payload buffer and
the static key SRAMs::

  clkbuf_4_4__f_clock_quadrant_south_west_out,VDD,M1,39.5280,87.2100,0.610598
  FILLER_315_701,VDD,M1,40.0680,87.2100,0.610848

The SRAMs' tops stand at y = 86.16 um. The SRAM grid's halo of 1 um stopped
the core's M5 straps at y = 87.73 um, so the VDD rail at y = 87.21 um had no
via stack to M5 along the whole row of SRAMs from x = 19.2 to 153.6 um, and
its cells drew their current along 130 um of M1 and M2 rail. The straps in
the F2 database show it: the first M2 to M5 vias north of the SRAMs are at
y = 87.73 um. V1 is F2's grid with the halo at 0.3 um, and its worst VDD
drop fell from 19.4 to 12.4 mV.

Grids
=====

====  ==============================================================  ======  ======
Run   Grid                                                            VDD mV  VSS mV
====  ==============================================================  ======  ======
F2    the flow's grid of F2: rails by bump row, 16 um pads, 14.2 um    19.4    15.9
      M9 straps, halo 1 um (own check of run F2, for comparison)
V1    F2's grid with a halo of 0.3 um                                  12.4    15.9
V2    P8 of runs/r06 (2 um fingers, M8 every 4 um, bars from each      15.5    18.8
      pad), halo 0.3 um
V3    V2 with the bump nets in a checkerboard, M8 alternating by       12.5    12.6
      strap, each pad's vias only to the M8 straps of its net
V4    V3 as written into flow/scripts/power_grid.tcl, halo 0.5 um      12.5    12.7
V5    V4 with the halo at 1 um on the SRAMs' sides                     12.5    12.8
====  ==============================================================  ======  ======

V1 fails the width rule and shows only the cause of the hot spot. V2 meets
the width rule but leaves 0.1 mV of margin on VSS, whose worst place is the
south-east corner, 75 um from the nearest VSS bump row. With both nets in
every bump row (V3), the VSS drop fell by 6 mV and the two rails became equal.
V5 is the grid of the flow: the SRAM grid keeps 1 um on the sides, where one
SRAM's pins face a core strap, and 0.5 um above and below. Its map::

  ir_map: VDD worst at (71.8, 109.9) um from the die's lower-left corner, on clkbuf_leaf_153_clock_quadrant_north_west_out, 12.49 mV, 6.41 mV under the limit
  ir_map: VSS worst at (205.4, 18.9) um from the die's lower-left corner, on _126466_, 12.77 mV, 6.13 mV under the limit
  ir_map: PASS (VDD 12.50 mV 1.98%, VSS 12.80 mV 2.03%, limit 3.0% of 0.63 V (18.9 mV), at 111.83 mW)

The M8 and M9 shapes of V4 were checked against the deck's width and spacing
rules for those layers (every shape at most 2 um wide, no two closer than
1 um), and a second look ran the whole deck on the M7 to M9 shapes alone and
found no M8, V8 or M9 marker. The grid's own figures in the full flow are in
the record of the closure run.

Failing case of the map
=======================

The IR map now reads each rail's bump sites from its pins and fails on a site
without exactly one 16 um pad. Its failing case, ``tests/cases/ir_thin_grid.tcl``,
took away the long M8 and M9 shapes of VDD, pads included in the old grid's
sense of a non-square shape; with fingered pads that left vias on one side and
the map stopped on a connectivity error instead of a drop. The case now
removes every other VDD strap on M8 and every VDD bundle on M9 with the vias
on them, and keeps the pads and bars. On V5 it gave::

  case: removed 36 VDD straps on M8 and M9 and 902 vias on them
  ir_map: VDD worst drop 27.80 mV, 4.41% of 0.63 V

What was not checked
====================

The trials use F2's placement and clock tree with placement-based parasitics,
not the closure run's own, and none of them was routed or streamed to GDS.

Clock slew of the hold_hash branch
==================================

Run F2 failed sign-off's clock slew at TT with 140.6 ps at 53 clock pins of
one aligner branch, against 60 ps. The slew is already there before the ECO.
Read at SS on F2's routed database with its SPEF::

  RESULT 7_route worst clock pin slew 142.651703 at u_aligner.hold_hash[65]$_SDFF_PP0_/CLK, pins over 50: 120
  RESULT 6_final worst clock pin slew 140.211761 at u_aligner.hold_hash[65]$_SDFF_PP0_/CLK, pins over 50: 120

The hold_hash registers take the hash SRAM's read data and stand in the
channel between the IV and hash SRAMs, down to y = 6.75 um. Their gated tree's
leaf buffers stand at y = 85 to 97 um: the tree builder puts them at the
tree's branch points, and those that fall on an SRAM are legalized to its
north edge. One leaf net reached from (112.9, 90.2) um down to 6.75 um::

  clknet_4_2_0_u_aligner.hold_clk drv clkbuf_4_2_0_u_aligner.hold_clk 112.914,90.18 sinks 19 x 111.618..116.208 y 6.75..90.18

Trials of the clock tree stage on F2's placement, each judged by the own clock
tree check on estimated parasitics (F2's own tree at this stage: 322.0 ps
insertion, 67.0 ps skew at SS):

=====  ====================================================  ============  =======  ================
Trial  Change                                                Insertion ps  Skew ps  Register slew ps
=====  ====================================================  ============  =======  ================
A      sink clusters of at most 20 um                        n/a           n/a      unchanged
C      each far leaf cut into groups, a new buffer for each  384.3         127.7    53
D      one gate stage instead of two                         324.2         77.5     113
E      far leaf buffers moved to their sinks' centre         347.5         90.9     53
G      E with one gate stage                                 333.7         87.0     53
H      E with the big hold gate one stage nearer the root    322.1         65.5     53
=====  ====================================================  ============  =======  ================

A did not change the hold_hash branch (its latest sink stayed at 354.7 ps in
the tree report), since the gated tree's leaves are not clustered sinks. C, E
and G fixed the slew but made the hold_hash branch later, since its buffers now
need long wires from their parents. H keeps E's move and takes one stage out
of the hold gate's path only (192 registers, against 129 for each AES gate),
which gives back that delay. H is the tree of the flow from commit 2578ce5.
