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
on. The design is Release 1.2, the busy table index ECO on the database of
Release 1.1. "Release build" is the whole sign-off run of the ECO
(`signoff/fbc_busy_index.toml`) or its own checks, in `make signoff` from a
clean checkout of commit d6d4a1b with an empty build folder.

| Target | Required | Measured | Run | Commit |
|---|---|---|---|---|
| Setup, every corner and mode | slack >= 0 at 1.0 GHz; own target +20 ps at SS | +24.9 ps (func, SS) | release build, sign-off | d6d4a1b |
| Hold, every corner and mode | slack >= 0 | +2.1 ps (FF) | release build, sign-off | d6d4a1b |
| Slew, capacitance | <= 320 ps | no pin over | release build, sign-off | d6d4a1b |
| Routing, LVS, parasitics | no opens, no violations | pass | release build, sign-off | d6d4a1b |
| DRC | clean | 0 markers in the deck's 107 sampled windows of 532 | release build, sign-off | d6d4a1b |
| Tile interval, workload | <= 8.0 cycles | 7.998 | release build, sign-off (bench) | d6d4a1b |
| Six-pass interval | <= 26.0 cycles | 24.488 | release build, sign-off (bench) | d6d4a1b |
| Strides 2, 8 and 64 | <= 8.0 cycles | 7.996 / 7.996 / 7.996 | release build, sign-off (bench) | d6d4a1b |
| Strides 49 and 63 | recorded | 8.553 / 7.996 | release build, sign-off (bench) | d6d4a1b |
| ECO cells | at most 185 added (the first trial's count), none removed or moved | 185 added, 0 removed, 0 resized, 0 moved, 311 nets routed again | release build, sign-off (frozen) | d6d4a1b |
| Frozen from Release 1.1 | ports, pins, pin order, outline, clock tree, placement | 0 changes | release build, sign-off (frozen) | d6d4a1b |
| Standard cells | about 50,000 planned; the specification gives the measured size | 112,368 at three engines (synthesis of the patched copy); 120,290 placed | release build, sign-off | d6d4a1b |
| Clock insertion, SS / TT / FF | <= 350 ps | 329.2 / 269.8 / 241.2 ps | release build (check-clock) | d6d4a1b |
| Clock skew, SS / TT / FF | <= 80 ps | 72.7 / 65.4 / 63.8 ps | release build (check-clock) | d6d4a1b |
| Clock pin slew, TT | <= 60 ps (57 ps own target) | 35.1 ps | release build, sign-off (clocks) | d6d4a1b |
| Flops behind clock gates | >= 90% | 96.18% | release build (check-gating) | d6d4a1b |
| SLVT share | <= 35% | 1.01% (1,216 cells) | release build (check-vt) | d6d4a1b |
| Idle / quarter power vs full, TT | <= 15% / 40% | 14.6% / 31.2% (6.05 / 12.96 / 41.56 mW) | release build (check-power) | d6d4a1b |
| Power, workload, TT | reported | 76.7 mW (SRAM 37.9 mW, estimate) | release build, sign-off | d6d4a1b |
| Static IR drop | <= 3% per rail | 2.33% | release build, sign-off | d6d4a1b |
| Outline | die <= 49,300 um2 | 181.224 x 271.890 um (49,273 um2), 48.1% start, 54.3% final | release build (check-floorplan), sign-off | d6d4a1b |
| Scan | 16 chains, 15 balanced on core_clk | 15 x 1,148 to 1,149, 1 x 157; shift simulation passes | release build (check-shift, check-floorplan) | d6d4a1b |
| Hold cells | <= 3,000; SRAM inputs <= 836 | 2,442; SRAM inputs 1,002 (open) | `make check-hold-cells` on the release build | d6d4a1b |
| Worst 20 setup paths | no hold cell, slack >= +20 ps | no hold cell; +24.9 ps at sign-off, +24.7 ps (an `axi_wready` path) in the report's session | `make report-setup-paths` on the release build | d6d4a1b |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 | release build, sign-off | d6d4a1b |
| Coverage | 90% lines and branches | 99.8% / 99.8% | release build, sign-off | d6d4a1b |

The SRAM timing and power views are typical-only, so figures on paths
through the SRAMs, the power and the IR drop are estimates. The kit has no
SRAM layout, so the macros are empty cells in the GDS. The DRC deck judges
a sample of 107 of the die's 532 windows. The picture is the ECO database,
with the ECO's cells in magenta (the tile writer's two cones at the upper
left, the header cone at the middle right).

