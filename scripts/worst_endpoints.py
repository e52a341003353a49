#!/usr/bin/env python3
"""Print the worst endpoints of a sign-off run's timing reports as tables."""

import argparse
import pathlib
import re
import sys

CHECKS = [
    ("setup", "func", "slow"),
    ("setup", "shift", "slow"),
    ("hold", "func", "fast"),
    ("hold", "shift", "fast"),
]


def unit_of(endpoint):
    name = endpoint.split("/")[0]
    lane = re.match(r"g_lane\[(\d+)\]\.u_lane\.(u_\w+)", name)
    if lane:
        return f"lane {lane.group(1)} {lane.group(2)[2:]}"
    block = re.match(r"u_(\w+)", name)
    if block:
        return block.group(1)
    if name.startswith("scan_lockup"):
        return "scan lockup"
    if "." not in name and "$" not in name:
        return "port"
    return "block top"


def read_paths(report):
    paths = []
    endpoint = None
    group = None
    for line in report.read_text().splitlines():
        found = re.match(r"Endpoint: (\S+)", line)
        if found:
            endpoint = found.group(1)
            continue
        found = re.match(r"Path Group: (.+)", line)
        if found:
            group = found.group(1).strip()
            continue
        found = re.match(r"\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", line)
        if found:
            if endpoint is None:
                raise ValueError(f"{report}: a slack without an endpoint")
            paths.append((float(found.group(1)), endpoint, group or ""))
            endpoint = group = None
    if not paths:
        raise ValueError(f"{report}: no path with a slack")
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="output folder of a sign-off run")
    parser.add_argument("--count", type=int, default=5)
    options = parser.parse_args()
    timing = pathlib.Path(options.run) / "timing"
    for kind, mode, corner in CHECKS:
        folders = sorted(timing.glob(f"{mode}/{corner}_*"))
        if len(folders) != 1:
            sys.exit(f"worst_endpoints: no single {corner} corner under {timing / mode}")
        paths = read_paths(folders[0] / f"{kind}.rpt")
        paths.sort()
        seen = set()
        rows = []
        for slack, endpoint, group in paths:
            if endpoint in seen:
                continue
            seen.add(endpoint)
            rows.append((endpoint, unit_of(endpoint), group, slack))
            if len(rows) == options.count:
                break
        title = f"{kind.capitalize()}, {mode}, {folders[0].name}"
        print(title)
        print("^" * len(title))
        print()
        print(".. list-table::")
        print("   :header-rows: 1")
        print()
        print("   * - Endpoint")
        print("     - Unit")
        print("     - Group")
        print("     - Slack (ns)")
        for endpoint, unit, group, slack in rows:
            print(f"   * - ``{endpoint}``")
            print(f"     - {unit}")
            print(f"     - {group}")
            print(f"     - {slack:+.3f}")
        print()


if __name__ == "__main__":
    main()
