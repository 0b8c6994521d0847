import ctypes
import fcntl
import hashlib
import os
import subprocess
from pathlib import Path

import numpy as np

BUF, NOT, AND, NAND, OR, NOR, XOR, XNOR, MUX, CONST0, CONST1, CONSTX = range(12)
ZERO, ONE, X = 0, 1, 2

SOURCE = Path(__file__).with_name("fsim.cpp")
FLAGS = ["-O2", "-std=c++17", "-shared", "-fPIC", "-pthread"]

_libraries = {}
_pointer = ctypes.c_void_p
_int = ctypes.c_int


def build_folder():
    folder = os.environ.get("ATPG_BUILD")
    if folder:
        return Path(folder)
    return Path(__file__).resolve().parent.parent / "build" / "atpg" / "fsim"


def planted_requested():
    return os.environ.get("FSIM_PLANTED_ERROR") == "1"


def library(planted=None):
    if planted is None:
        planted = planted_requested()
    folder = build_folder()
    key = (str(folder), planted)
    if key in _libraries:
        return _libraries[key]

    flags = FLAGS + (["-DFSIM_PLANTED_ERROR"] if planted else [])
    name = "libfsim_planted.so" if planted else "libfsim.so"
    path = folder / name
    stamp = folder / (name + ".sha256")
    digest = hashlib.sha256(SOURCE.read_bytes()).hexdigest()
    wanted = f"{digest} {' '.join(flags)}\n"

    # one build when processes start together
    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / ".lock", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        if not (path.exists() and stamp.exists() and stamp.read_text() == wanted):
            partial = folder / f".{name}.{os.getpid()}"
            result = subprocess.run(["g++", *flags, "-o", str(partial), str(SOURCE)],
                                    capture_output=True, text=True)
            if result.returncode != 0:
                partial.unlink(missing_ok=True)
                raise RuntimeError(f"building {path} failed:\n{result.stderr}")
            os.replace(partial, path)
            stamp.write_text(wanted)

    handle = ctypes.CDLL(str(path))
    _declare(handle)
    _libraries[key] = handle
    return handle


def _declare(handle):
    handle.fsim_error.restype = ctypes.c_char_p
    handle.fsim_error.argtypes = []
    handle.fsim_planted.restype = _int
    handle.fsim_planted.argtypes = []
    handle.fsim_create.restype = _pointer
    handle.fsim_create.argtypes = [_int, _int, _pointer, _pointer, _pointer, _pointer, _int, _pointer,
                                   _int, _pointer, _pointer, _int, _pointer, _pointer]
    handle.fsim_copies.restype = _int
    handle.fsim_copies.argtypes = [_pointer, _int, _int]
    handle.fsim_destroy.restype = None
    handle.fsim_destroy.argtypes = [_pointer]
    handle.fsim_levels.restype = _int
    handle.fsim_levels.argtypes = [_pointer]
    handle.fsim_input_positions.restype = _int
    handle.fsim_input_positions.argtypes = [_pointer, _pointer]
    handle.fsim_good.restype = _int
    handle.fsim_good.argtypes = [_pointer, _int, _pointer, _pointer, _pointer, _pointer, _int]
    handle.fsim_detect.restype = _int
    handle.fsim_detect.argtypes = [_pointer, _int, _pointer, _pointer, _pointer, _int, _pointer, _pointer,
                                   _pointer, _int]
    handle.fsim_differences.restype = _int
    handle.fsim_differences.argtypes = [_pointer, _pointer, _pointer, _int, _int, _int, _int, _pointer]
    handle.fsim_shift.restype = _int
    handle.fsim_shift.argtypes = [_pointer, _int, _pointer, _pointer, _int, _pointer, _pointer, _int,
                                  _pointer, _pointer, _pointer, _int]
    handle.fsim_shift_trace.restype = _int
    handle.fsim_shift_trace.argtypes = [_pointer, _int, _pointer, _pointer, _int, _pointer, _int, _int,
                                        _pointer]


def _array(values, dtype, name, shape=None):
    result = np.ascontiguousarray(values, dtype=dtype)
    if shape is not None and result.shape != shape:
        raise ValueError(f"{name} has shape {result.shape}, expected {shape}")
    return result


