#!/usr/bin/env python3
# Clock gate and macro clock activity

import argparse
import json
import re
import sys
from collections import OrderedDict

FLOP_TYPES = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr",
              "$dffsre"}
GATE_PREFIX = "ICG"
MACRO_TYPE = "fakeram_256x64"
ROOT_CLOCKS = ("clk", "pclk")


def log(message):
    print(f"gate_activity: {message}", flush=True)


def fail(message):
    print(f"gate_activity: FAIL {message}", flush=True)
    sys.exit(1)


# Give each RTL module its file, its instances and its registers
def read_sources(paths):
    modules = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", "", open(path).read())
        name = re.search(r"\bmodule\s+(\w+)", text).group(1)
        modules[name] = {"file": path, "instances": {}, "registers": set()}
        for declaration in re.findall(r"^\s*(?:output\s+)?reg\b([^;,\n]*(?:,[^;\n]*)?)[;,]?\s*$", text, re.M):
            declaration = re.sub(r"\[[^\]]*\]", "", declaration)
            modules[name]["registers"].update(re.findall(r"\b([A-Za-z_]\w*)\b", declaration))
    names = "|".join(sorted(modules))
    pattern = re.compile(r"\b(" + names + r")\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(")
    for name, module in modules.items():
        text = re.sub(r"//[^\n]*", "", open(module["file"]).read())
        for child, instance in pattern.findall(text):
            if instance != child:
                module["instances"][instance] = child
    return modules


# Find the gate that clocks a wrapper's request registers
# It opens on the wrapper's request alone, so its enable counts the accesses that the macro was asked for. A
# flag that stays high after an access repeats it at the macro, and the chip enable would count that too.
def request_gate(cells, macro):
    wrapper = macro.rpartition(".")[0]
    found = [name for name, cell in cells.items()
             if cell["type"].startswith(GATE_PREFIX) and name.startswith(wrapper + ".request_gate")]
    if len(found) > 1:
        fail(f"the wrapper of {macro} has {len(found)} request gates")
    return found[0] if found else None


# Follow a flat scope down the instance tree; generate blocks keep the module they are in
def scope_module(scope, modules, top):
    module = top
    for part in re.split(r"\.(?![^\[]*\])", scope) if scope else []:
        module = modules[module]["instances"].get(part, module)
    return module


# Tell whether a flat net is a register of its module, and of the flop's own file where that is known
def own_net(name, holder, modules, top):
    scope, _, leaf = name.rpartition(".")
    module = scope_module(scope, modules, top)
    leaf = re.sub(r"\[\d+\]$", "", leaf)
    return modules[module]["file"] == (holder or modules[module]["file"]) and leaf in modules[module]["registers"]


# Name every bit by the best net that carries it
# Public names come first and then the shortest. Given the RTL modules, a flop's output bit is named after
# the register of the module that holds the flop.
def bit_names(module, modules=None, top=None):
    names = {}
    for name, net in module["netnames"].items():
        private = name.startswith("$") or name.startswith("ga_net_")
        offset = net.get("offset", 0)
        width = len(net["bits"])
        for position, bit in enumerate(net["bits"]):
            if not isinstance(bit, int):
                continue
            index = offset + (width - 1 - position if net.get("upto") else position)
            names.setdefault(bit, []).append(((private, len(name)), name, index if width > 1 else None))
    chosen = {bit: min(candidates)[1:] for bit, candidates in names.items()}
    if modules is None:
        return chosen, {}
    register = {}
    for cell_name, cell in module["cells"].items():
        if cell["type"] not in FLOP_TYPES:
            continue
        holder = cell["attributes"].get("src", "").split(":")[0]
        for bit in cell["connections"]["Q"]:
            own = [candidate for candidate in names[bit]
                   if not candidate[0][0] and own_net(candidate[1], holder, modules, top)]
            if not own:
                fail(f"flop {cell_name} ({holder}) drives no register of its own module")
            register[bit] = min(own)[1:]
    return chosen, register


# Write one bit as a Verilog expression in the flat module
def reference(names, bit):
    if bit in ("0", "1"):
        return f"1'b{bit}"
    if not isinstance(bit, int) or bit not in names:
        fail(f"bit {bit} has no net name")
    name, index = names[bit]
    text = name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else f"\\{name} "
    return text if index is None else f"{text}[{index}]"


