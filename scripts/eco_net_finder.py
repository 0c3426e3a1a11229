#!/usr/bin/env python3
"""Find nets of a flat netlist by their function."""

import argparse
import glob
import gzip
import os
import random
import re
import sys

LIBERTY = "platforms/asap7/lib/NLDM/*RVT_TT*.lib*"
SAMPLES = 2048
CORE_RESET = "u_clock_reset.u_core_reset_sync.reset_reg"


def say(message):
    print(f"eco_net_finder: {message}", flush=True)


def block_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced braces in Liberty")


def read_liberty(flow_home):
    """Pin directions and functions of every cell, by name without its suffix."""
    cells = {}
    paths = sorted(glob.glob(os.path.join(flow_home, LIBERTY)))
    if not paths:
        raise SystemExit(f"no Liberty under {flow_home}")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            body = text[cell.end():block_end(text, cell.end() - 1)]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = body[pin.end():block_end(body, pin.end() - 1)]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            cells[re.sub(r"_ASAP7_75t_\w+$", "", cell.group(1))] = pins
    return cells


def compile_function(text):
    """Turn a Liberty function into a Python function of pin values over bit vectors."""
    tokens = re.findall(r"\w+|[!&|^*+()']", text)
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
            return f"(M ^ {primary()})"
        if token == "(":
            result = either()
            take()
        elif token == "1":
            result = "M"
        elif token == "0":
            result = "0"
        else:
            result = f"v['{token}']"
        while peek() == "'":
            take()
            result = f"(M ^ {result})"
        return result

    def both():
        result = primary()
        while peek() not in (None, "|", "+", ")", "^"):
            if peek() in ("&", "*"):
                take()
            result = f"({result} & {primary()})"
        return result

    def exclusive():
        result = both()
        while peek() == "^":
            take()
            result = f"({result} ^ {both()})"
        return result

    def either():
        result = exclusive()
        while peek() in ("|", "+"):
            take()
            result = f"({result} | {exclusive()})"
        return result

    return eval(f"lambda v, M: {either()}")


