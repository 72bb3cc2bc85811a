#!/usr/bin/env python3
"""Netlist lists and broken copies for the gate-level benches"""

import argparse
import re
import sys

COMMENT = re.compile(r"\\\S+|/\*.*?\*/|//[^\n]*", re.S)
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
DECLARATIONS = ("input", "output", "inout", "wire")
SEQUENTIAL_PRIMITIVES = re.compile(r"\bihp_(dff|latch)\w*\s*\(\s*\w+\s*,\s*notifier\b")
FLOP_PRIMITIVE = re.compile(r"\bihp_dff\w*\s*\(")
MEMORY_WRAPPER = "SRAM_1P_behavioral_bm_bist"
SRAM_SCOPE = "i_" + MEMORY_WRAPPER
CLAMP_INSTANCE = re.compile(r"u_clamp_\w+\.")
SPARE_INSTANCE = "spare_"
REGISTER_NAME = re.compile(r"\$_S?DFFE?_[PN]([PN][01])?[PN]?_$")


class NetlistError(Exception):
    pass


class Bit:
    """One bit of a connection: a scalar net, a bit of a vector or a constant."""

    def __init__(self, name, index=None, constant=None):
        self.name = name
        self.index = index
        self.constant = constant

    def key(self):
        return (self.name, self.index)

    def reference(self):
        name = self.name + " " if self.name.startswith("\\") else self.name
        return name if self.index is None else f"{name}[{self.index}]"

    def text(self):
        if self.constant is not None:
            return self.constant
        name = self.name.lstrip("\\")
        return name if self.index is None else f"{name}[{self.index}]"


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []

    def port_bits(self, direction):
        bits = []
        for port in self.ports:
            if self.directions.get(port) != direction:
                continue
            width = self.widths.get(port)
            if width is None:
                bits.append(Bit(port))
            else:
                msb, lsb = width
                step = -1 if msb >= lsb else 1
                bits.extend(Bit(port, index) for index in range(msb, lsb + step, step))
        return bits


class Instance:
    def __init__(self, cell, name, pins, line):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.line = line

    def reference(self):
        return self.name + " " if self.name.startswith("\\") else self.name

    def text(self):
        return self.name.lstrip("\\")


# Read the kit's models
def read_models(paths):
    """Return {cell: {"outputs": [...], "sequential": bool, "flop": bool, "memory": bool}}."""
    models = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        for match in re.finditer(r"^\s*module\s+(\w+)\s*(.*?)^\s*endmodule", text, re.M | re.S):
            name, body = match.group(1), match.group(2)
            outputs = []
            for declaration in re.finditer(r"\boutput\b([^;]*);", body):
                names = re.sub(r"\b(wire|reg)\b|\[[^\]]*\]", " ", declaration.group(1))
                outputs.extend(part.strip() for part in names.split(",") if part.strip())
            models[name] = {
                "outputs": outputs,
                "sequential": bool(SEQUENTIAL_PRIMITIVES.search(body)),
                "flop": bool(FLOP_PRIMITIVE.search(body)),
                "memory": re.search(r"\b" + MEMORY_WRAPPER + r"\b", body) is not None,
            }
    if not models:
        raise NetlistError("no modules in the cell models")
    return models


# Read a netlist of one module
def tokens(path):
    with open(path) as handle:
        text = handle.read()

    # Blank out comments, keeping their line breaks so that line numbers hold
    # Escaped names are matched first and kept, so that a slash in one is not taken for a comment.
    text = COMMENT.sub(lambda match: match.group(0) if match.group(0).startswith("\\")
                       else "\n" * match.group(0).count("\n"), text)
    line = 1
    position = 0
    for match in TOKEN.finditer(text):
        line += text.count("\n", position, match.start())
        position = match.start()
        yield match.group(0), line


