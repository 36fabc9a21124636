==============================================
S4 to S6: release 1.2 from a clean checkout
==============================================

Release 1.2 is release 1.1 with functional ECO 1 (DESC_TIMEOUT resets to
4,096, record r15). This record holds the ECO configuration's first whole
sign-off run (S4) and the clean-checkout build of release 1.2: ``make signoff
SIGNOFF_ARGS=--record`` in a fresh clone of commit 090d20b with ``build/``
linked to an empty folder, which rebuilt release 1.1 (F5), its ECO (E9) and
runs the sign-off command on both configurations (S5 and S6).

S4: the ECO configuration on E8's database
==========================================

``signoff run signoff/markeb_txf_eco1.toml -j 7`` ran on E8's database and
views, pinned to seven of the fifteen cores while the clean-checkout build
ran on the others. The patched copy held the bench patch of commit 090d20b,
whose time-out case checks the resync's cycle exactly. Every check passed
except two::

    OPEN  equiv        5 of 6 items passed, 2026 s
            error registers: 1 of 12574 registers' next states are undecided: u_aligner.u_ghash.acc[96] [open: tool: ...]
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for markeb_txf_eco1: run once with --record, and commit it
    SIGNOFF FAIL markeb_txf_eco1 (not signed off): 28 passed; failed: record; open: equiv; not applicable: lock, antenna, levels, faults

The record check fails until a run with ``--record`` writes the
configuration's row, which S6 did. The lock check had nothing to compare in
that checkout's folder, which has no lock beside it; S5 and S6 compared it.

equiv
-----

The check compares the ECO's final netlist with ``files.synth``, the
resynthesised patched RTL. The second synthesis mapped the whole block anew
(of 83,947 cells that keep their names, 12,589 keep their master and nets,
record r15), while the ECO keeps every routed gate but the five that it
replaced. For 12,573 of 12,574 registers the check proved the next state
equal. For ``u_aligner.u_ghash.acc[96]``, a bit of the GHASH product, its ABC
call (``&fraig -x -C 50000; &sat -a -z -C 50000``) stopped at the fixed limit
of 50,000 conflicts a point, and the point stayed undecided. The limit is a
constant of the command, which ``patience`` does not raise, and no setting of
the configuration reaches it. The project's configuration cannot change the
ECO's netlist without changing the design: making the layout's cone equal to
the new synthesis would replace the routed cone, 462 nets of the final netlist,
for no change of function, against the ECO's targets of at most 20 cells added and removed.
The item is therefore open on a ``tool:`` row of ``tb/pending``, and its own
stand-in is ``make eco-equiv-point``.

``scripts/equiv_point.py`` reads both netlists with the cells' Liberty
functions, takes the next-state cone of each named register with every
register output, SRAM output and input port as a free input paired by name
(``scan_en`` and ``scan_mode`` held at 0, as the check holds them), writes
each cone as a module of its own, and runs ABC's ``cec`` on the two with a
limit of 10,000,000 conflicts a node. It takes the registers of
``ECO_EQUIV_POINTS`` and every register that the command's last equiv run
listed as undecided in ``points.txt``. On E8's netlists::

    equiv_point: u_aligner.u_ghash.acc[96]: 1 inputs are in one cone only: register u_aligner.fifo_data[48] (21 s)
    equiv_point: u_aligner.u_ghash.acc[96]: 525 nets in files.synth and 462 in the final netlist, 137 inputs (21 s)
    equiv_point: PASS u_aligner.u_ghash.acc[96]: next state proved equal (ABC cec, 10000000 conflicts a node) (24 s)

The proof itself took 3.8 s. An input that only one cone reads is left free in
the other, so a function that depends on it would differ there. Its failing
case (``make eco-equiv-point-fails``) turns the first XOR gate found walking
back from the register's data pin into an XNOR in a copy of the final
netlist, and the check then fails with ABC's counterexample::

    equiv_point_flip: _139270_ XNOR2x2_ASAP7_75t_SL -> XOR2x2_ASAP7_75t_SL, 3 gates from u_aligner.u_ghash.acc[96]
    equiv_point: FAIL u_aligner.u_ghash.acc[96]: Networks are NOT EQUIVALENT.  Time =     0.00 sec; see build/eco1/equiv_point/flip/point0_abc.log

The stand-in proves the next state only. The register's clock, edge, reset and
set were proved by the command's own check (its items clocks and resets
passed), and so was every other register.

Other checks of S4
------------------

