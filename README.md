# Markeb-TXF

Markeb-TXF is the inline TLS 1.3 transmit framer of a 400G SmartNIC. It takes
TCP payload for 256 connections on a 128-bit AXI4-Stream, writes each record
header, encrypts the payload with AES-GCM (128-bit and 256-bit keys), writes the
16-byte tag and passes the stream on to the MAC scheduler. It is one flat block
in the ASAP7 kit at 1.0625 GHz (941 ps), with twelve SRAMs, a three-unit AES
ring, a 32-bit digit-serial GHASH multiplier and a power grid fed from bumps.

![Routed layout of run F4](runs/layout.png)

**Status: release 1.1, signed off.** Release 1.1 is run F4 of the frozen RTL
(commit dc14f89) with the flow of commit e62c851. It was built in a fresh
clone with `build/` linked to an empty folder, and `make signoff
SIGNOFF_ARGS=--record` ran on commit 962bad6, which holds its views
(`runs/r13_port_skew_and_slew.rst`). The whole `signoff` run in both modes at
SS, TT and FF ended in SIGNOFF PASS, and every own check passed and failed on
its case. `signoff/pending` has no rows. The picture shows F4 with its SRAMs,
cells, bump pads and pins; the power straps are left out of it.

## Targets and results

Figures come from run F4 unless another run is named; `runs/` has each run's
record. F4 is judged by the whole sign-off run and by the project's own checks
on its final database and SPEF. The IR map at 1.25 times peak rests on
estimated activity and on the plan's SRAM powers.

| Target | Bound | Measured | Source |
|---|---|---|---|
| Core clock at SS, setup | 941 ps, slack at least 0 | +8.0 ps | `signoff` slack |
| Hold at SS and FF, both modes | slack at least 0 | +2.2 ps | `signoff` slack |
| Data slew | Liberty's and the SDC's limits | 0.269 ns at worst at SS, against 0.32 ns | `signoff` electrical |
| Clock slew | at most 60 ps | 57.4 ps at worst of 12,574 pins at TT | `signoff` clocks |
| Port register skew | at most 47.05 ps | 25.3 ps at SS, 23.4 ps at TT and FF | `signoff` clocks |
| clk_core insertion at SS | at most 350 ps | 292.1 ps | own clock tree check, extracted |
| clk_core skew at SS | at most 80 ps | 55.4 ps | own clock tree check, extracted |
| Throughput, peak AES-256 workload | at most 4.7 cycles a block | 4.668 | `signoff` bench and goals |
| Throughput, AES-128 workload | near 4.0 | 4.048 | `signoff` bench |
| Instances | about 50,000 planned | 84,461 standard cells after synthesis, 92,446 placed and routed (fillers and taps left out), and the SRAMs | synthesis report, own utilization check |
| SRAMs | twelve | twelve | floorplan |
| SLVT share | at most 28% of cells | 8.9% | own check |
| Starting utilization | 46%, about 1.3:1 | 46.7%, 252.72 x 194.40 um core (50.7% final) | own check |
| Die area | outline at freeze, 51,079 um2 | 51,079.0 um2, 257.04 x 198.72 um | `signoff` goals |
| Static IR at 1.25 times peak | at most 3% a rail | 1.97% VDD, 2.02% VSS at 110.96 mW | own IR map |
| Static IR at workload power | at most 2.4% | 1.24% VDD, 1.31% VSS at 86.6 mW | `signoff` ir and power |
| Routing | no marker, no open or short | 0 markers, no open or short | `signoff` routing |
| DRC | no class beyond a stock block's | passes on the deck's 104 sampled windows of 520; no M9.W.5 marker | `signoff` drc |
| LVS | every pin on its net | passes (metal and vias traced to the cells' pins; the kit has no LVS deck) | `signoff` lvs |
| Gate simulation | bench on both netlists | 24 of 24 runs | `signoff` gatesim |
| Comparison with the RTL | proved | passes (129 of 39,270 compare points on 20,000 random cycles) | `signoff` rtl and equiv |
| Bench, coverage | every run passes, 90% lines and branches | 16 of 16 items, 99.2% lines, 98.4% branches | `signoff` bench and coverage |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 | `signoff` mutants |
| Scan shift | every chain flushes | 16 chains, 12,562 flops | own scan shift check |
| Four-state reset | no control output unknown after reset | passes, and fails on its case | own reset check |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | `signoff` |

The plan put the block at about 50,000 instances. The first synthesis of the
whole RTL gave about 84,000 cells, and the count was corrected to that in the
plan and the limits. ROUND_UNITS is 3: with two round units an AES-256 block
takes 7 cycles, more than the 5.4 cycles a block that a sixteenth of 400 Gb/s
allows at 1.0625 GHz, and three give 4.67.

## Open items

- Two sign-off margins of F4 are small: hold at FF has 2.2 ps of slack (from
  `scan_in[4]` into a scan input), and the worst register clock slew at TT is
  57.4 ps against 60 ps, at the ingress registers beside the payload SRAM's
  clock pin.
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

## Release 1.1

`make handoff` builds the hand-off views from the final database into
`build/handoff/`, and `make signoff` runs it before the sign-off command. The
LEF abstract and the timing models are also committed in `views/`, and
sign-off holds them equal to the rebuilt ones.

| View | File in build/handoff |
|---|---|
| GDS | markeb_txf.gds |
| LEF abstract, every bump as an M9 pin | markeb_txf.lef (also views/) |
| Liberty timing models, func at SS, TT and FF | markeb_txf_SS.lib, markeb_txf_TT.lib, markeb_txf_FF.lib (also views/) |
| Netlist without fillers and taps | markeb_txf.v |
| SPEF for each corner | markeb_txf_SS.spef, markeb_txf_TT.spef, markeb_txf_FF.spef |
| SDC for each mode | markeb_txf_func.sdc, markeb_txf_shift.sdc |
| Model against block on the port paths | compare/ |

The IR map at 1.25 times peak is in `runs/ir_map_VDD.png` and
`runs/ir_map_VSS.png` (blue for no drop, red for 18.9 mV), and
`doc/integration.rst` gives the chip team the outline, pins, bumps, clocks,
resets, driver rules, timing models, power and IR share.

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
| `make flow-final` | the flow to the final database, DEF, netlist, SPEF and GDS (about two and a half hours on eight threads) |
| `make handoff` | the hand-off views from the final database, the check of the abstract and its failing case, and the comparison of the models with the block |
| `make formal` | the proofs and their failing cases |
| `make signoff` | `flow-final` and `handoff`, then the whole `signoff` run beside the project's own checks (clock tree, SLVT share, utilization, IR map, scan shift, four-state reset check, proofs, the bench's integration-rule cases), each with its failing case; outside CI |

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
