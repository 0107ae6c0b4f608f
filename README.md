# Beauly-DME

Beauly-DME is the defect moment engine of a wafer surface scanner's collector board, in IHP SG13G2
at 115 MHz. An on-die converter (`beauly_adc`) delivers two 12-bit collector samples per core clock.
The chip maps every sample to wafer coordinates, groups the samples above threshold into objects that
span several revolutions of the spiral scan, and sends one 128-bit record for each closed object over a
16-bit board port. Configuration and counters travel on the scanner head's serial register ring. The
chip is one flat level, `beauly_chip`: a 59-pad ring, the converter span of nine bond pads, the
converter macro and the core with nine SRAM macros.

![placed chip](runs/place_third_small.png)

**Status.** The chip is not signed off. The RTL is frozen at commit 52a7828 (`runs/README.rst`,
section RTL freeze). The flow now runs past placement through the clock tree and its repair, global
routing and a bounded detailed route, and has a finishing stage that streams the GDS and draws the
seal ring and fill (`flow/seal_fill.py`, run on the tree database only). No routed GDS and no whole
`signoff run` exist yet: global routing leaves overflow in the core's middle band, and the bounded
detailed route of that guide still had 144,687 violations after two of its three iterations (`runs/route_first.rst`). The
project's own checks are in place and have run on the placed and tree databases. The figures below
come from commit 5e3ce83 (RTL of 52a7828) unless a row names another. The chip is one flat level,
so the sign-off command's timing, once run, is the flat timing of the whole chip.

## Targets and results

The table gives each target of the requirements against the measured result and the run that
measured it.

| target | limit | measured | run | state |
|---|---|---|---|---|
| throughput of the sustained workload | at least 115 Msample/s | 115.01 Msample/s | chip bench `test=workload` (`signoff run --only bench`) | met |
| chip bench | every run passes | 12 of 12 | `signoff run --only lock,design,bench,mutants,coverage` in CI | met |
| mutants | 85% of 30, 70% of 20 in control | 27 of 30, 18 of 20 | same run | met |
| coverage | 90% of lines and branches | 99.03% of lines, 96.60% of branches | same run | met |
| setup, after the clock tree | no negative slack | -4.26 ns, 4,620 endpoints, in the linker banks | `runs/route_first.rst` (tree stage, placement parasitics) | missed |
| setup and hold at slow and fast, signed off | no negative slack | not run (no routed database) | whole sign-off run | open |
| converter interface | data valid 5.65 ns after its clock, range and enable 5.65 ns setup | `en` -2.00 ns, `range_a` -0.05 ns setup, `dout_b[0]` -0.003 ns hold at slow (placement parasitics) | `scripts/layout/converter_timing.tcl` on the tree database | missed |
| clock insertion and skew | at most 3.5 ns, skew within 0.6 ns, `u_adc/clk` included | `clk_core` 4.03 ns and 1.80 ns at slow (placement parasitics) | `scripts/layout/clock_tree.tcl` on the tree database | missed |
| scan shift | four balanced chains, shifting | 3311, 3312, 3311 and 3311 flops, 4 lockup latches, every chain shifts its length | `scripts/scan/run.sh` on the tree database | chains met; shift timing at 25 MHz open (needs the routed sign-off run) |
| die and utilization | square, core-limited, 53% | die 3084.48 um square, core 2358.72 um, 51.5% of the free rows | `scripts/layout/floorplan_figures.tcl` on the placed database | within 53 +- 2% |
| converter keep-out | 40 um halo free of cells, no signal over the macro, grid ending at its edge | no cell in the halo, grid ending at its edge; signal wires not yet routed | `scripts/layout/keepout.tcl` on the tree database | met before routing |
| pad list | bond order as in the specification | 68 bond pads, `runs/pad_list.rst` | `scripts/layout/pad_list.tcl` | met |
| layers | signals Metal1 to TopMetal1, grid Metal5, TopMetal1, TopMetal2 | signals on Metal2 to TopMetal1, grid as required | flow settings | met |
| routing | no overflow, no DRC | global overflow 13,278; 144,687 violations after two detailed iterations | `runs/route_first.rst` | missed |
| seal ring and fill | present | kit seal ring, fill on Activ, GatPoly, Metal1 to TopMetal2 on the tree database's GDS; 800 um density windows around the converter fail | `flow/seal_fill.py`, `doc/layout_checks.rst` | step done, not yet on a routed GDS |
| static IR drop | within 2% per rail, 8 mA at the converter | not run (needs the whole sign-off run) | whole sign-off run and `scripts/layout/ir_converter.py` | open |
| cell count | about 31,000 cells (locked ceiling 62,000) | 118,624 cells without buffers and ties | `runs/cell_count.rst` | missed |

