#!/usr/bin/env python3
"""Simulation copies of the platform's cell and memory models for Icarus."""

import argparse
import itertools
import re
import sys

DEFINITION = re.compile(r"^\s*(module|primitive)\s+(\w+)", re.M)
SPECIFY = re.compile(r"^\s*specify\b.*?^\s*endspecify\b[^\n]*\n", re.M | re.S)
DELAYED = re.compile(r"\bdelayed_(\w+)\b")
OR_WRITE = re.compile(r"mem\[addr_in\]\s*<=\s*\(wd_in\)\s*\|\s*\(mem\[addr_in\]\);")
WARNING = re.compile(r'in fakeram\w*", we_in, addr_in\)')
INPUT = re.compile(r"^\s*input\s+(\[[^\]]*\])?\s*(\w+)\s*;", re.M)
VARIANTS = ("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")
HEADER = re.compile(r"^\s*(?:module|primitive)\s+\w+\s*\(([^)]*)\)\s*;", re.S)
DIRECTION = re.compile(r"^\s*(input|output)\s+([^;]*);", re.M)
CALL = re.compile(r"^\s*(\w+)\s*\(([^;()]*)\)\s*;", re.M)
TABLE = re.compile(r"^\s*table\b(.*?)^\s*endtable\b", re.M | re.S)
SYMBOL = re.compile(r"\([01xX?bB]{2}\)|[01xX?bBrRfFpPnN*\-]")
INSTANCE = re.compile(r"^\s*(\\?\S+)\s+(\\\S+|\w+)\s*\(", re.M)
GATES = ("and", "or", "not", "buf", "nand", "nor", "xor", "xnor")
X = 2


def definitions(text):
    """Split a model file into its module and primitive definitions."""
    starts = [match.start() for match in DEFINITION.finditer(text)]
    for index, start in enumerate(starts):
        end = starts[index + 1] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        closing = max(body.rfind("endmodule"), body.rfind("endprimitive"))
        if closing >= 0:
            body = body[:body.index("\n", closing) + 1] if "\n" in body[closing:] else body + "\n"
        yield DEFINITION.match(body).group(2), body


def simplify(body):
    # The specify block drives the delayed_ copies of the pins through
    # $setuphold, so without it we drive them straight from the pins.
    body = SPECIFY.sub("", body)
    pins = sorted(set(DELAYED.findall(body)))
    if pins:
        assigns = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in pins)
        closing = body.rindex("endmodule")
        body = body[:closing] + assigns + body[closing:]
    # The platform's memory models OR new data into the word, and name only
    # the model when an unknown write enable wipes them.
    memory = OR_WRITE.search(body)
    body = WARNING.sub('in %m", we_in, addr_in)', body)
    body = OR_WRITE.sub("mem[addr_in] <= wd_in;", body)
    return hold_inputs(body) if memory else body


def hold_inputs(body):
    # Behind a clock gate the macro's edge comes one event after the edge of
    # the ungated flops, so with zero delays it would take the inputs that
    # those flops launch on the same edge. We hold every input 1 ps past the
    # edge, the hold that sign-off's timing checks at the macro's pins.
    start = body.rindex("\n", 0, body.index("always @(posedge clk)")) + 1
    held = [(width + " " if width else "", pin) for width, pin in INPUT.findall(body) if pin != "clk"]
    wires = "".join(f"   wire {width}#(0.001) {pin}_held = {pin};\n" for width, pin in held)
    names = re.compile(r"\b(%s)\b" % "|".join(pin for _, pin in held))
    pieces = body[start:].split('"')
    for index in range(0, len(pieces), 2):
        pieces[index] = names.sub(r"\1_held", pieces[index])
    return body[:start] + wires + "\n" + '"'.join(pieces)


# Three-valued logic, with Z read as X as a gate input does
def gate_value(kind, values):
    if kind in ("and", "nand"):
        value = 0 if 0 in values else (1 if all(v == 1 for v in values) else X)
    elif kind in ("or", "nor"):
        value = 1 if 1 in values else (0 if all(v == 0 for v in values) else X)
    elif kind in ("xor", "xnor"):
        value = X if X in values else sum(values) % 2
    else:
        value = values[0]
    if kind in ("nand", "nor", "xnor", "not") and value != X:
        value = 1 - value
    return value


