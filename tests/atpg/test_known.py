import copy
import hashlib
from collections import Counter

import checks
import reference

# the hand-made design (tests/cases/atpg/hand.v): 33 logic cells, chain 0 din[0] -> count[0] -> count[1] -> dout[0]
# and chain 1 din[1] -> flag -> dout[1], flag clocked through a clock gate, test_mode and aux_clk held

# 97 logic pins and 10 ports, two faults each: 10 pads x 2, 2 inverters x 2, 4 mux2 x 4, the clock gate
# 4, a buffer 2, 3 tiehi and a tielo 1 each, 3 scan flops x 6, xor2, and2, or2, nor2 3 each, 2 nand2 x 3,
# a21oi 4, the spare flop 7
HAND_FAULTS = 214

# a stuck clock pin gives no pulse, so both faults of every clock pin and clock port are one class;
# inside cells and pads (buffer 4 -> 2, and2/or2/nand2/nor2 6 -> 4, a21oi 8 -> 6, the clock gate's
# GATE and SCE stuck at 1); across every wire with one driver and one load, ports and pad pins
# included
HAND_CLASSES = 113

# the spare flop's CLK is tied low rather than clocked; a generator that treats its stuck-at 1 as a
# pulse keeps the two faults apart, which changes no class but the count
HAND_SPARE_CLOCK = ((("u_core.u_spare.flop", "CLK"), 0), (("u_core.u_spare.flop", "CLK"), 1))

# uncollapsed and collapsed counts of the faults with one possible answer
HAND_COUNTS = {
    # pulse stopped in shift: core_clk port, pad, both inverters and clock mux A1 (16, 1), clock mux X
    # (2, 1), clock gate CLK, GCLK and flag CLK (6, 1), count[0] and count[1] CLK (4, 2); test_mode
    # port and pad and clock mux S stuck at 0 select the held aux_clk (4, 2); scan_en port and pad,
    # count[0] and flag SCE, both scan-out mux S stuck at 0 (7, 5); rst_n port and pad, reset mux A1
    # and X, three RESET_B pins and tie_flag stuck at 0 clear flops in shift (9, 5); scan in ports
    # and pads, SCD, Q, scan-out mux A1 and X, out pads and ports (44, 24)
    ("DT", "chain"): (92, 41),
    # xor2 and count[0] D (8, 6), and2 A and X stuck at 1, or2 but B stuck at 0, count[1] D (9, 4),
    # nand2 enable (6, 4), nor2 and flag D (8, 4), a21oi and out_0 A0 (10, 6), out_1 A0 (2, 2), clock
    # gate GATE (2, 2); scan_en stuck at 1 on port and pad, count[0] and flag SCE, the gate's SCE
    # and both scan-out mux S (8, 6), capturing SCD or showing scan data in capture
    ("DT", "capture"): (53, 33),
    # never cleared, seen only when rst_n pulses low: rst_n port and pad, reset mux A1 and X stuck
    # at 1 (5, 2), reset mux S stuck at 0 selecting the tied-off functional reset (1, 1), count[0]
    # and count[1] RESET_B stuck at 1 (2, 2)
    ("DT", "reset"): (8, 5),
    # functional reset tie and reset mux A0 stuck at 1 (2, 1); tie_flag and flag RESET_B stuck at 1
    # (2, 1)
    ("UD", "tied"): (4, 2),
    # forwarded clock buffer, out pad and port reach only the masked fwd_clk (10, 1); spare flop D,
    # SCD, SCE stuck at 1, RESET_B stuck at 0, Q and Q_N (8, 8), spare nand2 A, B stuck at 0 and Y
    # stuck at 1 (3, 1), spare tiehi stuck at 0 and tielo stuck at 1 (2, 2)
    ("UD", "unused"): (23, 12),
    # next_1 = count[0] | (count[0] & din[1]) = count[0]: and2 A, B, X and or2 B stuck at 0 (4, 1),
    # and2 B stuck at 1 (1, 1); count[1] D equals its SCD, so its SCE stuck at 1 changes nothing (1, 1)
    ("UD", "redundant"): (6, 3),
    # blocked by test_mode = 1 only: functional reset tie and reset mux A0 stuck at 0 (2, 1); held
    # at the stuck value by the protocol alone: aux_clk port, pad and clock mux A0 never pulse
    # (8, 1), test_mode port and pad, clock mux S and reset mux S stuck at 1 (5, 3)
    ("AU", "protocol"): (15, 5),
}

