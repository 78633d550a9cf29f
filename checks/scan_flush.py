#!/usr/bin/env python3
# ============================================================================
# scan_flush.py : scan chain trace and shift simulation of a netlist
# ============================================================================
import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT_FILES = ["asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
             "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
             "asap7sc7p5t_SEQ_RVT_TT_220101.v"]
MACRO_MODELS = ["rtl/models/fakeram7_256x256.sv", "rtl/models/fakeregfile_128x64.sv"]
PARTITION = "bcjr_engine"
CLOCK_HALF_NS = 5
FLOP_DELAY_NS = 0.01


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Verilog reading
# ----------------------------------------------------------------------------
IDENTIFIER = re.compile(r"\\\S+|[A-Za-z_][\w$]*")
KEYWORDS = {"logic", "wire", "reg", "signed", "not", "and", "or", "buf", "nand", "nor", "xor",
            "xnor", "always", "always_ff", "always_comb", "initial", "function", "if", "else",
            "case", "for", "assign"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")


def tokens(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)
    return TOKEN.findall(text)


def plain(name):
    if name.startswith("\\"):
        body = name[1:]
        return body if re.fullmatch(r"[A-Za-z_][\w$]*", body) else name
    return name


def constant_bits(text):
    width, _, value = text.partition("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    width = int(width) if width else 32
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(d, 16), "04b") if d not in "xXzZ" else d * 4 for d in digits)
    else:
        bits = format(int(digits, 8 if base == "o" else 10), "b")
    bits = bits.rjust(width, "0")[-width:]
    return ["1'b" + bit.lower() for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []

    def bits_of(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, i) for i in range(msb, lsb + step, step)]
        return [name]


def parse_expression(module, toks, pos):
    token = toks[pos]
    if token == "{":
        bits = []
        pos += 1
        while toks[pos] != "}":
            part, pos = parse_expression(module, toks, pos)
            bits += part
            if toks[pos] == ",":
                pos += 1
        return bits, pos + 1
    if "'" in token:
        return constant_bits(token), pos + 1
    if token == ")":
        return [], pos
    name = plain(token)
    pos += 1
    if pos < len(toks) and toks[pos] == "[":
        high = int(toks[pos + 1])
        if toks[pos + 2] == ":":
            low = int(toks[pos + 3])
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, i) for i in range(high, low + step, step)], pos + 5
        return ["%s[%d]" % (name, high)], pos + 3
    return module.bits_of(name), pos


def read_verilog(path, ansi_ok=False):
    """Modules of a structural or simple RTL file: ports, instances, assigns."""
    toks = tokens(path)
    modules = {}
    pos = 0
    module = None
    while pos < len(toks):
        token = toks[pos]
        if token in ("module", "primitive"):
            module = Module(toks[pos + 1])
            modules[module.name] = module
            pos += 2
            if toks[pos] == "#":
                depth = 0
                while True:
                    depth += toks[pos] == "("
                    depth -= toks[pos] == ")"
                    pos += 1
                    if depth == 0 and toks[pos - 1] == ")":
                        break
            pos = read_header(module, toks, pos, ansi_ok)
            continue
        if token in ("endmodule", "endprimitive"):
            module = None
            pos += 1
            continue
        if token in ("specify", "table"):
            pos = toks.index("end" + token, pos) + 1
            continue
        if module is None or token in ("begin", "end"):
            pos += 1
            continue
        end = pos
        while end < len(toks) and toks[end] not in (";", "endmodule"):
            end += 1
        read_statement(module, toks[pos:end])
        pos = end + 1 if end < len(toks) and toks[end] == ";" else end
    return modules


