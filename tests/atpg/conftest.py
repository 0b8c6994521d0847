import csv
import json
import os
import subprocess
import sys
from pathlib import Path

import pytest

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
DATA = HERE.parent / "cases" / "atpg"
sys.path.insert(0, str(HERE))

import circuits  # noqa: E402
import reference  # noqa: E402

GENERATED_SEEDS = (3, 5, 11)
UNKNOWN_SEEDS = (21, 22, 23)

# physical-only cells of the hand-made design's placement, beside the bond pads and the antenna
# diode of its netlist
HAND_PHYSICAL = [("FILLER_0_0", "sg13g2_fill_1"), ("FILLER_0_1", "sg13g2_fill_1"),
                 ("FILLER_0_2", "sg13g2_fill_1"), ("FILLER_1_0", "sg13g2_fill_2"),
                 ("FILLER_1_1", "sg13g2_fill_2"), ("FILLER_2_0", "sg13g2_fill_4"),
                 ("IO_FILL_0", "sg13g2_Filler200"), ("IO_FILL_1", "sg13g2_Filler200"),
                 ("IO_CORNER_0", "sg13g2_Corner"), ("IO_VDD_0", "sg13g2_IOPadVdd"),
                 ("IO_VSS_0", "sg13g2_IOPadVss")]


def liberty_files():
    kit = os.environ.get("PDK_ROOT")
    if not kit:
        pytest.fail("PDK_ROOT is not set, so the kit's Liberty cannot be read")
    paths = [Path(kit) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
             Path(kit) / "ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib",
             Path(kit) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_64x32_c2_typ_1p20V_25C.lib"]
    for path in paths:
        if not path.exists():
            pytest.fail(f"missing Liberty {path}")
    return paths


def run_atpg(inputs, out, threads=1, seed=1, env=None, timeout=600):
    command = [sys.executable, "-m", "atpg", "run", "--netlist", str(inputs["netlist"]),
               "--def", str(inputs["def"]), "--chains", str(inputs["chains"]),
               "--protocol", str(inputs["protocol"]), "--threads", str(threads), "--seed", str(seed),
               "--out", str(out)]
    for path in liberty_files():
        command += ["--liberty", str(path)]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout,
                            env={**os.environ, **(env or {})})
    if result.returncode != 0:
        pytest.fail(f"atpg run failed ({result.returncode}):\n{result.stdout[-3000:]}\n{result.stderr[-3000:]}")
    return Path(out)


def hand_inputs(folder):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    definition = folder / "hand.def"
    circuits.write_def(definition, "hand", circuits.verilog_instances(DATA / "hand.v"), HAND_PHYSICAL)
    return {"netlist": DATA / "hand.v", "protocol": DATA / "hand.toml", "chains": DATA / "hand_chains.json",
            "def": definition}


class Run:
    def __init__(self, folder):
        self.folder = Path(folder)
        self.patterns = json.loads((self.folder / "patterns.json").read_text())
        self.summary = json.loads((self.folder / "summary.json").read_text())
        with open(self.folder / "faults.csv", newline="") as handle:
            rows = list(csv.reader(handle))
        if rows and rows[0][0] == "site":
            rows = rows[1:]
        self.faults = {}
        for site, stuck, class_id, kind, reason, pattern, unit in rows:
            name, _, pin = site.rpartition("/")
            self.faults[((name, pin), int(stuck))] = {
                "class_id": int(class_id), "class": kind, "reason": reason,
                "pattern": int(pattern) if pattern != "" else None, "unit": unit}
        stils = sorted(self.folder.glob("*.stil"))
        self.stil = stils[0] if stils else None


class Reference:
    def __init__(self, inputs):
        self.inputs = inputs
        self.design = reference.load_design(inputs["netlist"], liberty_files(), inputs["protocol"],
                                            inputs["chains"])
        self.faults = reference.Faults(self.design)
        self.verdicts = reference.classify(self.design, self.faults)

    def accepted(self, fault):
        members = self.faults.classes[self.faults.class_of[fault]]
        return set().union(*(self.verdicts[member][0] for member in members))


@pytest.fixture(scope="session")
def hand_files(tmp_path_factory):
    return hand_inputs(tmp_path_factory.mktemp("hand_inputs"))


@pytest.fixture(scope="session")
def hand_reference(hand_files):
    return Reference(hand_files)


@pytest.fixture(scope="session")
def hand_run(hand_files, tmp_path_factory):
    return Run(run_atpg(hand_files, tmp_path_factory.mktemp("hand_run"), threads=1, seed=7))


@pytest.fixture(scope="session")
def generated_models(tmp_path_factory):
    models = {}
    for seed in GENERATED_SEEDS:
        models[seed] = Reference(circuits.random_design(seed, tmp_path_factory.mktemp(f"generated_{seed}")))
    return models


@pytest.fixture(scope="session")
def generated_runs(generated_models, tmp_path_factory):
    runs = {}
    for seed, model in generated_models.items():
        runs[seed] = Run(run_atpg(model.inputs, tmp_path_factory.mktemp(f"generated_run_{seed}"), threads=2, seed=seed))
    return runs


@pytest.fixture(scope="session")
def unknown_models(tmp_path_factory):
    models = {}
    for seed in UNKNOWN_SEEDS:
        folder = tmp_path_factory.mktemp(f"unknown_{seed}")
        models[seed] = Reference(circuits.random_design(seed, folder, unknowns=True))
    return models


@pytest.fixture(scope="session")
def unknown_runs(unknown_models, tmp_path_factory):
    runs = {}
    for seed, model in unknown_models.items():
        runs[seed] = Run(run_atpg(model.inputs, tmp_path_factory.mktemp(f"unknown_run_{seed}"), threads=2, seed=seed))
    return runs