class Parser:
    def __init__(self, path):
        self.path = path
        self.stream = list(tokens(path))
        self.position = 0

    def fail(self, message):
        line = self.stream[min(self.position, len(self.stream) - 1)][1] if self.stream else 0
        raise NetlistError(f"{self.path}:{line}: {message}")

    def peek(self):
        return self.stream[self.position][0] if self.position < len(self.stream) else None

    def take(self, expected=None):
        if self.position >= len(self.stream):
            self.fail("unexpected end of file")
        token = self.stream[self.position][0]
        if expected is not None and token != expected:
            self.fail(f"expected '{expected}', found '{token}'")
        self.position += 1
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.fail(f"expected a number, found '{token}'")
        return int(token)

    def module(self):
        self.take("module")
        module = Module(self.take())
        self.take("(")
        while self.peek() != ")":
            module.ports.append(self.take())
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            if self.peek() is None:
                self.fail("no endmodule")
            if self.peek() in DECLARATIONS:
                self.declaration(module)
            else:
                self.instance(module)
        self.take("endmodule")
        if self.peek() is not None:
            self.fail(f"text after endmodule: '{self.peek()}'")
        return module

    def declaration(self, module):
        kind = self.take()
        width = None
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
            width = (msb, lsb)
        while True:
            name = self.take()
            if kind != "wire":
                module.directions[name] = kind
            if width is not None:
                module.widths[name] = width
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def instance(self, module):
        line = self.stream[self.position][1]
        cell = self.take()
        if not re.match(r"[A-Za-z_]", cell):
            self.fail(f"cannot read statement at '{cell}'")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression() if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(Instance(cell, name, pins, line))

    def expression(self):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression())
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        token = self.take()
        if "'" in token:
            return [Bit(None, constant=token)]
        if not (token.startswith("\\") or re.match(r"[A-Za-z_]", token)):
            self.fail(f"cannot read connection at '{token}'")
        if self.peek() == "[":
            self.take("[")
            index = self.number()
            self.take("]")
            return [Bit(token, index)]
        return [Bit(token)]


def read_netlist(path):
    return Parser(path).module()


def check_cells(module, models):
    unknown = sorted({instance.cell for instance in module.instances
                      if instance.cell not in models and instance.cell != "cls_core"})
    if unknown:
        raise NetlistError(f"{module.name}: no model for {', '.join(unknown)}")


def output_bits(module, models):
    """Every net that an output pin of a cell or SRAM of the module drives, once."""
    seen = set()
    bits = []
    for instance in module.instances:
        model = models.get(instance.cell)
        if model is None:
            continue
        for pin in model["outputs"]:
            for bit in instance.pins.get(pin, []):
                if bit.constant is None and bit.key() not in seen:
                    seen.add(bit.key())
                    bits.append(bit)
    return bits


# Write SystemVerilog pieces
def quoted(text):
    return '"' + text.replace("\\", "\\\\").replace('"', '\\"') + '"'


def vector(lines, name, references, labels):
    """A wire of the given references, bit i being references[i], and a name table."""
    count = len(references)
    lines.append(f"  localparam int {name.upper()}_BITS = {count};")
    lines.append(f"  wire [{count - 1}:0] {name} = {{")
    lines.extend(f"    {reference}," for reference in reversed(references[1:]))
    lines.append(f"    {references[0]}}};")
    lines.append(f"  function automatic string {name}_name(input int index);")
    lines.append("    case (index)")
    lines.extend(f"      {index}: return {quoted(label)};" for index, label in enumerate(labels))
    lines.append("      default: return \"?\";")
    lines.append("    endcase")
    lines.append("  endfunction")
    lines.append("")


def chunked_tasks(lines, name, statements, counter=None, size=4000):
    """Split long statement lists into tasks, so that no task body grows too large."""
    parts = [statements[start:start + size] for start in range(0, len(statements), size)] or [[]]
    argument = f"inout int {counter}" if counter else ""
    for number, part in enumerate(parts):
        lines.append(f"  task automatic {name}_{number}({argument});")
        lines.extend(f"    {statement}" for statement in part)
        lines.append("  endtask")
    lines.append(f"  task automatic {name}({argument});")
    lines.extend(f"    {name}_{number}({counter or ''});" for number in range(len(parts)))
    lines.append("  endtask")
    lines.append("")


def notifier_toggle(path):
    return f"{path}.notifier = ({path}.notifier === 1'b0) ? 1'b1 : 1'b0;"


def state_statements(scope, module, models):
    """Statements that set every sequential cell and SRAM of a module to X."""
    statements = []
    for instance in module.instances:
        model = models.get(instance.cell)
        if model is None:
            continue
        path = f"{scope}.{instance.reference()}"
        if model["sequential"]:
            statements.append(notifier_toggle(path))
        if model["memory"]:
            memory = f"{path}.{SRAM_SCOPE}"
            statements.append(f"foreach ({memory}.memory[word]) {memory}.memory[word] = 'x;")
            statements.append(f"{memory}.dr_r = 'x;")
    return statements