# spare kit pins at their tie value, constant and without a load, so tied or unused (11, 10)
HAND_SPARE_TIED = [
    ("u_core.u_spare.flop", "CLK", 0), ("u_core.u_spare.flop", "CLK", 1), ("u_core.u_spare.flop", "D", 0),
    ("u_core.u_spare.flop", "SCD", 0), ("u_core.u_spare.flop", "SCE", 0), ("u_core.u_spare.flop", "RESET_B", 1),
    ("u_core.u_spare.nand", "A", 1), ("u_core.u_spare.nand", "B", 1), ("u_core.u_spare.nand", "Y", 0),
    ("u_core.u_spare.tiehi", "L_HI", 1), ("u_core.u_spare.tielo", "L_LO", 0),
]

# faults that disturb shifting, escape the chain test and no capture or reset pattern detects:
# either not detected (shift) or the answer of the unconstrained instance (1, 1 each)
HAND_EITHER = {
    # the gate then follows GATE in shift; with scan_en free a capture frame detects it
    (("u_core.u_clock.gate", "SCE"), 0): {("ND", "shift"), ("AU", "protocol")},
    # count[1] D equals its SCD, so shift is not disturbed after all
    (("u_core.u_regs.count[1]$_DFF_PP0_", "SCE"), 0): {("ND", "shift"), ("UD", "redundant")},
}

# collapsed detected classes, and undetectable ones before the two-way answers above
HAND_DETECTED = 41 + 33 + 5
HAND_UNDETECTABLE = 2 + 12 + 3 + 10

HAND_PHYSICAL = {"bondpad_70x70": 10, "sg13g2_antennanp": 1, "sg13g2_fill_1": 3, "sg13g2_fill_2": 2,
                 "sg13g2_fill_4": 1, "sg13g2_Filler200": 2, "sg13g2_Corner": 1, "sg13g2_IOPadVdd": 1,
                 "sg13g2_IOPadVss": 1}

HAND_UNITS = {"u_core.u_clock", "u_core.u_reset", "u_core.u_regs", "u_core.u_logic", "u_core.u_scan",
              "u_core.u_spare", "top"}


def spare_faults():
    return {((name, pin), value) for name, pin, value in HAND_SPARE_TIED}


def answers(verdict_of, classes):
    counts, spare, either = Counter(), {}, {}
    for members in classes:
        if members[0] in spare_faults():
            spare.update({f: verdict_of(f) for f in members})
            continue
        verdicts = {verdict_of(f) for f in members}
        assert len(verdicts) == 1, members
        verdict = verdicts.pop()
        if members[0] in HAND_EITHER:
            either[members[0]] = verdict
        else:
            counts[(verdict, "uncollapsed")] += len(members)
            counts[(verdict, "collapsed")] += 1
    table = {verdict: (counts[(verdict, "uncollapsed")], counts[(verdict, "collapsed")])
             for verdict, _ in counts}
    return table, spare, either


def run_classes(run):
    classes = {}
    for fault, row in run.faults.items():
        classes.setdefault(row["class_id"], []).append(fault)
    return [sorted(members) for _, members in sorted(classes.items())]


def merged_spare_clock(classes):
    first, second = HAND_SPARE_CLOCK
    result = [c for c in classes if first not in c and second not in c]
    joined = sorted({f for c in classes if first in c or second in c for f in c})
    return sorted(result + [joined])


# the reference against the hand counts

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

    counts, spare, either = answers(lambda f: min(hand_reference.accepted(f)), faults.classes)
    assert counts == HAND_COUNTS
    assert set(spare) == spare_faults() and set(either) == set(HAND_EITHER)
    assert sum(1 for c in faults.classes if c[0] in spare_faults()) == 10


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
    assert checks.fault_list(hand_run, hand_reference) == ([], [])
    theirs = run_classes(hand_run)
    assert len(theirs) in (HAND_CLASSES, HAND_CLASSES + 1)
    assert merged_spare_clock(theirs) == sorted(hand_reference.faults.classes)


def test_hand_classes(hand_run, hand_reference):
    counts, spare, either = answers(lambda f: (hand_run.faults[f]["class"], hand_run.faults[f]["reason"]),
                                    merged_spare_clock(run_classes(hand_run)))
    assert counts == HAND_COUNTS
    wrong = {checks.label(f): v for f, v in spare.items() if v not in {("UD", "tied"), ("UD", "unused")}}
    wrong.update({checks.label(f): v for f, v in either.items() if v not in HAND_EITHER[f]})
    assert wrong == {}