def cover(table, width, wanted):
    """Rows of 0, 1, x, b and ? that match exactly the inputs giving wanted."""
    members = {inputs for inputs, value in table.items() if value == wanted}
    cubes = []

    def points(cube):
        choices = [{"0": (0,), "1": (1,), "x": (X,), "b": (0, 1), "?": (0, 1, X)}[s] for s in cube]
        return itertools.product(*choices)

    covered = set()
    for minterm in sorted(members):
        if minterm in covered:
            continue
        cube = ["01x"[v] for v in minterm]
        for position in range(width):
            for wider in ("?", "b"):
                if wider == "b" and cube[position] == "x":
                    continue
                trial = cube[:position] + [wider] + cube[position + 1:]
                if all(point in members for point in points(trial)):
                    cube = trial
                    break
        cubes.append(cube)
        covered.update(points(cube))
    return cubes


class Primitive:
    """A platform UDP, its table as rows of symbols."""

    def __init__(self, name, body):
        self.name = name
        self.pins = [pin.strip() for pin in HEADER.match(body).group(1).split(",")]
        self.sequential = bool(re.search(r"^\s*reg\s", body, re.M))
        self.rows = []
        for line in TABLE.search(body).group(1).split(";"):
            line = line.split("//")[0].strip()
            if not line:
                continue
            fields = [SYMBOL.findall(part.lower()) for part in line.split(":")]
            inputs = fields[0]
            self.rows.append((inputs, fields[1][0] if self.sequential else None, fields[-1][0]))


def render(gate, output, sources):
    kind, name = gate
    if kind == "tie":
        return f"\tassign {output} = 1'b{name};\n"
    if kind == "assign":
        # A buffer passes Z where the platform's buf gives X, and every
        # consumer (gate, UDP, memory model, bench) reads the two alike.
        return f"\tassign {output} = {sources[0]};\n"
    return f"\t{name if kind == 'udp' else kind} ({output}, {', '.join(sources)});\n"


# Symbol maps for a column or an output seen through an inverter
INVERT_LEVEL = {"0": "1", "1": "0", "x": "x", "?": "?", "b": "b", "-": "-"}
INVERT_EDGE = {"r": "f", "f": "r", "p": "n", "n": "p", "*": "*"}


def invert_symbol(symbol):
    if symbol in INVERT_LEVEL:
        return INVERT_LEVEL[symbol]
    if symbol in INVERT_EDGE:
        return INVERT_EDGE[symbol]
    return "(" + INVERT_LEVEL[symbol[1]] + INVERT_LEVEL[symbol[2]] + ")"


class Cell:
    """A platform cell model read as a netlist of gates and UDPs."""

    def __init__(self, name, body, primitives):
        self.name = name
        self.body = body
        header = HEADER.match(body)
        self.ports = [pin.strip() for pin in header.group(1).split(",") if pin.strip()] if header else []
        self.inputs, self.outputs = [], []
        for direction, names in DIRECTION.findall(body):
            group = self.inputs if direction == "input" else self.outputs
            group.extend(pin.strip() for pin in names.split(","))
        self.notifier = bool(re.search(r"^\s*reg\s+notifier\s*;", body, re.M))
        self.drivers = {}
        self.udps = []
        function = SPECIFY.sub("", body)
        for kind, arguments in CALL.findall(function):
            nets = [DELAYED.sub(r"\1", net.strip()) for net in arguments.split(",")]
            if kind in GATES:
                self.drivers[nets[0]] = ("gate", kind, nets[1:])
            elif kind in primitives:
                self.drivers[nets[0]] = ("udp", kind, nets[1:])
                self.udps.append(nets[0])
            else:
                raise ValueError(f"{name}: unknown call {kind}")

    def is_source(self, net):
        return net in self.inputs or net == "notifier" or net in ("1'b0", "1'b1") or \
            (net in self.drivers and self.drivers[net][0] == "udp")

    def cone(self, net):
        """Sources of a net's gate cone and its three-valued truth table."""
        sources = []

        def walk(node):
            if self.is_source(node):
                if node not in sources and node not in ("1'b0", "1'b1"):
                    sources.append(node)
                return
            for child in self.drivers[node][2]:
                walk(child)

        walk(net)

        def value(node, assignment):
            if node == "1'b0":
                return 0
            if node == "1'b1":
                return 1
            if node in assignment:
                return assignment[node]
            _, kind, children = self.drivers[node]
            return gate_value(kind, [value(child, assignment) for child in children])

        table = {}
        for point in itertools.product((0, 1, X), repeat=len(sources)):
            table[point] = value(net, dict(zip(sources, point)))
        return sources, table


