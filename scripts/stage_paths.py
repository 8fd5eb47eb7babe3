#!/usr/bin/env python3
# ============================================================================
# stage_paths.py
# Worst setup endpoints at placement against sign-off, term by term
# ============================================================================

import argparse
import json
import os
import re
import statistics
import subprocess
import sys
import tempfile
from pathlib import Path

USAGE = """stage_paths.py --place ODB --final ODB --spef SPEF [--paths N] [--out FILE]

Times the placed database as the flow's placement does (its own SDC, ideal
clocks, the layer RC table, ss) and the final database as sign-off's func
mode does (sign-off SPEF at ss, propagated clocks, 5%% OCV, 10%% on the SRAMs),
and gives for the N worst setup endpoints of each: the slack at placement and
at sign-off, the launch and capture clock arrivals at sign-off, and the terms
of the offset between the two (data path, clock skew, CRPR, uncertainty and
setup time), with the cells on the sign-off path that were added or resized
after placement. It also says whether placement's worst path holds in func
mode, since the flow's SDC sets no case analysis on the test controls.
It fails when a session fails, an endpoint is not timed or a report cannot
be read."""

REPO_ROOT = Path(__file__).resolve().parent.parent
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
CELL_LIBERTY = PDK_ROOT / "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
SRAM_LIBERTY = PDK_ROOT / "sky130A/libs.ref/sky130_sram_macros/lib"
SRAMS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]
VIEWS_DIR = REPO_ROOT / "build" / "views"
SETRC = REPO_ROOT / "build" / "platform" / "sky130hd" / "setRC.tcl"
FUNC_SDC = REPO_ROOT / "constraints" / "vsb_sched_func.sdc"
TEST_PORTS = "scan_en test_mode"
TIME_OUT_S = 1800
COPY = re.compile(r"_copy_\d+(/[A-Z]+)$")
END_LINE = re.compile(r"^(\S+) \(\S+\)\s+-?\d+\.\d+\s+-?\d+\.\d+\s+(-?\d+\.\d+) \((MET|VIOLATED)\)$")

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# Placement: the flow's placement timing. Writes the worst paths with and
# without the test controls held low, every endpoint's worst setup slack,
# and each instance's master.
PLACE_SESSION = r"""
read_liberty "@CELL_LIBERTY@"
foreach sram {@SRAMS@} { read_liberty @VIEWS_DIR@/${sram}_TT_1p8V_25C.lib }
read_db "@PLACE_DB@"
read_sdc "@PLACE_SDC@"
source "@SETRC@"
estimate_parasitics -placement
report_checks -path_delay max -group_path_count @PATHS@ -endpoint_path_count 1 -format json -digits 4 > {@OUT@/place_worst.json}
report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 4 > {@OUT@/place_end.txt}
set_case_analysis 0 [get_ports {@TEST_PORTS@}]
report_checks -path_delay max -group_path_count 1 -endpoint_path_count 1 -format json -digits 4 > {@OUT@/place_func.json}
set masters [open {@OUT@/place_masters.tsv} w]
foreach inst [[ord::get_db_block] getInsts] {
    puts $masters "[$inst getName]\t[[$inst getMaster] getName]"
}
close $masters
puts "STAGE_PATHS_DONE"
"""

# Sign-off: func mode at ss with the sign-off SPEF. Writes its worst paths and
# the paths to placement's worst endpoints.
FINAL_SESSION = r"""
read_liberty "@CELL_LIBERTY@"
foreach sram {@SRAMS@} { read_liberty @SRAM_LIBERTY@/${sram}_TT_1p8V_25C.lib }
read_db "@FINAL_DB@"
if {"@SPEF@" ne ""} {
    read_spef "@SPEF@"
} else {
    source "@SETRC@"
    estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc "@FUNC_SDC@"
report_checks -path_delay max -group_path_count @PATHS@ -endpoint_path_count 1 -format json -digits 4 > {@OUT@/final_worst.json}
set endpoints {}
foreach name {@ENDPOINTS@} {
    set pins [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pins] == 0} {
        set pins [get_pins -quiet $name]
    }
    if {[llength $pins] != 1} {
        puts "STAGE_PATHS_MISSING $name"
        continue
    }
    lappend endpoints $pins
}
report_checks -path_delay max -to $endpoints -group_path_count [llength $endpoints] -endpoint_path_count 1 -format json -digits 4 > {@OUT@/final_at_place.json}
puts "STAGE_PATHS_DONE"
"""


