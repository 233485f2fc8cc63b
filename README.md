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
on. The layout rows come from the fifth routed build (Balalaika-FBC Fifth
Route and Sign-off), made by `make signoff` in a checkout of this
repository whose build folder began empty at commit c08a428; the clock
tree stage and after were built again with the flow of commit 219637c (route)
and ef2e80c (ECO), whose earlier stages have the same inputs. Its whole
sign-off run `signoff run signoff/fbc.toml --record` on commit f671aca ended
in `SIGNOFF OPEN fbc (not signed off): 27 passed; open: drc`, and the
project's own checks of that `make signoff` all passed.

| Target | Required | Measured | Run | Commit |
|---|---|---|---|---|
| Setup, every corner and mode | slack >= 0 at 1.0 GHz | +7.5 ps (func, SS) | whole sign-off run | f671aca |
| Hold, every corner and mode | slack >= 0 | +3.6 ps (FF) | whole sign-off run | f671aca |
| Slew, capacitance | <= 320 ps | no pin over | whole sign-off run | f671aca |
| Routing, LVS, parasitics | no opens, no violations | pass | whole sign-off run | f671aca |
| DRC | clean | 3 V1.S.2 markers in the deck's 107 sampled windows (pending) | whole sign-off run | f671aca |
| Tile interval, workload | <= 8.0 cycles | 7.998 | whole sign-off run (bench) | f671aca |
| Six-pass interval | <= 26.0 cycles | 24.488 | whole sign-off run (bench) | f671aca |
| Alternating mix at NUM_ENGINES/2 passes | <= 8.0 cycles | 7.996 | `tests/bench/run.sh` | 998ee57 |
| Standard cells | about 50,000 planned; the specification gives the measured size | 111,899 at three engines (synthesis) | `make synth` | 998ee57 |
| Clock insertion, SS / TT / FF | <= 350 ps | 331.2 / 265.2 / 231.9 ps | `make signoff` (check-clock) | ef2e80c |
| Clock skew, SS / TT / FF | <= 80 ps | 64.5 / 53.0 / 48.7 ps | `make signoff` (check-clock) | ef2e80c |
| Clock pin slew, TT | <= 60 ps | 54.7 ps | whole sign-off run (clocks) | f671aca |
| Flops behind clock gates | >= 90% | 96.18% | `make signoff` (check-gating) | ef2e80c |
| SLVT share | <= 35% | 0.70% (883 cells) | `make signoff` (check-vt) | ef2e80c |
| Idle / quarter power vs full, TT | <= 15% / 40% | 13.5% / 30.2% (5.45 / 12.21 / 40.47 mW) | `make signoff` (check-power) | ef2e80c |
| Power, workload, TT | reported | 75.7 mW (SRAM 37.9 mW, estimate) | whole sign-off run | f671aca |
| Static IR drop | <= 3% per rail | 1.95% | whole sign-off run | f671aca |
| Outline | die <= 49,300 um2 | 181.224 x 271.890 um (49,273 um2), 48.0% start, 51.4% placed, 55.3% final | `make signoff` (check-floorplan), sign-off | ef2e80c |
| Scan | 16 chains, 15 balanced on core_clk | 15 x 1,148 to 1,149, 1 x 157; shift simulation passes | `make signoff` (check-shift, check-floorplan) | ef2e80c |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 | whole sign-off run | f671aca |
| Coverage | 90% lines and branches | 99.8% / 99.8% | whole sign-off run | f671aca |

The SRAM timing and power views are typical-only, so figures on paths
through the SRAMs, the power and the IR drop are estimates. The kit has no
SRAM layout, so the macros are empty cells in the GDS. The DRC deck judges
a sample of the die's windows, so markers outside them are not seen.

## Status

The block is not signed off: the whole sign-off run ends in SIGNOFF OPEN,
with only the drc check open, on three V1.S.2 markers that the router does
not check. Every other sign-off check and every own target check passes on
the fifth routed build.

Closed:
- specification, interface, integration notes and the review table, with
  each finding's test or run;
- bit-exact reference model and its case files;
- RTL at full size with three engines, frozen at commit 8387345, with one
  later change (998ee57) whose reason is in its commit message;
- top-level testbench: twelve runs pass (the register reset run now also
  holds an access across the reset's release), mutants 27 of 30 and 20 of
  20, coverage 99.8% of lines and branches, gate-level runs pass;
- flow from RTL to GDS driven by make, with the outline fixed at the frozen
  die; setup, hold, slew, clock pin slew, routing, LVS, IR drop, power grid,
  crossings, structure and equivalence pass in sign-off;
- the clock tree of cloned gates and SLVT cells with balance buffers shared
  across branches and double spacing on the upper tree (Balalaika-FBC Clock
  Tree Structure Run): insertion, skew, gated flops, SLVT share and both
  power ratios meet their targets on the final database;
- the route stage's slew repair on scaled capacitance, and the ECO stage
  (`make eco`, Balalaika-FBC ECO Run): sessions of its own, a retry on a pin
  without access point, a global route after the repair, a guard against
  unrouted nets and a split of an overloaded clock gate;
- hand-off views with their check (`make handoff`), written from the fifth
  routed build with the check passing, power at three loads (Balalaika-FBC
  Power Run), hold cells counted by path class;
- CI (`.ci/run`) passed on a clean checkout of 129a1c0 with an empty HOME
  and a dumb terminal, in 11.5 minutes; the commits after it change only
  records and the README.

Open:
- three V1.S.2 markers (corner spacing of two V1 vias with M2 end-caps),
  two at the same places on the fourth and fifth builds; no cause or fix
  was found, and they stand in `signoff/pending`;
- no release: `signoff run signoff/fbc.toml --release` on commit cc43b97
  ended in `SIGNOFF FAIL fbc (not signed off): 28 passed; failed: drc`,
  since an open item fails under the release bars, so the README does not
  claim Release 1.0;
- the cell count is 2.2 times the planned 50,000 at the smallest legal
  engine count; the specification gives the measured size;
- three of the 30 drawn mutants survive. The reset value of the pass
  controller's slot grant shows at no port, because the false grant lasts
  only through the core reset and its first cycle (the design's own RTL
  assertion `slot_granted_while_open` fires, but the mutation run simulates
  the netlist, which has none). `last_started` of the pass sequencer stuck
  at 1 changes only the order of two contexts' passes that become ready in
  one cycle, which the interface leaves free, and directed sweeps of 350
  tile pairs found no tie that moves a burst. For the word-queue stall
  (`e5_quiet`), a monitor over every run and six random seeds met the
  mutant's condition 2,063 times and never with two words queued; by
  reasoning, not a proof, a word is granted within three cycles at three
  engines, AXI back-pressure included;
- the review rows for five engines (DR-6 and DR-7 at five) are covered only
  at the chosen count of three; the early SRAM clock was not built, and the
  upper tree's rule is not held to M6 and M7, since no wider wire is legal
  on the kit's layers.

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
