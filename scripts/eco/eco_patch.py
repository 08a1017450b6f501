# Functional patch of a routed layout from two synthesized netlists

import argparse
import re
import subprocess
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)

STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
NAME = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*(?:\s*\[\d+\])?)|(\d+'[bh][0-9a-fA-F]+)")
CELL_SUFFIX = re.compile(r"(x\d+(p\d+)?f?|xp\d+)_ASAP7_75t_[RLS]$")


def plain(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else re.sub(r"\s+", "", text)


def read_lef_pins(paths):
    """{master: {pin: direction}}, bus pins by bit."""
    pins = defaultdict(dict)
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    pins[master][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return pins


def bus_widths(pins):
    widths = defaultdict(dict)
    for master, found in pins.items():
        for pin in found:
            match = re.match(r"(.*)\[(\d+)\]$", pin)
            if match:
                base, bit = match[1], int(match[2])
                widths[master][base] = max(widths[master].get(base, 0), bit + 1)
    return widths


class Netlist:
    def __init__(self, path, lef_pins, widths):
        self.instances = {}        # name: (master, {pin: net})
        self.drivers = {}          # net: (instance or None, pin or port)
        self.loads = defaultdict(list)
        self.inputs = set()
        self.outputs = set()
        self.aliases = {}
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head in ("input", "output"):
                self._ports(statement, head)
                continue
            if head in ("wire", "inout"):
                continue
            if head == "assign":
                left, right = statement[len("assign"):].split("=")
                self.aliases[plain(left)] = plain(right)
                continue
            match = STATEMENT.match(statement)
            if not match:
                raise SystemExit(f"eco_patch: cannot read statement: {statement[:120]}")
            master, name, connections = match[1], plain(match[2]), match[3]
            pins = {}
            for pin, expression in CONNECTION.findall(connections + ","):
                nets = [plain(a or b or c) for a, b, c in NAME.findall(expression.strip("{} "))]
                if not nets:
                    continue
                if len(nets) == 1 and pin not in widths.get(master, {}):
                    pins[pin] = nets[0]
                else:
                    width = widths.get(master, {}).get(pin, len(nets))
                    for index, net in enumerate(nets):
                        pins[f"{pin}[{width - 1 - index}]"] = net
            self.instances[name] = (master, pins)
            directions = lef_pins.get(master, {})
            for pin, net in pins.items():
                if re.match(r"\d+'", net):
                    continue
                if directions.get(pin) == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for net in self.inputs:
            self.drivers[net] = (None, net)
        for port, net in self.aliases.items():
            self.loads[net].append((None, port))

    def _ports(self, statement, kind):
        match = re.match(r"\w+\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
        names = [plain(n) for n in match[4].split(",")]
        for name in names:
            if match[1]:
                high, low = int(match[2]), int(match[3])
                bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            (self.inputs if kind == "input" else self.outputs).update(bits)


class Hasher:
    """Numbers each net by the structure of its fan-in cone, with leaves by name."""

    def __init__(self, lef_pins):
        self.keys = {}
        self.lef_pins = lef_pins
        self.inverted = {}

    def number(self, *key):
        return self.keys.setdefault(key, len(self.keys) + 1)

    def table(self, netlist, leaf_names=None):
        numbers = {}
        leaf_names = leaf_names or {}

        def of(net):
            if net in numbers:
                return numbers[net]
            if re.match(r"\d+'b([01])", net):
                numbers[net] = self.number("const", net[-1])
                return numbers[net]
            driver = netlist.drivers.get(net)
            if driver is None:
                numbers[net] = self.number("undriven", net)
                return numbers[net]
            inst, pin = driver
            if inst is None:
                numbers[net] = self.number("port", pin)
                return numbers[net]
            master, pins = netlist.instances[inst]
            kind = cell_kind(master)
            if kind == "tie":
                numbers[net] = self.number("const", "1" if "HI" in master else "0")
            elif kind == "leaf":
                numbers[net] = self.number("leaf", leaf_names.get(inst, inst), pin)
            else:
                function = CELL_SUFFIX.sub("", master)
                inputs = tuple(sorted((p, of(n)) for p, n in pins.items()
                                      if self.lef_pins.get(master, {}).get(p) == "input"))
                if function.startswith("BUF") or function.startswith("HB"):
                    numbers[net] = inputs[0][1]
                elif function == "INV" and self.inverted.get(inputs[0][1]):
                    numbers[net] = self.inverted[inputs[0][1]]
                else:
                    numbers[net] = self.number(function, pin, inputs)
                    if function == "INV":
                        self.inverted[numbers[net]] = inputs[0][1]
            return numbers[net]

        for net in list(netlist.drivers):
            of(net)
        return numbers, of


def read_functions(paths):
    """{master: {output pin: Liberty function}}"""
    functions = defaultdict(dict)
    for path in paths:
        cell = pin = None
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell, pin = match[1], None
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if match:
                pin = match[1]
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                functions[cell][pin] = match[1]
    return functions


def smt_expression(function, operand):
    """SMT-LIB form of a Liberty function with operands from operand(pin)."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!*&+|^()']", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            result = f"(not {primary()})"
        elif token == "(":
            result = disjunction()
            take()
        else:
            result = operand(token)
        while peek() == "'":
            take()
            result = f"(not {result})"
        return result

    def conjunction():
        terms = [primary()]
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else f"(and {' '.join(terms)})"

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else f"(xor {' '.join(terms)})"

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else f"(or {' '.join(terms)})"

    return disjunction()


def differing(hasher, pairs, functions, solver):
    """Indices of the (number, number) pairs whose functions differ or stay unproved."""
    keys = {number: key for key, number in hasher.keys.items()}
    masters = {}
    for master in functions:
        masters.setdefault(CELL_SUFFIX.sub("", master), master)
    needed = set()
    stack = [number for pair in pairs for number in pair]
    while stack:
        number = stack.pop()
        if number in needed:
            continue
        needed.add(number)
        key = keys[number]
        if key[0] not in ("const", "undriven", "port", "leaf"):
            stack.extend(input_number for _, input_number in key[2])
    lines = ["(set-logic QF_UF)"]
    for number in sorted(needed):
        key = keys[number]
        if key[0] == "const":
            lines.append(f"(define-fun n{number} () Bool {'true' if key[1] == '1' else 'false'})")
        elif key[0] in ("undriven", "port", "leaf"):
            lines.append(f"(declare-const n{number} Bool)")
        else:
            function, pin, inputs = key
            master = masters.get(function)
            if master is None or pin not in functions[master]:
                raise SystemExit(f"eco_patch: no Liberty function for {function}/{pin}")
            operands = dict(inputs)
            expression = smt_expression(functions[master][pin], lambda name: f"n{operands[name]}")
            lines.append(f"(define-fun n{number} () Bool {expression})")
    for first, second in pairs:
        lines.append(f"(push 1)(assert (not (= n{first} n{second})))(check-sat)(pop 1)")
    result = subprocess.run([solver, "-smt2", "-t:20000", "-in"], input="\n".join(lines) + "\n",
                            capture_output=True, text=True, check=False)
    answers = result.stdout.split()
    if len(answers) != len(pairs) or any(a not in ("sat", "unsat", "unknown") for a in answers):
        raise SystemExit(f"eco_patch: the solver gave {len(answers)} answers for {len(pairs)} cones: {result.stderr[:200]}")
    return [index for index, answer in enumerate(answers) if answer != "unsat"]


def signatures(hasher, functions, bits=256, seed=1):
    """{number: random simulation word} over every numbered net."""
    import random
    generator = random.Random(seed)
    mask = (1 << bits) - 1
    keys = sorted((number, key) for key, number in hasher.keys.items())
    masters = {}
    for master in functions:
        masters.setdefault(CELL_SUFFIX.sub("", master), master)
    compiled = {}
    words = {}
    for number, key in keys:
        if key[0] == "const":
            words[number] = mask if key[1] == "1" else 0
        elif key[0] in ("undriven", "port", "leaf"):
            words[number] = generator.getrandbits(bits)
        else:
            function, pin, inputs = key
            master = masters[function]
            if (master, pin) not in compiled:
                text = functions[master][pin]
                expression = smt_expression(text, lambda name: f"v['{name}']")
                compiled[master, pin] = eval("lambda v, m: " + python_form(expression))
            words[number] = compiled[master, pin]({p: words[n] for p, n in inputs}, mask)
    return words


def python_form(expression):
    """Python bit-parallel form of an SMT-LIB expression over v[...]."""
    tokens = re.findall(r"\(|\)|[^\s()]+", expression)
    position = 0

    def term():
        nonlocal position
        token = tokens[position]
        position += 1
        if token != "(":
            return token
        operator = tokens[position]
        position += 1
        operands = []
        while tokens[position] != ")":
            operands.append(term())
        position += 1
        if operator == "not":
            return f"(m & ~{operands[0]})"
        joiner = {"and": " & ", "or": " | ", "xor": " ^ "}[operator]
        return "(" + joiner.join(operands) + ")"

    return term()


def cell_kind(master):
    if re.match(r"(DFF|SDF|DLL|DHL|ICG|ASYNC)", master) or not master.endswith(("_R", "_L", "_SL")):
        return "leaf"
    if master.startswith("TIE"):
        return "tie"
    return "gate"


def register_map(path):
    """{register source name: instance}"""
    found = {}
    for line in open(path):
        if line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) >= 3 and fields[1] == "kept":
            found[fields[0]] = fields[2]
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--layout", required=True, help="netlist of the routed database")
    parser.add_argument("--base-registers", required=True)
    parser.add_argument("--eco-registers", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--solver", default="z3")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco_")
    args = parser.parse_args()

    lef_pins = read_lef_pins(args.lef)
    widths = bus_widths(lef_pins)
    base = Netlist(args.base, lef_pins, widths)
    eco = Netlist(args.eco, lef_pins, widths)
    layout = Netlist(args.layout, lef_pins, widths)
    print(f"eco_patch: base {len(base.instances)}, eco {len(eco.instances)}, layout {len(layout.instances)} cells")

    # Pair registers by their source name
    # Synthesis names a flop by its source and its kind, so a register that loses its
    # reset is renamed. Its ECO leaf takes the base's name, as the layout has it.
    base_registers = register_map(args.base_registers)
    eco_registers = register_map(args.eco_registers)
    leaf_names = {eco_name: base_registers[source] for source, eco_name in eco_registers.items()
                  if source in base_registers and base_registers[source] != eco_name}

    hasher = Hasher(lef_pins)
    base_numbers, base_of = hasher.table(base)
    eco_numbers, eco_of = hasher.table(eco, leaf_names)
    layout_numbers, layout_of = hasher.table(layout)

    # Keep the registers whose cones differ in structure
    removed = sorted(set(base_registers) - set(eco_registers))
    if removed:
        raise SystemExit(f"eco_patch: registers removed by the change: {removed[:5]}")
    added = [(source, eco_name) for source, eco_name in sorted(eco_registers.items()) if source not in base_registers]
    ends = []
    for source, eco_name in sorted(eco_registers.items()):
        if source not in base_registers:
            continue
        base_pins = base.instances[base_registers[source]][1]
        eco_pins = eco.instances[eco_name][1]
        for pin in ("D", "CLK"):
            ends.append((("register", source, pin), base_pins.get(pin), eco_pins.get(pin)))

    # Outputs and the inputs of macros and partitions
    for port in sorted(eco.outputs):
        ends.append((("output", port, ""), base.aliases.get(port, port), eco.aliases.get(port, port)))
    for name, (master, pins) in eco.instances.items():
        if cell_kind(master) != "leaf" or re.match(r"(DFF|SDF)", master):
            continue
        for pin, net in pins.items():
            if lef_pins.get(master, {}).get(pin) == "input":
                ends.append((("macro", name, pin), base.instances.get(name, (None, {}))[1].get(pin), net))
    missing = [what for what, base_net, eco_net in ends if base_net is None or eco_net is None]
    if missing:
        raise SystemExit(f"eco_patch: ends without a counterpart: {missing[:5]}")
    structural = [(what, base_of(base_net), eco_of(eco_net)) for what, base_net, eco_net in ends]
    structural = [entry for entry in structural if entry[1] != entry[2]]
    print(f"eco_patch: {len(structural)} of {len(ends)} ends differ in structure; proving each")

    # Prove the rest equal by function, so that a cone that synthesis only rebuilt stays
    functions = read_functions(args.liberty)
    failing = differing(hasher, [(b, e) for _, b, e in structural], functions, args.solver)
    differ = [structural[index][0] for index in failing]
    others = [f"{kind} {name} {pin}" for kind, name, pin in differ if kind != "register" or pin != "D"]
    if others:
        raise SystemExit(f"eco_patch: ends other than register data changed: {', '.join(others[:10])}")
    changed = [(source, base_registers[source], eco_registers[source]) for _, source, _ in differ]
    print(f"eco_patch: {len(structural) - len(differ)} ends proved equal by function, {len(differ)} differ")

    # Nets of the layout by number, the nearest to their source first
    layout_nets = defaultdict(list)
    for net in layout.drivers:
        if net in layout.inputs:
            depth = 9
        else:
            depth = 0
            current = net
            while depth < 8:
                inst, pin = layout.drivers[current]
                if inst is None or not layout.instances[inst][0].startswith(("BUF", "HB")):
                    break
                current = layout.instances[inst][1]["A"]
                depth += 1
        layout_nets[layout_numbers[net]].append((depth, net))
    for entries in layout_nets.values():
        entries.sort()

    # Nets of the layout by simulation word, for cones that synthesis built anew
    words = signatures(hasher, functions)
    by_word = defaultdict(list)
    for number in layout_nets:
        by_word[words[number]].append(number)
    reused = []

    # Copy the cones into Tcl
    tcl = []
    new_cells = []
    mapped = {}
    new_registers = {eco_name for _, eco_name in added}
    root = [""]

    def cell_name(name):
        return args.prefix + re.sub(r"[^\w]", "", name).strip("_")

    def net_name(name):
        return args.prefix + "n" + re.sub(r"[^\w]", "", name).strip("_")

    def net_of(net):
        """Tcl expression of the layout net that carries the ECO net's function."""
        if net in mapped:
            return mapped[net]
        driver = eco.drivers.get(net)
        number = eco_numbers.get(net) or eco_of(net)
        if driver and driver[0] in new_registers:
            tcl.append(f"set eco_nets({net}) [odb::dbNet_create $block {net_name(net)}]")
            mapped[net] = f"$eco_nets({net})"
            return mapped[net]
        constant = re.match(r"\d+'b([01])$", net)
        if constant or (driver and driver[0] and cell_kind(eco.instances[driver[0]][0]) == "tie"):
            # A constant gets a tie cell of its own beside the gate that reads it.
            level = constant[1] if constant else "1" if "HI" in eco.instances[driver[0]][0] else "0"
            name = f"{args.prefix}tie{len(new_cells)}"
            master = "TIEHIx1_ASAP7_75t_R" if level == "1" else "TIELOx1_ASAP7_75t_R"
            pin = "H" if level == "1" else "L"
            tcl.append(f"set tie_net [odb::dbNet_create $block {name}]")
            tcl.append(f"set inst [make_cell {master} {name}]")
            tcl.append(f"[$inst findITerm {pin}] connect $tie_net")
            new_cells.append(name)
            return f"[$block findNet {name}]"
        if number in layout_nets:
            # Where buffers have made copies of the net, take the copy whose driver lies
            # nearest to the register being patched, as the old cone did
            copies = " ".join(f"{{{name}}}" for _, name in layout_nets[number])
            mapped[net] = f"[layout_net_near {{{root[0]}}} {copies}]"
            return mapped[net]
        for candidate in by_word.get(words[number], [])[:4]:
            if not differing(hasher, [(number, candidate)], functions, args.solver):
                layout_net = layout_nets[candidate][0][1]
                mapped[net] = f"[layout_net {{{layout_net}}}]"
                reused.append(net)
                return mapped[net]
        if driver is None or driver[0] is None:
            raise SystemExit(f"eco_patch: no layout net carries {net}")
        inst, pin = driver
        master, pins = eco.instances[inst]
        if cell_kind(master) == "leaf":
            raise SystemExit(f"eco_patch: leaf {inst}/{pin} has no layout net")
        name = cell_name(inst)
        tcl.append(f"set eco_nets({net}) [odb::dbNet_create $block {net_name(net)}]")
        mapped[net] = f"$eco_nets({net})"
        connections = []
        for input_pin, input_net in sorted(pins.items()):
            if lef_pins.get(master, {}).get(input_pin) == "input":
                connections.append((input_pin, net_of(input_net)))
        tcl.append(f"set inst [make_cell {master} {name}]")
        tcl.append(f"[$inst findITerm {pin}] connect $eco_nets({net})")
        for input_pin, expression in connections:
            tcl.append(f"[$inst findITerm {input_pin}] connect {expression}")
        new_cells.append(name)
        return mapped[net]

    # New registers first, so that cones that read them find their nets
    for source, eco_name in added:
        master, pins = eco.instances[eco_name]
        net_of(pins["QN"])
    for source, eco_name in added:
        master, pins = eco.instances[eco_name]
        data = net_of(pins["D"])
        layout_name = eco_name.replace("[", "\\[").replace("]", "\\]")
        tcl.append(f"set inst [make_cell {master} {{{layout_name}}}]")
        tcl.append(f"[$inst findITerm QN] connect $eco_nets({pins['QN']})")
        tcl.append(f"[$inst findITerm D] connect {data}")
        new_cells.append(layout_name)
    for source, base_name, eco_name in changed:
        root[0] = base_name
        data = net_of(eco.instances[eco_name][1]["D"])
        tcl.append(f"reconnect_data {{{base_name}}} {data}")

    with open(args.tcl, "w") as out:
        out.write("# Patch of the changed cones\n\n")
        out.write("\n".join(tcl) + "\n")
    with open(args.report, "w") as out:
        out.write("kind\tname\n")
        for source, eco_name in added:
            out.write(f"new_register\t{eco_name}\n")
        for source, base_name, eco_name in changed:
            out.write(f"changed_register\t{base_name}\n")
        for name in new_cells:
            out.write(f"new_cell\t{name}\n")
    print(f"eco_patch: {len(added)} new registers: {', '.join(s for s, _ in added)}")
    print(f"eco_patch: {len(changed)} changed registers: {', '.join(s for s, _, _ in changed)}")
    print(f"eco_patch: {len(reused)} nets of the new cones found in the layout by function")
    print(f"eco_patch: {len(new_cells)} cells to add, {len(new_cells) - len(added)} of them gates")


if __name__ == "__main__":
    main()
