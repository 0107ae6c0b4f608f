# Beauly-DME

Beauly-DME is the defect moment engine of a wafer surface scanner's collector board, in IHP SG13G2
at 115 MHz. An on-die converter (`beauly_adc`) delivers two 12-bit collector samples per core clock.
The chip maps every sample to wafer coordinates, groups the samples above threshold into objects that
span several revolutions of the spiral scan, and sends one 128-bit record for each closed object over a
16-bit board port. Configuration and counters travel on the scanner head's serial register ring. The
chip is one flat level, `beauly_chip`: a 59-pad ring, the converter span of nine bond pads, the
converter macro and the core with nine SRAM macros.

![routed, sealed and filled chip](runs/route_sealed_small.png)

**Status.** The chip is not signed off. The RTL is frozen at commit 52a7828 (`runs/README.rst`,
section RTL freeze). The flow runs from synthesis to a routed, sealed and filled GDS
(`6_sealed.gds`), and one whole `signoff run` has been made on it, with the project's own checks
(`runs/signoff_first.rst`). The run ended with `SIGNOFF FAIL`, and every failing item is listed in
`signoff/pending` with its figure. The layout is far from clean: global routing leaves overflow in
the core's middle band, the detailed route stops after one iteration with 58,224 markers, and
setup misses by 12.2 ns. The figures below come from that run, on the layout built by the flow of
commit 847bc57 (RTL of 52a7828), unless a row names another. The chip is one flat level, so the
sign-off command's timing is the flat timing of the whole chip.

## Targets and results

The table gives each target of the requirements against the measured result and the run that
measured it.

| target | limit | measured | run | state |
|---|---|---|---|---|
| throughput of the sustained workload | at least 115 Msample/s | 115.01 Msample/s | chip bench `test=workload` (`signoff run --only bench`) | met |
| chip bench | every run passes | 12 of 12 | `signoff run --only lock,design,bench,mutants,coverage` in CI | met |
| mutants | 85% of 30, 70% of 20 in control | 26 of 30, 18 of 20 | same run | met |
| coverage | 90% of lines and branches | 99.03% of lines, 96.60% of branches | same run | met |
| setup and hold, signed off | no negative slack | setup -12.20 ns (4,441 endpoints), recovery -2.46 ns, hold -0.31 ns in `func` at slow; recovery -7.64 ns in `shift` | whole sign-off run | missed |
| slew and capacitance | Liberty limits | 3,949 pins over slew, 1,738 over capacitance at slow | whole sign-off run | missed |
| converter interface | data valid 5.65 ns after its clock, range and enable 5.65 ns setup | `en` -2.40 ns, `range_a` -0.24 ns, `range_b` -0.19 ns setup, `dout_a[3]` -0.05 ns hold at slow | `scripts/layout/converter_timing.tcl`, extracted final layout | missed |
| clock insertion and skew | at most 3.5 ns, skew within 0.6 ns, `u_adc/clk` included | `clk_core` 4.97 ns and 2.67 ns at slow | `scripts/layout/clock_tree.tcl`, extracted final layout | missed |
| scan shift | four balanced chains, shifting | 3311, 3312, 3311 and 3311 flops, 4 lockup latches, every chain shifts its length | `scripts/scan/run.sh` on the final database | chains met; shift-mode timing missed (recovery) |
| die and utilization | square, core-limited, 53% | die 3084.48 um square, core 2358.72 um, 51.5% of the free rows | `scripts/layout/floorplan_figures.tcl` on the placed database | within 53 +- 2% |
| converter keep-out | 40 um halo free of cells, no signal over the macro, grid ending at its edge | no cell in the halo, grid ending at its edge; 105 signal wire shapes over the macro's south edge | `scripts/layout/keepout.tcl` on the final database | missed |
| analog straps | nine bond pads joined to the converter | every strap joins its pad to its pin | `scripts/layout/analog_straps.tcl` on the final database | met |
| pad list | bond order as in the specification | 68 bond pads, `runs/pad_list.rst` | `scripts/layout/pad_list.tcl` on the final database | met |
| layers | signals Metal1 to TopMetal1, grid Metal5, TopMetal1, TopMetal2 | signals on Metal2 to TopMetal1, grid as required | flow settings | met |
| routing | no overflow, no DRC, no antenna | global overflow 13,278; 58,224 router markers; 2,292 antenna nets; 35,903 DRC markers over 38 rules | whole sign-off run | missed |
| LVS | clean | no opens, 2,993 shorts | whole sign-off run | missed |
| seal ring and fill | present, density rules met | kit seal ring and fill on every layer; 7 of the 800 um density windows below 25% (Activ 2, Metal1 1, Metal2 3, Metal3 1), each over the converter, which has no layout; global densities within limits | current `flow/seal_fill.py` on the first routed layout, kit density deck (`runs/finishing_first.rst`) | present; density missed |
| power | no limit stated | 168.3 mW in `func` at typical | `signoff run --only power,ir` after commit 45397da | measured |
| static IR drop | within 2% per rail, 8 mA at the converter | 0.93% at `u_adc/dvdd`, 8.00 mA into each converter supply pin | same run and `scripts/layout/ir_converter.py` | met |
| cell count | about 31,000 cells (locked ceiling 62,000) | 118,620 cells without buffers and ties | whole sign-off run, `runs/cell_count.rst` | missed |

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
- Layout flow from synthesis to a routed GDS with seal ring and fill, with a saved database per
  stage, and one whole sign-off run on it.
