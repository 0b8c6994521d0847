import pytest

import checks
from conftest import GENERATED_SEEDS


@pytest.fixture(params=GENERATED_SEEDS, ids=[f"seed{s}" for s in GENERATED_SEEDS])
def seed(request):
    return request.param


@pytest.fixture
def case(seed, generated_models, generated_runs):
    return seed, generated_models[seed], generated_runs[seed]


def test_fault_list_and_collapsing(case):
    seed, model, run = case
    assert checks.fault_list(run, model) == ([], [])
    assert checks.partition(run) == sorted(sorted(members) for members in model.faults.classes)


def test_every_fault_in_its_class(case):
    seed, model, run = case
    assert checks.misclassified(run, model) == []


def test_detecting_patterns(case):
    seed, model, run = case
    assert checks.wrong_detections(run, model) == []
    assert checks.not_detected_but_caught(run, model) == []


def test_expected_responses(case):
    seed, model, run = case
    assert checks.pattern_shape(run, model) == []
    assert checks.response_mismatches(run, model) == []


def test_reference_decides_every_fault(seed, generated_models):
    model = generated_models[seed]
    undecided = [checks.label(f) for f, (accepted, facts) in model.verdicts.items() if not accepted]
    assert undecided == []
    for members in model.faults.classes:
        detected = {facts["capture"] or facts["reset"] for f in members for facts in [model.verdicts[f][1]]}
        assert len(detected) == 1, members


def test_explain(case, tmp_path):
    seed, model, run = case
    assert checks.explain_mismatches(run, model, tmp_path) == []