def read_header(module, toks, pos, ansi_ok):
    end = pos
    depth = 0
    while True:
        depth += toks[end] == "("
        depth -= toks[end] == ")"
        end += 1
        if depth == 0:
            break
    header = toks[pos + 1:end - 1]
    direction = None
    width = None
    index = 0
    while index < len(header):
        token = header[index]
        if token in ("input", "output", "inout"):
            direction = token
            width = None
        elif token == "[":
            width = (int(header[index + 1]), int(header[index + 3]))
            index += 4
        elif token in ("logic", "wire", "reg", "signed", ","):
            pass
        else:
            name = plain(token)
            module.port_order.append(name)
            if direction is not None and ansi_ok:
                module.ports[name] = direction
                if width:
                    module.ranges[name] = width
        index += 1
    return end + 1


def read_statement(module, statement):
    if not statement:
        return
    head = statement[0]
    if head in ("input", "output", "inout", "wire", "reg", "logic", "supply0", "supply1", "tri"):
        width = None
        index = 1
        if index < len(statement) and statement[index] == "[":
            width = (int(statement[index + 1]), int(statement[index + 3]))
            index += 5
        depth = 0
        for token in statement[index:]:
            depth += (token == "[") - (token == "]")
            if depth or token == "]" or not IDENTIFIER.fullmatch(token) or token in KEYWORDS:
                continue
            name = plain(token)
            if width:
                module.ranges[name] = width
            if head in ("input", "output", "inout"):
                module.ports[name] = head
        return
    if head == "assign":
        equal = statement.index("=")
        left, _ = parse_expression(module, statement, 1)
        right, _ = parse_expression(module, statement, equal + 1)
        module.assigns.append((left, right))
        return
    if len(statement) < 3 or head in KEYWORDS or not IDENTIFIER.fullmatch(head):
        return
    cell = head
    index = 1
    if not IDENTIFIER.fullmatch(statement[index]) or statement[index + 1] != "(":
        return
    name = plain(statement[index])
    pins = {}
    index += 2
    while index < len(statement) and statement[index] == ".":
        pin = statement[index + 1]
        bits, index = parse_expression(module, statement, index + 3)
        pins[pin] = bits
        index += 1
        if statement[index] == ",":
            index += 1
    module.instances[name] = (cell, pins)


# ----------------------------------------------------------------------------
# Cell library
# ----------------------------------------------------------------------------
class Library:
    def __init__(self, cells_dir, partition=None):
        self.cells = {}
        self.kit_files = []
        for name in KIT_FILES:
            path = os.path.join(cells_dir, name)
            if not os.path.isfile(path):
                raise CheckError("cell model %s is missing" % path)
            self.kit_files.append(path)
            for module in read_verilog(path).values():
                self.cells[module.name] = module
        self.macro_files = []
        for name in MACRO_MODELS:
            path = os.path.join(ROOT, name)
            self.macro_files.append(path)
            for module in read_verilog(path, ansi_ok=True).values():
                self.cells[module.name] = module
        if partition is not None:
            self.cells[partition.name] = partition

    def kit_name(self, cell):
        return re.sub(r"_ASAP7_75t_(L|SL|R)$", "_ASAP7_75t_R", cell)

    def model(self, cell):
        return self.cells.get(cell) or self.cells.get(self.kit_name(cell))

    def direction(self, cell, pin):
        model = self.model(cell)
        if model is None:
            raise CheckError("no model for cell %s" % cell)
        return model.ports.get(re.sub(r"\[\d+\]$", "", pin))


def is_buffer(cell):
    return re.match(r"(BUF|HB\d)", cell) is not None


def is_inverter(cell):
    return re.match(r"(CK)?INV", cell) is not None


def is_scan_flop(cell):
    return cell.startswith("SDF")