def drivers(module, models):
    """The cell that drives each net of a module."""
    driving = {}
    for cell in module.instances:
        for pin in models.get(cell.cell, {}).get("outputs", []):
            for bit in cell.pins.get(pin, []):
                driving[bit.key()] = cell
    return driving


def clock_port(models, driving, instance):
    """The input port that clocks a sequential cell, through buffers and inverters."""
    pins = [pin for pin in ("CLK", "GATE", "GATE_N") if pin in instance.pins]
    if not pins:
        raise NetlistError(f"{instance.text()} has no clock pin")
    bit = instance.pins[pins[0]][0]
    for _ in range(100):
        driver = driving.get(bit.key())
        if driver is None:
            return bit.text()
        inputs = [pin for pin in driver.pins if pin not in models[driver.cell]["outputs"]]
        if len(inputs) != 1:
            raise NetlistError(f"clock of {instance.text()} passes {driver.text()} ({driver.cell})")
        bit = driver.pins[inputs[0]][0]
    raise NetlistError(f"clock of {instance.text()} does not reach a port")


def flops(module, models):
    return [instance for instance in module.instances
            if models.get(instance.cell, {}).get("flop")]


def held_in_reset(instance, driving):
    """Whether a flop's reset pin is tied to its asserted level, so that it holds no state.

    Spare flops are made so: their RESET_B comes from a tie-low cell and they hold 0 from
    time 0, so they cannot start unknown and are left out of the state that must."""
    bits = instance.pins.get("RESET_B")
    if not bits:
        return False
    bit = bits[0]
    if bit.constant is not None:
        return bit.constant.endswith("0")
    driver = driving.get(bit.key())
    return driver is not None and driver.cell.endswith("_tielo")


def state_flops(module, models):
    """The flops of a module that hold state, and the number left out as held in reset."""
    driving = drivers(module, models)
    all_flops = flops(module, models)
    kept = [instance for instance in all_flops if not held_in_reset(instance, driving)]
    return kept, len(all_flops) - len(kept)


def report_spare_flops(level, kept, held):
    """Print the spare flops whose reset is connected, which a metal revision has put to use."""
    used = [instance for instance in kept if instance.text().startswith(SPARE_INSTANCE)]
    for instance in used:
        reset = instance.pins.get("RESET_B")
        net = reset[0].text() if reset else "no reset pin"
        print(f"gls_netlist: {level} spare flop {instance.text()} ({instance.cell}) has its reset on {net}, "
              f"so it starts unknown")
    print(f"gls_netlist: {level}: {len(used)} spare flops with their reset connected, "
          f"{held} flops held in reset by a tie left out")


def memories(module, models):
    return [instance for instance in module.instances
            if models.get(instance.cell, {}).get("memory")]


def clamp_enable(top):
    """The clamp enable of the sequencer, as the flop output and whether it is stored inverted."""
    candidates = [instance for instance in top.instances if instance.text().startswith("u_sequencer.iso_enable$")]
    if len(candidates) != 1:
        raise NetlistError(f"{len(candidates)} flops named u_sequencer.iso_enable in {top.name}")
    flop = candidates[0]
    match = REGISTER_NAME.search(flop.text())
    if not match or not match.group(1):
        raise NetlistError(f"cannot tell the reset value of {flop.text()}")
    inverted = match.group(1)[1] == "1"
    return flop, inverted


