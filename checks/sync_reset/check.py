#!/usr/bin/env python3
# Synchronous reset of the crossing and SRAM input registers, and resets kept within their clock's domain
import re
import sys

# Registers that drive the clk/aclk crossing, by output net
CROSSING = [
    r"u_axi_slave\.req_toggle", r"u_axi_slave\.req_write", r"u_axi_slave\.req_addr\[\d+\]",
    r"u_axi_slave\.req_wdata\[\d+\]", r"u_axi_slave\.slave_ready",
    r"u_regs\.ack_toggle", r"u_regs\.ack_error", r"u_regs\.ack_rdata\[\d+\]", r"u_regs\.core_ready",
]

# Each clock's registers take an asynchronous reset only from that clock's reset pin, through its synchronizer,
# as clock port: (reset port, synchronizer instance). test_mode hands every reset pin straight through in scan test.
DOMAINS = {
    "mbt_top": {"clk": ("rst_n", "u_core_reset"), "aclk": ("aresetn", "u_axi_reset"),
                "tck": ("trst_n", "u_tap_reset")},
    "mbt_part": {"clk": ("rst_n", None)},
}
BYPASS = ("test_mode",)
CLOCK_PINS = ("CLK", "GATE", "GATE_N")

# SRAM macro pins
SRAM_CELL = re.compile(r"RM_IHPSG13_1P_\w+$")
SRAM_INPUTS = ("A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN", "A_BM", "A_DLY", "A_BIST_EN", "A_BIST_MEN",
               "A_BIST_WEN", "A_BIST_REN", "A_BIST_ADDR", "A_BIST_DIN", "A_BIST_BM")
SRAM_CLOCKS = ("A_CLK", "A_BIST_CLK")
SRAM_OUTPUTS = ("A_DOUT",)

# Standard cells without their drive strength, as kind, input pins and output pins
CELLS = {
    "buf": ("gate", "A", "X"), "dlygate4sd1": ("gate", "A", "X"), "dlygate4sd2": ("gate", "A", "X"),
    "dlygate4sd3": ("gate", "A", "X"), "inv": ("gate", "A", "Y"),
    "and2": ("gate", "A B", "X"), "and3": ("gate", "A B C", "X"), "and4": ("gate", "A B C D", "X"),
    "or2": ("gate", "A B", "X"), "or3": ("gate", "A B C", "X"), "or4": ("gate", "A B C D", "X"),
    "nand2": ("gate", "A B", "Y"), "nand3": ("gate", "A B C", "Y"), "nand4": ("gate", "A B C D", "Y"),
    "nand2b": ("gate", "A_N B", "Y"), "nand3b": ("gate", "A_N B C", "Y"),
    "nor2": ("gate", "A B", "Y"), "nor3": ("gate", "A B C", "Y"), "nor4": ("gate", "A B C D", "Y"),
    "nor2b": ("gate", "A B_N", "Y"), "xor2": ("gate", "A B", "X"), "xnor2": ("gate", "A B", "Y"),
    "a21o": ("gate", "A1 A2 B1", "X"), "a21oi": ("gate", "A1 A2 B1", "Y"), "o21ai": ("gate", "A1 A2 B1", "Y"),
    "a22oi": ("gate", "A1 A2 B1 B2", "Y"), "a221oi": ("gate", "A1 A2 B1 B2 C1", "Y"),
    "mux2": ("gate", "A0 A1 S", "X"), "mux4": ("gate", "A0 A1 A2 A3 S0 S1", "X"),
    "ebufn": ("gate", "A TE_B", "Z"), "einvn": ("gate", "A TE_B", "Z"),
    "dfrbp": ("register", "CLK D RESET_B", "Q Q_N"), "dfrbpq": ("register", "CLK D RESET_B", "Q"),
    "sdfrbp": ("register", "CLK D RESET_B SCD SCE", "Q Q_N"), "sdfrbpq": ("register", "CLK D RESET_B SCD SCE", "Q"),
    "sdfbbp": ("register", "CLK D RESET_B SET_B SCD SCE", "Q Q_N"),
    "dlhq": ("register", "D GATE", "Q"), "dlhr": ("register", "D GATE RESET_B", "Q Q_N"),
    "dlhrq": ("register", "D GATE RESET_B", "Q"), "dllr": ("register", "D GATE_N RESET_B", "Q Q_N"),
    "dllrq": ("register", "D GATE_N RESET_B", "Q"),
    "tiehi": ("tie", "", "L_HI"), "tielo": ("tie", "", "L_LO"),
    "lgcp": ("clock gate", "CLK GATE", "GCLK"), "slgcp": ("clock gate", "CLK GATE SCE", "GCLK"),
    "fill": ("physical", "", ""), "decap": ("physical", "", ""), "antennanp": ("physical", "A", ""),
    "sighold": ("physical", "SH", ""),
}
ASYNC_PINS = ("RESET_B", "SET_B")
BUFFERS = ("buf", "inv", "dlygate4sd1", "dlygate4sd2", "dlygate4sd3")
TIE_VALUE = {"L_HI": "1'b1", "L_LO": "1'b0"}

