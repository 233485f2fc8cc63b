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
on. The layout rows come from the fourth routed build (Balalaika-FBC Fourth
Route and Sign-off): `make signoff` in a checkout whose build folder began
empty, with the flow of commit e5bcc7e (the stages before the ECO have the
same inputs as at c08a428, where the build began). Its sign-off ended in
SIGNOFF FAIL on routing faults that the flow has since fixed (below); the
best build signed so far is the third, whose run ended in SIGNOFF OPEN
(Balalaika-FBC Third Route and Sign-off, commit 4e64af5).

| Target | Required | Measured | Run | Commit |
|---|---|---|---|---|
| Setup, every corner and mode | slack >= 0 at 1.0 GHz | +11.7 ps (func, SS) | fourth build, `make signoff` | e5bcc7e |
| Hold, every corner and mode | slack >= 0 | +4.2 ps (FF) | fourth build, `make signoff` | e5bcc7e |
| Slew, capacitance | <= 320 ps | no pin over | fourth build, `make signoff` | e5bcc7e |
| Routing, LVS | no opens, no violations | 38 nets open (the ECO's new nets, left without guides); router 0 violations | fourth build, `make signoff` | e5bcc7e |
| DRC | clean | 4 M6.W.3 markers on double-width M6 clock wires, 2 V1.S.2, in 107 sampled windows | fourth build, `make signoff` | e5bcc7e |
| Tile interval, workload | <= 8.0 cycles | 7.998 | fourth build, `make signoff` (bench) | e5bcc7e |
| Six-pass interval | <= 26.0 cycles | 24.488 | fourth build, `make signoff` (bench) | e5bcc7e |
| Alternating mix at NUM_ENGINES/2 passes | <= 8.0 cycles | 7.996 | `tests/bench/run.sh` | 998ee57 |
| Standard cells | about 50,000 planned; the specification gives the measured size | 111,899 at three engines (synthesis) | `make synth` | 998ee57 |
| Clock insertion, SS / TT / FF | <= 350 ps | 333.5 / 266.8 / 234.0 ps | `scripts/check_clock.tcl` on the fourth build's final database | e5bcc7e |
| Clock skew, SS / TT / FF | <= 80 ps | 66.2 / 53.4 / 49.9 ps | `scripts/check_clock.tcl` on the fourth build's final database | e5bcc7e |
| Clock pin slew, TT | <= 60 ps | 59.1 ps | fourth build, `make signoff` (clocks) | e5bcc7e |
| Flops behind clock gates | >= 90% | 96.18% | `make check-gating`, fourth build | e5bcc7e |
| SLVT share | <= 35% | 0.70% | `make check-vt`, fourth build | e5bcc7e |
| Idle / quarter power vs full, TT | <= 15% / 40% | 14.5% / 31.0% at clock tree synthesis (placement parasitics); 15.4% / 32.0% on the third build's final database | `tests/power/run.sh`, `scripts/check_power.tcl` | 75d03b2, 8a60df3 |
| Power, workload, TT | reported | 75.7 mW (SRAM 37.9 mW, estimate) | fourth build, `make signoff` | e5bcc7e |
| Static IR drop | <= 3% per rail | 2.00% | fourth build, `make signoff` | e5bcc7e |
| Outline | die <= 49,300 um2 | 181.224 x 271.890 um (49,273 um2), 48.0% start, 55.3% final | sign-off | e5bcc7e |
| Scan | 16 chains, 15 balanced on core_clk | 15 x 1,148 to 1,149, 1 x 157; shift simulation passes on the third build | `make check-shift`, `make check-floorplan` | 8a60df3 |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 | `signoff run --only bench,mutants` | 1b33cfc |
| Coverage | 90% lines and branches | 99.8% / 99.8% | fourth build, `make signoff` | e5bcc7e |

The fourth build's slack and slew figures lack wire parasitics on its 38
unrouted nets (the parasitics check failed on them), so they hold for the
rest of the block only. The SRAM timing and power views are typical-only, so figures on paths
through the SRAMs, the power and the IR drop are estimates. The kit has no
SRAM layout, so the macros are empty cells in the GDS. The layout picture
is of the third routed build.

## Status

The block is not signed off. The fourth routed build's `make signoff`
ended in `SIGNOFF FAIL fbc (not signed off): 22 passed; failed: routing,
drc, lvs, parasitics, slack, electrical, record`. Slack and electrical
failed only on their stale pending rows (both checks passed in full, and the
rows are now removed); routing, lvs and parasitics on 38 nets that the ECO
added and never routed; drc on the double-width M6 clock wires and two V1
corner spacings; record on power 2.8% below the recorded third build. The
flow now routes the block globally after the ECO's repair and fails on any
unrouted net (commit 327d692), and the upper tree's rule keeps the minimum
width (commit 219637c). No build of those commits has been signed off.

Closed:
- specification, interface, integration notes and the review table, with
  each finding's test or run;
- bit-exact reference model and its case files;
- RTL at full size with three engines, frozen at commit 8387345, with one
  later change (998ee57) whose reason is in its commit message;
- top-level testbench: thirteen runs pass, mutants 27 of 30 and 20 of 20,
  coverage 99.8% of lines and branches, gate-level runs pass;
- flow from RTL to GDS driven by make, with the outline fixed at the frozen
  die; setup and hold met at every corner and slew within its limit after
  the ECO on the fourth build; IR drop, clock pin slew, power grid,
  crossings, structure and equivalence pass in sign-off;
- the clock tree of cloned gates and SLVT cells, with balance buffers shared
  across branches (Balalaika-FBC Clock Tree Structure Run): insertion and
  skew at every corner, gated flops and SLVT share meet their targets on
  the fourth build;
- the ECO stage in sessions of its own, with a retry on a pin without
  access point (Balalaika-FBC ECO Run);
- hand-off views with their check (`make handoff`), written from the third
  routed build, power at three loads (Balalaika-FBC Power Run), hold cells
  counted by path class;
- CI (`.ci/run`) passed on a clean checkout of ed36d7c with an empty HOME
  and a dumb terminal, in 10.6 minutes.

Open:
- a build of the current flow has not been signed off; the fourth build
  fails on the ECO's unrouted nets and on the double-width M6 wires, both
  changed since;
- the two V1.S.2 markers of the fourth build were not traced to a cause,
  and the deck judges a sample of windows;
- idle power on a final database with the shared balance buffers was not
  measured; the last measured final database (third build) read 15.4%
  against 15%, and the fourth build's tree read 14.5% at clock tree
  synthesis;
- insertion at SS on the fourth build (333.5 ps) came with double-width
  M6 and M7 wires that are not legal; with double spacing only it is not
  yet measured;
- clock pin slew at TT is 59.1 ps against 60 ps on the fourth build;
- the cell count is 2.2 times the planned 50,000 at the smallest legal
  engine count; the specification gives the measured size;
- three of the 30 drawn mutants survive (27 caught, `signoff run --only
  bench,mutants` on commit 1b33cfc; the new `+test=reg_release` run caught
  the `reg_clk` reset synchronizer's first stage stuck at 1). The reset
  value of the pass controller's slot grant shows at no port, because the
  false grant lasts only through the core reset and its first cycle (the
  design's own RTL assertion `slot_granted_while_open` fires, but the
  mutation run simulates the netlist, which has none). `last_started` of the
  pass sequencer stuck at 1 changes only the order of two contexts' passes
  that become ready in one cycle, which the interface leaves free, and
  directed sweeps of 350 tile pairs found no tie that moves a burst. For
  the word-queue stall (`e5_quiet`), a monitor over every run and six random
  seeds met the mutant's condition 2,063 times and never with two words
  queued; by reasoning, not a proof, a word is granted within three cycles
  at three engines, AXI back-pressure included;
- the review rows for five engines (DR-6 and DR-7 at five) are covered only
  at the chosen count of three; the early SRAM clock was not built, and the
  upper tree's rule is not held to M6 and M7; no release run has passed,
  and the README does not claim Release 1.0.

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
