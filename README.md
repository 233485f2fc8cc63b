# Balalaika-FBC

Balalaika-FBC is the fixed-rate framebuffer compressor of one render-output
slice of a mobile GPU. It takes 8x8 tiles of RGBA8 pixels from the blend unit
as a 256-bit stream, codes each tile into a 1,024-bit slot (2:1) with a
quantizer, YCoCg-R, a median edge predictor and a group packer, re-encodes a
tile that does not fit at a coarser step, and writes slots and headers to the
system cache over a 256-bit AXI4 write port. It is one flat hard macro, `fbc`,
on ASAP7 at 1.0 GHz, with three encode engines and six SRAM macros. From
Release 1.3 on, a block clock gate at the root of `core_clk` stops the whole
core clock tree while the block is idle. Release 1.4 counts a row's words
by its coded size in the engine's stall bound and keeps the hold check of
`scan_en` into the register port's scan chain.

![Routed layout](runs/fbc_layout.png)

## Targets and results

The design is Release 1.4. Every figure below comes from `make signoff`
in a clean checkout of commit c119304 in an empty build folder (section
Status), from its sign-off run or from the named make target on that build.

| Target | Required | Measured | Run |
|---|---|---|---|
| Setup, every corner and mode | slack >= 0 at 1.0 GHz; own target +20 ps at SS | +27.8 ps (func, SS; an E3 to E4 path of engine 0) | sign-off |
| Hold, every corner and mode | slack >= 0 | +5.5 ps (FF) | sign-off |
| Hold from `scan_en` into chain 15, shift | slack >= 0 (no exception) | +227.6 ps at FF (OpenSTA on the final database, extracted); sign-off hold in `shift` at FF +5.5 ps over every endpoint | sign-off (timing report) |
| Slew, capacitance | Liberty and SDC limits | no pin over | sign-off |
| Routing, LVS, parasitics | no opens, no violations | pass | sign-off |
| DRC | clean | 0 judged markers in the deck's 107 sampled windows of 532 (37,598 in 16 rules that stock blocks also break are not judged) | sign-off |
| Tile interval, workload | <= 8.0 cycles | 7.998 | sign-off (bench) |
| Six-pass interval | <= 26.0 cycles | 23.289 | sign-off (bench) |
| Strides 2, 8 and 64 | <= 8.0 cycles | 7.998 / 7.998 / 7.998 | sign-off (bench) |
| Strides 49 and 63 | recorded | 8.717 / 7.998 | sign-off (bench) |
| Wide rows, 1 and 2 passes alternating, and 1 pass alone | <= 8.0 cycles | 7.998 / 7.998 | sign-off (bench) |
| Standard cells | about 50,000 planned; the specification gives the measured size | 112,586 synthesized at three engines; 121,396 placed | sign-off |
| Idle power vs full, TT | <= 15%; own target 5% | 1.5% (0.625 of 40.972 mW; Release 1.2 6.05 mW) | check-power |
| Quarter power vs full, TT | <= 40% | 30.5% (12.477 mW) | check-power |
| Full and quarter vs Release 1.2 | each within 2% of 41.56 and 12.96 mW | full -1.4%; quarter -3.7% (open, below the band) | check-power |
| Clock insertion, SS / TT / FF | <= 350 ps | 320.2 / 262.4 / 235.6 ps | check-clock |
| Clock skew, SS / TT / FF | <= 80 ps | 53.6 / 45.3 / 51.2 ps | check-clock |
| Clock pin slew, TT | <= 60 ps (57 ps own target) | 43.6 ps | sign-off (clocks) |
| Flops behind clock gates | >= 90% | 96.17% behind unit and engine gates; 99.02% with the block gate | check-gating |
| SLVT share | <= 35% | 0.87% (1,061 cells) | check-vt |
| Static IR drop | <= 3% per rail | 2.00% | sign-off |
| Outline | die <= 49,300 um2 | 181.224 x 271.890 um (49,273 um2), 48.1% start, 54.5% final | check-floorplan, sign-off |
| Scan | 16 chains, 15 balanced on core_clk, shift from a closed gate | 15 x 1,148 to 1,149, 1 x 157; shift passes after 101 closed edges | check-shift, check-floorplan |
| Block gate | ports cycle-identical to a copy with the gate forced open | 12 bench and 10 wake runs equal at every edge; 11 dropped terms each caught | rtl-checks, sign-off (faults) |
| Hold cells | <= 3,000; SRAM inputs <= 836 | 3,572; SRAM inputs 1,927 (both open) | check-hold-cells |
| Worst 20 setup paths | no hold cell | none carries a hold cell | report-setup-paths |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 | sign-off |
| Coverage | 90% lines and branches | 99.8% / 99.8% | sign-off |

The SRAM timing and power views are typical-only, so figures on paths
through the SRAMs, the power and the IR drop are estimates. The kit has no
SRAM layout, so the macros are empty cells in the GDS.

## Releases

| Release | Commit | Rebuild |
|---|---|---|
| 1.4 | a589064 (build of c119304) | `make signoff` in a clean checkout of a589064 |
| 1.3 | efde318 (build of 5914948) | `make signoff` in a clean checkout of efde318 |
| 1.2 | 9cf6850 (build of d6d4a1b) | `make signoff` in a clean checkout of 9cf6850 |
| 1.1 | 8816461 (build of 5ac73fb) | `make signoff` in a clean checkout of 8816461 |
| 1.0 | d566c1e (build of 48e0ee2) | `make signoff` in a clean checkout of d566c1e |

