===========================================
R9 to F3: the closure run of the frozen RTL
===========================================

These runs took the frozen RTL through the flow of this session in a clean
checkout with ``build/`` linked to an empty folder: ``make flow-route`` on
commit 2578ce5, the ECO stage of commit 53c9a88, then ``make flow-final``,
``make handoff`` and ``make signoff SIGNOFF_ARGS=--record`` on the commit
that holds the views (see the release record). Every stage ran on eight
threads. The grid is V5 of ``runs/r10_grid_and_tree.rst`` and the tree is H.

Synthesis to the final database
===============================

=====  ==============  =======  ========  ======  =======  =======  =======
Run    Stage           Cells    Cell um2  WNS ps  TNS ps   Hold ps  Minutes
=====  ==============  =======  ========  ======  =======  =======  =======
R9     placement       83,919   12,083.8  +19.5   0        +9.3     19
T7     clock tree      92,359   12,965.5  -12.4   -25.1    +10.6    5
G9     global route    92,359   12,965.5  -72.9   -4,428   -17.9    n/a
G9     repair          93,088   13,021.7  -30.1   -418.5   -13.5    13
D9     detailed route  93,088   13,021.7  -52.8   -1,109   -20.9    47
E4     ECO, no buffer  n/a      n/a       -33.1   -612.7   +10.0    40
E5     ECO             93,369   13,045.1  +5.8    0        +10.0    50
F3     final           93,369   13,045.1  +5.8    0        +10.0    5
=====  ==============  =======  ========  ======  =======  =======  =======

Synthesis gave 84,473 cells (84,461 standard cells and the twelve SRAMs) and
22,722.0 um2, the same as run F2, and so did placement, which the grid does
not change. D9, E4, E5 and F3 are timed
on extracted wires read back from a SPEF for each corner; the others on
estimates. Hold is the worst of SS and FF. Global route had no overflow (M2
40.4%, M3 31.9%, M4 25.0%, M5 12.4%, M6 15.7%, M7 1.2%). The detailed router
went from 16,274 markers to 2,290, 1,297, 28, 3, 3 and 0 in 47 minutes and
19.9 GB at most.

The tree
========

T7 is trial H of the tree record on the run's own placement: 15 leaf buffers
moved to their sinks and the hold gate (192 registers) one stage nearer the
root::

  cts: u_aligner.u_hold_gate.u_cell with 192 registers hangs on stage 1
  cts: moved 15 leaf buffers to their sinks

The ECO
=======

The ECO stage works on the routed database in rounds. Each round times the
routed wires from a session of its own, repairs slew and capacitance with a
20% margin, setup and hold, legalizes only new and resized cells and routes
only the nets that changed. Clock nets are kept as routed (963 of them).

The first version (E4) repaired setup by sizing and threshold swaps only. Its
first round ended at -33.1 ps on extracted wires, while its own estimate had
reached +5.3 ps. The worst paths run from ``m_axis_tready`` into the egress
spare word, whose load enable drives 103 loads from one buffer::

    23   21.7   23.6   44.1  927.0 v place4020/Y (BUFx24_ASAP7_75t_L)
   103   92.6   51.0   61.9  988.9 v wire16354/Y (BUFx24_ASAP7_75t_R)
     1    0.7   54.6  121.4 1110.3 ^ _134749_/Y (NAND2x1_ASAP7_75t_R)

A resized driver takes a new estimate of its net, which left the long wire of
that enable out of the repair. With buffering allowed (E5, commit 53c9a88)
the same round inserted four buffers to split loads and gave +5.8 ps::

  eco: setup -52.8 ps (-1109.2), hold -20.9 ps (-439.9), 24 slew and 0 capacitance violations
  eco: round 1, 302 new or resized cells
  eco: 594 nets to route again, 0 of them clock nets
  eco: 0 violations after detailed route
  eco: setup 5.8 ps (0.0), hold 10.0 ps (0.0), 4 slew and 0 capacitance violations
  eco: round 2, 0 new or resized cells
  eco: round 2 changed nothing, stopped

