# ============================================================================
# clock_report.py
# Clock insertion delay and skew over every sink
# ============================================================================

import argparse
import os
import statistics
import subprocess
import sys
import tempfile
from pathlib import Path

REPO_ROOT = Path(__file__).resolve().parent.parent
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
CELL_LIBERTY = PDK_ROOT / "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
SDC_FILE = REPO_ROOT / "constraints" / "vsb_sched.sdc"
LAYER_RC = REPO_ROOT / "flow" / "rc" / "layer_rc.tcl"
VIEWS_DIR = REPO_ROOT / "build" / "views"

CHECKED_CLOCK = "clk_core"
REPORTED_CLOCKS = ["clk_core", "clk_reg"]
MAX_INSERTION_NS = 3.5
MAX_SKEW_NS = 0.6
TIME_OUT_S = 1800

# ----------------------------------------------------------------------------
# Timing session
# ----------------------------------------------------------------------------
# The session walks each clock net from its port through buffers, inverters
# and clock gates, passes over antenna diodes, and prints one SINK line for every register or macro clock
# pin and every clock gate's clock pin it meets. Arrivals are those of the
# rising edge, late and early, with the SDC's derates and propagated clocks.

SESSION = r"""
proc walk_clock {clock net} {
    global register_pins sink_count
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} { continue }
        set inst [$iterm getInst]
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        set master [[$inst getMaster] getName]
        if {[dict exists $register_pins [string map {\\ ""} $name]]} {
            set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "register"}]
        } elseif {[string match *dlclkp* $master]} {
            set kind "gate"
            walk_clock $clock [[$inst findITerm GCLK] getNet]
        } elseif {[string match *__diode_* $master]} {
            # Antenna diodes load the clock net and clock nothing
            continue
        } elseif {[regexp {__(clk)?(buf|inv|dlygate|dlymetal)} $master]} {
            set output [$inst getFirstOutput]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                walk_clock $clock [$output getNet]
            }
            continue
        } else {
            puts "STOP $clock $master $name"
            continue
        }
        set pin [get_pins $name]
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        puts "SINK $clock $kind $late $early $name"
        incr sink_count
    }
}

read_liberty @CELL_LIBERTY@
foreach liberty [glob -nocomplain @VIEWS_DIR@/*.lib] {
    read_liberty $liberty
}
read_db @DATABASE@
set ::clock_tree_built 1
read_sdc @SDC_FILE@
set_propagated_clock [all_clocks]
source @LAYER_RC@
if {"@SPEF@" ne ""} {
    read_spef @SPEF@
} else {
    estimate_parasitics -placement
}

set block [ord::get_db_block]
set sink_count 0
foreach clock {@CLOCKS@} {
    set register_pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        dict set register_pins [string map {\\ ""} [get_full_name $pin]] 1
    }
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        puts "NOPORT $clock"
        continue
    }
    walk_clock $clock [$port getNet]
}
puts "DONE $sink_count"
"""


def session_text(args):
    values = {
        "@CELL_LIBERTY@": args.liberty,
        "@VIEWS_DIR@": args.views,
        "@DATABASE@": args.database,
        "@SDC_FILE@": args.sdc,
        "@LAYER_RC@": LAYER_RC,
        "@SPEF@": args.spef or "",
        "@CLOCKS@": " ".join(REPORTED_CLOCKS),
    }
    text = SESSION
    for key, value in values.items():
        text = text.replace(key, str(value))
    return text


def run_session(args):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(session_text(args))
    try:
        result = subprocess.run(
            ["openroad", "-exit", "-no_splash", "-threads", str(args.threads), script.name],
            capture_output=True, text=True, timeout=TIME_OUT_S)
    finally:
        os.unlink(script.name)
    return result


# ----------------------------------------------------------------------------
# Parsing
# ----------------------------------------------------------------------------

def parse_sinks(output):
    sinks = []
    problems = []
    done = False
    for line in output.splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "SINK":
            if len(fields) != 6:
                problems.append(f"unparsed line: {line}")
                continue
            try:
                late, early = float(fields[3]), float(fields[4])
            except ValueError:
                problems.append(f"unparsed arrival: {line}")
                continue
            sinks.append({"clock": fields[1], "kind": fields[2], "late": late,
                          "early": early, "name": fields[5]})
        elif fields[0] == "STOP":
            problems.append(f"clock path ends at an unexpected cell: {' '.join(fields[1:])}")
        elif fields[0] == "NOPORT":
            problems.append(f"no clock port or net {fields[1]}")
        elif fields[0] == "DONE":
            done = True
    if not done:
        problems.append("the timing session did not finish")
    return sinks, problems


# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

def figures(sinks):
    late = [sink["late"] for sink in sinks]
    return {
        "count": len(sinks),
        "max": max(late),
        "min": min(late),
        "mean": statistics.fmean(late),
        "skew": max(late) - min(late),
        "early_min": min(sink["early"] for sink in sinks),
    }


