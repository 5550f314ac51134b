#!/usr/bin/env python3
# Port names of the hand-off views

import re
import sys
from pathlib import Path


def fail(message):
    print(f"handoff: FAIL, {message}")
    return 1


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb > lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


# Ports of a module in a netlist, bit by bit, with their directions
def netlist_ports(path, module):
    text = path.read_text()
    match = re.search(rf"^module {re.escape(module)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        return None
    order = [name.strip() for name in match.group(1).split(",")]
    ports = {}
    declared = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
    for direction, msb, lsb, names in declared.findall(match.group(2)):
        for name in names.split(","):
            span = (int(msb), int(lsb)) if msb else (None, None)
            for bit in bits(name.strip(), *span):
                ports[bit] = direction
    buses = {}
    for direction, msb, lsb, names in declared.findall(match.group(2)):
        for name in names.split(","):
            buses[name.strip()] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
    return ports, [(name, *buses[name]) for name in order if name in buses]


# Signal and supply pins of a macro in a LEF
def lef_pins(path, macro):
    text = path.read_text()
    match = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, re.S | re.M)
    if not match:
        return None
    signals, supplies = {}, set()
    for name, body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", match.group(1), re.S | re.M):
        use = re.search(r"USE (\w+)", body)
        direction = re.search(r"DIRECTION (\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies.add(name)
        else:
            signals[name] = direction.group(1).lower() if direction else "none"
    return signals, supplies


# Signal and supply pins of a cell in a Liberty file
def liberty_pins(path, cell):
    text = path.read_text()
    start = re.search(rf'^\s*cell\s*\(\s*"?{re.escape(cell)}"?\s*\)\s*\{{', text, re.M)
    if not start:
        return None
    types = {}
    for name, body in re.findall(r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\}', text[:start.start()], re.S):
        width = re.search(r"bit_from\s*:\s*(\d+)\s*;.*?bit_to\s*:\s*(\d+)", body, re.S)
        if width:
            types[name] = (int(width.group(1)), int(width.group(2)))
    signals, supplies = {}, set()
    depth, stack = 0, []
    group = re.compile(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{|\}|direction\s*:\s*(\w+)\s*;|bus_type\s*:\s*"?(\w+)"?\s*;')
    for token in group.finditer(text, start.end()):
        if token.group(1):
            stack.append([token.group(1), token.group(2), None, None, False])
            continue
        if token.group(0) == "}":
            if not stack:
                break
            kind, name, direction, bus_type, has_members = stack.pop()
            if kind == "pin":
                signals[name] = direction or (stack[-1][2] if stack and stack[-1][0] == "bus" else "none")
                if stack and stack[-1][0] == "bus":
                    stack[-1][4] = True
            elif kind == "pg_pin":
                supplies.add(name)
            elif kind == "bus" and not has_members and bus_type in types:
                for bit in bits(name, *types[bus_type]):
                    signals[bit] = direction or "none"
            continue
        if stack and token.group(3):
            stack[-1][2] = stack[-1][2] or token.group(3)
        if stack and token.group(4):
            stack[-1][3] = token.group(4)
    return signals, supplies


# Compare each view's names with the netlist's ports
def check(name, netlist, lef, libraries):
    errors = 0
    found = netlist_ports(netlist, name)
    if found is None:
        return fail(f"{netlist.name} has no module {name}"), None
    ports, buses = found
    print(f"handoff: {netlist.name}: module {name}, {len(buses)} ports, {len(ports)} port bits")
    views = [(lef.name, lef_pins(lef, name), "macro")] + [(lib.name, liberty_pins(lib, name), "cell") for lib in libraries]
    supplies_seen = None
    for view, pins, kind in views:
        if pins is None:
            errors += fail(f"{view} has no {kind} {name}")
            continue
        signals, supplies = pins
        missing = sorted(set(ports) - set(signals))
        extra = sorted(set(signals) - set(ports))
        turned = sorted(bit for bit in set(ports) & set(signals)
                        if signals[bit] not in ("none", "inout") and signals[bit] != ports[bit])
        if supplies_seen is None:
            supplies_seen = supplies
        elif supplies != supplies_seen:
            errors += fail(f"{view}: supply pins {sorted(supplies)} differ from {sorted(supplies_seen)}")
        if missing or extra or turned:
            faults = [f"{label} {' '.join(names[:5])}{' ...' if len(names) > 5 else ''}"
                      for label, names in (("lacks", missing), ("adds", extra), ("turns", turned)) if names]
            errors += fail(f"{view}: {kind} {name} differs from the netlist, {'; '.join(faults)}")
            continue
        print(f"handoff: {view}: {kind} {name}, {len(signals)} signal pins as in the netlist, "
              f"supplies {' '.join(sorted(supplies))}")
    return errors, buses


# Write a netlist that holds one copy of each abstract, every pin on a port
def wrapper(path, blocks):
    ports, lines = [], []
    for name, prefix, buses in blocks:
        connections = []
        for port, direction, msb, lsb in buses:
            top = f"{prefix}_{port}"
            width = f"[{msb}:{lsb}] " if msb is not None else ""
            ports.append(top)
            lines.append(f"  {direction} {width}{top};")
            connections.append(f"    .{port}({top})")
        lines.append(f"  {name} u_{prefix} (\n" + ",\n".join(connections) + "\n  );")
    path.write_text("// Abstracts on their own\n\nmodule handoff_abstracts (\n  " + ",\n  ".join(ports)
                    + "\n);\n" + "\n".join(lines) + "\nendmodule\n")
    print(f"handoff: {path.name} holds {' and '.join(name for name, _, _ in blocks)}, {len(ports)} ports")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: handoff_ports.py HANDOFF_DIR WRAPPER.v")
    folder = Path(sys.argv[1])
    errors = 0
    blocks = []
    for name, prefix in (("eudialyte", "chip"), ("coder_lane", "lane")):
        libraries = [folder / f"{name}_{corner}.lib" for corner in ("slow", "typ", "fast")]
        paths = [folder / f"{name}.v", folder / f"{name}.lef"] + libraries
        absent = [path.name for path in paths if not path.is_file()]
        if absent:
            errors += fail(f"missing {' '.join(absent)}")
            continue
        found, buses = check(name, paths[0], paths[1], libraries)
        errors += found
        if buses:
            blocks.append((name, prefix, buses))
    if errors:
        print(f"handoff: FAIL, {errors} port name faults")
        return 1
    wrapper(Path(sys.argv[2]), blocks)
    return 0


sys.exit(main())
