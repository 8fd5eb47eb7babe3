#!/usr/bin/env python3
# ============================================================================
# power_groups.py
# Power of the sign-off run by group: clock network, sequential,
# combinational, SRAMs
# ============================================================================
#
# Reads the instance table that the sign-off command writes with its power
# check (power/instances.tsv: instance, cell, internal, switching, leakage and
# total power in W) and the macro power that the specification's limits add to
# each SRAM instance (macro_mw in the limits file). Fails on a missing file, a
# line it cannot read, or a table without SRAMs.
#
#   python3 scripts/power_groups.py build/signoff/vsb_sched/power/instances.tsv
#                                   [--limits signoff/vsb_sched.limits.toml]

import argparse
import re
import sys
import tomllib
from pathlib import Path

CLOCK = re.compile(r"sky130_fd_sc_hd__(clkbuf|clkinv|clkinvlp|sdlclkp|dlclkp)_\d+$")
SEQUENTIAL = re.compile(r"sky130_fd_sc_hd__(s?df|s?edf|dl[xr]|dlrt|dlxb|dlxt|sdl[xr])\w*_\d+$")
SRAM = re.compile(r"sky130_sram_\w+$")
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def group_of(cell):
    if SRAM.match(cell):
        return "SRAMs"
    if CLOCK.match(cell):
        return "Clock network"
    if SEQUENTIAL.match(cell):
        return "Sequential"
    return "Combinational"


def main():
    parser = argparse.ArgumentParser(description="Power of the sign-off run by group")
    parser.add_argument("table", type=Path, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--limits", type=Path, default=Path("signoff/vsb_sched.limits.toml"))
    args = parser.parse_args()

    try:
        limits = tomllib.loads(args.limits.read_text())
        lines = args.table.read_text().splitlines()
    except (OSError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"power_groups: FAIL, {error}")
    added_mw = {}
    for section in limits.values():
        if isinstance(section, dict) and isinstance(section.get("macro_mw"), dict):
            added_mw.update(section["macro_mw"])
    if not added_mw:
        sys.exit(f"power_groups: FAIL, no macro_mw in {args.limits}")
    if not lines or lines[0].split("\t") != COLUMNS:
        sys.exit(f"power_groups: FAIL, {args.table} does not start with the columns {' '.join(COLUMNS)}")

    groups = {name: 0.0 for name in ("Clock network", "Sequential", "Combinational", "SRAMs")}
    macros = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            if len(fields) != len(COLUMNS):
                raise ValueError(f"{len(fields)} fields")
            total_mw = float(fields[5]) * 1e3
        except ValueError as error:
            sys.exit(f"power_groups: FAIL, line {number} of {args.table} not read ({error})")
        cell = fields[1]
        group = group_of(cell)
        if group == "SRAMs":
            if cell not in added_mw:
                sys.exit(f"power_groups: FAIL, no macro_mw for {cell}")
            count, liberty = macros.get(cell, (0, 0.0))
            macros[cell] = (count + 1, liberty + total_mw)
            total_mw += added_mw[cell]
        groups[group] += total_mw
    if not macros:
        sys.exit(f"power_groups: FAIL, no SRAM in {args.table}")

    print("Group                 Power, mW")
    for name, value in groups.items():
        print(f"{name:<20} {value:10.2f}")
    print(f"{'Total':<20} {sum(groups.values()):10.2f}")
    print()
    print("Macro                              Count  Liberty each, mW  With macro_mw each, mW")
    liberty_total = 0.0
    for cell, (count, liberty) in sorted(macros.items(), reverse=True):
        liberty_total += liberty
        print(f"{cell:<34} {count:5d}  {liberty / count:16.2f}  {liberty / count + added_mw[cell]:22.2f}")
    print(f"Without macro_mw the block draws {sum(groups.values()) - sum(added_mw[c] * n for c, (n, _) in macros.items()):.2f} mW"
          f" (SRAMs by Liberty {liberty_total:.2f} mW)")


if __name__ == "__main__":
    main()
