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

Each figure names the run that produced it and the commit it was measured on.

| Target | Required | Measured | Run | Commit |
|---|---|---|---|---|
| Setup, func, SS | slack >= 0 at 1.0 GHz | +2.4 ps | whole sign-off run | 2929f39 |
| Hold, every corner and mode | slack >= 0 | -16.4 ps at FF (16 scan shift paths) | whole sign-off run | 2929f39 |
| Placed WNS, func SS | >= -50 ps | -25.4 ps | `make place` | 8387345 |
| Tile interval, workload | <= 8.0 cycles | 7.998 | whole sign-off run (bench) | 2929f39 |
| Six-pass interval | <= 26.0 cycles | 24.488 | whole sign-off run (bench) | 2929f39 |
| Alternating mix at NUM_ENGINES/2 passes | <= 8.0 cycles | 7.996 | `tests/bench/run.sh` | 998ee57 |
| Standard cells | about 50,000 | 111,899 at three engines | `make synth` | 998ee57 |
| Clock insertion, SS / TT / FF | <= 350 ps | 569.9 / 436.9 / 359.7 ps | `make check-clock` on the final database | cd9a69e |
| Clock skew, SS / TT / FF | <= 80 ps | 74.2 / 65.0 / 58.0 ps | `make check-clock` on the final database | cd9a69e |
| Flops behind clock gates | >= 90% | 96.18% | `make check-gating` on the final database | 2929f39 |
| SLVT share | <= 35% | 0% | `make check-vt` on the final database | 2929f39 |
| Idle / quarter power vs full, TT | <= 15% / 40% | 7.1% / 26.1% (2.70 / 9.98 / 38.16 mW) | `make check-power` on the final database | 2929f39 |
| Static IR drop | <= 3% per rail | 5.98% on VSS | whole sign-off run | 2929f39 |
| Outline | 1.5 x, 48% start | 181.22 x 271.89 um die, 48.0% start, 55.4% final | `make floorplan`, sign-off | 2929f39 |
| Routing | no overflow, no violations | 0 overflow, 0 violations | `make route` | 2929f39 |
| DRC, LVS | clean | pass (no class beyond a stock block's) | whole sign-off run | 2929f39 |
| Scan | 16 chains, 15 balanced on core_clk | 15 x 1,148 to 1,149, 1 x 157; shift simulation passes | `make check-shift`, `make check-floorplan` | 2929f39 |
| Mutants | 26 of 30, 14 of 20 | 26 of 30, 20 of 20 | whole sign-off run | 2929f39 |
| Coverage | 90% lines and branches | 99.8% / 99.8% | whole sign-off run | 2929f39 |

The SRAM timing and power views are typical-only, so figures on paths
through the SRAMs, the power and the IR drop are estimates. The die of the
RTL freeze (commit 8387345) was 181.17 x 271.62 um; the final build's
synthesis, after the one change since the freeze, gives 181.22 x 271.89 um.

## Status

The block is not signed off: the whole sign-off run on commit 2929f39 ends
in SIGNOFF FAIL with four checks failing, each listed in `signoff/pending`
with its figure and cause, beside two targets of the project's own.

Closed:
- specification, interface, integration notes and the review table, with
  each finding's test or run;
- bit-exact reference model and its case files;
- RTL at full size with three engines, frozen at commit 8387345, with one
  later change (998ee57) whose reason is in its commit message;
- top-level testbench: twelve runs pass, mutants 26 of 30 and 20 of 20,
  coverage 99.8% of lines and branches, gate-level runs pass;
- flow from RTL to GDS, driven by make; setup met at every corner; routing,
  DRC, LVS, power grid, crossings, structure, equivalence with the
  synthesized netlist and with the RTL pass in sign-off;
- clock skew, gated flops, SLVT share and the idle and quarter power ratios
  meet their targets;
- CI (`.ci/run`) passed on a clean checkout of 7c96572 with an empty HOME
  and a dumb terminal, in about 11 minutes.

Open:
- hold misses by up to 16.4 ps on 16 scan shift paths, 358 pins exceed the
  320 ps slew limit at SS, the VSS drop reaches 5.98% at an east port buffer,
  and one clock pin's slew is 60.9 ps at TT against 60; none has had an ECO
  round yet;
- the cell count is 2.2 times the planned 50,000 at the smallest legal
  engine count, because each engine's 256-bit row datapath is about 35,000
  cells;
- clock insertion (569.9 ps at SS) misses 350 ps: the two levels of clock
  gates in each engine set the depth, and three tree builds (the builder's
  own balance, the flow's branch balance and SLVT tree cells) all missed;
- one mutant in the engine's word-queue stall (`e5_quiet`) survives, and
  needs a generated case with an over-length pass followed at once by a
  pass whose second row completes two words;
- the review rows for five engines (DR-6 and DR-7 at five) are covered only
  at the chosen count of three, and the hand-off views are not yet checked
  against the final SDC.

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
| `make gds` | clock tree, routing, final database and GDS |
| `make handoff` | GDS, abstract LEF, Liberty, netlist, SPEF and SDC in `build/handoff/` |
| `make signoff` | the whole sign-off run and the project's own target checks |
| `make checks` | clock tree, gating, SLVT share, power and scan shift checks on `CHECK_DB` |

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
