#!/usr/bin/env python3
"""Name check of the node's UPF against the final netlists.

Usage: scripts/check_upf.py UPF NODE_NETLIST PART_NETLIST
(scripts/check_upf.sh is the entry point and calls this file.)

Every command of the UPF must be one this script reads, with options it
knows; anything else (an unknown command or option, a Tcl variable, a
bracketed command, a missing argument) is an unparsed line and fails.

How each name of the UPF maps to the netlists
---------------------------------------------
Supplies (create_supply_port, create_supply_net, create_supply_set,
  add_port_state, create_pst, add_pst_state): created by the UPF itself.
  A gate-level Verilog netlist without supply pins cannot hold them, so each
  reference is checked against the UPF's own declarations only (a supply net
  or port, a supply set, a state, a power state table used before it is
  declared, or a state list of the wrong length, fails).
Power domain elements (create_power_domain -elements): instances of the node
  netlist, by exact name (u_part0 is a cell of type steq_part).
Isolation signal (set_isolation -isolation_signal): a net or port of the
  node netlist, by exact name or as bits of it (NAME or NAME[i]).
Isolation instance (first item of each -instance pair): exists when the node
  netlist has a cell or a net named NAME, or named under the hierarchical
  prefix NAME followed by '.', '/' or '['. Synthesis flattens the RTL's
  steq_clamp instances, so only names such as u_clamp_0_psum_data.d[3] may
  remain.
Isolated port (second item, INSTANCE/PORT): INSTANCE is a cell of the node
  netlist and has a pin PORT; INSTANCE's cell type is a module of the
  partition netlist, and that module has a port PORT whose direction agrees
  with -applies_to (outputs: output, inputs: input).
Pairing: every net on the pin INSTANCE/PORT in the node netlist is under the
  prefix of the instance paired with it (the clamp's d input), so that a
  clamp named for one port cannot stand for another.
Coverage: with -applies_to outputs, every output port of each element's
  module is paired with an isolation instance (inputs and both likewise).

Result: 'UPF CHECK PASS' with counts, or one 'FAIL' line for each fault and
'UPF CHECK FAILED' (exit status 1).
"""

import os
import re
import sys

# ---------------------------------------------------------------- UPF reader

# Options of each command: name -> number of words it takes (0 or 1).
# 'positional' is the number of words that are not options.
COMMANDS = {
    "upf_version": ({}, 1),
    "create_supply_port": ({"-direction": 1, "-domain": 1}, 1),
    "create_supply_net": ({"-domain": 1, "-reuse": 0, "-resolve": 1}, 1),
    "connect_supply_net": ({"-ports": 1, "-pins": 1}, 1),
    "create_supply_set": ({"-function": 1, "-reference_gnd": 1, "-update": 0}, 1),
    "create_power_domain": ({"-elements": 1, "-exclude_elements": 1, "-include_scope": 0,
                             "-supply": 1, "-available_supplies": 1, "-update": 0}, 1),
    "set_isolation": ({"-domain": 1, "-elements": 1, "-exclude_elements": 1, "-source": 1,
                       "-sink": 1, "-diff_supply_only": 1, "-applies_to": 1,
                       "-applies_to_boundary": 1, "-isolation_signal": 1, "-isolation_sense": 1,
                       "-isolation_supply": 1, "-no_isolation": 0, "-force_isolation": 0,
                       "-location": 1, "-clamp_value": 1, "-name_prefix": 1, "-name_suffix": 1,
                       "-instance": 1, "-update": 0}, 1),
    "add_port_state": ({"-state": 1}, 1),
    "create_pst": ({"-supplies": 1}, 1),
    "add_pst_state": ({"-pst": 1, "-state": 1}, 1),
}
REPEATABLE = {("create_supply_set", "-function"), ("create_power_domain", "-supply"),
              ("add_port_state", "-state")}


class Unparsed(Exception):
    pass