class Library:
    """Fast models: one UDP per cell output or per flop, no timing gates."""

    def __init__(self, primitives):
        self.primitives = primitives
        self.tables = {}
        self.lines = []
        self.inline = {}

    def primitive_name(self, text, stem):
        if text not in self.tables:
            name = "cell_" + re.sub(r"\W", "_", stem.lower())
            while name in self.tables.values():
                name += "_"
            self.tables[text] = name
            self.lines.append(text.replace("@NAME@", name))
        return self.tables[text]

    def combinational(self, stem, output, sources, table):
        """Statement that drives output from sources as table says."""
        return render(self.gate(stem, sources, table), output, sources)

    def gate(self, stem, sources, table):
        """Kind of statement for a table, and the UDP's name where it takes one."""
        values = set(table.values())
        if not sources:
            return ("tie", str(table[()]))
        if len(sources) == 1 and table == {(0,): 0, (1,): 1, (X,): X}:
            return ("assign", None)
        if len(sources) == 1 and table == {(0,): 1, (1,): 0, (X,): X}:
            return ("not", None)
        # A built-in gate keeps its inputs in the functor itself, where a
        # UDP reaches them through two more objects.
        for kind in ("and", "or", "nand", "nor", "xor", "xnor"):
            if all(gate_value(kind, list(point)) == value for point, value in table.items()):
                return (kind, None)
        rows = []
        for wanted in (0, 1):
            if wanted in values:
                rows += [" ".join(cube) + f" : {wanted};" for cube in cover(table, len(sources), wanted)]
        text = "primitive @NAME@ (y, {});\n\toutput y;\n\tinput {};\n\ttable\n{}\tendtable\nendprimitive\n".format(
            ", ".join(f"i{n}" for n in range(len(sources))),
            ", ".join(f"i{n}" for n in range(len(sources))),
            "".join(f"\t\t{row}\n" for row in rows))
        return ("udp", self.primitive_name(text, stem))

    def sequential(self, cell, state, error_outputs, stem):
        """Statement for a state UDP, its xcr input dropped and its input cones folded in."""
        _, kind, nets = cell.drivers[state]
        primitive = self.primitives[kind]
        rows = [(list(inputs), current, following) for inputs, current, following in primitive.rows]
        columns = []
        statements = ""
        for position, net in enumerate(nets):
            if net in error_outputs:
                # The err UDP only tells an X clock that came from 0 from
                # one that came from 1. Without it such an edge gives X.
                rows = [(inputs, current, following) for inputs, current, following in rows
                        if inputs[position] == "?"]
                columns.append(None)
                continue
            columns.append(net)
        expanded = []
        for inputs, current, following in rows:
            expanded.append(([s for s, net in zip(inputs, columns) if net is not None], current, following))
        rows = expanded
        nets = [net for net in columns if net is not None]

        # Input cones
        pins = []
        groups = []
        for net in nets:
            sources, table = cell.cone(net)
            if cell.is_source(net):
                groups.append(("plain", [net], None))
            elif len(sources) == 1 and table == {(0,): 1, (1,): 0, (X,): X}:
                groups.append(("invert", sources, None))
            elif len(sources) == 1 and table == {(0,): 0, (1,): 1, (X,): X}:
                groups.append(("plain", sources, None))
            else:
                groups.append(("cone", sources, table))
        used = [pin for _, sources, _ in groups for pin in sources]
        for index, (mode, sources, table) in enumerate(groups):
            column = [inputs[index] for inputs, _, _ in rows]
            shared = any(used.count(pin) > 1 for pin in sources)
            edges = any(len(s) > 1 or s in "rfpn" for s in column)
            if mode == "cone" and (shared or edges or len(sources) > 4):
                wire = f"cone_{index}"
                statements += f"\twire {wire};\n" + self.combinational(f"{stem}_{wire}", wire, sources, table)
                groups[index] = ("plain", [wire], None)
        for index, (mode, sources, table) in enumerate(groups):
            if mode == "invert":
                rows = [(inputs[:index] + [invert_symbol(inputs[index])] + inputs[index + 1:], current, following)
                        for inputs, current, following in rows]
        # A cone's column becomes one column per cone input.
        offset = 0
        for index, (mode, sources, table) in enumerate(groups):
            at = index + offset
            if mode == "cone":
                covers = {wanted: cover(table, len(sources), wanted) for wanted in (0, 1)}
                covers["x"] = cover(table, len(sources), X)
                blank = ["?"] * len(sources)
                grown = []
                for inputs, current, following in rows:
                    symbol = inputs[at]
                    if symbol == "?":
                        choices = [blank]
                    elif symbol == "*":
                        choices = [blank[:k] + ["*"] + blank[k + 1:] for k in range(len(sources))]
                    elif symbol == "b":
                        choices = covers[0] + covers[1]
                    else:
                        choices = covers[{"0": 0, "1": 1, "x": "x"}[symbol]]
                    for choice in choices:
                        grown.append((inputs[:at] + list(choice) + inputs[at + 1:], current, following))
                rows = grown
                offset += len(sources) - 1
            pins.extend(sources)

        return statements, rows, pins, primitive

    def build(self, cell):
        stem = re.sub(r"_ASAP7_75t_\w+$", "", cell.name)
        text = "module {} ({});\n".format(cell.name, ", ".join(cell.ports))
        if cell.outputs:
            text += "\toutput {};\n".format(", ".join(cell.outputs))
        if cell.inputs:
            text += "\tinput {};\n".format(", ".join(cell.inputs))
        if cell.notifier:
            text += "\treg notifier;\n"

        errors = {net for net in cell.udps if cell.drivers[net][1].endswith("_err")}
        states = [net for net in cell.udps if net not in errors]
        if len(states) > 1:
            raise ValueError(f"{cell.name}: more than one state UDP")

        # State UDP and what its output drives
        renamed = {}
        if states:
            state = states[0]
            statements, rows, pins, primitive = self.sequential(cell, state, errors, stem)
            readers = [net for net, (_, _, children) in cell.drivers.items() if state in children]
            target = state
            inverted = False
            if len(readers) == 1 and readers[0] in cell.outputs:
                sources, table = cell.cone(readers[0])
                if sources == [state] and table == {(0,): 0, (1,): 1, (X,): X}:
                    target = readers[0]
                elif sources == [state] and table == {(0,): 1, (1,): 0, (X,): X}:
                    target = readers[0]
                    inverted = True
            if inverted:
                rows = [(inputs, invert_symbol(current), invert_symbol(following))
                        for inputs, current, following in rows]
            renamed[state] = target
            if target == state:
                text += f"\twire {state};\n"
            text += statements
            table = "".join("\t\t{} : {} : {};\n".format(" ".join(inputs), current, following)
                            for inputs, current, following in rows)
            primitive_text = ("primitive @NAME@ (q, {});\n\toutput q;\n\treg q;\n\tinput {};\n"
                              "\ttable\n{}\tendtable\nendprimitive\n").format(
                ", ".join(f"i{n}" for n in range(len(pins))),
                ", ".join(f"i{n}" for n in range(len(pins))), table)
            name = self.primitive_name(primitive_text, stem)
            text += f"\t{name} ({target}, {', '.join(pins)});\n"

        # Outputs
        gates = []
        for output in cell.outputs:
            if output in renamed.values():
                continue
            sources, table = cell.cone(output)
            gates.append((self.gate(f"{stem}_{output}", sources, table), output, sources))
            text += render(*gates[-1])
        if not states and not cell.notifier:
            self.inline[cell.name] = gates
        return text + "endmodule\n"


