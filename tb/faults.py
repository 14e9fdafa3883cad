#!/usr/bin/env python3
# One-line RTL faults

import argparse
import json
import pathlib
import sys

# Each fault names its source line, the text that the line must hold, its
# replacement and the bench run that must fail on it. A line that no longer
# reads as given stops the script, so that an RTL change cannot move a fault
# silently.
FAULTS = {
    # The watchdog leaves the recording running
    "sequencer_watchdog_run": {
        "file": "rtl/sequencer.sv",
        "line": 327,
        "old": "capture_run         <= 1'b0;",
        "new": ";",
        "run": "watchdog",
    },
    # PRN 16 takes G2 stage 9 twice
    "code_gen_prn16": {
        "file": "rtl/code_gen.sv",
        "line": 87,
        "old": "5'd15: {first, second} = {4'd9, 4'd10};",
        "new": "5'd15: {first, second} = {4'd9, 4'd9};",
        "run": "jobs",
    },
}


def write_fault(name, folder):
    """Write the faulty source into folder and return the design's file list with it in place."""
    fault = FAULTS[name]
    source = pathlib.Path(fault["file"])
    lines = source.read_text().split("\n")
    index = fault["line"] - 1
    if index >= len(lines) or lines[index].strip() != fault["old"]:
        found = lines[index].strip() if index < len(lines) else "(no such line)"
        raise SystemExit(f"faults: {fault['file']} line {fault['line']} reads '{found}', "
                         f"expected '{fault['old']}'")
    indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
    lines[index] = indent + fault["new"]
    target = folder / source
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text("\n".join(lines))

    files = json.loads(pathlib.Path("design.json").read_text())["files"]
    if fault["file"] not in files:
        raise SystemExit(f"faults: {fault['file']} is not in design.json")
    return [str(target) if path == fault["file"] else path for path in files]


def main():
    parser = argparse.ArgumentParser(description="one-line RTL faults for the bench")
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("names", help="print the fault names")
    run = commands.add_parser("run", help="print the bench run that must catch a fault")
    run.add_argument("name", choices=sorted(FAULTS))
    write = commands.add_parser("write", help="write a faulty copy and print the RTL file list")
    write.add_argument("name", choices=sorted(FAULTS))
    write.add_argument("folder", type=pathlib.Path)
    arguments = parser.parse_args()

    if arguments.command == "names":
        print(" ".join(FAULTS))
    elif arguments.command == "run":
        print(FAULTS[arguments.name]["run"])
    else:
        print(" ".join(write_fault(arguments.name, arguments.folder)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
