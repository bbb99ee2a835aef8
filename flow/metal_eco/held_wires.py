#!/usr/bin/env python3
# Held wires of a metal-only ECO

import argparse
import re
import sys
import time


def fail(message):
    print(f"held_wires: FAIL: {message}")
    sys.exit(1)


# Read the technology
# Widths come from the LEF in microns and are turned into DEF units, and each via is known by its two metals.
def read_technology(lef_path, dbu):
    widths = {}
    routing = set()
    via_metals = {}
    layer = None
    via = None
    via_layers = []
    for line in open(lef_path):
        text = line.split("#", 1)[0].strip()
        words = text.split()
        if not words:
            continue
        if words[0] == "LAYER" and via is None and len(words) == 2:
            layer = words[1]
        elif words[0] == "VIA" and len(words) >= 2:
            via = words[1]
            via_layers = []
        elif words[0] == "END" and len(words) == 2:
            if via is not None and words[1] == via:
                via_metals[via] = [name for name in via_layers if name in routing]
                via = None
            elif words[1] == layer:
                layer = None
        elif via is not None and words[0] == "LAYER":
            via_layers.append(words[1])
        elif layer is not None and words[0] == "TYPE" and words[1] == "ROUTING":
            routing.add(layer)
        elif layer is not None and words[0] == "WIDTH" and layer not in widths:
            widths[layer] = round(float(words[1]) * dbu)
    return {name: width for name, width in widths.items() if name in routing}, via_metals


# Split a DEF into its sections
def read_def(path):
    lines = open(path).read().split("\n")
    marks = {}
    for index, line in enumerate(lines):
        for section in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
            if line.startswith(section + " "):
                marks[section] = index
            elif line.startswith("END " + section):
                marks["END " + section] = index
    for section in ("COMPONENTS", "NETS"):
        if section not in marks or "END " + section not in marks:
            fail(f"{path} has no {section} section")
    return lines, marks


# Split a section into entries
def entries(lines, first, last):
    found = []
    current = []
    for line in lines[first + 1:last]:
        if not current and not line.lstrip().startswith("- "):
            continue
        current.append(line)
        if line.rstrip().endswith(";"):
            found.append(current)
            current = []
    if current:
        fail(f"unterminated entry at line {first}")
    return found


# Read the rule widths
def rule_widths(lines, marks):
    rules = {}
    if "NONDEFAULTRULES" not in marks:
        return rules
    name = None
    for line in lines[marks["NONDEFAULTRULES"] + 1:marks["END NONDEFAULTRULES"]]:
        words = line.split()
        if len(words) >= 2 and words[0] == "-":
            name = words[1]
            rules[name] = {}
        elif name and len(words) >= 5 and words[:2] == ["+", "LAYER"] and words[3] == "WIDTH":
            rules[name][words[2]] = int(words[4])
    return rules


# Read the DEF's own vias
def def_vias(lines, marks, via_metals, widths):
    if "VIAS" not in marks:
        return
    for line in lines[marks["VIAS"] + 1:marks["END VIAS"]]:
        words = line.split()
        if len(words) < 2 or words[0] != "-":
            continue
        metals = []
        if "LAYERS" in words:
            at = words.index("LAYERS")
            metals = [words[at + 1], words[at + 3]]
        else:
            for index, word in enumerate(words):
                if word == "RECT" and words[index + 1] in widths and words[index + 1] not in metals:
                    metals.append(words[index + 1])
        via_metals[words[1]] = metals


# Parse a net entry
# Returns the text up to the first keyword, the keywords other than routing, and the routing statements,
# each a list of tokens that starts with its layer.
def parse_net(entry):
    tokens = " ".join(entry).split()
    if tokens[0] != "-" or tokens[-1] != ";":
        fail(f"malformed net entry: {' '.join(tokens[:6])}")
    name = tokens[1]
    position = 2
    while position < len(tokens) - 1 and tokens[position] != "+":
        position += 1
    connections = tokens[2:position]
    keywords = {}
    statements = []
    while position < len(tokens) - 1:
        keyword = tokens[position + 1]
        position += 2
        if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            statement = []
            while position < len(tokens) - 1 and tokens[position] != "+":
                if tokens[position] == "NEW":
                    statements.append(statement)
                    statement = []
                else:
                    statement.append(tokens[position])
                position += 1
            statements.append(statement)
        else:
            values = []
            while position < len(tokens) - 1 and tokens[position] != "+":
                values.append(tokens[position])
                position += 1
            keywords[keyword] = values
    return name, connections, keywords, statements


