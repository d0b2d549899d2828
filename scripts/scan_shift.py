#!/usr/bin/env python3
# Scan chain trace and flush check

import argparse
import json
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
MODEL = re.compile(r"\bmodule\s+([A-Za-z_\\][^\s(#;]*)(.*?)\bendmodule\b", re.S)
PORT = re.compile(r"\b(input|output|inout)\s+(?:(?:logic|wire|reg)\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?"
                  r"([A-Za-z_][\w$]*(?:\s*,\s*(?!input\b|output\b|inout\b)[A-Za-z_][\w$]*)*)")

CLOCKS = ("clk", "pclk")
RESETS = ("rst_n", "presetn")
TEST_ENABLES = ("scan_en", "test_mode")
SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
STORAGE = re.compile(r"^(SDF|DFF|DHL|DLL)")
MINIMUM_OVERLAP = 64
LONGEST_CHAIN = 2000


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.cells = {}
        self.assigns = {}


# Collect pin directions and widths of cell and macro models
def read_models(paths, directions, ranges):
    for path in paths:
        text = COMMENT.sub(" ", open(path).read())
        for match in MODEL.finditer(text):
            name = match.group(1)
            pins = directions.setdefault(name, {})
            widths = ranges.setdefault(name, {})
            for port in PORT.finditer(match.group(2)):
                for pin in port.group(4).split(","):
                    pin = pin.strip()
                    pins[pin] = port.group(1)
                    if port.group(2) is not None:
                        widths[pin] = (int(port.group(2)), int(port.group(3)))


# Turn a connection expression into bit names, most significant first
def expand(module, tokens):
    if not tokens:
        return []
    if tokens[0] == "{":
        bits = []
        depth = 0
        part = []
        for token in tokens[1:-1]:
            if token == "," and depth == 0:
                bits += expand(module, part)
                part = []
                continue
            depth += token == "{"
            depth -= token == "}"
            part.append(token)
        return bits + expand(module, part)
    if "'" in tokens[0]:
        width, value = tokens[0].split("'")
        base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
        number = int(value[1:].replace("_", "").lower().replace("x", "0").replace("z", "0"), base)
        return [str((number >> bit) & 1) for bit in range(int(width) - 1, -1, -1)]
    name = tokens[0]
    if len(tokens) == 4:
        return ["%s[%s]" % (name, tokens[2])]
    if len(tokens) == 6:
        high, low = int(tokens[2]), int(tokens[4])
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
    if name in module.ranges:
        high, low = module.ranges[name]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
    return [name]


# Read a structural netlist as written by the layout database
def parse_netlist(path):
    tokens = TOKEN.findall(COMMENT.sub(" ", open(path).read()))
    modules = {}
    index = 0
    while index < len(tokens):
        if tokens[index] != "module":
            index += 1
            continue
        module = Module(tokens[index + 1])
        index += 2
        while tokens[index] != ";":
            if tokens[index] not in "(),":
                module.ports.append(tokens[index])
            index += 1
        index += 1
        statements = []
        while tokens[index] != "endmodule":
            end = tokens.index(";", index)
            statements.append(tokens[index:end])
            index = end + 1
        index += 1

        # Read declarations first, so that bus names expand
        for statement in statements:
            if statement[0] in ("input", "output", "inout", "wire"):
                names = statement[1:]
                width = None
                if names[0] == "[":
                    width = (int(names[1]), int(names[3]))
                    names = names[5:]
                for name in names:
                    if name == ",":
                        continue
                    if width is not None:
                        module.ranges[name] = width
                    if statement[0] != "wire":
                        module.directions[name] = statement[0]

        # Read continuous assignments and instances
        for statement in statements:
            if statement[0] in ("input", "output", "inout", "wire"):
                continue
            if statement[0] == "assign":
                equal = statement.index("=")
                left = expand(module, statement[1:equal])
                right = expand(module, statement[equal + 1:])
                for target, source in zip(left, right):
                    module.assigns[target] = source
                continue
            cell, name = statement[0], statement[1]
            pins = {}
            position = 3
            while position < len(statement) - 1:
                if statement[position] == ".":
                    pin = statement[position + 1]
                    depth = 0
                    start = position + 3
                    cursor = position + 2
                    while True:
                        depth += statement[cursor] == "("
                        depth -= statement[cursor] == ")"
                        if depth == 0:
                            break
                        cursor += 1
                    pins[pin] = expand(module, statement[start:cursor])
                    position = cursor + 1
                else:
                    position += 1
            module.instances[name] = pins
            module.cells[name] = cell
        modules[module.name] = module
    return modules


