import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

from conftest import HERE, ROOT

KNOWN = ["test_known.py", "test_generated.py", "test_fsim.py"]


def outcomes(report):
    result = {}
    for case in ElementTree.parse(report).getroot().iter("testcase"):
        name = f"{case.get('classname').rpartition('.')[2]}::{case.get('name')}"
        failed = case.find("failure") is not None or case.find("error") is not None
        skipped = case.find("skipped") is not None
        result[name] = "failed" if failed else "skipped" if skipped else "passed"
    return result


def test_planted_error_fails_the_known_answers(tmp_path):
    report = tmp_path / "report.xml"
    environment = {**os.environ, "FSIM_PLANTED_ERROR": "1", "ATPG_BUILD": str(tmp_path / "build")}
    command = [sys.executable, "-m", "pytest", "-q", "-p", "no:cacheprovider", f"--junitxml={report}",
               *[str(HERE / name) for name in KNOWN]]
    result = subprocess.run(command, cwd=ROOT, env=environment, capture_output=True, text=True, timeout=900)
    assert report.exists(), result.stdout[-2000:] + result.stderr[-2000:]
    seen = outcomes(report)
    failed = sorted(name for name, state in seen.items() if state == "failed")
    assert result.returncode != 0, "the known-answer tests pass with the planted error"

    # the reference's own checks do not use the fault simulator and must still pass
    assert all(seen[name] == "passed" for name in seen if "reference" in name), failed
    assert any(name.startswith("test_known::test_hand") for name in failed), failed
    assert any(name.startswith("test_fsim::") for name in failed), failed
