============================================
R7 to F1: the first pass to GDS and sign-off
============================================

These runs took the RTL of commit 18949cd through every stage of ``make
flow-final`` with eight threads, from synthesis to the final database and GDS,
and then through the whole sign-off run.

Synthesis to detailed route
===========================

=====  ==============  =======  ========  ======  ======  =======  =======
Run    Stage           Cells    Cell um2  WNS ps  TNS ps  Hold ps  Minutes
=====  ==============  =======  ========  ======  ======  =======  =======
R7     placement       84,930   12,057.4  +18.8   0       +9.1     33
T5     clock tree      93,923   12,982.7  +4.5    0       +6.8     10
G7     global route    93,923   12,982.7  -145.7  -3,377  -15.3    3
G7     repair          94,113   13,000.1  -59.2   -569.4  +3.6     30
D7     detailed route  94,113   13,000.1  n/a     n/a     n/a      51
=====  ==============  =======  ========  ======  ======  =======  =======

R7 equals R6 in every figure, so placement repeats exactly at eight threads.
Synthesis gave the same 85,670 cells and 22,804 um2 as before. Global route
had no overflow (M2 40.5%, M3 31.9%, M4 25.0%, M5 12.2%, M6 14.3%, M7 0.7%),
with the denser grid of r06.

The detailed router went from 25,467 markers after its first pass to 2,616,
1,678 and then 0, in 51 minutes and 19.8 GB at most.

Extracted timing and the ECO stage
==================================

The first ECO (E1) timed the routed database on parasitics extracted in the
session. It saw setup met by 116 ps and hold missed by 28.5 ps at SS, repaired
hold with 341 new or resized cells, and stopped at its incremental global
route with congestion: a new session does not keep the layer adjustments, and
the stage did not allow congestion.

The finish stage, which writes the SPEF and reads it back for each corner,
found the opposite on the same wires: setup -37.1 ps and hold +3.9 ps at SS.
Sign-off agreed with it to the picosecond. The in-session extraction reaches
one corner only, so route, ECO and finish now all time a SPEF read back for
each corner (commit 82610d3).

E2 ran the mended ECO on the same routed database. Its repair met setup
(-37.1 to +2.0 ps, 6 resized cells and 3 buffers) and hold (+10.0 ps with 47
buffers). Its detailed route, with the old wires left in place, ran into 2.8
million markers in its first pass and crashed; the stage now takes up every
signal wire and routes from the new guides. That route was stopped after its
first pass, when memory ran short beside the next flow run, so F1 is the
routed database without an ECO.

Sign-off of F1
==============

``signoff run signoff/markeb_txf.toml`` ran in a checkout of commit 18949cd
with three jobs, in 101 minutes: SIGNOFF FAIL, 23 checks passed, 5 failed,
6 not applicable (``lock`` among them, since that checkout had no locked copy
beside it).

===========  ======================================================================
Check        Result
===========  ======================================================================
slack        setup -37.1 ps at SS on 28 of 26,341 endpoints, S-box registers into
             the ring entries; TT +115.6 ps, FF +169.2 ps; hold +3.9 ps at worst;
             shift mode met
electrical   six pins over 0.32 ns at SS, worst 0.566 ns at ``_146112_/A``
drc          26 markers of M9.W.5, the maximum width of M9 (2 um), on the bump
             pads and the M9 straps; 77,681 stock markers, which do not count
rtl          2,352 registers differ in name from the RTL, the fault that the
             freeze removes (``r08_rtl_freeze.rst``)
record       no ``runs/signoff.csv`` yet
lvs          passes, metal and vias traced to every pin
routing      0 markers, no open or short
power, ir    87.3 mW on the workload at TT; 1.83% drop, 12.8 mV
clocks       clock slew 48.3 ps, port skew within budget, 12,590 clock pins
gatesim      24 of 24 runs on both netlists
===========  ======================================================================

The worst setup path at SS, from sign-off's ``timing/func/SS/setup.rpt``
(times in ns, clock buffers shortened):

.. code-block:: text

   Startpoint: u_aes_ring.g_unit[0].u_round.g_key_sbox[2].u_sbox.high_reg[2]$_DFFE_PP_
   Endpoint:   u_aes_ring.g_entry[0].data[21]$_DFF_P_
   Fanout  Cap fF   Slew     Delay    Time
                                      0.2791 ^ ...high_reg[2]$_DFFE_PP_/CLK
     9     7.4476   0.1011   0.1028   0.3819 ^ ...high_reg[2]$_DFFE_PP_/QN (SDFHx1)
     ...   nine gates of the S-box output and the ring's entry mux
     2    21.9769   0.1904   0.0689   0.8293 v _095915_/Y (AO21x1)
     1     0.9726   0.0235   0.1554   0.9847 ^ _095916_/Y (XOR2x2)
     9    19.0510   0.0879   0.0586   1.0433 v _095917_/Y (XNOR2x2)
     1     0.6412   0.0229   0.1070   1.1503 v _096939_/Y (AO222x2)
   capture clock through the entry's clock gate   1.1546
   uncertainty -0.0300, reconvergence +0.0091, setup -0.0204
                                       -0.0371   slack (VIOLATED)

An AO21x1 drives 22 fF of extracted wire with a 0.19 ns slew, and the XOR2
after it takes 155 ps. Upsizing that driver, as the ECO stage's repair does,
closes most of the miss.

The own checks on F1's final database and SPEF, from ``make checks`` and
``make checks-fails`` in the same checkout, all passed and each failed on its
bad input: clock tree (insertion 296.7 ps, skew 60.8 ps at SS, 220.7 ps and
61.9 ps at FF), SLVT 9.5%, utilization 46.9% at the floorplan, IR map 14.3 mV
on VDD and 15.3 mV on VSS at 112.86 mW, and the scan shift through all 16
chains (12,566 flops).
