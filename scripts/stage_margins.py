#!/usr/bin/env python3
# ============================================================================
# stage_margins.py
# Stage setup WNS against the sign-off WNS
# ============================================================================

import argparse
import json
import math
import re
import sys
import tomllib
from pathlib import Path

REPO_ROOT = Path(__file__).resolve().parent.parent
MARGINS = REPO_ROOT / "flow" / "stage_margins.toml"
LOGS = REPO_ROOT / "build" / "orfs" / "logs" / "sky130hd" / "vsb_sched" / "base"
SIGNOFF_REPORT = REPO_ROOT / "build" / "signoff" / "vsb_sched" / "report.json"

DIRECTIONS = ("optimistic", "pessimistic", "either")
SLACK_TEXT = re.compile(r"^\s*(-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?) ns\b")
WORST_SLACK = re.compile(r"^worst slack max (\S+)\s*$")


class Missing(Exception):
    pass


# ----------------------------------------------------------------------------
# Margin table
# ----------------------------------------------------------------------------

def read_margins(path):
    table = tomllib.loads(path.read_text())
    stages = table.get("stage", [])
    if not stages:
        raise Missing(f"{path.name}: no [[stage]] entries")
    for stage in stages:
        for key in ("name", "margin_ns", "direction", "file", "leaves_out"):
            if key not in stage:
                raise Missing(f"{path.name}: stage {stage.get('name', '?')} has no {key}")
        if stage["direction"] not in DIRECTIONS:
            raise Missing(f"{path.name}: stage {stage['name']} direction '{stage['direction']}'")
        if not stage["margin_ns"] >= 0:
            raise Missing(f"{path.name}: stage {stage['name']} margin {stage['margin_ns']}")
        if ("metric" in stage) == ("hook" in stage):
            raise Missing(f"{path.name}: stage {stage['name']} needs either metric or hook")
    if "check" not in table.get("signoff", {}) or "item" not in table["signoff"]:
        raise Missing(f"{path.name}: [signoff] needs check and item")
    return table


# ----------------------------------------------------------------------------
# Stage figures
# ----------------------------------------------------------------------------

