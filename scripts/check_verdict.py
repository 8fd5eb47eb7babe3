#!/usr/bin/env python3
# ============================================================================
# check_verdict.py
# Verdict of a sign-off target: the sign-off command and the project's checks
# ============================================================================

# A sign-off target of the Makefile runs the sign-off command and then each of
# the project's own checks, and writes one line "CHECK STATUS" for each into a
# results file, STATUS being the command's exit status. This script judges
# them against the open items in signoff/pending, in the sign-off command's
# terms:
#
#   - the sign-off command holds when it exited 0 with the verdict PASS or
#     OPEN in its report.json (OPEN: all that failed is on its pending rows,
#     which it judges itself);
#   - a project check that failed is open when signoff/pending has the row
#     "own:NAME:CHECK reason", and fails otherwise;
#   - a row under which nothing failed, a row that names no check of the
#     target, a row without a reason, an expected check with no result and a
#     line that does not parse all fail.
#
# The last line is "CHECKS PASS NAME", "CHECKS OPEN NAME (not signed off)" or
# "CHECKS FAIL NAME"; only FAIL exits non-zero. Only PASS is signed off.

import argparse
import json
import re
import sys
from pathlib import Path

RESULT_LINE = re.compile(r"^(\S+) (\d+)$")
OWN_ROW = re.compile(r"^own:(\S+?):(\S+)(?:\s+(.*))?$")
SIGNOFF = "signoff"


class Unreadable(Exception):
    pass


def read_results(path):
    if not path.is_file():
        raise Unreadable(f"no results file {path}")
    results = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = RESULT_LINE.match(line.strip())
        if not match:
            raise Unreadable(f"{path.name} line {number}: unparsed '{line[:80]}'")
        check, status = match.group(1), int(match.group(2))
        if check in results:
            raise Unreadable(f"{path.name} line {number}: a second result for {check}")
        results[check] = status
    return results


# Only the rows of this target's name in the project's own form are read here;
# the sign-off command reads and judges the rest.
def read_own_rows(path, name):
    if not path.is_file():
        raise Unreadable(f"no pending file {path}")
    rows = {}
    problems = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text.startswith("own:"):
            continue
        match = OWN_ROW.match(text)
        if not match:
            problems.append(f"{path.name} line {number}: unparsed own row '{text[:80]}'")
            continue
        row_name, check, reason = match.group(1), match.group(2), (match.group(3) or "").strip()
        if row_name != name:
            continue
        if len(reason.split()) < 3:
            problems.append(f"{path.name} line {number}: own:{name}:{check} needs its reason, in three words or more")
            continue
        if check in rows:
            problems.append(f"{path.name} line {number}: a second row for own:{name}:{check}")
            continue
        rows[check] = reason
    return rows, problems


def signoff_verdict(report):
    if not report.is_file():
        raise Unreadable(f"no sign-off report {report}")
    try:
        verdict = json.loads(report.read_text()).get("verdict")
    except json.JSONDecodeError as error:
        raise Unreadable(f"{report.name}: unparsed JSON ({error})")
    if not isinstance(verdict, str):
        raise Unreadable(f"{report.name}: no verdict")
    return verdict


def main():
    parser = argparse.ArgumentParser(description="Verdict of a sign-off target")
    parser.add_argument("--name", required=True, help="the configuration's name, as in its report.json")
    parser.add_argument("--results", type=Path, required=True, help="the target's results file")
    parser.add_argument("--pending", type=Path, required=True, help="the open items, signoff/pending")
    parser.add_argument("--signoff", type=Path, required=True, help="the sign-off command's report.json")
    parser.add_argument("--expect", required=True, help="the checks that the target runs, comma-separated")
    args = parser.parse_args()

    expected = [check for check in args.expect.split(",") if check]
    failed, open_items, passed = [], [], []
    try:
        results = read_results(args.results)
        rows, problems = read_own_rows(args.pending, args.name)
    except Unreadable as error:
        print(f"CHECKS FAIL {args.name}: {error}")
        sys.exit(1)
    failed.extend(problems)

    for check in results:
        if check not in expected:
            failed.append(f"{check}: a result for a check that the target does not name")
    for check in rows:
        if check not in expected or check == SIGNOFF:
            failed.append(f"own:{args.name}:{check}: names no project check of the target")

    print(f"Checks of {args.name}")
    for check in expected:
        status = results.get(check)
        if status is None:
            result = "FAIL  no result: the check did not run to its end"
            failed.append(f"{check}: no result")
        elif check == SIGNOFF:
            try:
                verdict = signoff_verdict(args.signoff)
            except Unreadable as error:
                verdict = None
                result = f"FAIL  exit {status}, {error}"
                failed.append(f"{check}: {error}")
            if verdict is not None:
                if status == 0 and verdict == "PASS":
                    result = "PASS  SIGNOFF PASS"
                    passed.append(check)
                elif status == 0 and verdict == "OPEN":
                    result = "OPEN  SIGNOFF OPEN, every failed item on its pending rows"
                    open_items.append(check)
                else:
                    result = f"FAIL  exit {status}, SIGNOFF {verdict}"
                    failed.append(f"{check}: SIGNOFF {verdict}")
        elif status == 0 and check in rows:
            result = f"FAIL  passed, but listed as open: remove the row own:{args.name}:{check}"
            failed.append(f"{check}: passed under an open row")
        elif status == 0:
            result = "PASS"
            passed.append(check)
        elif check in rows:
            result = f"OPEN  exit {status}, listed: {rows[check]}"
            open_items.append(check)
        else:
            result = f"FAIL  exit {status}, not listed in {args.pending.name}"
            failed.append(f"{check}: exit {status}")
        print(f"  {check:<16} {result}")

    if failed:
        print(f"CHECKS FAIL {args.name}: " + "; ".join(failed))
        sys.exit(1)
    if open_items:
        print(f"CHECKS OPEN {args.name} (not signed off): open: {', '.join(open_items)}; passed: {len(passed)}")
        return
    print(f"CHECKS PASS {args.name}: {len(passed)} passed")


if __name__ == "__main__":
    main()