class Failed(Exception):
    pass


def fill(text, values):
    for key, value in values.items():
        text = text.replace(f"@{key}@", str(value))
    return text


def run_session(text, threads):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(text)
    try:
        result = subprocess.run(
            ["openroad", "-exit", "-no_splash", "-threads", str(threads), script.name],
            capture_output=True, text=True, timeout=TIME_OUT_S)
    except subprocess.TimeoutExpired:
        raise Failed(f"session timed out after {TIME_OUT_S} s")
    finally:
        os.unlink(script.name)
    output = result.stdout + result.stderr
    if result.returncode != 0 or "STAGE_PATHS_DONE" not in output:
        tail = "\n".join(output.splitlines()[-15:])
        raise Failed(f"openroad exited with {result.returncode}:\n{tail}")
    missing = re.findall(r"^STAGE_PATHS_MISSING (\S+)", output, re.M)
    if missing:
        raise Failed(f"endpoints not found on the final database: {' '.join(missing)}")
    errors = [line for line in output.splitlines() if line.startswith("[ERROR")]
    if errors:
        raise Failed("session errors:\n" + "\n".join(errors[:10]))


# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

def read_checks(path):
    try:
        checks = json.loads(path.read_text())["checks"]
    except (OSError, ValueError, KeyError) as error:
        raise Failed(f"{path.name}: unreadable ({error})")
    return [check for check in checks if check.get("type") == "check"]


def worst(checks, count):
    return sorted(checks, key=lambda check: check["slack"])[:count]


def read_end_report(path):
    slacks = {}
    for line in path.read_text().splitlines():
        match = END_LINE.match(line)
        if match:
            slacks[match[1]] = min(float(match[2]), slacks.get(match[1], float("inf")))
    if not slacks:
        raise Failed(f"{path.name}: no endpoint lines")
    return slacks


def read_masters(path):
    masters = {}
    for line in path.read_text().splitlines():
        name, master = line.split("\t")
        masters[name.replace("\\", "")] = master
    return masters


def ns(value):
    return value * 1e9


# Terms of a setup check: the launch and capture clock latencies (arrival at
# the register's clock pin less the clock edge), the data path from the
# launch clock pin to the endpoint, CRPR, the setup time and the uncertainty.
# With ideal clocks (placement) both latencies are zero, whatever arrivals the
# report gives along the unbuffered clock nets.
def terms(check, ideal):
    launch = check.get("source_clock_path", [])
    capture = check.get("target_clock_path", [])
    if not capture:
        raise Failed(f"{check['endpoint']}: no capture clock path")
    launch_edge = ns(launch[0]["arrival"]) if launch else 0.0
    launch_latency = 0.0 if ideal or not launch else ns(launch[-1]["arrival"]) - launch_edge
    capture_edge = ns(capture[0]["arrival"])
    capture_latency = 0.0 if ideal else ns(capture[-1]["arrival"]) - capture_edge
    data = ns(check["data_arrival_time"]) - launch_edge - launch_latency
    uncertainty = (capture_edge + capture_latency + ns(check["crpr"]) - ns(check["margin"])
                   - ns(check["required_time"]))
    return {
        "slack": ns(check["slack"]),
        "launch": launch_latency,
        "capture": capture_latency,
        "data": data,
        "crpr": ns(check["crpr"]),
        "setup": ns(check["margin"]),
        "uncertainty": uncertainty,
        "period": capture_edge - launch_edge,
    }


def path_cells(check):
    cells = []
    for point in check.get("source_path", []):
        instance = point.get("instance", "")
        if instance and (not cells or cells[-1][0] != instance):
            cells.append((instance, point.get("cell", "")))
    return cells


