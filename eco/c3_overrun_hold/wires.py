# ------------------------------------------------------------------------------
# wires.py
# Held-wire scratch design, splice and wire comparison
# ------------------------------------------------------------------------------

"""Wires of a metal-only ECO.

scratch  EDIT_DEF NETS TECH_LEF OUT_DEF
    Writes a scratch design in which every net outside NETS is special, its
    wires and vias drawn as special wiring, so that the router treats them as
    fixed and routes the nets of NETS alone.
splice   EDIT_DEF ROUTED_DEF NETS OUT_DEF
    Copies the routed nets of the scratch design into the edited DEF.
compare  START_DEF FINAL_DEF NETS TECH_LEF REPORT
    Fails unless the final DEF differs from the start in the NETS entries
    alone, and lists the layers on which their shapes changed.
"""

import re
import sys
from collections import Counter

# ------------------------------------------------------------------------------
# DEF sections and net entries
# ------------------------------------------------------------------------------


def read_lines(path):
    with open(path) as handle:
        return handle.read().split("\n")


def section(lines, name):
    start = end = None
    for index, line in enumerate(lines):
        if start is None and re.match(rf"^{name} \d+ ;", line):
            start = index
        elif start is not None and line.strip() == f"END {name}":
            end = index
            break
    if start is None or end is None:
        raise SystemExit(f"FAIL: no {name} section")
    return start, end


def entries(lines):
    """Net entries of a section body, in order, as (name, lines)."""
    found = []
    current = None
    for line in lines:
        stripped = line.strip()
        if current is None:
            if not stripped:
                continue
            if not stripped.startswith("- "):
                raise SystemExit(f"FAIL: unparsed line in a net section: {line!r}")
            current = [line]
        else:
            current.append(line)
        if stripped.endswith(";"):
            found.append((current[0].split()[1], current))
            current = None
    if current is not None:
        raise SystemExit("FAIL: unterminated net entry")
    return found


def net_names(path):
    with open(path) as handle:
        names = [line.strip() for line in handle if line.strip()]
    if not names:
        raise SystemExit(f"FAIL: no nets in {path}")
    return names


def tokens_of(entry_lines):
    return " ".join(entry_lines).split()


def connections(tokens):
    pins = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        pins.append((tokens[index + 1], tokens[index + 2]))
        index += 4
    return pins, index


# ------------------------------------------------------------------------------
# Technology: routing widths and via layers
# ------------------------------------------------------------------------------