# Strip the word index of an array
def group_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def drivers(module):
    found = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for bit in port["bits"]:
                found[bit] = ("port", name, None)
    for name, cell in module["cells"].items():
        for pin, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"][pin]:
                    found[bit] = ("cell", name, pin)
    return found


# Follow a clock pin back to a clock gate or a root clock port
def clock_source(found, cells, bit, what):
    if bit not in found:
        fail(f"the clock of {what} has no driver")
    kind, name, pin = found[bit]
    if kind == "port":
        if name not in ROOT_CLOCKS:
            fail(f"the clock of {what} comes from port {name}, which is no clock")
        return name
    if cells[name]["type"].startswith(GATE_PREFIX) and pin == "GCLK":
        return name
    fail(f"the clock of {what} comes from {cells[name]['type']} {name}, which is neither a gate nor a port")


# Give the flop's load condition as Verilog, or None when it loads in every cycle
def load_condition(cell, names):
    parameters = cell["parameters"]
    connections = cell["connections"]
    terms = []
    if "EN" in connections:
        active = int(parameters["EN_POLARITY"], 2)
        terms.append(("" if active else "!") + reference(names, connections["EN"][0]))
    if "SRST" in connections and cell["type"] != "$sdffce" and terms:
        active = int(parameters["SRST_POLARITY"], 2)
        terms.append(("" if active else "!") + reference(names, connections["SRST"][0]))
    return " | ".join(terms) if terms else None


