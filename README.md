# Markeb-TXF

Markeb-TXF is the inline TLS 1.3 transmit framer of a 400G SmartNIC. It takes
TCP payload for 256 connections on a 128-bit AXI4-Stream, writes each record
header, encrypts the payload with AES-GCM (128-bit and 256-bit keys), writes the
16-byte tag and passes the stream on to the MAC scheduler. It is one flat block
in the ASAP7 kit at 1.0625 GHz (941 ps), with twelve SRAMs, a three-unit AES
ring, a 32-bit digit-serial GHASH multiplier and a power grid fed from bumps.

![Routed layout of run F4](runs/layout.png)

**Status: release 1.1 signed off; release 1.2 built, with one item open on
a tool row.** Release 1.1 is run F4 of the frozen RTL (commit dc14f89) with the
flow of commit e62c851. It was built in a fresh clone with `build/` linked to
an empty folder, and `make signoff SIGNOFF_ARGS=--record` ran on commit
962bad6, which holds its views (`runs/r13_port_skew_and_slew.rst`). The whole
`signoff` run in both modes at SS, TT and FF ended in SIGNOFF PASS, every own
check passed and failed on its case, and `signoff run --release` passed (run
R1). Release 1.2 is release 1.1 with functional ECO 1 (DESC_TIMEOUT resets to
4,096). A fresh clone of commit 090d20b with `build/` linked to an empty
folder ran `make signoff SIGNOFF_ARGS=--record` once
(`runs/r16_release_1.2.rst`): it rebuilt release 1.1 byte for byte as F4 (run
F5), whose sign-off run S5 ended in SIGNOFF PASS with every F4 figure, and it
built the ECO byte for byte as run E8 (run E9), whose sign-off run S6 ended in
SIGNOFF OPEN. Every check of S6 passed but equiv, which is open on a `tool:`
row of `tb/pending` (see Open items); its own stand-in proved the open
register. The equiv check alone, run again with the same command version on
the same build (run S7, `runs/r17_equiv_tool_row.rst`), left the same point
undecided. Every own check passed on both databases and failed on its case.
`signoff run signoff/markeb_txf_eco1.toml --release` has not run, since it
allows nothing open. The picture shows F4
with its SRAMs, cells, bump pads and pins; the power straps are left out of it.

## Targets and results

Figures come from run F4 unless another run is named; `runs/` has each run's
record. Run F5 of release 1.2's clean-checkout build gave every figure of
this table again (S5 wrote the same `runs/signoff.csv` rows). F4 is judged by the whole sign-off run and by the project's own checks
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
| Throughput, AES-128 workload | at most 4.05 cycles a block | 4.048 | `signoff` bench |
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
- The sign-off command's rtl check pairs registers that synthesis merged by a
  search with a fixed 30-minute wall-clock budget, which also counts the time
  its ABC calls wait for the command's core slots. `make signoff` now runs the
  command alone with ten slots, and the search's first pass took 10.7, 20.8
  and 27.0 minutes in runs S2, S3 and R1 (23.0 in S1, on six slots). The
  first ABC call of R1 waited 23 minutes for a slot, so the margin depends on
  the command's own scheduling, which no setting of the project reaches
  (`runs/r14_repeatable_signoff.rst`).
- Release 1.2's equiv check is open on a `tool:` row of `tb/pending`. The
  check gives ABC a fixed 50,000 conflicts a point, which patience does not
  raise, and leaves the next state of `u_aligner.u_ghash.acc[96]` undecided:
  the second synthesis built that GHASH product bit another way, and the ECO
  keeps the routed one. The own check `make eco-equiv-point`
  (`scripts/equiv_point.py`) stands in: it proves that register's next-state
  cone in the resynthesised netlist equal to the one in the ECO's final
  netlist with ABC's `cec`, and every register that the command's last run
  left undecided, and it fails on a netlist with one XOR of the cone made an
  XNOR (`make eco-equiv-point-fails`). Because of the open row the ECO's
  configuration ends in SIGNOFF OPEN, not SIGNOFF PASS, and its `--release`
  run, which allows nothing open, has not run. Run N1 of
  `runs/r17_equiv_tool_row.rst` showed that synthesis repeats line for line
  through the ECO's rule on the unpatched RTL, so that the second structure
  comes from the patch's two reset bits moving ABC's mapping of the flat
  block; a synthesis of the patched RTL with the release's settings cannot
  give the routed cone back. Run S7 tried the row again on command version
  1.6d, with the same result.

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

## Sign-off from a clean checkout