## What is closed and what is open

Closed:

- Specification (`doc/spec.rst`), interface (`doc/interface.rst`), converter integration notes
  (`doc/integration.rst`), the review table (`doc/design_review.rst`) and the layout checks
  (`doc/layout_checks.rst`).
- Bit-accurate reference model (`model/`), Murphi models of the linker's bank protocol.
- Full RTL of every unit and the chip with its 59 pads, frozen at 52a7828; converter views
  generated by `ip/beauly_adc/make_views.py`.
- Chip testbench with twelve runs against the model, nine unit benches, the four-state reset check,
  coverage in CI.
- SDC for `func` and `shift`; sign-off configuration; `signoff run --early` passes on the placed design.
- Layout flow from synthesis through clock tree, routing and finishing, with a saved database per
  stage.
- The project's own checks, each with a bad input that it fails on: scan shift simulation,
  four-state reset run, clock insertion and skew, converter interface timing, floorplan figures,
  converter keep-out, pad list in bond order, static drop at the converter.

Open (each is also in `runs/` or `signoff/pending`):

- Setup misses by 4.26 ns after the tree, in the linker banks, the linker controller and the
  segment builder, which were already about 2 ns short before layout.
- The macro clock tree (SRAMs and `u_adc/clk`) is not balanced against the register tree, so
  clock skew and insertion miss their limits and the converter's `en` and `range_a` miss setup.
- Global routing does not converge: the vertical layers overflow between the north and south SRAM
  rows, mostly on the linker's nets. The detailed route of this pass is dirty and antenna repair is
  off, so no routed GDS, no whole `signoff run` and no own check on a routed database exist yet.
- The converter's supply current is counted twice in the sign-off run's power (its Liberty
  carries the 9.6 mW that the limits' `macro_mw` adds again).
- The design is about 3.8 times the planned cell count and above the locked ceiling, so the sign-off
  check `size` fails (`runs/cell_count.rst`).
- A defect whose section on one track lies just after the index and on the next track just before it
  gives two records (`doc/design_review.rst`, case S4).
- CI takes about an hour, above its 20-minute aim.

## Building and testing

The project needs the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, OpenROAD, KLayout and the IHP
SG13G2 kit in `$PDK_ROOT`. `build/` is scratch space; it may be a link to a cache folder.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the RTL lint, `signoff run signoff/beauly_chip.toml --only lock,design,bench,mutants,coverage`,
the layout flow through placement with its checks (unconstrained endpoints, unmatched constraints,
illegal macros, unconnected supplies), `signoff run --early` on the placed database, the project's
floorplan and scan check, the four-state run, the own database checks on the placed database with
their bad inputs, the seal ring and fill step's bad inputs and every unit bench, and ends with a line
`N passed, N failed`.

Other targets:

| target | what it does |
|---|---|
| `make bench` | the chip testbench, twelve runs against the reference model |
| `make unit` | the unit benches under `tests/unit/` |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make synth floorplan place cts route final` | the layout flow stages into `build/flow/`, ending with `6_sealed.gds` |
| `make model` | the Murphi models of the linker's bank protocol (outside CI, about two minutes) |
| `make own-checks`, `make bad-inputs` | the project's own checks on the final database, and their bad inputs (`doc/layout_checks.rst`) |
| `make signoff` | the whole flow, the full sign-off run and the own checks (hours); `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `ip/beauly_adc/` | converter views (LEF, Liberty at three corners, black-box model) and their generator |
| `model/` | bit-accurate Python reference model, Murphi protocol models |
| `tb/`, `tests/` | chip testbench, unit benches, generated test cases |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's SDC |
| `flow/` | OpenROAD-flow-scripts configuration and the project's Tcl hooks |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes, design review, verification plan |
| `runs/` | run table, run records and layout pictures |
