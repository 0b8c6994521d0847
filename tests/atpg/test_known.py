from collections import Counter

import checks
import reference

# the hand-made design (data/hand.v): 33 logic cells, chain 0 din[0] -> count[0] -> count[1] -> dout[0]
# and chain 1 din[1] -> flag -> dout[1], flag clocked through a clock gate, test_mode and aux_clk held

# 97 logic pins, two faults each: 10 pads x 2, 2 inverters x 2, 4 mux2 x 4, the clock gate 4, a buffer 2,
# 3 tiehi and a tielo 1 each, 3 scan flops x 6, xor2, and2, or2, nor2 3 each, 2 nand2 x 3, a21oi 4,
# the spare flop 7
HAND_FAULTS = 194

# 122 classes: inside cells (buffers, inverters and pads 4 -> 2, and2/or2/nand2/nor2 6 -> 4, a21oi
# 8 -> 6, the clock gate 8 -> 6, xor2, mux2, flops and ties none) and across the 19 wires with one
# driver and one load, each joining two classes
HAND_CLASSES = 122

# uncollapsed and collapsed counts of the faults with one possible answer
HAND_COUNTS = {
    # clock pulse stopped in shift: core_clk pad, both inverters, clock mux A1 and X, clock gate CLK
    # and GCLK, the three flop CLK pins (26, 11 classes); test_mode pad and clock mux S stuck at 0
    # select the held aux_clk (3, 2); scan_en pad, count[0] and flag SCE, both scan-out mux S
    # stuck at 0 (6, 5); rst_n pad, reset mux A1 and X, the three RESET_B pins and tie_flag stuck at 0
    # clear flops during shift (8, 5); scan in pads, SCD, Q, scan-out mux A1 and X and out pads (36, 24)
    ("DT", "chain"): (79, 47),
    # xor2 and count[0] D (8, 6), and2 A and X stuck at 1, or2 but B stuck at 0, count[1] D (9, 4),
    # nand2 enable (6, 4), nor2 and flag D (8, 4), a21oi and out_0 A0 (10, 6), out_1 A0 (2, 2), clock
    # gate GATE (2, 2); scan_en stuck at 1 on the pad, count[0] and flag SCE, the gate's SCE and both
    # scan-out mux S (7, 6), capturing SCD or showing scan data in capture
    ("DT", "capture"): (52, 33),
    # never cleared, seen only when rst_n pulses low: rst_n pad, reset mux A1 and X stuck at 1 (4, 2),
    # reset mux S stuck at 0 selecting the tied-off functional reset (1, 1), count[0] and count[1]
    # RESET_B stuck at 1 (2, 2)
    ("DT", "reset"): (7, 5),
    # aux_clk pad and clock mux A0 stuck at 0 (3, 1), clock mux S, reset mux S and test_mode pad
    # stuck at 1 (4, 3), functional reset tie and reset mux A0 stuck at 1 (2, 1), tie_flag and flag
    # RESET_B stuck at 1 (2, 1)
    ("UD", "tied"): (11, 6),
    # forwarded clock buffer and out pad reach only the masked fwd_clk (8, 2); spare flop CLK, D, SCD,
    # SCE stuck at 1, RESET_B stuck at 0, Q and Q_N (9, 9), spare nand2 A, B stuck at 0 and Y stuck
    # at 1 (3, 1), spare tiehi stuck at 0 and tielo stuck at 1 (2, 2)
    ("UD", "unused"): (22, 14),
    # next_1 = count[0] | (count[0] & din[1]) = count[0]: and2 A, B, X and or2 B stuck at 0 (4, 1),
    # and2 B stuck at 1 (1, 1); count[1] D equals its SCD, so its SCE stuck at 1 changes nothing (1, 1)
    ("UD", "redundant"): (6, 3),
    # blocked by test_mode = 1 only: aux_clk pad and clock mux A0 stuck at 1 stop a pulse aux_clk
    # never carries (3, 1), functional reset tie and reset mux A0 stuck at 0 (2, 1)
    ("AU", "protocol"): (5, 2),
}

# spare kit pins at their tie value: constant and without a load, so tied or unused (10, 10)
HAND_SPARE_TIED = [
    ("u_core.u_spare.flop", "CLK", 0), ("u_core.u_spare.flop", "D", 0), ("u_core.u_spare.flop", "SCD", 0),
    ("u_core.u_spare.flop", "SCE", 0), ("u_core.u_spare.flop", "RESET_B", 1), ("u_core.u_spare.nand", "A", 1),
    ("u_core.u_spare.nand", "B", 1), ("u_core.u_spare.nand", "Y", 0), ("u_core.u_spare.tiehi", "L_HI", 1),
    ("u_core.u_spare.tielo", "L_LO", 0),
]

# faults that disturb shifting, escape the chain test and no capture or reset pattern can
# detect, so either not detected (shift) or the answer of the unconstrained instance
HAND_EITHER = {
    # the gate then follows GATE in shift; with scan_en free a capture frame detects it
    (("u_core.u_clock.gate", "SCE"), 0): {("ND", "shift"), ("AU", "protocol")},
    # count[1] D equals its SCD, so shift is not disturbed after all
    (("u_core.u_regs.count[1]$_DFF_PP0_", "SCE"), 0): {("ND", "shift"), ("UD", "redundant")},
}

HAND_DETECTED = (85, 138)
HAND_UNDETECTABLE = (33, 49)


