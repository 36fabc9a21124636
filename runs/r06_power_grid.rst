===================================
P0 to P5: power grid for the IR map
===================================

These runs rebuilt the power grid on a copy of the T4 tree database (R5
placement, with its tree and hold buffers) and ran the own IR map
(``scripts/ir_map.tcl``) on it. The map takes 1.25 times the peak-workload
power, 113.86 mW at the slow corner's 0.63 V, with the SRAMs at 1.8 and 1.1 mW,
and feeds each rail from its ten bumps only. The limit is 3% a rail, 18.9 mV.
Power is an estimate from assumed activities, as the map says.

Results
=======

====  =============================================================  ========  ========
Run   Grid                                                            VDD mV    VSS mV
====  =============================================================  ========  ========
P0    one M8 pair under each bump row, M9 between bump columns          71.3      67.1
P1    M8 every 5 um, wide M9 straps beside the pads, 2 um apart         34.7      53.0
P2    as P1, M9 straps of the two nets 3.2 um apart                     33.3      38.7
P3    as P2, M5 every 5.4 um over the AES ring too                      17.5      21.6
P4    as P3, M6 every 5.4 um                                            12.7      17.7
P5    as P4, M7 every 10 um                                             12.4      16.5
====  =============================================================  ========  ========

P0 is the grid of the earlier runs. Its rails crossed the 100 um between a
rail's own bump rows on M7 alone, and the map was worst midway between them.

In P1 pdngen dropped four of the six VSS straps on M9 without a message: each
stood 2 um east of a VDD strap. At 3.2 um (P2) every strap is built.

P2's worst places were the channels between the southern SRAMs and at the
north edge, where hold buffers and interface registers sit densely and the
ring's M5 had one strap a net every 10.8 um. Each further step took the
lower straps closer together. M5 stays 0.12 um wide over the ring.

P5 is the grid of ``flow/scripts/power_grid.tcl``. Its worst VSS places are in
the south-east, the farthest from the VSS bump row at 75 um. The grid left the
global route of the same database with no overflow (M5 11.9%, M6 14.4%).

The flow's grid on its own placement
====================================

P6 is the IR map of the flow with this grid, after the clock tree (T5, commit
a8fe304), from ``make checks``: 14.2 mV (2.25%) on VDD and 15.4 mV (2.44%) on
VSS at 113.55 mW. It passes.

Fingers of 2 um
===============

Sign-off's DRC of run F1 found the 16 um pads and the 14.2 um M9 straps wider
than the deck's 2 um maximum for M9 (M9.W.5). Two further grids, built the same
way on the T4 database, drew M9 as fingers of 2 um with gaps of 1.04 um:

====  =============================================================  ========  ========
Run   Grid                                                            VDD mV    VSS mV
====  =============================================================  ========  ========
P7    P5 with each strap as five fingers and each pad as five           21.9      21.0
      fingers over its M8 pair, without the joints on M9
P8    P7 with M8 every 4 um and four 2 um bars from each pad to         20.6      18.9
      the nearest finger of its net
====  =============================================================  ========  ========

Neither passes. P8's worst VDD places are over the ingress logic just north
of the payload buffer and key SRAMs, and its worst VSS places in the
south-east corner, the farthest from the VSS bump rows. These grids are not in
the flow; ``flow/scripts/power_grid.tcl`` still draws P5's.

What was not checked
====================

P0 to P5 use the T4 placement, not the flow's own, and all seven maps use
placement-based parasitics for the activity.
