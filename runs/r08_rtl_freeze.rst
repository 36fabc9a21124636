==========
RTL freeze
==========

The RTL is frozen at commit dc14f89. Later RTL changes need a reason from a
report, a review or a failing test, named in their commit.

Changes that the first full pass called for
===========================================

Sign-off's comparison of the netlist with the RTL (``rtl``), run on the T5
tree database, found 2,352 of 12,082 registers whose next state differed from
the RTL. Yosys had mapped each unpacked array to a memory and back to flops,
so the flops carried names of other bits. Gate simulation of the same netlists
(``gatesim``, 24 of 24) and the proof against the synthesized netlist
(``equiv``) passed, so the fault lay in the names, not the logic.

=======================================  ==============================================
Change                                   Reason
=======================================  ==============================================
slang reads with                         keeps every unpacked array as registers under
``--no-implicit-memories``               their own names; the same check then left 8
(``flow/config.mk``)                     registers and 6 SRAM enables
ingress queue flags packed               the one-bit arrays ``queue_replay`` and
(``rtl/txf_ingress.sv``)                 ``queue_oversize`` flattened to names that
                                         collide with the RTL's element names in
                                         reverse order
three write enables now follow           ``ctl_write_record``, ``_recseq`` and
``ctl_write`` (``rtl/txf_sched.sv``)     ``_status`` were set with ``ctl_write``, never
                                         cleared and had no reset, so synthesis made
                                         them constant and their SRAM enables could
                                         not be matched
=======================================  ==============================================

With these changes the netlist of the frozen RTL passes ``rtl`` (7 of 7 items,
129 of 39,270 compare points resting on 20,000 random cycles, all in the GHASH
accumulator), ``equiv``, ``crossings`` and the bench (16 of 16 items,
``bench_cycles_per_block`` 4.668).

Outline at freeze
=================

Synthesis of the frozen RTL gives 84,473 cells and 22,722.0 um2, of which the
twelve SRAMs take 11,938.0 um2 and standard cells 10,784.0 um2. At 46%
starting utilization that asks for 49,396 um2 of core. The outline of the
earlier runs stays, since it gives 46.2%:

============  ===================  ==========
Outline       Size um              Area um2
============  ===================  ==========
Core          252.72 x 194.40      49,128.8
Die           257.04 x 198.72      51,079.0
============  ===================  ==========

The die area of 51,079.0 um2 is the goal for ``die_area_um2``. The margin of
2.16 um a side holds the pins, and the height is a multiple of 4.32 um, which
keeps the SRAM pins on track with the SRAMs flush with the core's edges.
