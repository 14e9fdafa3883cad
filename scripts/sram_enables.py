#!/usr/bin/env python3
# SRAM enable windows

import collections
import re
import sys

GROUP_CYCLES = 512
WRITE_BACK_DELAY = 5
STORE_BANKS = 8
BANKS_PER_GROUP = 4

errors = []


def error(message):
    errors.append(message)
    if len(errors) <= 20:
        print(f"sram_enables: {message}")


def fail(message):
    print(f"sram_enables: FAIL {message}")
    sys.exit(1)


if len(sys.argv) != 2:
    fail("usage: sram_enables.py SIMULATION_LOG")
try:
    with open(sys.argv[1]) as log:
        lines = log.read().splitlines()
except OSError as problem:
    fail(f"cannot read {sys.argv[1]}: {problem.strerror}")

# Collect the monitors and their enable runs
kinds = {}
ended = set()
runs = collections.defaultdict(list)
open_cycles = collections.Counter()
enabled_cycles = {}
bist_runs = []
reporters = set()
bench_passed = False
for line in lines:
    fields = line.split()
    if not fields:
        continue
    if fields[0] == "sram_monitor" and len(fields) == 3:
        kinds[fields[2]] = fields[1]
        continue
    if fields[0].startswith("sram_"):
        reporters.add(fields[-1])
    if fields[0] == "sram_run" and len(fields) == 7:
        port, start, length, busy, writes, name = fields[1:]
        runs[name, port].append((int(start), int(length), int(busy), int(writes)))
    elif fields[0] == "sram_open" and len(fields) == 5:
        open_cycles[fields[4], fields[1]] += int(fields[3])
        error(f"{fields[4]} {fields[1]} enable still high at the end, since cycle {fields[2]}")
    elif fields[0] == "sram_cycles" and len(fields) == 6:
        enabled_cycles[fields[5]] = [int(count) for count in fields[1:5]]
    elif fields[0] in ("sram_bist", "sram_bist_open") and len(fields) == 5:
        name, port, start, length = fields[4], fields[1], int(fields[2]), int(fields[3])
        bist_runs.append((name, port, start, length, fields[0] == "sram_bist_open"))
    elif fields[0] == "sram_monitor_end" and len(fields) == 4:
        ended.add(fields[3])
    elif fields[0].startswith("sram_"):
        fail(f"unparsed monitor line: {line.strip()}")
    elif line.strip() == "BENCH PASS":
        bench_passed = True
    elif "BENCH FAIL" in line:
        fail(f"the workload failed: {line.strip()}")

stores = sorted(name for name, kind in kinds.items() if kind == "store")
results = sorted(name for name, kind in kinds.items() if kind == "results")
if len(stores) != STORE_BANKS or len(results) != 1:
    fail(f"expected {STORE_BANKS} store banks and one results SRAM, found {len(stores)} and {len(results)}")
if reporters - set(kinds):
    fail(f"monitor lines from an instance that never announced itself: {sorted(reporters - set(kinds))[0]}")
if set(kinds) - ended:
    fail(f"the simulation did not finish ({len(set(kinds) - ended)} monitors gave no end line)")
if not bench_passed:
    fail("the workload did not end with BENCH PASS")
print(f"sram_enables: {len(stores)} store banks and one results SRAM monitored")
if set(kinds) - set(enabled_cycles):
    fail(f"{len(set(kinds) - set(enabled_cycles))} monitors gave no enable-cycle counts")


# Order the banks by the index of their generate loop
def bank_number(name):
    found = re.search(r"\[(\d+)\][^\[]*$", name)
    return int(found.group(1)) if found else -1


stores.sort(key=lambda name: (bank_number(name), name))

# BIST_EN hands the port to MBIST, which the workload never runs
for name, port, start, length, still_open in bist_runs:
    still = " and still at the end" if still_open else ""
    print(f"sram_enables: {name} {port}_BIST_EN high for {length} cycles from cycle {start}{still}")
print(f"sram_enables: {len(bist_runs)} BIST_EN runs")

# Read enables: every run is one group's 512 cycles, within busy
starts = collections.defaultdict(set)
for bank in stores:
    for start, length, busy, _ in runs[bank, "A"]:
        if length != GROUP_CYCLES:
            error(f"{bank} A enable high for {length} cycles from cycle {start}, not {GROUP_CYCLES}")
        if busy != length:
            error(f"{bank} A enable high for {length - busy} cycles without busy from cycle {start}")
        starts[start].add(bank)

# Pair the groups into sweeps: group A, then group B in the next cycle
sweeps = []
leading = None
trailing = None
paired = set()
for start in sorted(starts):
    if start in paired:
        continue
    first = starts[start]
    second = starts.get(start + GROUP_CYCLES, set())
    if len(first) != BANKS_PER_GROUP or len(second) != BANKS_PER_GROUP or first & second:
        error(f"cycle {start}: {len(first)} banks start a read and {len(second)} follow "
              f"{GROUP_CYCLES} cycles later, not two groups of {BANKS_PER_GROUP}")
        continue
    if leading is None:
        leading, trailing = first, second
    elif first != leading or second != trailing:
        error(f"cycle {start}: the sweep reads its groups in other banks than the first sweep")
    paired.add(start + GROUP_CYCLES)
    sweeps.append(start)