class Netlist:
    """A flat Verilog netlist, evaluated over random register values."""

    def __init__(self, path, cells):
        self.cells = cells
        self.instances = {}
        with open(path) as handle:
            text = handle.read()
        for statement in text.split(";"):
            match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)$", statement.replace("\n", " "),
                             re.S)
            if not match or match.group(1) in ("module", "input", "output", "wire", "inout"):
                continue
            pins = {pin: net.strip() for pin, net in
                    re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", match.group(3))}
            self.instances[match.group(2).lstrip("\\")] = (match.group(1), pins)
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            library = cells.get(self.base(cell), {})
            for pin, net in pins.items():
                direction = library.get(pin, (None, None))[0]
                if direction == "output":
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((name, pin))
        self.functions = {}

    @staticmethod
    def base(cell):
        return re.sub(r"_ASAP7_75t_\w+$", "", cell)

    def combinational(self, name):
        base = self.base(self.instances[name][0])
        return base in self.cells and not base.startswith(("SDF", "DFF", "DHL", "DLL", "ICG"))

    def start(self, seed, bias):
        self.mask = (1 << SAMPLES) - 1
        self.random = random.Random(seed)
        self.values = {}
        for register, probability in bias.items():
            value = 0
            for sample in range(SAMPLES):
                if self.random.random() < probability:
                    value |= 1 << sample
            self.values[self.qn(register)] = self.mask ^ value

    def qn(self, register):
        return self.instances[register][1]["QN"]

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None or not self.combinational(source[0]):
                self.values[current] = self.random.getrandbits(SAMPLES)
                stack.pop()
                continue
            cell, pins = self.instances[source[0]]
            library = self.cells[self.base(cell)]
            inputs = {pin: net for pin, net in pins.items() if library[pin][0] == "input"}
            missing = [net for net in inputs.values() if net not in self.values]
            if missing:
                stack.extend(missing)
                continue
            key = (self.base(cell), source[1])
            if key not in self.functions:
                self.functions[key] = compile_function(library[source[1]][1])
            self.values[current] = self.functions[key](
                {pin: self.values[net] for pin, net in inputs.items()}, self.mask)
            stack.pop()
        return self.values[net]

    def register(self, name):
        value = self.mask ^ self.value(self.qn(name))
        return [(value >> sample) & 1 for sample in range(SAMPLES)]

    def cone(self, registers, limit=60000):
        found = set()
        queue = [self.qn(name) for name in registers]
        while queue and len(found) < limit:
            net = queue.pop()
            for name, pin in self.loads.get(net, []):
                if not self.combinational(name):
                    continue
                cell, pins = self.instances[name]
                for out_pin, out_net in pins.items():
                    if self.cells[self.base(cell)].get(out_pin, (None,))[0] == "output" and \
                            out_net not in found:
                        found.add(out_net)
                        queue.append(out_net)
        return found


def vector(bits):
    return sum(bit << sample for sample, bit in enumerate(bits))


def lane_targets(netlist, lane):
    """Functions of one lane, from the registers' true values, for each named net."""
    reader = f"u_deskew.g_reader[{lane}].u_reader."
    value = netlist.register
    sync = value(reader + "u_lock_sync.data_out_reg")
    enable = value(f"u_axi.lane_enable[{lane}]_reg")
    bad = value(reader + "header_bad_q_reg")
    known = value(reader + "header_known_q_reg")
    stale = value(reader + "relation_stale_q_reg")
    idle = value(reader + "state_q[0]_reg")
    locked = [a & b for a, b in zip(sync, enable)]
    return {
        "locked, low": [1 - x for x in locked],
        "locked with a known good header": [l & (1 - b) & k & (1 - s) & i for l, b, k, s, i in
                                            zip(locked, bad, known, stale, idle)],
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat netlist, such as the lane enable stage's")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    arguments = parser.parse_args()

    say(f"reading {arguments.netlist}")
    netlist = Netlist(arguments.netlist, read_liberty(arguments.flow_home))
    say(f"{len(netlist.instances)} instances")
    bias = {}
    for lane in range(8):
        reader = f"u_deskew.g_reader[{lane}].u_reader."
        for name, probability in (("u_lock_sync.data_out_reg", 0.8), ("header_bad_q_reg", 0.2),
                                  ("header_known_q_reg", 0.8), ("relation_stale_q_reg", 0.2),
                                  ("state_q[0]_reg", 0.8)):
            bias[reader + name] = probability
        bias[f"u_axi.lane_enable[{lane}]_reg"] = 0.8
    netlist.start(1, bias)

    spacing = [netlist.register(f"u_deskew.spacing_q[{bit}]_reg") for bit in range(5)]
    count = [sum(spacing[bit][sample] << bit for bit in range(5)) for sample in range(SAMPLES)]
    hold = netlist.register("u_deskew.hold_q_reg")
    reset = netlist.register(CORE_RESET)
    valid = netlist.register("u_deskew.expected_valid_q_reg")
    targets = {
        "spacing 24 and up": ([int(c >= 24) for c in count], ["u_deskew.spacing_q[3]_reg"]),
        "release": ([int(c >= 24 and not h) for c, h in zip(count, hold)],
                    ["u_deskew.hold_q_reg"]),
        "spacing below 29": ([int(c < 29) for c in count], ["u_deskew.spacing_q[0]_reg"]),
        "core reset, low": ([1 - r for r in reset], [CORE_RESET]),
        "E valid": (valid, ["u_deskew.expected_valid_q_reg"]),
    }
    for lane in range(8):
        seeds = [f"u_axi.lane_enable[{lane}]_reg",
                 f"u_deskew.g_reader[{lane}].u_reader.u_lock_sync.data_out_reg"]
        for name, bits in lane_targets(netlist, lane).items():
            targets[f"lane {lane} {name}"] = (bits, seeds)

    status = 0
    for name, (bits, seeds) in targets.items():
        target = vector(bits)
        hits = []
        for net in sorted(netlist.cone(seeds)):
            result = netlist.value(net)
            if result == target:
                hits.append(net)
            elif result == netlist.mask ^ target:
                hits.append("!" + net)
        if not hits:
            status = 1
        say(f"{name}: {' '.join(hits[:12]) if hits else 'no net'}")
    return status


if __name__ == "__main__":
    sys.exit(main())
