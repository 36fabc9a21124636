=====================
Release 1.0 (run F3)
=====================

Release 1.0 is run F3 of ``runs/r11_closure.rst``. Its views and figures come
from a clean checkout of commit d464795 with ``build/`` linked to an empty
folder. The flow ran there in three ``make`` calls, since the ECO stage was
still being changed: ``make flow-route`` (commit 2578ce5), the ECO stage
(commit 53c9a88, run beside in a folder of its own and found up to date by
``make``), then ``make flow-final`` and ``make handoff``. After the views were
copied into ``views/`` and committed (d464795), ``make signoff
SIGNOFF_ARGS=--record THREADS=8`` ran once on that commit, with every flow
stage and view up to date. ``signoff run --release`` was not run, because
items are open.

Verdict
=======

::

  SIGNOFF OPEN markeb_txf (not signed off): 26 passed; open: clocks, electrical; not applicable: lock, frozen, antenna, levels, faults, record

The open items are those of ``signoff/pending``: one data net over the slew
limit, one clock pin over 60 ps at TT, and the port registers' skew at
50.4 ps against 47.05 ps. Every own check passed and failed on its case
(``runs/r11_closure.rst``, Own checks). Release 1.0 is therefore not signed
off.

Hand-off views
==============

``make handoff`` built these from the final database into ``build/handoff``:

=================================  ===============================================
View                               File
=================================  ===============================================
GDS                                markeb_txf.gds
LEF abstract                       markeb_txf.lef, committed in ``views/``
Timing models, func at SS, TT, FF  markeb_txf_SS.lib, _TT.lib, _FF.lib, committed
Netlist without fillers and taps   markeb_txf.v
SPEF for each corner               markeb_txf_SS.spef, _TT.spef, _FF.spef
SDC for each mode                  markeb_txf_func.sdc, markeb_txf_shift.sdc
=================================  ===============================================

The abstract has the die's outline, 688 signal pins on their edges (M4 west
and east, M5 north), the 20 bump pads as M9 pins of five fingers each (VDD
where i + j is even), obstructions on M1 to M8 over the die less a spacing
round each pin, and M9 obstructed over its straps. Its check against the GDS
and the models::

  lef_abstract: PASS size: 257.04 by 198.72 um
  lef_abstract: PASS pins: 690 pins, 100 supply shapes, each equal to the layout's labelled pin
  lef_abstract: PASS cover: all metal lies under a PIN or an OBS
  lef_abstract: PASS models: 3 Liberty files with the 688 signal pins and their directions

Its failing case (a moved pin, M9 obstructions dropped) failed on both. The
check first failed on this run's abstract, since the GDS labels one finger of
each pad; it now gives each unlabelled pin shape to the nearest label. The
sign-off command's lef check serves drawn cells only, so this own check stands
in for it, and sign-off's ``rebuilt`` check held the committed views equal to
the rebuilt ones.

Timing models against the block
================================

Each model was written in a session of its own from an SDC without driving
cells, and compared with the block's own timing on its SPEF, port by port, with
the same constraints and no derates. At SS (``make handoff-compare``, the
worst port of each group, in ps from the clock's edge at the port):

=============  =========================  =====  =====  ==========
Interface      Check                      Block  Model  Difference
=============  =========================  =====  =====  ==========
stream in      setup                      131.8  131.8  +0.0
stream in      hold                       111.9  111.9  +0.0
stream in      clock-to-output, latest    655.1  654.0  -1.1
stream in      clock-to-output, earliest  415.8  414.6  -1.1
stream out     setup                      163.7  163.7  +0.0
stream out     hold                       99.9   99.9   +0.0
stream out     clock-to-output, latest    575.2  574.5  -0.6
stream out     clock-to-output, earliest  347.8  347.3  -0.5
descriptor     setup                      110.3  110.3  +0.0
descriptor     hold                       142.3  142.3  +0.0
descriptor     clock-to-output, latest    534.4  532.8  -1.6
descriptor     clock-to-output, earliest  427.0  425.5  -1.5
resync         setup                      118.6  118.6  +0.0
resync         hold                       99.3   99.3   +0.0
resync         clock-to-output, latest    544.1  542.4  -1.7
resync         clock-to-output, earliest  376.4  375.8  -0.6
register port  setup                      78.2   78.2   +0.0
register port  hold                       -14.5  -14.5  +0.0
register port  clock-to-output, latest    238.2  237.6  -0.6
register port  clock-to-output, earliest  189.4  188.9  -0.5
=============  =========================  =====  =====  ==========

Inputs match exactly, and clock-to-output in the models is up to 1.7 ps
early, at TT and FF too. The earliest clock-to-output arcs are the project's
addition: ``write_timing_model`` keeps only the latest, which was up to
229.5 ps late for hold at the top on F2's database.

IR map at 1.25 times peak
=========================

The own IR map of F3 at 111.39 mW and 0.63 V gives 12.40 mV (1.97%) on VDD,
worst at (70.1, 104.0) um, and 12.70 mV (2.02%) on VSS, worst at (205.4,
18.9) um from the die's lower-left corner, 6.5 and 6.2 mV under the 3% limit
of 18.9 mV. ``runs/ir_map_VDD.png`` and ``runs/ir_map_VSS.png`` show each rail
(blue for no drop, red for 18.9 mV, SRAMs grey). The figures are estimates:
the SRAMs are taken at the plan's 1.8 and 1.1 mW, the AES ring and the
aligner with their fan-in toggle at 0.5 a cycle and the rest at 0.1, and the
SRAMs' timing and power views are typical only.