def changes(check, masters):
    added, resized = [], []
    for instance, cell in path_cells(check):
        if instance not in masters:
            added.append(f"{instance} ({cell.replace('sky130_fd_sc_hd__', '')})")
        elif masters[instance] != cell:
            resized.append(f"{instance} ({masters[instance].replace('sky130_fd_sc_hd__', '')}"
                           f" to {cell.replace('sky130_fd_sc_hd__', '')})")
    return added, resized


def short(name, width=58):
    return name if len(name) <= width else "..." + name[-(width - 3):]


def table(rows, place_slacks, place_terms, final_by_end, masters):
    lines = []
    header = (f"{'endpoint':<58} {'place':>7} {'signoff':>7} {'offset':>7} {'launch':>6} {'capture':>7}"
              f" {'d.data':>6} {'skew':>6} {'d.setup':>7} {'added':>5} {'resized':>7}")
    lines.append(header)
    notes = []
    for endpoint in rows:
        final = final_by_end[endpoint]
        t = terms(final, False)
        place_slack = place_slacks.get(endpoint)
        if place_slack is None:
            # A clock gate copy of the tree stands for the gate it was copied
            # from, which is what placement timed.
            original = COPY.sub(r"\1", endpoint)
            place_slack = place_slacks.get(original)
            if place_slack is None:
                raise Failed(f"{endpoint}: not timed at placement")
            notes.append(f"{endpoint}: a copy made by the tree; placement slack is that of {original}")
        offset = place_slack - t["slack"]
        skew = t["launch"] - t["capture"] - t["crpr"]
        if endpoint in place_terms:
            p = place_terms[endpoint]
            d_data = f"{t['data'] - p['data']:+6.3f}"
            d_setup = f"{(t['setup'] + t['uncertainty']) - (p['setup'] + p['uncertainty']):+7.3f}"
        else:
            d_data, d_setup = f"{'':>6}", f"{'':>7}"
        added, resized = changes(final, masters)
        lines.append(f"{short(endpoint):<58} {place_slack:7.3f} {t['slack']:7.3f} {offset:+7.3f} {t['launch']:6.3f}"
                     f" {t['capture']:7.3f} {d_data} {skew:+6.3f} {d_setup} {len(added):5d} {len(resized):7d}")
        if added or resized:
            notes.append(f"{endpoint}: added {', '.join(added) or 'none'}; resized {', '.join(resized) or 'none'}")
    return lines, notes