def number(text, where):
    try:
        value = float(text)
    except (TypeError, ValueError):
        raise Missing(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise Missing(f"{where}: '{text}' is not a finite number")
    return value


def metric_figure(path, key):
    try:
        metrics = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Missing(f"{path.name}: unparsed JSON ({error})")
    if key not in metrics:
        raise Missing(f"{path.name}: no {key}")
    return number(metrics[key], f"{path.name} {key}")


# The hook's block runs from its source line to the stage's write_db of its
# database. Exactly one worst-slack line must stand in it, so a cut log or a
# hook that reports twice fails instead of giving a figure from elsewhere.
def hook_figure(path, hook, database):
    lines = path.read_text(errors="replace").splitlines()
    start = next((index for index, line in enumerate(lines)
                  if re.match(rf"^source \S*/{re.escape(hook)}\s*$", line)), None)
    if start is None:
        raise Missing(f"{path.name}: no line that sources {hook}")
    end = next((index for index in range(start + 1, len(lines))
                if re.match(rf"^write_db \S*/{re.escape(database)}\s*$", lines[index])), None)
    if end is None:
        raise Missing(f"{path.name}: {hook} never reached write_db of {database}")
    found = [WORST_SLACK.match(line) for line in lines[start:end]]
    found = [match.group(1) for match in found if match]
    if len(found) != 1:
        raise Missing(f"{path.name}: {len(found)} 'worst slack max' lines after {hook}, expected 1")
    return number(found[0], f"{path.name} worst slack max")


def stage_figure(stage, logs):
    path = logs / stage["file"]
    if not path.is_file():
        raise Missing(f"missing {path}")
    if "metric" in stage:
        return metric_figure(path, stage["metric"]), f"{stage['file']} {stage['metric']}"
    figure = hook_figure(path, stage["hook"], stage.get("database", ""))
    return figure, f"{stage['file']} after {stage['hook']}"


# ----------------------------------------------------------------------------
# Sign-off figure
# ----------------------------------------------------------------------------

def signoff_figure(path, check, item):
    if not path.is_file():
        raise Missing(f"missing {path}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Missing(f"{path.name}: unparsed JSON ({error})")
    entry = report.get("checks", {}).get(check)
    if not isinstance(entry, dict):
        raise Missing(f"{path.name}: no check {check} (not run: {report.get('not_run', [])})")
    items = [found for found in entry.get("items", []) if found.get("name") == item]
    if len(items) != 1:
        raise Missing(f"{path.name}: {len(items)} items {check}:{item}, expected 1")
    text = items[0].get("text", "")
    match = SLACK_TEXT.match(text)
    if not match:
        raise Missing(f"{path.name}: unparsed text of {check}:{item}: '{text[:80]}'")
    return number(match.group(1), f"{path.name} {check}:{item}")


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

# The offset is counted in the stage's own direction, so it lies in
# [0, margin] when the stage holds. A stage whose estimate may read on either
# side counts it as the stage figure less sign-off, and holds within
# [-margin, margin].
def judge(stage, figure, signoff):
    if stage["direction"] == "either":
        offset = figure - signoff
        if abs(offset) > stage["margin_ns"] + 1e-9:
            side = "above" if offset > 0 else "below"
            return offset, f"{abs(offset):.3f} ns {side} sign-off, margin {stage['margin_ns']:.3f} ns either way"
        return offset, ""
    offset = figure - signoff if stage["direction"] == "optimistic" else signoff - figure
    if offset < -1e-9:
        return offset, f"reads {'lower' if stage['direction'] == 'optimistic' else 'higher'} than sign-off"
    if offset > stage["margin_ns"] + 1e-9:
        return offset, f"{offset:.3f} ns beyond sign-off, margin {stage['margin_ns']:.3f} ns"
    return offset, ""


def main():
    parser = argparse.ArgumentParser(description="Stage setup WNS against the sign-off WNS")
    parser.add_argument("--logs", type=Path, default=LOGS, help="the flow's log folder")
    parser.add_argument("--signoff", type=Path, default=SIGNOFF_REPORT, help="the sign-off report.json")
    parser.add_argument("--margins", type=Path, default=MARGINS, help="the margin table")
    args = parser.parse_args()

    try:
        table = read_margins(args.margins)
    except (OSError, tomllib.TOMLDecodeError, Missing) as error:
        sys.exit(f"stage_margins: FAIL, margin table: {error}")

    problems = []
    try:
        signoff = signoff_figure(args.signoff, table["signoff"]["check"], table["signoff"]["item"])
    except (OSError, Missing) as error:
        signoff = None
        problems.append(str(error))

    rows = []
    for stage in table["stage"]:
        try:
            figure, source = stage_figure(stage, args.logs)
        except (OSError, Missing) as error:
            problems.append(f"{stage['name']}: {error}")
            rows.append((stage, None, "", None, "no figure"))
            continue
        if signoff is None:
            rows.append((stage, figure, source, None, "no sign-off figure"))
            continue
        offset, miss = judge(stage, figure, signoff)
        if miss:
            problems.append(f"{stage['name']} {miss}")
        rows.append((stage, figure, source, offset, miss or "within"))

    item = f"{table['signoff']['check']}:{table['signoff']['item']}"
    shown = f"{signoff:.3f} ns" if signoff is not None else "missing"
    print(f"Setup WNS by stage against sign-off {item}, {shown}")
    print(f"Layer RC table: {table.get('rc_table', 'not named')}\n")
    print(f"{'Stage':<14} {'WNS ns':>8} {'Offset ns':>10} {'Margin ns':>10}  {'Direction':<12} {'Result':<40} Source")
    for stage, figure, source, offset, result in rows:
        figure_text = f"{figure:8.3f}" if figure is not None else f"{'-':>8}"
        offset_text = f"{offset:10.3f}" if offset is not None else f"{'-':>10}"
        print(f"{stage['name']:<14} {figure_text} {offset_text} {stage['margin_ns']:10.3f}  "
              f"{stage['direction']:<12} {result:<40} {source}")
    print()
    for stage, figure, _, offset, _ in rows:
        if offset is not None:
            print(f"FIGURE stage_offset_{stage['name'].replace(' ', '_')}_ns {offset:.3f}")

    if problems:
        sys.exit("stage_margins: FAIL, " + "; ".join(problems))
    print("stage_margins: PASS, every stage within its margin of sign-off")


if __name__ == "__main__":
    main()
