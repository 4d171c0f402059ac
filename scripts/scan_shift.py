#!/usr/bin/env python3
"""Scan shift check: traces every chain of a stitched netlist and shifts a pattern through it."""

import argparse
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path


class CheckError(Exception):
    pass


# Liberty

def liberty_groups(text):
    """Nested (kind, name, attributes, children) groups of a Liberty file."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.finditer(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    root = ("library_file", "", {}, [])
    stack = [root]
    words = []
    for match in tokens:
        token = match.group(0)
        if token == "{":
            kind = words[0] if words else ""
            name = " ".join(word for word in words[1:] if word not in ("(", ")", ",")).strip('"')
            group = (kind, name, {}, [])
            stack[-1][3].append(group)
            stack.append(group)
            words = []
        elif token == "}":
            stack.pop()
            words = []
        elif token == ";":
            if len(words) >= 3 and words[1] == ":":
                stack[-1][2][words[0]] = " ".join(words[2:]).strip('"')
            words = []
        else:
            words.append(token)
    if len(stack) != 1:
        raise CheckError("the Liberty file's braces do not balance")
    return root


def cell_kinds(liberty_path):
    """Each cell's role for tracing: buffer, inverter or scan flop, with its pins."""
    library = liberty_groups(Path(liberty_path).read_text())
    cells = {}
    for top in library[3]:
        for cell in top[3]:
            if cell[0] != "cell":
                continue
            pins = {child[1]: child[2] for child in cell[3] if child[0] == "pin"}
            inputs = [name for name, attrs in pins.items() if attrs.get("direction") == "input"]
            outputs = {name: attrs.get("function", "").replace(" ", "")
                       for name, attrs in pins.items() if attrs.get("direction") == "output"}
            flops = [child for child in cell[3] if child[0] == "ff"]
            tests = [child for child in cell[3] if child[0] == "test_cell"]
            kind = {"inputs": inputs, "outputs": list(outputs)}
            if flops and tests:
                state = flops[0][1].replace(",", " ").split()
                roles = {child[1]: child[2].get("signal_type", "")
                         for child in tests[0][3] if child[0] == "pin"}
                scan_in = [name for name, role in roles.items() if role == "test_scan_in"]
                scan_enable = [name for name, role in roles.items() if role == "test_scan_enable"]
                if len(scan_in) == 1 and len(scan_enable) == 1:
                    kind.update(role="scan_flop", scan_in=scan_in[0], scan_enable=scan_enable[0],
                                clock=flops[0][2].get("clocked_on", ""),
                                true=[pin for pin, function in outputs.items() if function == state[0]],
                                inverted=[pin for pin, function in outputs.items()
                                          if len(state) > 1 and function == state[1]])
            elif "clock_gating_integrated_cell" in cell[2]:
                marks = {mark: name for name, attrs in pins.items() for mark in attrs
                         if mark.startswith("clock_gate_")}
                if not {"clock_gate_clock_pin", "clock_gate_out_pin"} <= marks.keys():
                    raise CheckError(f"clock gate {cell[1]} lacks a clock or output pin in Liberty")
                kind.update(role="clock_gate", clock=marks["clock_gate_clock_pin"],
                            test=marks.get("clock_gate_test_pin"), outputs=[marks["clock_gate_out_pin"]])
            elif flops or any(child[0] in ("latch", "statetable") for child in cell[3]):
                kind["role"] = "sequential"
            elif len(inputs) == 1 and len(outputs) == 1:
                function = next(iter(outputs.values()))
                if function == inputs[0]:
                    kind["role"] = "buffer"
                elif function in (f"!{inputs[0]}", f"{inputs[0]}'", f"!({inputs[0]})"):
                    kind["role"] = "inverter"
            cells[cell[1]] = kind
    if not cells:
        raise CheckError(f"no cell found in {liberty_path}")
    return cells


# Netlist

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"