# Turn routing statements into shapes
# A shape is a rectangle on a metal ("M2", x1, y1, x2, y2) or a via at a point ("VIA12", x, y). A path's ends
# extend by half its width unless the point gives its own extension, as DEF defines for regular wiring.
def statement_shapes(statement, rule, rules, widths, via_metals, net):
    shapes = []
    layer = statement[0]
    position = 1
    taper = False
    previous = None
    while position < len(statement):
        token = statement[position]
        if token == "TAPER":
            taper = True
            position += 1
        elif token == "TAPERRULE":
            taper = True
            position += 2
        elif token in ("STYLE", "MASK"):
            fail(f"net {net} uses {token}, which the held-wire conversion does not handle")
        elif token == "(":
            end = statement.index(")", position)
            values = statement[position + 1:end]
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else None
            point = (x, y, extension)
            if layer not in widths:
                fail(f"net {net} has a wire on {layer}, which is not a routing layer")
            width = widths[layer]
            if rule and not taper and layer in rules.get(rule, {}):
                width = rules[rule][layer]
            if previous is not None:
                shapes.append(segment(layer, width, previous, point, net))
            previous = point
            position = end + 1
        elif token == "RECT":
            end = statement.index(")", position)
            left, bottom, right, top = (int(value) for value in statement[position + 2:end])
            shapes.append((layer, previous[0] + left, previous[1] + bottom, previous[0] + right, previous[1] + top))
            position = end + 1
        elif token == "VIRTUAL":
            end = statement.index(")", position)
            values = statement[position + 2:end]
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            previous = (x, y, None)
            position = end + 1
        else:
            if token not in via_metals:
                fail(f"net {net} uses via {token}, which neither the LEF nor the DEF defines")
            shapes.append((token, previous[0], previous[1]))
            metals = via_metals[token]
            layer = metals[1] if layer == metals[0] else metals[0]
            position += 1
            if position < len(statement) and statement[position] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                fail(f"net {net} has a rotated via, which the held-wire conversion does not handle")
    return shapes


def segment(layer, width, start, end, net):
    half = width // 2
    start_extension = half if start[2] is None else start[2]
    end_extension = half if end[2] is None else end[2]
    if start[1] == end[1]:
        low, high = sorted([(start[0], start_extension), (end[0], end_extension)])
        return (layer, low[0] - low[1], start[1] - half, high[0] + high[1], start[1] + half)
    if start[0] == end[0]:
        low, high = sorted([(start[1], start_extension), (end[1], end_extension)])
        return (layer, start[0] - half, low[0] - low[1], start[0] + half, high[0] + high[1])
    fail(f"net {net} has a diagonal segment")


def net_shapes(statements, keywords, rules, widths, via_metals, net):
    rule = keywords.get("NONDEFAULTRULE", [None])[0]
    shapes = []
    for statement in statements:
        shapes.extend(statement_shapes(statement, rule, rules, widths, via_metals, net))
    return shapes


def read_changed(path):
    names = [line.strip() for line in open(path) if line.strip() and not line.startswith("#")]
    if not names:
        fail(f"{path} lists no changed net")
    return set(names)


# Load a DEF with the shapes of every net
def load(path, lef):
    lines, marks = read_def(path)
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", "\n".join(lines[:20])).group(1))
    widths, via_metals = read_technology(lef, dbu)
    def_vias(lines, marks, via_metals, widths)
    rules = rule_widths(lines, marks)
    nets = {}
    for entry in entries(lines, marks["NETS"], marks["END NETS"]):
        name, connections, keywords, statements = parse_net(entry)
        nets[name] = (entry, connections, keywords, statements)
    return lines, marks, widths, via_metals, rules, nets


