#!/usr/bin/env python3
# Standalone mode constraints

import re
import sys
from pathlib import Path

SOURCE = re.compile(r"^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$")


# Inline every file that a constraint file sources from its own folder
def flatten(path, seen):
    if path in seen:
        sys.exit(f"handoff_sdc: FAIL, {path.name} sources itself")
    lines = []
    for line in path.read_text().splitlines():
        match = SOURCE.match(line)
        if match:
            lines += flatten(path.parent / match.group(1), seen | {path})
        elif line.lstrip().startswith("source "):
            sys.exit(f"handoff_sdc: FAIL, {path.name} sources a file that is not beside it: {line.strip()}")
        else:
            lines.append(line)
    return lines


# Write the mode's constraints as one file
def main():
    args = [arg for arg in sys.argv[1:] if not arg.startswith("--")]
    if len(args) != 2:
        sys.exit("usage: handoff_sdc.py [--no-driving-cell] MODE.sdc OUT.sdc")
    source, target = Path(args[0]), Path(args[1])
    lines = flatten(source, frozenset())

    # Drop the board drivers for timing views, whose arcs would count them
    if "--no-driving-cell" in sys.argv:
        dropped = [line for line in lines if line.lstrip().startswith("set_driving_cell")]
        lines = [line for line in lines if line not in dropped]
        print(f"handoff_sdc: {len(dropped)} set_driving_cell lines left out")
    target.write_text("\n".join(lines) + "\n")
    print(f"handoff_sdc: {source} written as {target}, {len(lines)} lines")


main()
