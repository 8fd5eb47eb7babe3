#!/usr/bin/env python3
# ============================================================================
# sm5_round2_replay.py
# Writes the round 2 replay of run sm5 from eco/settle_min/settle_min_route.tcl
# ============================================================================

# The replay starts a session of its own at round 2 of the settle floor ECO's
# repair rounds, on the first detailed route's database of an earlier run of
# the stage (objects/5_4_eco_routed.odb, linked into the results folder as
# 5_4_probe_routed.odb), with that run's round 2 extraction and the masters
# that its sizing session wrote (5_4_eco_size_masters.txt). It skips the
# session's first global route, the round's extraction, its repair test and
# its sizing session, writes the database just before the round's global
# route to OUT_DIR/round2_placed.odb, and then runs the incremental global
# route of the route script at commit a8acfc7 and exits. Run sm5 wrote it from
# that commit's route script with
#
#   runs/sm5_round2_replay.py eco/settle_min/settle_min_route.tcl /tmp/probe
#
# and ran it with the flow's 'run' target in the settle_min flow variant,
# with the stage's ECO settings, on eight threads. Each replacement must match
# once, or the script stops.

import sys
from pathlib import Path

REPLACEMENTS = [
    ("set ::eco_dir [file dirname [file normalize [info script]]]",
     "set ::eco_dir $::env(REPLAY_ECO_DIR)"),
    ("load_design 5_4_eco_edited.odb 5_4_eco_start.sdc",
     "load_design 5_4_probe_routed.odb 5_4_eco_start.sdc"),
    ("global_route -allow_congestion -verbose\nglobal_route -start_incremental\nset pins_before [net_pins]",
     "set pins_before [net_pins]"),
    ("        extract_corners $spef_stem\n        report_figures round$repair_round",
     "        puts \"REPLAY round $repair_round\""),
    ("        if {![needs_repair]} {\n            break\n        }",
     "        puts \"REPLAY repair test skipped\""),
    ("    file delete $out\n    write_db $database",
     "    if {0} {"),
    ("        [file join $::eco_dir settle_min_size.tcl] >& $::env(LOG_DIR)/${spef_stem}_size.log\n    file delete $database",
     "        [file join $::eco_dir settle_min_size.tcl] >& $::env(LOG_DIR)/${spef_stem}_size.log\n    }"),
    ("for {set repair_round 1}", "for {set repair_round 2}"),
]

# The first global_route -end_incremental of the script, in the repair rounds
END_ROUTE = "    global_route -end_incremental\n    join_supply_pins\n    if {$repair_round == 1}"
REPLAY_END = """    write_db $::env(REPLAY_OUT)/round2_placed.odb
    if {[catch {global_route -end_incremental -verbose} message]} {
        puts "REPLAY end_incremental failed: $message"
    } else {
        puts "REPLAY end_incremental ended"
    }
    exit
    if {$repair_round == 1}"""


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: sm5_round2_replay.py ROUTE_SCRIPT OUT_DIR")
    text = Path(sys.argv[1]).read_text()
    for old, new in REPLACEMENTS + [(END_ROUTE, REPLAY_END)]:
        if text.count(old) != 1:
            sys.exit(f"replay: '{old.splitlines()[0]}' found {text.count(old)} times, not once")
        text = text.replace(old, new)
    out = Path(sys.argv[2])
    out.mkdir(parents=True, exist_ok=True)
    eco_dir = Path(__file__).resolve().parent.parent / "eco" / "settle_min"
    text = text.replace("$::env(REPLAY_OUT)", str(out.resolve())).replace("$::env(REPLAY_ECO_DIR)", str(eco_dir))
    (out / "round2.tcl").write_text(text)
    print(f"replay: {out / 'round2.tcl'}")


if __name__ == "__main__":
    main()