Link `build/` to an empty folder with about 30 GB free, then run `make
signoff`. It builds and signs off release 1.1 and release 1.2 in turn:

1. Release 1.1's flow to GDS (synthesis on 4 threads, every later stage on 8)
   beside the ECO's synthesis of the patched copy: 3 hours 30 minutes in the
   release 1.2 build, part of it beside other work.
2. Release 1.1's hand-off views (3 threads a session) and own checks, three at
   a time, beside the ECO's stage on release 1.1's final database (4 threads):
   23 minutes.
3. The ECO's hand-off views and own checks, side by side: 25 minutes.
4. The sign-off command alone with ten core slots (`signoff run -j 10`), on
   `signoff/markeb_txf.toml` and then on `signoff/markeb_txf_eco1.toml`: 46
   and 50 minutes.
5. `make eco-equiv-point`, the stand-in for the ECO's open equiv item: under
   a minute.

In all, 5 hours 56 minutes from an empty `build/` (run S5 and S6's build,
08:26:36 to 14:22).

`make signoff` fails if any step fails. Sub-makes that run side by side take
the final products of the flow as they are (`make -o`), so that no two of
them rewrite the same stage stamp. Nothing else of the project's runs beside
the command, since its rtl check pairs the registers that synthesis merged by
a search with a fixed 30-minute wall-clock budget, and that budget also counts
the time its tool runs wait for a slot. In the old order, with the own checks
beside the command, one clean-checkout run failed that check
(`runs/r14_repeatable_signoff.rst`).

S5 and S6 are the sign-off runs of release 1.2's clean-checkout build, which
rebuilt F4 first (`runs/r16_release_1.2.rst`). Before them, the sign-off step
(`make signoff` on F4's database from the fresh-clone build, in a build folder
that held nothing else) ran three times. Each run ended
in SIGNOFF PASS with every F4 figure in the table above, and every own check
passed and failed on its case.

| Run | Commit | Slots | Views and own checks | Command | Peak running threads | Verdict |
|---|---|---|---|---|---|---|
| S1 | f5c5a65 | 6 | 15 min | 70 min | 13, then 11 | SIGNOFF PASS |
| S2 | 6d92f92 | 10 | 16 min | 54 min | 10, then 12 | SIGNOFF PASS |
| S3 | a13c71b | 10 | 16 min | 52 min | 12, then 12 | SIGNOFF PASS |
| S5 | 090d20b | 10 | 23 min, beside the ECO's stage | 46 min | 13, then 13 | SIGNOFF PASS |
| S6 | 090d20b | 10 | 25 min, the ECO's | 50 min | 12, then 11 | SIGNOFF OPEN: equiv on its tool row |

S2 and S3 ran `make signoff` as committed (S3's commit changes only ECO
files), each pinned to ten of the fifteen cores while other work used the rest.
`signoff run signoff/markeb_txf.toml --release -j 10`, the first release
run of this block, then ran once on S3's build, alone and pinned the same way.
It took 59 minutes and ended in SIGNOFF PASS with the same figures (run R1).

## Release 1.2

Release 1.2 is release 1.1 with one functional ECO: DESC_TIMEOUT resets to
4,096 core cycles instead of 1,024 (`doc/interface.rst`, Register map). The
RTL and the locked testbench stay as released. The change comes as patches in
`eco/` (RTL, bench, reference model and register unit test), which
`scripts/eco_source.sh` applies to a copy in `build/eco1/src`. `make
eco-final` synthesizes the copy with release 1.1's settings, finds the
registers whose next state changed by simulating both netlists and proving each
cut, copies only the new logic into F4's final database, routes the changed
nets in a window with every other cell locked, and writes the ECO's database,
netlist, SPEF and GDS under `build/eco1/flow` (`runs/r15_eco1_desc_timeout.rst`).
The ECO has its own configuration, `signoff/markeb_txf_eco1.toml`, which
includes the same locked limits, takes the patched copy as its design and
the resynthesised netlist as `files.synth`, holds the ECO to F4's database in
a `[frozen]` table and sets the ECO's targets as goals. `make signoff` builds
and signs off both releases (see Sign-off from a clean checkout).

| ECO target | Bound | Runs E8 and E9 | Source |
|---|---|---|---|
| cells_moved | at most 0 | 0 | `signoff` frozen |
| cells_added | at most 20 | 5 | `signoff` frozen |
| cells_removed | at most 20 | 5 | `signoff` frozen |
| cells_resized | none set | 0 | `signoff` frozen |
| nets_rerouted | at most 200 | 16 | `signoff` frozen |
| Setup at SS, hold at FF | slack at least 0 | +8.0 ps, +2.2 ps, as 1.1 | `signoff` slack |
| desc_valid into the descriptor queue, setup at SS | slack at least 0 | +78.7 ps before and after | `make eco-final` timing |
| scan_in[4] hold at FF | no less than before | +20.5 ps func, +7.1 ps shift, before and after | `make eco-final` timing |
| Scan shift | every chain flushes | 16 chains, 12,562 flops | own scan shift check |

