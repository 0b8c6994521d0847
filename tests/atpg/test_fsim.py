import random
import sys

import numpy as np
import pytest

import circuits
import reference
from conftest import ROOT

SEEDS = range(12)
PATTERNS = 100


def simulator():
    sys.path.insert(0, str(ROOT))
    from atpg import fsim as module
    return module


def build(module, model):
    first = np.cumsum([0] + [len(f) for f in model["fanin"]]).astype(np.int32)
    fanin = np.array([n for f in model["fanin"] for n in f], dtype=np.int32)
    return module.Model(model["nets"], model["op"], model["out"], first, fanin, model["sources"],
                        model["observed"], model["observed_kind"], model["state_pairs"])


def random_values(generator, rows, count, unknown=0.15):
    return [[2 if generator.random() < unknown else generator.randint(0, 1) for _ in range(count)]
            for _ in range(rows)]


def lanes(row):
    zero = sum(1 << p for p, v in enumerate(row) if v == 0)
    one = sum(1 << p for p, v in enumerate(row) if v == 1)
    return zero, one


def words(planes0, planes1, count):
    zero, one = 0, 0
    for word in range(planes0.shape[-1]):
        zero |= int(planes0[word]) << (64 * word)
        one |= int(planes1[word]) << (64 * word)
    mask = (1 << count) - 1
    return zero & mask, one & mask


def bits(array, count):
    value = 0
    for word in range(array.shape[-1]):
        value |= int(array[word]) << (64 * word)
    return value & ((1 << count) - 1)


@pytest.fixture(scope="module")
def module():
    return simulator()


@pytest.mark.parametrize("seed", SEEDS)
def test_good_values(module, seed):
    generator = random.Random(seed)
    model = circuits.random_model(seed)
    simulated = build(module, model)
    values = random_values(generator, len(model["sources"]), PATTERNS)
    planes0, planes1 = simulated.good(*module.pack(values))
    expected = reference.primitive_values(model, [lanes(row) for row in values], None, PATTERNS)
    for net in range(model["nets"]):
        assert words(planes0[net], planes1[net], PATTERNS) == expected[net], f"net {net}"


@pytest.mark.parametrize("seed", SEEDS)
def test_detect_every_fault(module, seed):
    generator = random.Random(1000 + seed)
    model = circuits.random_model(seed)
    simulated = build(module, model)
    values = random_values(generator, len(model["sources"]), PATTERNS)
    strobe = generator.getrandbits(PATTERNS)
    strobe_words = np.array([(strobe >> (64 * w)) & (2 ** 64 - 1) for w in range(2)], dtype=np.uint64)
    faults = [(net, value) for net in range(model["nets"]) for value in (0, 1)]
    nets = [n for n, _ in faults]
    stuck = [v for _, v in faults]
    planes = module.pack(values)
    found = simulated.detect(*planes, strobe_words, nets, stuck, threads=1)
    sources = [lanes(row) for row in values]
    for index, fault in enumerate(faults):
        expected = reference.primitive_detects(model, sources, strobe, fault, PATTERNS)
        assert bits(found[index], PATTERNS) == expected, f"fault {fault}"
    assert np.array_equal(found, simulated.detect(*planes, strobe_words, nets, stuck, threads=4))


@pytest.mark.parametrize("seed", SEEDS[:4])
def test_differences(module, seed):
    generator = random.Random(2000 + seed)
    model = circuits.random_model(seed)
    simulated = build(module, model)
    for _ in range(20):
        row = [generator.choice([0, 1, 1, 0, 2]) for _ in model["sources"]]
        strobe = generator.random() < 0.5
        fault = (generator.randrange(model["nets"]), generator.randint(0, 1))
        planes0, planes1 = module.pack([[v] for v in row])
        found = simulated.differences(planes0[:, 0], planes1[:, 0], strobe, fault[0], fault[1])
        expected = reference.primitive_differences(model, [lanes([v]) for v in row], strobe, fault)
        assert sorted(int(i) for i in found) == expected, (row, strobe, fault)


@pytest.mark.parametrize("seed", SEEDS[:6])
def test_shift(module, seed):
    generator = random.Random(3000 + seed)
    model = circuits.random_model(seed, sources=6, gates=30, flops=3)
    simulated = build(module, model)
    state_nets = [q for q, _ in model["state_pairs"]]
    others = [n for n in model["sources"] if n not in state_nets]
    assert [int(model["sources"][p]) for p in simulated.input_positions] == others
    cycles = 10
    inputs = random_values(generator, cycles, len(others), unknown=0.1)
    initial = [generator.choice([0, 1, 2]) for _ in state_nets]
    compare = sorted(generator.sample(range(len(model["observed"])), 3))
    good = [[None] * len(compare) for _ in range(cycles)]

    # expected values from the good machine, with a few made unknown
    state = {q: reference.const(v if v != 2 else None, 1) for q, v in zip(state_nets, initial)}
    for cycle in range(cycles):
        given = dict(zip(others, inputs[cycle]))
        sources = [state[n] if n in state else reference.const(given[n] if given[n] != 2 else None, 1)
                   for n in model["sources"]]
        values = reference.primitive_values(model, sources, None, 1)
        for k, index in enumerate(compare):
            seen = reference.lane_value(values[model["observed"][index]], 0)
            good[cycle][k] = None if generator.random() < 0.1 else seen
        state = {q: values[n] for q, n in model["state_pairs"]}
    expected = [[2 if v is None else v for v in row] for row in good]
    faults = [(net, value) for net in range(model["nets"]) for value in (0, 1)]
    found = simulated.shift(inputs, initial, compare, expected, [n for n, _ in faults], [v for _, v in faults])
    reference_inputs = [[reference.const(v if v != 2 else None, 1) for v in row] for row in inputs]
    reference_initial = [reference.const(v if v != 2 else None, 1) for v in initial]
    for index, fault in enumerate(faults):
        want = reference.primitive_shift(model, reference_inputs, reference_initial, compare, good, fault)
        assert int(found[index]) == want, f"fault {fault}"
    again = simulated.shift(inputs, initial, compare, expected, [n for n, _ in faults], [v for _, v in faults],
                            threads=4)
    assert np.array_equal(found, again)
