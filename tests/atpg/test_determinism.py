import re

import pytest

from conftest import Run, run_atpg

VARYING = re.compile(r"run_?time|seconds|elapsed|threads", re.I)


def steady(value):
    if isinstance(value, dict):
        return {k: steady(v) for k, v in value.items() if not VARYING.search(k)}
    if isinstance(value, list):
        return [steady(v) for v in value]
    return value


@pytest.fixture(scope="module")
def repeated(hand_files, tmp_path_factory):
    return Run(run_atpg(hand_files, tmp_path_factory.mktemp("hand_again"), threads=1, seed=7))


@pytest.fixture(scope="module")
def four_threads(hand_files, tmp_path_factory):
    return Run(run_atpg(hand_files, tmp_path_factory.mktemp("hand_threads"), threads=4, seed=7))


def same_bytes(first, second, name):
    return (first.folder / name).read_bytes() == (second.folder / name).read_bytes()


def test_two_runs_are_byte_identical(hand_run, repeated):
    assert hand_run.stil is not None and repeated.stil is not None
    assert hand_run.stil.read_bytes() == repeated.stil.read_bytes()
    assert same_bytes(hand_run, repeated, "patterns.json")
    assert same_bytes(hand_run, repeated, "faults.csv")


def test_one_and_four_threads_agree(hand_run, four_threads):
    assert hand_run.stil.read_bytes() == four_threads.stil.read_bytes()
    assert same_bytes(hand_run, four_threads, "patterns.json")
    assert same_bytes(hand_run, four_threads, "faults.csv")
    assert steady(hand_run.summary) == steady(four_threads.summary)


def test_stil_has_no_date(hand_run):
    text = hand_run.stil.read_text()
    assert not re.search(r"\b(19|20)\d\d-\d\d-\d\d\b|\b\d\d:\d\d:\d\d\b", text)