Its detailed route went from 832 markers to 51, 24 and 0 in 28 minutes. E4
was stopped after its first round once E5 had passed it. E5 ran in a folder
of its own with the committed script, the same input database and eight
threads, and its database was put in the run's build folder, where ``make``
found it up to date with the ECO stage's inputs.

Four pins of one net stay over the slew limit, and the round's repair of them
changed nothing: the scan flop ``u_sched.desc_q_data[103]`` drives its chain
neighbour's scan input and two gates over a long wire (381.7 ps at
``_120532_/A`` against 320 ps at SS).

Sign-off of F3
==============

``make signoff SIGNOFF_ARGS=--record THREADS=8`` ran the whole sign-off run
beside the own checks on commit d464795 in 58 minutes and ended in::

  SIGNOFF OPEN markeb_txf (not signed off): 26 passed; open: clocks, electrical; not applicable: lock, frozen, antenna, levels, faults, record

``lock`` was not applicable in the clean checkout, whose folder has no lock
beside it. The run wrote ``runs/signoff.csv``.

===========  ======================================================================
Check        Result
===========  ======================================================================
slack        setup +7.0 ps at SS, hold +4.2 ps, both modes (passes)
electrical   4 pins of one net over 0.32 ns at SS, 0.382 ns at ``_120532_/A``
             (open)
clocks       clock slew 74.4 ps at TT at ``u_aligner.hold_hash[116]`` against
             60 ps, 1 of 12,574 pins; port register skew 50.4 ps at SS against
             47.05 ps, 86 of 940 registers over, at TT and FF too (open)
drc          passes on 104 of the die's 520 windows; 86,418 markers in 16 rules
             that stock blocks break too, and no M9.W.5
lvs          passes
routing      0 markers, no open or short
power, ir    87.1 mW on the workload at TT; 1.24% on VDD, 1.31% on VSS
grid         passes, both nets fed over their 50 pin shapes on M9
gatesim      24 of 24 runs on both netlists
rtl, equiv   both pass; 129 of 39,270 compare points rest on random cycles
bench        16 of 16; 99.2% lines, 98.4% branches; mutants 30 of 30 and
             19 of 20
rebuilt      the committed LEF and timing models equal the rebuilt ones
goals        die area 51,079 um2 at its bar, 4.668 cycles a block
===========  ======================================================================

The port register skew is new in F3: the descriptor queue's registers
(``u_sched.desc_q_data``) are clocked latest, 0.299 ns against a mean of
0.249 ns at SS. F2's tree met this bar, so it came with the tree stage's
changes; it was found only in this run and is not yet traced to one of them.

Own checks
==========

All own checks passed on F3, and each failed on its case:

==========================  ========================================================
Check                       F3
==========================  ========================================================
clock tree                  insertion 309.4 ps, skew 75.2 ps at SS (limits 350, 80)
SLVT share                  8.8% of 93,369 cells
utilization                 46.7% at the floorplan, 50.9% final
IR map at 1.25 times peak   12.40 mV (1.97%) VDD, 12.70 mV (2.02%) VSS at 111.39 mW
scan shift                  16 chains, 12,562 flops, 1,758 bits shifted and matched
four-state reset            passes
proofs                      both pass, both fail on their copies
integration-rule cases      0 cases did not go as they must
abstract against the GDS    passes, and fails on its case
==========================  ========================================================

The IR map's worst places::

  ir_map: VDD worst at (70.1, 104.0) um from the die's lower-left corner, on clkbuf_4_2__f_clock_quadrant_north_west_out, 12.44 mV, 6.46 mV under the limit
  ir_map: VSS worst at (205.4, 18.9) um from the die's lower-left corner, on FILLER_61_3762, 12.68 mV, 6.22 mV under the limit

What is open or was not checked
===============================

- The three open items above stay in ``signoff/pending``. Each has had fewer
  than three attempts: data slew two (F2's and F3's ECO repair), clock slew
  two in full runs (F2's tree and H) beside the trials of the tree record, and
  port skew none yet.
- The ECO's second round found nothing to change while one net stayed over
  the slew limit, so the stage stopped rather than try a buffer by hand.
- DRC ran on a sample of windows, as the command does; the rest of the die was
  not checked.
- The IR figures rest on estimated activity and on SRAM views that are typical
  only.
