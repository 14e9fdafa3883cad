#!/usr/bin/env python3
# Sheetra-SBP reference model

import argparse
import math
import pathlib
import sys

import numpy as np

LANES = 6
SAMPLES = 16384
BURST = 16368
CODE_SAMPLES = 4092
CYCLES = 1024
SEGMENT_SAMPLES = 1024
SAMPLE_RATE = 4.092e6
CLK_NS = 8.333
FE_NS = 244.38
MASK32 = 0xFFFFFFFF
POWER_MAX = (1 << 20) - 1
LFSR_SEED = 0x1D872B41
ID_VALUE = 0x53420300

# Register addresses
REG_ID = 0x00
REG_STATUS = 0x02
REG_WATCHDOG = 0x03
REG_CARRIER_BASE = 0x04
REG_CARRIER_STEP = 0x05
REG_RESULT_ADDR = 0x06
REG_RESULT_LO = 0x07
REG_RESULT_HI = 0x08
REG_CANCEL_POWER = 0x09
REG_CANCEL_RESIDUAL = 0x0A
REG_JOB_BASE = 0x10

# STATUS bits
STATUS_DONE = 0x002
STATUS_ERR_JOB = 0x040

# Job types
JOB_END = 0
JOB_CAPTURE = 1
JOB_SEARCH = 2
JOB_CANCEL = 3

# Pass kinds
SEARCH = "SEARCH"
MEASURE = "MEASURE"
CANCEL = "CANCEL"

# Front-end code to sample value, index {sign, magnitude}
SAMPLE_VALUE = np.array([1, 3, -1, -3], dtype=np.int64)

# Mixer table (C, S), entry i near 3 exp(j (i + 0.5) 22.5 deg)
MIXER_TABLE = np.array([
    (3, 1), (2, 2), (2, 2), (1, 3), (-1, 3), (-2, 2), (-2, 2), (-3, 1),
    (-3, -1), (-2, -2), (-2, -2), (-1, -3), (1, -3), (2, -2), (2, -2), (3, -1),
], dtype=np.int64)

# G2 phase selector taps, IS-GPS-200 Table 3-Ia
G2_TAPS = {
    1: (2, 6), 2: (3, 7), 3: (4, 8), 4: (5, 9), 5: (1, 9), 6: (2, 10),
    7: (1, 8), 8: (2, 9), 9: (3, 10), 10: (2, 3), 11: (3, 4), 12: (5, 6),
    13: (6, 7), 14: (7, 8), 15: (8, 9), 16: (9, 10), 17: (1, 4), 18: (2, 5),
    19: (3, 6), 20: (4, 7), 21: (5, 8), 22: (6, 9), 23: (1, 3), 24: (4, 6),
    25: (5, 7), 26: (6, 8), 27: (7, 9), 28: (8, 10), 29: (1, 6), 30: (2, 7),
    31: (3, 8), 32: (4, 9),
}

# First 10 chips in octal, IS-GPS-200 Table 3-Ia
FIRST_CHIPS_OCTAL = {
    1: 0o1440, 2: 0o1620, 3: 0o1710, 4: 0o1744, 5: 0o1133, 6: 0o1455,
    7: 0o1131, 8: 0o1454, 9: 0o1626, 10: 0o1504, 11: 0o1642, 12: 0o1750,
    13: 0o1764, 14: 0o1772, 15: 0o1775, 16: 0o1776, 17: 0o1156, 18: 0o1467,
    19: 0o1633, 20: 0o1715, 21: 0o1746, 22: 0o1763, 23: 0o1063, 24: 0o1706,
    25: 0o1743, 26: 0o1761, 27: 0o1770, 28: 0o1774, 29: 0o1127, 30: 0o1453,
    31: 0o1625, 32: 0o1712,
}


# C/A code

def ca_chips(taps):
    g1 = [1] * 10
    g2 = [1] * 10
    chips = np.zeros(1023, dtype=np.int64)
    for m in range(1023):
        chips[m] = g1[9] ^ g2[taps[0] - 1] ^ g2[taps[1] - 1]
        g1_feedback = g1[2] ^ g1[9]
        g2_feedback = g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]
        g1 = [g1_feedback] + g1[:9]
        g2 = [g2_feedback] + g2[:9]
    return chips


CODE_CACHE = {}


def code_samples(prn):
    """Replica sign for every sample offset 0 to 4091: +1 for chip 0, -1 for chip 1."""
    if prn not in CODE_CACHE:
        chips = ca_chips(G2_TAPS[prn])
        CODE_CACHE[prn] = 1 - 2 * np.repeat(chips, 4)
    return CODE_CACHE[prn]


def replica(prn, phases, count=BURST):
    sample = np.arange(count, dtype=np.int64)
    offsets = (sample[None, :] - np.asarray(phases, dtype=np.int64)[:, None]) % CODE_SAMPLES
    return code_samples(prn)[offsets]


# Store layout

def store_location(sample):
    group = sample // 8192
    bank = (sample % 16) // 4
    address = (sample % 8192) // 16
    return group, bank, address, sample % 4


def capture_location(word):
    return word // 2048, word % 4, (word % 2048) // 4


def store_bytes(store_i, store_q):
    return ((store_q & 0xF) << 4) | (store_i & 0xF)


def bank_images(store_i, store_q):
    """Eight banks of 512 words, banks 0 to 3 in group A and 4 to 7 in group B."""
    images = np.zeros((8, 512), dtype=np.int64)
    packed = store_bytes(store_i, store_q)
    for sample in range(SAMPLES):
        group, bank, address, lane = store_location(sample)
        images[4 * group + bank, address] |= int(packed[sample]) << (8 * lane)
    return images


# Carrier NCO and mixers

def carrier_index(freq):
    cycle = np.arange(CYCLES, dtype=np.uint64)
    lane_input = np.arange(16, dtype=np.uint64)
    word = np.uint64(freq & MASK32)
    acc = (cycle * np.uint64(16) * word) & np.uint64(MASK32)
    offset = ((lane_input * word) & np.uint64(MASK32)) >> np.uint64(16)
    theta = ((acc[:, None] >> np.uint64(16)) + offset[None, :]) & np.uint64(0xFFFF)
    return (theta >> np.uint64(12)).reshape(-1).astype(np.int64)


def mix(store_i, store_q, index):
    cosine = MIXER_TABLE[index, 0]
    sine = MIXER_TABLE[index, 1]
    mixed_i = store_i * cosine + store_q * sine
    mixed_q = store_q * cosine - store_i * sine
    return mixed_i, mixed_q


# Lanes and detector

def correlate_codes(mixed_i, mixed_q, codes):
    """Coherent sums per lane and millisecond of replicas given as one row of signs a lane."""
    lane_count = len(codes)
    ci = (codes * mixed_i[:BURST]).reshape(lane_count, 4, CODE_SAMPLES).sum(axis=2)
    cq = (codes * mixed_q[:BURST]).reshape(lane_count, 4, CODE_SAMPLES).sum(axis=2)
    return ci, cq


def correlate(mixed_i, mixed_q, prn, phases):
    return correlate_codes(mixed_i, mixed_q, replica(prn, phases))


