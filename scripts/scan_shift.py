#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py    Shift patterns through every scan chain of a netlist
# ==============================================================================
"""Usage: scan_shift.py --netlist FILE --models FILE... --simulator CMD [--out DIR]
                     [--swap-links FILE] [--extra CYCLES] [--timeout SECONDS] [--gated]"""

import argparse
import os
import random
import re
import shlex
import subprocess
import sys

TOP = "batangas_sic"
BENCH = "scan_shift_top"
SCAN_PERIOD_NS = 40.0
CHAINS = 8

# Cells that pass a chain's bit unchanged or inverted, by input and output pin
PASS_CELLS = {
    "sg13g2_buf": ("A", "X", False),
    "sg13g2_dlygate": ("A", "X", False),
    "sg13g2_inv": ("A", "Y", True),
}

# Two-input gates that pass a chain's bit while test_mode is 1, when their
# other input is test_mode itself or a buffer of it: by inputs, output and
# inversion. The scan outputs are gated so, outside test held low.
GATE_CELLS = {
    "sg13g2_nand2": (("A", "B"), "Y", True),
    "sg13g2_and2": (("A", "B"), "X", False),
}
TEST_MODE = "test_mode"


# ------------------------------------------------------------------------------
# Netlist reader
# ------------------------------------------------------------------------------

def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"//.*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % TOP, text, re.S)
    if not body:
        sys.exit(f"scan_shift: no module {TOP} in {path}")

    cells = {}
    aliases = {}
    for statement in body.group(1).split(";")[1:]:
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output", "inout", "wire"):
            continue
        if words[0] == "assign":
            match = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
            if not match:
                sys.exit(f"scan_shift: unread line: {statement[:80]}")
            aliases[unescape(match.group(1))] = unescape(match.group(2))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            sys.exit(f"scan_shift: unread line: {statement[:80]}")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", match.group(3), re.S):
            pins[pin] = unescape(net)
        cells[unescape(match.group(2))] = (match.group(1), pins)
    return cells, aliases


def pass_rule(cell_type):
    for prefix, rule in PASS_CELLS.items():
        if cell_type.startswith(prefix):
            return rule
    return None


def gate_rule(cell_type):
    for prefix, rule in GATE_CELLS.items():
        if cell_type.startswith(prefix):
            return rule
    return None


def from_test_mode(net, drivers, cells, aliases):
    # True if the net is the test_mode port or follows it through buffers
    # and pairs of inverters
    seen = set()
    inverted = False
    while net not in seen:
        seen.add(net)
        if net == TEST_MODE or aliases.get(TEST_MODE) == net:
            return not inverted
        if net not in drivers:
            return False
        name, pin = drivers[net]
        cell_type, pins = cells[name]
        rule = pass_rule(cell_type)
        if rule is None:
            return False
        inverted ^= rule[2]
        net = pins[rule[0]]
    return False


# ------------------------------------------------------------------------------
# Chain trace
# ------------------------------------------------------------------------------

def trace_chains(cells, aliases):
    drivers = {}
    for name, (cell_type, pins) in cells.items():
        for pin in ("Q", "X", "Y"):
            if pin in pins:
                drivers[pins[pin]] = (name, pin)
    flops = sorted(name for name, (cell_type, pins) in cells.items() if "SCD" in pins)

    chains = []
    errors = []
    owner = {}
    for chain in range(CHAINS):
        net = aliases.get(f"scan_out[{chain}]", f"scan_out[{chain}]")
        order = []
        gates = []
        inverted = False
        source = None
        seen = set()
        while source is None:
            match = re.fullmatch(r"scan_in\[(\d+)\]", net)
            if match:
                source = int(match.group(1))
                break
            if net not in drivers or net in seen:
                errors.append(f"chain {chain}: no path from scan_out[{chain}] back to a scan input (stops at net {net})")
                break
            seen.add(net)
            name, pin = drivers[net]
            cell_type, pins = cells[name]
            if "SCD" in pins:
                order.append(name)
                net = pins["SCD"]
                continue
            rule = pass_rule(cell_type)
            gate = gate_rule(cell_type)
            if rule is None and gate is not None:
                inputs, _, gate_inverts = gate
                chain_inputs = [pin for pin in inputs if not from_test_mode(pins[pin], drivers, cells, aliases)]
                if len(chain_inputs) != 1:
                    errors.append(f"chain {chain}: {cell_type} {name} is not gated by test_mode")
                    break
                gates.append(f"{name} ({cell_type})")
                net = pins[chain_inputs[0]]
                inverted ^= gate_inverts
                continue
            if rule is None:
                errors.append(f"chain {chain}: passes through {cell_type} {name}")
                break
            net = pins[rule[0]]
            inverted ^= rule[2]
        if source is not None and source != chain:
            errors.append(f"chain {chain}: scan_out[{chain}] is fed from scan_in[{source}]")
        order.reverse()
        for name in order:
            if name in owner:
                errors.append(f"chain {chain}: flop {name} is also on chain {owner[name]}")
            owner[name] = chain
        chains.append({"flops": order, "inverted": inverted, "source": source, "gates": gates})

    missing = [name for name in flops if name not in owner]
    if missing:
        errors.append(f"{len(missing)} of {len(flops)} scan flops are on no chain, first {missing[0]}")
    return chains, flops, errors


