#!/usr/bin/env python3

import argparse
import fnmatch
import re
import sys
from pathlib import Path

# CELL ROLES
# Chains may pass through port buffers, repair buffers and hold delay cells, and an inverter
# flips the data, so each of them is followed on the way from one scan flop to the next.
BUFFERS = ["sg13g2_buf_*", "sg13g2_dlygate*"]
INVERTERS = ["sg13g2_inv_*"]
SCAN_DATA_PIN = "SCD"
SCAN_ENABLE_PIN = "SCE"
OUTPUT_PINS = {"Q", "X", "Y"}
CLOCK_PIN = "CLK"
TIE_PINS = {"L_LO", "L_HI"}
SPARE_PREFIX = "spare_"
MAX_HOPS = 16


class ChainError(Exception):
    pass


def matches(cell, patterns):
    return any(fnmatch.fnmatchcase(cell, pattern) for pattern in patterns)


# NETLIST
def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    return text.replace(" ", "")


def read_netlist(path, top):
    text = strip_comments(Path(path).read_text())
    found = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not found:
        raise ChainError(f"module {top} not found in {path}")
    body = found.group(1)

    ports = {}
    instances = {}
    aliases = {}
    statement = re.compile(r"((?:\\\S+|[^;\\])+);", re.S)
    for match in statement.finditer(body):
        line = " ".join(match.group(1).split())
        word = line.split(" ", 1)[0]
        if word in ("input", "output"):
            declared = re.match(r"(input|output)\s*(?:wire\s*)?(\[(\d+):(\d+)\])?\s*(.*)", line)
            direction, _, high, low, names = declared.groups()
            for name in names.split(","):
                name = net_name(name)
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
        elif word == "assign":
            left, right = line[len("assign"):].split("=", 1)
            aliases[net_name(left)] = net_name(right)
        elif word in ("wire", "module", "(") or line.startswith("("):
            continue
        else:
            instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", line)
            if not instance:
                continue
            cell, name, pins = instance.groups()
            connections = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", pins):
                if pin.group(2).strip():
                    connections[pin.group(1)] = net_name(pin.group(2))
            instances[net_name(name)] = (cell, connections)
    return ports, instances, aliases


# CHAINS
class Netlist:
    def __init__(self, ports, instances, aliases):
        self.ports = ports
        self.instances = instances
        self.aliases = aliases
        self.loads = {}
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                if pin not in OUTPUT_PINS:
                    self.loads.setdefault(self.resolve(net), []).append((name, pin))
        self.port_of = {}
        for port, direction in ports.items():
            if direction == "output":
                self.port_of.setdefault(self.resolve(port), []).append(port)

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def tie_nets(self):
        return {self.resolve(net) for cell, pins in self.instances.values()
                for pin, net in pins.items() if pin in TIE_PINS}

    def is_scan_flop(self, name):
        pins = self.instances[name][1]
        return SCAN_DATA_PIN in pins and SCAN_ENABLE_PIN in pins and "Q" in pins

    def next_elements(self, net, out_port):
        """Scan elements that a net reaches through buffers and inverters: (kind, name, inversions)."""
        found = []
        frontier = [(self.resolve(net), 0)]
        for _ in range(MAX_HOPS):
            following = []
            for current, inversions in frontier:
                if out_port in self.port_of.get(current, []):
                    found.append(("port", out_port, inversions))
                for name, pin in self.loads.get(current, []):
                    cell, pins = self.instances[name]
                    if pin == SCAN_DATA_PIN and self.is_scan_flop(name):
                        found.append(("flop", name, inversions))
                    elif matches(cell, BUFFERS) or matches(cell, INVERTERS):
                        output = next((pins[p] for p in OUTPUT_PINS if p in pins), None)
                        if output is not None:
                            flip = 1 if matches(cell, INVERTERS) else 0
                            following.append((self.resolve(output), inversions + flip))
            if not following:
                break
            frontier = following
        return found

    def trace(self, index):
        scan_in = f"scan_in[{index}]"
        scan_out = f"scan_out[{index}]"
        if self.ports.get(scan_in) != "input" or self.ports.get(scan_out) != "output":
            raise ChainError(f"chain {index}: ports {scan_in} and {scan_out} are not both present")
        members = []
        inversions = 0
        net = scan_in
        where = scan_in
        while True:
            reached = self.next_elements(net, scan_out)
            if not reached:
                raise ChainError(f"chain {index} is broken after {where}: it reaches no scan flop and not {scan_out}")
            if len(reached) > 1:
                names = ", ".join(name for _, name, _ in reached[:3])
                raise ChainError(f"chain {index} forks after {where} into {names}")
            kind, name, flips = reached[0]
            inversions += flips
            if kind == "port":
                return members, inversions % 2
            if name in self.on_chain:
                raise ChainError(f"chain {index} reaches {name} a second time, which chain {self.on_chain[name]} holds")
            self.on_chain[name] = index
            members.append(name)
            net = self.instances[name][1]["Q"]
            where = name