## Releases

### Release 1.2

Release 1.2 changes the busy table index from `tile[5:0]` to
`(tile[5:0] + 3 x (tile[11:6] + tile[17:12])) mod 64`, so that a copy that
receives every eighth tile of a frame, or tiles at any power-of-two stride,
keeps full rate (Balalaika-FBC Specification, section 7.4). The change is
an ECO on Release 1.1's final database. Release 1.1's RTL, testbench,
constraints, settings and flow are not changed. The RTL and testbench
changes are patches under `eco/`, which make applies to a copy, and
`eco/busy_index.tcl` adds three index cones of 54 SLVT cells, moves the
index readers to them and copies 23 cells, with every other cell in place.
The ECO has its own sign-off configuration, `signoff/fbc_busy_index.toml`,
whose `[frozen]` table starts from Release 1.1's final database. Its
layout is the ECO database of `make signoff` from a clean checkout of
commit d6d4a1b in an empty build folder, whose two sign-off runs ended in
`SIGNOFF PASS fbc: 29 passed` and `SIGNOFF PASS fbc_busy_index: 30 passed`
with every own check passing. The release commit differs from d6d4a1b only
in the README, documents, run records, the pending list and the layout
picture. The release runs `signoff run --release` of both configurations on
the release commit 9cf6850, on that build, ended in `SIGNOFF PASS fbc: 29
passed` and `SIGNOFF PASS fbc_busy_index: 30 passed`, and `make handoff` on
it passed its check (10 views agree, 737 ports, 120,290 cells). To rebuild
it, run `make signoff` in a clean checkout of 9cf6850. The table below
compares it with Release 1.1 (Balalaika-FBC Busy Table Index ECO: Release
1.2).

| Figure | Release 1.1 (5ac73fb) | Release 1.2 (d6d4a1b) |
|---|---|---|
| Stride 2 / 8 / 64, cycles a tile | 7.996 / 12.178 / 70.154 | 7.996 / 7.996 / 7.996 |
| Stride 49 / 63, cycles a tile | 7.996 / 7.996 | 8.553 / 7.996 |
| Cells without fill and taps | 120,105 | 120,290 (185 added) |
| Standard-cell area, utilization | 16,888 um2, 54.2% | 16,909 um2, 54.3% |
| SLVT cells | 1,054 (0.88%) | 1,216 (1.01%) |
| Hold cells, SRAM / scan / functional | 1,002 / 669 / 771 (2,442) | 1,002 / 669 / 771 (2,442) |
| Setup SS / hold FF | +26.6 / +2.1 ps | +24.9 / +2.1 ps |
| Clock pin slew, TT | 35.1 ps | 35.1 ps |
| Insertion SS / TT / FF | 329.1 / 269.8 / 241.2 ps | 329.2 / 269.8 / 241.2 ps |
| Skew SS / TT / FF | 72.7 / 65.4 / 63.9 ps | 72.7 / 65.4 / 63.8 ps |
| Cell power full / quarter / idle, TT | 41.54 / 12.95 / 6.04 mW | 41.56 / 12.96 / 6.05 mW |
| Idle / quarter of full | 14.5% / 31.2% | 14.6% / 31.2% |
| Power, workload (sign-off) | 76.70 mW | 76.71 mW |
| IR drop | 2.33% | 2.33% |

Release 1.1 figures are from the `make signoff` of its build (5ac73fb); the
stride figures of Release 1.1 are the patched testbench on its RTL with the
Release 1.1 index rule (`make eco-bench-before`, commit 92eb3d2). Release
1.2 figures are from the `make signoff` of d6d4a1b, the hold cells from
`make check-hold-cells` on that build. Release 1.1 is
rebuilt by `make signoff` in a clean checkout of 8816461, and also by
`make gds` (its database, `build/fbc/6_final.odb`) in a checkout of any
later commit, since its flow is not changed; `make handoff-frozen` writes
its views. Release 1.0 is rebuilt by `make signoff` in a clean checkout of
d566c1e.