def tcl_words(text, line):
    """Words of one Tcl command; braces group, no substitution is allowed."""
    words = []
    i = 0
    n = len(text)
    while i < n:
        if text[i].isspace():
            i += 1
            continue
        if text[i] == "{":
            depth = 0
            j = i
            while j < n:
                if text[j] == "{":
                    depth += 1
                elif text[j] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                j += 1
            if depth:
                raise Unparsed(f"line {line}: unbalanced braces")
            if j + 1 < n and not text[j + 1].isspace():
                raise Unparsed(f"line {line}: text after a closing brace")
            words.append(("brace", text[i + 1:j]))
            i = j + 1
            continue
        j = i
        while j < n and not text[j].isspace():
            j += 1
        word = text[i:j]
        if any(c in word for c in '$[]";{}\\'):
            raise Unparsed(f"line {line}: '{word}' needs Tcl substitution or quoting")
        words.append(("bare", word))
        i = j
    return words


def list_items(word, line):
    """Items of a Tcl list (one level)."""
    kind, text = word
    if kind == "bare":
        return [text]
    return [t for _, t in tcl_words(text, line)]


def read_upf(path):
    """Commands of the UPF as (line, name, options, positional words)."""
    raw = open(path).read()
    # Backslash-newline is one space everywhere in Tcl, inside braces too.
    lines = raw.split("\n")
    commands = []
    buffer = ""
    start = 0
    depth = 0
    for number, text in enumerate(lines, 1):
        if not buffer:
            stripped = text.strip()
            if not stripped or stripped.startswith("#"):
                continue
            start = number
        continued = text.endswith("\\") and not text.endswith("\\\\")
        piece = text[:-1] if continued else text
        buffer += piece + " "
        depth += piece.count("{") - piece.count("}")
        if continued or depth > 0:
            continue
        commands.append((start, buffer.strip()))
        buffer = ""
        depth = 0
    if buffer:
        commands.append((start, buffer.strip()))

    parsed = []
    faults = []
    for line, text in commands:
        try:
            if ";" in text:
                raise Unparsed(f"line {line}: more than one command on a line")
            words = tcl_words(text, line)
            name = words[0][1]
            if words[0][0] != "bare" or name not in COMMANDS:
                raise Unparsed(f"line {line}: unknown command '{name}'")
            spec, positional_count = COMMANDS[name]
            options = {}
            positional = []
            i = 1
            while i < len(words):
                kind, word = words[i]
                if kind == "bare" and word.startswith("-") and not re.match(r"^-?[0-9.]+$", word):
                    if word not in spec:
                        raise Unparsed(f"line {line}: {name} has no option {word}")
                    if spec[word] == 0:
                        value = None
                        i += 1
                    else:
                        if i + 1 >= len(words):
                            raise Unparsed(f"line {line}: {name} {word} needs a value")
                        value = words[i + 1]
                        i += 2
                    if word in options and (name, word) not in REPEATABLE:
                        raise Unparsed(f"line {line}: {name} {word} given twice")
                    options.setdefault(word, []).append(value)
                else:
                    positional.append(words[i])
                    i += 1
            if len(positional) != positional_count:
                raise Unparsed(f"line {line}: {name} takes {positional_count} name, "
                               f"found {len(positional)}")
            parsed.append((line, name, options, positional))
        except Unparsed as error:
            faults.append(f"FAIL unparsed UPF {error}")
    return parsed, faults


# ----------------------------------------------------------- netlist reader

TOKEN = re.compile(r"""
    (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<ident>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<string>"[^"]*")
  | (?P<symbol>[()\[\]{},;:.#=+\-*/?~&|^!<>@])
""", re.S | re.X)


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "comment":
            continue
        value = match.group()
        if kind == "escaped":
            yield ("id", value[1:])
        elif kind == "ident":
            yield ("id", value)
        else:
            yield (kind, value)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name -> direction
        self.nets = set()      # declared and referenced net names
        self.cells = {}        # instance name -> (type, {pin: [net names]})


