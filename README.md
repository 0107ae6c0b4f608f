# Beauly-DME

Beauly-DME is the defect moment engine of a wafer surface scanner's collector board, in IHP SG13G2
at 115 MHz. An on-die converter (`beauly_adc`) delivers two 12-bit collector samples per core clock.
The chip maps every sample to wafer coordinates, groups the samples above threshold into objects that
span several revolutions of the spiral scan, and sends one 128-bit record for each closed object over a
16-bit board port. Configuration and counters travel on the scanner head's serial register ring. The
chip is one flat level, `beauly_chip`: a 59-pad ring, the converter span of nine bond pads, the
converter macro and the core with nine SRAM macros.

![placed chip](runs/@PICTURE@)

@STATUS@

## Targets and results

@TARGETS@

## What is closed and what is open

@OPEN@

## Building and testing

The project needs the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, OpenROAD, KLayout and the IHP
SG13G2 kit in `$PDK_ROOT`. `build/` is scratch space; it may be a link to a cache folder.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the RTL lint, `signoff run signoff/beauly_chip.toml --only lock,design,bench,mutants`, the
layout flow through placement with its checks (unconstrained endpoints, unmatched constraints, illegal
macros, unconnected supplies), `signoff run --early` on the placed database, the project's floorplan and
scan check, and every unit bench, and ends with a line `N passed, N failed`.

Other targets:

| target | what it does |
|---|---|
| `make bench` | the chip testbench, twelve runs against the reference model |
| `make unit` | the unit benches under `tests/unit/` |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make synth floorplan place` | the layout flow stages into `build/flow/` |
| `make model` | the Murphi models of the linker's bank protocol (outside CI, about two minutes) |
| `make signoff` | the whole flow and the full sign-off run (hours) |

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
