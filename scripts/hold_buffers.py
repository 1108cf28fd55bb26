#!/usr/bin/env python3
"""Count the hold buffers of a netlist by the pin that each chain of them ends at."""
import argparse
import re
import sys
from collections import Counter, defaultdict

CLASSES = ["scan input", "flip-flop D input", "logic gate input", "SRAM input", "output port", "other"]
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
BIT = re.compile(r"^(" + IDENTIFIER + r")\s*(\[\s*\d+\s*\])?$")
DECLARATION = re.compile(r"^(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.+)$", re.S)
INSTANCE = re.compile(r"^(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(" + IDENTIFIER + r")\s*\(")


class NetlistError(Exception):
    pass


def net_key(text):
    text = text.strip()
    match = BIT.match(text)
    if not match:
        raise NetlistError(f"cannot read net '{text}'")
    name = match.group(1)
    if name.startswith("\\"):
        name = name[1:]
    index = re.sub(r"\s", "", match.group(2) or "")
    return name + index


def split_top(text):
    parts = []
    depth = 0
    current = ""
    for char in text:
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    if current.strip():
        parts.append(current)
    return parts


def connections(body):
    """Pin name to list of net keys (constants give None)."""
    pins = {}
    position = 0
    while True:
        match = CONNECTION.search(body, position)
        if not match:
            break
        depth = 1
        end = match.end()
        while depth:
            if end >= len(body):
                raise NetlistError(f"unbalanced connection of pin {match.group(1)}")
            if body[end] == "(":
                depth += 1
            elif body[end] == ")":
                depth -= 1
            end += 1
        expression = body[match.end():end - 1].strip()
        if expression.startswith("{"):
            items = split_top(expression[1:-1])
        else:
            items = [expression]
        nets = []
        for item in items:
            item = item.strip()
            if not item or re.match(r"^\d+'[bhd][0-9a-fA-FxXzZ_]+$", item):
                nets.append(None)
            else:
                nets.append(net_key(item))
        pins[match.group(1)] = nets
        position = end
    return pins


def read_netlist(path, top):
    with open(path) as stream:
        text = re.sub(r"//[^\n]*", "", stream.read())
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise NetlistError(f"no module {top}")
    statements = match.group(1).split(";")
    outputs = set()
    instances = []
    for statement in statements[1:]:
        statement = " ".join(statement.split())
        if not statement:
            continue
        declaration = DECLARATION.match(statement)
        if declaration:
            kind, _, msb, lsb, names = declaration.groups()
            for name in split_top(names):
                name = name.strip().lstrip("\\")
                if kind != "output":
                    continue
                if msb is None:
                    outputs.add(name)
                else:
                    low, high = sorted((int(msb), int(lsb)))
                    outputs.update(f"{name}[{bit}]" for bit in range(low, high + 1))
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            raise NetlistError(f"cannot read statement '{statement[:80]}'")
        cell, name, body = instance.groups()
        instances.append((cell, name.lstrip("\\"), connections(body)))
    return outputs, instances


def is_output(cell, pin):
    return pin in OUTPUT_PINS or pin.startswith("rd_out")


def pin_class(cell, pin):
    if re.match(r"^(SDF|DFF)", cell):
        return {"SI": "scan input", "D": "flip-flop D input"}.get(pin, "other")
    if cell.startswith("fakeram"):
        return "SRAM input"
    if cell.startswith("ICG"):
        return "other"
    return "logic gate input"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="ptw")
    parser.add_argument("--prefix", default="hold", help="name prefix of the hold repair's buffers")
    parser.add_argument("--max-total", type=int, required=True)
    parser.add_argument("--max-scan", type=int, required=True)
    args = parser.parse_args()

    try:
        outputs, instances = read_netlist(args.netlist, args.top)
    except (OSError, NetlistError) as error:
        print(f"FAIL hold buffers: {error}")
        return 2

    loads = defaultdict(list)
    drives = {}
    holds = {}
    area = Counter()
    for cell, name, pins in instances:
        hold = name.startswith(args.prefix) and re.match(r"^(BUF|HB)", cell)
        for pin, nets in pins.items():
            for net in nets:
                if net is None:
                    continue
                if is_output(cell, pin):
                    drives[name] = net
                else:
                    loads[net].append((cell, name, pin))
        if hold:
            holds[name] = cell
    if not instances:
        print("FAIL hold buffers: no instance read")
        return 2

    classes = Counter()
    cells = Counter()
    for name, cell in holds.items():
        if name not in drives:
            print(f"FAIL hold buffers: {name} drives no net")
            return 2
        ends = set()
        seen = set()
        todo = [drives[name]]
        while todo:
            net = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in outputs:
                ends.add("output port")
            for load_cell, load_name, load_pin in loads[net]:
                if load_name in holds or (re.match(r"^(BUF|HB)", load_cell) and load_name.startswith("output")):
                    if load_name in drives:
                        todo.append(drives[load_name])
                else:
                    ends.add(pin_class(load_cell, load_pin))
        if not ends:
            print(f"FAIL hold buffers: the chain from {name} ends at no pin")
            return 2
        classes[ends.pop() if len(ends) == 1 else "other"] += 1
        cells[cell] += 1

    total = sum(classes.values())
    print(f"hold buffers: {total}")
    for name in CLASSES:
        print(f"  {name:<18} {classes[name]:>6}")
    for cell, count in sorted(cells.items()):
        print(f"  cell {cell:<22} {count:>6}")
    failed = 0
    if total > args.max_total:
        print(f"FAIL {total} hold buffers, more than {args.max_total}")
        failed = 1
    if classes["scan input"] > args.max_scan:
        print(f"FAIL {classes['scan input']} hold buffers end at a scan input, more than {args.max_scan}")
        failed = 1
    if not failed:
        print(f"ok   at most {args.max_total} hold buffers, at most {args.max_scan} of them at a scan input")
    return failed


if __name__ == "__main__":
    sys.exit(main())