def build_monitor(arguments):
    design = json.load(open(arguments.json))
    module = design["modules"][arguments.top]
    cells = module["cells"]
    names, register_names = bit_names(module, read_sources(arguments.rtl), arguments.top)
    found = drivers(module)
    ports = {name: port["bits"][0] for name, port in module["ports"].items()
             if name in ROOT_CLOCKS + ("scan_en", "rst_n")}
    for name in ROOT_CLOCKS + ("scan_en", "rst_n"):
        if name not in ports:
            fail(f"the design has no port {name}")

    # Trace every gate, macro and flop clock
    gates = OrderedDict()
    macros = OrderedDict()
    groups = OrderedDict()
    for name in sorted(cells):
        cell = cells[name]
        if cell["type"].startswith(GATE_PREFIX):
            gates[name] = {"source": clock_source(found, cells, cell["connections"]["CLK"][0], name),
                           "gclk": reference(names, cell["connections"]["GCLK"][0]),
                           "enable": reference(names, cell["connections"]["ENA"][0]),
                           "bits": 0, "macros": 0, "gates": 0}
    for name in sorted(cells):
        cell = cells[name]
        if cell["type"] == MACRO_TYPE:
            source = clock_source(found, cells, cell["connections"]["clk"][0], name)
            request = request_gate(cells, name)
            basis = cells[request]["connections"]["ENA"][0] if request else cell["connections"]["ce_in"][0]
            macros[name] = {"source": source, "clock": reference(names, cell["connections"]["clk"][0]),
                            "enable": reference(names, basis), "basis": "request" if request else "chip enable"}
            if source in gates:
                gates[source]["macros"] += 1
        elif cell["type"].startswith(GATE_PREFIX):
            source = gates[name]["source"]
            if source in gates:
                gates[source]["gates"] += 1
        elif cell["type"] in FLOP_TYPES:
            source = clock_source(found, cells, cell["connections"]["CLK"][0], name)
            if source in gates:
                gates[source]["bits"] += len(cell["connections"]["Q"])
                continue
            condition = load_condition(cell, names)
            for bit in cell["connections"]["Q"]:
                net, _ = register_names[bit]
                key = group_name(net)
                group = groups.setdefault(key, {"source": source, "q": [], "conditions": [], "always": False})
                if group["source"] != source:
                    fail(f"register {key} has bits on {group['source']} and on {source}")
                group["q"].append(reference(names, bit))
                if condition is None:
                    group["always"] = True
                elif condition not in group["conditions"]:
                    group["conditions"].append(condition)
    log(f"traced {len(gates)} clock gates, {len(macros)} macros and {len(groups)} register groups behind no gate")

    # Write the counters
    # The monitor reads the flat design only through the ports of its bind, which are evaluated in the
    # design's own scope. Macro edges and accesses are judged from the first rise of rst_n, because the
    # flops without a reset power up at any value and may open a macro gate before the reset has cleared it.
    ports = ["input wire clk", "input wire pclk", "input wire scan_en", "input wire rst_n"]
    connections = [".clk(clk)", ".pclk(pclk)", ".scan_en(scan_en)", ".rst_n(rst_n)"]
    declarations = ["  longint cycles [2];", "  longint shift_cycles;", "  logic reset_done;", "  longint reset_rises;",
                    "  realtime first_rise;"]
    clears = ["    cycles = '{0, 0};", "    shift_cycles = 0;", "    reset_done = 1'b0;", "    reset_rises = 0;",
              "    first_rise = 0.0;"]
    body = ["  always @(posedge clk) begin",
            "    cycles[0] <= cycles[0] + 1;",
            "    if (scan_en) shift_cycles <= shift_cycles + 1;",
            "  end",
            "",
            "  always @(posedge pclk) cycles[1] <= cycles[1] + 1;",
            "",
            "  always @(posedge rst_n) begin",
            "    if (!reset_done) first_rise = $realtime;",
            "    reset_done = 1'b1;",
            "    reset_rises = reset_rises + 1;",
            "  end",
            ""]
    report = ['    $display("GATE_ACTIVITY cycles %0d %0d %0d", cycles[0], cycles[1], shift_cycles);',
              '    $display("GATE_ACTIVITY reset %0d %0.3f", reset_rises, first_rise);']
    for index, gate in enumerate(gates.values()):
        ports.append(f"input wire gate_clock_{index}")
        connections.append(f".gate_clock_{index}({gate['gclk']})")
        declarations.append(f"  longint gate_open_{index};")
        clears.append(f"    gate_open_{index} = 0;")
        body.append(f"  always @(posedge gate_clock_{index}) gate_open_{index} <= gate_open_{index} + 1;")
        report.append(f'    $display("GATE_ACTIVITY gate {index} %0d", gate_open_{index});')
    for index, macro in enumerate(macros.values()):
        ports.append(f"input wire macro_clock_{index}")
        ports.append(f"input wire macro_enable_{index}")
        connections.append(f".macro_clock_{index}({macro['clock']})")
        connections.append(f".macro_enable_{index}({macro['enable']})")
        counters = ("edges", "reset_edges", "function_edges", "accesses", "reset_accesses")
        declarations.append("  longint " + ", ".join(f"macro_{counter}_{index}" for counter in counters) + ";")
        clears += [f"    macro_{counter}_{index} = 0;" for counter in counters]
        body.append("")
        body.append(f"  always @(posedge macro_clock_{index}) begin")
        body.append(f"    macro_edges_{index} <= macro_edges_{index} + 1;")
        body.append(f"    if (!reset_done) macro_reset_edges_{index} <= macro_reset_edges_{index} + 1;")
        body.append(f"    else if (!scan_en) macro_function_edges_{index} <= macro_function_edges_{index} + 1;")
        if macro["basis"] == "request":
            body.append("  end")
            body.append(f"  always @(posedge clk) begin")
        body.append(f"    if (!scan_en && macro_enable_{index}) begin")
        body.append(f"      if (reset_done) macro_accesses_{index} <= macro_accesses_{index} + 1;")
        body.append(f"      else macro_reset_accesses_{index} <= macro_reset_accesses_{index} + 1;")
        body.append("    end")
        body.append("  end")
        report.append(f'    $display("GATE_ACTIVITY macro {index} ' + " ".join(["%0d"] * len(counters)) + '", ' +
                      ", ".join(f"macro_{counter}_{index}" for counter in counters) + ");")
    for index, group in enumerate(groups.values()):
        width = len(group["q"])
        ports.append(f"input wire [{width - 1}:0] group_value_{index}")
        ports.append(f"input wire group_load_{index}")
        connections.append(f".group_value_{index}({{{', '.join(reversed(group['q']))}}})")
        if group["always"] or not group["conditions"]:
            connections.append(f".group_load_{index}(1'b1)")
        else:
            connections.append(f".group_load_{index}({' | '.join(f'({term})' for term in group['conditions'])})")
        declarations.append(f"  longint group_loads_{index}, group_changes_{index};")
        declarations.append(f"  logic [{width - 1}:0] group_last_{index};")
        clears.append(f"    group_loads_{index} = 0;")
        clears.append(f"    group_changes_{index} = 0;")
        clears.append(f"    group_last_{index} = '0;")
        clock = group["source"]
        body.append("")
        body.append(f"  always @(posedge {clock}) begin")
        body.append(f"    if (group_load_{index}) group_loads_{index} <= group_loads_{index} + 1;")
        body.append(f"    if (group_value_{index} != group_last_{index}) group_changes_{index} <= group_changes_{index} + 1;")
        body.append(f"    group_last_{index} <= group_value_{index};")
        body.append("  end")
        report.append(f'    $display("GATE_ACTIVITY group {index} %0d %0d", group_loads_{index}, '
                      f'group_changes_{index});')
    report.append('    $display("GATE_ACTIVITY end");')
    lines = ["// Gate activity counters", "// Written by scripts/gate_activity.py from the flat design", "",
             "module gate_activity_monitor (", "  " + ",\n  ".join(ports), ");", ""]
    lines += declarations + ["", "  // Clear the counters", "  initial begin"] + clears + ["  end", ""]
    lines += ["  // Count at every edge"] + body + ["", "  // Print the counts", "  final begin"] + report + ["  end",
              "", "endmodule", "", f"bind {arguments.top} gate_activity_monitor u_gate_activity (",
              "  " + ",\n  ".join(connections), ");"]
    with open(arguments.monitor, "w") as file:
        file.write("\n".join(lines) + "\n")

    # Keep the map for the report
    table = {"gates": [{"name": name, "source": gate["source"], "bits": gate["bits"], "macros": gate["macros"],
                        "gates": gate["gates"]} for name, gate in gates.items()],
             "macros": [{"name": name, "source": macro["source"], "basis": macro["basis"]}
                        for name, macro in macros.items()],
             "groups": [{"name": name, "source": group["source"], "bits": len(group["q"]),
                         "condition": bool(group["conditions"]) and not group["always"]}
                        for name, group in groups.items()]}
    with open(arguments.map, "w") as file:
        json.dump(table, file, indent=1)
    log(f"wrote {arguments.monitor} and {arguments.map}")