def split_top_level(text, separator=","):
    parts, depth, current = [], 0, []
    for char in text:
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == separator and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    if "".join(current).strip():
        parts.append("".join(current))
    return parts


def clean_name(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, expression):
        """Net names of an expression, most significant first."""
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            inner = expression[1:expression.rindex("}")]
            return [bit for part in split_top_level(inner) for bit in self.bits(part)]
        constant = re.fullmatch(r"(\d*)'([bBhHdD])([0-9a-fA-FxXzZ_]+)", expression)
        if constant:
            width = int(constant.group(1) or 32)
            base = {"b": 2, "h": 16, "d": 10}[constant.group(2).lower()]
            digits = constant.group(3).replace("_", "")
            if re.search(r"[xXzZ]", digits):
                return ["1'bx"] * width
            value = int(digits, base)
            return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(width))]
        if expression.startswith("\\"):
            return [clean_name(expression)]
        select = re.fullmatch(rf"({IDENTIFIER})\s*\[\s*(\d+)\s*(?::\s*(\d+))?\s*\]", expression)
        if select:
            name = select.group(1)
            high = int(select.group(2))
            low = int(select.group(3)) if select.group(3) is not None else high
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        if expression in self.ranges:
            high, low = self.ranges[expression]
            step = -1 if high >= low else 1
            return [f"{expression}[{index}]" for index in range(high, low + step, step)]
        return [expression]


def read_netlists(paths):
    modules = {}
    for path in paths:
        text = Path(path).read_text()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for body in re.finditer(r"\bmodule\s+(\S+?)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)\bendmodule", text, flags=re.S):
            module = Module(clean_name(body.group(1)))
            module.ports = [clean_name(port) for port in split_top_level(body.group(2)) if port.strip()]
            for statement in split_statements(body.group(3)):
                read_statement(module, statement)
            modules[module.name] = module
    return modules


def split_statements(text):
    """Statements end at semicolons outside escaped names."""
    statements, current, index = [], [], 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[index:end])
            index = end
            continue
        if char == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(char)
        index += 1
    return [statement for statement in statements if statement]


def read_statement(module, statement):
    declaration = re.match(r"(input|output|inout|wire|supply0|supply1|tri)\b\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", statement, flags=re.S)
    if declaration:
        kind = declaration.group(1)
        for name in split_top_level(declaration.group(4)):
            name = clean_name(name)
            if declaration.group(2) is not None:
                module.ranges[name] = (int(declaration.group(2)), int(declaration.group(3)))
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
        return
    assign = re.match(r"assign\s+(.*?)\s*=\s*(.*)", statement, flags=re.S)
    if assign:
        module.assigns.append((assign.group(1), assign.group(2)))
        return
    instance = re.match(rf"({IDENTIFIER})\s+(?:#\s*\(.*?\)\s*)?({IDENTIFIER})\s*\((.*)\)\s*$", statement, flags=re.S)
    if not instance:
        raise CheckError(f"unread netlist statement in {module.name}: {statement[:80]}")
    pins = {}
    for connection in split_top_level(instance.group(3)):
        pin = re.match(r"\s*\.\s*(\S+?)\s*\((.*)\)\s*$", connection, flags=re.S)
        if not pin:
            raise CheckError(f"positional connection on {clean_name(instance.group(2))} in {module.name}")
        pins[clean_name(pin.group(1))] = pin.group(2)
    module.instances.append((clean_name(instance.group(1)), clean_name(instance.group(2)), pins))


