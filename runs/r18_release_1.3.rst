======================================
F6 and S8: release 1.3 from its RTL
======================================

Release 1.3 mends five faults found at the ports of releases 1.1 and 1.2, and
folds ECO 1's DESC_TIMEOUT reset of 4,096 into the RTL. Run F6 is the whole
flow from synthesis on that RTL, and run S8 is its sign-off from a clean
checkout.

Why a new layout
================

The repairs change the register port's crossing (a third reset synchronizer
on clk_reg, a new completion condition and a refill wait), the scheduler's
wait and finished count, and the tag start of short records in both the
scheduler and the data stage. A second functional ECO on release 1.2's
database would have had to carry all of them as patches and copy each changed
cone into the routed design. ECO 1 alone, two reset bits, already moved ABC's
mapping of the flat block, so that its resynthesised netlist and the routed
one built a GHASH bit two ways and the equiv check left it undecided (record
r17). Five repairs in four modules can be expected to move the mapping
further, so that taking over the changed cones would go well beyond a
functional ECO's targets of 20 cells added and 20 removed, and the equiv
check would again compare a new synthesis with an old layout. A new run of
the flow keeps one synthesis for both, puts ECO 1's value in the RTL, and
needs no ECO configuration. It was chosen for these reasons.

The repairs
===========

==================================  ==============================================================
Fault                               Repair
==================================  ==============================================================
1. Access across a core reset       ``u_core_reset_reg`` takes ``rst_core_n`` into the clk_reg
                                    domain. The register side completes no access while it is
                                    asserted and keeps the request up, and the core carries the
                                    access out again after the live clear.
2. L = 11 or 16 stops the block     The scheduler and the data stage both take P as 0 for an L of
                                    16 or less, so they agree on the blocks of every L.
3. DESC_TIMEOUT lowered in a wait   The wait ends on ``wait_count >= timeout``, where the count
                                    could pass the limit and wrap.
4. Replay counted as finished       The finished count counts only in a sent segment.
5. Stale acknowledge                Both resets clear ``u_ack_sync``, and the register side waits
                                    two clk_reg edges for it to refill before it launches a
                                    request.
==================================  ==============================================================

Each fault has a test in the top-level bench (``tb/README.rst``), written from
the interface specification, that fails on commit 5a584e8 (the released RTL
with ECO 1 folded in) and passes on the repaired RTL:

======  =============  ======================================================================
Fault   Run            Failure on 5a584e8
======  =============  ======================================================================
1       resets         reg_ack rose inside the core reset or the live clear at 21, 20, 20
                       and 15 of 28 reset times for a DESC_TIMEOUT write, a DESC_TIMEOUT
                       read, a SEG_DROPPED read and a live read command; the reads returned
                       the value from before the reset and the write was lost
2       short_records  no beat on s_axis or m_axis for 8,096 core cycles after the segment of
                       the connection with L = 16 or 11, from a restart or a normal descriptor
3       resync         no time-out resync 2,009 cycles after the segment's last beat; it came
                       at 65,547
4       resync         LIVE_STATUS finished records 1, expected 0
5       resets         reg_ack rose 26.7 ns after the register reset with clk_core stopped,
                       and DESC_TIMEOUT read 100 after the write of 200
======  =============  ======================================================================


On the repaired RTL the time-out resync of fault 3 came 1,018 cycles after
the last beat, SEG_DROPPED read 0 and DESC_TIMEOUT 200, and every point of the
reset sweeps was clean. The register unit test gained a core reset swept in
0.25 ns steps over the acknowledge of a write and the register reset with
clk_core stopped. It fails on the old RTL with 89 failed checks, and all 2,445
checks of its three seeds pass on the new one. The bench's own every-edge
check had allowed reg_ack to rise up to 12 ns after the fall of
``rst_core_n``; it now allows no rise after the fall until the live clear has
ended.

One weakness stays. The register side decides completion in one flop,
``ack_level``, from the asynchronously asserted core reset. When
``rst_core_n`` falls within a setup window of a clk_reg edge, that flop can go
metastable and resolves to one of the two outcomes that the interface
specification allows, since the request falls only on the next edge. No check
of this project or of the sign-off command judges reset-domain crossings.

F6: the flow
============