# Write the held DEF
# Every routed net outside the change becomes a special net whose wires are fixed rectangles and vias, so the
# router sees them as obstacles and never rips them up. Only the changed nets stay regular. The clock nets'
# double spacing is not carried over, so a new wire may pass a clock wire at the layer's minimum spacing.
def hold(arguments):
    start = time.time()
    changed = read_changed(arguments.changed)
    lines, marks, widths, via_metals, rules, nets = load(arguments.input, arguments.lef)
    missing = sorted(changed - nets.keys())
    if missing:
        fail(f"changed nets missing from {arguments.input}: {' '.join(missing[:10])}")

    special = []
    regular = []
    held = 0
    unrouted = []
    for name, (entry, connections, keywords, statements) in nets.items():
        if name in changed:
            if statements:
                fail(f"changed net {name} still has wires")
            regular.append(entry)
            continue
        if not statements:
            supply = keywords.get("USE", [""])[0] in ("POWER", "GROUND")
            if connections.count("(") > 1 and not supply:
                unrouted.append(name)
            regular.append(entry)
            continue
        shapes = net_shapes(statements, keywords, rules, widths, via_metals, name)
        use = " + USE " + keywords["USE"][0] if "USE" in keywords else ""
        text = [f"    - {name} {' '.join(connections)}{use}"]
        first = True
        for shape in shapes:
            if len(shape) == 3:
                via, x, y = shape
                metal = via_metals[via][0]
                text.append(f"      {'+ ROUTED' if first else 'NEW'} {metal} 0 ( {x} {y} ) {via}")
                first = False
        for shape in shapes:
            if len(shape) == 5:
                layer, left, bottom, right, top = shape
                text.append(f"      + RECT {layer} ( {left} {bottom} ) ( {right} {top} )")
        text[-1] += " ;"
        special.extend(text)
        held += 1
    if unrouted:
        fail(f"{len(unrouted)} nets outside the change have several pins and no wire, first {' '.join(unrouted[:5])}")

    output = open(arguments.output, "w")
    special_count = 0
    if "SPECIALNETS" in marks:
        special_count = int(lines[marks["SPECIALNETS"]].split()[1])
        output.write("\n".join(lines[:marks["END SPECIALNETS"]]).replace(
            lines[marks["SPECIALNETS"]], f"SPECIALNETS {special_count + held} ;", 1) + "\n")
        output.write("\n".join(special) + "\n")
        output.write("\n".join(lines[marks["END SPECIALNETS"]:marks["NETS"]]) + "\n")
    else:
        output.write("\n".join(lines[:marks["NETS"]]) + "\n")
        output.write(f"SPECIALNETS {held} ;\n" + "\n".join(special) + "\nEND SPECIALNETS\n")
    output.write(f"NETS {len(regular)} ;\n")
    output.write("\n".join(line for entry in regular for line in entry) + "\n")
    output.write("\n".join(lines[marks["END NETS"]:]))
    output.close()
    print(f"held_wires: {held} routed nets held as special wiring, {len(changed)} changed nets left to route, "
          f"{len(regular) - len(changed)} unrouted nets without a second pin ({time.time() - start:.1f} s)")


# Name the layers of some shapes
# A via counts on its cut and on both metals, since its enclosures are drawn on them.
def layer_names(shapes, via_metals, cuts):
    names = set()
    for shape in shapes:
        if len(shape) == 5:
            names.add(shape[0])
        else:
            names.add(cuts.get(shape[0], shape[0]))
            names.update(via_metals[shape[0]])
    return names


# List the metal and cut layers in order
def tech_layers(lef_path):
    layers = []
    layer = None
    for line in open(lef_path):
        words = line.split("#", 1)[0].split()
        if len(words) == 2 and words[0] == "LAYER" and layer is None:
            layer = words[1]
        elif layer and len(words) >= 2 and words[0] == "TYPE" and words[1] in ("ROUTING", "CUT") and layer not in layers:
            layers.append(layer)
        elif layer and words == ["END", layer]:
            layer = None
    return layers