def detect(ci, cq):
    noncoherent = (ci * ci + cq * cq).sum(axis=1)
    return np.minimum(noncoherent >> 12, POWER_MAX)


# Peak unit

def phase_distance(a, b):
    d = abs(a - b)
    return min(d, CODE_SAMPLES - d)


def merge_candidate(entry, power, phase):
    best, best_phase, second, second_phase = entry
    if phase_distance(phase, best_phase) <= 4:
        if power > best:
            best, best_phase = power, phase
            if phase_distance(second_phase, phase) <= 4:
                second, second_phase = 0, 0
    elif power > best:
        second, second_phase = best, best_phase
        best, best_phase = power, phase
    elif power > second:
        second, second_phase = power, phase
    return (best, best_phase, second, second_phase)


def merge_pass(entry, candidates, first):
    if first:
        entry = (0, 0, 0, 0)
    for power, phase in candidates:
        entry = merge_candidate(entry, int(power), int(phase))
    return entry


def pack_entry(entry):
    best, best_phase, second, second_phase = entry
    return (best << 44) | (best_phase << 32) | (second << 12) | second_phase


# Canceller

def lfsr_states():
    states = np.zeros(CYCLES, dtype=np.int64)
    state = LFSR_SEED
    for cycle in range(CYCLES):
        states[cycle] = state
        feedback = ((state >> 31) ^ (state >> 21) ^ (state >> 1) ^ state) & 1
        state = ((state << 1) & MASK32) | feedback
    return states


def rotate_right(value, amount):
    amount = amount % 32
    return ((value >> amount) | (value << (32 - amount))) & MASK32


def dither():
    states = lfsr_states()
    dither_i = np.zeros((CYCLES, 16), dtype=np.int64)
    dither_q = np.zeros((CYCLES, 16), dtype=np.int64)
    for k in range(16):
        dither_i[:, k] = rotate_right(states, 2 * k) & 0x1FFF
        dither_q[:, k] = rotate_right(states, 2 * k + 1) & 0x1FFF
    return dither_i.reshape(-1), dither_q.reshape(-1)


DITHER_I, DITHER_Q = dither()


def segment_amplitudes(code, mixed_i, mixed_q):
    product_i = np.zeros(SAMPLES, dtype=np.int64)
    product_q = np.zeros(SAMPLES, dtype=np.int64)
    product_i[:BURST] = code * mixed_i[:BURST]
    product_q[:BURST] = code * mixed_q[:BURST]
    amplitude_i = product_i.reshape(16, SEGMENT_SAMPLES).sum(axis=1)
    amplitude_q = product_q.reshape(16, SEGMENT_SAMPLES).sum(axis=1)
    return amplitude_i - (amplitude_i >> 3), amplitude_q - (amplitude_q >> 3)


def cancel_samples(store_i, store_q, index, code, amplitude_i, amplitude_q):
    segment = np.arange(BURST) // SEGMENT_SAMPLES
    cosine = MIXER_TABLE[index[:BURST], 0]
    sine = MIXER_TABLE[index[:BURST], 1]
    regen_i = code * (amplitude_i[segment] * cosine - amplitude_q[segment] * sine)
    regen_q = code * (amplitude_i[segment] * sine + amplitude_q[segment] * cosine)
    step_i = (regen_i + DITHER_I[:BURST]) >> 13
    step_q = (regen_q + DITHER_Q[:BURST]) >> 13
    residual_i = store_i.copy()
    residual_q = store_q.copy()
    residual_i[:BURST] = np.clip(store_i[:BURST] - step_i, -8, 7)
    residual_q[:BURST] = np.clip(store_q[:BURST] - step_q, -8, 7)
    return residual_i, residual_q


# Job words

def capture_job(settle):
    return (JOB_CAPTURE << 62) | (settle & 0xFFFFFF)


def search_job(mask, first_bin, bin_count, phase, pass_count):
    return ((JOB_SEARCH << 62) | ((pass_count & 0x1FF) << 53) | ((phase & 0xFFF) << 41)
            | ((bin_count & 0x1F) << 36) | ((first_bin & 0xF) << 32) | (mask & MASK32))


def cancel_job(prn, bin_number, phase):
    return (JOB_CANCEL << 62) | ((phase & 0xFFF) << 9) | ((bin_number & 0xF) << 5) | ((prn - 1) & 0x1F)


def prn_mask(prns):
    mask = 0
    for prn in prns:
        mask |= 1 << (prn - 1)
    return mask


def decode_job(word):
    kind = word >> 62
    if kind == JOB_CAPTURE:
        return {"kind": kind, "settle": word & 0xFFFFFF, "valid": True}
    if kind == JOB_SEARCH:
        job = {
            "kind": kind,
            "pass_count": (word >> 53) & 0x1FF,
            "phase": (word >> 41) & 0xFFF,
            "bin_count": (word >> 36) & 0x1F,
            "first_bin": (word >> 32) & 0xF,
            "mask": word & MASK32,
        }
        job["valid"] = (job["pass_count"] > 0 and job["bin_count"] > 0
                        and job["first_bin"] + job["bin_count"] <= 16 and job["phase"] <= 4091)
        return job
    if kind == JOB_CANCEL:
        job = {
            "kind": kind,
            "phase": (word >> 9) & 0xFFF,
            "bin": (word >> 5) & 0xF,
            "prn": (word & 0x1F) + 1,
        }
        job["valid"] = job["phase"] <= 4091
        return job
    return {"kind": JOB_END, "valid": True}


# Chip

