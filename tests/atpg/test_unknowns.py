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