KEYWORDS = {"always", "initial", "parameter", "localparam", "defparam", "generate", "specify", "function", "task",
            "genvar", "integer", "real", "primitive", "table"}
TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|(\\\S+)|([A-Za-z_][\w$]*)"
                   r"|(\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)|([()\[\]{},;.:#=])|(.)", re.S)


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.supplies = {}
        self.instances = []
        self.assigns = []


class Reader:
    def __init__(self, text):
        self.text = text
        self.tokens = []
        for match in TOKEN.finditer(text):
            if match.lastindex == 5:
                self.fail(f"unexpected character {match.group(5)!r}", match.start())
            if match.lastindex:
                self.tokens.append((match.lastindex, match.group(match.lastindex), match.start()))
        self.index = 0

    def fail(self, message, position=None):
        if position is None:
            position = self.tokens[min(self.index, len(self.tokens) - 1)][2] if self.tokens else 0
        line = self.text.count("\n", 0, position) + 1
        raise NetlistError(f"line {line}: {message}")

    def done(self):
        return self.index >= len(self.tokens)

    def peek(self):
        return self.tokens[self.index][1] if not self.done() else None

    def take(self):
        if self.done():
            self.fail("netlist ends early")
        self.index += 1
        return self.tokens[self.index - 1][:2]

    def accept(self, value):
        if self.peek() == value:
            self.index += 1
            return True
        return False

    def expect(self, value):
        if not self.accept(value):
            self.fail(f"expected {value!r}, found {self.peek()!r}")

    def name(self):
        kind, value = self.take()
        if kind not in (1, 2):
            self.index -= 1
            self.fail(f"expected a name, found {value!r}")
        return value

    def number(self):
        kind, value = self.take()
        if kind != 3 or not value.isdigit():
            self.index -= 1
            self.fail(f"expected a number, found {value!r}")
        return int(value)

    def span(self):
        if not self.accept("["):
            return None
        msb = self.number()
        self.expect(":")
        lsb = self.number()
        self.expect("]")
        return msb, lsb

    def skip_group(self):
        self.expect("(")
        depth = 1
        while depth:
            value = self.take()[1]
            depth += {"(": 1, ")": -1}.get(value, 0)

    def names(self):
        found = [self.name()]
        while self.accept(","):
            found.append(self.name())
        self.expect(";")
        return found

    def expression(self):
        kind, value = self.take()
        if value == "{":
            first = self.expression()
            if self.accept("{"):
                if first[0] != "number" or not first[1].isdigit():
                    self.fail("replication count is not a number")
                items = [self.expression()]
                while self.accept(","):
                    items.append(self.expression())
                self.expect("}")
                self.expect("}")
                return ("repeat", int(first[1]), items)
            items = [first]
            while self.accept(","):
                items.append(self.expression())
            self.expect("}")
            return ("concat", items)
        if kind in (1, 2):
            if not self.accept("["):
                return ("net", value, None)
            high = self.number()
            low = self.number() if self.accept(":") else high
            self.expect("]")
            return ("net", value, (high, low))
        if kind == 3:
            return ("number", value.replace(" ", ""))
        self.index -= 1
        self.fail(f"expected an expression, found {value!r}")