### Release 1.1

Release 1.1 recovers hold cells, area and margin on the same RTL (998ee57),
outline, modes and port budgets as Release 1.0. Its flow stitches the scan
chains by leaf clock net after the clock tree, clocks the SRAMs up to 42 ps
ahead of the flops, cuts the leaf clusters at 28 sinks within 30 um, keeps
a setup margin in every hold repair and repairs setup in the ECO stage to
25 ps, and trims the clock skew there. Its layout is the build of commit
5ac73fb by `make signoff` from a clean checkout, in an empty build folder,
whose whole sign-off run ended in `SIGNOFF PASS fbc: 29 passed` with every
own target check passing. The release commit is 8816461, which differs
from 5ac73fb only in the README, documents, run records, the renewed
record of figures, the pending list and a report script. The release run
`signoff run signoff/fbc.toml --release` on 8816461, on that build, ended
in `SIGNOFF PASS fbc: 29 passed`, and `make handoff` on it passed its
check. To rebuild it, run `make signoff` in a clean checkout of 8816461. The table below compares it with Release 1.0
(Balalaika-FBC Seventh Route: Release 1.1).

| Figure | Release 1.0 (48e0ee2) | Release 1.1 (5ac73fb) |
|---|---|---|
| Cells without fill and taps | 125,889 | 120,105 |
| Standard-cell area, utilization | 17,380 um2, 55.3% | 16,888 um2, 54.2% |
| Hold cells, SRAM / scan / functional | 1,672 / 5,798 / 1,009 (8,479) | 1,002 / 669 / 771 (2,442) |
| Setup SS / hold FF | +7.5 / +3.6 ps | +26.6 / +2.1 ps |
| Clock pin slew, TT | 54.7 ps | 35.1 ps |
| Insertion SS / TT / FF | 331.2 / 265.2 / 231.9 ps | 329.1 / 269.8 / 241.2 ps |
| Skew SS / TT / FF | 64.5 / 53.0 / 48.7 ps | 72.7 / 65.4 / 63.9 ps |
| Cell power full / quarter / idle, TT | 40.47 / 12.21 / 5.45 mW | 41.54 / 12.95 / 6.04 mW |
| Idle / quarter of full | 13.5% / 30.2% | 14.5% / 31.2% |
| Power, workload (sign-off) | 75.65 mW | 76.70 mW |
| IR drop | 1.95% | 2.33% |

Release 1.0 figures are from the make signoff of its build (48e0ee2);
Release 1.1 figures from `make signoff` of 5ac73fb, the hold cells from
`make check-hold-cells` on that build.

### Release 1.0

Release 1.0 is commit d566c1e. Its layout is the build of commit 48e0ee2 by
`make signoff` from a clean checkout, in an empty build folder. The whole
sign-off run of that build ended in `SIGNOFF PASS fbc: 29 passed`, every own
target check passed, and the release run `signoff run signoff/fbc.toml
--release` on d566c1e also ended in `SIGNOFF PASS` (Balalaika-FBC Sixth
Route: V1 Guards, Release, sections 4 and 5). To rebuild it, run
`make signoff` in a clean checkout of d566c1e, which differs from 48e0ee2
only in the README and the run records.

## Status

Closed:
- specification, interface, integration notes and the review table, with
  the busy table index of Release 1.2 (review rows EC-1 to EC-4)
- bit-exact reference model and its case files
- RTL with three engines, frozen at 8387345, one later change (998ee57),
  and the index change of Release 1.2 as a patch (`eco/busy_index_rtl.patch`)
- top-level testbench: twelve runs pass on the frozen RTL and, patched, on
  the changed copy, with the strided runs; gate-level runs pass
- mutants 27 of 30 and 20 of 20, coverage 99.8% of lines and branches, on
  both
