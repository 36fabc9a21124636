# Markeb-TXF

Markeb-TXF is the inline TLS 1.3 transmit framer of a 400G SmartNIC. It takes
TCP payload for 256 connections on a 128-bit AXI4-Stream, writes each record
header, encrypts the payload with AES-GCM (128-bit and 256-bit keys), writes the
16-byte tag and passes the stream on to the MAC scheduler. It is one flat block
in the ASAP7 kit at 1.0625 GHz (941 ps), with twelve SRAMs, a three-unit AES
ring, a 32-bit digit-serial GHASH multiplier and a power grid fed from bumps.

![Routed layout of run F6](runs/layout.png)

**Status: release 1.3 signed off.** Release 1.3 is run F6 of the RTL of
commit d08e8d7, built by the whole flow from synthesis. Its RTL folds in ECO
1's DESC_TIMEOUT reset of 4,096 and mends five faults found at the ports of
releases 1.1 and 1.2 (`runs/r18_release_1.3.rst`). A fresh clone with
`build/` linked to an empty folder ran `make flow-final` on commit d08e8d7,
was fast-forwarded to commit 010f3d2, which holds F6's views and changes no
input of any flow stage, and ran `make signoff SIGNOFF_ARGS=--record` there
(run S8). The whole `signoff` run in both modes at SS, TT and FF ended in
SIGNOFF PASS, and every own check passed on F6's final database and failed on
its case. The picture shows F6 with its SRAMs, cells, bump pads
and pins; the power straps are left out of it.

## Targets and results

Figures come from run F6 and its sign-off run S8; `runs/` has each run's
record. F6 is judged by the whole sign-off run and by the project's own checks
on its final database and SPEF. The IR map at 1.25 times peak rests on
estimated activity and on the plan's SRAM powers.