# Find the cut layer of each via
def cut_layers(lef_path):
    cuts = {}
    via = None
    for line in open(lef_path):
        words = line.split("#", 1)[0].split()
        if len(words) >= 2 and words[0] == "VIA":
            via = words[1]
        elif via and len(words) >= 2 and words[0] == "LAYER" and re.fullmatch(r"V\d+|Pad", words[1]):
            cuts[via] = words[1]
        elif via and words[:1] == ["END"]:
            via = None
    return cuts


def layer_order(name):
    match = re.fullmatch(r"([MV])(\d+)", name)
    return (int(match.group(2)), match.group(1) == "V") if match else (99, False)


# Compare the wires of two DEFs
# Every net outside the change must have exactly the shapes that it had, and the cells and supply wiring must
# be the same text. The changed nets are listed with the layers that they use before and after.
def compare(arguments):
    start = time.time()
    changed = read_changed(arguments.changed)
    base_lines, base_marks, widths, via_metals, rules, base_nets = load(arguments.base, arguments.lef)
    final_lines, final_marks, _, final_vias, final_rules, final_nets = load(arguments.final, arguments.lef)
    via_metals.update(final_vias)
    cuts = cut_layers(arguments.lef)
    problems = []

    for section in ("COMPONENTS", "PINS", "SPECIALNETS"):
        base_text = base_lines[base_marks.get(section, 0):base_marks.get("END " + section, 0)]
        final_text = final_lines[final_marks.get(section, 0):final_marks.get("END " + section, 0)]
        if base_text != final_text:
            problems.append(f"the {section} section differs")

    new_nets = sorted(final_nets.keys() - base_nets.keys())
    lost_nets = sorted(base_nets.keys() - final_nets.keys())
    for name in new_nets:
        if name not in changed:
            problems.append(f"net {name} is new but not listed as changed")
    for name in lost_nets:
        if name not in changed:
            problems.append(f"net {name} was removed but is not listed as changed")

    held = 0
    for name, (entry, connections, keywords, statements) in base_nets.items():
        if name in changed or name not in final_nets:
            continue
        _, final_connections, final_keywords, final_statements = final_nets[name]
        before = sorted(net_shapes(statements, keywords, rules, widths, via_metals, name))
        after = sorted(net_shapes(final_statements, final_keywords, final_rules, widths, via_metals, name))
        if before != after:
            problems.append(f"net {name} changed its wires ({len(before)} shapes before, {len(after)} after)")
        if sorted(connections) != sorted(final_connections):
            problems.append(f"net {name} changed its pins but is not listed as changed")
        held += 1

    touched = set()
    routed = 0
    report = []
    for name in sorted(changed):
        before = set()
        after = set()
        if name in base_nets:
            _, _, keywords, statements = base_nets[name]
            before = layer_names(net_shapes(statements, keywords, rules, widths, via_metals, name), via_metals, cuts)
        if name in final_nets:
            _, connections, keywords, statements = final_nets[name]
            shapes = net_shapes(statements, keywords, final_rules, widths, via_metals, name)
            after = layer_names(shapes, via_metals, cuts)
            pins = connections.count("(")
            if pins > 1 and not shapes:
                problems.append(f"changed net {name} has {pins} pins and no wire")
            if shapes:
                routed += 1
        touched |= before | after
        report.append(f"  {name:40s} before {' '.join(sorted(before, key=layer_order)) or '-':30s} "
                      f"after {' '.join(sorted(after, key=layer_order)) or '-'}")

    print("held_wires: changed nets and their layers")
    print("\n".join(report))
    layers = sorted(touched, key=layer_order)
    kept = [name for name in tech_layers(arguments.lef) if name not in touched]
    print(f"held_wires: {routed} changed nets routed, {held} other nets compared ({time.time() - start:.1f} s)")
    print(f"held_wires: layers touched by the change: {' '.join(layers)}")
    print(f"held_wires: layers kept: {' '.join(kept)}")
    if arguments.layers:
        with open(arguments.layers, "w") as file:
            file.write("\n".join(kept) + "\n")
    if problems:
        for problem in problems[:20]:
            print(f"held_wires: {problem}")
        fail(f"{len(problems)} differences outside the change")
    print("held_wires: every net outside the change has exactly its base wires")