# Pick one bit of a vector pin's connection
def pin_bit(ranges, cell, pin, bits, bit):
    high, low = ranges[cell][pin]
    offset = high - bit if high >= low else bit - high
    return bits[offset]


class Tracer:
    def __init__(self, module, directions, ranges, blocks):
        self.module = module
        self.directions = directions
        self.ranges = ranges
        self.blocks = blocks
        self.drivers = {}
        self.clock_ports = {}
        for name, pins in module.instances.items():
            cell = module.cells[name]
            if cell not in directions:
                raise SystemExit("scan shift: no model gives the pins of %s (instance %s)" % (cell, name))
            for pin, bits in pins.items():
                if directions[cell].get(pin) != "output":
                    continue
                widths = ranges.get(cell, {})
                if pin in widths:
                    high, low = widths[pin]
                    step = -1 if high >= low else 1
                    for bit, net in zip(range(high, low + step, step), bits):
                        self.drivers[net] = (name, pin, bit)
                elif bits:
                    self.drivers[bits[0]] = (name, pin, None)

    def port_bits(self, name):
        if name in self.module.ranges:
            high, low = self.module.ranges[name]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
        return [name]

    # Follow a clock net back through buffers and clock gates to a port
    def clock_port(self, net):
        start = net
        if start in self.clock_ports:
            return self.clock_ports[start]
        port = None
        for _ in range(64):
            if net in self.module.assigns:
                net = self.module.assigns[net]
                continue
            if self.module.directions.get(net.split("[")[0]) == "input":
                port = net
                break
            if net not in self.drivers:
                break
            name, pin, _ = self.drivers[net]
            cell = self.module.cells[name]
            if CLOCK_GATE.match(cell):
                net = self.module.instances[name]["CLK"][0]
            elif BUFFER.match(cell) or INVERTER.match(cell):
                net = self.module.instances[name]["A"][0]
            else:
                break
        self.clock_ports[start] = port
        return port

    # Walk one chain from its scan output back to a scan input
    def trace(self, scan_out_bit):
        chain = {"flops": 0, "inverters": 0, "members": [], "blocks": [], "clocks": set(), "error": None,
                 "start": None}
        net = scan_out_bit
        seen = set()
        while True:
            if net in seen:
                chain["error"] = "loop through %s" % net
                return chain
            seen.add(net)
            if net in self.module.assigns:
                net = self.module.assigns[net]
                continue
            base = net.split("[")[0]
            if self.module.directions.get(base) == "input":
                chain["start"] = net
                return chain
            if net not in self.drivers:
                chain["error"] = "net %s has no driver" % net
                return chain
            name, pin, bit = self.drivers[net]
            cell = self.module.cells[name]
            pins = self.module.instances[name]
            if SCAN_FLOP.match(cell) and pin == "QN":
                chain["flops"] += 1
                chain["members"].append(name)
                chain["clocks"].add(self.clock_port(pins["CLK"][0]))
                net = pins["SI"][0] if pins.get("SI") else None
            elif BUFFER.match(cell) and pin == "Y":
                net = pins["A"][0] if pins.get("A") else None
            elif INVERTER.match(cell) and pin == "Y":
                chain["inverters"] += 1
                net = pins["A"][0] if pins.get("A") else None
            elif cell in self.blocks and pin == "scan_out":
                inner = self.blocks[cell][bit]
                if inner["error"] is not None:
                    chain["error"] = "%s chain %d inside %s: %s" % (cell, bit, name, inner["error"])
                    return chain
                chain["flops"] += inner["flops"]
                chain["inverters"] += inner["inverters"]
                chain["blocks"].append((name, bit))
                if inner["clock"] in pins:
                    chain["clocks"].add(self.clock_port(pins[inner["clock"]][0]))
                net = pin_bit(self.ranges, cell, "scan_in", pins.get("scan_in", []), bit)
            else:
                chain["error"] = "net %s is driven by %s/%s (%s), not a scan flop, buffer or inverter" % (
                    net, name, pin, cell)
                return chain
            if net is None or net in ("0", "1"):
                chain["error"] = "the chain input of %s is %s" % (name, "open" if net is None else "tied to " + net)
                return chain

    # Trace every scan output and check that each scan flop sits on exactly one chain
    def trace_all(self):
        chains = []
        for index, bit in enumerate(reversed(self.port_bits("scan_out"))):
            chain = self.trace(bit)
            expected = "scan_in[%d]" % index
            if chain["error"] is None and chain["start"] != expected:
                chain["error"] = "starts at %s, not %s" % (chain["start"], expected)
            if chain["error"] is None and chain["flops"] > LONGEST_CHAIN:
                chain["error"] = "%d flops, over %d" % (chain["flops"], LONGEST_CHAIN)
            if chain["error"] is None and len(chain["clocks"]) != 1:
                chain["error"] = "mixes clock domains %s" % sorted(str(clock) for clock in chain["clocks"])
            chain["clock"] = sorted(str(clock) for clock in chain["clocks"])[0] if chain["clocks"] else None
            chain["parity"] = (chain["flops"] + chain["inverters"]) % 2
            chains.append(chain)

        # Check that each scan flop and block chain is on exactly one chain
        problems = []
        placed = {}
        for index, chain in enumerate(chains):
            for member in chain["members"] + ["%s/%d" % block for block in chain["blocks"]]:
                placed.setdefault(member, []).append(index)
        flops = [name for name, cell in self.module.cells.items() if SCAN_FLOP.match(cell)]
        missing = [name for name in flops if name not in placed]
        twice = [name for name, where in placed.items() if len(where) > 1]
        if missing:
            problems.append("%d of %d scan flops on no chain, such as %s" % (len(missing), len(flops), missing[0]))
        if twice:
            problems.append("%d scan flops or block chains on more than one chain, such as %s" % (len(twice), twice[0]))
        for name, cell in self.module.cells.items():
            if cell in self.blocks:
                for bit in range(len(self.blocks[cell])):
                    if "%s/%d" % (name, bit) not in placed:
                        problems.append("chain %d of %s (%s) is on no chain" % (bit, name, cell))
        return chains, problems


