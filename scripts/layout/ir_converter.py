#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ir_converter.py : static drop and current at the converter's supply pins
# ----------------------------------------------------------------------------
import argparse
import csv
import math
import pathlib
import sys
import tomllib

CONVERTER = "u_adc"
PINS = {"dvdd": "power", "dvss": "ground"}
CURRENT_MA = 8.0
CURRENT_TOLERANCE = 0.1

# The drop inside the macro adds to the chip's, so the chip grid keeps the
# rail's limit less the share that the integration notes leave to the macro.
MACRO_SHARE_PCT = 0.5
LIMITS = pathlib.Path(__file__).resolve().parents[2] / "signoff" / "beauly_chip.limits.toml"


def stop(text):
    print(f"FAIL ir_read {text}")
    sys.exit(1)


def read_rows(path, columns):
    try:
        with open(path, newline="") as stream:
            reader = csv.DictReader(stream)
            if not set(columns) <= set(reader.fieldnames or []):
                stop(f"{path} lacks the columns {', '.join(columns)}")
            return list(reader)
    except OSError as error:
        stop(f"cannot read {path} ({error.strerror})")


def number(row, column, path):
    try:
        value = float(row[column])
    except (TypeError, ValueError):
        value = math.nan
    if not math.isfinite(value):
        stop(f"{path} holds '{row[column]}' as {column}")
    return value


failures = 0


def report(name, passed, text):
    global failures
    print(f"{'PASS' if passed else 'FAIL'} {name} {text}")
    failures += not passed


# ----------------------------------------------------------------------------
# Arguments and limit
# ----------------------------------------------------------------------------
parser = argparse.ArgumentParser(description="Static drop and current at the converter's supply pins.")
parser.add_argument("ir_folder", type=pathlib.Path, help="ir folder of a sign-off run (NET.voltage.csv, NET.current.csv)")
parser.add_argument("--supply", type=float, default=1.2, help="supply of the analysed corner in V")
parser.add_argument("--limits", type=pathlib.Path, default=LIMITS, help="limits file that holds ir_drop_pct")
parser.add_argument("--table", type=pathlib.Path, help="reStructuredText table of the figures to write")
arguments = parser.parse_args()
supply = arguments.supply

try:
    rail_pct = float(tomllib.loads(arguments.limits.read_text())["limits"]["ir_drop_pct"])
except (OSError, tomllib.TOMLDecodeError, KeyError, TypeError, ValueError) as error:
    stop(f"no ir_drop_pct in {arguments.limits} ({error})")
limit_pct = rail_pct - MACRO_SHARE_PCT

# ----------------------------------------------------------------------------
# Converter rows of the voltage files
# ----------------------------------------------------------------------------

# Each voltage file holds one supply net. The converter's row names the pin
# and the grid node that feeds it.
voltage_files = sorted(arguments.ir_folder.glob("*.voltage.csv"))
if not voltage_files:
    stop(f"no NET.voltage.csv in {arguments.ir_folder}")

found = {}
for path in voltage_files:
    rows = read_rows(path, ["Instance", "Terminal", "X location", "Y location", "Voltage"])
    voltages = [number(row, "Voltage", path) for row in rows]
    if not voltages:
        stop(f"{path} holds no voltage")
    for row, voltage in zip(rows, voltages):
        if row["Instance"].replace("\\", "") == CONVERTER and row["Terminal"] in PINS:
            found[row["Terminal"]] = dict(path=path, voltage=voltage, highest=max(voltages), lowest=min(voltages),
                                          x=number(row, "X location", path), y=number(row, "Y location", path))

for pin in PINS:
    if pin not in found:
        stop(f"no row of {CONVERTER}/{pin} in the voltage files of {arguments.ir_folder}")