def parse(text):
    reader = Reader(text)
    modules = {}
    while not reader.done():
        reader.expect("module")
        module = Module(reader.name())
        if reader.accept("#"):
            reader.skip_group()

        # Read the port list, in either style
        if reader.accept("(") and not reader.accept(")"):
            direction = None
            while True:
                if reader.peek() in ("input", "output", "inout"):
                    direction = reader.take()[1]
                    reader.accept("wire")
                    bus = reader.span()
                port = reader.name()
                module.ports.append(port)
                if direction:
                    module.directions[port] = direction
                    if bus:
                        module.ranges[port] = bus
                if reader.accept(")"):
                    break
                reader.expect(",")
        reader.expect(";")

        # Read the declarations and instances
        while not reader.accept("endmodule"):
            word = reader.peek()
            if word in ("input", "output", "inout"):
                reader.take()
                reader.accept("wire")
                bus = reader.span()
                for port in reader.names():
                    module.directions[port] = word
                    if bus:
                        module.ranges[port] = bus
            elif word in ("wire", "reg", "tri"):
                reader.take()
                bus = reader.span()
                for net in reader.names():
                    if bus:
                        module.ranges[net] = bus
            elif word in ("supply0", "supply1"):
                reader.take()
                for net in reader.names():
                    module.supplies[net] = "1'b0" if word == "supply0" else "1'b1"
            elif word == "assign":
                reader.take()
                while True:
                    target = reader.expression()
                    reader.expect("=")
                    module.assigns.append((target, reader.expression()))
                    if reader.accept(";"):
                        break
                    reader.expect(",")
            elif word is None:
                reader.fail("netlist ends inside a module")
            elif word in KEYWORDS or word == "module":
                reader.fail(f"unsupported statement {word!r}")
            else:
                cell = reader.name()
                if reader.accept("#"):
                    reader.skip_group()
                while True:
                    name = reader.name()
                    reader.expect("(")
                    pins = {}
                    while not reader.accept(")"):
                        if pins:
                            reader.expect(",")
                        if reader.peek() != ".":
                            reader.fail(f"positional connection on {name}")
                        reader.take()
                        pin = reader.name()
                        reader.expect("(")
                        pins[pin] = None if reader.accept(")") else reader.expression()
                        if pins[pin] is not None:
                            reader.expect(")")
                    module.instances.append((cell, name, pins))
                    if reader.accept(";"):
                        break
                    reader.expect(",")
        if module.name in modules:
            reader.fail(f"module {module.name} defined twice")
        modules[module.name] = module
    return modules


