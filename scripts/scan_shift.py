#!/usr/bin/env python3
"""Scan shift simulation of the netlist"""

import argparse
import os
import re
import subprocess
import sys
import time

CHAINS = 8
RVT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
              "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v"]
SHIFT_PERIOD_NS = 10
SEQUENTIAL_MODELS = "asap7sc7p5t_SEQ_RVT_TT_220101.v"
# The kit's flop outputs change with no delay. Behind a clock tree, a flop whose clock passes more buffers in
# the netlist then samples its neighbour's new value in the same time step, and the chain skips a stage. A
# copy of the sequential models gives every flop output 10 ps, so all flops sample before any output moves.
CLOCK_TO_Q = re.compile(r"^(\s*)buf \((QN?), ", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


class CheckError(Exception):
    pass


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def parse_netlist(text):
    if re.search(r"^\s*assign\s", text, re.M):
        raise CheckError("the netlist has assign statements, which the chain trace does not follow")
    cells = {}
    for match in INSTANCE.finditer(text[text.index(";") + 1:]):
        master, name, pins = match.groups()
        if master in ("input", "output", "wire", "inout", "module", "endmodule"):
            continue
        cells[net_name(name)] = (master, {pin: net_name(net) for pin, net in CONNECTION.findall(pins)})
    if not cells:
        raise CheckError("no cell instances found in the netlist")
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin in ("Y", "QN", "GCLK"):
            if pin in pins:
                drivers[pins[pin]] = name
    return cells, drivers


def read_chain_report(path):
    chains = {}
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("#") or line.startswith("chain,"):
            continue
        fields = line.split(",")
        if len(fields) != 6 or not fields[0].isdigit() or not fields[2].isdigit():
            raise CheckError(f"unparsed line in {path}: {line}")
        chains[int(fields[0])] = {"clock": fields[1], "length": int(fields[2]), "inverting": fields[5] == "yes"}
    if sorted(chains) != list(range(CHAINS)):
        raise CheckError(f"{path} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    return chains


def trace_chain(chain, cells, drivers):
    """Walk back from scan_out through buffers, hold delay cells, inverters and scan flops to scan_in."""
    net = f"scan_out[{chain}]"
    flops = []
    inverters = 0
    while net != f"scan_in[{chain}]":
        if net not in drivers:
            return flops, inverters, f"net {net} has no buffer, inverter or flop driver"
        name = drivers[net]
        master, pins = cells[name]
        if master.startswith("SDFH"):
            flops.append(name)
            net = pins.get("SI", "")
        elif master.startswith("INV"):
            inverters += 1
            net = pins.get("A", "")
        elif master.startswith(("BUF", "HB")):
            net = pins.get("A", "")
        else:
            return flops, inverters, f"{name} ({master}) sits in the chain"
        if len(flops) > 100000:
            return flops, inverters, "chain loops"
    flops.reverse()
    return flops, inverters, ""


def make_patterns(length):
    """Alternation, walking one and walking zero, then runs of growing length, rotated per chain."""
    base = [0, 1] * 32 + [1] + [0] * 47 + [0] + [1] * 47
    run = 1
    while len(base) < length:
        base += [run % 2] * run
        run += 1
    base = base[:length]
    return [base[7 * chain:] + base[:7 * chain] for chain in range(CHAINS)]


def clock_root(net, cells, drivers):
    """Follow a clock net back through gates and buffers to its port."""
    for _ in range(50):
        if net not in drivers:
            return net
        master, pins = cells[drivers[net]]
        net = pins.get("CLK") if master.startswith("ICG") else pins.get("A")
        if net is None:
            return ""
    return ""


def write_bench(path, patterns, cycles):
    lines = ["// Written by scripts/scan_shift.py", "", "`timescale 1ns/1ps", "module scan_shift_tb;", "",
             "  reg clk = 1'b0;",
             f"  always #{SHIFT_PERIOD_NS // 2} clk = ~clk;", "",
             "  reg [7:0] scan_in = 8'h00;", "  wire [7:0] scan_out;",
             f"  reg [7:0] pattern [0:{cycles - 1}];", "  integer cycle;", "",
             "  bpu dut (.clk(clk), .reg_clk(clk), .rst_n(1'b1), .reg_rst_n(1'b1), .scan_en(1'b1),",
             "           .scan_in(scan_in), .scan_out(scan_out), .ic_req_ready(1'b0), .dec_hint_valid(1'b0),",
             "           .be_redirect_valid(1'b0), .be_retire_valid(1'b0), .reg_req(1'b0));", "",
             "  initial begin",
             f"    $readmemb(\"{path}.pattern\", pattern);",
             "    scan_in = pattern[0];",
             f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
             "      @(negedge clk);",
             "      $display(\"OUT %0d %b\", cycle, scan_out);",
             f"      if (cycle + 1 < {cycles}) scan_in = pattern[cycle + 1];",
             "      if (cycle % 250 == 249) begin",
             "        $display(\"PROGRESS %0d\", cycle + 1);",
             "        $fflush();",
             "      end",
             "    end",
             "    $finish;",
             "  end", "", "endmodule", ""]
    open(path, "w").write("\n".join(lines))
    with open(path + ".pattern", "w") as stream:
        stream.write("// Written by scripts/scan_shift.py\n")
        for cycle in range(cycles):
            word = 0
            for chain in range(CHAINS):
                if cycle < len(patterns[chain]):
                    word |= patterns[chain][cycle] << chain
            stream.write(f"{word:08b}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("chain_report")
    parser.add_argument("work")
    parser.add_argument("--fault", action="store_true", help="break one link of chain 3 in a copy of the netlist")
    args = parser.parse_args()

    models = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    macro_models = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tb", "models")
    for path in [args.netlist, args.chain_report] + [os.path.join(models, name) for name in RVT_MODELS]:
        if not os.path.isfile(path):
            raise CheckError(f"{path} is missing")
    os.makedirs(args.work, exist_ok=True)

    print(f"scan_shift: reading {args.netlist}", flush=True)
    text = open(args.netlist).read()
    cells, drivers = parse_netlist(text)
    report = read_chain_report(args.chain_report)
    flop_clocks = {}
    for name, (master, pins) in cells.items():
        if master.startswith("SDFH"):
            flop_clocks[name] = pins.get("CLK", "")
    print(f"scan_shift: {len(cells)} cells, {len(flop_clocks)} scan flops", flush=True)

    # Break a link on request, to show that the check fails
    if args.fault:
        victim = trace_chain(3, cells, drivers)[0][report[3]["length"] // 2]
        pattern = re.compile(r"(\s" + re.escape("\\" + victim if not re.fullmatch(r"\w+", victim) else victim)
                             + r"\s*\(.*?\.SI\()([^()]*)(\))", re.S)
        text, count = pattern.subn(r"\g<1>1'b0\3", text, count=1)
        if count != 1:
            raise CheckError(f"could not break the link into {victim}")
        print(f"Fault: scan input of {victim} in chain 3 tied low", flush=True)
        cells, drivers = parse_netlist(text)

    # Trace every chain in netlist order
    failures = []
    expected = {}
    in_chains = 0
    for chain in range(CHAINS):
        flops, inverters, problem = trace_chain(chain, cells, drivers)
        length = report[chain]["length"] if problem else len(flops)
        if problem:
            failures.append(f"chain {chain} trace stops after {len(flops)} flops: {problem}")
        elif length != report[chain]["length"]:
            failures.append(f"chain {chain} holds {length} flops, the chain report gives {report[chain]['length']}")
        inverting = (length + inverters) % 2 == 1
        if not problem and inverting != report[chain]["inverting"]:
            failures.append(f"chain {chain} inverts {'' if inverting else 'not '}by the netlist, "
                            f"the chain report says {'yes' if report[chain]['inverting'] else 'no'}")
        clocks = {clock_root(flop_clocks[flop], cells, drivers) for flop in flops}
        if not problem and clocks != {report[chain]["clock"]}:
            failures.append(f"chain {chain} is clocked from {', '.join(sorted(clocks))}, "
                            f"the chain report gives {report[chain]['clock']}")
        expected[chain] = (length, inverting)
        in_chains += len(flops)
        print(f"Chain {chain}: {len(flops)} flops, {inverters} inverters, "
              f"{'inverting' if inverting else 'not inverting'}, on {', '.join(sorted(clocks)) or 'no clock'}", flush=True)
    if in_chains != len(flop_clocks) and not failures:
        failures.append(f"{in_chains} flops in chains, {len(flop_clocks)} scan flops in the netlist")

    # Map every threshold flavour onto the kit's RVT models, which have the same function
    mapped = re.sub(r"^(\s*\w+)_ASAP7_75t_(L|SL|R)(\s)", r"\1_ASAP7_75t_R\3", text, flags=re.M)
    netlist_copy = os.path.join(args.work, "netlist.v")
    open(netlist_copy, "w").write(f"// Written by scripts/scan_shift.py from {args.netlist}\n" + mapped)

    longest = max(length for length, _ in expected.values())
    pattern_length = longest + 64
    patterns = make_patterns(pattern_length)
    cycles = pattern_length + longest
    bench = os.path.join(args.work, "scan_shift_tb.v")
    write_bench(bench, patterns, cycles)

    # Compile with the kit's models, the sequential ones with an output delay, and shift
    sequential = open(os.path.join(models, SEQUENTIAL_MODELS)).read()
    sequential, delayed = CLOCK_TO_Q.subn(r"\1buf #0.01 (\2, ", sequential)
    if delayed == 0:
        raise CheckError(f"no flop output found in {SEQUENTIAL_MODELS} to delay")
    sequential_copy = os.path.join(args.work, SEQUENTIAL_MODELS)
    open(sequential_copy, "w").write(f"// Written by scripts/scan_shift.py: the kit's {SEQUENTIAL_MODELS} with "
                                     f"10 ps on each of {delayed} flop outputs\n" + sequential)
    binary = os.path.join(args.work, "scan_shift.vvp")
    command = ["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb", bench, netlist_copy, sequential_copy] + \
        [os.path.join(models, name) for name in RVT_MODELS if name != SEQUENTIAL_MODELS] + \
        sorted(os.path.join(macro_models, name) for name in os.listdir(macro_models))
    print(f"scan_shift: compiling with Icarus", flush=True)
    started = time.time()
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(binary):
        raise CheckError("iverilog failed:\n" + result.stderr[-2000:])
    print(f"scan_shift: shifting {cycles} cycles at {SHIFT_PERIOD_NS} ns, pattern of {pattern_length} bits", flush=True)
    outputs = {}
    log = open(os.path.join(args.work, "scan_shift.log"), "w")
    process = subprocess.Popen(["vvp", "-n", binary], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    for line in process.stdout:
        log.write(line)
        if line.startswith("OUT "):
            _, cycle, bits = line.split()
            outputs[int(cycle)] = bits
        elif line.startswith("PROGRESS"):
            print(f"scan_shift: {line.split()[1]} of {cycles} cycles shifted", flush=True)
    if process.wait() != 0 or len(outputs) != cycles:
        raise CheckError(f"simulation stopped after {len(outputs)} of {cycles} cycles")
    print(f"scan_shift: simulation took {time.time() - started:.0f} s", flush=True)

    # Compare every chain's output with its input, delayed by the chain length
    for chain in range(CHAINS):
        length, inverting = expected[chain]
        wrong = []
        for index, bit in enumerate(patterns[chain]):
            cycle = index + length - 1
            seen = outputs[cycle][CHAINS - 1 - chain]
            wanted = str(bit ^ inverting)
            if seen != wanted:
                wrong.append((cycle, wanted, seen))
        if wrong:
            cycle, wanted, seen = wrong[0]
            failures.append(f"chain {chain}: {len(wrong)} of {len(patterns[chain])} bits wrong at scan_out[{chain}], "
                            f"first at cycle {cycle} ({seen} for {wanted})")
        else:
            print(f"PASS: chain {chain} shifts {len(patterns[chain])} bits through {length} flops", flush=True)

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print(f"scan_shift: FAIL, {len(failures)} problem{'' if len(failures) == 1 else 's'} in {CHAINS} chains")
        return 1
    print(f"scan_shift: PASS, {CHAINS} chains of {min(l for l, _ in expected.values())} to {longest} flops "
          f"({in_chains} in all) shift {pattern_length} bits exactly")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"scan_shift: FAIL, cannot run: {error}")
        sys.exit(2)