def describe(chain):
    if chain["blocks"]:
        blocks = ", ".join("%s chain %d" % (name.lstrip("\\"), bit) for name, bit in chain["blocks"])
        return "%s via %s" % (chain["clock"], blocks)
    return str(chain["clock"])


# Write a bench that flushes the 0011 pattern and then a PRBS31 through every chain
def write_bench(path, module, chain_count, cycles, pattern_cycles):
    lines = ["// Generated by scripts/scan_shift.py: scan shift bench for %s" % module.name,
             "`timescale 1ns/1ps", "", "module scan_shift_tb;", "",
             "  localparam int CHAINS = %d;" % chain_count,
             "  localparam int CYCLES = %d;" % cycles,
             "  localparam int PATTERN_CYCLES = %d;" % pattern_cycles, ""]
    randomized = []
    for name in module.ports:
        direction = module.directions[name]
        width = ""
        if name in module.ranges:
            width = "[%d:%d] " % module.ranges[name]
        if direction != "input":
            lines.append("  wire %s%s;" % (width, name))
        elif name in CLOCKS:
            lines.append("  logic %s%s = 1'b0;" % (width, name))
        elif name in RESETS or name in TEST_ENABLES:
            lines.append("  logic %s%s = '1;" % (width, name))
        else:
            lines.append("  logic %s%s = '0;" % (width, name))
            if name != "scan_in":
                randomized.append(name)
    lines += ["  logic [CHAINS-1:0] sampled;", "  logic [30:0] prbs [CHAINS];", ""]
    lines.append("  %s dut (" % module.name)
    lines.append(",\n".join("    .%s(%s)" % (name, name) for name in module.ports))
    lines += ["  );", "", "  // Run every clock at the shift period"]
    for name in module.ports:
        if name in CLOCKS:
            lines.append("  always #5 %s = ~%s;" % (name, name))
    lines += ["", "  initial begin",
              "    // Seed one PRBS31 a chain",
              "    for (int chain = 0; chain < CHAINS; chain++) begin",
              "      prbs[chain] = 31'(32'h1D87_2B41 * (chain + 1)) | 31'h1;",
              "    end",
              "    #1;",
              "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
              "      // Sample the outputs of the last clock edge",
              "      sampled = scan_out;",
              "",
              "      // Drive the 0011 pattern, then each chain's PRBS31",
              "      for (int chain = 0; chain < CHAINS; chain++) begin",
              "        if (cycle < PATTERN_CYCLES) begin",
              "          scan_in[chain] = cycle[1];",
              "        end else begin",
              "          scan_in[chain] = prbs[chain][30];",
              "          prbs[chain] = {prbs[chain][29:0], prbs[chain][30] ^ prbs[chain][27]};",
              "        end",
              "      end",
              "",
              "      // Change every functional input, which shift must ignore"]
    for name in randomized:
        if name in module.ranges:
            high, low = module.ranges[name]
            lines += ["      for (int bit_index = %d; bit_index <= %d; bit_index++) begin" % (min(high, low),
                                                                                           max(high, low)),
                      "        %s[bit_index] = 1'($urandom);" % name,
                      "      end"]
        else:
            lines.append("      %s = 1'($urandom);" % name)
    lines += ["",
              "      $display(\"shift %0d %h %h\", cycle, scan_in, sampled);",
              "      #10;",
              "    end",
              "    $display(\"scan shift: %0d cycles done\", CYCLES);",
              "    $finish;",
              "  end", "", "endmodule", ""]
    open(path, "w").write("\n".join(lines))