# ------------------------------------------------------------------------------
# Bad input: two links swapped
# ------------------------------------------------------------------------------

def swap_links(netlist, cells, chains, output):
    # The middle flops of chains 0 and 1 exchange their scan inputs, so each
    # chain's tail follows the other chain's head.
    first = chains[0]["flops"][len(chains[0]["flops"]) // 2]
    second = chains[1]["flops"][len(chains[1]["flops"]) // 2]
    with open(netlist) as handle:
        text = handle.read()
    for name, other in ((first, second), (second, first)):
        start = text.find(" " + escape(name) + " (")
        end = text.find(";", start)
        if start < 0 or end < 0:
            sys.exit(f"scan_shift: flop {name} not found in the text")
        new = cells[other][1]["SCD"]
        statement = re.sub(r"\.SCD\s*\([^;]*?\)(?=,|\s*\))", ".SCD(%s)" % escape(new).replace("\\", "\\\\"),
                           text[start:end], count=1)
        text = text[:start] + statement + text[end:]
        print(f"swapped: {name} now shifts from {new}, was {cells[name][1]['SCD']}")
    with open(output, "w") as handle:
        handle.write(text)


def escape(net):
    return net if re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", net) else "\\" + net + " "


# ------------------------------------------------------------------------------
# Bench
# ------------------------------------------------------------------------------

def write_bench(path, cycles, patterns):
    lines = [
        "`timescale 1ns/1ps",
        f"module {BENCH};",
        "  logic clk = 1'b0;",
        "  logic [7:0] scan_in = '0;",
        "  logic [7:0] scan_out;",
        "",
    ]
    for chain, bits in enumerate(patterns):
        value = int("".join(str(bit) for bit in reversed(bits)), 2)
        lines.append(f"  localparam logic [{cycles - 1}:0] PATTERN_{chain} = {cycles}'h{value:x};")
    lines += [
        "",
        f"  always #{SCAN_PERIOD_NS / 2} clk = ~clk;",
        "",
        f"  {TOP} dut (",
        "    .clk (clk), .pclk (clk), .rst_n (1'b1), .presetn (1'b1),",
        "    .scan_en (1'b1), .test_mode (1'b1), .scan_in (scan_in), .scan_out (scan_out),",
        "    .smp_valid (1'b0), .smp_data (32'd0),",
        "    .desc_valid (1'b0), .desc_addr (8'd0), .desc_data (64'd0), .desc_ready (),",
        "    .det_req_valid (1'b0), .det_req_addr (13'd0), .det_req_ready (), .det_rsp_ready (1'b0),",
        "    .det_rsp_valid (), .det_rsp_data (), .det_rsp_miss (), .det_head (),",
        "    .done_valid (), .done_slot (), .done_flags (),",
        "    .psel (1'b0), .penable (1'b0), .pwrite (1'b0), .paddr (12'd0), .pwdata (32'd0),",
        "    .prdata (), .pready (), .pslverr ()",
        "  );",
        "",
        "  // Bits change at the falling edge and are read just before the rising one",
        "  initial begin",
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        "      @(negedge clk);",
    ]
    for chain in range(len(patterns)):
        lines.append(f"      scan_in[{chain}] = PATTERN_{chain}[cycle];")
    lines += [
        f"      #({SCAN_PERIOD_NS / 2 - 1});",
        "      $display(\"SHIFT %0d %b\", cycle, scan_out);",
        "    end",
        "    $display(\"SHIFT END\");",
        "    $finish;",
        "  end",
        "endmodule",
        "",
    ]
    with open(path, "w") as bench:
        bench.write("\n".join(lines))


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def measured_delay(observed, bits, inverted, limit):
    # Smallest delay at which the output follows the input to the end
    for delay in range(limit):
        expected = [bit ^ inverted for bit in bits[:len(bits) - delay]]
        if observed[delay:] == [str(bit) for bit in expected]:
            return delay
    return None


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a gate netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--simulator", required=True, help="simulator command; files and --top follow")
    parser.add_argument("--out", default="build/checks/scan")
    parser.add_argument("--swap-links", metavar="FILE", help="write a copy with two links swapped, and stop")
    parser.add_argument("--extra", type=int, default=96, help="pattern bits beyond the longest chain")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--gated", action="store_true",
                        help="every chain must reach its scan output through a gate of test_mode")
    args = parser.parse_args()

    cells, aliases = read_netlist(args.netlist)
    chains, flops, errors = trace_chains(cells, aliases)

    if args.swap_links:
        if errors:
            sys.exit("scan_shift: the netlist to copy has faults of its own:\n  " + "\n  ".join(errors))
        swap_links(args.netlist, cells, chains, args.swap_links)
        return 0

    # Structure
    print(f"netlist {args.netlist}: {len(flops)} scan flops")
    for chain, record in enumerate(chains):
        print(f"  chain {chain}  {len(record['flops']):5d} flops  from scan_in[{record['source']}]"
              f"{'  inverted' if record['inverted'] else ''}"
              f"{'  gated by test_mode at ' + ', '.join(record['gates']) if record['gates'] else ''}")
        if args.gated and not record["gates"]:
            errors.append(f"chain {chain}: scan_out[{chain}] is not gated by test_mode")
    for error in errors:
        print(f"  error: {error}")

    # Simulation
    longest = max(len(record["flops"]) for record in chains)
    cycles = longest + args.extra
    draw = random.Random(2718)
    patterns = []
    for chain in range(CHAINS):
        bits = [draw.randint(0, 1) for _ in range(cycles)]
        while bits in patterns:
            bits = [draw.randint(0, 1) for _ in range(cycles)]
        patterns.append(bits)

    os.makedirs(args.out, exist_ok=True)
    bench = os.path.join(args.out, f"{BENCH}.sv")
    log_path = os.path.join(args.out, "sim.log")
    write_bench(bench, cycles, patterns)
    command = shlex.split(args.simulator) + ["--top", BENCH, bench, args.netlist] + args.models
    with open(os.path.join(args.out, "sim.cmd"), "w") as record:
        record.write(shlex.join(command) + "\n")
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        print(f"SCAN SHIFT FAIL: the simulation ran past {args.timeout} s")
        return 1

    observed = [[] for _ in range(CHAINS)]
    ended = False
    with open(log_path) as log:
        for line in log:
            match = re.match(r"SHIFT (\d+) ([01xXzZ]{%d})$" % CHAINS, line.strip())
            if match:
                word = match.group(2).lower()
                for chain in range(CHAINS):
                    observed[chain].append(word[CHAINS - 1 - chain])
            elif line.strip() == "SHIFT END":
                ended = True
    if status != 0 or not ended or len(observed[0]) != cycles:
        print(f"SCAN SHIFT FAIL: the simulation did not finish (exit {status}, "
              f"{len(observed[0])} of {cycles} cycles), see {log_path}")
        return 1

    # A chain of N flops shows the bit driven in cycle c in the line printed in
    # cycle c + N.
    print(f"simulation: {cycles} shift cycles at {SCAN_PERIOD_NS:.0f} ns")
    for chain, record in enumerate(chains):
        length = len(record["flops"])
        delay = measured_delay(observed[chain], patterns[chain], record["inverted"], cycles - args.extra + 1)
        shown = "none" if delay is None else str(delay)
        verdict = "ok" if delay == length else "FAIL"
        if verdict != "ok":
            errors.append(f"chain {chain}: scan_out[{chain}] follows scan_in[{chain}] after {shown} cycles, "
                          f"{length} flops traced")
        print(f"  chain {chain}  length {length:5d}  shifted after {shown:>5s}  {verdict}")

    if errors:
        print(f"SCAN SHIFT FAIL: {len(errors)} faults")
        for error in errors:
            print(f"  {error}")
        return 1
    print(f"SCAN SHIFT PASS: {CHAINS} chains, {len(flops)} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