def spare_faults():
    return {((name, pin), value) for name, pin, value in HAND_SPARE_TIED}


def answers(verdict_of, classes):
    uncollapsed, collapsed, spare, either = Counter(), Counter(), {}, {}
    for members in classes:
        verdicts = {verdict_of(f) for f in members}
        assert len(verdicts) == 1, members
        verdict = verdicts.pop()
        if members[0] in spare_faults():
            spare[members[0]] = verdict
        elif members[0] in HAND_EITHER:
            either[members[0]] = verdict
        else:
            uncollapsed[verdict] += len(members)
            collapsed[verdict] += 1
    return {k: (uncollapsed[k], collapsed[k]) for k in uncollapsed}, spare, either


def coverage(detected, total, undetectable):
    return detected / (total - undetectable)


def test_reference_agrees_with_the_hand_counts(hand_reference):
    faults = hand_reference.faults
    assert len(faults.faults) == HAND_FAULTS
    assert len(faults.classes) == HAND_CLASSES
    for members in faults.classes:
        accepted = set().union(*(hand_reference.verdicts[f][0] for f in members))
        if members[0] in spare_faults():
            assert accepted == {("UD", "tied"), ("UD", "unused")}
        elif members[0] in HAND_EITHER:
            assert accepted == HAND_EITHER[members[0]]
        else:
            assert len(accepted) == 1, members

    def only(fault):
        return min(hand_reference.accepted(fault))

    counts, spare, either = answers(only, faults.classes)
    assert counts == HAND_COUNTS
    assert len(spare) == len(HAND_SPARE_TIED) and set(either) == set(HAND_EITHER)


def test_reference_answers_do_not_hang_on_the_chain_padding(hand_reference):
    design, faults = hand_reference.design, hand_reference.faults
    loads = reference.chain_loads(design)
    first = reference.chain_detects(design, loads, faults.faults, pad=0)
    second = reference.chain_detects(design, loads, faults.faults, pad=1)
    assert {f for f, p in first.items() if p is not None} == {f for f, p in second.items() if p is not None}


def test_reference_frames_match_lane_by_lane(hand_reference):
    design = hand_reference.design
    inputs, state, mask, variables = reference.frame_space(design, "free")
    wide = design.frame(inputs, state, mask)
    for lane in (0, 5, 77, 301, mask.bit_length() - 1):
        single_inputs = {p: reference.const(reference.lane_value(v, lane), 1) for p, v in inputs.items()}
        single_state = {n: reference.const(reference.lane_value(v, lane), 1) for n, v in state.items()}
        narrow = design.frame(single_inputs, single_state, 1)
        for name in design.flops:
            assert reference.lane_value(wide[1][name], lane) == reference.lane_value(narrow[1][name], 0)
        for port in design.outputs:
            assert reference.lane_value(wide[2][port], lane) == reference.lane_value(narrow[2][port], 0)


# the generator on the hand-made design

def test_hand_fault_list_and_collapsing(hand_run, hand_reference):
    faults = hand_reference.faults
    assert set(hand_run.faults) == set(faults.faults)
    theirs = {}
    for fault, row in hand_run.faults.items():
        theirs.setdefault(row["class_id"], set()).add(fault)
    assert sorted(map(sorted, theirs.values())) == sorted(map(sorted, faults.classes))


def test_hand_classes(hand_run, hand_reference):
    counts, spare, either = answers(lambda f: (hand_run.faults[f]["class"], hand_run.faults[f]["reason"]),
                                    hand_reference.faults.classes)
    wrong = {reference.fault_name(f[0]) + f" sa{f[1]}": v for f, v in spare.items()
             if v not in {("UD", "tied"), ("UD", "unused")}}
    wrong.update({reference.fault_name(f[0]) + f" sa{f[1]}": v for f, v in either.items() if v not in HAND_EITHER[f]})
    assert not wrong
    assert counts == HAND_COUNTS


def test_hand_classes_fault_by_fault(hand_run, hand_reference):
    wrong = []
    for fault in hand_reference.faults.faults:
        row = hand_run.faults[fault]
        if (row["class"], row["reason"]) not in hand_reference.accepted(fault):
            wrong.append((reference.fault_name(fault[0]), fault[1], row["class"], row["reason"],
                          sorted(hand_reference.accepted(fault))))
    assert not wrong


def test_hand_collapsed_classes_share_one_class(hand_run):
    seen = {}
    for fault, row in hand_run.faults.items():
        seen.setdefault(row["class_id"], set()).add((row["class"], row["reason"]))
    assert all(len(v) == 1 for v in seen.values())


def test_hand_detecting_patterns(hand_run, hand_reference):
    assert checks.wrong_detections(hand_run, hand_reference) == []
    assert checks.not_detected_but_caught(hand_run, hand_reference) == []


def test_hand_expected_responses(hand_run, hand_reference):
    assert checks.pattern_shape(hand_run, hand_reference) == []
    assert checks.response_mismatches(hand_run, hand_reference) == []


def test_hand_chain_test_loads(hand_run):
    first, second = hand_run.patterns["patterns"][:2]
    assert (first["load"], second["load"]) == ({"0": "00", "1": "0"}, {"0": "11", "1": "1"})
    assert (first["unload"], second["unload"]) == ({"0": "LL", "1": "L"}, {"0": "HH", "1": "H"})