- flow from RTL to GDS driven by make, with V1 guards and the ECO stage, and
  the busy table index ECO on its final database
- sign-off: `SIGNOFF PASS fbc: 29 passed` and `SIGNOFF PASS fbc_busy_index: 30 passed` in `make signoff` of d6d4a1b,
  every own check passing
- release runs (`--release`) of both configurations on 9cf6850: `SIGNOFF
  PASS`
- hand-off views of Release 1.2 (`make handoff`, check passed), power at
  three loads, hold cells by class
- CI (`.ci/run`) on a clean checkout of d6d4a1b, empty HOME, dumb terminal (15.1 min)

Open:
- cell count 2.2 times the planned 50,000, at the smallest legal engine count
- three of the 30 drawn mutants survive, within the bar (the same three on
  the changed copy)
- SRAM hold cells 1,002 against the target of 836 (pending list)
- the E3 to E4 register pairs are not kept under one engine gate copy
- review rows DR-6 and DR-7 are covered at three engines, not at five
- the upper tree's rule doubles only the spacing, as no wider wire is legal
- 31 strides from 61 to 256 and stride 49 still lose rate (Balalaika-FBC
  Integration Notes, section 5.4)
- the ECO's index cones are SLVT cells, whose timing views the frozen flow
  scripts do not read; the ECO's sessions read them through
  `eco/cone_liberty.tcl`

The reasons for the surviving mutants are given in Balalaika-FBC Design
Review, section 2, and the SRAM hold cells and the register pairs in
Balalaika-FBC Seventh Route: Release 1.1, sections 2 and 5.

## Tools

The project needs the `signoff` command of this machine, which is its
sign-off: only `SIGNOFF PASS` from `make signoff` signs the block off. It also
needs Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout, Python 3 with NumPy, GNU make and patch, and the ASAP7 platform of OpenROAD-flow-scripts
at `$FLOW_HOME` (default `/opt/orfs/flow`).

## Test command

```sh
.ci/run
```

`.ci/run` runs `make ci`: the reference model's tests, the engine unit
testbench, the four-state reset simulation, `signoff run --only
lock,design,bench,mutants,coverage` on the RTL and then on the ECO's patched
copy (with its four-state simulation), the flow through placement (which
stops on an unconstrained endpoint, an SDC object that matches nothing, an
illegal macro or an unconnected supply), `signoff run --early` on the placed
database and the floorplan check. The ECO's database needs Release 1.1's
routed database, so its layout checks run in `make signoff` only.

## Build

| Target | Result |
|---|---|
| `make place` | synthesis, floorplan, power grid, scan flops and placement in `build/fbc/` |
| `make gds` | clock tree, routing, ECO, final database and GDS |
| `make handoff` | GDS, abstract LEF, Liberty, netlist, SPEF and SDC of Release 1.2 in `build/handoff/` |
| `make signoff` | the whole sign-off runs of the frozen design and of the ECO, and the project's own target checks on both |
| `make eco-copy`, `make eco-synth` | the patched copy of the RTL and testbench in `build/busy_index/src`, and its synthesis |
| `make eco-gds` | the busy table index ECO on the frozen final database, its final database and GDS in `build/busy_index/` |
| `make eco-signoff` | the ECO's sign-off run and own checks |
| `make eco-bench`, `make eco-bench-before` | the patched testbench on the copy, and its strided runs on the frozen RTL |
| `make strides` | the counted shares of strided tiles on each index (`runs/busy_index_strides.txt`) |
| `make handoff-frozen` | the hand-off views of the frozen Release 1.1 database in `build/handoff-frozen/` |
| `make checks` | clock tree, gating, SLVT share, power and scan shift checks on `CHECK_DB` |
| `make check-hold-cells` | hold cells by path class on `CHECK_DB` |
| `make report-setup-paths` | the 20 worst setup paths at SS with their hold cells and clock skew, on `CHECK_DB` and `SPEF` |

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
| `eco/` | the busy table index ECO: RTL and testbench patches, the copy's design, the cone and the database script |
| `scripts/` | the project's own target checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, layout picture |