class Chip:
    def __init__(self, lanes=LANES):
        self.lanes = lanes
        self.store_i = np.ones(SAMPLES, dtype=np.int64)
        self.store_q = np.ones(SAMPLES, dtype=np.int64)
        self.results = [(0, 0, 0, 0)] * 512
        self.written = set()
        self.carrier_base = 0
        self.carrier_step = 0
        self.watchdog = 32768
        self.result_addr = 0
        self.result_copy = 0
        self.jobs = [0] * 16
        self.cancel_power = 0
        self.cancel_residual = 0
        self.status = 0
        self.job_index = 0
        self.pass_count = 0
        self.front_end = None
        self.cancel_stores = []

    def carrier_word(self, bin_number):
        return (self.carrier_base + bin_number * self.carrier_step) & MASK32

    def write_register(self, address, value):
        if address == REG_STATUS:
            self.status &= ~(value & 0x7FE)
        elif address == REG_WATCHDOG:
            self.watchdog = value
        elif address == REG_CARRIER_BASE:
            self.carrier_base = value
        elif address == REG_CARRIER_STEP:
            self.carrier_step = value
        elif address == REG_RESULT_ADDR:
            self.result_addr = value & 0x1FF
            self.result_copy = pack_entry(self.results[self.result_addr])
        elif REG_JOB_BASE <= address < REG_JOB_BASE + 32:
            index = (address - REG_JOB_BASE) // 2
            if (address - REG_JOB_BASE) % 2:
                self.jobs[index] = (self.jobs[index] & MASK32) | (value << 32)
            else:
                self.jobs[index] = (self.jobs[index] & ~MASK32) | value

    def read_register(self, address):
        if address == REG_ID:
            return ID_VALUE | self.lanes
        if address == REG_STATUS:
            return (self.pass_count << 16) | (self.job_index << 12) | self.status
        if address == REG_WATCHDOG:
            return self.watchdog
        if address == REG_CARRIER_BASE:
            return self.carrier_base
        if address == REG_CARRIER_STEP:
            return self.carrier_step
        if address == REG_RESULT_ADDR:
            return self.result_addr
        if address == REG_RESULT_LO:
            return self.result_copy & MASK32
        if address == REG_RESULT_HI:
            return self.result_copy >> 32
        if address == REG_CANCEL_POWER:
            return self.cancel_power
        if address == REG_CANCEL_RESIDUAL:
            return self.cancel_residual
        if REG_JOB_BASE <= address < REG_JOB_BASE + 32:
            index = (address - REG_JOB_BASE) // 2
            if (address - REG_JOB_BASE) % 2:
                return self.jobs[index] >> 32
            return self.jobs[index] & MASK32
        return 0

    def capture(self):
        if self.front_end is None:
            raise RuntimeError("CAPTURE without front-end samples")
        self.results = [(0, 0, 0, 0)] * 512
        self.written = set()
        self.store_i = SAMPLE_VALUE[self.front_end & 3]
        self.store_q = SAMPLE_VALUE[(self.front_end >> 2) & 3]

    def search_pass(self, prn, bin_number, phase, first):
        index = carrier_index(self.carrier_word(bin_number))
        mixed_i, mixed_q = mix(self.store_i, self.store_q, index)
        phases = [(phase + 2 * lane) % CODE_SAMPLES for lane in range(self.lanes)]
        ci, cq = correlate(mixed_i, mixed_q, prn, phases)
        powers = detect(ci, cq)
        entry = (prn - 1) * 16 + bin_number
        self.results[entry] = merge_pass(self.results[entry], zip(powers, phases), first)
        self.written.add(entry)
        return powers

    def cancel(self, prn, bin_number, phase):
        index = carrier_index(self.carrier_word(bin_number))
        phases = [(phase + lane) % CODE_SAMPLES for lane in range(self.lanes)]
        code = replica(prn, [phase])[0]

        # Run the MEASURE pass
        mixed_i, mixed_q = mix(self.store_i, self.store_q, index)
        ci, cq = correlate(mixed_i, mixed_q, prn, phases)
        self.cancel_power = int(detect(ci, cq)[0])
        amplitude_i, amplitude_q = segment_amplitudes(code, mixed_i, mixed_q)

        # Run the CANCEL pass on the residual
        residual_i, residual_q = cancel_samples(self.store_i, self.store_q, index, code,
                                                amplitude_i, amplitude_q)
        mixed_i, mixed_q = mix(residual_i, residual_q, index)
        ci, cq = correlate(mixed_i, mixed_q, prn, phases)
        self.cancel_residual = int(detect(ci, cq)[0])

        if not (np.array_equal(residual_i[BURST:], self.store_i[BURST:])
                and np.array_equal(residual_q[BURST:], self.store_q[BURST:])):
            raise AssertionError("last 16 samples changed by CANCEL")
        self.store_i, self.store_q = residual_i, residual_q
        self.cancel_stores.append(bank_images(residual_i, residual_q))

    def run_list(self):
        """Run the job list from entry 0 and return the STATUS flags and the passes run."""
        flags = 0
        passes = []
        jobs = []
        self.pass_count = 0
        for index in range(16):
            self.job_index = index
            job = decode_job(self.jobs[index])
            if job["kind"] == JOB_END:
                break
            if not job["valid"]:
                flags |= STATUS_ERR_JOB
                break
            jobs.append(job)
            if job["kind"] == JOB_CAPTURE:
                self.capture()
            elif job["kind"] == JOB_SEARCH:
                job_passes = 0
                for prn in range(1, 33):
                    if not (job["mask"] >> (prn - 1)) & 1:
                        continue
                    for bin_number in range(job["first_bin"], job["first_bin"] + job["bin_count"]):
                        for k in range(job["pass_count"]):
                            phase = (job["phase"] + 2 * k * self.lanes) % CODE_SAMPLES
                            self.search_pass(prn, bin_number, phase, k == 0)
                            passes.append(SEARCH)
                            job_passes += 1
                job["passes"] = job_passes
            else:
                self.cancel(job["prn"], job["bin"], job["phase"])
                passes.extend([MEASURE, CANCEL])
                job["passes"] = 2
            self.pass_count = len(passes)
        flags |= STATUS_DONE
        self.status |= flags
        return flags, passes, jobs


# Signal generator

def quantize(values, threshold):
    return (values < 0).astype(np.int64) * 2 + (np.abs(values) > threshold).astype(np.int64)


def satellite_signal(satellite, sample):
    code = code_samples(satellite["prn"])[(sample - satellite["phase"]) % CODE_SAMPLES]
    bits = np.ones(len(sample), dtype=np.int64)
    if satellite.get("bit_change") is not None:
        bits[sample >= satellite["bit_change"]] = -1
    angle = 2 * np.pi * satellite["doppler"] * sample / SAMPLE_RATE + satellite.get("carrier_phase", 0.0)
    return satellite["amplitude"] * code * bits * np.exp(1j * angle)


def make_burst(satellites, seed, threshold=1.0):
    """Front-end codes {q, i} for 16,384 samples with unit noise sigma per rail."""
    rng = np.random.default_rng(seed)
    sample = np.arange(SAMPLES, dtype=np.int64)
    signal = rng.normal(0.0, 1.0, SAMPLES) + 1j * rng.normal(0.0, 1.0, SAMPLES)
    for satellite in satellites:
        signal = signal + satellite_signal(satellite, sample)
    return quantize(signal.real, threshold) | (quantize(signal.imag, threshold) << 2)


# Case script

SPI_WRITE_NS = 6600
SPI_READ_NS = 9800


