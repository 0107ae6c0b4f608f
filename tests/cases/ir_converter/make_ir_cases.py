#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_ir_cases.py : small good and damaged power-grid results
# ----------------------------------------------------------------------------
import argparse
import csv
import pathlib

VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                   "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]

# Converter pins by net, with their supply and grid node in the placed layout in um
PINS = {"VDD": ("dvdd", 1.2, 757.88, 1739.84), "VSS": ("dvss", 0.0, 757.88, 1339.84)}


def read(path):
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        return reader.fieldnames, list(reader)


def write(path, columns, rows):
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(columns)
        writer.writerows(rows)


# A converter pin strip fed by two strap stubs of 4 mA each, 6 mV from its
# supply, next to a cell, a pad and a via that carries no converter current
def synthetic(folder):
    folder.mkdir(parents=True, exist_ok=True)
    for net, (pin, supply, x, y) in PINS.items():
        sign = -1 if supply else 1
        voltages = [
            ["u_core.u_frontend.capture_a_reg_0_", net, "Metal1", "812.16", f"{y + 3.78:.2f}", f"{supply + sign * 0.0051:.6f}"],
            [f"u_pad_{net.lower()}_4", net.lower(), "Metal1", "105.00", "927.00", f"{supply:.6f}"],
            ["u_adc", pin, "Metal1", f"{x:.2f}", f"{y:.2f}", f"{supply + sign * 0.0060:.6f}"],
        ]
        currents = [
            ["TopMetal1", f"{x:.4f}", f"{y - 60:.4f}", "TopMetal1", f"{x:.4f}", f"{y - 20:.4f}", "0.000e+00"],
            ["TopMetal1", f"{x:.4f}", f"{y - 20:.4f}", "TopMetal1", f"{x:.4f}", f"{y:.4f}", "4.000e-03"],
            ["TopMetal1", f"{x:.4f}", f"{y:.4f}", "TopMetal1", f"{x:.4f}", f"{y + 20:.4f}", "4.000e-03"],
            ["TopMetal1", f"{x:.4f}", f"{y + 20:.4f}", "TopMetal1", f"{x:.4f}", f"{y + 60:.4f}", "0.000e+00"],
            ["TopMetal1", f"{x:.4f}", f"{y - 20:.4f}", "TopMetal1", f"{x + 6:.4f}", f"{y - 22.5:.4f}", "4.000e-03"],
            ["TopMetal1", f"{x:.4f}", f"{y + 20:.4f}", "TopMetal1", f"{x + 6:.4f}", f"{y + 17.5:.4f}", "4.000e-03"],
            ["TopMetal1", f"{x + 6:.4f}", f"{y - 22.5:.4f}", "TopMetal2", f"{x + 12:.4f}", f"{y - 22.5:.4f}", "4.000e-03"],
            ["Metal1", "812.1600", f"{y + 3.78:.4f}", "Metal1", "814.6200", f"{y + 3.78:.4f}", "7.339e-08"],
        ]
        write(folder / f"{net}.voltage.csv", VOLTAGE_COLUMNS, voltages)
        write(folder / f"{net}.current.csv", CURRENT_COLUMNS, currents)


# Copy of a results folder with each converter pin moved 30 mV away from its
# supply and every current doubled, as when the converter's power is counted
# twice, so that all four items must fail
def damaged(source, folder):
    folder.mkdir(parents=True, exist_ok=True)
    for path in source.glob("*.voltage.csv"):
        columns, rows = read(path)
        for row in rows:
            if row["Instance"].replace("\\", "") == "u_adc" and row["Terminal"] in ("dvdd", "dvss"):
                shift = -0.030 if row["Terminal"] == "dvdd" else 0.030
                row["Voltage"] = f"{float(row['Voltage']) + shift:.6f}"
        write(folder / path.name, columns, [list(row.values()) for row in rows])
    for path in source.glob("*.current.csv"):
        columns, rows = read(path)
        for row in rows:
            row["Current"] = f"{2 * float(row['Current']):.6e}"
        write(folder / path.name, columns, [list(row.values()) for row in rows])


# Copy of a results folder that has lost the row of the converter's dvss pin
def missing(source, folder):
    folder.mkdir(parents=True, exist_ok=True)
    for path in source.glob("*.voltage.csv"):
        columns, rows = read(path)
        kept = [row for row in rows if not (row["Instance"].replace("\\", "") == "u_adc" and row["Terminal"] == "dvss")]
        write(folder / path.name, columns, [list(row.values()) for row in kept])
    for path in source.glob("*.current.csv"):
        columns, rows = read(path)
        write(folder / path.name, columns, [list(row.values()) for row in rows])


parser = argparse.ArgumentParser(description="Good and damaged inputs of the converter's drop check.")
parser.add_argument("--synthetic", type=pathlib.Path, help="folder to write a small good input into")
parser.add_argument("--damage", nargs=2, type=pathlib.Path, metavar=("SOURCE", "BAD"),
                    help="results folder to copy, and the folder for its damaged copy")
parser.add_argument("--missing", nargs=2, type=pathlib.Path, metavar=("SOURCE", "BAD"),
                    help="results folder to copy, and the folder for its copy without the dvss row")
arguments = parser.parse_args()
if not (arguments.synthetic or arguments.damage or arguments.missing):
    parser.error("give --synthetic, --damage, --missing or several")
if arguments.synthetic:
    synthetic(arguments.synthetic)
if arguments.damage:
    damaged(*arguments.damage)
if arguments.missing:
    missing(*arguments.missing)
