#!/usr/bin/env python3
"""Slow-corner setup slack of the worst endpoints, estimate against extraction."""

import re
import statistics
import sys


def read_endpoints(path):
    slacks = {}
    with open(path) as report:
        for line in report:
            match = re.match(r"^(\S+) \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", line)
            if not match:
                match = re.match(r"^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", line)
            if match:
                name = match.group(1)
                slack = float(match.group(4))
                slacks[name] = min(slack, slacks.get(name, slack))
    return slacks


def main():
    extracted = read_endpoints(sys.argv[1])
    worst = sorted(extracted, key=extracted.get)[:100]
    print("%d extracted endpoints read, worst %.3f ns" % (len(extracted), extracted[worst[0]]))
    for path in sys.argv[2:]:
        estimate = read_endpoints(path)
        shared = [name for name in worst if name in estimate]
        differences = [estimate[name] - extracted[name] for name in shared]
        print("%-32s WNS %.3f  worst-100 endpoints found %d  slack error median %+.3f  mean %+.3f  min %+.3f  max %+.3f" % (
            path, min(estimate.values()), len(shared), statistics.median(differences),
            statistics.mean(differences), min(differences), max(differences)))


if __name__ == "__main__":
    main()
