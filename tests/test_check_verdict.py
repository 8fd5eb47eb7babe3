# ============================================================================
# test_check_verdict.py
# scripts/check_verdict.py on passed, open, failed and unreadable results
# ============================================================================

import json
import subprocess
import sys
from pathlib import Path

import pytest

REPO_ROOT = Path(__file__).resolve().parent.parent
SCRIPT = REPO_ROOT / "scripts" / "check_verdict.py"
NAME = "vsb_sched-settle_min"
EXPECT = "signoff,scan_shift,stage_margins"


def run(tmp_path, results, pending="", verdict="PASS", report=True):
    (tmp_path / "results").write_text(results)
    (tmp_path / "pending").write_text(pending)
    if report:
        (tmp_path / "report.json").write_text(json.dumps({"verdict": verdict}))
    return subprocess.run([sys.executable, str(SCRIPT), "--name", NAME, "--results", str(tmp_path / "results"),
                           "--pending", str(tmp_path / "pending"), "--signoff", str(tmp_path / "report.json"),
                           "--expect", EXPECT], capture_output=True, text=True)


def last_line(result):
    return result.stdout.strip().splitlines()[-1]


def test_all_passed(tmp_path):
    result = run(tmp_path, "signoff 0\nscan_shift 0\nstage_margins 0\n")
    assert result.returncode == 0, result.stdout
    assert last_line(result).startswith(f"CHECKS PASS {NAME}")


def test_listed_miss_is_open(tmp_path):
    pending = f"own:{NAME}:stage_margins   placement 1.394 ns above sign-off\n"
    result = run(tmp_path, "signoff 0\nscan_shift 0\nstage_margins 1\n", pending, verdict="OPEN")
    assert result.returncode == 0, result.stdout
    assert last_line(result).startswith(f"CHECKS OPEN {NAME} (not signed off)")
    assert "placement 1.394 ns above sign-off" in result.stdout


def test_unlisted_miss_fails(tmp_path):
    pending = f"own:{NAME}:scan_shift   a row for another check\n"
    result = run(tmp_path, "signoff 0\nscan_shift 1\nstage_margins 1\n", pending)
    assert result.returncode == 1
    assert last_line(result).startswith(f"CHECKS FAIL {NAME}")
    assert "stage_margins: exit 1" in last_line(result)


def test_row_under_a_pass_fails(tmp_path):
    pending = f"own:{NAME}:stage_margins   placement 1.394 ns above sign-off\n"
    result = run(tmp_path, "signoff 0\nscan_shift 0\nstage_margins 0\n", pending)
    assert result.returncode == 1
    assert "passed under an open row" in last_line(result)


def test_rows_of_other_names_are_not_read(tmp_path):
    pending = ("own:vsb_sched:stage_margins   a row of the other configuration\n"
               f"{NAME}:slack:setup/func/ss_100C_1v60   the sign-off command's own row\n")
    result = run(tmp_path, "signoff 0\nscan_shift 0\nstage_margins 0\n", pending, verdict="OPEN")
    assert result.returncode == 0, result.stdout
    assert last_line(result).startswith(f"CHECKS OPEN {NAME}")


@pytest.mark.parametrize("verdict, status", [("FAIL", 1), ("ERROR", 2), ("PARTIAL", 0)])
def test_signoff_not_held(tmp_path, verdict, status):
    result = run(tmp_path, f"signoff {status}\nscan_shift 0\nstage_margins 0\n", verdict=verdict)
    assert result.returncode == 1
    assert f"signoff: SIGNOFF {verdict}" in last_line(result)


def test_signoff_row_of_own_form_fails(tmp_path):
    pending = f"own:{NAME}:signoff   the command itself cannot be listed here\n"
    result = run(tmp_path, "signoff 1\nscan_shift 0\nstage_margins 0\n", pending, verdict="FAIL")
    assert result.returncode == 1
    assert "names no project check" in last_line(result)


@pytest.mark.parametrize("results, pending, reason", [
    ("signoff 0\nscan_shift 0\n", "", "stage_margins: no result"),
    ("signoff 0\nscan_shift 0\nstage_margins\n", "", "unparsed"),
    ("signoff 0\nscan_shift 0\nstage_margins 0\nstage_margins 0\n", "", "a second result"),
    ("signoff 0\nscan_shift 0\nstage_margins 0\nother 0\n", "", "does not name"),
    ("signoff 0\nscan_shift 0\nstage_margins 1\n", f"own:{NAME}:stage_margins  too short\n", "three words"),
    ("signoff 0\nscan_shift 0\nstage_margins 0\n", f"own:{NAME}:drc   a check the target lacks\n", "names no"),
])
def test_unreadable_or_incomplete_fails(tmp_path, results, pending, reason):
    result = run(tmp_path, results, pending)
    assert result.returncode == 1
    assert reason in last_line(result)


def test_missing_report_fails(tmp_path):
    result = run(tmp_path, "signoff 0\nscan_shift 0\nstage_margins 0\n", report=False)
    assert result.returncode == 1
    assert "no sign-off report" in last_line(result)


def test_missing_results_fails(tmp_path):
    (tmp_path / "pending").write_text("")
    result = subprocess.run([sys.executable, str(SCRIPT), "--name", NAME, "--results", str(tmp_path / "none"),
                             "--pending", str(tmp_path / "pending"), "--signoff", str(tmp_path / "report.json"),
                             "--expect", EXPECT], capture_output=True, text=True)
    assert result.returncode == 1
    assert "no results file" in last_line(result)
