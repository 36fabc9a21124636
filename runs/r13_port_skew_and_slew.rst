==========================================
T8 to F4: port skew, clock slew, data slew
==========================================

Run F3 ended in SIGNOFF OPEN on three items: the port registers' skew
(50.4 ps at SS against 47.05 ps), one clock pin at 74.4 ps at TT against
60 ps, and one data net at 0.382 ns at SS against 0.32 ns. These runs trace
each to its cause on F3's final database, change the tree and ECO stages, and
build run F4 with them.

Causes on F3's final database
=============================

F3's final database was timed again at SS on its SPEF, and the clock and data
paths of the three items were read.

Port register skew. The descriptor queue's port registers stand at the north
edge, 116 to 128 um from the west, in the corner of the north-west quadrant
nearest the core centre. Eight leaf buffers feed them, and all hang on one
branch buffer that the tree builder put at its branch point, 30 to 60 um
away. That one net carries 14 leaf inputs and 18.1 fF of wire, and its far end
had 162 ps of slew and 48 ps of wire delay::

    14   42.56   37.18   15.33 1131.76 ^ clkbuf_4_15__f_clock_quadrant_north_west_out/Y (BUFx12f_ASAP7_75t_SL)
                162.42   48.27 1180.03 ^ clkbuf_leaf_62_clock_quadrant_north_west_out/A (BUFx16f_ASAP7_75t_SL)

The placement estimate hid this. On F3's tree the descriptor registers came
18 ps after the port registers' mean at the tree stage, 41 ps at global route
and 51 ps on the final wires.

Clock slew. ``u_aligner.hold_hash[116]`` stood 36 um east of its leaf buffer,
which the tree stage had moved to the centre of its other 18 sinks. Its clock
pin had 78 ps of slew at SS.

Data slew. In the ECO's second round the resizer found seven slew misses
within its margin and changed nothing::

  [INFO RSZ-0034] Found 7 slew violations.
      final |     +0.0% |       0 |       0 |             7 |         0

The ECO session reads its wires from a SPEF and has no wire estimate of its
own (EST-0027), so the resizer timed a buffered net as if it had no wire. The
worst net is driven by the scan flop ``u_sched.desc_q_data[103]`` (SDFHx1,
only QN) over 25.6 fF.

Fixes
=====

The tree stage (commit 6bd3bd3) now does two things after it moves far
leaf buffers to their sinks:

- A register that is still more than ``leaf_reach`` (30 um) from its leaf
  buffer is hung on the nearest leaf buffer of the same tree, which has the
  same depth. Ten registers moved on this placement, ``hold_hash[116]`` among
  them.
- A branch buffer that drives only leaf buffers, and whose leaves' centre lies
  more than ``leaf_reach`` away, moves to that centre. Five moved, the
  descriptor queue's branch buffer by 47.3 um.

Judged at global route on F3's placement, with the tree estimate on M5 and
the global route's wires, these took the worst port register from 41 ps
after the mean to 22 ps, and the worst register clock slew at SS from
71.6 ps to 61.8 ps.

The ECO stage now lists the nets over the slew limit less its 20% margin on
the extracted wires, lets the resizer repair them, and then puts a
``BUFx6f_ASAP7_75t_R`` beside the driver of each listed net that the resizer
left as it was, where that driver is a flop or a gate. Its first version
(commit 6bd3bd3, run E6) buffered every listed net before the resizer ran,
buffer-driven ones too. On the scan enable's buffer tree the new buffer was
weaker than the driver, and the resizer then saw the new nets without wires.
E6's first round ended with 78 slew misses, against 58 before it, all on scan
enable pins at up to 458 ps::

  eco: setup -87.0 ps (-4949.7), hold -19.2 ps (-290.5), 58 slew and 0 capacitance violations
  eco: setup 7.5 ps (0.0), hold -1.0 ps (-1.0), 78 slew and 0 capacitance violations

E6 was stopped in its second round. The present order (commit e62c851, run
E7) buffered three nets of scan flops and one of a gate in the first round,
and the resizer repaired the rest::

  eco: 26 nets over 320.00 ps less 20%
  [INFO RSZ-0038] Inserted 22 buffers in 25 nets.
  eco: 4 nets of weak drivers buffered for slew
  eco: setup 7.6 ps (0.0), hold -1.0 ps (-1.0), 0 slew and 0 capacitance violations

Runs
====

The stages up to the detailed route ran twice on commit 6bd3bd3 with eight
threads: in F3's clean checkout from its placement, and in a fresh clone with
``build/`` linked to an empty folder, from synthesis. Their reports matched
line for line at every stage. The ECO stage of the fresh clone then ran on
commit e62c851, and the rest of F4 with it.

=====  ==============  =======  ========  ======  ========  =======  =======
Run    Stage           Cells    Cell um2  WNS ps  TNS ps    Hold ps  Minutes
=====  ==============  =======  ========  ======  ========  =======  =======
R10    placement       83,919   12,083.8  +19.5   0         +9.3     19
T8     clock tree      91,588   12,909.3  -13.5   -20.5     +11.5    5
G10    global route    91,588   12,909.3  -64.4   -3,499    -20.7    n/a
G10    repair          92,183   12,957.1  -88.4   -6,045    -13.4    13
D10    detailed route  92,183   12,957.1  -87.0   -4,950    -19.2    47
E6     ECO, stopped    n/a      n/a       +7.5    0         -1.0     40
E7     ECO             92,446   12,980.5  +7.6    0         +7.4     70
F4     final           92,446   12,980.5  +7.6    0         +7.4     3
=====  ==============  =======  ========  ======  ========  =======  =======