def constant(text):
    match = re.fullmatch(r"(\d+)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        raise NetlistError(f"constant {text} has no width")
    width, base, digits = int(match.group(1)), match.group(2).lower(), match.group(3).replace("_", "").lower()
    digits = digits.replace("?", "z")
    if base == "d":
        if not digits.isdigit():
            raise NetlistError(f"decimal constant {text} is not a number")
        value = bin(int(digits))[2:]
    else:
        size = {"b": 1, "o": 3, "h": 4}[base]
        value = ""
        for digit in digits:
            value += digit * size if digit in "xz" else bin(int(digit, 16))[2:].zfill(size)
    fill = value[0] if value[0] in "xz" else "0"
    value = value.rjust(width, fill)[-width:]
    return [f"1'b{bit}" for bit in value]


def bits(module, expression):
    kind = expression[0]
    if kind == "number":
        return constant(expression[1])
    if kind == "concat":
        return [bit for item in expression[1] for bit in bits(module, item)]
    if kind == "repeat":
        return [bit for item in expression[2] for bit in bits(module, item)] * expression[1]
    name, select = expression[1], expression[2]
    if name in module.supplies:
        return [module.supplies[name]]
    if select is None:
        select = module.ranges.get(name)
        if select is None:
            return [name]
    high, low = select
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def port_bits(module, port):
    return bits(module, ("net", port, None))


def flatten(modules, boxes, module, prefix, alias, flat):
    def outer(bit):
        if bit.startswith("1'b"):
            return bit
        return alias.get(bit, prefix + bit)

    for target, source in module.assigns:
        targets, sources = bits(module, target), bits(module, source)
        if len(targets) != len(sources):
            raise NetlistError(f"{module.name}: assign of {len(sources)} bits to {len(targets)}")
        flat["assigns"].extend((outer(t), outer(s)) for t, s in zip(targets, sources))

    for cell, name, pins in module.instances:
        connected = {pin: [outer(bit) for bit in bits(module, expression)] if expression else []
                     for pin, expression in pins.items()}
        inner = modules.get(cell)
        if inner and (inner.instances or inner.assigns) and cell not in boxes:
            mapping = {}
            for pin, outside in connected.items():
                if pin not in inner.directions:
                    raise NetlistError(f"{prefix}{name}: module {cell} has no port {pin}")
                inside = port_bits(inner, pin)
                if outside and len(outside) != len(inside):
                    raise NetlistError(f"{prefix}{name}: port {pin} of {len(inside)} bits gets {len(outside)}")
                mapping.update(zip(inside, outside))
            flatten(modules, boxes, inner, prefix + name.lstrip("\\") + "/", mapping, flat)
        else:
            flat["instances"].append((cell, prefix + name, connected))


def shown(name):
    return re.sub(r"(^|/)\\", r"\1", name)


def indices(numbers):
    if numbers == [None]:
        return ""
    numbers = sorted(set(numbers), reverse=True)
    runs = []
    for number in numbers:
        if runs and runs[-1][1] == number + 1:
            runs[-1][1] = number
        else:
            runs.append([number, number])
    return "[" + ",".join(f"{high}:{low}" if high != low else f"{high}" for high, low in runs) + "]"


def sram_pins(pins):
    groups = {}
    for sram, pin, index in pins:
        groups.setdefault((sram, pin), []).append(index)
    return ", ".join(f"{shown(sram)} {pin}{indices(numbers)}" for (sram, pin), numbers in sorted(groups.items()))


def check(level, top, flat, boxes):
    instances = flat["instances"]

    # Classify every instance and its pins
    kinds = []
    for cell, name, pins in instances:
        if cell.startswith("sg13g2_"):
            base = re.fullmatch(r"sg13g2_([a-z0-9]+?)(?:_\d+)?", cell)
            if not base or base.group(1) not in CELLS:
                raise NetlistError(f"{shown(name)}: unknown cell {cell}")
            base = base.group(1)
            kind, inputs, outputs = CELLS[base]
            inputs, outputs, widths = set(inputs.split()), set(outputs.split()), {}
        elif SRAM_CELL.match(cell):
            kind, inputs, outputs, widths = "sram", set(SRAM_INPUTS + SRAM_CLOCKS), set(SRAM_OUTPUTS), {}
            base = cell
        elif cell in boxes:
            box = boxes[cell]
            kind, base = "box", cell
            inputs = {port for port in box.ports if box.directions.get(port) == "input"}
            outputs = {port for port in box.ports if box.directions.get(port) in ("output", "inout")}
            widths = {port: len(port_bits(box, port)) for port in box.ports}
        else:
            raise NetlistError(f"{shown(name)}: unknown cell {cell}")
        for pin, connected in pins.items():
            if pin not in inputs | outputs:
                raise NetlistError(f"{shown(name)}: pin {pin} of {cell} is neither input nor output")
            width = widths.get(pin, 1 if kind != "sram" else len(connected))
            if connected and len(connected) != width:
                raise NetlistError(f"{shown(name)}: pin {pin} of {cell} has {len(connected)} bits, {width} expected")
        kinds.append((kind, base, inputs, outputs))

    # Map every net to its drivers
    driven = {}
    for index, (cell, name, pins) in enumerate(instances):
        for pin, connected in pins.items():
            if pin in kinds[index][3]:
                for bit in connected:
                    driven.setdefault(bit, []).append(("cell", index, pin))
    for port in top.ports:
        if top.directions.get(port) is None:
            raise NetlistError(f"port {port} of {level} has no direction")
        if top.directions[port] in ("input", "inout"):
            for bit in port_bits(top, port):
                driven.setdefault(bit, []).append(("port", port))
    for target, source in flat["assigns"]:
        driven.setdefault(target, []).append(("assign", source))

    # Follow buffers and inverters back to a tie cell, since repair buffers a tie net of high fanout
    def held_high(net):
        inverted = False
        for _ in range(64):
            if net in ("1'b0", "1'b1"):
                return (net == "1'b1") != inverted
            drivers = driven.get(net, [])
            if len(drivers) != 1:
                return False
            if drivers[0][0] == "assign":
                net = drivers[0][1]
                continue
            if drivers[0][0] != "cell":
                return False
            index, pin = drivers[0][1], drivers[0][2]
            if pin in TIE_VALUE:
                return (TIE_VALUE[pin] == "1'b1") != inverted
            source = instances[index][2].get("A", [])
            if kinds[index][1] not in BUFFERS or len(source) != 1:
                return False
            inverted ^= kinds[index][1] == "inv"
            net = source[0]
        return False

    # Collect the reset nets, back through their buffers, since a reset in a data cone acts like an asynchronous one
    resets = set()
    for index, (cell, name, pins) in enumerate(instances):
        if kinds[index][0] != "register":
            continue
        for pin in ASYNC_PINS:
            net = (pins.get(pin) or [None])[0]
            while net and net not in resets and not held_high(net):
                resets.add(net)
                drivers = driven.get(net, [])
                if len(drivers) != 1 or drivers[0][0] != "cell":
                    break
                source = instances[drivers[0][1]][2].get("A", [])
                net = source[0] if kinds[drivers[0][1]][1] in BUFFERS and len(source) == 1 else None

    # Trace one net back to the registers, constants and ports behind it
    cones = {}

    def cone(start):
        if start in cones:
            return cones[start]
        sources = set()
        seen = {start}
        stack = [start]
        while stack:
            net = stack.pop()
            if net in ("1'b0", "1'b1"):
                sources.add(("constant", net))
                continue
            if net in resets:
                sources.add(("reset", net))
                continue
            drivers = driven.get(net)
            if not drivers:
                sources.add(("open", net))
                continue
            for driver in drivers:
                if driver[0] == "port":
                    sources.add(("port", net))
                    continue
                if driver[0] == "assign":
                    following = [driver[1]]
                else:
                    index, pin = driver[1], driver[2]
                    kind, _, inputs, _ = kinds[index]
                    pins = instances[index][2]
                    if kind == "gate":
                        following = [bit for gate_pin in inputs for bit in pins.get(gate_pin, [])]
                        for gate_pin in sorted(inputs):
                            if not pins.get(gate_pin):
                                sources.add(("open", f"{instances[index][1]}/{gate_pin}"))
                    elif kind == "tie":
                        sources.add(("constant", TIE_VALUE[pin]))
                        continue
                    else:
                        sources.add((kind, index, pin, net))
                        continue
                for bit in following:
                    if bit not in seen:
                        seen.add(bit)
                        stack.append(bit)
        cones[start] = frozenset(sources)
        return cones[start]

    # Trace every SRAM input pin
    lines = []
    srams = [index for index, kind in enumerate(kinds) if kind[0] == "sram"]
    reached = {}
    checked = 0
    print(f"sync_reset: {level}, {len(instances)} instances, {len(srams)} SRAM macros")
    for index in srams:
        cell, name, pins = instances[index]
        if cell.endswith("_bm_bist"):
            for pin in SRAM_INPUTS + SRAM_CLOCKS:
                if pin not in pins:
                    raise NetlistError(f"{shown(name)}: pin {pin} of {cell} not connected")
        own = set()
        ports = set()
        count = 0
        for pin in SRAM_INPUTS:
            connected = pins.get(pin, [])
            if pin in pins and not connected:
                count += 1
                reached.setdefault(("unconnected", name, pin), set()).add((name, pin, None))
            for position, bit in enumerate(connected):
                count += 1
                number = len(connected) - 1 - position if len(connected) > 1 else None
                for source in cone(bit):
                    reached.setdefault(source, set()).add((name, pin, number))
                    if source[0] == "register":
                        own.add(source[1])
                    elif source[0] in ("port", "box"):
                        ports.add(source)
        checked += count
        print(f"sync_reset: {shown(name)} ({cell}), {count} input pins, {len(own)} registers and {len(ports)} ports "
              "in their cones")

    # Judge the registers and list the other sources
    registers = sorted({source[1] for source in reached if source[0] == "register"},
                       key=lambda index: instances[index][1])
    wrong = []
    for index in registers:
        cell, name, pins = instances[index]
        outputs = [source for source in reached if source[0] == "register" and source[1] == index]
        pins_reached = set().union(*(reached[source] for source in outputs))
        nets = ", ".join(f"{source[2]} {shown(source[3])}" for source in sorted(outputs))
        for pin in ASYNC_PINS:
            if pin not in kinds[index][2]:
                continue
            connected = pins.get(pin, [])
            if connected and held_high(connected[0]):
                continue
            net = shown(connected[0]) if connected else "nothing"
            wrong.append(f"register {shown(name)} ({nets}) {pin} on {net} reaches {sram_pins(pins_reached)}")
            break
    lines.extend(wrong)
    failures = len(wrong)
    for source in sorted(reached, key=lambda source: [str(part) for part in source]):
        where = sram_pins(reached[source])
        if source[0] == "open":
            lines.append(f"no driver on {shown(source[1])}, which reaches {where}")
            failures += 1
        elif source[0] == "unconnected":
            lines.append(f"{where} is not connected")
            failures += 1
        elif source[0] == "reset":
            lines.append(f"reset net {shown(source[1])} reaches {where}")
            failures += 1
        elif source[0] == "clock gate":
            lines.append(f"clock gate {shown(instances[source[1]][1])} output {shown(source[3])} reaches {where}")
            failures += 1
        elif source[0] == "port":
            lines.append(f"port {shown(source[1])} reaches {where}")
        elif source[0] == "box":
            box = instances[source[1]]
            lines.append(f"{box[0]} {shown(box[1])} output {source[2]} ({shown(source[3])}) reaches {where}")
        elif source[0] == "sram":
            lines.append(f"SRAM {shown(instances[source[1]][1])} output {shown(source[3])} reaches {where}")
    figure = (f"{checked} SRAM input pins, {len(registers)} registers in their cones, "
              f"{len(wrong)} with an asynchronous reset")
    if failures > len(wrong):
        figure += f", {failures - len(wrong)} undriven, reset or clock gate sources"
    if not srams:
        figure = "no SRAM macro found"
        failures += 1

    # Check the crossing registers on the top
    if level == "mbt_top":
        checked_crossing = 0
        crossing = []
        patterns = [re.compile(r"\\?" + name + r"\s*$") for name in CROSSING]
        for cell, name, pins in instances:
            if not re.fullmatch(r"sg13g2_s?dfrbpq?_\d", cell) or "Q" not in pins or "RESET_B" not in pins:
                continue
            net = pins["Q"][0] if pins["Q"] else ""
            if not any(p.match(net) for p in patterns):
                continue
            checked_crossing += 1
            reset = pins["RESET_B"][0] if pins["RESET_B"] else ""
            if not held_high(reset):
                crossing.append(f"{shown(name)} ({shown(net)}) RESET_B on {shown(reset)}")

        # Every listed register must be found at least once
        outputs = [pins["Q"][0] for _, _, pins in instances if pins.get("Q")]
        for pattern in CROSSING:
            if not any(re.match(r"\\?" + pattern, q) for q in outputs):
                crossing.append(f"no register drives {pattern}")
        lines = crossing + lines
        failures += len(crossing) + (checked_crossing == 0)
        figure = (f"{checked_crossing} crossing registers, {len(crossing)} with an asynchronous reset or missing; "
                  + figure)

    # Keep each asynchronous reset within its clock's domain
    # A register cleared by another domain's reset changes between its own clock's edges, so the registers of its
    # clock that the reset does not clear can take a value that the clear is changing.
    domains = DOMAINS[level]

    def clock_of(index):
        pin = next((pin for pin in CLOCK_PINS if instances[index][2].get(pin)), None)
        if pin is None:
            return None, "no clock pin connected"
        net = instances[index][2][pin][0]
        for _ in range(256):
            drivers = driven.get(net, [])
            if len(drivers) != 1:
                return None, f"clock net {shown(net)} has {len(drivers)} drivers"
            driver = drivers[0]
            if driver[0] == "port":
                return driver[1], None
            if driver[0] == "assign":
                net = driver[1]
                continue
            kind, base = kinds[driver[1]][:2]
            source = instances[driver[1]][2].get("CLK" if kind == "clock gate" else "A", [])
            if (kind != "clock gate" and base not in BUFFERS) or len(source) != 1:
                return None, f"clock net {shown(net)} driven by {instances[driver[1]][0]}"
            net = source[0]
        return None, "clock path too long"

    def reset_sources(start):
        sources = set()
        seen = {start}
        stack = [start]
        while stack:
            net = stack.pop()
            if net in ("1'b0", "1'b1"):
                continue
            drivers = driven.get(net)
            if not drivers:
                sources.add(f"no driver on {shown(net)}")
                continue
            for driver in drivers:
                if driver[0] == "port":
                    sources.add(("port", driver[1]))
                elif driver[0] == "assign":
                    if driver[1] not in seen:
                        seen.add(driver[1])
                        stack.append(driver[1])
                else:
                    index, pin = driver[1], driver[2]
                    kind, _, inputs, _ = kinds[index]
                    if kind == "tie":
                        continue
                    if kind != "gate":
                        sources.add((kind, instances[index][1]))
                        continue
                    for gate_pin in sorted(inputs):
                        for bit in instances[index][2].get(gate_pin) or []:
                            if bit not in seen:
                                seen.add(bit)
                                stack.append(bit)
        return sources

    foreign = []
    domain_count = {clock: 0 for clock in domains}
    for index, (cell, name, pins) in enumerate(instances):
        if kinds[index][0] != "register":
            continue
        clock, problem = clock_of(index)
        if problem or clock not in domains:
            foreign.append(f"register {shown(name)}: {problem or f'clocked from port {clock}, no domain listed'}")
            continue
        domain_count[clock] += 1
        reset_port, synchronizer = domains[clock]
        for pin in ASYNC_PINS:
            connected = pins.get(pin) or []
            if pin not in kinds[index][2] or (connected and held_high(connected[0])):
                continue
            if not connected:
                foreign.append(f"register {shown(name)} ({clock}): {pin} not connected")
                continue
            wrong_sources = []
            for source in sorted(reset_sources(connected[0]), key=str):
                if isinstance(source, str):
                    wrong_sources.append(source)
                elif source[0] == "port" and source[1] in (reset_port,) + BYPASS:
                    continue
                elif (source[0] == "register" and synchronizer
                      and shown(source[1]).startswith(synchronizer + ".")):
                    continue
                else:
                    wrong_sources.append(f"{source[0]} {shown(source[1])}")
            if wrong_sources:
                foreign.append(f"register {shown(name)} ({clock}) {pin} on {shown(connected[0])} comes from "
                               + ", ".join(wrong_sources))
    lines = foreign + lines
    failures += len(foreign) + sum(1 for count in domain_count.values() if count == 0)
    for clock, count in domain_count.items():
        if count == 0:
            lines.insert(0, f"no register clocked from {clock}")
    figure = (", ".join(f"{count} {clock}" for clock, count in domain_count.items())
              + f" registers, {len(foreign)} reset from another domain or unclassified; " + figure)

    return lines, ("PASS " if not failures else "FAIL ") + figure


def main(level, netlist, result, *box_netlists):
    print(f"sync_reset: reading {level} from {netlist}")
    try:
        modules = parse(open(netlist).read())
        boxes = {}
        for path in box_netlists:
            print(f"sync_reset: reading the ports of {path}")
            boxes.update(parse(open(path).read()))
        for name, module in modules.items():
            if not module.instances and not module.assigns:
                boxes.setdefault(name, module)
        if level not in modules:
            raise NetlistError(f"no module {level}")
        flat = {"instances": [], "assigns": []}
        flatten(modules, boxes, modules[level], "", {}, flat)
        lines, figure = check(level, modules[level], flat, boxes)
    except (NetlistError, OSError) as error:
        lines, figure = [], f"{level} cannot be read, {error}"

    for line in lines:
        print(f"sync_reset: {line}")
    verdict = "PASS" if figure.startswith("PASS") else "FAIL"
    figure = figure.removeprefix("PASS ").removeprefix("FAIL ")
    print(f"sync_reset: {verdict} {figure}")
    with open(result, "w") as out:
        out.write(f"{verdict} {figure}\n")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    if len(sys.argv) < 4:
        sys.exit("usage: check.py LEVEL NETLIST RESULT [PARTITION_NETLIST ...]")
    sys.exit(main(*sys.argv[1:]))
