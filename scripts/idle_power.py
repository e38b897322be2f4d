#!/usr/bin/env python3
"""Idle against full-load standard-cell power"""

import argparse
import json
import os
import re
import subprocess
import sys

LIMIT_PCT = 15.0
WINDOW_CYCLES = 2000
LEAST_ANNOTATED_PCT = 99.0
KIT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
SCOPE = "power_dump/bench/dut"


class CheckError(Exception):
    pass


def run(command, log_path, echo=None):
    """Run a tool into a log, echoing the lines that match."""
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if echo and echo.match(line):
                print(f"  {line.rstrip()}", flush=True)
        return process.wait()


def compile_bench(args, repository, work):
    models = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    kit = [os.path.join(models, name) for name in KIT_MODELS]
    macros = sorted(os.path.join(repository, "tb", "models", name)
                    for name in os.listdir(os.path.join(repository, "tb", "models")))
    ours = [os.path.join(repository, "tests", "power", name) for name in ("trace.vlt", "power_dump.sv", "sequential_cells.v")]
    bench = os.path.join(repository, "tb", "bpu_tb.sv")
    for path in kit + macros + ours + [bench, args.netlist]:
        if not os.path.isfile(path):
            raise CheckError(f"{path} is missing")

    # Map every threshold flavour onto the kit's RVT models, which have the same function
    netlist = os.path.join(work, "netlist.v")
    text = open(args.netlist).read()
    open(netlist, "w").write(f"// Written by scripts/idle_power.py from {args.netlist}\n" +
                             re.sub(r"^(\s*\w+)_ASAP7_75t_(L|SL|R)(\s)", r"\1_ASAP7_75t_R\3", text, flags=re.M))

    binary = os.path.join(work, "obj", "power_sim")
    sources = kit + macros + ours + [bench, args.netlist]
    if os.path.isfile(binary) and all(os.path.getmtime(path) < os.path.getmtime(binary) for path in sources):
        print("idle_power: netlist simulation is up to date", flush=True)
        return binary

    # Define the kit's guard macros to skip its primitive tables, and trace names with a leading underscore too,
    # because most synthesized nets and cells have such names and Verilator leaves them out by default. Compile
    # without optimization, because the run is short and the trace code of every net is large.
    guards = sorted(set(re.findall(r"`define\s+(_udp_def_\w+)", "".join(open(path).read() for path in kit))))
    command = ["verilator", "--binary", "--timing", "--trace", "--trace-underscore", "-CFLAGS", "-O0", "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "--top-module", "power_dump", "-j", str(args.threads),
               "--Mdir", os.path.join(work, "obj"), "-o", "power_sim"] + \
        [f"+define+{guard}" for guard in guards] + ours[:2] + [bench, netlist] + kit + ours[2:] + macros
    print(f"idle_power: compiling the netlist with Verilator ({args.threads} threads)", flush=True)
    if run(command, os.path.join(work, "compile.log")) != 0 or not os.path.isfile(binary):
        raise CheckError(f"Verilator failed, see {os.path.join(work, 'compile.log')}")
    return binary


def simulate(binary, test, work, window=None):
    log = os.path.join(work, f"{test}{'_dump' if window else ''}.log")
    command = [binary, f"+test={test}"]
    if window:
        command += [f"+dump_file={os.path.join(work, test + '.vcd')}", f"+dump_start_ns={window[0]:.3f}",
                    f"+dump_end_ns={window[1]:.3f}"]
    status = run(command, log, echo=re.compile(r"workload: \d+ blocks on|power_dump:|FIGURE idle|ERROR|BENCH"))
    text = open(log).read()
    if status != 0 or "BENCH PASS" not in text:
        raise CheckError(f"the {test} run of the netlist did not pass, see {log}")
    return text