def main():
    parser = argparse.ArgumentParser(usage=USAGE)
    parser.add_argument("--place", required=True, help="placed database (3_place.odb)")
    parser.add_argument("--place-sdc", help="the flow's SDC beside it (3_place.sdc)")
    parser.add_argument("--final", required=True, help="final database")
    parser.add_argument("--spef", help="sign-off SPEF at ss; without it the final database is timed with"
                        " the layer RC table on placement estimates, as for a clock tree database")
    parser.add_argument("--paths", type=int, default=10)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", help="write the excerpt here as well")
    args = parser.parse_args()

    place_sdc = Path(args.place_sdc) if args.place_sdc else Path(args.place).with_suffix(".sdc")
    inputs = [Path(args.place), place_sdc, Path(args.final), SETRC, CELL_LIBERTY] + ([Path(args.spef)] if args.spef else [])
    for path in inputs:
        if not path.is_file():
            print(f"stage_paths: FAIL, {path} not found")
            return 1

    values = {
        "CELL_LIBERTY": CELL_LIBERTY, "SRAM_LIBERTY": SRAM_LIBERTY, "SRAMS": " ".join(SRAMS),
        "VIEWS_DIR": VIEWS_DIR, "SETRC": SETRC, "FUNC_SDC": FUNC_SDC, "TEST_PORTS": TEST_PORTS,
        "PLACE_DB": Path(args.place).resolve(), "PLACE_SDC": place_sdc.resolve(),
        "FINAL_DB": Path(args.final).resolve(), "SPEF": Path(args.spef).resolve() if args.spef else "",
        "PATHS": args.paths,
    }
    try:
        with tempfile.TemporaryDirectory() as folder:
            out = Path(folder)
            values["OUT"] = out
            run_session(fill(PLACE_SESSION, values), args.threads)
            place_worst = worst(read_checks(out / "place_worst.json"), args.paths)
            place_func = worst(read_checks(out / "place_func.json"), 1)
            place_slacks = read_end_report(out / "place_end.txt")
            masters = read_masters(out / "place_masters.tsv")

            values["ENDPOINTS"] = " ".join("{" + check["endpoint"] + "}" for check in place_worst)
            run_session(fill(FINAL_SESSION, values), args.threads)
            final_worst = worst(read_checks(out / "final_worst.json"), args.paths)
            final_at_place = read_checks(out / "final_at_place.json")
    except Failed as error:
        print(f"stage_paths: FAIL, {error}")
        return 1

    final_by_end = {check["endpoint"]: check for check in final_worst + final_at_place}
    for check in place_worst:
        if check["endpoint"] not in final_by_end:
            print(f"stage_paths: FAIL, {check['endpoint']} not timed at sign-off")
            return 1
    place_terms = {check["endpoint"]: terms(check, True) for check in place_worst}

    report = []
    head = place_worst[0]
    func = place_func[0] if place_func else None
    report.append(f"placement WNS {ns(head['slack']):.3f} ns at {head['endpoint']}"
                  f" (group {head['path_group']}, from {head['startpoint']})")
    if func is None:
        print("stage_paths: FAIL, no func-mode path at placement")
        return 1
    same = func["endpoint"] == head["endpoint"] and abs(func["slack"] - head["slack"]) < 5e-13
    report.append(f"placement WNS with scan_en and test_mode at 0: {ns(func['slack']):.3f} ns at {func['endpoint']}"
                  f" ({'the same path: a func path' if same else 'another path: the figure is not a func path'})")
    timing = ("sign-off SPEF" if args.spef else "no SPEF: placement estimate with the layer RC table, so"
              " 'sign-off' below means this database's own estimate")
    report.append(f"final database {args.final} timed with {timing}")
    report.append(f"sign-off WNS (func, ss) {ns(final_worst[0]['slack']):.3f} ns at {final_worst[0]['endpoint']}")
    report.append("")
    report.append("Columns in ns: slack at placement and sign-off, offset (placement less sign-off), launch and")
    report.append("capture clock latency at sign-off, change of the data path from placement (placement's worst")
    report.append("only), skew (launch less capture less CRPR), change of setup time plus uncertainty, and the")
    report.append("cells of the sign-off data path added or resized after placement.")
    skews, growths, offsets = [], [], []
    for check in place_worst:
        t = terms(final_by_end[check["endpoint"]], False)
        p = place_terms[check["endpoint"]]
        skews.append(t["launch"] - t["capture"] - t["crpr"])
        growths.append(t["data"] - p["data"])
        offsets.append(p["slack"] - t["slack"])
    ordered = sorted(skews)
    report.append("")
    report.append(f"Over placement's {len(skews)} worst endpoints: skew mean {statistics.mean(skews):.3f},"
                  f" median {statistics.median(skews):.3f},"
                  f" 90th percentile {ordered[min(len(ordered) - 1, int(0.9 * len(ordered)))]:.3f},"
                  f" max {ordered[-1]:.3f}; data path change mean {statistics.mean(growths):+.3f};"
                  f" offset mean {statistics.mean(offsets):+.3f} ns")
    for title, checks in (("Placement's worst endpoints", place_worst), ("Sign-off's worst endpoints", final_worst)):
        lines, notes = table([check["endpoint"] for check in checks], place_slacks, place_terms, final_by_end, masters)
        report.append("")
        report.append(title)
        report.extend(lines)
        if notes:
            report.append("")
            report.extend(notes)
    text = "\n".join(report)
    print(text)
    if args.out:
        Path(args.out).write_text(text + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