def check_bench(cells):
    """Bench that drives each fast cell and its plain model alike."""
    text = "`timescale 1ns/1ps\nmodule cell_check_tb;\n  integer failures = 0;\n  integer reported = 0;\n"
    text += "  integer pessimistic = 0;\n  integer finished = 0;\n"
    for index, cell in enumerate(cells):
        width = len(cell.inputs)
        outputs = len(cell.outputs)
        state = cell.notifier
        text += f"\n  // {cell.name}\n"
        text += f"  reg [{max(width, 1) - 1}:0] in_{index};\n"
        text += f"  wire [{outputs - 1}:0] fast_{index}, reference_{index};\n"
        for role in ("fast", "reference"):
            module = cell.name if role == "fast" else cell.name + "_reference"
            pins = [f".{pin}(in_{index}[{k}])" for k, pin in enumerate(cell.inputs)]
            pins += [f".{pin}({role}_{index}[{k}])" for k, pin in enumerate(cell.outputs)]
            text += f"  {module} {role}_cell_{index} ({', '.join(pins)});\n"
        clock = cell.inputs.index("CLK") if "CLK" in cell.inputs else -1
        steps = 3 ** width if not state and width <= 7 else 6000
        text += f"  initial begin : stimulus_{index}\n    integer step, pick, digit, code;\n"
        text += f"    in_{index} = 0;\n"
        text += f"    for (step = 0; step < {steps}; step = step + 1) begin\n"
        if not state and width <= 7:
            text += "      code = step;\n"
            text += f"      for (pick = 0; pick < {width}; pick = pick + 1) begin\n"
            text += f"        digit = code % 3;\n        code = code / 3;\n"
            text += f"        in_{index}[pick] = digit == 0 ? 1'b0 : digit == 1 ? 1'b1 : 1'bx;\n      end\n"
        elif not state:
            text += f"      for (pick = 0; pick < {width}; pick = pick + 1) begin\n"
            text += "        digit = $unsigned($random) % 4;\n"
            text += f"        in_{index}[pick] = digit == 0 ? 1'bx : digit[0];\n      end\n"
        else:
            # One change a step, as a UDP sees it, the clock known for the
            # first two thirds.
            text += f"      pick = $unsigned($random) % {width + 1};\n"
            text += "      digit = $unsigned($random) % 5;\n"
            text += f"      if (pick == {width}) begin\n"
            text += f"        fast_cell_{index}.notifier = fast_cell_{index}.notifier === 1'b1 ? 1'b0 : 1'b1;\n"
            text += f"        reference_cell_{index}.notifier = fast_cell_{index}.notifier;\n"
            text += f"      end else if (pick == {clock} && step < 4000)\n"
            text += f"        in_{index}[pick] = in_{index}[pick] === 1'b1 ? 1'b0 : 1'b1;\n"
            text += f"      else\n        in_{index}[pick] = digit == 0 ? 1'bx : digit[0];\n"
        text += "      #1;\n"
        exact = "1'b1" if not state or clock < 0 else "step < 4000"
        for bit in range(outputs):
            fast_bit, reference_bit = f"fast_{index}[{bit}]", f"reference_{index}[{bit}]"
            # With an unknown clock the fast flop may only be more pessimistic.
            text += f"      if ({fast_bit} !== {reference_bit} && ({exact} || {fast_bit} !== 1'bx)) begin\n"
            text += "        failures = failures + 1;\n"
            text += "        if (reported < 20) begin\n          reported = reported + 1;\n"
            text += (f"          $display(\"ERROR {cell.name} {cell.outputs[bit]} step %0d in %b: "
                     f"fast %b, plain %b\", step, in_{index}, {fast_bit}, {reference_bit});\n")
            text += "        end\n      end\n"
            text += f"      if ({fast_bit} !== {reference_bit} && {fast_bit} === 1'bx)\n"
            text += "        pessimistic = pessimistic + 1;\n"
        text += "    end\n    finished = finished + 1;\n  end\n"
    text += f"""
  initial begin
    wait (finished == {len(cells)});
    if (failures == 0)
      $display("CELL-CHECK PASS: {len(cells)} cells, %0d steps where only the fast model was unknown", pessimistic);
    else
      $display("CELL-CHECK FAIL: %0d differences", failures);
    $finish;
  end

endmodule
"""
    return text


