# Markeb-TXF

Markeb-TXF is the inline TLS 1.3 transmit framer of a 400G SmartNIC. It takes
TCP payload for 256 connections on a 128-bit AXI4-Stream, writes each record
header, encrypts the payload with AES-GCM (128-bit and 256-bit keys), writes the
16-byte tag and passes the stream on to the MAC scheduler. It is one flat block
in the ASAP7 kit at 1.0625 GHz (941 ps), with twelve SRAMs, a three-unit AES
ring, a 32-bit digit-serial GHASH multiplier and a power grid fed from bumps.

![Routed layout of F2](runs/layout.png)

**Status: not signed off.** The RTL is frozen since commit dc14f89
(`runs/r08_rtl_freeze.rst`). Run F2 took the frozen RTL from synthesis through
the ECO stage to GDS, and the whole `signoff` run in both modes at SS, TT and
FF ended in SIGNOFF FAIL. Four checks miss, each in `signoff/pending`: setup
by 6.3 ps at SS, two pins over the slew limit, clock slew at 53 pins, and the
maximum width of M9. `rtl` and `record` failed in that run only on rows of the
pending list that F2 no longer needed; both rows are removed. Two
of the project's own checks also fail on F2, clock skew by 0.8 ps and the IR
map at 1.25 times peak by 0.18 points. The first full pass, F1, is recorded in
`runs/r07_first_full_pass.rst`. The picture shows F2 with its SRAMs, cells,
bump pads and pins; the power straps are left out of it.

## Targets and results

Figures come from the runs named beside them; `runs/` has each run's record.
F2 is the routed and extracted design of the frozen RTL (flow of commit
396d165), judged by the whole sign-off run and by the project's own checks on
its final database and SPEF. The IR map at 1.25 times peak rests on estimated
activity.

| Target | Bound | Measured | Run |
|---|---|---|---|
| Core clock at SS, setup | 941 ps, slack at least 0 | -6.3 ps, 10 endpoints (fails) | F2, `signoff` slack |
| Hold at SS and FF, both modes | slack at least 0 | +7.1 ps | F2, `signoff` slack |
| Slew | Liberty's and the SDC's limits | 2 pins over at SS (fails) | F2, `signoff` electrical |
| Throughput, peak AES-256 workload | at most 4.7 cycles a block | 4.668 | F2, `signoff` bench and goals |
| Throughput, AES-128 workload | near 4.0 | 4.048 | F2, `signoff` bench |
| clk_core insertion at SS | at most 350 ps | 316.0 ps | F2, own clock tree check, extracted |
| clk_core skew at SS | at most 80 ps | 80.8 ps (fails) | F2, own clock tree check, extracted |
| SLVT share | at most 28% of cells | 8.8% | F2, own check |
| Starting utilization | 46%, about 1.3:1 | 46.7%, 252.72 x 194.40 um core | own check on the F2 floorplan |
| Die area | outline at freeze | 51,079.0 um2, 257.04 x 198.72 um | `runs/r08_rtl_freeze.rst` |
| Static IR at 1.25 times peak | at most 3% a rail | 3.08% VDD (fails), 2.52% VSS | F2, own IR map |
| Clock slew | at most 60 ps | 140.6 ps at 53 pins at TT (fails) | F2, `signoff` clocks |
| Static IR at workload power | at most 2.4% | 2.22% VDD, 1.81% VSS at 86.9 mW | F2, `signoff` ir and power |
| Routing | no marker, no open or short | 0 | F2, `signoff` routing |
| DRC | no marker beyond the stock ones | 25 markers of M9.W.5 (fails) | F2, `signoff` drc |
| LVS | every pin on its net | passes | F2, `signoff` lvs |
| Gate simulation | bench on both netlists | 24 of 24 | F2, `signoff` gatesim |
| Comparison with the RTL | proved | passes | F2, `signoff` rtl and equiv |
| Bench, coverage | every run passes, 90% lines and branches | 16 of 16 items, 99.2% lines, 98.4% branches | F2, `signoff` bench and coverage |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 | F2, `signoff` mutants |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL | F2 |

## Open items

- Setup misses by 6.3 ps at SS on 10 endpoints after one ECO round. The round
  met setup at its own estimate, and the full re-route that follows it lost
  the margin. A second round, or some setup margin in the first, comes next.
- Two pins exceed the slew limit on the wires that the ECO stage re-routed,
  and 53 clock pins in one branch of the aligner exceed the 60 ps clock slew
  at TT (140.6 ps), which F1 met (48.3 ps).
- The 16 um bump pads and the M9 straps break the deck's 2 um maximum width
  of M9. Grids of 2 um fingers meet that rule, but their IR map at 1.25 times
  peak reached 3.3% on the trial database (`runs/r06_power_grid.rst`, P8).
- The IR map at 1.25 times peak gives 3.08% on VDD in F2, at cells in the first
  row north of the payload buffer and key SRAMs. F1, with another placement,
  gave 2.27%.
- F2's clock tree has 80.8 ps of skew at SS, 0.8 ps over the limit, where F1's
  had 60.8 ps.
- The ECO stage takes up and routes every signal wire, about an hour, because
  the detailed router of this OpenROAD failed with the old wires in place.
- Two pieces of logic cannot be reached from the ports, so no bench case can
  show them needed: the data stage's wait on an open write-back of the same
  connection, and the ingress oversize flag's effect on the first-beat capture
  (see `tb/README.rst`). The mutant that survives is in the second.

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