class Script:
    def __init__(self, name, chip):
        self.name = name
        self.chip = chip
        self.lines = []
        self.cycles = 0.0
        self.list_count = 0
        self.fe_period_ns = None
        self.fe_hold_cycles = 0

    def op(self, op, arg, data):
        self.lines.append(f"{op:01X}{arg & 0xFFF:03X}{data & MASK32:08X}")

    def write(self, address, value):
        self.op(1, address, value)
        self.chip.write_register(address, value)
        self.cycles += SPI_WRITE_NS / CLK_NS

    def read(self, address):
        self.op(5, address, self.chip.read_register(address))
        self.cycles += SPI_READ_NS / CLK_NS

    def load_list(self, jobs):
        words = list(jobs)
        if len(words) < 16:
            words.append(0)
        for index, word in enumerate(words):
            self.write(REG_JOB_BASE + 2 * index, word & MASK32)
            self.write(REG_JOB_BASE + 2 * index + 1, word >> 32)

    def front_end(self, period_ns, hold_cycles):
        self.op(6, period_ns, hold_cycles)
        self.fe_period_ns = period_ns or FE_NS
        self.fe_hold_cycles = hold_cycles

    def idle(self, microseconds):
        self.op(7, 0, microseconds)
        self.cycles += microseconds * 1000 / CLK_NS

    def wait(self, cycles):
        self.op(8, 0, cycles)
        self.cycles += cycles

    def start(self, expect, timed=False, ends_with_cancel=False):
        flags, passes, jobs = self.chip.run_list()
        self.list_count += 1
        if flags != expect:
            raise AssertionError(f"{self.name}: list {self.list_count} gives STATUS 0x{flags:03X}, "
                                 f"case expects 0x{expect:03X}")
        if ends_with_cancel and (not passes or passes[-1] != CANCEL):
            raise AssertionError(f"{self.name}: list {self.list_count} does not end with a CANCEL pass")

        # Bound the list run time
        run = 64.0
        for job in jobs:
            if job["kind"] == JOB_CAPTURE:
                run += self.fe_hold_cycles + (SAMPLES + 4) * self.fe_period_ns / CLK_NS + 300
            else:
                run += 300 + 1030 * job["passes"]
        timeout = math.ceil((2 * run + 8192) / 4096)

        data = flags
        if timed:
            data |= len(passes) << 16
        if ends_with_cancel:
            data |= 1 << 31
        self.op(2, timeout, data)
        self.chip.status &= ~0x7FE
        self.cycles += run + (SPI_WRITE_NS * 2 + SPI_READ_NS) / CLK_NS
        print(f"  list {self.list_count}: {len(passes)} passes, STATUS 0x{flags:03X}, "
              f"about {run:.0f} cycles, time-out {timeout * 4096} cycles")
        return passes

    def check_entry(self, entry):
        self.chip.write_register(REG_RESULT_ADDR, entry)
        self.op(3, entry, self.chip.read_register(REG_RESULT_HI))
        self.op(4, entry, self.chip.read_register(REG_RESULT_LO))
        self.cycles += (SPI_WRITE_NS + 2 * SPI_READ_NS) / CLK_NS

    def check_written_entries(self):
        for entry in sorted(self.chip.written):
            self.check_entry(entry)

    def finish(self):
        self.op(0, 0, 0)


def carrier_step_word(hertz):
    return round(hertz / SAMPLE_RATE * 2**32) & MASK32


def setup_carrier(script, bin_hz=500.0, zero_bin=8):
    step = carrier_step_word(bin_hz)
    script.write(REG_CARRIER_BASE, (-zero_bin * step) & MASK32)
    script.write(REG_CARRIER_STEP, step)


def describe_entry(chip, prn, bin_number):
    best, best_phase, second, second_phase = chip.results[(prn - 1) * 16 + bin_number]
    return f"PRN {prn} bin {bin_number}: best {best} at {best_phase}, second {second} at {second_phase}"


def expect_peak(chip, prn, bin_number, phase, tolerance=1):
    best, best_phase, second, _ = chip.results[(prn - 1) * 16 + bin_number]
    if phase_distance(best_phase, phase) > tolerance:
        raise AssertionError(f"scenario: {describe_entry(chip, prn, bin_number)}, expected near {phase}")
    print(f"  {describe_entry(chip, prn, bin_number)}")


# Cases

def case_workload(lanes):
    strong = {"prn": 7, "phase": 1234, "doppler": 1500.0, "amplitude": 0.35, "carrier_phase": 0.4}
    medium_1 = {"prn": 12, "phase": 2501, "doppler": -1000.0, "amplitude": 0.15, "carrier_phase": 1.9}
    medium_2 = {"prn": 19, "phase": 2504, "doppler": 0.0, "amplitude": 0.13, "carrier_phase": 4.0}
    weak = {"prn": 23, "phase": 3100, "doppler": 2500.0, "amplitude": 0.06, "carrier_phase": 2.7}
    samples = make_burst([strong, medium_1, medium_2, weak], seed=101)

    chip = Chip(lanes)
    chip.front_end = samples
    script = Script("workload", chip)
    settle = 1024

    # Configure the carrier grid and watchdog
    script.write(REG_WATCHDOG, 4096)
    setup_carrier(script)
    script.read(REG_ID)

    # Poll while idle
    script.idle(20)

    # Record the burst at the true sample rate
    script.load_list([capture_job(settle)])
    script.front_end(0, settle + 64)
    script.start(STATUS_DONE)

    # Search the strong satellite
    script.load_list([search_job(prn_mask([7]), 11, 1, 1220, 2)])
    script.start(STATUS_DONE)
    expect_peak(chip, 7, 11, 1234)

    # Time a 2-pass and a 10-pass SEARCH list from the same first phase
    # Both lists then spend the same code slew before their first sweep, so the
    # difference of their lengths is eight pass periods exactly.
    script.load_list([search_job(prn_mask([12]), 5, 2, 2496, 1)])
    script.start(STATUS_DONE, timed=True)
    script.load_list([search_job(prn_mask([12, 19]), 5, 5, 2496, 1)])
    script.start(STATUS_DONE, timed=True)
    expect_peak(chip, 12, 6, 2501)
    expect_peak(chip, 19, 8, 2504)

    # Cancel the strong satellite in a list of its own
    script.load_list([cancel_job(7, 11, 1234)])
    script.start(STATUS_DONE, ends_with_cancel=True)
    print(f"  CANCEL_POWER {chip.cancel_power}, CANCEL_RESIDUAL {chip.cancel_residual}")

    # Search for the weak satellite
    script.load_list([search_job(prn_mask([23]), 12, 3, 3088, 2)])
    script.start(STATUS_DONE)
    expect_peak(chip, 23, 13, 3100)

    # Poll while idle
    script.idle(20)

    # Check the results
    script.check_written_entries()
    script.check_entry((1 - 1) * 16 + 0)
    script.read(REG_CANCEL_POWER)
    script.read(REG_CANCEL_RESIDUAL)
    script.finish()
    return samples, script