# Write a latch-and-AND model for each clock gate cell, which the Liberty reader leaves out
def write_clock_gates(path, cells):
    lines = ["// Generated by scripts/scan_shift.py: clock gate cell models", ""]
    for cell in sorted(cells):
        lines += ["module %s (" % cell,
                  "  input  logic CLK,",
                  "  input  logic ENA,",
                  "  input  logic SE,",
                  "  output logic GCLK",
                  ");",
                  "",
                  "  logic enable;",
                  "",
                  "  // Pass the enable while the clock is low",
                  "  always_latch begin",
                  "    if (!CLK) begin",
                  "      enable = ENA | SE;",
                  "    end",
                  "  end",
                  "",
                  "  assign GCLK = CLK & enable;",
                  "",
                  "endmodule",
                  ""]
    open(path, "w").write("\n".join(lines))


def command_bench(arguments):
    directions = {}
    ranges = {}
    read_models(arguments.models, directions, ranges)
    netlists = [parse_netlist(path) for path in filter(None, (arguments.block, arguments.netlist))]

    # Model the clock gates that the netlists use
    clock_gates = set()
    for modules in netlists:
        for module in modules.values():
            clock_gates.update(cell for cell in module.cells.values() if CLOCK_GATE.match(cell))
    clock_gates -= set(directions)
    write_clock_gates(arguments.clock_gates, clock_gates)
    for cell in clock_gates:
        directions[cell] = {"CLK": "input", "ENA": "input", "SE": "input", "GCLK": "output"}
    print("scan shift: clock gate models for %s" % ", ".join(sorted(clock_gates)))
    blocks = {}

    # Trace the hardened block's own chains first
    if arguments.block:
        for block_name, block in netlists[0].items():
            directions[block_name] = dict(block.directions)
            ranges[block_name] = {name: block.ranges[name] for name in block.ports if name in block.ranges}
            tracer = Tracer(block, directions, ranges, {})
            chains, problems = tracer.trace_all()
            for problem in problems:
                print("scan shift: %s netlist: %s" % (block_name, problem))
            if problems:
                for chain in chains:
                    chain["error"] = chain["error"] or "its block's netlist fails: " + problems[0]
            for chain in chains:
                clock = chain["clock"]
                chain["clock"] = clock if clock in block.directions else None
            blocks[block_name] = chains
            print("scan shift: %s has %d chains of %s flops" % (
                block_name, len(chains), "/".join(str(chain["flops"]) for chain in chains)))

    # Trace the level's chains
    module = netlists[-1][arguments.top]
    tracer = Tracer(module, directions, ranges, blocks)
    chains, problems = tracer.trace_all()
    flop_count = sum(1 for cell in module.cells.values() if SCAN_FLOP.match(cell))
    unscanned = sum(1 for cell in module.cells.values() if STORAGE.match(cell) and not SCAN_FLOP.match(cell))
    print("scan shift: %s has %d cell instances, %d scan flops, %d other flops or latches and %d chains" % (
        module.name, len(module.cells), flop_count, unscanned, len(chains)))
    if arguments.chain_count is not None and len(chains) != arguments.chain_count:
        problems.append("%d chains where %d are planned" % (len(chains), arguments.chain_count))
    for problem in problems:
        print("scan shift: %s netlist: %s" % (module.name, problem))

    # Size the flush from the longest traced chain, so that every driven bit of both patterns reaches the output
    longest = max([chain["flops"] for chain in chains if chain["error"] is None] or [flop_count])
    pattern_cycles = longest + arguments.margin
    cycles = 2 * pattern_cycles + longest
    write_bench(arguments.bench, module, len(chains), cycles, pattern_cycles)
    print("scan shift: the bench flushes %d cycles (%d of 0011, then PRBS31)" % (cycles,
                                                                                 pattern_cycles))
    record = {"level": module.name, "cycles": cycles, "pattern_cycles": pattern_cycles, "problems": problems,
              "chains": [{"flops": chain["flops"], "inverters": chain["inverters"], "parity": chain["parity"],
                          "error": chain["error"], "path": describe(chain)} for chain in chains]}
    json.dump(record, open(arguments.chains, "w"), indent=1)