def find_window(test, text, period_ns):
    """Idle: the testbench's own quiet window. Full load: as many cycles of the closed loop from its first quarter."""
    if test == "idle":
        start = re.search(r"^FIGURE idle_start_ns (\d+)", text, re.M)
        end = re.search(r"^FIGURE idle_end_ns (\d+)", text, re.M)
        if not start or not end:
            raise CheckError("the idle run printed no idle window")
        return float(start.group(1)), float(end.group(1))
    quarters = re.findall(r"^workload: (\d+) blocks on the program path, \d+ redirects, cycle (\d+)", text, re.M)
    marks = re.findall(r"^power_dump: cycle (\d+) at ([\d.]+) ns", text, re.M)
    if len(quarters) < 3 or not marks:
        raise CheckError("the workload run printed no progress to place a window")
    cycle, time_ns = int(marks[0][0]), float(marks[0][1])
    start, end = (time_ns + (int(quarters[index][1]) - cycle) * period_ns for index in (0, 2))
    return start, min(end, start + WINDOW_CYCLES * period_ns)


def net_activity(path, activity_path, end_ns):
    """Count toggles and high time of every net of the block from the start of the dump to the window's end."""
    scope = []
    names = {}
    counts = {}
    start = None
    unit = None
    timescale = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("$enddefinitions"):
                break
            words = line.split()
            if words[:1] == ["$timescale"]:
                timescale = []
                words = words[1:]
            if timescale is not None:
                timescale += [word for word in words if word != "$end"]
                if "$end" in words:
                    match = re.fullmatch(r"(\d+)(s|ms|us|ns|ps|fs)", "".join(timescale))
                    if not match:
                        raise CheckError(f"unparsed time scale {''.join(timescale)} in {path}")
                    unit = int(match.group(1)) * {"s": 1, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12,
                                                  "fs": 1e-15}[match.group(2)]
                    timescale = None
                continue
            if words[:1] == ["$scope"]:
                scope.append(words[2])
            elif words[:1] == ["$upscope"]:
                scope.pop()
            elif words[:1] == ["$var"] and scope == SCOPE.split("/"):
                width, code, name = int(words[2]), words[3], words[4]
                if width == 1 and len(words) == 6:
                    bits = [name.replace("[", "\\[").replace("]", "\\]")]
                else:
                    high, low = (int(value) for value in re.match(r"\[(\d+):(\d+)\]", words[5]).groups())
                    step = -1 if high >= low else 1
                    bits = [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                names.setdefault(code, []).append(bits)
                counts[code] = [[0.0, 0, None, None] for _ in bits]
        if not names or unit is None:
            raise CheckError(f"{path} holds no time scale or no nets under {SCOPE}")

        # Each bit keeps toggles, high time, last value and the time of the last change
        # Verilator keeps dumping after $dumpoff, so the count stops at the window's end instead.
        stop = round(end_ns * 1e-9 / unit)
        time = None
        for line in stream:
            first = line[0]
            if first == "#":
                time = int(line[1:])
                if time >= stop:
                    break
                start = time if start is None else start
                continue
            if first in "01xXzZ":
                values, code = line[0], line[1:].strip()
            elif first in "bB":
                values, code = line[1:].split()
            else:
                continue
            bits = counts.get(code)
            if bits is None:
                continue
            values = values.rjust(len(bits), "0" if values[0] in "01" else values[0])
            for bit, value in zip(bits, values):
                previous = bit[2]
                if previous is not None:
                    if previous == "1":
                        bit[1] += time - bit[3]
                    if value != previous:
                        bit[0] += 1.0 if value in "01" and previous in "01" else 0.5
                bit[2], bit[3] = value, time
    end = stop
    if start is None or time is None or time < stop or end <= start:
        raise CheckError(f"{path} does not cover the window up to {end_ns:.1f} ns")

    # Write one line a net: name, toggles per second, duty
    span = end - start
    with open(activity_path, "w") as stream:
        stream.write(f"# Written by scripts/idle_power.py from {os.path.basename(path)}: net, toggles per second, duty\n")
        for code, groups in names.items():
            for bits in groups:
                for name, (toggles, high, value, changed) in zip(bits, counts[code]):
                    if value == "1":
                        high += end - changed
                    stream.write(f"{name} {toggles / (span * unit):.6g} {high / span:.6f}\n")
    return span * unit * 1e9


def power_figure(args, repository, work, test, dump):
    log = os.path.join(work, f"power_{test}.log")
    environment = dict(os.environ, POWER_DB=args.db, FUNC_SDC=args.sdc, POWER_ACTIVITY=dump,
                       POWER_SPEF=args.spef or "", NUM_THREADS=str(args.threads))
    command = ["openroad", "-no_init", "-no_splash", "-exit", os.path.join(repository, "scripts", "power_report.tcl")]
    with open(log, "w") as stream:
        status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=environment).returncode
    text = open(log).read()
    for line in text.splitlines():
        if line.startswith("power_report:") and "design_power" not in line:
            print(f"  {line}", flush=True)
    annotated = re.search(r"^power_report: (\d+) of (\d+) standard-cell pins annotated", text, re.M)
    power = re.search(r"^power_report: design_power (.*)$", text, re.M)
    if status != 0 or not annotated or not power:
        raise CheckError(f"the power report of the {test} activity failed, see {log}")
    if 100.0 * int(annotated.group(1)) < LEAST_ANNOTATED_PCT * int(annotated.group(2)):
        raise CheckError(f"only {annotated.group(1)} of {annotated.group(2)} pins carry {test} activity")

    # Groups of four (internal, switching, leakage, total): design, sequential, combinational, clock, macro, pad
    values = [float(value) for value in power.group(1).split()]
    if len(values) < 24:
        raise CheckError(f"unparsed design power: {power.group(1)}")
    total, macro, pad = values[3], values[19], values[23]
    return total - macro - pad


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--db", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--spef", default="", help="typical-corner SPEF, else the placement estimate")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--fault", action="store_true", help="take the idle activity from the full-load window")
    args = parser.parse_args()

    repository = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    for path in (args.db, args.sdc) + ((args.spef,) if args.spef else ()):
        if not os.path.isfile(path):
            raise CheckError(f"{path} is missing")
    os.makedirs(args.work, exist_ok=True)
    binary = compile_bench(args, repository, args.work)
    design = json.load(open(os.path.join(repository, "design.json")))
    period_ns = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk")

    # Find each window in a first run, then dump it in a second
    for test in ("workload", "idle"):
        print(f"idle_power: {test} run on the netlist", flush=True)
        window = find_window(test, simulate(binary, test, args.work), period_ns)
        print(f"idle_power: {test} window {window[0]:.1f} to {window[1]:.1f} ns "
              f"({(window[1] - window[0]) / period_ns:.0f} cycles)", flush=True)
        if find_window(test, simulate(binary, test, args.work, window), period_ns) != window:
            raise CheckError(f"the {test} run with the dump took another course than the run without it")
        span = net_activity(os.path.join(args.work, test + ".vcd"), os.path.join(args.work, test + ".activity"),
                            window[1])
        print(f"idle_power: {test} activity counted over {span:.1f} ns", flush=True)

    dumps = {test: os.path.join(args.work, test + ".activity") for test in ("workload", "idle")}
    if args.fault:
        dumps["idle"] = dumps["workload"]
        print("Fault: idle activity taken from the full-load window", flush=True)

    figures = {}
    for test in ("workload", "idle"):
        print(f"idle_power: power of the {test} activity at TT", flush=True)
        figures[test] = power_figure(args, repository, args.work, test, dumps[test])
        print(f"idle_power: {test} standard-cell power {figures[test] * 1e3:.3f} mW", flush=True)

    if figures["workload"] <= 0:
        raise CheckError("full-load power is not positive")
    ratio = 100.0 * figures["idle"] / figures["workload"]
    result = "PASS" if ratio <= LIMIT_PCT else "FAIL"
    print(f"idle_power: {result}, idle {figures['idle'] * 1e3:.3f} mW, full load {figures['workload'] * 1e3:.3f} mW, "
          f"ratio {ratio:.1f}%, limit {LIMIT_PCT:.0f}%")
    return 0 if result == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError) as error:
        print(f"idle_power: FAIL, cannot run: {error}")
        sys.exit(2)