def case_jobs(lanes):
    near_zero = {"prn": 3, "phase": 14, "doppler": 500.0, "amplitude": 0.3, "carrier_phase": 0.3}
    wrapped = {"prn": 32, "phase": 4090, "doppler": 1000.0, "amplitude": 0.25, "carrier_phase": 2.2}
    other = {"prn": 15, "phase": 2000, "doppler": 0.0, "amplitude": 0.2, "carrier_phase": 5.1}
    samples = make_burst([near_zero, wrapped, other], seed=202)

    chip = Chip(lanes)
    chip.front_end = samples
    script = Script("jobs", chip)
    settle = 600

    setup_carrier(script)

    # Record a fast burst
    script.load_list([capture_job(settle)])
    script.front_end(68, settle + 64)
    script.start(STATUS_DONE)

    # Search three PRNs over two bins, merging three passes across phase 0
    script.load_list([search_job(prn_mask([3, 15, 32]), 9, 2, 4076, 3)])
    script.start(STATUS_DONE)
    expect_peak(chip, 3, 9, 14)
    expect_peak(chip, 32, 10, 4090)
    script.check_written_entries()
    held = chip.results[(3 - 1) * 16 + 9]

    # Search an entry that holds peaks again, away from the satellite
    script.load_list([search_job(prn_mask([3]), 9, 1, 2400, 2)])
    script.start(STATUS_DONE)
    replaced = chip.results[(3 - 1) * 16 + 9]
    if replaced[0] >= held[0]:
        raise AssertionError("scenario: the second SEARCH does not show the first-pass overwrite")
    print(f"  overwrite: {describe_entry(chip, 3, 9)}")
    script.check_entry((3 - 1) * 16 + 9)

    # Stop at an END in the middle of the list
    script.load_list([
        search_job(0, 0, 1, 0, 1),
        search_job(prn_mask([15]), 8, 1, 1992, 1),
        0,
        search_job(prn_mask([5]), 0, 1, 0, 1),
    ])
    script.start(STATUS_DONE)
    expect_peak(chip, 15, 8, 2000)
    script.check_entry((15 - 1) * 16 + 8)
    script.check_entry((5 - 1) * 16 + 0)

    # End the list at an invalid SEARCH
    script.load_list([
        search_job(prn_mask([21]), 4, 1, 500, 1),
        search_job(prn_mask([21]), 12, 5, 500, 1),
        search_job(prn_mask([22]), 0, 1, 500, 1),
    ])
    script.start(STATUS_DONE | STATUS_ERR_JOB)
    script.check_entry((21 - 1) * 16 + 4)
    script.check_entry((21 - 1) * 16 + 12)
    script.check_entry((22 - 1) * 16 + 0)
    script.read(REG_JOB_BASE + 3)

    # Reject each remaining invalid field alone
    for word in (search_job(prn_mask([1]), 0, 1, 0, 0),
                 search_job(prn_mask([1]), 0, 0, 0, 1),
                 search_job(prn_mask([1]), 0, 1, 4095, 1),
                 cancel_job(1, 0, 4092)):
        script.load_list([word])
        script.start(STATUS_DONE | STATUS_ERR_JOB)
    script.check_entry((1 - 1) * 16 + 0)

    # Search every PRN in one bin, so that each PRN's code reaches an entry
    script.load_list([search_job(prn_mask(range(1, 33)), 8, 1, 1992, 1)])
    script.start(STATUS_DONE)
    expect_peak(chip, 15, 8, 2000)
    check_code_sensitivity(chip, range(1, 33), 8, 1992)
    for prn in range(1, 33):
        script.check_entry((prn - 1) * 16 + 8)

    script.finish()
    return samples, script


STUDY_BIN = 11
STUDY_PHASE = 777
STUDY_BIT_CHANGE = STUDY_PHASE + 2 * CODE_SAMPLES
STUDY_SECOND = {"prn": 17, "phase": 3333, "doppler": -2000.0, "amplitude": 0.1, "carrier_phase": 0.0}
STUDY_BLOCK = 256


def study_target(offset_hz, bit_change, bin_number=STUDY_BIN):
    return {"prn": 9, "phase": STUDY_PHASE, "doppler": -4000.0 + 500.0 * bin_number + offset_hz,
            "amplitude": 0.4, "carrier_phase": 1.1, "bit_change": bit_change}