class Design:
    """The flattened netlist: cells with their pins on canonical nets."""

    def __init__(self, modules, top, cells):
        if top not in modules:
            raise CheckError(f"no module {top} in the netlists")
        self.cells = cells
        self.parent = {}
        self.instances = []
        self.top = modules[top]
        self.port_nets = {}
        self._flatten(modules, self.top, "", {})
        for name in self.top.ports:
            for bit in self.top.bits(name):
                self.port_nets[bit] = self.find(bit)
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        for index, (master, name, pins) in enumerate(self.instances):
            kind = cells.get(master, {})
            for pin, net in pins.items():
                pins[pin] = self.find(net)
                if pin in kind.get("outputs", []):
                    self.drivers[pins[pin]].append((index, pin))
                else:
                    self.loads[pins[pin]].append((index, pin))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second.startswith("1'b"):
                first, second = second, first
            self.parent[second] = first

    def _flatten(self, modules, module, path, bound):
        def net_of(bit):
            if bit.startswith("1'b"):
                return bit
            return bound.get(bit, path + bit)

        for left, right in module.assigns:
            for target, source in zip(module.bits(left), module.bits(right)):
                self.join(net_of(target), net_of(source))
        for master, name, pins in module.instances:
            if master in modules:
                child = modules[master]
                inner = {}
                for pin, expression in pins.items():
                    outer_bits = [net_of(bit) for bit in module.bits(expression)]
                    inner_bits = child.bits(pin)
                    if len(outer_bits) != len(inner_bits):
                        raise CheckError(f"{path}{name}.{pin} joins {len(outer_bits)} bits to a {len(inner_bits)}-bit port")
                    for inner_bit, outer_bit in zip(inner_bits, outer_bits):
                        inner[inner_bit] = outer_bit
                self._flatten(modules, child, f"{path}{name}/", inner)
            else:
                flat = {}
                for pin, expression in pins.items():
                    bits = module.bits(expression)
                    if len(bits) == 1:
                        flat[pin] = net_of(bits[0])
                    elif bits:
                        for offset, bit in enumerate(reversed(bits)):
                            flat[f"{pin}[{offset}]"] = net_of(bit)
                self.instances.append((master, path + name, flat))


# Chain tracing