Release 1.2 is the busy table index ECO on Release 1.1's database, and its
ECO machinery stays at its commit. The releases are compared in
Balalaika-FBC Releases Compared, Balalaika-FBC Block Clock Gate: Release
1.3 and Balalaika-FBC Wide Rows and Scan Enable Hold: Release 1.4.

## Status

Release 1.4 was built by `make signoff` in a clean checkout of commit
c119304 in an empty build folder (27 Dec, 08:25 to 11:08 for the GDS, 12:38
for the end of sign-off). Its sign-off run ended in:

    SIGNOFF PASS fbc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

and the project's own checks (floorplan, SLVT share, gating, scan shift,
power at three loads, idle power by group, clock tree, the forced-open
comparison and the four-state reset simulation) all passed.
`signoff run --release` on that build, with an output folder of its own,
ended in the same line, the record check included. `make handoff-views` on
it passed its check (10 views agree, 737 ports, 121,402 cells).

Its netlist, placed, clock tree, routed, ECO and final databases, final
netlist and DEF equal those of the first build of Release 1.4 (in the
working checkout) byte for byte; the SPEF and the GDS differ only in their
date fields (Balalaika-FBC Wide Rows and Scan Enable Hold: Release 1.4,
section 4). That first build was signed off with `--release` before the
clean rebuild.

Closed:
- Release 1.4, signed off by `make signoff` from a clean checkout in an
  empty build folder and by `signoff run --release` on that build
- specification, interface, integration notes and the review table, with
  the block clock gate of Release 1.3 (review rows BG-1 to BG-5) and the
  word bound of Release 1.4
- bit-exact reference model and its case files
- RTL with three engines, the busy table index of Release 1.2, the block
  clock gate and the word bound by coded size; the testbench, with the
  wide-row sequences and an interval window that waits for its last beat
- forced-open comparison of every bench and wake run, eleven dropped-term
  faults, wake runs from a closed gate, shift and reset simulations from a
  closed gate
- flow from RTL to GDS driven by make, with the block gate cloned into the
  upper tree
- power at three loads and idle power by clock group on Release 1.2 and
  Release 1.3 (Balalaika-FBC Power Run, sections 8 and 9)
- hold removed only at the crossings' first flops, so `scan_en` keeps its
  hold check into chain 15 in `shift`
- CI (`.ci/run`) passed on a clean checkout of 794711b in 1,538 s (empty HOME),
  and on the landing of c119304 in 1,474 s

Open:
- hold cells 3,572 against 3,000, and 1,927 on the SRAM inputs against 836
  (pending list)
- quarter-load cell power 3.7% under Release 1.2's (full load 1.4% under),
  outside the band of 2% on the low side; its cause is not broken down
- the slot ports give no activity term of the block gate, and the gathered
  register's `request_change` input is redundant (Balalaika-FBC Block Clock
  Gate: Release 1.3, section 7)
- the block gate copies stand at the second level of the upper tree, below
  a last trunk stage, and not at the first as planned
- cell count 2.2 times the planned 50,000, at the smallest legal engine count
- three of the 30 drawn mutants survive, within the bar
- the E3 to E4 register pairs are not kept under one engine gate copy
- review rows DR-6 and DR-7 are covered at three engines, not at five
- the upper tree's rule doubles only the spacing, as no wider wire is legal
- 31 strides from 61 to 256 and stride 49 still lose rate (Balalaika-FBC
  Integration Notes, section 5.4)
- the rates are measured at three engines only; four and five engines are
  verified for function only
- the build's content stamps hash each constraint file whole, so a change
  of its comments alone rebuilds every stage after the floorplan

The reasons for the surviving mutants are given in Balalaika-FBC Design
Review, section 2, and the hold cells in Balalaika-FBC Block Clock Gate:
Release 1.3, section 3.

## Tools

The project needs the `signoff` command of this machine, which is its
sign-off: only `SIGNOFF PASS` from `make signoff` signs the block off. It also
needs Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout, Python 3 with NumPy, GNU make, and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME` (default `/opt/orfs/flow`).

## Test command

```sh
.ci/run
```

`.ci/run` runs `make ci`: the reference model's tests, the engine unit
testbench, the four-state reset simulation, the comparison of every bench
and wake run against a copy with the block gate forced open, `signoff run
--only lock,design,bench,mutants,coverage`, the flow through placement
(which stops on an unconstrained endpoint, an SDC object that matches
nothing, an illegal macro or an unconnected supply), `signoff run --early`
on the placed database and the floorplan check.

## Build

| Target | Result |
|---|---|
| `make place` | synthesis, floorplan, power grid, scan flops and placement in `build/fbc/` |
| `make gds` | clock tree, routing, ECO, final database and GDS |
| `make handoff` | GDS, abstract LEF, Liberty, netlist, SPEF and SDC in `build/handoff/` |
| `make signoff` | the whole sign-off run and the project's own checks |
| `make checks` | clock tree, gating, SLVT share, power, idle power by group and scan shift checks on `CHECK_DB` |
| `make rtl-checks` | the forced-open comparison of every bench and wake run, and the four-state reset simulation |
| `make check-wake` | the wake runs alone |
| `make check-hold-cells` | hold cells by path class on `CHECK_DB` |
| `make report-setup-paths` | the 20 worst setup paths at SS with their hold cells and clock skew, on `CHECK_DB` and `SPEF` |
| `make strides` | the counted shares of strided tiles on the busy table index (`runs/busy_index_strides.txt`) |

Each stage is rebuilt only when the content of its inputs changes.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench |
| `tests/` | case files from the model, unit benches, wake runs, forced-open comparison, faults, X-check, scan shift, power activity |
| `model/` | bit-exact reference model and its case generator |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts by stage |
| `scripts/` | the project's own target checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, layout picture |
