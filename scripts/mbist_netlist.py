#!/usr/bin/env python3
# MBIST runs on the final netlist

import argparse
import collections
import re
import sys

STORE_BANKS = 8
WORDS = 512

# March C- reads a word five times and writes it five times
MARCH_READS = 5
MARCH_WRITES = 5

parser = argparse.ArgumentParser()
parser.add_argument("check", choices=["mbist_netlist", "mbist_fault_netlist"])
parser.add_argument("log")
arguments = parser.parse_args()
check = arguments.check


def say(message):
    print(f"{check}: {message}")


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


try:
    with open(arguments.log) as log:
        lines = log.read().splitlines()
except OSError as problem:
    fail(f"cannot read {arguments.log}: {problem.strerror}")

# Collect the bench's verdict, its MBIST notes and the monitor lines
kinds = {}
ended = set()
windows = collections.defaultdict(list)
cycles = {}
notes = []
bench_failures = []
verdict = None
done_cycles = []
for line in lines:
    fields = line.split()
    if not fields:
        continue
    if fields[0] == "sram_monitor" and len(fields) == 3:
        kinds[fields[2]] = fields[1]
    elif fields[0] == "sram_monitor_end" and len(fields) == 4:
        ended.add(fields[3])
    elif fields[0] in ("sram_bist", "sram_bist_open") and len(fields) == 5:
        windows[int(fields[2])].append((fields[4], fields[1], int(fields[3]), fields[0] == "sram_bist_open"))
    elif fields[0] == "sram_cycles" and len(fields) == 6:
        cycles[fields[5]] = [int(count) for count in fields[1:5]]
    elif line.startswith("BENCH FAIL"):
        bench_failures.append(line.strip())
    elif line.strip() == "BENCH PASS":
        verdict = "BENCH PASS"
    elif line.startswith("[") and ("MBIST" in line or "checks," in line):
        notes.append(line.strip())
        found = re.search(r"MBIST done after (\d+) cycles", line)
        if found:
            done_cycles.append(int(found.group(1)))

# Show what the bench said
for note in notes:
    print(f"    {note}")
for failure in bench_failures[:8]:
    print(f"    {failure}")
if bench_failures:
    fail(f"the bench failed: {bench_failures[0]}")
if verdict is None:
    fail("the bench ended without BENCH PASS")
say(f"bench outcome: {verdict}")

# Check that all nine SRAMs were watched to the end
stores = [name for name, kind in kinds.items() if kind == "store"]
results = [name for name, kind in kinds.items() if kind == "results"]
if len(stores) != STORE_BANKS or len(results) != 1:
    fail(f"expected {STORE_BANKS} store banks and one results SRAM, found {len(stores)} and {len(results)}")
if set(kinds) - ended or set(kinds) - set(cycles):
    fail("the simulation did not finish, some SRAM monitors gave no end line")

# Time each test by the cycles that BIST_EN was high
ports = 2 * STORE_BANKS + 1
expected_runs = 1 if check == "mbist_netlist" else 3
for number, start in enumerate(sorted(windows), 1):
    window = windows[start]
    lengths = sorted({length for _, _, length, _ in window})
    still = " and still high at the end" if any(still_open for _, _, _, still_open in window) else ""
    say(f"MBIST run {number}: BIST_EN high on {len(window)} of {ports} SRAM ports from cycle {start} "
        f"for {'/'.join(str(length) for length in lengths)} cycles{still}")
    if len(window) != ports:
        fail(f"MBIST run {number} raised BIST_EN on {len(window)} ports, not on all {ports}")
    if len(lengths) != 1 or still:
        fail(f"MBIST run {number} did not hold BIST_EN on every port for the same cycles")
if len(windows) != expected_runs:
    fail(f"{len(windows)} MBIST runs seen, the bench asks for {expected_runs}")
for number, count in enumerate(done_cycles, 1):
    say(f"MBIST_START to irq: {count} clk cycles (bench note {number})")
if check == "mbist_netlist" and len(done_cycles) != 1:
    fail("the bench gave no MBIST run time")

# Count the BIST accesses of every SRAM
def bank_number(name):
    found = re.findall(r"\[(\d+)\]", name)
    return int(found[-1]) if found else -1


print(f"{check}: BIST_MEN cycles by SRAM")
print(f"    {'SRAM':<10} {'A BIST':>8} {'B BIST':>8} {'A MEN':>8} {'B MEN':>8}")
for name in sorted(stores, key=lambda path: (bank_number(path), path)) + results:
    a_function, a_bist, b_function, b_bist = cycles[name]
    label = "results" if name in results else f"bank {bank_number(name)}"
    print(f"    {label:<10} {a_bist:>8} {b_bist:>8} {a_function:>8} {b_function:>8}")

# A complete March C- gives each store port and the results port a fixed access count
if check == "mbist_netlist":
    for name in stores:
        a_bist, b_bist = cycles[name][1], cycles[name][3]
        if (a_bist, b_bist) != (MARCH_READS * WORDS, MARCH_WRITES * WORDS):
            fail(f"{name} saw {a_bist} BIST reads and {b_bist} BIST writes, "
                 f"March C- needs {MARCH_READS * WORDS} of each")
    for name in results:
        if cycles[name][1] != (MARCH_READS + MARCH_WRITES) * WORDS:
            fail(f"{name} saw {cycles[name][1]} BIST accesses, March C- needs {(MARCH_READS + MARCH_WRITES) * WORDS}")
    say(f"PASS MBIST passed on the PDK SRAM models in {lengths[0]} cycles of BIST_EN, "
        f"{done_cycles[0]} cycles from MBIST_START to irq")
else:
    # The bench expects MBIST_FAIL after each of the two stuck bits and none without a fault
    faults = [note for note in notes if "stuck at" in note]
    if len(faults) != 2:
        fail(f"the bench placed {len(faults)} stuck bits, not 2")
    say("PASS MBIST_FAIL was set after both stuck bits and clear on the run without a fault")
