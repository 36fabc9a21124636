=====================================================
S7 and N1: release 1.2's equiv tool row tried again
=====================================================

Release 1.2's configuration ends in SIGNOFF OPEN on one item: the equiv check
leaves the next state of ``u_aligner.u_ghash.acc[96]`` undecided, and the item
is open on a ``tool:`` row of ``tb/pending`` (record r16). This record holds
the row's second try and a synthesis run that shows where the undecided
point's second structure comes from. Both ran on commit 40425b0, whose flow
and ECO files are those of the release 1.2 build (commit 090d20b).

S7: the equiv check alone on E9's database
==========================================

The sign-off command is still version 1.6d, as in S6; its equiv check still
gives ABC a fixed limit of 50,000 conflicts a point. ``signoff run
signoff/markeb_txf_eco1.toml --only equiv -j 10 -v`` ran alone on the build
folder of release 1.2's clean-checkout build (F5 and E9), with its own
``--out`` folder. It took 93 s and gave S6's verdict::

    OPEN  equiv        5 of 6 items passed, 89 s
            pass ports: the same port bits as the synthesised netlist
            pass outputs: 286 of 286 outputs proved equal to the synthesised netlist
            error registers: 1 of 12574 registers' next states are undecided: u_aligner.u_ghash.acc[96] [open: tool: ...]
            pass clocks: 12574 of 12574 registers' clocks and edges proved equal to the synthesised netlist
            pass resets: 12574 of 12574 registers' resets and sets proved equal to the synthesised netlist
            pass macros: 1220 of 1220 macro inputs proved equal to the synthesised netlist
    SIGNOFF PARTIAL markeb_txf_eco1 (not signed off): 0 passed; open: equiv; not run: lock, design, ...

The row therefore stays open.

N1: the ECO's synthesis on the unpatched RTL
============================================

The check proves the same register equal for release 1.1, whose
``files.synth`` is the first synthesis; the point is undecided for release 1.2
because the ECO's synthesis built the GHASH product bit another way, while
the ECO keeps the routed cone. N1 asks whether the copy or the way the ECO
calls the flow causes that, or the patch itself. In a worktree of commit
40425b0 with its own empty build folder::

    make eco-synth ECO_NAME=nopatch ECO_PATCHES=

made an unpatched copy of the sources and synthesised it through the ECO's
synthesis rule, with the release's settings (2 min 33 s on four threads).
With the source-position attributes removed (they hold the copy's path), its
netlist and F5's ``1_synth.v`` are 538,724 lines each and no line differs.
Synthesis is thus repeatable, and the copy and the ECO's rule change nothing.
The patched RTL, whose only change is the reset value of the 16-bit
DESC_TIMEOUT register (bit 10 resets to 0 and bit 12 to 1), gives 541,832
lines and 84,985 cell instances, against 84,461 for the released RTL: the
ABC mapping of the flat block moves with that small change of its input, far
from the changed register. A synthesis of the patched RTL with the release's
settings, which the ECO's configuration must take as ``files.synth``,
therefore cannot give the routed cone back, and the ECO cannot take the new
cone (462 routed nets) within its targets of 20 cells added and 20 removed.

The ECO stage's guards on E9's build
=====================================

``make eco-guards-fails``, which came after the clean-checkout build's commit
and had run on E8's build only (record r16), ran on the same build folder
as S7 and failed on both bad inputs, as it must::

    eco_window: FAIL _008727_ has changed wires at (148437, 159075), outside the window less its guard
    eco_window: failed on the shrunk window, as it must
    eco: FAIL scan_in[4] hold slack 19.0 ps against 20.5 in func
    eco_timing: failed on the worse report, as it must

What was not run
================

No whole sign-off run and no clean-checkout build ran in this record; the
figures of S5, S6, F5 and E9 stand as record r16 gives them. ``signoff run
signoff/markeb_txf_eco1.toml --release`` did not run, since it allows nothing
open.