A fresh clone of commit d08e8d7, with ``build/`` linked to an empty folder,
ran ``make flow-final`` (synthesis on 4 threads, every later stage on 8) from
01:44 to 04:39, beside other work. Synthesis gave 84,257 standard cells and the twelve SRAMs (F4: 84,461 cells).
The scan stage swapped 12,573 flops and kept the 10 synchronizer flops.

===  ==============  ======  ======  =======  ========  ===  ========  ======
Run  Stage           WNS ps  TNS ps  Hold ps  Overflow  DRC  Cell um2  Cells
===  ==============  ======  ======  =======  ========  ===  ========  ======
R11  placement       +9.0    0       +9.7     0.10      n/a  12,057    83,628
T9   clock tree      +1.7    0       +11.9    n/a       n/a  12,938    91,940
G11  global route    -40.3   -531.3  +5.7     0         n/a  12,961    92,179
D11  detailed route  -42.6   -456.8  -1.6     0         0    12,961    92,179
E10  ECO, round 1    +10.2   0       -5.5     0         0    12,968    92,248
F6   final, ECO E10  +10.2   0       +2.3     0         0    12,968    92,250
===  ==============  ======  ======  =======  ========  ===  ========  ======

The figures are the flow's own, at its slow and fast corners, read from the
stage logs. Against release 1.1's F4 run (record r13), the placement had
10.5 ps less setup slack (+9.0 against +19.5), the tree stage 15.2 ps more
(+1.7 against -13.5), and global and detailed route about 45 ps more. The worst
path at placement runs from ``u_aligner.fifo_read[0]`` into
``u_aligner.u_ghash.next_data[106]``, as before the repairs.

The flow's timing ECO (``flow/scripts/9_eco.tcl``) read the extracted
parasitics of D11: setup -42.6 ps (-456.8), hold -1.6 ps, 11 slew misses. Its
first round buffered four weak drivers, repaired setup and hold with 183 new or
resized cells and routed 364 nets again with every other cell locked: setup
+10.2 ps, hold -5.5 ps at FF. The second round added two hold buffers and
routed four nets: hold +2.3 ps. Each detailed route ended with 0 violations.

The clone was then fast-forwarded to commit 010f3d2, which holds F6's timing
models in ``views/`` and changes no input of any flow stage. Every stage's
input stamp matched, and ``make flow-final`` rebuilt nothing. ``make
handoff-build`` wrote the views. The LEF abstract came out byte for byte as
release 1.1's, and the three Liberty models were committed.

S8: sign-off
============

``make signoff SIGNOFF_ARGS=--record`` ran in the clone at commit 010f3d2,
pinned to cores 0 to 9, from 04:59:05 to 06:18:23. The hand-off views and the
own checks took 20 minutes, while CI ran on a clean clone of commit fe48a33
pinned to cores 8 to 14. CI ended at 05:18:45, two seconds after the sign-off
command started, and the command then ran alone with ten slots for 60
minutes. The machine's running threads peaked at 15 in the first part and 13
in the second (``build/logs/load.csv``). The command's last lines::

    PASS  equiv        6 of 6 items passed, 263 s
    PASS  gatesim      24 of 24 items passed, 2970 s
    PASS  mutants      2 of 2 items passed, 3088 s
            note: survivor 103 (control): rtl/txf_ingress.sv:204: u_ingress.main_last stuck at 1 as the condition of 'if (main_last) begin', in the logic of u_ingress.oversize
    PASS  rtl          7 of 7 items passed, 3120 s
            note: not a full proof: 130 of 39291 compare points rest on 20000 random cycles (u_aligner.u_ghash.acc[0], u_aligner.u_ghash.acc[100], u_aligner.u_ghash.acc[101] and 127 more)
    PASS  routing      6 of 6 items passed, 3565 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS markeb_txf: 29 passed; not applicable: frozen, antenna, levels, faults, record

The equiv check proved all 12,589 registers of the final netlist against
F6's own synthesis. The crossings check passed its 7 items with the third
reset synchronizer on clk_reg.

