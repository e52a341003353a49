#!/usr/bin/env python3
"""Print the clock insertion that each timing model of the views gives."""

import argparse
import pathlib
import re
import sys


def insertion(text, clock):
    """Rising insertion at the smallest clock transition, least and most."""
    start = re.search(r'pin\("%s"\)\s*{' % re.escape(clock), text)
    if not start:
        raise ValueError(f"no pin {clock}")
    depth = 0
    for index in range(start.end() - 1, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                break
    body = text[start.end():index]
    found = {}
    for kind in ("min", "max"):
        arc = re.search(r"timing_type\s*:\s*%s_clock_tree_path;\s*cell_rise\(\w+\)\s*{\s*values\(\"([-0-9.eE]+)" % kind, body)
        if not arc:
            raise ValueError(f"pin {clock} has no {kind}_clock_tree_path")
        found[kind] = float(arc.group(1))
    return found["min"], found["max"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", help="folder of the hand-off views")
    parser.add_argument("--top", default="angle_engine")
    options = parser.parse_args()
    folder = pathlib.Path(options.views)
    for corner in ("slow", "typ", "fast"):
        model = folder / f"{options.top}_{corner}.lib"
        if not model.exists():
            sys.exit(f"view_insertion: {model} is missing")
        text = model.read_text()
        for clock in ("clk", "aclk"):
            try:
                least, most = insertion(text, clock)
            except ValueError as error:
                sys.exit(f"view_insertion: {model.name}: {error}")
            print(f"{corner:5} {clock:5} insertion min {least:.3f} max {most:.3f} ns")


if __name__ == "__main__":
    main()