def trace_chains(design, chains):
    cells = design.cells
    scan_outs = {net: bit for bit, net in design.port_nets.items() if bit.startswith("scan_out[")}
    scan_enable = design.port_nets.get("scan_en")
    if scan_enable is None:
        raise CheckError("the top has no scan_en port")

    def stops(net, inverted, seen):
        """Scan inputs and scan outputs that a net reaches through buffers and inverters."""
        found = []
        if net in scan_outs:
            found.append(("port", scan_outs[net], inverted))
        for index, pin in design.loads[net]:
            master, name, pins = design.instances[index]
            kind = cells.get(master, {})
            role = kind.get("role")
            if role == "scan_flop" and pin == kind["scan_in"]:
                found.append(("flop", index, inverted))
            elif role in ("buffer", "inverter") and index not in seen:
                seen.add(index)
                output = pins.get(kind["outputs"][0])
                if output is not None:
                    found += stops(output, inverted ^ (role == "inverter"), seen)
        return found

    def enable_source(net):
        inverted = False
        for _ in range(10000):
            if net == scan_enable:
                return not inverted
            drivers = design.drivers.get(net, [])
            if len(drivers) != 1:
                return False
            master, name, pins = design.instances[drivers[0][0]]
            role = cells.get(master, {}).get("role")
            if role not in ("buffer", "inverter"):
                return False
            inverted ^= role == "inverter"
            net = pins.get(cells[master]["inputs"][0])
        return False

    clock = design.port_nets.get("clk")
    clock_sources = {}

    def clock_source(net):
        """Where a flop's clock comes from in shift: None for the clk port, else the fault."""
        path = []
        while net not in clock_sources:
            if net in (step for step, _ in path):
                clock_sources[net] = ("a loop in the clock network", False)
                break
            if net == clock:
                clock_sources[net] = (None, False)
                break
            drivers = design.drivers.get(net, [])
            if len(drivers) != 1:
                clock_sources[net] = (f"a clock net with {len(drivers)} drivers", False)
                break
            master, name, pins = design.instances[drivers[0][0]]
            kind = cells.get(master, {})
            role = kind.get("role")
            if role == "clock_gate" and kind["test"] is None:
                clock_sources[net] = (f"clock gate {name}, which has no test pin", False)
                break
            if role == "clock_gate" and not enable_source(pins.get(kind["test"])):
                clock_sources[net] = (f"clock gate {name}, whose {kind['test']} pin is off scan_en", False)
                break
            if role == "clock_gate":
                path.append((net, False))
                net = pins.get(kind["clock"])
            elif role in ("buffer", "inverter"):
                path.append((net, role == "inverter"))
                net = pins.get(kind["inputs"][0])
            else:
                clock_sources[net] = (f"{master} {name}", False)
                break
        fault, inverted = clock_sources[net]
        for step, flips in reversed(path):
            inverted ^= flips
            clock_sources[step] = (fault, inverted)
        if fault is None and inverted:
            return "an inverted clk"
        return fault

    results = []
    on_chain = set()
    for chain in range(chains):
        start = design.port_nets.get(f"scan_in[{chain}]")
        end = f"scan_out[{chain}]"
        result = {"chain": chain, "length": 0, "inverted": False, "first": None, "last": None, "error": None, "flops": [],
                  "clock_faults": {}}
        results.append(result)
        if start is None or end not in design.port_nets:
            result["error"] = f"the top has no scan_in[{chain}] or {end}"
            continue
        net, inverted = start, False
        while True:
            found = stops(net, inverted, set())
            if len(found) != 1:
                where = f"after {design.instances[result['last']][1]}" if result["last"] is not None else f"at scan_in[{chain}]"
                if not found:
                    loads = [f"{design.instances[index][1]}.{pin}" for index, pin in design.loads[net]]
                    result["error"] = (f"broken {where}: no scan input or scan_out follows"
                                       + (f" (it drives {', '.join(loads[:3])})" if loads else ""))
                else:
                    result["error"] = f"forks {where} into {len(found)} scan inputs or outputs"
                break
            kind, target, inverted = found[0]
            if kind == "port":
                if target != end:
                    result["error"] = f"ends at {target}"
                else:
                    result["inverted"] = inverted
                break
            master, name, pins = design.instances[target]
            cell = cells[master]
            if target in on_chain:
                result["error"] = f"reaches {name} a second time"
                break
            on_chain.add(target)
            result["flops"].append(name)
            result["length"] += 1
            if result["first"] is None:
                result["first"] = target
            result["last"] = target
            if not enable_source(pins.get(cell["scan_enable"])):
                result["error"] = f"{name} has its {cell['scan_enable']} pin off scan_en"
                break
            fault = clock_source(pins.get(cell["clock"]))
            if fault:
                result["clock_faults"].setdefault(fault, []).append(name)
            outputs = [(pins[pin], False) for pin in cell["true"] if pin in pins]
            outputs += [(pins[pin], True) for pin in cell["inverted"] if pin in pins]
            leads = [(output, flip) for output, flip in outputs if stops(output, inverted ^ flip, set())]
            if not leads:
                loads = [f"{design.instances[index][1]}.{pin}" for output, _ in outputs for index, pin in design.loads[output]]
                result["error"] = (f"broken after {name}: no scan input or scan_out follows"
                                   + (f" (it drives {', '.join(loads[:3])})" if loads else ""))
                break
            if len(leads) > 1:
                result["error"] = f"forks after {name}: both of its outputs continue a chain"
                break
            net, flip = leads[0]
            inverted ^= flip

    scan_flops = [index for index, (master, name, pins) in enumerate(design.instances)
                  if cells.get(master, {}).get("role") == "scan_flop"]
    off_chain = [design.instances[index][1] for index in scan_flops if index not in on_chain]
    plain = [name for master, name, pins in design.instances if cells.get(master, {}).get("role") == "sequential"]
    return results, off_chain, plain


# Testbench