# ----------------------------------------------------------------------------
# Drop at each pin
# ----------------------------------------------------------------------------
limit_mv = limit_pct / 100 * supply * 1e3
figures = {}
for pin, kind in PINS.items():
    entry = found[pin]

    # A file solved at another supply would be judged against the wrong rail
    if kind == "power" and not 0.9 * supply < entry["highest"] <= supply + 1e-6:
        stop(f"{entry['path']} peaks at {entry['highest']:.4f} V, not at a {supply} V supply")
    if kind == "ground" and entry["lowest"] < -1e-6:
        stop(f"{entry['path']} falls to {entry['lowest']:.4f} V on a ground net")

    drop_mv = abs(entry["voltage"] - (supply if kind == "power" else 0.0)) * 1e3
    figures[pin] = dict(voltage=entry["voltage"], drop_mv=drop_mv)
    report(f"ir_{pin}", drop_mv <= limit_mv,
           f"{drop_mv:.2f} mV ({100 * drop_mv / (supply * 1e3):.2f}% of {supply} V) at {CONVERTER}/{pin} "
           f"({entry['x']:g}, {entry['y']:g}), limit {limit_mv:.1f} mV ({limit_pct:g}%, the rail's {rail_pct:g}% "
           f"less {MACRO_SHARE_PCT:g}% inside the macro)")

# ----------------------------------------------------------------------------
# Current into each pin
# ----------------------------------------------------------------------------

# The pin is taken as the strip of nodes on one vertical line through the
# point of the voltage file. Only the converter draws from that strip, so the
# segments that leave it carry the converter's current.
for pin in PINS:
    entry = found[pin]
    path = entry["path"].with_name(entry["path"].name.replace(".voltage.csv", ".current.csv"))
    ends = [(f"Node{end} Layer", f"Node{end} X location", f"Node{end} Y location") for end in (0, 1)]
    line = round(entry["x"], 3)

    segments = []
    for row in read_rows(path, [column for end in ends for column in end] + ["Current"]):
        first, second = [(row[layer], round(number(row, x, path), 3), number(row, y, path)) for layer, x, y in ends]
        if line in (first[1], second[1]):
            segments.append((first, second, abs(number(row, "Current", path))))

    neighbours = {}
    for first, second, _ in segments:
        if first[0] == second[0] and first[1] == second[1] == line:
            neighbours.setdefault(first, []).append(second)
            neighbours.setdefault(second, []).append(first)
    strip = set()
    waiting = [min(neighbours, key=lambda node: abs(node[2] - entry["y"]))] if neighbours else []
    while waiting:
        node = waiting.pop()
        if node not in strip:
            strip.add(node)
            waiting.extend(neighbours[node])

    leaving = [current for first, second, current in segments if (first in strip) != (second in strip)]
    drawn_ma = sum(leaving) * 1e3
    figures[pin]["current_ma"] = drawn_ma
    report(f"ir_current_{pin}", bool(leaving) and abs(drawn_ma - CURRENT_MA) <= CURRENT_TOLERANCE * CURRENT_MA,
           f"{drawn_ma:.2f} mA into {CONVERTER}/{pin} over {len(leaving)} segments, "
           f"expected {CURRENT_MA:g} mA +- {CURRENT_TOLERANCE:.0%}")

if arguments.table:
    rule = "=================  ==========  =========  ======  ==========  =========="
    lines = [
        "Static drop at the converter", "============================", "",
        f".. Written by scripts/layout/ir_converter.py from {arguments.ir_folder}.", "",
        f"The table below gives the static drop at each supply pin of ``{CONVERTER}`` from its rail at",
        f"{supply:g} V, with the current drawn through the pin, against {limit_mv:.1f} mV ({limit_pct:g}%) and",
        f"{CURRENT_MA:g} mA.", "",
        rule, f"{'Pin':17s}  {'Voltage':>10s}  {'Drop':>9s}  {'Drop':>6s}  {'Current':>10s}  {'Result':>10s}",
        f"{'':17s}  {'(V)':>10s}  {'(mV)':>9s}  {'(%)':>6s}  {'(mA)':>10s}  {'':>10s}", rule,
    ]
    for pin, figure in figures.items():
        passed = figure["drop_mv"] <= limit_mv and abs(figure["current_ma"] - CURRENT_MA) <= CURRENT_TOLERANCE * CURRENT_MA
        lines.append(f"{'``' + CONVERTER + '/' + pin + '``':17s}  {figure['voltage']:10.4f}  {figure['drop_mv']:9.2f}  "
                     f"{100 * figure['drop_mv'] / (supply * 1e3):6.2f}  {figure['current_ma']:10.2f}  "
                     f"{'pass' if passed else 'fail':>10s}")
    lines += [rule, ""]
    arguments.table.write_text("\n".join(lines))

if failures:
    print(f"ir_converter: {failures} of 4 items fail on {arguments.ir_folder}")
    sys.exit(1)
print(f"ir_converter: every item passes on {arguments.ir_folder}")