def test_hand_classes_fault_by_fault(hand_run, hand_reference):
    assert checks.misclassified(hand_run, hand_reference) == []


def test_hand_coverage_and_summary(hand_run):
    classes = run_classes(hand_run)
    verdict = {tuple(members): hand_run.faults[members[0]] for members in classes}
    total = len(classes)
    detected = sum(1 for row in verdict.values() if row["class"] == "DT")
    undetectable = sum(1 for row in verdict.values() if row["class"] == "UD")
    split = total - HAND_CLASSES
    redundant = hand_run.faults[(("u_core.u_regs.count[1]$_DFF_PP0_", "SCE"), 0)]["class"] == "UD"
    assert detected == HAND_DETECTED
    assert undetectable == HAND_UNDETECTABLE + split + redundant

    summary = hand_run.summary
    coverage = summary["coverage"]["collapsed"]
    assert abs(coverage["test_coverage"] - 100 * detected / (total - undetectable)) < 0.001
    assert abs(coverage["fault_coverage"] - 100 * detected / total) < 0.001
    assert summary["faults"] == {"collapsed": total, "uncollapsed": HAND_FAULTS}
    for scope in ("collapsed", "uncollapsed"):
        rows = [verdict[tuple(m)] for m in classes] if scope == "collapsed" else list(hand_run.faults.values())
        by_reason = Counter(f"{row['class']} {row['reason']}" for row in rows)
        by_class = Counter(row["class"] for row in rows)
        assert {k: v for k, v in summary["reasons"][scope].items() if v} == dict(by_reason)
        assert {k: v for k, v in summary["classes"][scope].items() if v} == dict(by_class)
    assert summary["physical_only_cells"] == HAND_PHYSICAL


def test_hand_units(hand_run):
    wrong = []
    for (site, stuck), row in hand_run.faults.items():
        name = site[0]
        parts = name.split(".")
        unit = ".".join(parts[:2]) if len(parts) > 2 else "top"
        if row["unit"] != unit:
            wrong.append((checks.label((site, stuck)), row["unit"], unit))
    assert wrong == []
    assert {row["unit"] for row in hand_run.faults.values()} == HAND_UNITS


def test_hand_patterns_summary_and_stil(hand_run):
    summary = hand_run.summary
    patterns = hand_run.patterns["patterns"]
    kinds = Counter(p["kind"] for p in patterns)
    assert summary["patterns"] == {**{k: kinds.get(k, 0) for k in ("chain_test", "capture", "reset", "readback")},
                                   "total": len(patterns)}
    shift = hand_run.patterns["shift_cycles"]
    pulses = sum(p.get("pulses", 1) for p in patterns if p["kind"] != "chain_test")
    cycles = 4 + 2 + shift * (len(patterns) + 1) + pulses
    assert summary["test_time"]["cycles"] == cycles
    assert abs(summary["test_time"]["milliseconds"] - cycles * 40e-6) <= 0.0005
    data = hand_run.stil.read_bytes()
    assert summary["stil"]["sha256"] == hashlib.sha256(data).hexdigest()
    assert summary["stil"]["bytes"] == len(data)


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


def test_checks_fail_on_a_bad_run(hand_run, hand_reference):
    bad = copy.deepcopy(hand_run)
    capture = next(p for p in bad.patterns["patterns"] if p["kind"] == "capture")
    text = capture["unload"]["0"]
    capture["unload"]["0"] = ("H" if text[0] == "L" else "L") + text[1:]
    assert checks.response_mismatches(bad, hand_reference)

    fault = next(f for f, row in bad.faults.items() if row["reason"] == "capture")
    bad.faults[fault] = {**bad.faults[fault], "class": "UD", "reason": "redundant", "pattern": None}
    assert checks.misclassified(bad, hand_reference)
    assert checks.not_detected_but_caught(bad, hand_reference)

    fault = next(f for f, row in bad.faults.items() if row["reason"] == "capture")
    row = bad.faults[fault]
    bad.faults[fault] = {**row, "pattern": 0 if row["pattern"] != 0 else 2}
    assert checks.wrong_detections(bad, hand_reference)


def test_hand_collapsed_classes_share_one_class(hand_run):
    seen = {}
    for row in hand_run.faults.values():
        seen.setdefault(row["class_id"], set()).add((row["class"], row["reason"]))
    assert {k: v for k, v in seen.items() if len(v) > 1} == {}


def test_hand_explain(hand_run, hand_reference, tmp_path):
    assert checks.explain_mismatches(hand_run, hand_reference, tmp_path) == []
