# Balalaika-FBC

Balalaika-FBC is the fixed-rate framebuffer compressor of one render-output
slice of a mobile GPU. It takes 8x8 tiles of RGBA8 pixels from the blend unit
as a 256-bit stream, codes each tile into a 1,024-bit slot (2:1) with a
quantizer, YCoCg-R, a median edge predictor and a group packer, re-encodes a
tile that does not fit at a coarser step, and writes slots and headers to the
system cache over a 256-bit AXI4 write port. It is one flat hard macro, `fbc`,
on ASAP7 at 1.0 GHz, with three encode engines and six SRAM macros.

![Routed layout](runs/fbc_layout.png)

## Targets and results

Each figure names the run that produced it and the commit it was measured
on. The layout rows come from the third routed build: the flow of commit
8a60df3 with the final database made from the route stage
(`make gds ROUTED=build/fbc/5_route.odb`, because the ECO stage could not
route on this build), and the whole sign-off run
`signoff run signoff/fbc.toml --record` on commit 4e64af5.

| Target | Required | Measured | Run | Commit |
|---|---|---|---|---|
| Setup, every corner and mode | slack >= 0 at 1.0 GHz | +10.3 ps (func, SS) | whole sign-off run | 4e64af5 |
| Hold, every corner and mode | slack >= 0 | -0.6 ps at FF on 2 functional endpoints | whole sign-off run | 4e64af5 |
| Slew | <= 320 ps | 49 pins over at SS, worst 396 ps | whole sign-off run | 4e64af5 |
| Tile interval, workload | <= 8.0 cycles | 7.998 | whole sign-off run (bench) | 4e64af5 |
| Six-pass interval | <= 26.0 cycles | 24.488 | whole sign-off run (bench) | 4e64af5 |
| Alternating mix at NUM_ENGINES/2 passes | <= 8.0 cycles | 7.996 | `tests/bench/run.sh` | 998ee57 |
| Standard cells | about 50,000 planned; the specification gives the measured size | 111,899 at three engines (synthesis) | `make synth` | 998ee57 |
| Clock insertion, SS / TT / FF | <= 350 ps | 364.4 / 291.1 / 252.3 ps | `make check-clock` on the final database | 8a60df3 |
| Clock skew, SS / TT / FF | <= 80 ps | 64.3 / 52.4 / 46.3 ps | `make check-clock` on the final database | 8a60df3 |
| Clock pin slew, TT | <= 60 ps | 54.7 ps | whole sign-off run (clocks) | 4e64af5 |
| Flops behind clock gates | >= 90% | 96.18% | `make check-gating` on the final database | 8a60df3 |
| SLVT share | <= 35% | 0.70% (881 tree cells) | `make check-vt` on the final database | 8a60df3 |
| Idle / quarter power vs full, TT | <= 15% / 40% | 15.4% / 32.0% (6.59 / 13.66 / 42.77 mW) | `make check-power` on the final database | 8a60df3 |
| Static IR drop | <= 3% per rail | 2.11% | whole sign-off run | 4e64af5 |
| Outline | die <= 49,300 um2 | 181.224 x 271.890 um (49,273 um2), 48.0% start, 51.4% placed | `make check-floorplan`, sign-off | 8a60df3 |
| Routing | no overflow, no violations | 0 overflow, 0 violations | `make route` | 8a60df3 |
| DRC, LVS | clean | pass (no class beyond a stock block's) | whole sign-off run | 4e64af5 |
| Scan | 16 chains, 15 balanced on core_clk | 15 x 1,148 to 1,149, 1 x 157; shift simulation passes | `make check-shift`, `make check-floorplan` | 8a60df3 |
| Mutants | 26 of 30, 14 of 20 | 26 of 30, 20 of 20 | whole sign-off run | 4e64af5 |
| Coverage | 90% lines and branches | 99.8% / 99.8% | whole sign-off run | 4e64af5 |

The SRAM timing and power views are typical-only, so figures on paths
through the SRAMs, the power and the IR drop are estimates. The kit has no
SRAM layout, so the macros are empty cells in the GDS.

## Status

The block is not signed off. The whole sign-off run on commit 4e64af5
ends in `SIGNOFF OPEN fbc (not signed off): 26 passed; open: slack,
electrical` (Balalaika-FBC Third Route and Sign-off): the two open checks
are on the pending list, with two targets of the project's own.

Closed:
- specification, interface, integration notes and the review table, with
  each finding's test or run;
- bit-exact reference model and its case files;
- RTL at full size with three engines, frozen at commit 8387345, with one
  later change (998ee57) whose reason is in its commit message;
- top-level testbench: twelve runs pass, mutants 26 of 30 and 20 of 20,
  coverage 99.8% of lines and branches, gate-level runs pass;
- flow from RTL to GDS driven by make, with the outline fixed at the frozen
  die; setup met at every corner; routing, DRC, LVS, IR drop, clock pin
  slew, power grid, crossings, structure and equivalence with the
  synthesized netlist and with the RTL pass in sign-off;
- the clock tree of cloned gates and SLVT cells (Balalaika-FBC Clock Tree
  Structure Run): insertion at TT and FF, skew at every corner, gated
  flops, SLVT share and the quarter-load power ratio meet their targets;
- the IR drop under the slot buffers (Balalaika-FBC IR Drop Run);
- hand-off views with their check (`make handoff`), written from the third
  routed build with the check passing, power at three loads
  (Balalaika-FBC Power Run), hold cells counted by path class;
- CI (`.ci/run`) passed on a clean checkout of 07e208f with an empty HOME
  and a dumb terminal, in about 12 minutes.

Open:
- hold misses by 0.6 ps at FF on two functional endpoints, and 49 pins
  exceed the 320 ps slew limit at SS; the ECO stage repairs both on the
  routed database (it did on the second routed build), but on this build
  its detailed route stopped on a scan enable pin without access point
  (DRT-1231) in both passes (Balalaika-FBC ECO Run);
- clock insertion at SS is 364.4 ps against 350 ps, after eight tree builds
  that took the latest branch from 503 to 300 ps at clock tree synthesis;
  the trunk from the south pin and the two upper levels are now the
  largest parts;
- idle power is 15.4% of full load against 15%, because the cloned tree's
  upper levels and balance buffers switch while idle;
- the cell count is 2.2 times the planned 50,000 at the smallest legal
  engine count; the specification now gives the measured size;
- one mutant in the engine's word-queue stall (`e5_quiet`) survives. By a
  reasoned argument, not a proof, it loses a word only if the queue holds
  two words for four cycles without a grant, and at three engines the slot
  port's round robin grants every engine within three cycles, so no case
  at three engines was found that kills it;
- the review rows for five engines (DR-6 and DR-7 at five) are covered only
  at the chosen count of three; the plan's M6 and M7 clock trunk and early
  SRAM clock were not built; no release run has been made.

## Tools

The project needs the `signoff` command of this machine, which is its
sign-off: only `SIGNOFF PASS` from `make signoff` signs the block off. It also
needs Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout, Python 3 and GNU make, and the ASAP7 platform of OpenROAD-flow-scripts
at `$FLOW_HOME` (default `/opt/orfs/flow`).

## Test command

```sh
.ci/run
```

`.ci/run` runs `make ci`: the reference model's tests, the engine unit
testbench, the four-state reset simulation, `signoff run --only
lock,design,bench,mutants,coverage`, the flow through placement (which stops
on an unconstrained endpoint, an SDC object that matches nothing, an illegal
macro or an unconnected supply), `signoff run --early` on the placed database
and the floorplan check.

## Build

| Target | Result |
|---|---|
| `make place` | synthesis, floorplan, power grid, scan flops and placement in `build/fbc/` |
| `make gds` | clock tree, routing, ECO, final database and GDS |
| `make handoff` | GDS, abstract LEF, Liberty, netlist, SPEF and SDC in `build/handoff/` |
| `make signoff` | the whole sign-off run and the project's own target checks |
| `make checks` | clock tree, gating, SLVT share, power and scan shift checks on `CHECK_DB` |
| `make check-hold-cells` | hold cells by path class on `CHECK_DB` |

Each stage is rebuilt only when the content of its inputs changes.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench |
| `tests/` | case files from the model, unit benches, X-check, scan shift, power activity |
| `model/` | bit-exact reference model and its case generator |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts by stage |
| `scripts/` | the project's own target checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, layout picture |