def read_netlist(path):
    """Modules of a structural Verilog netlist."""
    toks = list(tokens(open(path).read()))
    modules = {}
    i = 0
    n = len(toks)

    def statement(j):
        """Tokens up to the next ';' at parenthesis depth 0."""
        k = j
        depth = 0
        while k < n:
            value = toks[k][1]
            if value in "({[" and toks[k][0] == "symbol":
                depth += 1
            elif value in ")}]" and toks[k][0] == "symbol":
                depth -= 1
            elif value == ";" and depth == 0:
                return toks[j:k], k + 1
            k += 1
        return toks[j:], n

    def nets_of(expr):
        """Net names in a connection or assignment expression."""
        names = []
        for kind, value in expr:
            if kind == "id":
                names.append(value)
        return names

    module = None
    while i < n:
        kind, value = toks[i]
        if module is None:
            if kind == "id" and value in ("module", "macromodule"):
                body, i = statement(i)
                module = Module(body[1][1])
                modules[module.name] = module
            else:
                i += 1
            continue
        if kind == "id" and value == "endmodule":
            module = None
            i += 1
            continue
        body, i = statement(i)
        if not body:
            continue
        head = body[0][1]
        if head in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
            depth = 0
            for k, (kind2, value2) in enumerate(body[1:], 1):
                if value2 == "[":
                    depth += 1
                elif value2 == "]":
                    depth -= 1
                elif kind2 == "id" and depth == 0 and value2 not in ("wire", "reg", "signed"):
                    module.nets.add(value2)
                    if head in ("input", "output", "inout"):
                        module.ports[value2] = head
        elif head == "assign":
            module.nets.update(nets_of(body[1:]))
        elif body[0][0] == "id":
            # Instance: TYPE [#(...)] NAME ( .PIN(expr), ... )
            k = 1
            if k < len(body) and body[k][1] == "#":
                depth = 0
                k += 1
                while k < len(body):
                    if body[k][1] == "(":
                        depth += 1
                    elif body[k][1] == ")":
                        depth -= 1
                        if depth == 0:
                            k += 1
                            break
                    k += 1
            if k >= len(body) or body[k][0] != "id":
                continue
            name = body[k][1]
            pins = {}
            k += 2  # name and its '('
            while k < len(body):
                if body[k][1] == "." and k + 2 < len(body) and body[k + 1][0] == "id":
                    pin = body[k + 1][1]
                    depth = 0
                    m = k + 2
                    start = m
                    while m < len(body):
                        if body[m][1] in "({[" and body[m][0] == "symbol":
                            depth += 1
                        elif body[m][1] in ")}]" and body[m][0] == "symbol":
                            depth -= 1
                            if depth == 0:
                                break
                        m += 1
                    connected = nets_of(body[start + 1:m])
                    pins[pin] = connected
                    module.nets.update(connected)
                    k = m + 1
                else:
                    k += 1
            module.cells[name] = (head, pins)
    return modules


def top_module(modules):
    """The module that no other module of the file instantiates."""
    used = {cell_type for m in modules.values() for cell_type, _ in m.cells.values()}
    tops = [name for name in modules if name not in used]
    return modules[tops[0]] if len(tops) == 1 else None


def under(name, prefix):
    return name == prefix or name.startswith(prefix + ".") or name.startswith(prefix + "/") \
        or name.startswith(prefix + "[")


def base_name(net):
    """A bit of an escaped, bit-blasted name, without its index."""
    return re.sub(r"\[\d+\]$", "", net)


# ------------------------------------------------------------------- checks