print(f"sram_enables: {len(sweeps)} sweeps of {2 * GROUP_CYCLES} cycles")
if not sweeps:
    fail("the workload read no sweep, so no window can be judged")

read_starts = {bank: {start for start, _, _, _ in runs[bank, "A"]} for bank in stores}

# Write enables: the write-back of a CANCEL sweep, or single capture words
cancel_sweeps = 0
capture_words = 0
for sweep in sweeps:
    written = 0
    for bank in stores:
        read = sweep if bank in leading else sweep + GROUP_CYCLES
        expected = (read + WRITE_BACK_DELAY, GROUP_CYCLES)
        if any((start, length) == expected for start, length, _, _ in runs[bank, "B"]):
            written += 1
    if written == STORE_BANKS:
        cancel_sweeps += 1
    elif written:
        error(f"sweep at cycle {sweep} writes back {written} of {STORE_BANKS} banks")

sweep_windows = [(sweep, sweep + 2 * GROUP_CYCLES + WRITE_BACK_DELAY) for sweep in sweeps]
for bank in stores:
    for start, length, busy, _ in runs[bank, "B"]:
        in_sweep = any(low <= start < high for low, high in sweep_windows)
        if length == GROUP_CYCLES and in_sweep:
            if start - WRITE_BACK_DELAY not in read_starts[bank]:
                error(f"{bank} B enable run from cycle {start} is not {WRITE_BACK_DELAY} cycles behind its read")
        elif length == 1 and not in_sweep and busy == 1:
            capture_words += 1
        else:
            error(f"{bank} B enable high for {length} cycles from cycle {start}, "
                  f"{'inside' if in_sweep else 'outside'} a sweep, {busy} of them with busy")

# Results SRAM: any access within busy, a single host copy outside it
host_copies = 0
for bank in results:
    for start, length, busy, writes in runs[bank, "A"]:
        if busy == length:
            continue
        if length == 1 and writes == 0:
            host_copies += 1
        else:
            error(f"{bank} A enable high for {length} cycles from cycle {start} with {length - busy} "
                  f"outside busy and {writes} writes")

print(f"sram_enables: {cancel_sweeps} CANCEL write-backs, {capture_words} capture words, {host_copies} host copies")

# Refuse a run that never opened a write window, since its write rules went unchecked
if not cancel_sweeps:
    error("the workload wrote back no CANCEL sweep")
if not capture_words:
    error("the workload wrote no capture word")

# Tabulate the enabled cycles of every port
print("sram_enables: enabled cycles by port, MEN with BIST_EN low and BIST_MEN with BIST_EN high")
print(f"    {'SRAM':<10} {'A MEN':>8} {'A BIST':>8} {'B MEN':>8} {'B BIST':>8}")
for name in stores + results:
    a_function, a_bist, b_function, b_bist = enabled_cycles[name]
    if name in stores:
        label = f"bank {bank_number(name)}" if bank_number(name) >= 0 else name
        b_columns = f"{b_function:>8} {b_bist:>8}"
    else:
        label = "results"
        b_columns = f"{'-':>8} {'-':>8}"
    print(f"    {label:<10} {a_function:>8} {a_bist:>8} {b_columns}")
totals = [sum(enabled_cycles[name][column] for name in stores + results) for column in range(4)]
print(f"    {'all':<10} {totals[0]:>8} {totals[1]:>8} {totals[2]:>8} {totals[3]:>8}")

# Hold the counts to the enable runs, since both come from the same samples
window_errors = len(errors)
for name in stores + results:
    a_function, a_bist, b_function, b_bist = enabled_cycles[name]
    for port, counted in (("A", a_function + a_bist), ("B", b_function + b_bist)):
        in_runs = sum(length for _, length, _, _ in runs[name, port]) + open_cycles[name, port]
        if counted != in_runs:
            error(f"{name} {port} counts {counted} enabled cycles but its runs hold {in_runs}")

print(f"FIGURE sram_enable_errors {len(errors)}")
print(f"FIGURE sram_bist_en_runs {len(bist_runs)}")
problems = []
if window_errors:
    problems.append(f"{window_errors} enable windows out of place")
if len(errors) > window_errors:
    problems.append(f"{len(errors) - window_errors} cycle counts that disagree with their enable runs")
if bist_runs:
    problems.append(f"{len(bist_runs)} BIST_EN runs in a workload without MBIST")
if problems:
    fail(" and ".join(problems))
print("sram_enables: PASS every SRAM enable lies in its pass, capture word or host copy")
