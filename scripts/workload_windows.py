#!/usr/bin/env python3
# Workload windows from the bench figures

import sys

WINDOWS = {
    "idle": ("idle_start_ns", "idle_end_ns"),
    "capture": ("capture_start_ns", "capture_end_ns"),
    "cancel": ("cancel_start_ns", "cancel_end_ns"),
    "cancel_b": ("cancel_b_start_ns", "cancel_b_end_ns"),
}


def fail(message):
    print(f"workload_windows: FAIL {message}", file=sys.stderr)
    sys.exit(1)


if len(sys.argv) not in (3, 4) or sys.argv[2] not in WINDOWS:
    fail(f"usage: workload_windows.py WORKLOAD_LOG {{{','.join(WINDOWS)}}} [MAX_NS]")
longest = float(sys.argv[3]) if len(sys.argv) == 4 else None

figures = {}
passed = False
try:
    with open(sys.argv[1]) as log:
        for line in log:
            fields = line.split()
            if len(fields) == 3 and fields[0] == "FIGURE":
                try:
                    figures[fields[1]] = float(fields[2])
                except ValueError:
                    fail(f"unreadable figure line: {line.strip()}")
            elif "BENCH FAIL" in line:
                fail(f"the workload failed: {line.strip()}")
            elif line.strip() == "BENCH PASS":
                passed = True
except OSError as problem:
    fail(f"cannot read {sys.argv[1]}: {problem.strerror}")

# Take windows only from a passing run, because make keeps the log of a failed one
if not passed:
    fail(f"{sys.argv[1]} has no BENCH PASS line")

start_name, end_name = WINDOWS[sys.argv[2]]
for name in (start_name, end_name):
    if name not in figures:
        fail(f"{sys.argv[1]} has no FIGURE {name}")
if figures[end_name] <= figures[start_name]:
    fail(f"{end_name} {figures[end_name]} is not after {start_name} {figures[start_name]}")
# Cut a long window to its first part. Capture repeats one word every 977 ns, so
# a part of many words gives its average power.
start = figures[start_name]
end = figures[end_name]
if longest is not None and end - start > longest:
    print(f"workload_windows: {sys.argv[2]} cut from {end - start:.0f} ns to its first {longest:.0f} ns",
          file=sys.stderr)
    end = start + longest
print(f"+dump_start_ns={start} +dump_end_ns={end}")