def main(argv):
    if len(argv) != 4:
        print("usage: check_upf.py UPF NODE_NETLIST PART_NETLIST")
        print("UPF CHECK FAILED: wrong arguments")
        return 2
    upf_path, node_path, part_path = argv[1:]
    faults = []
    for label, path in (("UPF", upf_path), ("node netlist", node_path),
                        ("partition netlist", part_path)):
        if not os.path.isfile(path) or not os.access(path, os.R_OK):
            faults.append(f"FAIL {label} {path}: no such readable file")
    if faults:
        for fault in faults:
            print(fault)
        print(f"UPF CHECK FAILED: {len(faults)} faults")
        return 1

    commands, faults = read_upf(upf_path)
    node_modules = read_netlist(node_path)
    part_modules = read_netlist(part_path)
    node = top_module(node_modules)
    if node is None:
        faults.append(f"FAIL node netlist {node_path}: no single top module")
        node = Module("?")
    if not part_modules:
        faults.append(f"FAIL partition netlist {part_path}: no module")

    # Prefix index of the node's cell and net names, for the flattened clamps
    node_names = sorted(set(node.cells) | node.nets)

    def names_under(prefix):
        import bisect
        found = []
        k = bisect.bisect_left(node_names, prefix)
        while k < len(node_names) and node_names[k].startswith(prefix):
            if under(node_names[k], prefix):
                found.append(node_names[k])
            k += 1
        return found

    supply_ports, supply_nets, supply_sets = set(), set(), set()
    domains = {}
    port_states = {}
    psts = {}
    counts = dict(commands=len(commands), supplies=0, elements=0, signals=0,
                  clamps=0, pins=0, module_ports=0, states=0, pairs=0)
    module_ports_seen = set()

    def need(kind, name, declared, line):
        if name not in declared:
            faults.append(f"FAIL line {line}: {kind} {name} is not declared in the UPF")

    for line, name, options, positional in commands:
        target = positional[0][1] if positional else None
        if name == "create_supply_port":
            supply_ports.add(target)
        elif name == "create_supply_net":
            supply_nets.add(target)
        elif name == "connect_supply_net":
            need("supply net", target, supply_nets, line)
            for word in options.get("-ports", []):
                for port in list_items(word, line):
                    need("supply port", port, supply_ports, line)
            if "-pins" in options:
                faults.append(f"FAIL line {line}: -pins names supply pins, which a netlist "
                              "without supplies cannot show")
        elif name == "create_supply_set":
            supply_sets.add(target)
            for word in options.get("-function", []):
                items = list_items(word, line)
                if len(items) != 2 or items[0] not in ("power", "ground", "nwell", "pwell",
                                                        "deepnwell", "deeppwell"):
                    faults.append(f"FAIL unparsed UPF line {line}: -function {items}")
                else:
                    need("supply net", items[1], supply_nets, line)
        elif name == "create_power_domain":
            elements = []
            for word in options.get("-elements", []):
                elements += list_items(word, line)
            for word in options.get("-supply", []):
                items = list_items(word, line)
                if len(items) != 2:
                    faults.append(f"FAIL unparsed UPF line {line}: -supply {items}")
                else:
                    need("supply set", items[1], supply_sets, line)
            for element in elements:
                counts["elements"] += 1
                if element not in node.cells:
                    faults.append(f"FAIL line {line}: domain {target} element {element} "
                                  f"is no instance of {node.name} in {node_path}")
            domains[target] = elements
        elif name == "set_isolation":
            domain = list_items(options["-domain"][0], line)[0] if "-domain" in options else None
            if domain not in domains:
                faults.append(f"FAIL line {line}: isolation {target} on undeclared domain {domain}")
            applies = list_items(options["-applies_to"][0], line)[0] \
                if "-applies_to" in options else "outputs"
            directions = {"outputs": {"output"}, "inputs": {"input"},
                          "both": {"input", "output"}}.get(applies)
            if directions is None:
                faults.append(f"FAIL unparsed UPF line {line}: -applies_to {applies}")
                directions = set()
            for word in options.get("-isolation_supply", []):
                for item in list_items(word, line):
                    need("supply set", item, supply_sets, line)
            for word in options.get("-isolation_signal", []):
                for signal in list_items(word, line):
                    counts["signals"] += 1
                    bits = [n for n in names_under(signal) if base_name(n) == signal]
                    if signal not in node.nets and signal not in node.ports and not bits:
                        faults.append(f"FAIL line {line}: isolation signal {signal} is no net "
                                      f"of {node.name} in {node_path}")
            for word in options.get("-elements", []):
                for element in list_items(word, line):
                    if element not in node.cells and "/" not in element:
                        faults.append(f"FAIL line {line}: isolation element {element} not found")
            covered = set()
            for word in options.get("-instance", []):
                for pair_text in list_items(word, line):
                    pair = [t for _, t in tcl_words(pair_text, line)]
                    if len(pair) != 2 or "/" not in pair[1]:
                        faults.append(f"FAIL unparsed UPF line {line}: -instance item {pair}")
                        continue
                    clamp, port_path = pair
                    counts["clamps"] += 1
                    clamp_names = names_under(clamp)
                    if not clamp_names:
                        faults.append(f"FAIL line {line}: isolation instance {clamp}: no cell or "
                                      f"net {clamp} or under {clamp}. in {node_path}")
                    instance, port = port_path.rsplit("/", 1)
                    covered.add((instance, port))
                    counts["pins"] += 1
                    if instance not in node.cells:
                        faults.append(f"FAIL line {line}: {port_path}: no instance {instance} "
                                      f"in {node_path}")
                        continue
                    if domain in domains and instance not in domains[domain]:
                        faults.append(f"FAIL line {line}: {port_path}: {instance} is not in "
                                      f"domain {domain}")
                    cell_type, pins = node.cells[instance]
                    if port not in pins:
                        faults.append(f"FAIL line {line}: {port_path}: {instance} has no pin "
                                      f"{port} in {node_path}")
                    module = part_modules.get(cell_type)
                    if module is None:
                        faults.append(f"FAIL line {line}: {port_path}: module {cell_type} of "
                                      f"{instance} is not in {part_path}")
                    elif port not in module.ports:
                        faults.append(f"FAIL line {line}: {port_path}: module {cell_type} has "
                                      f"no port {port} in {part_path}")
                    else:
                        module_ports_seen.add((cell_type, port))
                        if module.ports[port] not in directions:
                            faults.append(f"FAIL line {line}: {port_path} is an "
                                          f"{module.ports[port]}, the strategy applies to "
                                          f"{applies}")
                    if port in pins and clamp_names:
                        strays = [net for net in pins[port] if not under(net, clamp)]
                        if strays or not pins[port]:
                            faults.append(f"FAIL line {line}: {port_path} is on nets "
                                          f"{' '.join(strays[:3]) or 'none'}, not under {clamp}")
                        else:
                            counts["pairs"] += 1
            # Coverage of the domain's ports by the named instances
            if "-instance" in options and domain in domains:
                for instance in domains[domain]:
                    if instance not in node.cells:
                        continue
                    module = part_modules.get(node.cells[instance][0])
                    if module is None:
                        continue
                    for port, direction in sorted(module.ports.items()):
                        if direction in directions and (instance, port) not in covered:
                            faults.append(f"FAIL line {line}: {instance}/{port} ({direction}) "
                                          f"has no isolation instance")
        elif name == "add_port_state":
            need("supply port", target, supply_ports, line)
            states = []
            for word in options.get("-state", []):
                items = list_items(word, line)
                if len(items) not in (2, 4):
                    faults.append(f"FAIL unparsed UPF line {line}: -state {items}")
                    continue
                states.append(items[0])
            port_states.setdefault(target, set()).update(states)
        elif name == "create_pst":
            supplies = list_items(options["-supplies"][0], line) if "-supplies" in options else []
            for supply in supplies:
                if supply not in supply_ports and supply not in supply_nets:
                    faults.append(f"FAIL line {line}: supply {supply} is not declared in the UPF")
            psts[target] = supplies
        elif name == "add_pst_state":
            pst = list_items(options["-pst"][0], line)[0] if "-pst" in options else None
            if pst not in psts:
                faults.append(f"FAIL line {line}: power state table {pst} is not declared")
                continue
            states = list_items(options["-state"][0], line) if "-state" in options else []
            if len(states) != len(psts[pst]):
                faults.append(f"FAIL line {line}: {target} gives {len(states)} states for "
                              f"{len(psts[pst])} supplies")
                continue
            counts["states"] += 1
            for supply, state in zip(psts[pst], states):
                if state not in port_states.get(supply, set()):
                    faults.append(f"FAIL line {line}: {target}: {supply} has no state {state}")

    counts["supplies"] = len(supply_ports | supply_nets)
    counts["module_ports"] = len(module_ports_seen)
    for fault in faults:
        print(fault)
    if faults:
        print(f"UPF CHECK FAILED: {len(faults)} faults in {upf_path}")
        return 1
    print(f"UPF CHECK PASS: {counts['commands']} commands; {len(supply_ports)} supply ports, "
          f"{len(supply_nets)} supply nets, {len(supply_sets)} supply sets, "
          f"{len(domains)} domains (UPF only); {counts['elements']} domain instances, "
          f"{counts['signals']} isolation signal, {counts['clamps']} isolation instances, "
          f"{counts['pins']} partition pins ({counts['pairs']} on their clamp's nets), "
          f"{counts['module_ports']} ports of the partition module; "
          f"{counts['states']} supply states")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