def share(count, total):
    return f"{100.0 * count / total:5.1f}%" if total else "  n/a"


def write_report(arguments):
    table = json.load(open(arguments.map))
    counts = {"gate": {}, "macro": {}, "group": {}}
    cycles = None
    reset = None
    finished = False
    for line in open(arguments.log):
        if not line.startswith("GATE_ACTIVITY"):
            continue
        fields = line.split()
        if fields[1] == "cycles":
            cycles = [int(field) for field in fields[2:5]]
        elif fields[1] == "reset":
            reset = (int(fields[2]), float(fields[3]))
        elif fields[1] == "end":
            finished = True
        elif fields[1] in counts:
            counts[fields[1]][int(fields[2])] = [int(field) for field in fields[3:]]
        else:
            fail(f"unparsed line in {arguments.log}: {line.strip()}")
    if not finished or cycles is None or reset is None:
        fail(f"the run printed no complete count in {arguments.log}")
    for kind, plural in (("gate", "gates"), ("macro", "macros"), ("group", "groups")):
        if sorted(counts[kind]) != list(range(len(table[plural]))):
            fail(f"the run printed {len(counts[kind])} of {len(table[plural])} {kind} counts")
    if cycles[0] == 0:
        fail("the run counted no core clock cycle")
    if reset[0] == 0:
        fail("rst_n never rose in the run, so the macro check has no window")
    totals = {"clk": cycles[0], "pclk": cycles[1]}

    out = []
    out.append(f"Written by scripts/gate_activity.py ({arguments.title}; macro clocks judged from the first rise of "
               f"rst_n at {reset[1]:.3f} ns)")
    out.append(f"Workload run: {cycles[0]} clk cycles, {cycles[1]} pclk cycles, scan_en high in {cycles[2]} clk "
               f"cycles")

    # Clock gates
    out.append("")
    out.append(f"Clock gates ({len(table['gates'])}), open share of their clock's cycles")
    out.append(f"{'gate':60s} {'clock':>5s} {'bits':>6s} {'macros':>6s} {'open':>8s} {'share':>7s}")
    for index, gate in enumerate(table["gates"]):
        opened = counts["gate"][index][0]
        total = totals.get(gate["source"], totals["clk"])
        out.append(f"{gate['name']:60s} {gate['source'][:5]:>5s} {gate['bits']:6d} {gate['macros']:6d} "
                   f"{opened:8d} {share(opened, total):>7s}")

    # Macros
    out.append("")
    out.append(f"Macro clock pins ({len(table['macros'])}), rising edges against accesses (cycles with the "
               f"wrapper's request gate enabled, else with the chip enable high at the edge)")
    out.append(f"Edges are counted over the whole run, in reset before the first rise of rst_n at {reset[1]:.3f} ns, "
               f"and in function after it outside scan shift, where they are judged; rst_n rose "
               f"{'once' if reset[0] == 1 else f'{reset[0]} times'} in the run")
    out.append(f"{'macro':52s} {'clock source':44s} {'edges':>7s} {'reset':>7s} {'reset access':>12s} "
               f"{'function':>8s} {'access':>7s} {'extra':>7s} check basis")
    failed = []
    reset_edges = 0
    for index, macro in enumerate(table["macros"]):
        if len(counts["macro"][index]) != 5:
            fail(f"the run printed {len(counts['macro'][index])} of 5 counts for macro {index}")
        edges, in_reset, function_edges, accesses, reset_accesses = counts["macro"][index]
        reset_edges += in_reset
        extra = function_edges - accesses
        verdict = "PASS" if extra <= 0 else "FAIL"
        if extra > 0:
            failed.append(macro["name"])
        out.append(f"{macro['name']:52s} {macro['source']:44s} {edges:7d} {in_reset:7d} {reset_accesses:12d} "
                   f"{function_edges:8d} {accesses:7d} {extra:7d} {verdict:5s} {macro['basis']}")
    window = (f"Reset window: {reset_edges} macro clock edges before the first rise of rst_n at {reset[1]:.3f} ns, "
              f"not judged")

    # Ungated registers
    for clock in ROOT_CLOCKS:
        groups = sorted(((index, group) for index, group in enumerate(table["groups"]) if group["source"] == clock),
                        key=lambda item: item[1]["name"])
        bits = sum(group["bits"] for _, group in groups)
        enabled = sum(group["bits"] for _, group in groups if group["condition"])
        out.append("")
        out.append(f"Registers on {clock} behind no gate: {len(groups)} groups, {bits} bits, {enabled} bits with a "
                   f"load condition")
        out.append(f"{'register':60s} {'bits':>5s} {'condition':>9s} {'loads':>7s} {'changes':>7s}")
        for index, group in groups:
            loads, changes = counts["group"][index]
            condition = "yes" if group["condition"] else "no"
            load_share = share(loads, totals[clock]) if group["condition"] else "every"
            out.append(f"{group['name']:60s} {group['bits']:5d} {condition:>9s} {load_share:>7s} "
                       f"{share(changes, totals[clock]):>7s}")

    out.append("")
    out.append(window)
    if failed:
        out.append(f"Macro check: FAIL, {len(failed)} of {len(table['macros'])} macro clock pins see more rising "
                   f"edges than accesses outside scan shift after the first rise of rst_n")
    else:
        out.append(f"Macro check: PASS, no macro clock pin sees more rising edges than accesses outside scan shift "
                   f"after the first rise of rst_n")
    with open(arguments.out, "w") as file:
        file.write("\n".join(out) + "\n")
    for line in out[:2] + out[-2:]:
        log(line)
    log(f"wrote {arguments.out}")
    sys.exit(1 if failed else 0)


