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
| Clock, core | 1.0 GHz at SS, setup WNS >= 0 | -69 ps (571 endpoints) | first route, `signoff --only timing` | 8387345 |
| Hold at FF and SS | >= 0 | -24.9 ps (scan_in to SI, 55 endpoints) | first route, `signoff --only timing` | 8387345 |
| Placed WNS, func SS | >= -50 ps | -25.4 ps | `make place` | 8387345 |
| Tile interval, workload | <= 8.0 cycles | 7.998 | bench `+test=workload` | 998ee57 |
| Six-pass interval | <= 26.0 cycles | 24.488 | bench `+test=six_pass` | 998ee57 |
| Alternating mix at NUM_ENGINES/2 passes | <= 8.0 cycles | 7.996 | bench `+test=alternate` | 998ee57 |
| Standard cells | about 50,000 | 111,868 at three engines | `make synth` | 8387345 |
| Clock insertion, SS | <= 350 ps | 504 to 593 ps | clock tree balance run | 8387345 |
| Clock skew, SS / FF | <= 80 ps | 89.7 / 68.3 ps | clock tree balance run | 8387345 |
| Flops behind clock gates | >= 90% | 96.2% | `scripts/check_gating.py` on the synthesized netlist | 8387345 |
| SLVT share | <= 35% | 0% | `scripts/check_vt.tcl`, placed database | 8387345 |
| Static IR drop | <= 3% per rail | 1.81% | first route, `signoff --only layout` | 8387345 |
| Outline | 1.5 x, 48% start | 181.17 x 271.62 um, 48.0% | `make floorplan` | 8387345 |
| Routing | no overflow, no violations | 0 overflow, 0 violations | first route | 8387345 |
| DRC, LVS | clean | pass | first route, `signoff --only decks` | 8387345 |
| Mutants | 26 of 30, 14 of 20 | 26 of 30, 20 of 20 | `signoff --only mutants` | 998ee57 |
| Coverage | 90% lines and branches | 99.8% / 99.8% | `signoff --only coverage` | 8387345 |
| Idle / quarter power vs full | <= 15% / 40% | 3.8% / 24.2% before the clock tree | `scripts/check_power.tcl`, placed database | 8387345 |

## Status

The block is not signed off. Sign-off has run on the first routed build of
the frozen RTL; every miss stands in `signoff/pending` with its figure and
cause.

Closed:
- specification, interface, integration notes and the review table, with
  each finding's test or run;
- bit-exact reference model and its case files;
- RTL at full size with three engines, frozen at commit 8387345 (one later
  change, 998ee57, with its reason in the commit message);
- top-level testbench: all twelve runs pass, mutants 26 of 30 and 20 of 20,
  coverage 99.8% of lines and branches;
- the flow from RTL to GDS, driven by make, with routing, DRC, LVS, IR drop,
  power grid, crossings, structure, equivalence and gate-level simulation
  passing in sign-off;
- CI (`.ci/run`) passes on a clean checkout.

Open:
- the cell count is 2.2 times the planned 50,000 at the smallest legal
  engine count (each engine's 256-bit row datapath is about 35,000 cells);
- setup at SS and hold on the scan inputs miss in sign-off, and the slew,
  port-skew and clock-slew items of sign-off fail;
- clock insertion (504 to 593 ps at SS) misses 350 ps, and skew at SS
  (89.7 ps) misses 80 ps: the two levels of clock gates in each engine set
  the depth, and three tree builds (the builder's own balance, the flow's
  branch balance, and SLVT tree cells) all missed;
- the power ratios were measured before the clock tree existed;
- one mutant in the engine's word-queue stall (`e5_quiet`) survives, and
  needs a generated case with an over-length pass followed at once by a
  pass whose second row completes two words.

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
