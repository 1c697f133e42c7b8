#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# saif_pins.py
# Net activity moved onto driver pins
# ------------------------------------------------------------------------------

import re
import sys

# The simulator writes the activity of a flat netlist as one entry per net of
# the top module, and the timer takes activity only by pin. Each net's entry is
# therefore written again under the instance and output pin that drive it.

SAIF_NET = re.compile(r"^\((\S+) (\(T0 \d+\) \(T1 \d+\) \(TX \d+\) \(TC \d+\))\)$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^(){}\s]+)\s*\)")
BUS = re.compile(r"\.(\w+)\(\{(.*?)\}\)", re.S)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# The timer's reader takes a dollar sign or a dot in a name only unescaped.
def saif_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def lef_outputs(paths):
    outputs = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[:1] == ["PIN"] and macro:
                    pin = words[1]
                elif words[:1] == ["DIRECTION"] and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
    return outputs


def netlist_drivers(path, outputs):
    text = open(path).read()
    if re.search(r"^\s*assign\b", text, re.M):
        sys.exit(f"saif_pins: {path} holds assignments, which are not read")
    inputs = set()
    for direction, high, low, name in PORT.findall(text):
        bits = [name] if not high else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
        if direction == "input":
            inputs.update(bits)
    drivers = {}
    instances = 0
    for master, instance, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire"):
            continue
        if master not in outputs:
            sys.exit(f"saif_pins: {master} has no LEF view")
        instances += 1
        connections = CONNECTION.findall(body)
        for bus, members in BUS.findall(body):
            nets = re.split(r",\s*", members.strip())
            connections += [(f"{bus}[{len(nets) - 1 - bit}]", net) for bit, net in enumerate(nets)]
        for pin, net in connections:
            if pin in outputs[master] and not re.match(r"\d+'b", net):
                drivers[plain(net)] = (plain(instance), pin)
    if not instances:
        sys.exit(f"saif_pins: no instances read from {path}")
    return inputs, drivers


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: saif_pins.py NETLIST.v IN.saif OUT.saif LEF...")
    netlist, source, target, lefs = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    inputs, drivers = netlist_drivers(netlist, lef_outputs(lefs))

    header = []
    ports = []
    by_instance = {}
    seen = set()
    stack = []
    with open(source) as saif:
        for line in saif:
            line = line.strip()
            if line == "(SAIFILE":
                stack.append("file")
            elif line.startswith("(INSTANCE "):
                stack.append("instance")
            elif line == "(NET":
                stack.append("net")
            elif line == ")":
                if not stack:
                    sys.exit(f"saif_pins: unbalanced {source}")
                stack.pop()
            elif stack == ["file"]:
                header.append(line)
            elif not SAIF_NET.match(line):
                sys.exit(f"saif_pins: unparsed line in {source}: {line}")
            elif stack == ["file", "instance", "instance", "net"]:
                # Only the nets of the top module itself are taken.
                entry = SAIF_NET.match(line)
                name = re.sub(r"\\(.)", r"\1", entry.group(1))
                seen.add(name)
                if name in inputs:
                    ports.append(f"({saif_name(name)} {entry.group(2)})")
                elif name in drivers:
                    instance, pin = drivers[name]
                    by_instance.setdefault(instance, []).append(f"({saif_name(pin)} {entry.group(2)})")
    if stack:
        sys.exit(f"saif_pins: {source} ends inside a scope")

    missing = [net for net in drivers if net not in seen]
    if not seen or len(missing) > 0.01 * len(drivers):
        sys.exit(f"saif_pins: {len(missing)} of {len(drivers)} driven nets have no activity in {source}")

    with open(target, "w") as out:
        out.write("(SAIFILE\n" + "\n".join(header) + "\n")
        out.write("(INSTANCE csf_tb\n(INSTANCE dut\n(NET\n" + "\n".join(ports) + "\n)\n")
        for instance, entries in by_instance.items():
            out.write(f"(INSTANCE {saif_name(instance)}\n(NET\n" + "\n".join(entries) + "\n)\n)\n")
        out.write(")\n)\n)\n")
    pins = sum(len(entries) for entries in by_instance.values())
    print(f"saif_pins: {len(ports)} input ports and {pins} driver pins of {len(by_instance)} instances "
          f"from {len(seen)} nets, {len(missing)} driven nets without activity")
    return 0


if __name__ == "__main__":
    sys.exit(main())