def write_testbench(path, module, results, period_ns, margin):
    chains = len(results)
    cycles = max(result["length"] for result in results) + margin
    lengths = ", ".join(str(result["length"]) for result in results)
    inverted = "".join("1" if result["inverted"] else "0" for result in reversed(results))
    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        if port == "clk":
            value = "clk"
        elif port == "scan_in":
            value = "scan_in"
        elif port == "scan_out":
            value = "scan_out"
        elif port in ("scan_en", "test_mode", "rst_n"):
            value = "1'b1"
        elif direction == "input":
            high, low = module.ranges.get(port, (0, 0))
            value = f"{abs(high - low) + 1}'d0"
        else:
            value = ""
        connections.append(f"    .{port}({value})")
    port_list = ",\n".join(connections)
    text = f"""// Generated by scripts/scan_shift.py from {module.name}'s netlist
`timescale 1ns/1ps

module scan_shift_tb;
  localparam int CHAINS = {chains};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam logic [CHAINS-1:0] INVERTED = {chains}'b{inverted};

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] history [CYCLES];
  logic [31:0] lfsr [CHAINS];
  int first_known [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];

  always #({period_ns / 2:g}) clk = ~clk;

  // Shift mode throughout, reset released, functional inputs at 0
  {module.name} dut (
{port_list}
  );

  // Each chain gets its own pseudo-random stream, applied after the falling
  // edge. scan_out is sampled on the falling edge, before the next input
  // changes, so after N rising edges it shows the bit applied at edge N - LENGTH.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1 + 32'h9e3779b9 * chain;
      first_known[chain] = -1;
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {{lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]}};
        scan_in[chain] = lfsr[chain][0];
      end
      history[cycle] = scan_in;
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) begin
          first_known[chain] = cycle + 1;
        end
        if (cycle + 1 >= LENGTH[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (history[cycle + 1 - LENGTH[chain]][chain] ^ INVERTED[chain])) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = cycle + 1;
            end
          end
        end
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d length %0d first_known %0d compared %0d mismatches %0d first_mismatch %0d",
               chain, LENGTH[chain], first_known[chain], compared[chain], mismatches[chain], first_mismatch[chain]);
    end
    $display("SCAN DONE");
    $finish;
  end

endmodule
"""
    Path(path).write_text(text)
    return cycles


# Simulation

def simulate(command, timeout_s):
    try:
        run = subprocess.run(command, shell=True, capture_output=True, text=True, timeout=timeout_s)
    except subprocess.TimeoutExpired:
        raise CheckError(f"the simulation ran past {timeout_s} s")
    return run.returncode, run.stdout + run.stderr