def _address(array):
    return array.ctypes.data if array.size else None


def pack(values):
    values = np.asarray(values, dtype=np.uint8)
    if values.ndim != 2:
        raise ValueError("pack takes a (rows, patterns) array of 0, 1 and 2")
    rows, count = values.shape
    words = max(1, -(-count // 64))
    padded = np.full((rows, words * 64), X, dtype=np.uint8)
    padded[:, :count] = values
    planes = []
    for level in (ZERO, ONE):
        bits = np.packbits(padded == level, axis=1, bitorder="little")
        planes.append(np.ascontiguousarray(bits).view("<u8").astype(np.uint64).reshape(rows, words))
    return planes[0], planes[1]


def unpack(values0, values1, count):
    values0 = np.asarray(values0, dtype=np.uint64)
    rows = values0.shape[0]
    values0 = values0.reshape(rows, -1)
    values1 = np.asarray(values1, dtype=np.uint64).reshape(rows, -1)
    zero = np.unpackbits(values0.astype("<u8").view(np.uint8), axis=1, bitorder="little")[:, :count]
    one = np.unpackbits(values1.astype("<u8").view(np.uint8), axis=1, bitorder="little")[:, :count]
    result = np.full((rows, count), X, dtype=np.uint8)
    result[zero == 1] = ZERO
    result[one == 1] = ONE
    return result


class Model:
    def __init__(self, nets, op, out, first, fanin, sources, observed, observed_kind, state_pairs):
        self.nets = int(nets)
        self.op = _array(op, np.uint8, "op")
        self.gates = len(self.op)
        self.out = _array(out, np.int32, "out", (self.gates,))
        self.fanin = _array(fanin, np.int32, "fanin")
        first = _array(first, np.int32, "first")
        if len(first) == self.gates:
            first = np.append(first, np.int32(len(self.fanin))).astype(np.int32)
        self.first = _array(first, np.int32, "first", (self.gates + 1,))
        if self.first[0] != 0 or self.first[-1] != len(self.fanin) or np.any(np.diff(self.first) < 0):
            raise ValueError("first does not index fanin in order")
        self.sources = _array(sources, np.int32, "sources")
        self.observed = _array(observed, np.int32, "observed")
        self.observed_kind = _array(observed_kind, np.uint8, "observed_kind", self.observed.shape)
        self.state_pairs = _array(np.reshape(state_pairs, (-1, 2)), np.int32, "state_pairs")
        state_q = np.ascontiguousarray(self.state_pairs[:, 0])
        state_next = np.ascontiguousarray(self.state_pairs[:, 1])

        self._library = library()
        self._handle = self._library.fsim_create(
            self.nets, self.gates, _address(self.op), _address(self.out), _address(self.first),
            _address(self.fanin), len(self.sources), _address(self.sources), len(self.observed),
            _address(self.observed), _address(self.observed_kind), len(self.state_pairs),
            _address(state_q), _address(state_next))
        if not self._handle:
            raise ValueError(f"fault simulator model refused: {self._error()}")

        count = self._library.fsim_input_positions(self._handle, None)
        self.input_positions = np.zeros(count, dtype=np.int32)
        self._library.fsim_input_positions(self._handle, _address(self.input_positions))
        self.input_nets = self.sources[self.input_positions]
        self.levels = self._library.fsim_levels(self._handle)
        self.planted = bool(self._library.fsim_planted())

    def set_copies(self, copies, stride):
        self._check(self._library.fsim_copies(self._handle, int(copies), int(stride)))

    def __del__(self):
        handle = getattr(self, "_handle", None)
        if handle:
            self._library.fsim_destroy(handle)
            self._handle = None

    def _error(self):
        return self._library.fsim_error().decode()

    def _check(self, status):
        if status < 0:
            raise RuntimeError(f"fault simulator: {self._error()}")
        return status

    def _source_planes(self, values0, values1):
        values0 = np.asarray(values0)
        single = values0.ndim == 1
        shape = (len(self.sources), 1) if single else values0.shape
        if len(shape) != 2 or shape[0] != len(self.sources):
            raise ValueError(f"source planes have shape {values0.shape}, expected ({len(self.sources)}, words)")
        values0 = _array(values0.reshape(shape), np.uint64, "values0")
        values1 = _array(np.reshape(values1, shape), np.uint64, "values1", shape)
        return values0, values1, single

    def good(self, values0, values1, threads=1):
        values0, values1, single = self._source_planes(values0, values1)
        words = values0.shape[1]
        planes0 = np.zeros((self.nets, words), dtype=np.uint64)
        planes1 = np.zeros((self.nets, words), dtype=np.uint64)
        self._check(self._library.fsim_good(
            self._handle, words, _address(values0), _address(values1), _address(planes0),
            _address(planes1), int(threads)))
        if single:
            return planes0[:, 0], planes1[:, 0]
        return planes0, planes1

    def detect(self, values0, values1, strobe_mask, fault_nets, fault_values, threads=1):
        values0, values1, single = self._source_planes(values0, values1)
        words = values0.shape[1]
        strobe = _array(np.broadcast_to(np.asarray(strobe_mask, dtype=np.uint64), (words,)), np.uint64,
                        "strobe_mask")
        fault_nets = _array(fault_nets, np.int32, "fault_nets")
        fault_values = _array(fault_values, np.uint8, "fault_values", fault_nets.shape)
        detected = np.zeros((len(fault_nets), words), dtype=np.uint64)
        self._check(self._library.fsim_detect(
            self._handle, words, _address(values0), _address(values1), _address(strobe),
            len(fault_nets), _address(fault_nets), _address(fault_values), _address(detected),
            int(threads)))
        return detected[:, 0] if single else detected

    def differences(self, values0, values1, strobe, fault_net, fault_value, bit=0):
        values0 = _array(values0, np.uint64, "values0", (len(self.sources),))
        values1 = _array(values1, np.uint64, "values1", (len(self.sources),))
        indices = np.zeros(len(self.observed), dtype=np.int32)
        count = self._check(self._library.fsim_differences(
            self._handle, _address(values0), _address(values1), int(bool(strobe)), int(fault_net),
            int(fault_value), int(bit), _address(indices)))
        return indices[:count]

    def _shift_arguments(self, inputs, initial, compare):
        inputs = np.asarray(inputs, dtype=np.uint8)
        if inputs.ndim != 2 or inputs.shape[1] != len(self.input_positions):
            raise ValueError(f"inputs have shape {inputs.shape}, expected (cycles, {len(self.input_positions)})")
        inputs = np.ascontiguousarray(inputs)
        initial = _array(initial, np.uint8, "initial", (len(self.state_pairs),))
        compare = _array(compare, np.int32, "compare")
        return inputs, initial, compare

    def shift(self, inputs, initial, compare, expected, fault_nets, fault_values, threads=1):
        inputs, initial, compare = self._shift_arguments(inputs, initial, compare)
        cycles = inputs.shape[0]
        expected = _array(expected, np.uint8, "expected", (cycles, len(compare)))
        fault_nets = _array(fault_nets, np.int32, "fault_nets")
        fault_values = _array(fault_values, np.uint8, "fault_values", fault_nets.shape)
        first_fail = np.full(len(fault_nets), -1, dtype=np.int32)
        self._check(self._library.fsim_shift(
            self._handle, cycles, _address(inputs), _address(initial), len(compare), _address(compare),
            _address(expected), len(fault_nets), _address(fault_nets), _address(fault_values),
            _address(first_fail), int(threads)))
        return first_fail

    def shift_trace(self, inputs, initial, compare, fault_net=-1, fault_value=0):
        inputs, initial, compare = self._shift_arguments(inputs, initial, compare)
        cycles = inputs.shape[0]
        trace = np.full((cycles, len(compare)), X, dtype=np.uint8)
        self._check(self._library.fsim_shift_trace(
            self._handle, cycles, _address(inputs), _address(initial), len(compare), _address(compare),
            int(fault_net), int(fault_value), _address(trace)))
        return trace