| Target | Bound | Measured | Source |
|---|---|---|---|
| Core clock at SS, setup | 941 ps, slack at least 0 | +7.5 ps | `signoff` slack |
| Hold at SS and FF, both modes | slack at least 0 | +2.3 ps | `signoff` slack |
| Data slew | Liberty's and the SDC's limits | 0.257 ns at worst at FF, against 0.32 ns | `signoff` electrical |
| Clock slew | at most 60 ps | 45.0 ps at worst of 12,589 pins at TT | `signoff` clocks |
| Port register skew | at most 47.05 ps | 25.7 ps at SS, 23.2 ps at TT, 22.8 ps at FF | `signoff` clocks |
| clk_core insertion at SS | at most 350 ps | 294.0 ps | own clock tree check, extracted |
| clk_core skew at SS | at most 80 ps | 57.0 ps | own clock tree check, extracted |
| Throughput, peak AES-256 workload | at most 4.7 cycles a block | 4.668 | `signoff` bench and goals |
| Throughput, AES-128 workload | at most 4.05 cycles a block | 4.048 | `signoff` bench |
| Instances | about 50,000 planned | 84,257 standard cells after synthesis, 92,250 placed and routed (fillers and taps left out), and the SRAMs | `signoff` size and placement |
| SRAMs | twelve | twelve | floorplan |
| SLVT share | at most 28% of cells | 9.4% | own check |
| Starting utilization | 46%, about 1.3:1 | 46.7%, 252.72 x 194.40 um core (50.7% final) | own check |
| Die area | outline at freeze, 51,079 um2 | 51,079.0 um2, 257.04 x 198.72 um | `signoff` goals |
| Static IR at 1.25 times peak | at most 3% a rail | 1.95% VDD, 1.86% VSS at 111.09 mW | own IR map |
| Static IR at workload power | at most 2.4% | 1.25% VDD, 1.30% VSS at 86.6 mW | `signoff` ir and power |
| Routing | no marker, no open or short | 0 markers, no open or short | `signoff` routing |
| DRC | no class beyond a stock block's | passes on the deck's 104 sampled windows of 520; no M9.W.5 marker | `signoff` drc |
| LVS | every pin on its net | passes (metal and vias traced to the cells' pins; the kit has no LVS deck) | `signoff` lvs |
| Gate simulation | bench on both netlists | 24 of 24 runs | `signoff` gatesim |
| Comparison with the RTL | proved | passes (130 of 39,291 compare points on 20,000 random cycles); all 12,589 registers proved against the synthesis | `signoff` rtl and equiv |
| Bench, coverage | every run passes, 90% lines and branches | 16 of 16 items, 99.2% lines, 98.4% branches | `signoff` bench and coverage |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 | `signoff` mutants |
| Scan shift | every chain flushes | 16 chains, 12,573 flops of the final netlist | own scan shift check |
| Four-state reset | no control output unknown after reset | passes, and fails on its case | own reset check |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | `signoff` |

The plan put the block at about 50,000 instances. The first synthesis of the
whole RTL gave about 84,000 cells, and the count was corrected to that in the
plan and the limits. ROUND_UNITS is 3: with two round units an AES-256 block
takes 7 cycles, more than the 5.4 cycles a block that a sixteenth of 400 Gb/s
allows at 1.0625 GHz, and three give 4.67.

## Open items

- Two sign-off margins of F6 are small: setup at SS has 7.5 ps of slack
  (from the input `desc_valid` into `u_sched.desc_q_data[41]`), and hold at
  FF 2.3 ps (a scan path from `u_aligner.hold_hash[75]` into
  `u_aes_ring.inject_state[39]`).
- The register side decides whether an access completes in one flop,
  `ack_level`, from the core reset as the clk_reg domain sees it at once. A
  fall of `rst_core_n` within that flop's setup window can leave it
  metastable, and it then resolves to one of the two outcomes that the
  interface specification allows. Neither the sign-off command nor an own
  check judges reset-domain crossings (`runs/r18_release_1.3.rst`).
- The bench reads SEG_DROPPED and RESYNC_COUNT back from the block after its
  case of a descriptor with L = 16 or 11, since the records of that
  connection are undefined, so a wrong count there would not be caught. The
  bench's model still gives the outcome of a lost first segment after a core
  reset as a park with a resync, which only its `+skip_flush` option reaches.
- The data stage's wait on an open write-back of the same connection cannot
  be shown needed by any bench run, and a proof on the aligner alone shows a
  case that needs it (a segment aborted before its first piece), which the
  scheduler never makes. No proof covers the scheduler and the aligner
  together (`tb/README.rst`).
- The ingress oversize flag is proved redundant (`tests/formal`,
  ingress_oversize), so the surviving control mutant, which never sets it
  (`rtl/txf_ingress.sv`, `main_last` stuck at 1 in the logic of
  `u_ingress.oversize`), is equivalent to the RTL at the ports.
- The sign-off command's lef check serves drawn cells only and cannot judge a
  block's abstract on this kit. The project's own check of the abstract
  against the GDS and the timing models (`make handoff`) stands in, with its
  failing case.
- The power grid's bump nets form a checkerboard, where the architecture's
  first plan put the rails on alternate rows (`doc/design_review.rst`, P1).
- The sign-off command's rtl check pairs registers that synthesis merged by a
  search with a fixed 30-minute wall-clock budget, which also counts the time
  its ABC calls wait for the command's core slots. `make signoff` runs the
  command alone with ten slots. In S8 the check ended 52 minutes into the
  command's run. The margin depends on the command's own scheduling, which no
  setting of the project reaches (`runs/r14_repeatable_signoff.rst`).
- Release 1.2's configuration, `signoff/markeb_txf_eco1.toml`, stays open on
  its `tool:` row of `tb/pending`: its equiv check leaves the next state of
  `u_aligner.u_ghash.acc[96]` undecided at the command's fixed 50,000
  conflicts a point, and the own check `make eco-equiv-point` proves it at
  commit d267234 (`runs/r17_equiv_tool_row.rst`). Release 1.3's
  configuration compares F6 with its own synthesis, and its equiv check
  passed.

## Releases

| Release | Content | Layout | Commit of its `make signoff` run | Record | Verdict |
|---|---|---|---|---|---|
| 1.1 | the frozen RTL of commit dc14f89 | F4, flow of commit e62c851 | 962bad6 | `runs/r13_port_skew_and_slew.rst`, `runs/r14_repeatable_signoff.rst` | SIGNOFF PASS, and `--release` passed (run R1) |
| 1.2 | release 1.1 with functional ECO 1, DESC_TIMEOUT resetting to 4,096 | E9 on F5, a rebuild of F4 | 090d20b | `runs/r15_eco1_desc_timeout.rst` to `runs/r17_equiv_tool_row.rst` | SIGNOFF OPEN, equiv on a `tool:` row of `tb/pending` |
| 1.3 | the RTL of commit d08e8d7: ECO 1's reset value and five repairs | F6 | 010f3d2 | `runs/r18_release_1.3.rst` | SIGNOFF PASS |

Release 1.3 no longer needs ECO 1's files, which stay in the tree outside the
build and CI: its patches in `eco/`, `mk/eco.mk`, `flow/scripts/eco1*.tcl`,
`scripts/eco_*` and `scripts/equiv_point.py`, the cases
`tests/cases/eco1_timeout_on_released.sh` and `tests/cases/equiv_point_flip.py`,
`signoff/markeb_txf_eco1.toml` with its row of `tb/pending`, and
`views/eco1/`. They run at commit d267234, the last commit of release 1.2,
where `make signoff` builds and signs off releases 1.1 and 1.2 as it did in
runs S5 and S6, and `make eco-final`, `make eco-checks` and `make
eco-equiv-point` run the ECO's own steps.

## Hand-off views

`make handoff` builds the hand-off views from the final database into
`build/handoff/`, and `make signoff` runs it beside the own checks. The LEF
abstract and the timing models are also committed in `views/`, and sign-off
holds them equal to the rebuilt ones.

| View | File in build/handoff |
|---|---|
| GDS | markeb_txf.gds |
| LEF abstract, every bump as an M9 pin | markeb_txf.lef (also views/) |
| Liberty timing models, func at SS, TT and FF | markeb_txf_SS.lib, markeb_txf_TT.lib, markeb_txf_FF.lib (also views/) |
| Netlist without fillers and taps | markeb_txf.v |
| SPEF for each corner | markeb_txf_SS.spef, markeb_txf_TT.spef, markeb_txf_FF.spef |
| SDC for each mode | markeb_txf_func.sdc, markeb_txf_shift.sdc |
| Model against block on the port paths | compare/ |

F6's abstract is byte for byte release 1.1's. The IR map at 1.25 times peak is
in `runs/ir_map_VDD.png` and `runs/ir_map_VSS.png` (blue for no drop, red for
18.9 mV), and `doc/integration.rst` gives the chip team the outline, pins,
bumps, clocks, resets, driver rules, timing models, power and IR share.

## Sign-off from a clean checkout

Link `build/` to an empty folder with about 30 GB free, then run `make
signoff`. It runs these steps:

1. The flow to GDS, synthesis on 4 threads and every later stage on 8: 2 hours
   55 minutes in run F6, beside other work.
2. The hand-off views (3 threads a session) beside the own checks, four at a
   time: 20 minutes in run S8.
3. The sign-off command alone with ten core slots (`signoff run -j 10`) on
   `signoff/markeb_txf.toml`: 60 minutes in run S8.

`make signoff` fails if any step fails. Sub-makes that run side by side take
the final products of the flow as they are (`make -o`), so that no two of
them rewrite the same stage stamp. Nothing else of the project's runs beside
the command, since its rtl check pairs the registers that synthesis merged by
a search with a fixed 30-minute wall-clock budget, and that budget also counts
the time its tool runs wait for a slot. In an older order, with the own checks
beside the command, one clean-checkout run failed that check
(`runs/r14_repeatable_signoff.rst`).

Every own check reads the final database, with its SPEF where it needs
parasitics, except these: the utilization target is judged on the floorplan
database (`build/flow/2_floorplan.odb`) and reported on the final one, and the
checks that CI runs (the stage check, `signoff run --early` and the floorplan
and scan check) read the placed database. The four-state reset check
simulates the RTL.

| Run | Commit | Slots | Views and own checks | Command | Peak running threads | Verdict |
|---|---|---|---|---|---|---|
| S1 | f5c5a65 | 6 | 15 min | 70 min | 13, then 11 | SIGNOFF PASS |
| S2 | 6d92f92 | 10 | 16 min | 54 min | 10, then 12 | SIGNOFF PASS |
| S3 | a13c71b | 10 | 16 min | 52 min | 12, then 12 | SIGNOFF PASS |
| S5 | 090d20b | 10 | 23 min, beside ECO 1's stage | 46 min | 13, then 13 | SIGNOFF PASS |
| S6 | 090d20b | 10 | 25 min, ECO 1's | 50 min | 12, then 11 | SIGNOFF OPEN: equiv on its tool row |
| S8 | 010f3d2 | 10 | 20 min | 60 min | 15, then 13 | SIGNOFF PASS |

S1 to S6 are the sign-off runs of releases 1.1 and 1.2 (records r13, r14 and
r16). S8 ran `make signoff` pinned to cores 0 to 9. CI ran
pinned to cores 8 to 14 beside its views and own checks and ended as the
command started, so the command ran alone. `signoff run --release` has not run
on F6.

## Where CI's time goes

CI (`.ci/run`, `make test THREADS=8`) runs two branches side by side. On a
clean clone of commit fe48a33, with an empty HOME and pinned to seven of the
fifteen cores beside the own checks of run S8, it passed in 32 minutes. The
layout branch set the time: synthesis 3.5 minutes, floorplan, grid, taps and
scan swap 2.5 minutes, placement 20.5 minutes, then the stage check,
`signoff run --early` and the floorplan check with their failing cases, side
by side, 5 minutes. The function branch ended 26 s before it: one `signoff`
run of lock, design, bench (14 minutes), coverage (17) and mutants (31), side
by side, then the proofs in under a minute. It passed again in 30 minutes on a
clean clone of commit 94756ac, which holds release 1.3's views, pictures and
records, with nothing else running.

## What you need

| Tool | Use |
|---|---|
| `signoff` (installed command) | the project's sign-off: every check of function, logic, timing, layout and decks |
| OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) | synthesis and every physical stage |
| Yosys with the slang reader, Verilator, Icarus Verilog | synthesis, benches, unit tests, the four-state reset check |
| SymbiYosys with yices-smt2 and z3 (Debian package) | the proofs, `make formal` |
| KLayout and its Python module | GDS, the layout picture and the check of the abstract |
| rumur (Debian package) | the Murphi models, `make model`, outside CI |