def tech_layers(path):
    widths = {}
    via_layers = {}
    layer = via = None
    kind = None
    for line in read_lines(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and via is None:
            layer, kind = words[1], None
        elif words[0] == "TYPE" and layer is not None and via is None:
            kind = words[1]
        elif words[0] == "WIDTH" and layer is not None and kind == "ROUTING" and layer not in widths:
            widths[layer] = round(float(words[1]) * 1000)
        elif words[0] == "END" and len(words) == 2 and words[1] == layer:
            layer = None
        elif words[0] == "VIA" and len(words) >= 2:
            via = words[1]
            via_layers[via] = []
        elif via is not None and words[0] == "LAYER":
            via_layers[via].append(words[1])
        elif via is not None and words[0] == "END" and len(words) == 2 and words[1] == via:
            via = None
    return widths, via_layers


def def_vias(lines):
    start, end = section(lines, "VIAS")
    layers = {}
    text = " ".join(lines[start + 1:end])
    for entry in text.split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        found = []
        if "LAYERS" in words:
            at = words.index("LAYERS")
            found = words[at + 1:at + 4]
        for at, word in enumerate(words):
            if word == "RECT":
                found.append(words[at + 1])
        layers[words[1]] = sorted(set(found))
    return layers


def ndr_widths(lines):
    widths = {}
    try:
        start, end = section(lines, "NONDEFAULTRULES")
    except SystemExit:
        return widths
    rule = None
    for line in lines[start + 1:end]:
        words = line.split()
        if words[:1] == ["-"]:
            rule = words[1]
            widths[rule] = {}
        elif words[:2] == ["+", "LAYER"] and rule:
            widths[rule][words[2]] = int(words[4])
    return widths


# ------------------------------------------------------------------------------
# Regular wiring as special wiring
# ------------------------------------------------------------------------------


def routing_statements(tokens):
    """The statements of a regular net's wiring, as token lists from the layer on."""
    statements = []
    index = tokens.index("ROUTED") + 1 if "ROUTED" in tokens else None
    if index is None:
        return statements
    current = []
    while index < len(tokens):
        word = tokens[index]
        if word == "NEW":
            statements.append(current)
            current = []
        elif word in ("+", ";"):
            break
        else:
            current.append(word)
        index += 1
    statements.append(current)
    return statements


def special_wiring(statement, widths, rule_widths):
    """Special statements that cover the shapes of one regular statement."""
    layer = statement[0]
    index = 1
    taper = False
    while index < len(statement) and statement[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
        if statement[index] == "TAPER":
            taper = True
            index += 1
        else:
            index += 2
    width = widths[layer] if taper or layer not in rule_widths else rule_widths[layer]
    output = []
    points = []
    last = None
    other = False
    while index < len(statement):
        word = statement[index]
        if word == "(":
            close = statement.index(")", index)
            values = statement[index + 1:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else width // 2 + width % 2
            last = (x, y)
            points.append((x, y, extension))
            index = close + 1
        elif word == "RECT":
            a, b, c, d = (int(value) for value in statement[index + 2:index + 6])
            x, y = last
            output.append(rect_path(layer, x + a, y + b, x + c, y + d))
            other = True
            index += 7
        elif word == "MASK":
            index += 2
        elif word == "VIRTUAL":
            index += 1
        else:
            output.append(f"{layer} 0 ( {last[0]} {last[1]} ) {word}")
            other = True
            index += 1
    for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
        if y1 == y2:
            low, high = sorted(((x1, e1), (x2, e2)))
            output.append(f"{layer} {width} ( {low[0] - low[1]} {y1} ) ( {high[0] + high[1]} {y2} )")
        elif x1 == x2:
            low, high = sorted(((y1, e1), (y2, e2)))
            output.append(f"{layer} {width} ( {x1} {low[0] - low[1]} ) ( {x2} {high[0] + high[1]} )")
        else:
            raise SystemExit(f"FAIL: diagonal wire on {layer}")
    if len(points) == 1 and not other:
        x, y, extension = points[0]
        output.append(f"{layer} {width} ( {x - extension} {y} ) ( {x + extension} {y} )")
    return output


def rect_path(layer, x1, y1, x2, y2):
    if x2 - x1 >= y2 - y1:
        width = y2 - y1 + (y2 - y1) % 2
        return f"{layer} {width} ( {x1} {y1 + width // 2} ) ( {x2} {y1 + width // 2} )"
    width = x2 - x1 + (x2 - x1) % 2
    return f"{layer} {width} ( {x1 + width // 2} {y1} ) ( {x1 + width // 2} {y2} )"


def special_entry(name, tokens, widths, ndr):
    pins, index = connections(tokens)
    rule = None
    if "NONDEFAULTRULE" in tokens:
        rule = tokens[tokens.index("NONDEFAULTRULE") + 1]
    use = tokens[tokens.index("USE") + 1] if "USE" in tokens else "SIGNAL"
    rule_widths = ndr.get(rule, {})
    wiring = []
    for statement in routing_statements(tokens):
        if statement:
            wiring.extend(special_wiring(statement, widths, rule_widths))
    head = f"    - {name}" + "".join(f" ( {inst} {pin} )" for inst, pin in pins) + f" + USE {use}"
    lines = [head]
    for number, item in enumerate(wiring):
        lines.append(("      + ROUTED " if number == 0 else "      NEW ") + item)
    lines[-1] += " ;"
    return lines


# ------------------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------------------


def scratch(edit_def, nets_file, tech_lef, out_def):
    lines = read_lines(edit_def)
    routed = set(net_names(nets_file))
    widths, _ = tech_layers(tech_lef)
    ndr = ndr_widths(lines)
    special_start, special_end = section(lines, "SPECIALNETS")
    nets_start, nets_end = section(lines, "NETS")
    power = entries(lines[special_start + 1:special_end])
    held = []
    kept = []
    for name, entry in entries(lines[nets_start + 1:nets_end]):
        if name in routed:
            pins, _ = connections(tokens_of(entry))
            kept.append(f"    - {name}" + "".join(f" ( {i} {p} )" for i, p in pins) + " + USE SIGNAL ;")
        else:
            held.append(special_entry(name, tokens_of(entry), widths, ndr))
    if len(kept) != len(routed):
        raise SystemExit(f"FAIL: {len(routed) - len(kept)} nets to route are not in {edit_def}")
    output = lines[:special_start]
    output.append(f"SPECIALNETS {len(power) + len(held)} ;")
    for _, entry in power:
        output.extend(entry)
    for entry in held:
        output.extend(entry)
    output.extend(lines[special_end:nets_start])
    output.append(f"NETS {len(kept)} ;")
    output.extend(kept)
    output.extend(lines[nets_end:])
    with open(out_def, "w") as handle:
        handle.write("\n".join(output))
    print(f"scratch: {len(held)} nets held as special wiring, {len(kept)} to route")


def splice(edit_def, routed_def, nets_file, out_def):
    lines = read_lines(edit_def)
    routed = set(net_names(nets_file))
    routed_lines = read_lines(routed_def)
    start, end = section(routed_lines, "NETS")
    wired = {name: entry for name, entry in entries(routed_lines[start + 1:end]) if name in routed}
    if set(wired) != routed:
        raise SystemExit(f"FAIL: the scratch route lacks {sorted(routed - set(wired))}")
    start, end = section(lines, "NETS")
    body = []
    done = 0
    for name, entry in entries(lines[start + 1:end]):
        if name in routed:
            old_pins = sorted(connections(tokens_of(entry))[0])
            new_pins = sorted(connections(tokens_of(wired[name]))[0])
            if old_pins != new_pins:
                raise SystemExit(f"FAIL: net {name} has other pins in the scratch route")
            if "ROUTED" not in tokens_of(wired[name]):
                raise SystemExit(f"FAIL: net {name} is not routed in the scratch route")
            body.extend(wired[name])
            done += 1
        else:
            body.extend(entry)
    output = lines[:start + 1] + body + lines[end:]
    with open(out_def, "w") as handle:
        handle.write("\n".join(output))
    print(f"splice: {done} nets copied from the scratch route")


def shape_layers(tokens, via_layers):
    """Layer of every wire, patch and via of a net's wiring, counted."""
    layers = Counter()
    for statement in routing_statements(tokens):
        if not statement:
            continue
        layer = statement[0]
        points = 0
        index = 1
        while index < len(statement):
            word = statement[index]
            if word == "(":
                points += 1
                index = statement.index(")", index) + 1
            elif word == "RECT":
                layers[layer] += 1
                index += 7
            elif word in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            elif word in ("TAPER", "VIRTUAL"):
                index += 1
            else:
                if word not in via_layers:
                    raise SystemExit(f"FAIL: unknown via {word}")
                for via_layer in via_layers[word]:
                    layers[via_layer] += 1
                index += 1
        if points > 1:
            layers[layer] += points - 1
    return layers


def wire_lengths(tokens):
    """Micrometres of wire on each layer of a net."""
    lengths = Counter()
    for statement in routing_statements(tokens):
        if not statement:
            continue
        points = []
        index = 1
        while index < len(statement):
            if statement[index] == "(":
                close = statement.index(")", index)
                values = statement[index + 1:close]
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                points.append((x, y))
                index = close + 1
            elif statement[index] == "RECT":
                index += 7
            else:
                index += 1
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            lengths[statement[0]] += (abs(x2 - x1) + abs(y2 - y1)) / 1000
    return lengths


def compare(start_def, final_def, nets_file, tech_lef, report):
    start_lines = read_lines(start_def)
    final_lines = read_lines(final_def)
    routed = set(net_names(nets_file))
    _, via_layers = tech_layers(tech_lef)
    via_layers.update(def_vias(start_lines))
    via_layers.update(def_vias(final_lines))
    failures = []

    start_nets = section(start_lines, "NETS")
    final_nets = section(final_lines, "NETS")
    outside_start = start_lines[:start_nets[0]] + start_lines[start_nets[1]:]
    outside_final = final_lines[:final_nets[0]] + final_lines[final_nets[1]:]
    if outside_start != outside_final:
        differing = sum(1 for a, b in zip(outside_start, outside_final) if a != b)
        failures.append(f"{differing + abs(len(outside_start) - len(outside_final))} lines outside NETS differ")

    old = dict(entries(start_lines[start_nets[0] + 1:start_nets[1]]))
    new = dict(entries(final_lines[final_nets[0] + 1:final_nets[1]]))
    changed = {name for name in set(old) | set(new) if old.get(name) != new.get(name)}
    held_changed = sorted(changed - routed)
    if held_changed:
        failures.append(f"{len(held_changed)} held nets changed: {' '.join(held_changed[:20])}")
    unchanged = sorted(routed - changed)

    removed = Counter()
    added = Counter()
    for name in sorted(changed & routed):
        if name in old:
            removed.update(shape_layers(tokens_of(old[name]), via_layers))
        if name in new:
            added.update(shape_layers(tokens_of(new[name]), via_layers))
    layers = sorted(set(removed) | set(added), key=lambda name: (name[0] != "M", int(re.sub(r"\D", "", name) or 0)))

    with open(report, "w") as handle:
        handle.write(f"nets routed again      {len(changed & routed)}\n")
        handle.write(f"nets added             {len(set(new) - set(old))}\n")
        handle.write(f"held nets changed      {len(held_changed)}\n")
        handle.write(f"nets listed, unchanged {len(unchanged)}\n\n")
        handle.write("layer  shapes before  shapes after\n")
        for layer in layers:
            handle.write(f"{layer:<6} {removed[layer]:>13} {added[layer]:>13}\n")
        handle.write("\nlayers changed  " + " ".join(layers) + "\n")
        handle.write("\nwire by net, um (before / after)\n")
        metals = [f"M{number}" for number in range(1, 10)]
        for name in sorted(changed & routed):
            before = wire_lengths(tokens_of(old[name])) if name in old else Counter()
            after = wire_lengths(tokens_of(new[name])) if name in new else Counter()
            used = " ".join(f"{layer} {before[layer]:.1f}/{after[layer]:.1f}" for layer in metals
                            if before[layer] or after[layer])
            handle.write(f"  {name:<18} {sum(before.values()):6.1f} / {sum(after.values()):6.1f}  {used}\n")
        for failure in failures:
            handle.write(f"FAIL: {failure}\n")
    with open(report) as handle:
        sys.stdout.write(handle.read())
    if failures:
        raise SystemExit(1)
    print("WIRES PASS")


def main():
    commands = {"scratch": (scratch, 4), "splice": (splice, 4), "compare": (compare, 5)}
    if len(sys.argv) < 2 or sys.argv[1] not in commands or len(sys.argv) != commands[sys.argv[1]][1] + 2:
        raise SystemExit(__doc__)
    function, _ = commands[sys.argv[1]]
    function(*sys.argv[2:])


if __name__ == "__main__":
    main()
