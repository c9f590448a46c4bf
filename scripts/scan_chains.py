#!/usr/bin/env python3
"""Scan chains of a layout netlist: trace, simulation netlist and shift result."""

import argparse
import json
import re
import sys

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"}
CHAINS = 16


class NetlistError(Exception):
    pass


def statements(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    start = 0
    escaped = False
    for index, char in enumerate(text):
        if char == "\\":
            escaped = True
        elif escaped and char.isspace():
            escaped = False
        elif char == ";" and not escaped:
            yield text[start:index].strip()
            start = index + 1


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:].rstrip()
    return text


class Netlist:
    def __init__(self, path):
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise NetlistError(f"can't read {path}: {error.strerror}")
        self.instances = {}
        self.drivers = {}
        self.inputs = set()
        self.outputs = set()
        self.aliases = {}
        self.skipped = []
        declaration = re.compile(r"^(input|output|inout|wire)\b\s*(\[(\d+):(\d+)\])?\s*(.+)$", re.S)
        instance = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
        connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s*|[^()\s]*)\s*\)")
        in_module = False
        for statement in statements(text):
            if statement.startswith("module"):
                in_module = True
                continue
            if statement.startswith("endmodule"):
                if statement != "endmodule":
                    self.skipped.append(statement[:80])
                break
            if not in_module or not statement:
                continue
            match = declaration.match(statement)
            if match:
                kind, _, high, low, names = match.groups()
                for name in (net_name(word) for word in names.split(",")):
                    bits = [name] if high is None else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
                    if kind == "input":
                        self.inputs.update(bits)
                    elif kind == "output":
                        self.outputs.update(bits)
                continue
            if statement.startswith("assign"):
                left, _, right = statement[6:].partition("=")
                self.aliases[net_name(left)] = net_name(right)
                continue
            match = instance.match(statement)
            if not match:
                self.skipped.append(statement[:80])
                continue
            cell, name, body = match.groups()
            pins = {pin: net.strip() for pin, net in connection.findall(body)}
            self.instances[net_name(name)] = (cell, pins)
        if self.skipped:
            raise NetlistError(f"{len(self.skipped)} statements not understood, first: {self.skipped[0]}")
        if not self.instances:
            raise NetlistError(f"no instances in {path}")
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS and not net.startswith("{"):
                    self.drivers[net_name(net)] = (name, pin)

    def driver(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net, self.drivers.get(net)


def trace_back(netlist, net):
    """Follows a net back through buffers and inverters; returns (kind, where, inversions)."""
    inversions = 0
    for _ in range(1000):
        net, driver = netlist.driver(net)
        if driver is None:
            if net in netlist.inputs:
                return "port", net, inversions
            return "open", net, inversions
        name, pin = driver
        cell, pins = netlist.instances[name]
        if SCAN_FLOP.match(cell) and pin == "QN":
            return "flop", name, inversions + 1
        if BUFFER.match(cell) or INVERTER.match(cell):
            if "A" not in pins:
                return "open", name, inversions
            if INVERTER.match(cell):
                inversions += 1
            net = net_name(pins["A"])
            continue
        return "cell", f"{name} ({cell})", inversions
    return "loop", net, inversions


def trace(netlist):
    flops = {name for name, (cell, _) in netlist.instances.items() if SCAN_FLOP.match(cell)}
    if not flops:
        raise NetlistError("no scan flops in the netlist")
    chains = []
    used = {}
    for chain in range(CHAINS):
        port = f"scan_out[{chain}]"
        entry = {"chain": chain, "length": 0, "inversions": 0, "error": None}
        chains.append(entry)
        if port not in netlist.outputs:
            entry["error"] = f"no port {port}"
            continue
        net = port
        while True:
            kind, where, inversions = trace_back(netlist, net)
            entry["inversions"] += inversions
            if kind == "flop":
                if where in used:
                    entry["error"] = f"{where} is reached again (first by chain {used[where]})"
                    break
                used[where] = chain
                entry["length"] += 1
                net = net_name(netlist.instances[where][1].get("SI", ""))
                if not net:
                    entry["error"] = f"{where} has no SI"
                    break
                continue
            if kind == "port" and where == f"scan_in[{chain}]":
                break
            entry["error"] = f"ends at {kind} {where}"
            break

    enable_faults = []
    for name in sorted(flops):
        kind, where, inversions = trace_back(netlist, net_name(netlist.instances[name][1].get("SE", "")))
        if kind != "port" or where != "scan_en" or inversions % 2:
            enable_faults.append(f"{name}: SE from {kind} {where}")
    return chains, sorted(flops - set(used)), enable_faults


def write_sim_netlist(source, target):
    """Copies the netlist without the physical-only cells, which have no model."""
    with open(source) as handle:
        text = handle.read()
    kept = []
    removed = 0
    for statement in statements(text):
        words = statement.split(None, 1)
        if words and PHYSICAL_ONLY.match(words[0]):
            removed += 1
            continue
        kept.append(statement)
    body = ";\n".join(kept) + ";\nendmodule\n"
    with open(target, "w") as handle:
        handle.write(body)
    return removed


def command_trace(args):
    netlist = Netlist(args.netlist)
    chains, unchained, enable_faults = trace(netlist)
    removed = write_sim_netlist(args.netlist, args.sim_netlist)
    with open(args.chains, "w") as handle:
        json.dump({"netlist": args.netlist, "chains": chains, "unchained": unchained,
                   "enable_faults": enable_faults, "physical_cells_removed": removed}, handle, indent=1)
    longest = max(chain["length"] for chain in chains)
    with open(args.cycles, "w") as handle:
        handle.write(f"{2 * (longest + 40)}\n")
    print(f"{args.netlist}: {sum(chain['length'] for chain in chains)} flops on chains, longest {longest}")
    return 0


def read_shift_log(path):
    cycles = []
    pattern = re.compile(r"^SHIFT (\d+) in ([0-9a-fA-FxXzZ]{4}) out ([0-9a-fA-FxXzZ]{4})$")
    try:
        handle = open(path)
    except OSError as error:
        raise NetlistError(f"can't read {path}: {error.strerror}")
    finished = False
    with handle:
        for line in handle:
            line = line.strip()
            if line == "SHIFT DONE":
                finished = True
            elif line.startswith("SHIFT "):
                match = pattern.match(line)
                if not match:
                    raise NetlistError(f"unparsed line in {path}: {line}")
                if int(match.group(1)) != len(cycles):
                    raise NetlistError(f"cycle {match.group(1)} out of order in {path}")
                cycles.append((match.group(2), match.group(3)))
    if not finished:
        raise NetlistError(f"{path} has no SHIFT DONE line, the simulation did not finish")
    return cycles


def bit(hex_value, chain):
    try:
        return (int(hex_value, 16) >> chain) & 1
    except ValueError:
        return None


def observed_delay(cycles, chain, limit):
    for delay in range(1, limit):
        for parity in (0, 1):
            window = range(delay, len(cycles))
            if all(bit(cycles[m][1], chain) == bit(cycles[m - delay][0], chain) ^ parity for m in window):
                return delay, parity
    return None


def command_compare(args):
    with open(args.chains) as handle:
        traced = json.load(handle)
    cycles = read_shift_log(args.log)
    failures = 0
    # The stitch cuts the flops into chains of equal count, so a chain that is off by more than one
    # has lost or gained flops, even where the shift agrees with its traced length.
    flops = sum(chain["length"] for chain in traced["chains"]) + len(traced["unchained"])
    balanced = flops / len(traced["chains"])
    print(f"netlist {traced['netlist']}, {len(cycles)} shift cycles, {flops} scan flops, {balanced:.1f} a chain")
    print(f"{'chain':>5} {'length':>6} {'invert':>6} {'compared':>8}  result")
    for chain in traced["chains"]:
        index = chain["chain"]
        length = chain["length"]
        parity = chain["inversions"] % 2
        compared = 0
        if chain["error"]:
            verdict = f"FAIL trace: {chain['error']} after {length} flops"
        elif abs(length - balanced) > 1:
            verdict = f"FAIL {length} flops, {balanced:.1f} expected"
        elif len(cycles) < 2 * length + 2:
            verdict = f"FAIL only {len(cycles)} cycles for a chain of {length}"
        else:
            wrong = []
            for m in range(length, len(cycles)):
                expected = bit(cycles[m - length][0], index) ^ parity
                if bit(cycles[m][1], index) != expected:
                    wrong.append(m)
                compared += 1
            if wrong:
                seen = observed_delay(cycles, index, len(cycles) // 2)
                found = f"output follows input after {seen[0]} cycles, inverted {seen[1]}" if seen else \
                    "output follows no delayed input"
                verdict = f"FAIL {len(wrong)} cycles wrong, first {wrong[0]}; {found}"
            else:
                verdict = "pass"
        if verdict != "pass":
            failures += 1
        print(f"{index:>5} {length:>6} {'yes' if parity else 'no':>6} {compared:>8}  {verdict}")
    if traced["unchained"]:
        failures += 1
        print(f"FAIL {len(traced['unchained'])} scan flops on no chain, first {traced['unchained'][0]}")
    if traced["enable_faults"]:
        failures += 1
        print(f"FAIL {len(traced['enable_faults'])} scan enables not from scan_en, first {traced['enable_faults'][0]}")
    print(f"{sum(chain['length'] for chain in traced['chains'])} flops on chains, "
          f"{traced['physical_cells_removed']} physical-only cells left out of the simulation")
    print("PASS scan shift" if failures == 0 else f"FAIL scan shift: {failures} findings")
    return 0 if failures == 0 else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    tracer = commands.add_parser("trace", help="trace the chains and write the simulation netlist")
    tracer.add_argument("netlist")
    tracer.add_argument("--chains", required=True, help="chain table to write (JSON)")
    tracer.add_argument("--sim-netlist", required=True)
    tracer.add_argument("--cycles", required=True, help="file for the number of shift cycles to run")
    comparer = commands.add_parser("compare", help="judge a shift simulation against the traced chains")
    comparer.add_argument("--chains", required=True)
    comparer.add_argument("--log", required=True)
    args = parser.parse_args()
    try:
        return command_trace(args) if args.command == "trace" else command_compare(args)
    except (NetlistError, OSError, ValueError, KeyError) as error:
        print(f"FAIL scan shift: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