def connections(text, position):
    """Pin connections of an instance from after its "(" to after its ";"."""
    pins = {}
    while True:
        while text[position] in " \t\r\n,":
            position += 1
        if text[position] == ")":
            end = text.index(";", position) + 1
            return pins, end
        if text[position] != ".":
            raise ValueError(f"unexpected {text[position:position + 40]!r} in a connection list")
        start = position + 1
        position = text.index("(", start)
        pin = text[start:position].strip()
        position += 1
        depth = 0
        expression = []
        while depth > 0 or text[position] != ")":
            character = text[position]
            if character == "\\":
                # Escaped name, to the next white space
                stop = position
                while text[stop] not in " \t\r\n":
                    stop += 1
                expression.append(text[position:stop] + " ")
                position = stop
                continue
            depth += character in "({"
            depth -= character in ")}"
            expression.append(character)
            position += 1
        pins[pin] = "".join(expression).strip()
        if "\\" in pins[pin]:
            pins[pin] += " "
        position += 1


def flatten(text, inline):
    """The netlist with each single-UDP cell written as the UDP itself."""
    # Attribute lines only cost memory in the simulator.
    text = re.sub(r"^[ \t]*\(\*.*?\*\)[ \t]*\n", "", text, flags=re.M)
    pieces = []
    position = 0
    count = 0
    for match in INSTANCE.finditer(text):
        if match.start() < position or match.group(1) not in inline:
            continue
        pins, end = connections(text, match.end())
        pieces.append(text[position:match.start()])
        for gate, output, sources in inline[match.group(1)]:
            if pins.get(output):
                nets = [pins.get(source) or "1'bx" for source in sources]
                pieces.append(render(gate, pins[output], nets).replace("\t", "  "))
        position = end
        count += 1
    pieces.append(text[position:])
    return "".join(pieces), count


