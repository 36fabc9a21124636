=============================================
R8 to F2: the frozen RTL to GDS, with the ECO
=============================================

These runs took the frozen RTL (commit dc14f89) with the flow of commit
396d165 through every stage of ``make flow-final`` with eight threads, the
ECO stage included, and then through the whole sign-off run with eight jobs.

Synthesis to the final database
===============================

=====  ==============  =======  ========  ======  =======  =======  =======
Run    Stage           Cells    Cell um2  WNS ps  TNS ps   Hold ps  Minutes
=====  ==============  =======  ========  ======  =======  =======  =======
R8     placement       83,919   12,083.8  +19.5   0        +9.3     19
T6     clock tree      92,740   12,992.6  -12.7   -28.0    +11.8    5
G8     global route    92,740   12,992.6  -117.1  -13,145  -22.3    3
G8     repair          93,049   13,020.0  -42.4   -363.7   -2.6     25
D8     detailed route  93,049   13,020.0  -26.4   -263.3   -10.2    52
E3     ECO             93,239   13,034.4  -6.3    -32.2    +7.1     70
=====  ==============  =======  ========  ======  =======  =======  =======

Synthesis gave 84,473 cells and 22,722.0 um2. D8 and E3 are timed on the
extracted wires read back from a SPEF for each corner; the others on
estimates. Global route had no overflow (M2 40.6%, M3 32.0%, M4 25.1%, M5
12.3%, M6 15.5%, M7 1.1%). The detailed router went from 24,600 markers to
2,665, 1,459, 74, 7 and 0 in 52 minutes and 19.4 GB at most.

The ECO stage (E3) routed globally afresh, repaired slew (7 nets, 6 buffers),
setup (from -13.8 ps after the slew repair) and hold (183 buffers, +10.0 ps
at its estimate), 215 new or resized cells in all. It then took up every
signal wire and routed again: 24,294 markers after the first pass, 0 after
the sixth, in 58 minutes and 21.6 GB at most. On the new wires setup missed
by 6.3 ps at SS on the extracted SPEF, so one round was not enough.

Sign-off of F2
==============

``signoff run signoff/markeb_txf.toml -j 8 --record`` ran on main's build in
96 minutes and ended in SIGNOFF FAIL: 23 checks passed, 3 were open on the
pending list, 3 failed. ``rtl`` and ``record`` failed only because rows for
them were still on the pending list from F1; the comparison with the RTL
itself passed, and the run wrote ``runs/signoff.csv``. Both rows are removed.

===========  ======================================================================
Check        Result
===========  ======================================================================
slack        setup -6.3 ps at SS on 10 of 26,333 endpoints, the aligner's FIFO read
             pointer into the egress spare word; hold +7.1 ps at worst (open)
electrical   two pins over 0.32 ns at SS, 0.390 ns at
             ``u_aligner.hold_hash[117]$_SDFF_PP0_/D`` (open)
clocks       clock slew 140.6 ps at TT against 60 ps, at 53 of 12,574 clock pins
             in one aligner branch (fails, now on the pending list)
drc          25 markers of M9.W.5 on the bump pads and M9 straps (open)
rtl, equiv   both pass on the frozen RTL
lvs          passes
routing      0 markers, no open or short
power, ir    86.9 mW on the workload at TT; 2.22% on VDD, 1.81% on VSS
gatesim      24 of 24 runs on both netlists
===========  ======================================================================

The own checks on F2's final database and SPEF (``make checks`` and ``make
checks-fails``) gave: clock tree insertion 316.0 ps and skew 80.8 ps at SS,
over the 80 ps limit (F1 had 60.8 ps); SLVT 8.8%; utilization 46.7% at the
floorplan; IR map 19.4 mV (3.08%) on VDD, over the limit, and 15.9 mV on VSS
at 111.27 mW; the scan shift through all 16 chains (12,562 flops). Each check
failed on its bad input. The broken-chain case first stopped with an empty
list of scan flops: since the freeze every flop keeps its escaped RTL name,
which ``write_verilog`` follows with two spaces, and the case's pattern
allowed one. With the pattern mended it breaks a chain, and the check fails on
it as it must. The four-state reset check passed on the frozen RTL
and failed on its bad input.