# Compare the changed nets of two DEFs
# The wires brought back into the database must equal the ones that the router wrote.
def transfer(arguments):
    changed = read_changed(arguments.changed)
    _, _, widths, via_metals, rules, routed_nets = load(arguments.routed, arguments.lef)
    _, _, _, final_vias, final_rules, final_nets = load(arguments.final, arguments.lef)
    via_metals.update(final_vias)
    problems = []
    for name in sorted(changed):
        if name not in routed_nets or name not in final_nets:
            problems.append(f"net {name} is missing")
            continue
        _, _, keywords, statements = routed_nets[name]
        _, _, final_keywords, final_statements = final_nets[name]
        routed = sorted(net_shapes(statements, keywords, rules, widths, via_metals, name))
        final = sorted(net_shapes(final_statements, final_keywords, final_rules, widths, via_metals, name))
        if routed != final:
            problems.append(f"net {name}: {len(routed)} routed shapes, {len(final)} in the database")
    if problems:
        fail("wires differ from the route: " + "; ".join(problems[:10]))
    print(f"held_wires: the {len(changed)} changed nets carry exactly the routed wires")


# Write the encoder calls of the changed nets
# Each routing statement of the router's DEF becomes one path, as the DEF reader builds it, so the patched
# database gets the same shapes without a round trip of the whole layout through DEF.
def wires(arguments):
    changed = read_changed(arguments.changed)
    _, _, widths, via_metals, rules, nets = load(arguments.routed, arguments.lef)
    output = open(arguments.output, "w")
    written = 0
    for name in sorted(changed):
        if name not in nets:
            continue
        _, _, keywords, statements = nets[name]
        if not statements:
            continue
        rule = keywords.get("NONDEFAULTRULE", [None])[0]
        output.write(f"net {name}\n")
        for statement in statements:
            layer = statement[0]
            taper = "TAPER" in statement[1:3] or "TAPERRULE" in statement[1:3]
            output.write(f"path {layer}{'' if taper or rule is None else ' ' + rule}\n")
            previous = None
            position = 1
            while position < len(statement):
                token = statement[position]
                if token == "TAPER":
                    position += 1
                elif token == "(":
                    end = statement.index(")", position)
                    values = statement[position + 1:end]
                    x = previous[0] if values[0] == "*" else int(values[0])
                    y = previous[1] if values[1] == "*" else int(values[1])
                    previous = (x, y)
                    output.write(f"point {x} {y}{' ' + values[2] if len(values) > 2 else ''}\n")
                    position = end + 1
                elif token == "RECT":
                    end = statement.index(")", position)
                    output.write(f"rect {' '.join(statement[position + 2:end])}\n")
                    position = end + 1
                elif token in via_metals:
                    output.write(f"via {token}\n")
                    position += 1
                else:
                    fail(f"net {name}: {token} in a routing statement is not handled")
        output.write("end\n")
        written += 1
    output.close()
    print(f"held_wires: wrote the wires of {written} changed nets to {arguments.output}")


def main():
    parser = argparse.ArgumentParser(description="Held wires of a metal-only ECO")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("hold")
    command.add_argument("--lef", required=True)
    command.add_argument("--changed", required=True)
    command.add_argument("input")
    command.add_argument("output")
    command.set_defaults(run=hold)
    command = commands.add_parser("compare")
    command.add_argument("--lef", required=True)
    command.add_argument("--changed", required=True)
    command.add_argument("--layers")
    command.add_argument("base")
    command.add_argument("final")
    command.set_defaults(run=compare)
    command = commands.add_parser("transfer")
    command.add_argument("--lef", required=True)
    command.add_argument("--changed", required=True)
    command.add_argument("routed")
    command.add_argument("final")
    command.set_defaults(run=transfer)
    command = commands.add_parser("wires")
    command.add_argument("--lef", required=True)
    command.add_argument("--changed", required=True)
    command.add_argument("routed")
    command.add_argument("output")
    command.set_defaults(run=wires)
    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
