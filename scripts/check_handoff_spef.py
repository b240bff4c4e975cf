#!/usr/bin/env python3
# SPEF check against the hand-off netlist

import argparse
import os
import re
import sys
from collections import Counter

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CORNERS = ("ss", "tt", "ff")
TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*)|(\d+'[bBoOdDhH][\w]+|\d+)|(\S)")


def tokens(text):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", text, flags=re.S)
    for escaped, name, number, mark in TOKEN.findall(text + " "):
        if escaped:
            yield ("name", escaped)
        elif name:
            yield ("name", name)
        elif number:
            yield ("number", number)
        else:
            yield ("mark", mark)


# Return the nets of module dmu with the number of pins and ports on each
def netlist_nets(path):
    nets = Counter()
    stream = list(tokens(open(path).read()))
    position = 0

    def take():
        nonlocal position
        position += 1
        return stream[position - 1]

    def peek(offset=0):
        return stream[position + offset] if position + offset < len(stream) else ("mark", "")

    # Read a net reference: a name, a bit, a part or a concatenation
    def reference():
        kind, value = take()
        if (kind, value) == ("mark", "{"):
            found = []
            while peek() != ("mark", "}"):
                if peek() == ("mark", ","):
                    take()
                    continue
                found += reference()
            take()
            return found
        if kind != "name":
            return []
        if peek() == ("mark", "["):
            take()
            high = int(take()[1])
            low = high
            if peek() == ("mark", ":"):
                take()
                low = int(take()[1])
            take()
            step = 1 if low <= high else -1
            return [f"{value}[{bit}]" for bit in range(low, high + step, step)]
        return [value]

    declared = {}
    while position < len(stream):
        kind, value = take()
        if value == "module":
            while take() != ("mark", ";"):
                pass
        elif value in ("input", "output", "inout", "wire"):
            width = None
            if peek() == ("mark", "["):
                take()
                high = int(take()[1])
                take()
                low = int(take()[1])
                take()
                width = (min(high, low), max(high, low))
            while True:
                kind, name = take()
                if kind == "name":
                    bits = [f"{name}[{bit}]" for bit in range(width[0], width[1] + 1)] if width else [name]
                    for bit in bits:
                        declared.setdefault(bit, set()).add(value)
                if (kind, name) == ("mark", ";"):
                    break
        elif value == "assign":
            left = reference()
            take()
            right = reference()
            take()
            for net in left + right:
                nets[net] += 1
        elif value == "endmodule":
            break
        elif kind == "name":
            take()
            take()
            while peek() != ("mark", ")"):
                mark = take()
                if mark == ("mark", "."):
                    take()
                    take()
                    if peek() != ("mark", ")"):
                        for net in reference():
                            nets[net] += 1
                    take()
            take()
            take()
    for net, kinds in declared.items():
        nets[net] += len(kinds & {"input", "output", "inout"})
    return {net: nets[net] for net in declared}


# Return the names of the nets that a SPEF file gives parasitics for
def spef_nets(path):
    names = {}
    nets = set()
    design = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*DESIGN "):
                design = line.split('"')[1]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = "nets"
                key = line.split()[1]
                nets.add(names.get(key, key))
            elif section == "map":
                entry = re.match(r"(\*\d+)\s+(\S+)", line)
                if entry:
                    names[entry.group(1)] = re.sub(r"\\(.)", r"\1", entry.group(2))
                elif line.strip():
                    section = None
    nets = {re.sub(r"\\(.)", r"\1", name) for name in nets}
    return design, nets


parser = argparse.ArgumentParser(description="Check that each hand-off SPEF gives parasitics for every net of the netlist")
parser.add_argument("--views", default="build/handoff", help="hand-off folder (default build/handoff)")
parser.add_argument("--netlist", help="netlist (default dmu.v in the hand-off folder)")
parser.add_argument("--corners", nargs="*", default=list(CORNERS), help="corners to check (default ss tt ff)")
args = parser.parse_args()
os.chdir(ROOT)

netlist = args.netlist or os.path.join(args.views, "dmu.v")
print(f"Reading {netlist}")
try:
    nets = netlist_nets(netlist)
except (OSError, ValueError, IndexError) as error:
    print(f"FAIL  netlist         cannot read {netlist}: {error}")
    print("SPEF check: 1 failed")
    sys.exit(1)
joined = {net for net, pins in nets.items() if pins >= 2}
single = sorted(set(nets) - joined)
print(f"      {len(nets)} nets, {len(joined)} joining two or more pins or ports, {len(single)} with one or none")

failures = 0
for corner in args.corners:
    path = os.path.join(args.views, f"dmu_{corner}.spef")
    print(f"Reading {path}")
    try:
        design, found = spef_nets(path)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL  {corner:<4} read      {error}")
        failures += 1
        continue
    missing = sorted(joined - found)
    unused = sorted(set(single) - found)
    extra = sorted(found - set(nets))
    ok = design == "dmu" and found and not missing
    print(f"{'PASS' if ok else 'FAIL'}  {corner:<4} nets      {len(found)} nets in design {design}, "
          f"{len(missing)} of {len(joined)} joined nets missing {', '.join(missing[:5])}")
    if unused:
        print(f"INFO  {corner:<4} single    {len(unused)} nets with one pin or port have no parasitics: {', '.join(unused[:12])}")
    if extra:
        print(f"INFO  {corner:<4} extra     {len(extra)} nets not in the netlist: {', '.join(extra[:5])}")
    if not ok:
        failures += 1

if failures:
    print(f"SPEF check: {failures} failed")
    sys.exit(1)
print("SPEF check: all passed")