=================================  ======================  ======================
Figure                             F4 (S5)                 F6 (S8)
=================================  ======================  ======================
Setup slack at SS                  +8.0 ps                 +7.5 ps
Hold slack at FF                   +2.2 ps                 +2.3 ps
Worst data slew                    0.269 ns at SS          0.257 ns at FF
Worst register clock slew, TT      57.4 ps                 45.0 ps
Port register skew at SS           25.3 ps                 25.7 ps
Standard cells, synthesis          84,461                  84,257
Cells, placed and routed           92,446                  92,250
Cell area                          12,980.5 um2            12,968.3 um2
Wire length                        698,169 um              694,266 um
Workload power                     86.6 mW                 86.6 mW
IR drop at workload power          1.24% VDD, 1.31% VSS    1.25% VDD, 1.30% VSS
Throughput, AES-256 and AES-128    4.668 and 4.048         4.668 and 4.048
Mutants caught                     30 of 30, 19 of 20      30 of 30, 19 of 20
=================================  ======================  ======================

The setup path at SS runs from the input ``desc_valid`` into
``u_sched.desc_q_data[41]``, and the hold path at FF is a scan path from
``u_aligner.hold_hash[75]`` into ``u_aes_ring.inject_state[39]``. S8 rewrote
the rows of ``markeb_txf`` in ``runs/signoff.csv`` with F6's figures.

Own checks on F6
================

``make signoff`` ran the own checks on F6's final database four at a time,
beside the hand-off views, from 04:59 to 05:18. Each passed, and each failed
on its case as it must::

    utilization: PASS (46.7% of the core, target 46% within 3 points at the floorplan)
    utilization: PASS (50.7% of the core, target 46% within 3 points, report only)
    slvt_share: PASS (SLVT 9.4% of 92250 cells, limit 28%)
    clock_tree: PASS (clk_core at SS: insertion 294.0 ps func, 294.0 ps shift, limit 350; skew 57.0 ps func, 57.0 ps shift, limit 80)
    scan_shift: PASS (16 chains, 12573 flops, 1747 bits shifted through and matched)
    ir_map: PASS (VDD 12.30 mV 1.95%, VSS 11.70 mV 1.86%, limit 3.0% of 0.63 V (18.9 mV), at 111.09 mW)
    XCHECK PASS

==================  =========================================================================
Failing case        Result
==================  =========================================================================
clock_late_sink     clock_tree FAIL, insertion 551.8 ps and skew 292.4 ps at SS
slvt_swap           slvt_share FAIL, SLVT 100.0%
utilization_thin    utilization FAIL, 35.5% at the floorplan
scan_break_input    scan_shift FAIL, chain 14 reaches nothing after u_aligner.u_egress.spare_data[72]
scan_break_enable   scan_shift FAIL, 65 wrong bits in 16 chains
ir_thin_grid        ir_map FAIL, VDD 28.00 mV, 4.44%
desc_ready copy     reset-xcheck FAIL, desc_ready unknown
proof copies        ingress_oversize and write_back_wait each fail on their copy
bench rules         integration_rules.sh, every case fails as it must
==================  =========================================================================

The scan shift check and both of its cases now write their netlist from the
final database, ``build/flow/6_final.odb``, where they read the placed one
before. On F6's final netlist it shifted all 16 chains and their 12,573 flops
(F4's placed netlist held 12,562). The proofs (``make formal``) passed, and
the four-state reset check passed on the RTL.

The hand-off views and the check of the abstract passed, and the abstract
with holes failed it. The comparison of the models with the block found an
arc in the models for each of the block's 1,304 port checks
(``build/handoff/compare``). The setup and hold arcs match the block at every
corner, and the clock-to-output arcs are up to 1.8 ps earlier.

Not run
=======

- ``signoff run signoff/markeb_txf.toml --release`` has not run on F6.
- The clean-checkout run built the flow at commit d08e8d7 and signed off at
  commit 010f3d2 in the same folder. Every stage's input stamp matched, so
  no stage was rebuilt, but no single ``make signoff`` ran from an empty
  folder at one commit.
- ECO 1's steps (``make eco-final``, ``make eco-checks``, ``make
  eco-equiv-point``) did not run. They belong to release 1.2 and run at
  commit d267234.
- The unit tests of the register port, the aligner, the scheduler, GHASH and
  the AES ring passed on the repaired RTL in the working tree of the
  release's commits, not in the clean clone.
