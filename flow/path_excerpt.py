#!/usr/bin/env python3
"""Copy the worst register-to-register path of a sign-off timing report."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="setup.rpt or hold.rpt of a sign-off run")
    parser.add_argument("title", help="first line of the excerpt")
    arguments = parser.parse_args()

    with open(arguments.report) as file:
        paths = re.split(r"(?=^Startpoint:)", file.read(), flags=re.M)
    timed = []
    for path in paths:
        match = re.search(r"^\s*(-?\d+\.\d+)\s+slack", path, flags=re.M)
        if match and "Path Group: asynchronous" not in path:
            timed.append((float(match.group(1)), path.rstrip()))
    if not timed:
        sys.exit(f"no timed path in {arguments.report}")
    slack, path = min(timed)
    print(arguments.title)
    print(f"Written by flow/path_excerpt.py from the sign-off tool's report; slack {slack:+.4f} ns.")
    print()
    print(path)


if __name__ == "__main__":
    main()