# A clock gate's clock pin is not a sink. It arrives earlier than the flops
# behind it by the gate's own delay, so it is listed in its own row and left
# out of the insertion delay and skew, which count the flops and SRAM pins.
def timed_sinks(sinks, clock):
    return [sink for sink in sinks if sink["clock"] == clock and sink["kind"] != "gate"]


def print_table(sinks):
    print(f"{'Clock':<9} {'Sinks':<9} {'Count':>6} {'Max ns':>8} {'Min ns':>8} "
          f"{'Mean ns':>8} {'Skew ns':>8}")
    for clock in REPORTED_CLOCKS:
        clock_sinks = [sink for sink in sinks if sink["clock"] == clock]
        groups = [("all", timed_sinks(sinks, clock))]
        for kind in ("register", "macro", "gate"):
            groups.append((kind, [sink for sink in clock_sinks if sink["kind"] == kind]))
        for label, group in groups:
            if not group:
                print(f"{clock:<9} {label:<9} {0:>6}")
                continue
            result = figures(group)
            print(f"{clock:<9} {label:<9} {result['count']:>6} {result['max']:>8.3f} "
                  f"{result['min']:>8.3f} {result['mean']:>8.3f} {result['skew']:>8.3f}")


def print_extremes(sinks, clock, count):
    clock_sinks = sorted(timed_sinks(sinks, clock), key=lambda sink: sink["late"])
    print(f"\nEarliest and latest {clock} sinks (late arrival, ns)")
    for sink in clock_sinks[:count] + clock_sinks[-count:]:
        print(f"  {sink['late']:7.3f}  {sink['kind']:<8}  {sink['name']}")


def main():
    parser = argparse.ArgumentParser(
        description="Insertion delay and skew of clk_core and clk_reg, at ss_100C_1v60 unless --liberty names another corner")
    parser.add_argument("database", type=Path, help="OpenROAD database, e.g. 4_cts.odb")
    parser.add_argument("--spef", type=Path, help="extracted parasitics; estimated from placement if left out")
    parser.add_argument("--sdc", type=Path, default=SDC_FILE)
    parser.add_argument("--liberty", type=Path, default=CELL_LIBERTY)
    parser.add_argument("--views", type=Path, default=VIEWS_DIR, help="folder of the SRAM Liberty views")
    parser.add_argument("--max-insertion", type=float, default=MAX_INSERTION_NS)
    parser.add_argument("--max-skew", type=float, default=MAX_SKEW_NS)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--extremes", type=int, default=5, help="sinks listed at each end")
    args = parser.parse_args()

    inputs = [args.database, args.sdc, args.liberty, LAYER_RC] + ([args.spef] if args.spef else [])
    missing = [str(path) for path in inputs if not path.is_file()]
    if not args.views.is_dir() or not list(args.views.glob("*.lib")):
        missing.append(f"{args.views}/*.lib")
    if missing:
        sys.exit(f"clock_report: FAIL, missing {', '.join(missing)}")

    try:
        result = run_session(args)
    except (OSError, subprocess.TimeoutExpired) as error:
        sys.exit(f"clock_report: FAIL, timing session did not run: {error}")
    sinks, problems = parse_sinks(result.stdout)
    if result.returncode != 0:
        problems.append(f"openroad exited with {result.returncode}")
    for clock in REPORTED_CLOCKS:
        if not timed_sinks(sinks, clock):
            problems.append(f"no sinks found on {clock}")
    if problems:
        sys.stderr.write(result.stderr[-4000:])
        sys.stderr.write("\n".join(line for line in result.stdout.splitlines()
                                   if "ERROR" in line or "Error" in line) + "\n")
        sys.exit("clock_report: FAIL, " + "; ".join(problems[:10]))

    print(f"Clock arrivals with {args.liberty.name}, propagated, "
          f"{'extracted' if args.spef else 'placement-estimated'} parasitics")
    print(f"Database {args.database}\n")
    print_table(sinks)
    print_extremes(sinks, CHECKED_CLOCK, args.extremes)

    checked = figures(timed_sinks(sinks, CHECKED_CLOCK))
    misses = []
    if checked["max"] > args.max_insertion:
        misses.append(f"insertion delay {checked['max']:.3f} ns above {args.max_insertion} ns")
    if checked["skew"] > args.max_skew:
        misses.append(f"skew {checked['skew']:.3f} ns above {args.max_skew} ns")
    print()
    print(f"FIGURE clock_insertion_ns {checked['max']:.3f}")
    print(f"FIGURE clock_skew_all_sinks_ns {checked['skew']:.3f}")
    if misses:
        sys.exit(f"clock_report: FAIL, {CHECKED_CLOCK} " + ", ".join(misses))
    print(f"clock_report: PASS, {CHECKED_CLOCK} within {args.max_insertion} ns and {args.max_skew} ns")


if __name__ == "__main__":
    main()