def block_energy(difference, waveform):
    """Energy of the difference projected on the waveform over 256-sample blocks."""
    projection = (difference[:BURST] * np.conj(waveform[:BURST]))
    blocks = projection[:(BURST // STUDY_BLOCK) * STUDY_BLOCK].reshape(-1, STUDY_BLOCK).sum(axis=1)
    return float((np.abs(blocks) ** 2).sum())


def target_energy(store, reference, target):
    """Target energy left in a store, less the same projection on eight codes that the burst lacks."""
    sample = np.arange(SAMPLES, dtype=np.int64)
    difference = store - reference
    energy = block_energy(difference, satellite_signal(dict(target, amplitude=1.0), sample))
    noise = np.mean([block_energy(difference, satellite_signal(dict(target, prn=prn, amplitude=1.0), sample))
                     for prn in (1, 2, 3, 4, 5, 6, 8, 10)])
    return energy - noise


def study_row(lanes, offset_hz, bit_change, bin_number=STUDY_BIN):
    target = study_target(offset_hz, bit_change, bin_number)
    chip = Chip(lanes)
    chip.carrier_step = carrier_step_word(500.0)
    chip.carrier_base = (-8 * chip.carrier_step) & MASK32
    chip.front_end = make_burst([STUDY_SECOND], seed=303)
    chip.capture()
    reference = chip.store_i + 1j * chip.store_q
    chip.front_end = make_burst([target, STUDY_SECOND], seed=303)
    chip.capture()
    before = target_energy(chip.store_i + 1j * chip.store_q, reference, target)
    chip.cancel(target["prn"], bin_number, STUDY_PHASE)
    after = target_energy(chip.store_i + 1j * chip.store_q, reference, target)
    return chip.cancel_power, chip.cancel_residual, after / before


def cancel_study(lanes):
    print(f"  DR-6 study: PRN 9 at phase {STUDY_PHASE}, amplitude 0.4 sigma, bit change at sample {STUDY_BIT_CHANGE}")
    print(f"  {'target':40s} {'POWER':>7s} {'RESIDUAL':>9s} {'lane share':>11s} {'energy left':>12s}")
    rows = []
    for label, offset, change, bin_number in (
            ("bin 11, 250 Hz off, bit change", 250.0, STUDY_BIT_CHANGE, STUDY_BIN),
            ("bin 11, 250 Hz off, no bit change", 250.0, None, STUDY_BIN),
            ("bin 11, on centre, bit change", 0.0, STUDY_BIT_CHANGE, STUDY_BIN),
            ("bin 11, on centre, no bit change", 0.0, None, STUDY_BIN),
            ("bin 8 (0 Hz), on centre, no bit change", 0.0, None, 8)):
        power, residual, left = study_row(lanes, offset, change, bin_number)
        rows.append((label, power, residual, left))
        print(f"  {label:40s} {power:7d} {residual:9d} {100 * residual / power:10.2f}% {100 * left:11.2f}%")
    return rows


# Carrier word near the target's Doppler on which lane inputs 6 and 7 each reach a table step
# in some cycle with bit 1 of their offset set, so that the bit moves one table index
NCO_PROBE_WORD = 0x001BFBEB
NCO_PROBE_BITS = ((6, 1), (7, 1))


def offset_fault_index(freq, lane_input, bit):
    """Table indices of a pass with one bit of one lane input's offset held at zero."""
    index = carrier_index(freq).reshape(CYCLES, 16).copy()
    offset = ((lane_input * freq) & MASK32) >> 16
    acc = (np.arange(CYCLES, dtype=np.int64) * 16 * freq) & MASK32
    theta = ((acc >> 16) + (offset & ~(1 << bit))) & 0xFFFF
    index[:, lane_input] = theta >> 12
    return index.reshape(-1)


def check_offset_sensitivity(chip, prn, bin_number, phase, passes):
    freq = chip.carrier_word(bin_number)
    reference = edge_search_entry(chip, prn, bin_number, phase, passes)
    for lane_input, bit in NCO_PROBE_BITS:
        if not ((((lane_input * freq) & MASK32) >> 16) >> bit) & 1:
            raise AssertionError(f"scenario: bit {bit} of the offset of lane input {lane_input} is zero")
        index = offset_fault_index(freq, lane_input, bit)
        changed = edge_search_entry(chip, prn, bin_number, phase, passes, index)
        if changed == reference:
            raise AssertionError(f"scenario: bit {bit} of the offset of lane input {lane_input} "
                                 f"leaves the PRN {prn} SEARCH unchanged")
        print(f"  offset bit {bit} of lane input {lane_input} held at 0: SEARCH best {changed[0]} "
              f"instead of {reference[0]}")


def case_cancel(lanes):
    cancel_study(lanes)

    samples = make_burst([study_target(250.0, STUDY_BIT_CHANGE), STUDY_SECOND], seed=303)

    chip = Chip(lanes)
    chip.front_end = samples
    script = Script("cancel", chip)
    settle = 600

    setup_carrier(script)

    # Record a fast burst
    script.load_list([capture_job(settle)])
    script.front_end(68, settle + 64)
    script.start(STATUS_DONE)

    # Measure the target before the CANCEL
    script.load_list([search_job(prn_mask([9]), 11, 1, 770, 1)])
    script.start(STATUS_DONE)
    expect_peak(chip, 9, 11, 777, tolerance=2)
    script.check_written_entries()

    # Search the target again on the probe carrier word as bin 0, then restore the grid
    script.write(REG_CARRIER_BASE, NCO_PROBE_WORD)
    script.load_list([search_job(prn_mask([9]), 0, 1, 771, 1)])
    script.start(STATUS_DONE)
    expect_peak(chip, 9, 0, 777)
    check_offset_sensitivity(chip, 9, 0, 771, 1)
    script.check_entry((9 - 1) * 16 + 0)
    setup_carrier(script)

    # Cancel the target 250 Hz off its bin centre
    script.load_list([cancel_job(9, 11, 777)])
    script.start(STATUS_DONE)
    script.read(REG_CANCEL_POWER)
    script.read(REG_CANCEL_RESIDUAL)

    # Search the residual store
    script.load_list([
        search_job(prn_mask([9]), 11, 1, 770, 1),
        search_job(prn_mask([17]), 3, 2, 3320, 2),
    ])
    script.start(STATUS_DONE)
    expect_peak(chip, 17, 4, 3333)
    print(f"  after CANCEL: {describe_entry(chip, 9, 11)}")
    script.check_written_entries()
    script.finish()
    return samples, script


EDGE_RANGES = ((0, 16), (8176, 8208), (16352, 16384))


def edge_search_entry(chip, prn, bin_number, phase, passes, index=None):
    """Best and second peak of a SEARCH computed on a copy of the store."""
    entry = (0, 0, 0, 0)
    if index is None:
        index = carrier_index(chip.carrier_word(bin_number))
    mixed_i, mixed_q = mix(chip.store_i, chip.store_q, index)
    for k in range(passes):
        start = (phase + 2 * k * chip.lanes) % CODE_SAMPLES
        phases = [(start + 2 * lane) % CODE_SAMPLES for lane in range(chip.lanes)]
        powers = detect(*correlate(mixed_i, mixed_q, prn, phases))
        entry = merge_pass(entry, zip(powers, phases), k == 0)
    return entry


def lose_word(chip, cycle, neighbour):
    """Copy of the chip whose store holds the neighbour's samples in place of one word cycle."""
    probe = Chip(chip.lanes)
    probe.carrier_base, probe.carrier_step = chip.carrier_base, chip.carrier_step
    probe.store_i, probe.store_q = chip.store_i.copy(), chip.store_q.copy()
    lost = slice(16 * cycle, 16 * cycle + 16)
    kept = slice(16 * neighbour, 16 * neighbour + 16)
    probe.store_i[lost] = chip.store_i[kept]
    probe.store_q[lost] = chip.store_q[kept]
    return probe


EDGE_WORDS = ((0, 1), (511, 510), (512, 513), (1022, 1021))


def stage_chips(stages):
    """C/A chips with G2 taken as the XOR of the given G2 stages (a set, as the chip's tap mask)."""
    g1 = [1] * 10
    g2 = [1] * 10
    chips = np.zeros(1023, dtype=np.int64)
    for m in range(1023):
        chips[m] = g1[9]
        for stage in stages:
            chips[m] ^= g2[stage - 1]
        g1_feedback = g1[2] ^ g1[9]
        g2_feedback = g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]
        g1 = [g1_feedback] + g1[:9]
        g2 = [g2_feedback] + g2[:9]
    return chips


def tap_variants(prn):
    """G2 stage sets with one of the PRN's two taps replaced by another stage or by none."""
    first, second = G2_TAPS[prn]
    right = frozenset((first, second))
    variants = set()
    for kept in (first, second):
        for other in range(0, 11):
            stages = frozenset(stage for stage in (kept, other) if stage)
            if stages != right:
                variants.add(stages)
    return sorted(variants, key=sorted)


def check_code_sensitivity(chip, prns, bin_number, phase):
    """Stop unless a one-pass SEARCH entry changes when any tap of its PRN is replaced."""
    index = carrier_index(chip.carrier_word(bin_number))
    mixed_i, mixed_q = mix(chip.store_i, chip.store_q, index)
    phases = [(phase + 2 * lane) % CODE_SAMPLES for lane in range(chip.lanes)]
    offsets = (np.arange(BURST, dtype=np.int64)[None, :] - np.asarray(phases, dtype=np.int64)[:, None]) % CODE_SAMPLES
    count = 0
    for prn in prns:
        entry = chip.results[(prn - 1) * 16 + bin_number]
        for stages in tap_variants(prn):
            codes = (1 - 2 * np.repeat(stage_chips(stages), 4))[offsets]
            ci, cq = correlate_codes(mixed_i, mixed_q, codes)
            probe = merge_pass(None, zip(detect(ci, cq), phases), True)
            if probe == entry:
                raise AssertionError(f"scenario: PRN {prn} with G2 stages {sorted(stages)} gives the entry "
                                     f"of its own taps in bin {bin_number}")
            count += 1
    print(f"  every PRN entry changes under each of {count} one-tap code faults")


def check_search_sensitivity(chip, prn, bin_number, phase, passes):
    reference = edge_search_entry(chip, prn, bin_number, phase, passes)
    for cycle, neighbour in EDGE_WORDS:
        changed = edge_search_entry(lose_word(chip, cycle, neighbour), prn, bin_number, phase, passes)
        if changed == reference:
            raise AssertionError(f"scenario: losing word {cycle} leaves the PRN {prn} SEARCH unchanged")
        print(f"  word {cycle:4d} lost: SEARCH best {changed[0]} at {changed[1]} instead of "
              f"{reference[0]} at {reference[1]}")


def check_cancel_sensitivity(chip, prn, bin_number, phase):
    reference = lose_word(chip, 0, 0)
    reference.cancel(prn, bin_number, phase)
    for cycle, neighbour in EDGE_WORDS:
        probe = lose_word(chip, cycle, neighbour)
        probe.cancel(prn, bin_number, phase)
        if (probe.cancel_power, probe.cancel_residual) == (reference.cancel_power, reference.cancel_residual):
            raise AssertionError(f"scenario: losing word {cycle} leaves the CANCEL powers unchanged")
        print(f"  word {cycle:4d} lost: CANCEL powers {probe.cancel_power} and {probe.cancel_residual} "
              f"instead of {reference.cancel_power} and {reference.cancel_residual}")


def case_edges(lanes):
    body = {"prn": 4, "phase": 3000, "doppler": -1500.0, "amplitude": 0.3, "carrier_phase": 0.8}
    edge = {"prn": 28, "phase": 40, "doppler": 2000.0, "amplitude": 0.25, "carrier_phase": 0.2}
    samples = make_burst([body, edge], seed=404)

    # Replace the first and last words of each group with a clean full-scale copy of the edge satellite
    sample = np.arange(SAMPLES, dtype=np.int64)
    clean = satellite_signal(edge, sample) * 32.0
    clean_codes = quantize(clean.real, 1.0) | (quantize(clean.imag, 1.0) << 2)
    for start, stop in EDGE_RANGES:
        samples[start:stop] = clean_codes[start:stop]

    chip = Chip(lanes)
    chip.front_end = samples
    script = Script("edges", chip)
    settle = 600

    setup_carrier(script)

    # Record a fast burst
    script.load_list([capture_job(settle)])
    script.front_end(68, settle + 64)
    script.start(STATUS_DONE)

    # Search the edge satellite and the body satellite
    script.load_list([
        search_job(prn_mask([28]), 12, 1, 32, 2),
        search_job(prn_mask([4]), 5, 1, 2992, 1),
    ])
    script.start(STATUS_DONE)
    expect_peak(chip, 28, 12, 40)
    expect_peak(chip, 4, 5, 3000)
    check_search_sensitivity(chip, 28, 12, 32, 2)
    check_cancel_sensitivity(chip, 28, 12, 40)
    script.check_written_entries()

    # Cancel the edge satellite and search both again
    script.load_list([
        cancel_job(28, 12, 40),
        search_job(prn_mask([28]), 12, 1, 32, 2),
        search_job(prn_mask([4]), 5, 1, 2992, 1),
    ])
    script.start(STATUS_DONE)
    expect_peak(chip, 4, 5, 3000)
    check_search_sensitivity(chip, 4, 5, 2992, 1)
    check_search_sensitivity(chip, 28, 12, 32, 2)
    print(f"  after CANCEL: {describe_entry(chip, 28, 12)}")
    script.check_written_entries()
    script.read(REG_CANCEL_POWER)
    script.read(REG_CANCEL_RESIDUAL)
    script.finish()
    return samples, script


CASES = {
    "workload": case_workload,
    "jobs": case_jobs,
    "cancel": case_cancel,
    "edges": case_edges,
}


def write_case(folder, samples, script):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "samples.hex").write_text("".join(f"{int(code):X}\n" for code in samples))
    (folder / "script.hex").write_text("".join(line + "\n" for line in script.lines))