def judge_simulation(output, results):
    seen = {}
    for line in output.splitlines():
        match = re.match(r"SCAN chain (\d+) length (\d+) first_known (-?\d+) compared (\d+) mismatches (\d+) first_mismatch (-?\d+)$", line.strip())
        if match:
            seen[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
    if "SCAN DONE" not in output:
        raise CheckError("the simulation did not finish its shift")
    problems = []
    for result in results:
        chain = result["chain"]
        if chain not in seen:
            raise CheckError(f"the simulation reported nothing for chain {chain}")
        length, first_known, compared, mismatches, first_mismatch = seen[chain]
        result.update(first_known=first_known, compared=compared, mismatches=mismatches)
        if compared == 0:
            problems.append(f"chain {chain}: no bit was compared")
        if mismatches:
            problems.append(f"chain {chain}: {mismatches} of {compared} bits differ, first after {first_mismatch} shifts")
        if first_known < 0:
            problems.append(f"chain {chain}: scan_out stayed unknown through {compared + length - 1} shifts")
        elif first_known != length:
            problems.append(f"chain {chain}: scan_out became known after {first_known} shifts, not {length}")
    return problems


def report_trace(design, results, off_chain, plain, work):
    """Prints the traced chains; returns the faults that leave no chain to shift, and the others."""
    for result in results:
        first = design.instances[result["first"]][1] if result["first"] is not None else "-"
        last = design.instances[result["last"]][1] if result["last"] is not None else "-"
        state = result["error"] or ("inverting" if result["inverted"] else "traced")
        print(f"chain {result['chain']}: {result['length']} flops, first {first}, last {last}, {state}")
    print(f"sequential cells without scan: {len(plain)}" + (f" ({', '.join(plain[:4])})" if plain else ""))

    with open(work / "chains.txt", "w") as listing:
        for result in results:
            listing.writelines(f"{result['chain']} {name}\n" for name in result["flops"])
    with open(work / "clock_faults.txt", "w") as listing:
        for result in results:
            for fault, names in result["clock_faults"].items():
                listing.write(f"chain {result['chain']}: {len(names)} flops behind {fault}\n")

    broken = [f"chain {result['chain']} {result['error']}" for result in results if result["error"]]
    if off_chain:
        broken.append(f"{len(off_chain)} scan flops lie on no chain, such as {off_chain[0]}")
    faults = []
    for result in results:
        if result["clock_faults"]:
            flops = sum(len(names) for names in result["clock_faults"].values())
            places = len(result["clock_faults"])
            more = f", and at {places - 1} more places" if places > 1 else ""
            faults.append(f"chain {result['chain']}: {flops} flops lose the shift clock at "
                          f"{next(iter(result['clock_faults']))}{more}")
    return broken, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, help="netlist files, the top's first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--liberty", required=True, help="standard cells' Liberty, for cell functions")
    parser.add_argument("--model", action="append", default=[], help="simulation models of cells and macros")
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulate", required=True, help="simulator command that reads WORK/files.f with top scan_shift_tb")
    parser.add_argument("--period-ns", type=float, default=40.0)
    parser.add_argument("--margin", type=int, default=128, help="bits compared past the longest chain")
    parser.add_argument("--timeout", type=int, default=1800)
    options = parser.parse_args()

    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        for path in options.netlist + options.model + [options.liberty]:
            if not Path(path).is_file():
                raise CheckError(f"missing input {path}")
        cells = cell_kinds(options.liberty)
        modules = read_netlists(options.netlist)
        design = Design(modules, options.top, cells)
        ports = [bit for bit in design.port_nets if bit.startswith("scan_in[")]
        if len(ports) != options.chains:
            raise CheckError(f"{options.top} has {len(ports)} scan inputs, not {options.chains}")
        results, off_chain, plain = trace_chains(design, options.chains)
    except CheckError as error:
        print(f"SCAN FAIL: {error}")
        return 1

    print(f"{options.top}: {len(design.instances)} cells")
    broken, problems = report_trace(design, results, off_chain, plain, work)
    if broken:
        for problem in broken + problems:
            print(f"SCAN FAIL: {problem}")
        return 1

    # Shift through every chain at once
    testbench = work / "scan_shift_tb.sv"
    cycles = write_testbench(testbench, design.top, results, options.period_ns, options.margin)
    lines = [f"+define+{define}" for define in options.define]
    lines += [str(Path(path).resolve()) for path in options.model + options.netlist]
    lines.append(str(testbench.resolve()))
    (work / "files.f").write_text("\n".join(lines) + "\n")
    print(f"shifting {cycles} cycles at {options.period_ns:g} ns")
    try:
        status, output = simulate(options.simulate, options.timeout)
        (work / "simulation.log").write_text(output)
        problems += judge_simulation(output, results)
    except CheckError as error:
        print(f"SCAN FAIL: {error} (see {work / 'simulation.log'})")
        return 1
    if status != 0:
        problems.append(f"the simulator exited with {status} (see {work / 'simulation.log'})")
    for result in results:
        known = f"after {result['first_known']} shifts" if result["first_known"] >= 0 else "never"
        print(f"chain {result['chain']}: length {result['length']}, scan_out known {known}, "
              f"{result['compared']} bits compared, {result['mismatches']} differ")
    if problems:
        for problem in problems:
            print(f"SCAN FAIL: {problem}")
        return 1
    print(f"SCAN PASS: {len(results)} chains, {sum(result['length'] for result in results)} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