## Commands

| Command | What it does |
|---|---|
| `make test` | what CI runs (`.ci/run`): lock, design, bench, coverage and mutants through `signoff` and the proofs, beside synthesis, floorplan, grid, scan swap and placement, the stage check, `signoff run --early` on the placed database and the floorplan and scan check |
| `make model` | the two Murphi models and their planted faults |
| `make unit` | the unit tests under `tests/unit` |
| `make flow-place` | the flow through placement; each stage is redone when the content of its inputs changes |
| `make flow-final` | the flow to the final database, DEF, netlist, SPEF and GDS (2 hours 55 minutes on eight threads in run F6) |
| `make flow-image` | the layout picture of the final database |
| `make handoff` | the hand-off views of the final database in `build/handoff`, with the check of the abstract and its failing case, and the comparison of the models with the block |
| `make handoff-views` | copies the abstract and the timing models into `views/` for committing |
| `make checks` and `make checks-fails` | the own checks on the final database (clock tree, SLVT share, utilization, IR map, scan shift) and their failing cases |
| `make formal` | the proofs and their failing cases |
| `make signoff` | the flow, then the hand-off views beside the own checks, then the whole `signoff` run alone; fails if any of them fails; outside CI |

The four-state reset check (`make reset-xcheck`) runs the top in Icarus through
each reset at its minimum length and fails when a control output is unknown on
any clock edge after the first release. Its failing case
(`make reset-xcheck-fails`) runs the same check on a copy of the scheduler in
which `desc_ready` has lost its reset value. It passes only when the check
fails and names `desc_ready` as unknown. In that copy `desc_ready` is unknown
only for a few cycles after the first release, while the port reset is
released and the logic reset is still asserted (seven samples).

Build outputs go to `build/`. Make it a link to a folder with room to spare
before you start, for example under `/var/cache`.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking and power plans
- `doc/interface.rst`: ports and registers, fully enough to verify from
- `doc/design_review.rst`: the review findings and the test or run that covers each
- `runs/`: the table of runs and a record of each run that decided something
- `tb/README.rst`, `model/README.rst`, `model/murphi/README.rst`: the bench and the models