def write_lists(args):
    models = read_models(args.models)
    core = read_netlist(args.core)
    top = read_netlist(args.top)
    if core.name != "cls_core" or top.name != "jbig2_cls":
        raise NetlistError(f"expected cls_core and jbig2_cls, found {core.name} and {top.name}")
    check_cells(core, models)
    check_cells(top, models)
    instances = [instance for instance in top.instances if instance.cell == "cls_core"]
    if len(instances) != 1 or instances[0].text() != "u_core":
        raise NetlistError("the top netlist must hold exactly one cls_core, named u_core")
    if set(instances[0].pins) != set(core.ports):
        raise NetlistError("the pins of u_core differ from the ports of cls_core: "
                           + " ".join(sorted(set(instances[0].pins) ^ set(core.ports))))
    core_scope = "dut.u_core"

    # Force every driven net of the core to X while its supply is off
    driven = output_bits(core, models)
    lines = ["// Generated by scripts/gls_netlist.py; do not edit", ""]
    lines.append(f"  localparam int CORE_FORCED_NETS = {len(driven)};")
    lines.append("")
    chunked_tasks(lines, "core_force_unknown", [f"force {core_scope}.{bit.reference()} = 1'bx;" for bit in driven])
    chunked_tasks(lines, "core_release", [f"release {core_scope}.{bit.reference()};" for bit in driven])

    # Set the state of every flop and SRAM to X
    core_state = state_statements(core_scope, core, models)
    top_state = state_statements("dut", top, models)
    chunked_tasks(lines, "core_state_unknown", core_state)
    chunked_tasks(lines, "top_state_unknown", top_state)

    # Cells of the top clocked by clk, whose state rst_n alone must restore
    sequential = [instance for instance in top.instances if models.get(instance.cell, {}).get("sequential")]
    driving = drivers(top, models)
    clocks = {instance.name: clock_port(models, driving, instance) for instance in sequential}
    on_clk = [instance for instance in sequential if clocks[instance.name] == "clk"]
    clock_ports = set(clocks.values())
    if clock_ports != {"clk", "axil_clk"}:
        raise NetlistError(f"top sequential cells are clocked from {sorted(clock_ports)}")
    chunked_tasks(lines, "top_state_unknown_clk",
                  [notifier_toggle(f"dut.{instance.reference()}") for instance in on_clk])

    # Input pins of the core
    inputs = core.port_bits("input")
    vector(lines, "core_inputs", [f"{core_scope}.{bit.reference()}" for bit in inputs],
           [bit.text() for bit in inputs])

    # Output ports of the top
    outputs = top.port_bits("output")
    vector(lines, "top_outputs", [f"dut.{bit.reference()}" for bit in outputs], [bit.text() for bit in outputs])

    # Flops of both levels
    # Flops whose reset is tied asserted (the spare flops) hold no state and are left out
    top_flops, top_held = state_flops(top, models)
    core_flops, core_held = state_flops(core, models)
    report_spare_flops("core", core_flops, core_held)
    report_spare_flops("top", top_flops, top_held)
    vector(lines, "top_flops", [f"dut.{instance.reference()}.Q" for instance in top_flops],
           [instance.text() for instance in top_flops])
    unknown_checks = [f"if ($isunknown({core_scope}.{instance.reference()}.Q)) unknown++;" for instance in core_flops]
    chunked_tasks(lines, "count_unknown_core_flops", unknown_checks, counter="unknown")
    lines.append(f"  localparam int CORE_FLOPS = {len(core_flops)};")

    # SRAM contents, sampled at both ends and in the middle of each array
    sram_checks = []
    for instance in memories(core, models):
        memory = f"{core_scope}.{instance.reference()}.{SRAM_SCOPE}"
        sram_checks.append(f"if (!$isunknown({memory}.dr_r) || !$isunknown({memory}.memory[0]) || "
                           f"!$isunknown({memory}.memory[$size({memory}.memory) / 2]) || "
                           f"!$isunknown({memory}.memory[$size({memory}.memory) - 1])) known++;")
    chunked_tasks(lines, "count_known_srams", sram_checks, counter="known")
    lines.append(f"  localparam int CORE_SRAMS = {len(sram_checks)};")

    # Clamp enable as the sequencer stores it
    flop, inverted = clamp_enable(top)
    operator = "~" if inverted else ""
    lines.append(f"  wire clamps_set = {operator}dut.{flop.reference()}.Q;")
    lines.append("")

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"gls_netlist: {len(driven)} core nets to force, {len(core_flops)} core flops, "
          f"{len(sram_checks)} SRAMs, {len(core_state)} core state statements, "
          f"{len(inputs)} core input bits, {len(outputs)} top output bits, {len(top_flops)} top flops, "
          f"{core_held} core and {top_held} top flops held in reset by a tie left out, "
          f"{len(on_clk)} top cells on clk, clamp enable {'inverted ' if inverted else ''}from {flop.text()}")


# Broken copies
def replace_instance(path, instance, text, output):
    with open(path) as handle:
        lines = handle.read().split("\n")
    start = instance.line - 1
    end = start
    while not lines[end].rstrip().endswith(";"):
        end += 1
    if instance.name not in lines[start]:
        raise NetlistError(f"{instance.text()} not found at line {instance.line} of {path}")
    lines[start:end + 1] = [text]
    with open(output, "w") as handle:
        handle.write("\n".join(lines))


