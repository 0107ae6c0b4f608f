#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# manifest.py : list of hand-off views with generator and commit
# ----------------------------------------------------------------------------
import argparse
import hashlib
import pathlib
import subprocess
import sys

VIEWS = [
    ("beauly_chip.gds", "flow/seal_fill.sh", "layout with seal ring and fill"),
    ("beauly_chip.lef", "scripts/handoff/views.tcl", "abstract"),
    ("beauly_chip.v", "scripts/handoff/views.tcl", "netlist without physical-only cells"),
    ("beauly_chip_physical.v", "scripts/handoff/views.tcl", "netlist with every cell and the supplies"),
    ("beauly_chip_slow.lib", "scripts/handoff/timing_model.tcl", "timing model, slow_1p08V_125C"),
    ("beauly_chip_typ.lib", "scripts/handoff/timing_model.tcl", "timing model, typ_1p20V_25C"),
    ("beauly_chip_fast.lib", "scripts/handoff/timing_model.tcl", "timing model, fast_1p32V_m40C"),
    ("spef/slow.spef", "scripts/layout/extract.tcl", "parasitics, slow RC"),
    ("spef/typ.spef", "scripts/layout/extract.tcl", "parasitics, typical RC"),
    ("spef/fast.spef", "scripts/layout/extract.tcl", "parasitics, fast RC"),
    ("beauly_chip_func.sdc", "scripts/handoff/timing_model.tcl", "constraints of func, clocks propagated"),
    ("beauly_chip_shift.sdc", "scripts/handoff/timing_model.tcl", "constraints of shift, clocks propagated"),
    ("pad_list.rst", "scripts/layout/pad_list.tcl", "pad list in bond order"),
    ("beauly_adc/beauly_adc.lef", "ip/beauly_adc/make_views.py", "converter abstract"),
    ("beauly_adc/beauly_adc_slow.lib", "ip/beauly_adc/make_views.py", "converter timing, slow"),
    ("beauly_adc/beauly_adc_typ.lib", "ip/beauly_adc/make_views.py", "converter timing, typical"),
    ("beauly_adc/beauly_adc_fast.lib", "ip/beauly_adc/make_views.py", "converter timing, fast"),
    ("beauly_adc/beauly_adc_blackbox.v", "ip/beauly_adc/make_views.py", "converter black-box model"),
    ("beauly_adc/beauly_adc.sv", "written by hand", "converter simulation model"),
]


def git(*command):
    return subprocess.run(["git", *command], capture_output=True, text=True, check=True).stdout.strip()


parser = argparse.ArgumentParser(description="Writes MANIFEST.txt into a hand-off folder.")
parser.add_argument("folder", type=pathlib.Path, help="hand-off folder")
parser.add_argument("database", help="database that the views were written from")
arguments = parser.parse_args()

missing = [name for name, _, _ in VIEWS if not (arguments.folder / name).is_file()
           or (arguments.folder / name).stat().st_size == 0]
if missing:
    print(f"FAIL manifest missing or empty in {arguments.folder}: {', '.join(missing)}")
    sys.exit(1)

try:
    commit = git("rev-parse", "HEAD")
    changed = git("status", "--porcelain", "--untracked-files=no")
except (OSError, subprocess.CalledProcessError) as error:
    print(f"FAIL manifest cannot read the commit ({error})")
    sys.exit(1)

lines = [
    f"commit    {commit}{' with uncommitted changes' if changed else ''}",
    f"database  {arguments.database}",
    "",
    f"{'view':34s}  {'generator':34s}  {'sha256':16s}  content",
]
for name, generator, content in VIEWS:
    with open(arguments.folder / name, "rb") as stream:
        digest = hashlib.file_digest(stream, "sha256").hexdigest()[:16]
    lines.append(f"{name:34s}  {generator:34s}  {digest:16s}  {content}")
(arguments.folder / "MANIFEST.txt").write_text("\n".join(lines) + "\n")
print(f"PASS manifest {len(VIEWS)} views in {arguments.folder / 'MANIFEST.txt'}")
