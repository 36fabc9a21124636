# Markeb-TXF

Markeb-TXF is the inline TLS 1.3 transmit framer of a 400G SmartNIC. It takes
TCP payload for 256 connections on a 128-bit AXI4-Stream, writes each record
header, encrypts the payload with AES-GCM (128-bit and 256-bit keys), writes the
16-byte tag and passes the stream on to the MAC scheduler. It is one flat block
in the ASAP7 kit at 1.0625 GHz (941 ps), with twelve SRAMs, a three-unit AES
ring, a 32-bit digit-serial GHASH multiplier and a power grid fed from bumps.

![Routed layout](runs/layout.png)

**Status: not signed off.** The first full pass (run F1, RTL of commit
18949cd) went from synthesis to GDS, and the whole `signoff` run in both modes
at SS, TT and FF ended in SIGNOFF FAIL. Of its 28 checks 23 passed and 5
failed, each listed in `signoff/pending`: setup by 37.1 ps at SS, six pins
over the slew limit, the maximum width of M9, the comparison with the RTL and
the missing record. The RTL is frozen since commit dc14f89 (`runs/r08_rtl_freeze.rst`).
The picture shows F1 with its SRAMs, cells, bump pads and pins; the power
straps are left out of it.

## Targets and results

Figures come from the runs named beside them; `runs/` has each run's record.
F1 is the routed and extracted design of commit 18949cd, judged by the whole
sign-off run and by the project's own checks on its final database and SPEF.
The IR map at 1.25 times peak rests on estimated activity.

| Target | Bound | Measured | Run |
|---|---|---|---|
| Core clock at SS, setup | 941 ps, slack at least 0 | -37.1 ps, 28 endpoints (fails) | F1, `signoff` slack |
| Hold at SS and FF, both modes | slack at least 0 | +3.9 ps | F1, `signoff` slack |
| Slew | Liberty's and the SDC's limits | 6 pins over at SS (fails) | F1, `signoff` electrical |
| Throughput, peak AES-256 workload | at most 4.7 cycles a block | 4.668 | F1, `signoff` bench and goals |
| Throughput, AES-128 workload | near 4.0 | 4.048 | F1, `signoff` bench |
| clk_core insertion at SS | at most 350 ps | 296.7 ps | F1, own clock tree check, extracted |
| clk_core skew at SS | at most 80 ps | 60.8 ps | F1, own clock tree check, extracted |
| SLVT share | at most 28% of cells | 9.5% | F1, own check |
| Starting utilization | 46%, about 1.3:1 | 46.9% (46.2% with the frozen RTL), 252.72 x 194.40 um core | own check on the F1 floorplan |
| Die area | outline at freeze | 51,079.0 um2, 257.04 x 198.72 um | `runs/r08_rtl_freeze.rst` |
| Static IR at 1.25 times peak | at most 3% a rail | 2.27% VDD, 2.43% VSS | F1, own IR map |
| Static IR at workload power | at most 2.4% | 1.83% at 87.3 mW | F1, `signoff` ir and power |
| Routing | no marker, no open or short | 0 | F1, `signoff` routing |
| DRC | no marker beyond the stock ones | 26 markers of M9.W.5 (fails) | F1, `signoff` drc |
| LVS | every pin on its net | passes | F1, `signoff` lvs |
| Gate simulation | bench on both netlists | 24 of 24 | F1, `signoff` gatesim |
| Comparison with the RTL | proved | fails on F1 (names), passes on the frozen RTL's netlist | F1 and `runs/r08_rtl_freeze.rst` |
| Bench, coverage | every run passes, 90% lines and branches | 16 of 16 items, 99.2% lines, 98.4% branches | F1, `signoff` bench and coverage |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 | F1, `signoff` mutants |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL | F1 |

## Open items

- Setup misses by 37.1 ps at SS in F1, which was finished without the ECO
  stage. On the same routed database the ECO stage's repair reached +2 ps
  before its detailed route was stopped, so the next pass runs it in full.
- Six pins exceed the slew limit after extraction. The ECO stage now repairs
  slew on the extracted wires.
- The 16 um bump pads and the M9 straps break the deck's 2 um maximum width
  of M9. Pads and straps of 2 um fingers pass that rule, but the first such
  grid raised the IR map at 1.25 times peak to 3.5%, over its 3% limit.
- Two cases of the second review stay open: a stalled connection can hold the
  pool entries it posted beyond its active record, and a segment cut on m_axis
  by a core reset has no tlast (see `doc/design_review.rst`, S2 and S6).
- Two pieces of logic cannot be reached from the ports, so no bench case can
  show them needed: the data stage's wait on an open write-back of the same
  connection, and the ingress oversize flag's effect on the first-beat capture
  (see `tb/README.rst`). The mutant that survives is in the second.
- The sign-off run of F1 was made in a separate checkout of its commit, where
  `lock` had no locked copy to compare with; `make test` runs `lock` on main.

## What you need

| Tool | Use |
|---|---|
| `signoff` (installed command) | the project's sign-off: every check of function, logic, timing, layout and decks |
| OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) | synthesis and every physical stage |
| Yosys with the slang reader, Verilator, Icarus Verilog | synthesis, benches, unit tests, the four-state reset check |
| KLayout | GDS and the layout picture |
| rumur (Debian package) | the Murphi models, `make model`, outside CI |

## Commands

| Command | What it does |
|---|---|
| `make test` | what CI runs (`.ci/run`): lock, design, bench, coverage and mutants through `signoff`, beside synthesis, floorplan, grid, scan swap and placement, the stage check, `signoff run --early` on the placed database and the floorplan and scan check |
| `make model` | the two Murphi models and their planted faults |
| `make unit` | the unit tests under `tests/unit` |
| `make flow-place` | the flow through placement; each stage is redone when the content of its inputs changes |
| `make flow-final` | the flow to the final database, GDS, LEF, netlist, SPEF, SDCs and timing models (about two hours on eight threads) |
| `make signoff` | `flow-final`, then the whole `signoff` run and the project's own checks (clock tree, SLVT share, utilization, IR map, scan shift, four-state reset check), each with its failing case; outside CI |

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