CLOCK_BUFFERS = ("BUF", "INV", "CKINV", "HB")


# Read the toggle count and time high of every net of one instance of a SAIF file
def read_saif(path, scope):
    nets = {}
    duration = None
    entry = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\).*\(TC (\d+)\)\)\s*$")
    depth = []
    reading = False
    for line in open(path):
        if duration is None and "(DURATION" in line:
            duration = int(re.search(r"\(DURATION (\d+)\)", line).group(1))
        match = re.match(r"^\s*\(INSTANCE (\S+)", line)
        if match:
            indent = len(line) - len(line.lstrip())
            depth = [item for item in depth if item[0] < indent] + [(indent, match.group(1))]
            reading = [name for _, name in depth] == scope
            continue
        if reading:
            match = entry.match(line)
            if match:
                nets[match.group(1)] = (int(match.group(3)), int(match.group(4)))
    if duration is None or not nets:
        fail(f"{path} holds no nets of {'/'.join(scope)}")
    return duration, nets


def netlist_report(arguments):
    design = json.load(open(arguments.json))
    module = design["modules"][arguments.top]
    cells = module["cells"]
    duration, saif = read_saif(arguments.saif, arguments.scope.split("/"))
    period = round(arguments.period_ns * 1000)
    log(f"read {len(saif)} nets of {arguments.scope} over {duration} ps")
    reset_end, reset_saif = read_saif(arguments.reset_saif, arguments.scope.split("/"))
    log(f"read {len(reset_saif)} nets of {arguments.scope} up to the first rise of rst_n at {reset_end} ps")

    # Name the SAIF entry of every bit
    keys = {}
    for name, net in module["netnames"].items():
        width = len(net["bits"])
        offset = net.get("offset", 0)
        for position, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                index = offset + (width - 1 - position if net.get("upto") else position)
                key = name if width == 1 else f"{name}\\[{index}\\]"
                if key in saif:
                    keys.setdefault(bit, key)

    def activity(bit, what, source=saif):
        if bit not in keys or keys[bit] not in source:
            fail(f"the activity file {'' if source is saif else 'of the reset window '}has no net for {what}")
        return source[keys[bit]]

    def rising(bit, what, source=saif):
        return (activity(bit, what, source)[1] + 1) // 2

    # Trace clocks through the tree's buffers
    found = drivers(module)

    def source(bit, what):
        while True:
            if bit not in found:
                fail(f"the clock of {what} has no driver")
            kind, name, pin = found[bit]
            if kind == "port":
                if name not in ROOT_CLOCKS:
                    fail(f"the clock of {what} comes from port {name}, which is no clock")
                return name
            if cells[name]["type"].startswith(GATE_PREFIX) and pin == "GCLK":
                return name
            if not cells[name]["type"].startswith(CLOCK_BUFFERS):
                fail(f"the clock of {what} passes {cells[name]['type']} {name}")
            bit = cells[name]["connections"]["A"][0]

    ports = {name: port["bits"][0] for name, port in module["ports"].items()}
    cycles = {clock: rising(ports[clock], f"port {clock}") for clock in ROOT_CLOCKS}
    shift_time = activity(ports["scan_en"], "port scan_en")[0]
    if shift_time:
        fail(f"scan_en is high for {shift_time} ps of the run, and the netlist's activity cannot part shift from "
             f"function")

    # Check that the reset window is the start of the same run
    # The reset window's activity comes from a second run of the same bench, stopped at the first rise of rst_n,
    # so rst_n must rise there from low and the whole run's rst_n must stay low up to that time.
    rise_high, rise_toggles = activity(ports["rst_n"], "port rst_n", reset_saif)
    if (rise_high, rise_toggles) != (0, 1):
        fail(f"the reset window's rst_n is high for {rise_high} ps with {rise_toggles} toggles, where it must rise "
             f"once at the window's end")
    run_high, run_toggles = activity(ports["rst_n"], "port rst_n")
    reset_rises = (run_toggles + 1) // 2
    if reset_rises == 0:
        fail("rst_n never rises in the workload run, so the macro check has no window")
    if duration - run_high < reset_end or (run_toggles == 1 and duration - run_high != reset_end):
        fail(f"rst_n is low for {duration - run_high} ps of the whole run, which does not fit a first rise at "
             f"{reset_end} ps in the reset window, so the two runs differ")
    names = {}
    for name, net in module["netnames"].items():
        if not re.match(r"(_|net\d|scan_link|clknet|split|place|rebuffer|hold|sram_clock)", name):
            for position, bit in enumerate(net["bits"]):
                names.setdefault(bit, name)
    loads = {}
    for name, cell in cells.items():
        for pin, direction in cell.get("port_directions", {}).items():
            if direction == "input":
                for bit in cell["connections"][pin]:
                    loads.setdefault(bit, []).append(name)

    # Take the setup slack of every flop where a table of it is given
    slack = {}
    if arguments.slack:
        for line in open(arguments.slack):
            fields = line.rstrip("\n").split("\t")
            if fields[0] in ("register", "clock_gate") and fields[5] != "untimed":
                slack[fields[1]] = (float(fields[5]), fields[6])
        log(f"read the setup slack of {len(slack)} flops and gates from {arguments.slack}")

    gates = OrderedDict()
    for name in sorted(cells):
        if cells[name]["type"].startswith(GATE_PREFIX):
            gclk = cells[name]["connections"]["GCLK"][0]
            gates[name] = {"source": source(cells[name]["connections"]["CLK"][0], name),
                           "open": rising(gclk, f"gate {name}"), "bits": 0, "macros": 0}
    macros = OrderedDict()
    groups = OrderedDict()
    latches = 0
    for name in sorted(cells):
        cell = cells[name]
        if cell["type"] == MACRO_TYPE:
            clock = cell["connections"]["clk"][0]
            origin = source(clock, name)
            request = request_gate(cells, name)
            if request:
                enable, what = cells[request]["connections"]["ENA"][0], f"the enable of {request}"
            else:
                enable, what = cell["connections"]["ce_in"][0], f"the chip enable of {name}"
            high = activity(enable, what)[0]
            reset_high = activity(enable, what, reset_saif)[0]
            edges = rising(clock, f"the clock pin of {name}")
            reset_edges = rising(clock, f"the clock pin of {name}", reset_saif)
            if reset_edges > edges or reset_high > high:
                fail(f"{name} sees more activity in the reset window than in the whole run, so the two runs differ")
            macros[name] = {"source": origin, "edges": edges, "reset_edges": reset_edges,
                            "reset_accesses": round(reset_high / period), "function_edges": edges - reset_edges,
                            "accesses": round((high - reset_high) / period),
                            "basis": "request" if request else "chip enable"}
            if origin in gates:
                gates[origin]["macros"] += 1
        elif cell["type"].startswith("DLL"):
            latches += 1
        elif cell["type"].startswith(("SDF", "DFF")):
            origin = source(cell["connections"]["CLK"][0], name)
            if origin in gates:
                gates[origin]["bits"] += 1
                continue
            output = cell["connections"]["QN"][0]
            match = re.fullmatch(r"(.+?)(?:\[\d+\])?\$_\w+_", name)
            net = match.group(1) if match else names.get(output)
            for load in loads.get(output, []):
                if net is None and cells[load]["type"].startswith(("INV", "BUF")):
                    net = names.get(cells[load]["connections"]["Y"][0])
            if name.startswith("spare_"):
                key = "spare flops"
            elif net is None:
                key = "flops not named in the netlist"
            else:
                key = group_name(net)
            group = groups.setdefault((origin, key), {"bits": 0, "busiest": 0, "toggles": 0, "slack": None})
            group["bits"] += 1
            if arguments.slack and not name.startswith("spare_"):
                if name not in slack:
                    fail(f"the slack table has no row for flop {name}")
                if group["slack"] is None or slack[name][0] < group["slack"][0]:
                    group["slack"] = slack[name]
            toggles = activity(output, f"the output of flop {name}")[1]
            group["busiest"] = max(group["busiest"], toggles)
            group["toggles"] += toggles
    log(f"traced {len(gates)} clock gates, {len(macros)} macros and "
        f"{sum(group['bits'] for group in groups.values())} flops behind no gate")

    out = [f"Written by scripts/gate_activity.py ({arguments.title}; macro clocks judged from the first rise of "
           f"rst_n at {reset_end} ps)",
           f"Workload run: {cycles['clk']} clk cycles, {cycles['pclk']} pclk cycles, scan_en low throughout; "
           f"accesses are the time high of the request gate's enable, else of the chip enable, over the "
           f"{period} ps period"]
    out.append("")
    out.append(f"Clock gates ({len(gates)}), open share of their clock's cycles")
    out.append(f"{'gate':60s} {'clock':>5s} {'flops':>6s} {'macros':>6s} {'open':>8s} {'share':>7s}")
    for name, gate in gates.items():
        total = cycles.get(gate["source"], cycles["clk"])
        out.append(f"{name:60s} {gate['source'][:5]:>5s} {gate['bits']:6d} {gate['macros']:6d} {gate['open']:8d} "
                   f"{share(gate['open'], total):>7s}")
    out.append("")
    out.append(f"Macro clock pins ({len(macros)}), rising edges against accesses (cycles with the wrapper's request "
               f"gate enabled, else with the chip enable high)")
    out.append(f"Edges are counted over the whole run, in reset up to the first rise of rst_n at {reset_end} ps (from "
               f"{arguments.reset_saif}), and in function after it, where they are judged; rst_n rose "
               f"{'once' if reset_rises == 1 else f'{reset_rises} times'} in the run")
    out.append(f"{'macro':52s} {'clock source':44s} {'edges':>7s} {'reset':>7s} {'reset access':>12s} "
               f"{'function':>8s} {'access':>7s} {'extra':>7s} check basis")
    failed = []
    for name, macro in macros.items():
        extra = macro["function_edges"] - macro["accesses"]
        if extra > 0:
            failed.append(name)
        out.append(f"{name:52s} {macro['source']:44s} {macro['edges']:7d} {macro['reset_edges']:7d} "
                   f"{macro['reset_accesses']:12d} {macro['function_edges']:8d} {macro['accesses']:7d} {extra:7d} "
                   f"{'PASS' if extra <= 0 else 'FAIL':5s} {macro['basis']}")
    for clock in ROOT_CLOCKS:
        rows = sorted((key, group) for (origin, key), group in groups.items() if origin == clock)
        out.append("")
        out.append(f"Flops on {clock} behind no gate: {sum(group['bits'] for _, group in rows)}, by the RTL name "
                   f"that the netlist keeps on the flop or its output; the RTL run gives the load conditions")
        heading = f"{'register':60s} {'flops':>5s} {'busiest bit':>11s} {'mean bit':>8s}"
        out.append(heading + (f" {'setup':>7s}  worst path from" if arguments.slack else ""))
        for key, group in rows:
            line = (f"{key:60s} {group['bits']:5d} {share(group['busiest'], cycles[clock]):>11s} "
                    f"{share(group['toggles'] / group['bits'], cycles[clock]):>8s}")
            if arguments.slack and group["slack"]:
                line += f" {group['slack'][0]:7.1f}  {group['slack'][1]}"
            out.append(line)
    if latches:
        out.append("")
        out.append(f"Scan lockup latches, not counted above: {latches}")
    out.append("")
    out.append(f"Reset window: {sum(macro['reset_edges'] for macro in macros.values())} macro clock edges before the "
               f"first rise of rst_n at {reset_end} ps, not judged")
    if failed:
        out.append(f"Macro check: FAIL, {len(failed)} of {len(macros)} macro clock pins see more rising edges than "
                   f"accesses outside scan shift after the first rise of rst_n")
    else:
        out.append("Macro check: PASS, no macro clock pin sees more rising edges than accesses outside scan shift "
                   "after the first rise of rst_n")
    with open(arguments.out, "w") as file:
        file.write("\n".join(out) + "\n")
    for line in out[:2] + out[-2:]:
        log(line)
    log(f"wrote {arguments.out}")
    sys.exit(1 if failed else 0)


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
monitor = commands.add_parser("monitor")
monitor.add_argument("--json", required=True)
monitor.add_argument("--rtl", nargs="+", required=True)
monitor.add_argument("--top", default="bosham_ppu")
monitor.add_argument("--monitor", required=True)
monitor.add_argument("--map", required=True)
report = commands.add_parser("report")
report.add_argument("--map", required=True)
report.add_argument("--log", required=True)
report.add_argument("--out", required=True)
report.add_argument("--title", required=True)
netlist = commands.add_parser("netlist")
netlist.add_argument("--json", required=True)
netlist.add_argument("--top", default="bosham_ppu")
netlist.add_argument("--saif", required=True)
netlist.add_argument("--reset-saif", required=True)
netlist.add_argument("--scope", default="bosham_ppu_tb/dut")
netlist.add_argument("--period-ns", type=float, default=0.943)
netlist.add_argument("--slack")
netlist.add_argument("--out", required=True)
netlist.add_argument("--title", required=True)
arguments = parser.parse_args()
if arguments.command == "monitor":
    build_monitor(arguments)
elif arguments.command == "report":
    write_report(arguments)
else:
    netlist_report(arguments)
