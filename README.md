# Markeb-TXF

Markeb-TXF is the inline TLS 1.3 transmit framer of a 400G SmartNIC. It takes
TCP payload for 256 connections on a 128-bit AXI4-Stream, writes each record
header, encrypts the payload with AES-GCM (128-bit and 256-bit keys), writes the
16-byte tag and passes the stream on to the MAC scheduler. It is one flat block
in the ASAP7 kit at 1.0625 GHz (941 ps), with twelve SRAMs, a three-unit AES
ring, a 32-bit digit-serial GHASH multiplier and a power grid fed from bumps.

![Placed layout](runs/layout.png)

**Status: not signed off.** The RTL, the bench and the models are complete,
and the design is placed at 941 ps with the planned clock tree built. Routing,
GDS and the whole sign-off run come next. The picture shows the placed design
with its tree, SRAMs, power straps and bump pads (T3).

## Targets and results

Figures come from the runs named beside them. `runs/` has each run's record.
"Before routing" figures use placement or tree estimates, not extracted
parasitics, and the IR figures rest on estimated activity.

| Target | Bound | Measured | Run |
|---|---|---|---|
| Core clock at SS, setup | 941 ps, slack at least 0 | +18.8 ps after placement, ideal clocks | R6, placement of commit 9009906 |
| Hold at SS and FF | slack at least 0 | +9.1 ps after placement | R6 |
| Throughput, peak AES-256 workload | at most 4.7 cycles a block | 4.668 | bench test=workload, commit ebb5093 |
| Throughput, AES-128 workload | near 4.0 | 4.048 | bench test=workload128, commit ebb5093 |
| clk_core insertion at SS | at most 350 ps | 338 ps, before routing | T4 (runs/r03) |
| clk_core skew at SS | at most 80 ps | 70.5 ps, before routing | T4 (runs/r03) |
| SLVT share | at most 28% of cells | 9.5% | own check on the T3 tree |
| Starting utilization | 46%, about 1.3:1 | 46.9%, 252.72 x 194.40 um core | own check on the R5 floorplan |
| Static IR at 1.25 times peak | at most 3% a rail | 11.3% VDD, 10.7% VSS (fails) | own check on the T3 tree, estimate |
| Static IR at workload power | at most 2.4% | not run yet | |
| Bench, coverage | every run passes, 90% lines and branches | 12 of 12, 99.2% lines, 98.4% branches | `make test`, commit ebb5093 |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | `make test`, commit ebb5093 |
| Sign-off | SIGNOFF PASS | not run yet | |

## Open items

- The power grid misses the 3% IR target at 1.25 times peak power by a factor
  of about four (own check, estimated activity). The straps between the bump
  rows need to be widened or doubled.
- No whole sign-off run has been made yet, so nothing beyond the function
  checks and the early run has been judged by `signoff`.
- Hold repair after the tree adds about 7,500 buffers, most for the SRAM inputs
  and the scan paths between quadrants.
- Two cases of the second review stay open: a stalled connection can hold the
  pool entries it posted beyond its active record, and a segment cut on m_axis
  by a core reset has no tlast (see `doc/design_review.rst`, S2 and S6).
- Two pieces of logic cannot be reached from the ports, so no bench case can
  show them needed: the data stage's wait on an open write-back of the same
  connection, and the ingress oversize flag's effect on the first-beat capture
  (see `tb/README.rst`).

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
