# ----------------------------------------------------------------------------
# simulator.py - build and call the C++ fault simulator
# ----------------------------------------------------------------------------

import ctypes
import hashlib
import os
import subprocess
from pathlib import Path

import numpy as np

SOURCE = Path(__file__).resolve().parent / "fsim.cpp"
ALL = np.uint64(0xFFFFFFFFFFFFFFFF)


class SimulatorError(Exception):
    pass


def build(folder):
    """Compile fsim.cpp once per source text into the build folder."""
    text = SOURCE.read_bytes()
    digest = hashlib.sha256(text).hexdigest()[:16]
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    library = folder / f"fsim_{digest}.so"
    if not library.exists():
        partial = folder / f"fsim_{digest}.{os.getpid()}.so"
        command = ["g++", "-O2", "-std=c++17", "-shared", "-fPIC", "-o", str(partial), str(SOURCE), "-lpthread"]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0:
            raise SimulatorError(f"cannot compile {SOURCE}:\n{result.stderr}")
        os.replace(partial, library)
    return library


def pointer(array, kind):
    return array.ctypes.data_as(ctypes.POINTER(kind))


class Simulator:
    def __init__(self, model, folder, threads):
        self.model = model
        self.threads = max(1, int(threads))
        self.lib = ctypes.CDLL(str(build(folder)))
        self.lib.fs_create.restype = ctypes.c_void_p
        self.lib.fs_free.argtypes = [ctypes.c_void_p]
        self.types = np.ascontiguousarray(model.types)
        self.starts = np.ascontiguousarray(model.starts)
        self.fanin = np.ascontiguousarray(model.fanin)
        self.flags = np.ascontiguousarray(model.flags)
        self.count = model.count
        self.handle = ctypes.c_void_p(self.lib.fs_create(
            ctypes.c_int(self.count), pointer(self.types, ctypes.c_uint8), pointer(self.starts, ctypes.c_int32),
            pointer(self.fanin, ctypes.c_int32), pointer(self.flags, ctypes.c_uint8)))
        self.out_start = np.zeros(self.count + 1, dtype=np.int32)
        self.fanout = np.zeros(int(self.starts[-1]), dtype=np.int32)
        self.lib.fs_fanout(self.handle, pointer(self.out_start, ctypes.c_int32), pointer(self.fanout, ctypes.c_int32))

    def __del__(self):
        handle = getattr(self, "handle", None)
        if handle is not None:
            self.lib.fs_free(handle)

    def good(self, one, zero):
        """Evaluate every non-input node in place; one and zero hold the sources."""
        self.lib.fs_good(self.handle, pointer(one, ctypes.c_uint64), pointer(zero, ctypes.c_uint64))

    def faults(self, one, zero, nodes, values, observed, lanes=ALL, any_change=False):
        """Lanes in which each fault is detected, and lanes in which it is possibly detected."""
        nodes = np.ascontiguousarray(nodes, dtype=np.int32)
        values = np.ascontiguousarray(values, dtype=np.uint8)
        observed = np.ascontiguousarray(observed, dtype=np.uint8)
        detected = np.zeros(len(nodes), dtype=np.uint64)
        possible = np.zeros(len(nodes), dtype=np.uint64)
        if len(nodes):
            self.lib.fs_faults(self.handle, pointer(one, ctypes.c_uint64), pointer(zero, ctypes.c_uint64),
                               ctypes.c_int(len(nodes)), pointer(nodes, ctypes.c_int32),
                               pointer(values, ctypes.c_uint8), pointer(observed, ctypes.c_uint8),
                               ctypes.c_uint64(int(lanes)), ctypes.c_int(int(any_change)),
                               ctypes.c_int(self.threads),
                               pointer(detected, ctypes.c_uint64), pointer(possible, ctypes.c_uint64))
        return detected, possible

    def sequence(self, nodes, values, flops_q, flops_captured, initial, schedule, clock_pins=None, frozen=None):
        """First detecting cycle of each fault over a cycle schedule (-1 if none), possible flags, and the
        good machine's compared outputs (3 where not compared)."""
        def array(item, kind):
            return np.ascontiguousarray(item, dtype=kind)

        nodes = array(nodes, np.int32)
        values = array(values, np.uint8)
        flops_q = array(flops_q, np.int32)
        flops_captured = array(flops_captured, np.int32)
        initial = array(initial, np.uint8)
        clock_pins = array(flops_q if clock_pins is None else clock_pins, np.int32)
        frozen = array(np.full(len(flops_q), 2) if frozen is None else frozen, np.uint8)
        ports = array(schedule["ports"], np.int32)
        held = array(schedule["held"], np.uint8)
        scan_ports = array(schedule["scan_ports"], np.int32)
        scan_values = array(schedule["scan_values"], np.uint8)
        capture_row = array(schedule["capture_row"], np.int32)
        capture_values = array(schedule.get("capture_values", np.zeros((1, len(ports)))), np.uint8)
        observe = array(schedule["observe"], np.int32)
        compare = array(schedule["compare"], np.uint8)
        capture_observe = array(schedule.get("capture_observe", np.zeros(0)), np.int32)
        capture_compare = array(schedule.get("capture_compare", np.zeros((1, max(1, len(capture_observe))))),
                                np.uint8)
        cycles = len(capture_row)
        first = np.full(len(nodes), -1, dtype=np.int32)
        possible = np.zeros(len(nodes), dtype=np.uint8)
        good = np.full((cycles, len(observe)), 3, dtype=np.uint8)
        good_capture = np.full(capture_compare.shape, 3, dtype=np.uint8)
        u8, i32 = ctypes.c_uint8, ctypes.c_int32
        self.lib.fs_sequence(self.handle, ctypes.c_int(len(nodes)), pointer(nodes, i32), pointer(values, u8),
                             ctypes.c_int(len(flops_q)), pointer(flops_q, i32), pointer(flops_captured, i32),
                             pointer(initial, u8), pointer(clock_pins, i32), pointer(frozen, u8),
                             ctypes.c_int(len(ports)), pointer(ports, i32), pointer(held, u8),
                             ctypes.c_int(len(scan_ports)), pointer(scan_ports, i32), ctypes.c_int(cycles),
                             pointer(scan_values, u8), pointer(capture_row, i32), pointer(capture_values, u8),
                             ctypes.c_int(len(observe)), pointer(observe, i32), pointer(compare, u8),
                             ctypes.c_int(len(capture_observe)), pointer(capture_observe, i32),
                             pointer(capture_compare, u8), ctypes.c_int(self.threads),
                             pointer(first, i32), pointer(possible, u8), pointer(good, u8),
                             pointer(good_capture, u8))
        return first, possible, good, good_capture


def pack(bits):
    """Rows of 0/1/2 symbols (patterns x nodes, at most 64 patterns) as one and zero words per node."""
    bits = np.asarray(bits, dtype=np.uint8)
    count = bits.shape[0]
    weights = (np.uint64(1) << np.arange(count, dtype=np.uint64))[:, None]
    one = ((bits == 1).astype(np.uint64) * weights).sum(axis=0, dtype=np.uint64)
    zero = ((bits == 0).astype(np.uint64) * weights).sum(axis=0, dtype=np.uint64)
    return one, zero


def unpack(one, zero, count):
    """Words back to rows of 0/1/2 symbols (2 = unknown)."""
    lanes = np.arange(count, dtype=np.uint64)
    ones = ((one[None, :] >> lanes[:, None]) & np.uint64(1)).astype(np.uint8)
    zeros = ((zero[None, :] >> lanes[:, None]) & np.uint64(1)).astype(np.uint8)
    return np.where(ones == 1, 1, np.where(zeros == 1, 0, 2)).astype(np.uint8)