E9, the ECO in release 1.2's clean-checkout build, came out byte for byte as
E8. Its sign-off run S6 (`signoff run signoff/markeb_txf_eco1.toml -j 10`
alone, 50 minutes) ended in SIGNOFF OPEN: every check passed but equiv,
which is open on a `tool:` row (see Open items), and `make eco-equiv-point`
then proved the open register. S6 wrote the ECO's row of `runs/signoff.csv`.
Every own check passed on E9's database and failed on its case: clock tree
(292.1 ps insertion, 55.4 ps skew at SS), SLVT share 8.9%, utilization 46.7%
at the floorplan, IR map at 1.25 times peak 1.97% VDD and 2.02% VSS, scan
shift through all 16 chains, and the four-state reset check on the patched
copy. The first whole run of the ECO's configuration, S4 on E8's database,
had the same results (`runs/r16_release_1.2.rst`).

Release 1.2's figures come from commit 090d20b. Its `--release` run, which
allows nothing open, has not run while the equiv row is open.

| View | Release 1.1 | Release 1.2 |
|---|---|---|
| GDS | build/handoff/markeb_txf.gds | build/eco1/handoff/markeb_txf.gds |
| LEF abstract | build/handoff/markeb_txf.lef, views/markeb_txf.lef | build/eco1/handoff/markeb_txf.lef, equal to 1.1's byte for byte |
| Liberty, func at SS, TT, FF | build/handoff/markeb_txf_{SS,TT,FF}.lib, views/ | build/eco1/handoff/markeb_txf_{SS,TT,FF}.lib, views/eco1/ (within 0.054% of 1.1's) |
| Netlist without fillers and taps | build/handoff/markeb_txf.v | build/eco1/handoff/markeb_txf.v |
| SPEF for each corner | build/handoff/markeb_txf_{SS,TT,FF}.spef | build/eco1/handoff/markeb_txf_{SS,TT,FF}.spef |
| SDC for each mode | build/handoff/markeb_txf_{func,shift}.sdc | build/eco1/handoff/markeb_txf_{func,shift}.sdc |

## Where CI's time goes

CI (`.ci/run`, `make test THREADS=8`) runs two branches side by side and
took 35 minutes on a clean clone of commit 1cedc23. The layout branch sets the
time: synthesis 3.5 minutes, floorplan, grid, taps and scan swap 3 minutes,
placement 22.5 minutes, then the stage check, `signoff run --early` and the
floorplan check with their failing cases, side by side, 6 minutes. The function
branch finished within it: bench 10.5 minutes, coverage 11.5 and mutants 24
(one `signoff` run), then the proofs in under a minute. The base flow scripts
stay as they are in release 1.1, so placement remains the largest share.
`.ci/run` also passed on clean clones of commits 4b94e7f and cffa7c0, in 39
and 40 minutes, pinned to five cores beside other work, and of commit 576a5d5
in 38 minutes, pinned to seven cores beside the release 1.2 build. CI runs
none of the ECO's steps: its synthesis, stage and checks need release 1.1's
final database, which only the whole flow builds.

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
| `make handoff` | the hand-off views of release 1.1's final database in `build/handoff` and of the ECO's in `build/eco1/handoff`, each with the check of the abstract and its failing case, and the comparison of the models with the block |
| `make formal` | the proofs and their failing cases |
| `make eco-final` | the ECO on release 1.1's final database: the patched copy, its synthesis, the cones, the stage, extraction, GDS and the timing before and after |
| `make eco-checks` | the own checks on the ECO's database, the four-state reset check and register unit test of the patched copy, the bench case on the released RTL, and the failing case of the equiv stand-in |
| `make eco-equiv-point` | the own check that stands in for the ECO's open equiv item (`tb/pending`) |
| `make eco-handoff-views` | the ECO's hand-off views, with its timing models copied into `views/eco1/` |
| `make signoff` | release 1.1's flow and the ECO's synthesis, then release 1.1's hand-off views and own checks beside the ECO's stage, then the ECO's views and own checks, then the whole `signoff` run alone on each configuration, and the equiv stand-in; fails if any of them fails; outside CI |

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