==============  ============================================================
Check           Result
==============  ============================================================
rebuilt         passes: the ECO's abstract equals ``views/markeb_txf.lef``; its timing models equal ``views/eco1/``
frozen          passes, 10 of 10: 5 cells added, 5 removed, 0 resized, 0 moved, 16 nets rerouted
bench           passes, 16 of 16, with the exact time-out cycle; 4.668 and 4.048 cycles a block
coverage        passes, 99.2% of lines, 98.4% of branches
mutants         passes, 30 of 30, 19 of 20 in control logic
gatesim         passes, 24 of 24 runs on both netlists
rtl             passes; 130 of 39,270 compare points rest on 20,000 random cycles
crossings       passes, 7 of 7
lvs             passes, 7 of 7
drc             passes on the deck's 104 sampled windows of 520
routing         passes, 6 of 6, 0 router violations
timing group    passes: setup +8.0 ps at SS, hold +2.2 ps at FF, both modes
power, ir       pass: 86.56 mW on the workload, 1.31% of drop
grid            passes, 7 of 7
goals           passes, 6 of 6
==============  ============================================================

The rtl check left 130 of 39,270 compare points to its random cycles: the 128
bits of ``u_aligner.u_ghash.acc`` and ``u_ingress.queue_bytes[2][1]`` and
``[3][1]``. Release 1.1's run S3 left 129, the same 128 and
``u_ingress.queue_bytes[2][1]`` (``points.txt`` of each run's rtl folder).

The ECO's timing models
=======================

The ECO's abstract came out byte for byte as release 1.1's
``views/markeb_txf.lef``. Its three timing models did not: 2,289, 2,293 and
2,301 of their 21,958 lines differ at SS, TT and FF, every one in the last
digits of a number, by 0.024 at most (0.054% of the value). The models are
written from each database's own parasitics, and the ECO's were extracted
anew. ``views/eco1/`` holds the ECO's models (``make eco-handoff-views``),
and the ECO's configuration holds its built models to them.

The clean-checkout build
========================

A fresh clone of commit 090d20b, with ``build/`` linked to an empty folder,
ran ``make signoff SIGNOFF_ARGS=--record`` once. Its steps, as ``make
signoff`` prints them::

    signoff: release 1.1's flow and the ECO's synthesis started at 08:26:36
    signoff: hand-off views, own checks and the ECO's stage started at 11:56:05, logs in build/logs
    signoff: the ECO's views and own checks started at 12:18:39
    signoff: the sign-off command starts alone on markeb_txf at 12:43:52

F5: release 1.1 rebuilt
-----------------------

The flow took 3 hours 30 minutes, the first 70 minutes beside run S4 on seven
cores and the next 38 beside a CI run on seven. Its final netlist
(``6_final.v``) and DEF came out byte for byte as F4's fresh-clone build
(record r13). The synthesised netlist, the SPEF and the GDS differ only in
the source paths that Yosys writes into its attributes and in the dates in
their headers.

E9: the ECO on F5
-----------------

The ECO's stage took 22.5 minutes on four threads beside release 1.1's views
and own checks: 32 s to find the changed cones, 2 minutes to edit and place,
8 minutes to route the window, 2 minutes to bring the wires back, fill,
extract and write the GDS, and 10 minutes for the four timing sessions. Its
final netlist and DEF came out byte for byte as E8's. The stage's own lines::

    eco_cones: 12574 registers compared, 2 with a new next state: u_regs.u_core.desc_timeout[10] u_regs.u_core.desc_timeout[12] (30 s)
    eco1: start: 99099 cells without fillers, 93199 signal nets
    eco1: register u_regs.u_core.desc_timeout[10]$_SDFFE_PP1P_: D from _012780_ to eco1_net_0
    eco1: register u_regs.u_core.desc_timeout[12]$_SDFFE_PP0P_: D from _038696_ to eco1_net_2
    eco1: removed _101681_ NAND2x1_ASAP7_75t_R at 149.364 158.76 um
    eco1: removed _101673_ OA211x2_ASAP7_75t_R at 148.986 154.44 um
    eco1: removed _101680_ AO21x1_ASAP7_75t_R at 149.04 158.76 um
    eco1: removed _101672_ NAND2x1_ASAP7_75t_R at 148.986 154.71 um
    eco1: removed _101679_ NOR2x1_ASAP7_75t_R at 148.878 159.03 um
    eco1: 520 fillers taken out around 5 new cells
    eco1: added eco1_gate_0 OA211x2_ASAP7_75t_R at 148.77 162.0 um
    eco1: added eco1_gate_1 NAND2x1_ASAP7_75t_R at 148.284 159.3 um
    eco1: added eco1_gate_2 NAND2x1_ASAP7_75t_R at 147.636 154.44 um
    eco1: added eco1_gate_3 AO21x1_ASAP7_75t_R at 145.692 154.17 um
    eco1: added eco1_gate_4 NOR2x1_ASAP7_75t_R at 145.584 153.9 um
    eco1: cells added 5, removed 5, resized 0, moved 0
    eco1: 11 nets to route again, 0 of them clock nets
    [INFO DRT-0199]   Number of violations = 71.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.
    eco_window: 11 nets routed and 0 other nets changed inside the window:
    eco1: wires of 11 nets brought back
    eco1: 521 fillers placed

Timing on extracted wires, each mode in its own session with both corners,
before (F5's database on its own SPEF) and after (E9's), in ps:

=====  ======  ===============  ==============  ==============================  ==============================
Mode   Corner  Setup WNS        Hold WNS        desc_valid into the queue       scan_in[4] hold
=====  ======  ===============  ==============  ==============================  ==============================
func   SS      +7.6 / +7.6      +27.0 / +27.0   +78.7 / +78.7
func   FF      +159.1 / +159.1  +7.4 / +7.4                                     +20.5 / +20.5
shift  SS      +713.0 / +713.0  +31.3 / +31.3   +5,624.2 / +5,624.2
shift  FF      +827.5 / +827.5  +7.1 / +7.1                                     +7.1 / +7.1
=====  ======  ===============  ==============  ==============================  ==============================

Every TNS is 0. The desc_valid path ends at ``u_sched.desc_q_data[21]``'s load
enable and the scan_in[4] path at the scan input of
``u_sched.restart_recseq[108]``. The changed registers went from +194.7 to
+218.2 ps of setup slack at SS and from +43.7 to +43.6 ps of hold slack at
FF in func.

Own checks
----------

Every own check passed on F5's and on E9's database and failed on its case,
as ``make signoff`` printed them: clock tree 292.1 ps insertion and 55.4 ps
skew at SS in both modes, SLVT share 8.9% of 92,446 cells, utilization 46.7%
at the floorplan, IR map at 1.25 times peak 12.40 mV (1.97%) on VDD and
12.70 mV (2.02%) on VSS at 110.96 mW, and scan shift through all 16 chains
(12,562 flops, 1,758 bits). The four-state reset check passed on the released
RTL and on the patched copy, the proofs and the bench's integration-rule cases
passed on release 1.1, the register unit test passed 1,851 checks on the
patched copy, the ECO's bench case failed on the released RTL as it must, and
the equiv stand-in failed on its flipped netlist as it must.

S5 and S6: the sign-off runs
----------------------------

The sign-off command then ran alone with ten slots, first on release 1.1's
configuration (S5, 46 minutes), then on the ECO's (S6, 50 minutes), and
``make eco-equiv-point`` followed::

    SIGNOFF PASS markeb_txf: 29 passed; not applicable: frozen, antenna, levels, faults, record
    signoff: the sign-off command starts alone on markeb_txf_eco1 at 13:29:57
    OPEN  equiv        5 of 6 items passed, 385 s
            error registers: 1 of 12574 registers' next states are undecided: u_aligner.u_ghash.acc[96] [open: tool: ...]
    SIGNOFF OPEN markeb_txf_eco1 (not signed off): 29 passed; open: equiv; not applicable: antenna, levels, faults, record
    equiv_point: u_aligner.u_ghash.acc[96]: 525 nets in files.synth and 462 in the final netlist, 137 inputs (20 s)
    equiv_point: PASS u_aligner.u_ghash.acc[96]: next state proved equal (ABC cec, 10000000 conflicts a node) (23 s)
    equiv_point: PASS 1 of 1 registers proved (23 s)

``make signoff`` ended with status 0 at 14:22, 5 hours 56 minutes after it
started. Both runs compared the lock (S4's checkout had none beside it), and
both wrote their figures to ``runs/signoff.csv``. S5's 15 rows equal F4's
byte for byte, so release 1.1 rebuilt unchanged. S6's differ from them only
in ``synth_cells`` (84,985, the resynthesised netlist) and
``wire_length_um`` (698,177 against 698,169).

=========================  ===================  ===================
Figure                     S5 (release 1.1)     S6 (release 1.2)
=========================  ===================  ===================
setup slack at SS          +8.0 ps              +8.0 ps
hold slack, worst mode     +2.2 ps              +2.2 ps
cells added, removed       n/a                  5, 5
cells resized, moved       n/a                  0, 0
nets rerouted              n/a                  16
bench, AES-256 workload    4.668 cycles/block   4.668 cycles/block
coverage, lines/branches   99.2% / 98.4%        99.2% / 98.4%
mutants, all/control       30/30, 19/20         30/30, 19/20
gatesim                    24 of 24             24 of 24
rtl random points          129 of 39,270        130 of 39,270
workload power             86.56 mW             86.56 mW
IR drop, VDD / VSS         1.24% / 1.31%        1.24% / 1.31%
routing                    0 violations         0 violations
rebuilt                    views/ equal         LEF equals views/, models equal views/eco1/
=========================  ===================  ===================

Not run
=======

- ``signoff run signoff/markeb_txf_eco1.toml --release``: it allows nothing
  open, and equiv is open on its tool row.
- ``make eco-guards-fails`` (commit 71e3867) is later than the build's commit
  and ran on E8's build only, whose window and reports are byte for byte E9's
  inputs: the splice failed on the shrunk window and the timing comparison on
  the worse report, as they must. It later ran on this build's E9 with the
  same result (record r17).