D10, E6, E7 and F4 are timed on extracted wires read back from a SPEF for each
corner, the others on estimates. Hold is the worst of SS and FF. Global route
had no overflow. The detailed router went from 24,470 markers to 2,760,
1,434, 25, 1, 1 and 0. E7's first round routed 585 nets (1,267, 56, 40 and 0
markers, 12 minutes) and its second round 4 nets, in a pass over the whole
block of 23 minutes (33 markers, then 0). The first half of E7 ran beside a
CI run at low priority.

The repair at global route reached +10.2 ps on its own estimate and lost it
again once hold buffers were placed and the changed nets routed. The worst
paths all end at the descriptor queue: ``desc_valid`` enters with its budget
of 470 ps after the mean clock arrival and fans out through two buffers to
the load enables of the descriptor queue's registers. On F3 those registers
were clocked about 36 ps later than on F4, which that path had used as
slack::

    63   64.18   97.25   29.48  955.33 v place5553/Y (BUFx6f_ASAP7_75t_SL)
    46   49.19   47.42  139.91 1095.24 v place5551/Y (BUFx24_ASAP7_75t_SL)
                 22.48    0.52 1208.88 ^ u_sched.desc_q_data[99]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                -86.09   slack (VIOLATED)

The ECO's first round reached +7.6 ps with 11 buffers that split loads and
47 resized cells, and its second round repaired the one hold miss left.

Sign-off of F4
==============

A sign-off run of slack, clocks and electrical on F4's final database, with
the three pending rows still in place, passed every item under them, so the
rows were removed. ``make signoff SIGNOFF_ARGS=--record THREADS=8`` then ran
on commit 962bad6, which holds F4's views, in the fresh clone, where every
flow stage and view was up to date. It took 60 minutes and ended
in::

  SIGNOFF PASS markeb_txf: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

``lock`` was not applicable in the clone, whose folder has no lock beside
it. The run wrote ``runs/signoff.csv``.

===========  ======================================================================
Check        Result
===========  ======================================================================
slack        setup +8.0 ps at SS (``u_aligner.fifo_read[1]`` to
             ``u_aligner.dat_wekctr[22]``), hold +2.2 ps at FF (``scan_in[4]``
             to a scan input), both modes
electrical   worst data slew 0.269 ns at SS against 0.32 ns, no pin over
clocks       worst register clock slew 57.4 ps at TT against 60 ps
             (``u_ingress.main_data[127]``); port register skew 25.3 ps at SS,
             23.4 ps at TT and FF, against 47.05 ps, no register over
drc          passes on the deck's sampled windows, no M9.W.5
lvs          passes
routing      0 markers, no open or short
power, ir    86.6 mW on the workload at TT; 1.24% on VDD, 1.31% on VSS
gatesim      24 of 24 runs on both netlists
rtl, equiv   both pass
bench        16 of 16; coverage and mutants pass
rebuilt      the committed LEF and timing models equal the rebuilt ones
===========  ======================================================================

========================  =========  =========  =========
Item                      F3         F4         Limit
========================  =========  =========  =========
Port register skew, SS    50.4 ps    25.3 ps    47.05 ps
Register clock slew, TT   74.4 ps    57.4 ps    60 ps
Data slew, SS             0.382 ns   0.269 ns   0.32 ns
Setup slack, SS           +7.0 ps    +8.0 ps    0
Hold slack                +4.2 ps    +2.2 ps    0
========================  =========  =========  =========

Own checks
==========

All own checks passed on F4, and each failed on its case:

==========================  ========================================================
Check                       F4
==========================  ========================================================
clock tree                  insertion 292.1 ps, skew 55.4 ps at SS (limits 350, 80)
SLVT share                  8.9% of 92,446 cells
utilization                 46.7% at the floorplan, 50.7% final
IR map at 1.25 times peak   12.40 mV (1.97%) VDD, 12.70 mV (2.02%) VSS at 110.96 mW
scan shift                  16 chains, 12,562 flops, 1,758 bits shifted and matched
four-state reset            passes
proofs                      both pass, both fail on their copies
integration-rule cases      0 cases did not go as they must
abstract against the GDS    passes, and fails on its case
==========================  ========================================================

The IR map's worst places are those of F3, since the grid and placement are
the same::

  ir_map: VDD worst at (70.1, 104.0) um from the die's lower-left corner, on clkbuf_4_2__f_clock_quadrant_north_west_out, 12.40 mV, 6.50 mV under the limit
  ir_map: VSS worst at (205.4, 18.9) um from the die's lower-left corner, on FILLER_61_3762, 12.67 mV, 6.23 mV under the limit

Release 1.1
===========

Release 1.1 is F4. ``make handoff`` built its views as for release 1.0, and
``make handoff-views`` copied them into ``views/``. The LEF abstract came out
equal to release 1.0's, since the outline, pins and grid did not change; the
timing models changed with the tree. Each model matches the block's setup and
hold arcs at every corner, and its clock-to-output arcs are up to 1.7 ps
early (the descriptor output at SS). ``signoff run --release`` was not run.

What is open or was not checked
===============================

- Hold at FF has 2.2 ps of slack, on a path from ``scan_in[4]``; F3 had
  4.2 ps.
- The worst register clock slew is 2.6 ps under its limit, at the ingress
  registers beside the payload SRAM's clock pin.
- DRC ran on a sample of windows, as the command does; the rest of the die was
  not checked.
- The IR figures rest on estimated activity and on SRAM views that are typical
  only.
- The stages up to the detailed route were compared between the two builds by
  their reports only, not by their databases.