def is_flop(cell):
    return cell.startswith("SDF") or cell.startswith("DFF")


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self, module, library):
        self.module = module
        self.library = library
        parent = {}

        def find(bit):
            while parent.get(bit, bit) != bit:
                parent[bit] = parent.get(parent[bit], parent[bit])
                bit = parent[bit]
            return bit

        for left, right in module.assigns:
            for a, b in zip(left, right):
                ra, rb = find(a), find(b)
                if ra != rb:
                    parent[ra] = rb
        self.find = find
        self.loads = {}
        self.driver = {}
        self.pin_net = {}
        for name, (cell, pins) in module.instances.items():
            for pin, bits in pins.items():
                width = len(bits)
                for offset, bit in enumerate(bits):
                    pin_bit = pin if width == 1 and not self.is_bus(cell, pin) else \
                        "%s[%d]" % (pin, self.pin_index(cell, pin, width, offset))
                    net = find(bit)
                    self.pin_net[(name, pin_bit)] = net
                    if library.direction(cell, pin) == "output":
                        self.driver[net] = (name, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((name, pin_bit))
        self.port_bit = {}
        for port, direction in module.ports.items():
            for bit in module.bits_of(port):
                self.port_bit.setdefault(find(bit), []).append((bit, direction))

    def is_bus(self, cell, pin):
        model = self.library.model(cell)
        return model is not None and pin in model.ranges

    def pin_index(self, cell, pin, width, offset):
        model = self.library.model(cell)
        if model is not None and pin in model.ranges:
            msb, lsb = model.ranges[pin]
            return msb - offset if msb >= lsb else msb + offset
        return width - 1 - offset

    def net(self, bit):
        return self.find(bit)

    def output_net(self, instance, pin):
        return self.pin_net.get((instance, pin))

    def input_port(self, net):
        for bit, direction in self.port_bit.get(net, []):
            if direction == "input":
                return bit
        return None


# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------
class Tracer:
    """Follows scan data from a scan_in bit to a scan_out bit of one netlist."""

    def __init__(self, netlist, partition_tracer=None):
        self.netlist = netlist
        self.partition = partition_tracer
        self.cache = {}

    def endpoints(self, net, parity):
        found = []
        seen = set()
        stack = [(net, parity)]
        while stack:
            net, parity = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for bit, direction in self.netlist.port_bit.get(net, []):
                if direction == "output" and bit.startswith("scan_out["):
                    found.append(("port", bit, parity))
            for instance, pin in self.netlist.loads.get(net, []):
                cell = self.netlist.module.instances[instance][0]
                if (is_buffer(cell) or is_inverter(cell)) and pin == "A":
                    output = self.netlist.output_net(instance, "Y")
                    if output is not None:
                        stack.append((output, parity ^ is_inverter(cell)))
                elif is_scan_flop(cell) and pin == "SI":
                    found.append(("flop", instance, parity))
                elif cell == PARTITION and pin.startswith("scan_in["):
                    found.append(("partition", (instance, pin), parity))
        return found

    def trace(self, start):
        """Returns (flops, parity, end bit); flops as instance paths."""
        if start in self.cache:
            return self.cache[start]
        net = self.netlist.net(start)
        flops = []
        visited = set()
        parity = 0
        where = start
        while True:
            found = self.endpoints(net, parity)
            if not found:
                raise CheckError("chain from %s ends after %s: no SI pin or scan_out port is reached"
                                 % (start, where))
            if len(found) > 1:
                raise CheckError("chain from %s forks after %s into %s"
                                 % (start, where, ", ".join(str(item[1]) for item in found)))
            kind, target, parity = found[0]
            if kind == "port":
                result = (flops, parity, target)
                self.cache[start] = result
                return result
            if kind == "flop":
                if target in visited:
                    raise CheckError("chain from %s loops at %s" % (start, target))
                visited.add(target)
                flops.append(target)
                cell = self.netlist.module.instances[target][0]
                pin = "QN" if "QN" in self.netlist.module.instances[target][1] else "Q"
                parity ^= pin == "QN"
                net = self.netlist.output_net(target, pin)
                where = target
                if net is None:
                    raise CheckError("chain from %s stops at %s: %s has no %s net"
                                     % (start, target, cell, pin))
            else:
                instance, pin = target
                inner, inner_parity, inner_end = self.partition.trace(pin)
                flops += ["%s/%s" % (instance, flop) for flop in inner]
                parity ^= inner_parity
                net = self.netlist.output_net(instance, inner_end)
                where = "%s/%s" % (instance, inner_end)
                if net is None:
                    raise CheckError("chain from %s stops at %s: the pin is not connected"
                                     % (start, where))

    def clock_of(self, flop):
        """Clock port that reaches a flop's CLK pin through buffers and gates."""
        path = flop.split("/", 1) if self.partition is not None else [flop]
        if len(path) == 2 and path[0] in self.netlist.module.instances and \
                self.netlist.module.instances[path[0]][0] == PARTITION:
            inner = self.partition.clock_of(path[1])
            net = self.netlist.output_net(path[0], inner) if inner else None
            return self.clock_from(net)
        return self.clock_from(self.netlist.output_net(flop, "CLK"))

    def clock_from(self, net):
        for _ in range(64):
            if net is None:
                return None
            port = self.netlist.input_port(net)
            if port is not None:
                return port
            if net not in self.netlist.driver:
                return None
            instance, pin = self.netlist.driver[net]
            cell = self.netlist.module.instances[instance][0]
            if is_buffer(cell) or is_inverter(cell):
                net = self.netlist.output_net(instance, "A")
            elif cell.startswith("ICG"):
                net = self.netlist.output_net(instance, "CLK")
            else:
                return None
        return None

    def flops(self, scan):
        found = []
        for name, (cell, _) in self.netlist.module.instances.items():
            if is_flop(cell) and is_scan_flop(cell) == scan:
                found.append(name)
            elif cell == PARTITION:
                found += ["%s/%s" % (name, flop) for flop in self.partition.flops(scan)]
        return found


# ----------------------------------------------------------------------------
# Simulation sources
# ----------------------------------------------------------------------------
def simulation_netlist(source, target, library):
    """Copy of a netlist with flip-flops renamed to their delayed wrappers and
    unconnected physical cells left out. Returns the cell names it uses."""
    used = set()
    statement = re.compile(r"^(\s*)([A-Za-z_]\w*)(\s+)(\\\S+|[A-Za-z_][\w$]*)(\s*\()(.*)$")
    with open(source) as handle, open(target, "w") as out:
        for line in handle:
            match = statement.match(line)
            if match and match.group(2) not in ("module", "input", "output", "wire", "assign",
                                                "inout", "reg"):
                cell = match.group(2)
                if re.match(r"\s*\)\s*;", match.group(6)):
                    continue
                if is_flop(cell) and library.model(cell) is not None:
                    line = "%s%s_sim%s%s%s%s\n" % (match.group(1), cell, match.group(3),
                                                 match.group(4), match.group(5), match.group(6))
                    used.add(cell + "_sim")
                else:
                    used.add(cell)
            out.write(line)
    return used


def wrapper_file(path, used, library):
    """Modules for the cells that the kit models only in their R flavor, and
    delayed wrappers for every flip-flop."""
    lines = ["`timescale 1ns/1ps", ""]
    missing = []
    for cell in sorted(used):
        if cell in library.cells:
            continue
        delayed = cell.endswith("_sim")
        name = cell[:-4] if delayed else cell
        kit = library.kit_name(name)
        if kit not in library.cells:
            missing.append(name)
            continue
        model = library.cells[kit]
        inputs = [pin for pin in model.port_order if model.ports.get(pin) == "input"]
        outputs = [pin for pin in model.port_order if model.ports.get(pin) == "output"]
        lines.append("module %s (%s);" % (cell, ", ".join(model.port_order)))
        if inputs:
            lines.append("  input %s;" % ", ".join(inputs))
        if outputs:
            lines.append("  output %s;" % ", ".join(outputs))
        if delayed:
            lines.append("  wire %s;" % ", ".join(pin + "_kit" for pin in outputs))
            lines.append("  %s kit (%s);" % (kit, ", ".join(
                ".%s(%s)" % (pin, pin + "_kit" if pin in outputs else pin) for pin in model.port_order)))
            for pin in outputs:
                lines.append("  assign #%g %s = %s_kit;" % (FLOP_DELAY_NS, pin, pin))
        else:
            lines.append("  %s kit (%s);" % (kit, ", ".join(".%s(%s)" % (pin, pin) for pin in model.port_order)))
        lines.append("endmodule")
        lines.append("")
    if missing:
        raise CheckError("no simulation model for cells: %s" % ", ".join(sorted(missing)))
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def testbench(path, module, chains, cycles, seed):
    clocks = [port for port in module.port_order if port.startswith("clk_")]
    resets = [port for port in module.port_order if port.startswith("rst_")]
    lines = ["`timescale 1ns/1ps", "", "module scan_flush_tb;", ""]
    for port in module.port_order:
        width = ""
        if port in module.ranges:
            msb, lsb = module.ranges[port]
            width = "[%d:%d] " % (msb, lsb)
        kind = "logic" if module.ports[port] == "input" else "wire"
        lines.append("  %s %s%s;" % (kind, width, port))
    count = len(chains)
    lines += ["",
              "  localparam int CHAINS = %d;" % count,
              "  localparam int CYCLES = %d;" % cycles,
              "",
              "  int          length [CHAINS];",
              "  bit          parity [CHAINS];",
              "  int          index [CHAINS];",
              "  bit          history [CHAINS][CYCLES];",
              "  int          errors [CHAINS];",
              "  int          checked [CHAINS];",
              "  int          first [CHAINS];",
              "  logic [31:0] state [CHAINS];",
              "",
              "  %s dut (%s);" % (module.name, ", ".join(".%s(%s)" % (p, p) for p in module.port_order)),
              ""]
    lines.append("  // shift mode, every clock at 10 ns")
    for clock in clocks:
        lines.append("  initial %s = 1'b0;" % clock)
        lines.append("  always #%d %s = ~%s;" % (CLOCK_HALF_NS, clock, clock))
    lines += ["", "  initial begin"]
    for port in module.port_order:
        if module.ports[port] != "input" or port in clocks or port == "scan_in":
            continue
        value = "'1" if port in resets or port in ("scan_mode", "scan_en") else "'0"
        lines.append("    %s = %s;" % (port, value))
    for number, chain in enumerate(chains):
        lines.append("    length[%d] = %d;" % (number, chain["length"]))
        lines.append("    parity[%d] = %d;" % (number, chain["parity"]))
        lines.append("    index[%d] = %d;" % (number, chain["index"]))
    lines += ["    for (int c = 0; c < CHAINS; c++) begin",
              "      state[c] = 32'h1234_5678 ^ (32'h9E37_79B9 * (c + 1)) ^ %d;" % seed,
              "      if (state[c] == 0)",
              "        state[c] = 1;",
              "      errors[c] = 0;",
              "      checked[c] = 0;",
              "      first[c] = -1;",
              "    end",
              "    drive(0);",
              "    for (int n = 0; n < CYCLES; n++) begin",
              "      @(negedge %s);" % clocks[0],
              "      for (int c = 0; c < CHAINS; c++) begin",
              "        if (n >= length[c] - 1) begin",
              "          checked[c]++;",
              "          if (scan_out[index[c]] !== (history[c][n - length[c] + 1] ^ parity[c])) begin",
              "            if (errors[c] == 0)",
              "              first[c] = n;",
              "            errors[c]++;",
              "          end",
              "        end",
              "      end",
              "      if (n + 1 < CYCLES)",
              "        drive(n + 1);",
              "    end",
              "    for (int c = 0; c < CHAINS; c++)",
              "      $display(\"CHAIN %0d checked %0d errors %0d first %0d\", index[c], checked[c], errors[c], first[c]);",
              "    $display(\"SCAN FLUSH DONE\");",
              "    $finish;",
              "  end",
              "",
              "  // xorshift pattern, one bit a chain a cycle",
              "  task automatic drive(input int n);",
              "    for (int c = 0; c < CHAINS; c++) begin",
              "      state[c] ^= state[c] << 13;",
              "      state[c] ^= state[c] >> 17;",
              "      state[c] ^= state[c] << 5;",
              "      history[c][n] = state[c][0];",
              "      scan_in[index[c]] = state[c][0];",
              "    end",
              "  endtask",
              "",
              "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def load(path):
    if not os.path.isfile(path):
        raise CheckError("netlist %s is missing" % path)
    return read_verilog(path)


def pick(modules, name, path):
    if name not in modules:
        raise CheckError("%s does not define module %s" % (path, name))
    return modules[name]


def run(args):
    started = time.time()
    cells_dir = args.cells or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                           "platforms/asap7/verilog/stdcell")
    work = os.path.abspath(args.work or os.path.join(ROOT, "build/scan", args.top))
    os.makedirs(work, exist_ok=True)

    partition_tracer = None
    partition_module = None
    if args.top == PARTITION:
        library = Library(cells_dir)
    else:
        if not args.partition:
            raise CheckError("--partition is needed for %s" % args.top)
        partition_module = pick(load(args.partition), PARTITION, args.partition)
        library = Library(cells_dir, partition_module)
        partition_tracer = Tracer(Netlist(partition_module, library))
    top_module = pick(load(args.netlist), args.top, args.netlist)
    tracer = Tracer(Netlist(top_module, library), partition_tracer)

    # chains
    if "scan_in" not in top_module.ports or "scan_out" not in top_module.ports:
        raise CheckError("%s has no scan_in or scan_out port" % args.top)
    count = len(top_module.bits_of("scan_out"))
    chains = []
    failures = []
    on_chain = set()
    for index in range(count):
        chain = {"index": index, "length": 0, "parity": 0, "clock": "-", "note": ""}
        chains.append(chain)
        try:
            flops, parity, end = tracer.trace("scan_in[%d]" % index)
        except CheckError as error:
            chain["note"] = str(error)
            failures.append(chain)
            continue
        chain["length"] = len(flops)
        chain["parity"] = parity
        clocks = sorted({tracer.clock_of(flop) or "?" for flop in flops})
        chain["clock"] = ",".join(clocks) if clocks else "-"
        on_chain.update(flops)
        if end != "scan_out[%d]" % index:
            chain["note"] = "ends on %s" % end
        elif not flops:
            chain["note"] = "holds no flip-flop"
        elif len(clocks) != 1 or "?" in clocks:
            chain["note"] = "clock of every flip-flop is not one port"
        if chain["note"]:
            failures.append(chain)
    stray = [flop for flop in tracer.flops(True) if flop not in on_chain]
    plain_flops = tracer.flops(False)
    traced = time.time() - started

    # simulation
    runnable = [chain for chain in chains if chain["length"] > 0 and chain not in failures]
    results = {}
    cycles = 0
    if runnable:
        cycles = max(chain["length"] for chain in runnable) + args.extra
        sources = []
        used = set()
        partition_copy = None
        if partition_module is not None:
            partition_copy = os.path.join(work, "partition_sim.v")
            used |= simulation_netlist(args.partition, partition_copy, library)
        top_copy = os.path.join(work, "netlist_sim.v")
        used |= simulation_netlist(args.netlist, top_copy, library)
        wrapper_file(os.path.join(work, "cells_sim.v"), used, library)
        testbench(os.path.join(work, "scan_flush_tb.sv"), top_module, runnable, cycles, args.seed)
        sources = [os.path.join(work, "scan_flush_tb.sv"), os.path.join(work, "cells_sim.v"), top_copy]
        if partition_copy:
            sources.append(partition_copy)
        sources += library.macro_files + library.kit_files
        simulator = os.path.join(work, "scan_flush.vvp")
        compile_log = os.path.join(work, "compile.log")
        command = ["iverilog", "-g2012", "-s", "scan_flush_tb", "-o", simulator] + sources
        with open(compile_log, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
        if status != 0:
            raise CheckError("iverilog failed, see %s" % compile_log)
        run_log = os.path.join(work, "simulate.log")
        with open(run_log, "w") as log:
            try:
                status = subprocess.run(["vvp", "-n", simulator], stdout=log, stderr=subprocess.STDOUT,
                                        timeout=args.timeout).returncode
            except subprocess.TimeoutExpired:
                raise CheckError("simulation ran past %d s, see %s" % (args.timeout, run_log))
        with open(run_log) as log:
            text = log.read()
        if status != 0 or "SCAN FLUSH DONE" not in text:
            raise CheckError("simulation did not finish, see %s" % run_log)
        for match in re.finditer(r"CHAIN (\d+) checked (\d+) errors (\d+) first (-?\d+)", text):
            results[int(match.group(1))] = tuple(int(match.group(k)) for k in (2, 3, 4))

    # report
    elapsed = time.time() - started
    print("%s  %s" % (args.top, os.path.abspath(args.netlist)))
    if partition_module is not None:
        print("%s  %s" % (PARTITION, os.path.abspath(args.partition)))
    print()
    print("%-6s %-10s %-8s %-7s %-8s %-7s %s" % ("chain", "clock", "length", "parity", "checked",
                                                 "errors", "result"))
    print("%-6s %-10s %-8s %-7s %-8s %-7s %s" % ("-" * 5, "-" * 9, "-" * 7, "-" * 6, "-" * 7,
                                                 "-" * 6, "-" * 6))
    passed = True
    for chain in chains:
        checked, errors, first = results.get(chain["index"], (0, 0, -1))
        verdict = "PASS"
        if chain in failures:
            verdict = "FAIL"
        elif chain["index"] not in results:
            verdict = "FAIL"
            chain["note"] = "no simulation result"
        elif errors or checked < args.extra:
            verdict = "FAIL"
            chain["note"] = "first mismatch in cycle %d" % first if errors else "too few bits checked"
        passed &= verdict == "PASS"
        print("%-6d %-10s %-8d %-7s %-8d %-7d %s%s" % (
            chain["index"], chain["clock"], chain["length"],
            "inv" if chain["parity"] else "true", checked, errors, verdict,
            "  " + chain["note"] if chain["note"] else ""))
    print()
    total = sum(chain["length"] for chain in chains)
    print("flip-flops on chains     %d" % total)
    print("scan flip-flops on none  %d%s" % (len(stray), "  (%s ...)" % ", ".join(stray[:3]) if stray else ""))
    print("flip-flops without scan  %d%s" % (len(plain_flops), "  (%s ...)" % ", ".join(plain_flops[:3])
                                                  if plain_flops else ""))
    print("cycles shifted           %d" % cycles)
    print("trace time               %.1f s" % traced)
    print("total time               %.1f s" % elapsed)
    if stray:
        passed = False
    print("SCAN FLUSH %s" % ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser(description="Scan chain trace and shift simulation")
    parser.add_argument("--top", required=True, choices=[PARTITION, "ilvaite_bcjr"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--partition", help="netlist of %s, for the top" % PARTITION)
    parser.add_argument("--work", help="build folder (default build/scan/TOP)")
    parser.add_argument("--cells", help="folder of the kit's Verilog cell models")
    parser.add_argument("--extra", type=int, default=256, help="cycles beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            print("scan_flush: %s is not on PATH" % tool)
            print("SCAN FLUSH FAIL")
            return 1
    try:
        return run(args)
    except (CheckError, OSError, ValueError, IndexError, KeyError) as error:
        print("scan_flush: %s" % error)
        print("SCAN FLUSH FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
