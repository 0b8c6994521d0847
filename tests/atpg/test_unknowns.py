import copy

import pytest

import checks
from conftest import UNKNOWN_SEEDS


@pytest.fixture(params=UNKNOWN_SEEDS, ids=[f"seed{s}" for s in UNKNOWN_SEEDS])
def seed(request):
    return request.param


@pytest.fixture
def case(seed, unknown_models, unknown_runs):
    return seed, unknown_models[seed], unknown_runs[seed]


def test_fault_list_and_collapsing(case):
    seed, model, run = case
    assert checks.fault_list(run, model) == ([], [])
    assert checks.partition(run) == sorted(sorted(members) for members in model.faults.classes)


def test_no_unsound_class(case):
    seed, model, run = case
    assert checks.unsound(run, model) == []


def test_detecting_patterns(case):
    seed, model, run = case
    assert checks.wrong_detections(run, model) == []
    assert checks.not_detected_but_caught(run, model) == []


def test_expected_responses(case):
    seed, model, run = case
    assert checks.pattern_shape(run, model) == []
    assert checks.response_mismatches(run, model) == []


def test_unsound_claims_are_caught(unknown_models, unknown_runs):
    seed = UNKNOWN_SEEDS[0]
    model, run = unknown_models[seed], copy.deepcopy(unknown_runs[seed])
    members = next(m for m in model.faults.classes if run.faults[m[0]]["reason"] == "capture")
    lost = next(m for m in model.faults.classes if run.faults[m[0]]["class"] in ("AU", "ND"))
    for fault in members + lost:
        run.faults[fault] = {**run.faults[fault], "class": "UD", "reason": "redundant", "pattern": None}
    reasons = {problem[3] for problem in checks.unsound(run, model)}
    assert "a protocol frame detects it" in reasons
    assert "detected with every input and unknown free" in reasons