# Find every delay and polarity at which the output repeats the input
def measure(inputs, outputs, cycles):
    stimulus = int("".join(str(bit) for bit in reversed(inputs)), 2)
    response = int("".join(str(bit) for bit in reversed(outputs)), 2)
    fits = []
    nearest = None
    for delay in range(0, cycles - MINIMUM_OVERLAP + 1):
        width = cycles - delay
        wrong = (((response >> delay) ^ stimulus) & ((1 << width) - 1)).bit_count()
        if wrong == 0:
            fits.append((delay, 0))
        if wrong == width:
            fits.append((delay, 1))
        share = min(wrong, width - wrong) / width
        if nearest is None or share < nearest[0]:
            nearest = (share, delay, min(wrong, width - wrong), width)
    return fits, nearest


def command_judge(arguments):
    record = json.load(open(arguments.chains))
    chains = record["chains"]
    cycles = record["cycles"]

    # Read the driven and sampled bits of every cycle
    inputs = [[] for _ in chains]
    outputs = [[] for _ in chains]
    for line in open(arguments.log):
        fields = line.split()
        if len(fields) != 4 or fields[0] != "shift":
            continue
        driven = int(fields[2], 16)
        sampled = int(fields[3], 16)
        for index in range(len(chains)):
            inputs[index].append((driven >> index) & 1)
            outputs[index].append((sampled >> index) & 1)
    seen = len(inputs[0]) if chains else 0
    failures = 0
    if seen != cycles:
        print("scan shift: the simulation gave %d of %d cycles" % (seen, cycles))
        failures += 1
    print("scan shift: %s, %d cycles at 10 ns, 0011 pattern for %d, then PRBS31" % (
        record["level"], seen, record["pattern_cycles"]))

    # Compare each chain's measured delay and polarity with its netlist trace
    polarity = {0: "true", 1: "inverted"}
    for index, chain in enumerate(chains):
        netlist = "netlist %5d flops %d inverters, %s" % (chain["flops"], chain["inverters"],
                                                           polarity[chain["parity"]])
        if chain["error"] is not None:
            netlist = "netlist trace fails: %s" % chain["error"]
        if seen == cycles:
            fits, nearest = measure(inputs[index], outputs[index], cycles)
        else:
            fits, nearest = [], None
        if len(fits) == 1:
            delay, parity = fits[0]
            measured = "measured %5d, %s" % (delay, polarity[parity])
        elif fits:
            measured = "measured ambiguous, %d fits" % len(fits)
        elif nearest is not None:
            # Tell a stuck output from one that follows another chain's input
            measured = "measured no fit"
            settled = cycles - 1
            while settled > 0 and outputs[index][settled - 1] == outputs[index][-1]:
                settled -= 1
            others = [(other, measure(inputs[other], outputs[index], cycles)[0]) for other in range(len(chains))]
            others = [(other, found[0]) for other, found in others if len(found) == 1]
            if settled < cycles - MINIMUM_OVERLAP:
                measured += " (output stays %d from cycle %d)" % (outputs[index][-1], settled)
            elif others:
                other, (delay, parity) = others[0]
                measured += " (follows scan_in[%d] after %d, %s)" % (other, delay, polarity[parity])
            elif nearest[0] < 0.1:
                measured += " (nearest %d cycles, %d of %d bits wrong)" % (nearest[1], nearest[2], nearest[3])
        else:
            measured = "measured nothing"
        good = (chain["error"] is None and len(fits) == 1 and fits[0] == (chain["flops"], chain["parity"]))
        failures += not good
        print("chain %2d  %-30s  %s  %s  %s" % (index, chain["path"], netlist, measured,
                                                 "PASS" if good else "FAIL"))
    for problem in record["problems"]:
        print("scan shift: %s" % problem)
        failures += 1
    print("scan shift: %s %d chains, %d failures" % (record["level"], len(chains), failures))
    print("PASS" if failures == 0 else "FAIL")
    return 0 if failures == 0 else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    bench = commands.add_parser("bench")
    bench.add_argument("--netlist", required=True)
    bench.add_argument("--top", required=True)
    bench.add_argument("--block")
    bench.add_argument("--models", nargs="+", required=True)
    bench.add_argument("--bench", required=True)
    bench.add_argument("--clock-gates", required=True)
    bench.add_argument("--chains", required=True)
    bench.add_argument("--margin", type=int, default=64)
    bench.add_argument("--chain-count", type=int)
    judge = commands.add_parser("judge")
    judge.add_argument("--chains", required=True)
    judge.add_argument("--log", required=True)
    arguments = parser.parse_args()
    if arguments.command == "bench":
        command_bench(arguments)
        return 0
    return command_judge(arguments)


if __name__ == "__main__":
    sys.exit(main())