def dump_stores(folder, name, chip):
    folder.mkdir(parents=True, exist_ok=True)
    for number, images in enumerate(chip.cancel_stores):
        path = folder / f"{name}_cancel{number}.hex"
        path.write_text("".join(f"{int(word):08X}\n" for word in images.reshape(-1)))
        print(f"  wrote {path}")


# Self-test

def scalar_cancel(store_i, store_q, freq, prn, phase):
    """Cycle-by-cycle MEASURE and CANCEL of lane 0, written from the registers up."""
    chips = ca_chips(G2_TAPS[prn])
    offsets = [((k * freq) & MASK32) >> 16 for k in range(16)]
    ci = [0, 0, 0, 0]
    cq = [0, 0, 0, 0]
    amplitude_i = [0] * 16
    amplitude_q = [0] * 16
    acc = 0
    for cycle in range(CYCLES - 1):
        for k in range(16):
            sample = 16 * cycle + k
            cosine, sine = MIXER_TABLE[(((acc >> 16) + offsets[k]) & 0xFFFF) >> 12]
            code = 1 - 2 * int(chips[((sample - phase) % CODE_SAMPLES) // 4])
            mixed_i = store_i[sample] * cosine + store_q[sample] * sine
            mixed_q = store_q[sample] * cosine - store_i[sample] * sine
            ci[sample // CODE_SAMPLES] += code * mixed_i
            cq[sample // CODE_SAMPLES] += code * mixed_q
            amplitude_i[cycle // 64] += code * mixed_i
            amplitude_q[cycle // 64] += code * mixed_q
        acc = (acc + 16 * freq) & MASK32
    amplitude_i = [value - (value >> 3) for value in amplitude_i]
    amplitude_q = [value - (value >> 3) for value in amplitude_q]

    residual_i = list(store_i)
    residual_q = list(store_q)
    acc = 0
    lfsr = LFSR_SEED
    for cycle in range(CYCLES - 1):
        for k in range(16):
            sample = 16 * cycle + k
            cosine, sine = MIXER_TABLE[(((acc >> 16) + offsets[k]) & 0xFFFF) >> 12]
            code = 1 - 2 * int(chips[((sample - phase) % CODE_SAMPLES) // 4])
            segment = cycle // 64
            regen_i = code * (amplitude_i[segment] * cosine - amplitude_q[segment] * sine)
            regen_q = code * (amplitude_i[segment] * sine + amplitude_q[segment] * cosine)
            step_i = (regen_i + (rotate_right(lfsr, 2 * k) & 0x1FFF)) >> 13
            step_q = (regen_q + (rotate_right(lfsr, 2 * k + 1) & 0x1FFF)) >> 13
            residual_i[sample] = max(-8, min(7, store_i[sample] - step_i))
            residual_q[sample] = max(-8, min(7, store_q[sample] - step_q))
        acc = (acc + 16 * freq) & MASK32
        lfsr = ((lfsr << 1) & MASK32) | (((lfsr >> 31) ^ (lfsr >> 21) ^ (lfsr >> 1) ^ lfsr) & 1)
    power = min(sum(i * i + q * q for i, q in zip(ci, cq)) >> 12, POWER_MAX)
    return power, residual_i, residual_q


def self_test(fault=None):
    failures = []

    def check(condition, message):
        if not condition:
            failures.append(message)
            print(f"  FAIL {message}")

    taps = dict(G2_TAPS)
    octal = dict(FIRST_CHIPS_OCTAL)
    table = MIXER_TABLE.copy()
    if fault == "taps":
        taps[1] = (2, 7)
    elif fault == "octal":
        octal[5] = 0o1134
    elif fault == "table":
        table[3] = (3, 1)

    # Check the C/A first chips and balance
    print("self-test: C/A code")
    for prn in range(1, 33):
        chips = ca_chips(taps[prn])
        first = int("".join(str(int(chip)) for chip in chips[:10]), 2)
        check(first == octal[prn], f"PRN {prn} first chips {first:04o}, table {octal[prn]:04o}")
        check(int(chips.sum()) == 512, f"PRN {prn} has {int(chips.sum())} ones")

    # Check the mixer table and the mixer range
    print("self-test: mixer table")
    for index in range(16):
        angle = math.radians((index + 0.5) * 22.5)
        cosine, sine = table[index]
        check(abs(cosine - 3 * math.cos(angle)) < 0.5 and abs(sine - 3 * math.sin(angle)) < 0.5,
              f"mixer entry {index} ({cosine}, {sine}) is not near 3 exp(j {(index + 0.5) * 22.5} deg)")
        check(tuple(table[(index + 8) % 16]) == (-cosine, -sine), f"mixer entry {(index + 8) % 16} is not -entry {index}")
    values = np.arange(-8, 8)
    sample_i, sample_q, index = np.meshgrid(values, values, np.arange(16))
    mixed_i, mixed_q = mix(sample_i.reshape(-1), sample_q.reshape(-1), index.reshape(-1))
    check(max(np.abs(mixed_i).max(), np.abs(mixed_q).max()) <= 48, "mixer output exceeds 7 bits")

    # Check the carrier index of a plain tone
    print("self-test: carrier NCO")
    quarter = carrier_index(1 << 30)
    check(list(quarter[:8]) == [0, 4, 8, 12, 0, 4, 8, 12], f"quarter-rate index {list(quarter[:8])}")

    # Check the store layout against the capture layout
    print("self-test: store layout")
    for word in (0, 1, 3, 4, 2047, 2048, 4095):
        group, bank, address, lane = store_location(4 * word)
        check((group, bank, address) == capture_location(word) and lane == 0, f"capture word {word} layout")

    # Check the peak rule on hand-made candidates
    print("self-test: peak rule")
    peak_cases = [
        ("tie keeps the earlier phase", (0, 0, 0, 0), [(50, 100), (50, 200)], (50, 100, 50, 200)),
        ("near best and higher", (50, 100, 30, 300), [(60, 103)], (60, 103, 30, 300)),
        ("near best clears a near second", (50, 100, 30, 104), [(60, 101)], (60, 101, 0, 0)),
        ("near best and lower", (50, 100, 30, 300), [(49, 98)], (50, 100, 30, 300)),
        ("new best pushes the best down", (50, 100, 30, 300), [(70, 900)], (70, 900, 50, 100)),
        ("distance wraps at 4092", (50, 4090, 30, 300), [(60, 2)], (60, 2, 30, 300)),
        ("five samples is far", (50, 4090, 0, 0), [(40, 3)], (50, 4090, 40, 3)),
        ("repeat of the second phase", (2000, 1000, 1000, 0), [(1000, 0)], (2000, 1000, 1000, 0)),
    ]
    if fault == "peak":
        peak_cases[0] = (peak_cases[0][0], (0, 0, 0, 0), [(50, 100), (50, 200)], (50, 200, 50, 100))
    for label, start, candidates, expected in peak_cases:
        result = merge_pass(start, candidates, False)
        check(result == expected, f"peak rule, {label}: {result}, expected {expected}")
    check(merge_pass((900, 5, 800, 600), [(10, 40)], True) == (10, 40, 0, 0), "first pass starts from zero")

    # Sweep all phases with a peak at phase 0, which two passes search at eight lanes
    sweep_lanes = 8
    profile = np.zeros(CODE_SAMPLES, dtype=np.int64)
    profile[0] = 1000
    profile[2] = profile[4090] = 600
    profile[1500] = 300
    entry = (0, 0, 0, 0)
    visits = 0
    for k in range(256):
        phases = [(2 * k * sweep_lanes + 2 * lane) % CODE_SAMPLES for lane in range(sweep_lanes)]
        visits += phases.count(0)
        entry = merge_pass(entry, [(profile[phase], phase) for phase in phases], k == 0)
    check(visits == 2, f"phase 0 searched {visits} times in a full sweep")
    check(entry == (1000, 0, 300, 1500), f"full sweep with a peak at phase 0 gives {entry}")

    # Check job decoding
    print("self-test: job words")
    check(not decode_job(search_job(1, 12, 5, 0, 1))["valid"], "first bin 12 with 5 bins accepted")
    check(decode_job(search_job(1, 12, 4, 4091, 511))["valid"], "first bin 12 with 4 bins refused")
    check(not decode_job(cancel_job(1, 0, 4092))["valid"], "CANCEL at phase 4092 accepted")
    job = decode_job(search_job(prn_mask([1, 32]), 15, 1, 4091, 511))
    check((job["mask"], job["first_bin"], job["bin_count"], job["phase"], job["pass_count"])
          == (0x80000001, 15, 1, 4091, 511), f"SEARCH fields {job}")
    job = decode_job(cancel_job(32, 15, 4091))
    check((job["prn"], job["bin"], job["phase"]) == (32, 15, 4091), f"CANCEL fields {job}")

    # Cancel a clean satellite
    print("self-test: canceller")
    chip = Chip()
    chip.carrier_step = carrier_step_word(500.0)
    chip.carrier_base = (-8 * chip.carrier_step) & MASK32
    chip.front_end = make_burst([{"prn": 2, "phase": 100, "doppler": 0.0, "amplitude": 0.5}], seed=1)
    chip.capture()
    before = chip.store_i.copy()
    chip.cancel(2, 8, 100)
    check(chip.cancel_residual * 20 < chip.cancel_power,
          f"CANCEL leaves {chip.cancel_residual} of {chip.cancel_power}")
    check(np.array_equal(chip.store_i[BURST:], before[BURST:]), "last 16 samples changed")

    # Cross-check the vector model against a cycle-by-cycle one
    print("self-test: cycle-by-cycle cross-check")
    chip = Chip()
    chip.carrier_step = carrier_step_word(500.0)
    chip.carrier_base = (-8 * chip.carrier_step) & MASK32
    chip.front_end = make_burst([{"prn": 30, "phase": 4000, "doppler": -3150.0, "amplitude": 0.5,
                                  "bit_change": 9000}], seed=2)
    chip.capture()
    store_i = [int(value) for value in chip.store_i]
    store_q = [int(value) for value in chip.store_q]
    power, residual_i, residual_q = scalar_cancel(store_i, store_q, chip.carrier_word(2), 30, 4000)
    chip.cancel(30, 2, 4000)
    check(power == chip.cancel_power, f"MEASURE power {chip.cancel_power}, cycle model {power}")
    check(list(chip.store_i) == residual_i and list(chip.store_q) == residual_q,
          "CANCEL residual differs from the cycle model")

    if failures:
        print(f"SELF-TEST FAIL: {len(failures)} checks failed")
        return 1
    print("SELF-TEST PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Sheetra-SBP reference model and case writer")
    parser.add_argument("cases", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--out", type=pathlib.Path,
                        default=pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases")
    parser.add_argument("--lanes", type=int, default=LANES)
    parser.add_argument("--dump-store", type=pathlib.Path,
                        help="write the store after every CANCEL into this folder")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--fault", choices=["taps", "octal", "table", "peak"],
                        help="corrupt one self-test input to show that the self-test fails")
    arguments = parser.parse_args()

    if arguments.self_test:
        return self_test(arguments.fault)

    names = arguments.cases or list(CASES)
    for name in names:
        if name not in CASES:
            print(f"unknown case {name}")
            return 1
    for name in names:
        print(f"case {name}")
        samples, script = CASES[name](arguments.lanes)
        write_case(arguments.out / name, samples, script)
        print(f"  wrote {arguments.out / name}: {len(script.lines)} script lines, "
              f"about {script.cycles:.0f} clk cycles")
        if arguments.dump_store:
            dump_stores(arguments.dump_store, name, script.chip)
    return 0


if __name__ == "__main__":
    sys.exit(main())
