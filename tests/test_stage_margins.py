# ============================================================================
# test_stage_margins.py
# scripts/stage_margins.py on a stage judged either way
# ============================================================================

import json
import subprocess
import sys
from pathlib import Path

import pytest

REPO_ROOT = Path(__file__).resolve().parent.parent
SCRIPT = REPO_ROOT / "scripts" / "stage_margins.py"
MARGINS = REPO_ROOT / "tests" / "cases" / "stage_margins_either.toml"


def run(tmp_path, stage_wns, signoff_wns):
    logs = tmp_path / "logs"
    logs.mkdir()
    (logs / "3_5_place_dp.json").write_text(json.dumps({"detailedplace__timing__setup__ws": stage_wns}))
    report = tmp_path / "report.json"
    item = {"name": "setup/func/ss_100C_1v60", "text": f"{signoff_wns} ns worst, at a test pin"}
    report.write_text(json.dumps({"checks": {"slack": {"items": [item]}}}))
    return subprocess.run([sys.executable, str(SCRIPT), "--logs", str(logs), "--signoff", str(report),
                           "--margins", str(MARGINS)], capture_output=True, text=True)


@pytest.mark.parametrize("stage_wns, signoff_wns", [(0.10, 0.02), (-0.10, 0.02), (0.02, 0.02)])
def test_within_either_way(tmp_path, stage_wns, signoff_wns):
    result = run(tmp_path, stage_wns, signoff_wns)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "stage_margins: PASS" in result.stdout


@pytest.mark.parametrize("stage_wns, signoff_wns, side", [(0.25, 0.02, "above"), (-0.21, 0.02, "below")])
def test_beyond_either_way(tmp_path, stage_wns, signoff_wns, side):
    result = run(tmp_path, stage_wns, signoff_wns)
    assert result.returncode != 0
    assert f"ns {side} sign-off" in result.stderr


def test_missing_metric_fails(tmp_path):
    logs = tmp_path / "logs"
    logs.mkdir()
    (logs / "3_5_place_dp.json").write_text("{}")
    report = tmp_path / "report.json"
    report.write_text(json.dumps({"checks": {}}))
    result = subprocess.run([sys.executable, str(SCRIPT), "--logs", str(logs), "--signoff", str(report),
                             "--margins", str(MARGINS)], capture_output=True, text=True)
    assert result.returncode != 0