def connection(bits):
    references = [bit.reference() if bit.constant is None else bit.constant for bit in bits]
    return references[0] if len(references) == 1 else "{" + ", ".join(references) + "}"


def bypass_clamp(args):
    """Copy the top netlist with the clamp cell of one core output replaced by a buffer."""
    models = read_models(args.models)
    top = read_netlist(args.top)
    check_cells(top, models)
    core = next(instance for instance in top.instances if instance.cell == "cls_core")
    if args.port not in core.pins or len(core.pins[args.port]) != 1:
        raise NetlistError(f"u_core has no single-bit pin {args.port}")
    net = core.pins[args.port][0].key()
    clamps = [instance for instance in top.instances
              if CLAMP_INSTANCE.match(instance.text())
              and any(bit.key() == net for pin, bits in instance.pins.items()
                      if pin not in models[instance.cell]["outputs"] for bit in bits)]
    if len(clamps) != 1:
        raise NetlistError(f"{len(clamps)} clamp cells take u_core pin {args.port}")
    clamp = clamps[0]
    pin_out = models[clamp.cell]["outputs"]
    if len(pin_out) != 1:
        raise NetlistError(f"clamp cell {clamp.cell} has {len(pin_out)} outputs")
    source = next(pin for pin, bits in clamp.pins.items() if any(bit.key() == net for bit in bits))
    if clamp.cell.startswith("sg13g2_nor2b"):
        raise NetlistError(f"{clamp.text()} inverts the data pin {source}, so a buffer cannot replace it")
    text = (f" sg13g2_buf_1 {clamp.reference()} (.A({connection(clamp.pins[source])}),\n"
            f"    .X({connection(clamp.pins[pin_out[0]])}));")
    replace_instance(args.top, clamp, text, args.output)
    print(f"gls_netlist: clamp {clamp.text()} ({clamp.cell}) of u_core pin {args.port} replaced by a buffer "
          f"in {args.output}")


def cut_reset(args):
    """Copy a netlist with the reset pin of one flop tied high."""
    models = read_models(args.models)
    netlist = read_netlist(args.netlist)
    check_cells(netlist, models)
    matches = [instance for instance in netlist.instances
               if instance.text().startswith(args.flop + "$") and models[instance.cell]["flop"]]
    if len(matches) != 1:
        raise NetlistError(f"{len(matches)} flops named {args.flop} in {args.netlist}")
    flop = matches[0]
    if "RESET_B" not in flop.pins:
        raise NetlistError(f"{flop.text()} has no RESET_B pin")
    reset = connection(flop.pins["RESET_B"])
    flop.pins["RESET_B"] = [Bit(None, constant="1'b1")]
    pins = ",\n    ".join(f".{pin}({connection(bits)})" for pin, bits in flop.pins.items())
    text = f" {flop.cell} {flop.reference()} ({pins});"
    replace_instance(args.netlist, flop, text, args.output)
    print(f"gls_netlist: RESET_B of {flop.text()} cut from {reset} and tied high in {args.output}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    lists = commands.add_parser("lists", help="write the force, flop and port lists as a bench include")
    lists.add_argument("--core", required=True, help="netlist of cls_core")
    lists.add_argument("--top", required=True, help="netlist of jbig2_cls")
    lists.add_argument("--models", nargs="+", required=True, help="cell and SRAM models")
    lists.add_argument("--output", required=True)
    lists.set_defaults(run=write_lists)

    clamp = commands.add_parser("bypass-clamp", help="copy the top netlist with one clamp replaced by a buffer")
    clamp.add_argument("--top", required=True)
    clamp.add_argument("--models", nargs="+", required=True)
    clamp.add_argument("--port", default="m_axis_tvalid", help="u_core output pin whose clamp goes")
    clamp.add_argument("--output", required=True)
    clamp.set_defaults(run=bypass_clamp)

    reset = commands.add_parser("cut-reset", help="copy a netlist with the reset of one flop tied high")
    reset.add_argument("--netlist", required=True)
    reset.add_argument("--models", nargs="+", required=True)
    reset.add_argument("--flop", default="u_axil.s_axil_rvalid", help="register name ahead of its $ suffix")
    reset.add_argument("--output", required=True)
    reset.set_defaults(run=cut_reset)

    args = parser.parse_args()
    try:
        args.run(args)
    except NetlistError as error:
        sys.exit(f"gls_netlist: FAIL: {error}")


if __name__ == "__main__":
    main()
