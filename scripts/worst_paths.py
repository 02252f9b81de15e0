#!/usr/bin/env python3
"""Lists the worst paths of one or more report_checks files (full format) with their logic depth.

usage: worst_paths.py COUNT REPORT...
"""
import re
import sys

PIN = re.compile(r"^\s+(?:\d+\s+[\d.]+\s+)?[\d.-]+\s+[\d.-]+\s+[\d.-]+ [v^] (\S+) \((\S+)\)$")


def paths(text):
    for block in re.split(r"\n(?=Startpoint: )", text):
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack = re.search(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not start:
            continue
        if not (end and slack):
            raise SystemExit(f"cannot read the path from {start.group(1)}")
        arrival = block.split("data arrival time")[0]
        pins = [match.group(1) for match in map(PIN.match, arrival.splitlines()) if match]
        begin = start.group(1)
        # the data path begins at the startpoint's output, after its clock pin
        first = next((index for index, pin in enumerate(pins)
                      if pin == begin or (pin.startswith(begin + "/") and not pin.endswith("/CLK"))), None)
        if first is None:
            raise SystemExit(f"cannot find the startpoint {begin} in its path")
        depth = len(pins) - first - 2
        yield float(slack.group(1)) * 1000, begin, end.group(1), max(depth, 0)


def main():
    count = int(sys.argv[1])
    found = []
    for name in sys.argv[2:]:
        # the mode is the report's folder, as the sign-off run lays them out (timing/MODE/CORNER/)
        mode = name.split("/")[-3] if name.count("/") >= 2 else name
        with open(name) as report:
            found.extend(path + (mode,) for path in paths(report.read()))
    if not found:
        raise SystemExit("no path in the reports")
    for slack, start, end, depth, mode in sorted(found)[:count]:
        print(f"{slack:8.1f} ps  {mode:6s} depth {depth:2d}  {start} -> {end}")


if __name__ == "__main__":
    main()