def used_cells(netlists):
    names = set()
    for path in netlists:
        with open(path) as handle:
            for match in INSTANCE.finditer(handle.read()):
                names.add(match.group(1))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("models", nargs="+")
    parser.add_argument("--fast", action="store_true",
                        help="one UDP per cell output or flop, for netlist runs")
    parser.add_argument("--netlist", action="append", default=[],
                        help="write only the cells these netlists use")
    parser.add_argument("--reference", help="also write the plain models here, renamed _reference")
    parser.add_argument("--check", help="write a bench that compares the fast and plain models")
    parser.add_argument("--flatten", help="write each netlist here as netlist<N>.v, its plain gates inlined")
    arguments = parser.parse_args()

    bodies = {}
    order = []
    for path in arguments.models:
        with open(path) as handle:
            text = handle.read()
        for name, body in definitions(text):
            names = [name]
            # Only the RVT models are installed, and the other thresholds
            # have the same function.
            if name.endswith(VARIANTS[0]):
                names = [name[: -len(VARIANTS[0])] + suffix for suffix in VARIANTS]
            for variant in names:
                if variant not in bodies:
                    bodies[variant] = (name, body)
                    order.append(variant)

    wanted = used_cells(arguments.netlist) if arguments.netlist else None
    primitives = {name: Primitive(name, body) for name, (_, body) in bodies.items()
                  if body.lstrip().startswith("primitive")}
    library = Library(primitives)
    plain = ["`timescale 1ns/1ps\n"]
    reference = ["`timescale 1ns/1ps\n"]
    fast = []
    counts = {"fast": 0, "plain": 0}
    checked = []
    for variant in order:
        name, body = bodies[variant]
        if variant in primitives:
            plain.append(body)
            continue
        if wanted is not None and variant not in wanted:
            continue
        text_out = re.sub(r"\b%s\b" % re.escape(name), variant, simplify(body), count=1)
        plain.append("`celldefine\n" + text_out + "`endcelldefine\n")
        reference.append(re.sub(r"\b%s\b" % re.escape(variant), variant + "_reference", text_out, count=1))
        if arguments.fast and name.endswith(VARIANTS[0]) and "endmodule" in body:
            cell = Cell(variant, re.sub(r"\b%s\b" % re.escape(name), variant, body, count=1), primitives)
            fast.append("`celldefine\n" + library.build(cell) + "`endcelldefine\n")
            counts["fast"] += 1
            if cell.ports:
                checked.append(cell)
        else:
            fast.append(plain[-1])
            counts["plain"] += 1

    with open(arguments.output, "w") as handle:
        if arguments.fast:
            handle.writelines(["`timescale 1ns/1ps\n"] + [body for name, (_, body) in bodies.items()
                                                            if name in primitives] + library.lines + fast)
        else:
            handle.writelines(plain)
    if arguments.reference:
        with open(arguments.reference, "w") as handle:
            handle.writelines(reference)
    if arguments.flatten:
        for index, path in enumerate(arguments.netlist):
            with open(path) as handle:
                text, count = flatten(handle.read(), library.inline)
            with open(f"{arguments.flatten}/netlist{index}.v", "w") as handle:
                handle.write(text)
            print(f"{path}: {count} cells inlined", file=sys.stderr)
    if arguments.check:
        with open(arguments.check, "w") as handle:
            handle.write(check_bench(checked))
    if arguments.fast:
        print(f"{arguments.output}: {counts['fast']} fast cells, {counts['plain']} plain, "
              f"{len(library.lines)} UDPs", file=sys.stderr)
    else:
        print(f"{arguments.output}: {len(plain) - 1} definitions", file=sys.stderr)


if __name__ == "__main__":
    main()