- The project's own checks, each with a bad input that it fails on: scan shift simulation,
  four-state reset run, clock insertion and skew, converter interface timing, floorplan figures,
  converter keep-out, analog straps, pad list in bond order, static drop at the converter.

Open (each is also in `runs/` or `signoff/pending`):

- The design is about 3.8 times the planned cell count and above the locked ceiling, so the sign-off
  check `size` fails (`runs/cell_count.rst`). The linker's bank datapath is the largest part, and
  its nets are the main cause of the routing overflow and of the setup misses.
- Global routing does not converge, and the detailed route of one iteration leaves 58,224 router
  markers, 2,993 LVS shorts and the DRC markers of `runs/signoff_first.rst`. Antenna repair is off.
- Setup misses by 12.2 ns after routing; the reset distribution misses recovery in both modes; slew
  and capacitance miss at thousands of pins; hold misses at a few dozen endpoints.
- The macro clock tree (SRAMs and `u_adc/clk`) is not balanced against the register tree, so
  clock skew and insertion miss their limits, and the converter's `en` and `range_a`/`range_b`
  miss setup.
- The nine analog straps were special wiring on TopMetal2 in the first routed layout, so the
  sign-off `parasitics` and `routing` checks failed on them. Pins and straps are now ordinary
  TopMetal1 wiring (`runs/analog_straps_tm1.rst`), but no routed layout has been judged with them,
  so both rows stay in `signoff/pending`. A global route left with overflow still cuts the
  converter's corners through its obstruction.
- Seven 800 um density windows stay under 25%, each over the converter, whose black box holds no
  shape and no fill. The rest of each window lies above 25% (`runs/finishing_first.rst`).
- The pad ring blockages and the new fill have not been through a route and a sign-off run yet.
- The converter has no layout, so DRC and LVS see it as a black box.
- The reworked linker (`runs/linker_rework.rst`) keeps the 1.2 ns layout allowance of its unit
  timing check on every register path at the slow corner (1.42 ns worst), and stands at about
  39,900 cells against its aim of about 25,000. The layout has not been rebuilt with it, and the
  tree of the RTL before the slices were pipelined missed setup by 5.75 ns.
- CI takes about 25 minutes (23.5 on a fresh clone of commit 798903c), above its 20-minute aim.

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