def read_chain_file(path):
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] != "chain" or len(fields) < 4:
            raise ChainError(f"{path}:{number}: unreadable line '{line}'")
        ends = [name.replace("\\", "") for name in fields[4:6]]
        chains[int(fields[1])] = (fields[2], int(fields[3]), ends)
    return chains


# TESTBENCH
def write_testbench(path, top, lengths, inversions, clocks, source, extra):
    count = len(lengths)
    longest = max(lengths)
    lines = [
        f"// Generated by checks/scan_chains.py from {source}.",
        "`timescale 1ns / 1ps",
        "",
        "module psm_scan_tb;",
        "",
        f"  localparam int CHAINS = {count};",
        f"  localparam int SHIFTS = {longest + extra};",
        "  localparam int LENGTH [CHAINS] = '{" + ", ".join(str(length) for length in lengths) + "};",
        "  localparam bit INVERTED [CHAINS] = '{" + ", ".join(str(bit) for bit in inversions) + "};",
        "",
        "  logic clk = 1'b0;",
        "  logic ring_clk = 1'b0;",
        "  logic [CHAINS-1:0] scan_in = '0;",
        "  logic [CHAINS-1:0] scan_out;",
        "",
        "  initial forever #20.0 clk = !clk;",
        "  initial begin",
        "    #7.0;",
        "    forever #20.0 ring_clk = !ring_clk;",
        "  end",
        "",
        f"  {top} dut (",
        "    .clk(clk), .rst_n(1'b1), .ring_clk(ring_clk), .ring_rst_n(1'b1),",
        "    .smp_valid(1'b0), .smp_i(12'd0), .smp_q(12'd0),",
        "    .rd_valid(), .rd_data(), .rd_last(), .rd_ready(1'b0), .trig_pulse(),",
        "    .ring_in_data(8'd0), .ring_in_frame(1'b0), .ring_out_data(), .ring_out_frame(),",
        "    .scan_en(1'b1), .scan_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)",
        "  );",
        "",
        "  // Each chain gets its own pseudo-random pattern, and the bit applied before shift k",
        "  // must appear on its scan_out after shift k + LENGTH - 1.",
        "  bit applied [CHAINS][SHIFTS];",
        "  int errors [CHAINS];",
        "",
        "  task automatic draw_pattern(input int chain);",
        "    int state;",
        "    state = 32'h1F35_A7C1 + 7919 * chain;",
        "    for (int shift = 0; shift < SHIFTS; shift++) begin",
        "      state = state ^ (state << 13);",
        "      state = state ^ (state >> 17);",
        "      state = state ^ (state << 5);",
        "      applied[chain][shift] = state[11];",
        "    end",
        "  endtask",
        "",
        "  task automatic judge(input int chain, input int shift);",
        "    logic expected;",
        "    int first;",
        "    first = shift - LENGTH[chain] + 1;",
        "    if (first < 0) return;",
        "    expected = applied[chain][first] ^ INVERTED[chain];",
        "    if (scan_out[chain] !== expected) begin",
        "      errors[chain]++;",
        "      if (errors[chain] <= 3)",
        "        $display(\"chain %0d: scan_out is %b after shift %0d, expected %b (bit %0d of the pattern)\",",
        "                 chain, scan_out[chain], shift, expected, first);",
        "    end",
        "  endtask",
        "",
    ]
    for chain in range(count):
        clock = clocks[chain]
        lines += [
            f"  initial begin : chain_{chain}",
            f"    draw_pattern({chain});",
            f"    @(negedge {clock});",
            f"    scan_in[{chain}] = applied[{chain}][0];",
            "    for (int shift = 0; shift < SHIFTS; shift++) begin",
            f"      @(negedge {clock});",
            f"      judge({chain}, shift);",
            f"      if (shift + 1 < SHIFTS) scan_in[{chain}] = applied[{chain}][shift + 1];",
            "    end",
            "  end",
            "",
        ]
    lines += [
        "  initial begin",
        "    int failed;",
        "    #(40.0 * (SHIFTS + 4));",
        "    failed = 0;",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      $display(\"chain %0d: %0d flops, %0d mismatches\", chain, LENGTH[chain], errors[chain]);",
        "      if (errors[chain] != 0) failed++;",
        "    end",
        "    if (failed == 0) $display(\"RESULT PASS %0d chains shift their full length\", CHAINS);",
        "    else begin",
        "      $display(\"RESULT FAIL %0d of %0d chains do not shift their length\", failed, CHAINS);",
        "      $error(\"scan shift failed\");",
        "    end",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="psm")
    parser.add_argument("--chains", type=int, default=9)
    parser.add_argument("--chain-file", help="the stitching step's chain list, compared when given")
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--extra-shifts", type=int, default=64)
    arguments = parser.parse_args()

    try:
        if not Path(arguments.netlist).is_file():
            raise ChainError(f"no netlist {arguments.netlist}")
        netlist = Netlist(*read_netlist(arguments.netlist, arguments.top))
        netlist.on_chain = {}
        scan_flops = [name for name in netlist.instances if netlist.is_scan_flop(name)]
        if not scan_flops:
            raise ChainError("the netlist has no scan flops")

        lengths = []
        inversions = []
        ends = []
        for index in range(arguments.chains):
            members, inverted = netlist.trace(index)
            if not members:
                raise ChainError(f"chain {index} holds no flop")
            lengths.append(len(members))
            inversions.append(inverted)
            ends.append([members[0], members[-1]])
            print(f"chain {index}: {len(members)} flops, {'inverting' if inverted else 'not inverting'}, "
                  f"{members[0]} to {members[-1]}")

        loose = [name for name in scan_flops if name not in netlist.on_chain]
        if loose:
            raise ChainError(f"{len(loose)} scan flops lie on no chain, such as {loose[0]}")

        # Every other flop must be a spare: named so, with its clock on a tie cell.
        ties = netlist.tie_nets()
        plain = [name for name, (cell, pins) in netlist.instances.items()
                 if CLOCK_PIN in pins and "D" in pins and name not in scan_flops]
        spares = [name for name in plain if name.startswith(SPARE_PREFIX)
                  and netlist.resolve(netlist.instances[name][1][CLOCK_PIN]) in ties]
        forgotten = [name for name in plain if name not in spares]
        if forgotten:
            raise ChainError(f"{len(forgotten)} flops are neither on a chain nor spares, such as {forgotten[0]}")
        print(f"{len(spares)} spare flops stay out of the chains, with their clocks tied")

        # Without a chain file the last chain is taken to be the ring_clk one.
        clocks = ["clk"] * (arguments.chains - 1) + ["ring_clk"]
        if arguments.chain_file:
            if not Path(arguments.chain_file).is_file():
                raise ChainError(f"no chain file {arguments.chain_file}")
            listed = read_chain_file(arguments.chain_file)
            if sorted(listed) != list(range(arguments.chains)):
                raise ChainError(f"the chain file lists chains {sorted(listed)}")
            clocks = [listed[index][0] for index in range(arguments.chains)]
            for index, length in enumerate(lengths):
                if clocks[index] not in ("clk", "ring_clk"):
                    raise ChainError(f"the chain file puts chain {index} on '{clocks[index]}'")
                if listed[index][1] != length:
                    raise ChainError(f"chain {index} has {length} flops in the netlist and {listed[index][1]} in the chain file")
                if listed[index][2] and listed[index][2] != ends[index]:
                    raise ChainError(f"chain {index} runs from {ends[index][0]} to {ends[index][1]} in the netlist, "
                                     f"not as the chain file lists it")
    except ChainError as error:
        print(f"RESULT FAIL {error}")
        return 1

    write_testbench(arguments.testbench, arguments.top, lengths, inversions, clocks, arguments.netlist,
                    arguments.extra_shifts)
    print(f"traced {len(scan_flops)} scan flops in {arguments.chains} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
