#!/usr/bin/env python3
"""Reset-domain check"""

import argparse
import json
import os
import re
import subprocess
import sys
from collections import deque
from pathlib import Path

SYNCHRONIZER = "bpu_reset_sync"
KIT_LIBRARY = "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib"

# Pins of Yosys flip-flops and latches by role
FLOP_PINS = {
    "CLK": "clock", "C": "clock",
    "D": "data", "EN": "enable", "E": "enable", "CE": "enable", "SRST": "synchronous reset",
    "ARST": "asynchronous", "SET": "asynchronous", "CLR": "asynchronous", "R": "asynchronous",
    "S": "asynchronous", "AD": "asynchronous", "ALOAD": "asynchronous", "L": "asynchronous",
}
LATCHES = ("$dlatch", "$adlatch", "$dlatchsr", "$_DLATCH")
FLOPS = ("$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre", "$aldff",
         "$aldffe", "$sr", "$ff", "$_DFF", "$_SDFF", "$_ALDFF", "$_SR_")
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$buf", "$pos", "$bwmux", "$_AND_", "$_OR_", "$_XOR_",
           "$_XNOR_", "$_NOT_", "$_BUF_", "$_NAND_", "$_NOR_", "$_ANDNOT_", "$_ORNOT_", "$_MUX_"}


class CheckError(Exception):
    pass


# Liberty

def liberty_groups(text):
    """Parse Liberty text into nested (kind, arguments, attributes, children) tuples."""
    tokens = re.findall(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+', re.sub(r"/\*.*?\*/|\\\n", " ", text, flags=re.S))
    root = ("root", [], {}, [])
    stack = [root]
    at = 0
    while at < len(tokens):
        token = tokens[at]
        if token == "}":
            stack.pop()
            at += 1
        elif at + 1 < len(tokens) and tokens[at + 1] == ":":
            end = at + 2
            while end < len(tokens) and tokens[end] not in (";", "}"):
                end += 1
            stack[-1][2].setdefault(token, []).append(" ".join(tokens[at + 2:end]).strip('"'))
            at = end + (tokens[end] == ";" if end < len(tokens) else 0)
        elif at + 1 < len(tokens) and tokens[at + 1] == "(":
            end = tokens.index(")", at)
            arguments = [word.strip('"') for word in tokens[at + 2:end] if word != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = (token, arguments, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                at = end + 2
            else:
                stack[-1][2].setdefault(token, []).append(" ".join(arguments))
                at = end + 1 + (end + 1 < len(tokens) and tokens[end + 1] == ";")
        else:
            at += 1
    return root


def cell_text(text, name):
    """The text of one cell group, found by brace count."""
    found = re.search(r"\bcell\s*\(\s*\"?" + re.escape(name) + r"\"?\s*\)\s*\{", text)
    if not found:
        return None
    depth = 0
    for at in range(found.end() - 1, len(text)):
        depth += {"{": 1, "}": -1}.get(text[at], 0)
        if depth == 0:
            return text[found.start():at + 1]
    raise CheckError(f"cell {name} is not closed in its Liberty file")


def pin_roles(name, text):
    """{pin: role} for a Liberty cell, with outputs as 'output'."""
    cell = liberty_groups(text)[3][0]
    pins = [group for group in cell[3] if group[0] in ("pin", "bus")]
    words = {}
    for group in cell[3]:
        if group[0] in ("ff", "latch", "ff_bank", "latch_bank"):
            for key, role in (("clocked_on", "clock"), ("enable", "clock"), ("clear", "asynchronous"),
                              ("preset", "asynchronous"), ("next_state", "data"), ("data_in", "data")):
                for value in group[2].get(key, []):
                    for word in re.findall(r"[A-Za-z_]\w*", value):
                        words.setdefault(word, set()).add(role)
    arcs = {}
    for pin in pins:
        for timing in (group for group in pin[3] if group[0] == "timing"):
            kind = timing[2].get("timing_type", ["combinational"])[0]
            for related in timing[2].get("related_pin", []):
                for other in related.split():
                    arcs.setdefault(other, set()).add(kind)
            if pin[2].get("direction", [""])[0] == "input":
                arcs.setdefault(pin[1][0], set()).add("check " + kind)
    roles = {}
    for pin in pins:
        pin_name, direction = pin[1][0], pin[2].get("direction", [""])[0]
        if direction != "input":
            roles[pin_name] = "output" if direction in ("output", "inout") else direction
            continue
        kinds, given = arcs.get(pin_name, set()), words.get(pin_name, set())
        flags = {key for key, values in pin[2].items() if values and values[0] == "true"}
        if "clock" in flags or "clock_gate_clock_pin" in flags or "clock" in given or kinds & {"rising_edge", "falling_edge"}:
            roles[pin_name] = "clock"
        elif "asynchronous" in given or kinds & {"preset", "clear"} or any(kind.startswith(("check recovery", "check removal")) for kind in kinds):
            roles[pin_name] = "asynchronous"
        elif "data" in given or flags & {"clock_gate_enable_pin", "clock_gate_test_pin"} or any(kind.startswith(("check setup", "check hold")) for kind in kinds):
            roles[pin_name] = "enable" if flags & {"clock_gate_enable_pin", "clock_gate_test_pin"} else "data"
        elif any(kind.startswith(("combinational", "three_state")) for kind in kinds):
            roles[pin_name] = "combinational"
        else:
            roles[pin_name] = "unknown"
    if not roles:
        raise CheckError(f"the Liberty cell {name} has no pins")
    return roles


# Netlist

class Netlist:
    def __init__(self, module, stage_file, macros):
        self.macros = set(macros)
        self.stage_file = stage_file
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.loads = {}
        self.names = {}
        for name, net in sorted(module["netnames"].items(), key=lambda item: (item[1].get("hide_name", 0), item[0].count("$"), len(item[0]))):
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and bit not in self.names:
                    self.names[bit] = name if len(net["bits"]) == 1 else f"{name}[{index + net.get('offset', 0)}]"
        self.outputs = {bit: f"{name}" + (f"[{index}]" if len(port["bits"]) > 1 else "")
                        for name, port in self.ports.items() if port["direction"] != "input"
                        for index, bit in enumerate(port["bits"]) if isinstance(bit, int)}
        for cell_name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(pin) == "output":
                    continue
                for index, bit in enumerate(bits):
                    if isinstance(bit, int):
                        self.loads.setdefault(bit, []).append((cell_name, pin, index))
        self.stages = {name for name, cell in self.cells.items() if self.sequential(cell)
                       and os.path.realpath(cell["attributes"].get("src", "").split(":")[0]) == os.path.realpath(stage_file)}

    @staticmethod
    def sequential(cell):
        kind = cell["type"]
        return kind.startswith(FLOPS) or not kind.startswith("$")

    def name(self, bit):
        return self.names.get(bit, f"net {bit}")

    def label(self, cell_name):
        cell = self.cells[cell_name]
        if not cell["type"].startswith("$"):
            return f"{cell_name} ({cell['type']})"
        source = re.sub(r"\.\d+(-\d+\.\d+)?$", "", cell["attributes"].get("src", "?").split("|")[0])
        file, _, line = source.partition(":")
        if os.path.realpath(file) == os.path.realpath(self.stage_file):
            source = f"{self.stage_file}:{line}"
        return f"{cell['type']} at {source}"


def cell_roles(cell, kit):
    """{pin: role} of a cell; 'output' for its outputs."""
    kind, parameters = cell["type"], cell.get("parameters", {})
    directions = cell.get("port_directions", {})
    if not kind.startswith("$"):
        if kind not in kit:
            raise CheckError(f"no Liberty describes the cell {kind}")
        return kit[kind]
    if kind.startswith(LATCHES):
        return {pin: "output" if directions.get(pin) == "output" else
                ("asynchronous" if FLOP_PINS.get(pin) == "asynchronous" else "latch") for pin in cell["connections"]}
    if kind.startswith(FLOPS):
        return {pin: "output" if directions.get(pin) == "output" else FLOP_PINS.get(pin, "unknown") for pin in cell["connections"]}
    if kind.startswith("$mem"):
        clocked = "1" in str(parameters.get("CLK_ENABLE", "1"))
        roles = {}
        for pin in cell["connections"]:
            if directions.get(pin) == "output":
                roles[pin] = "output"
            elif pin.endswith("CLK"):
                roles[pin] = "clock"
            elif pin.endswith("ARST"):
                roles[pin] = "asynchronous"
            elif kind.startswith("$memrd") and not clocked:
                roles[pin] = "combinational"
            else:
                roles[pin] = "data" if clocked else "latch"
        return roles
    return {pin: "output" if directions.get(pin) == "output" else "combinational" for pin in cell["connections"]}


def reached_outputs(cell, pin, index):
    """The output bits of a combinational cell that an input bit can change."""
    kind, connections = cell["type"], cell["connections"]
    outputs = [bits for name, bits in connections.items() if cell.get("port_directions", {}).get(name) == "output"]
    if len(outputs) == 1:
        ahead = outputs[0]
        same = len(connections[pin]) == len(ahead)
        if same and (kind in BITWISE and pin != "S" or kind == "$bwmux" or kind in ("$mux", "$pmux") and pin == "A"):
            return [ahead[index]]
        if kind in ("$mux", "$pmux") and pin == "B":
            return [ahead[index % len(ahead)]]
    return [bit for bits in outputs for bit in bits]


def trace(netlist, kit, resets):
    """Follow each reset pin's assertion, and return the offending endpoints with their paths and the stages reached."""
    roles = {}
    offences = []
    stages = {reset: [] for reset in resets}
    for reset in resets:
        if reset not in netlist.ports or netlist.ports[reset]["direction"] != "input":
            raise CheckError(f"{reset} is no input of the top")
        source = netlist.ports[reset]["bits"][0]
        parent = {source: None}
        queue = deque([source])
        while queue:
            bit = queue.popleft()
            if bit in netlist.outputs:
                offences.append((reset, f"output port {netlist.outputs[bit]}", path(netlist, parent, bit)))
            for cell_name, pin, index in netlist.loads.get(bit, []):
                cell = netlist.cells[cell_name]
                if cell_name not in roles:
                    roles[cell_name] = cell_roles(cell, kit)
                role = roles[cell_name].get(pin, "unknown")
                if role == "combinational":
                    ahead = reached_outputs(cell, pin, index)
                elif role == "asynchronous":
                    ahead = [bit for name, bits in cell["connections"].items() if roles[cell_name].get(name) == "output" for bit in bits]
                else:
                    fault = endpoint_fault(netlist, roles, kit, cell_name, pin, role)
                    if fault:
                        offences.append((reset, fault, path(netlist, parent, bit) + [(cell_name, pin, None)]))
                    else:
                        stages[reset].append(f"{cell_name} {pin}")
                    continue
                for out in ahead:
                    if isinstance(out, int) and out not in parent:
                        parent[out] = (bit, cell_name, pin)
                        queue.append(out)
    return offences, stages


def endpoint_fault(netlist, roles, kit, cell_name, pin, role):
    """Why a reset's assertion must not reach this pin, or None for a synchronizer's stage."""
    cell = netlist.cells[cell_name]
    owner = register_name(netlist, cell_name)
    if role == "data" and cell_name in netlist.stages:
        followers = stage_loads(netlist, cell_name)
        if len(followers) == 1:
            other, other_pin = followers[0]
            if other in netlist.stages and other != cell_name and other_pin != "port":
                if other not in roles:
                    roles[other] = cell_roles(netlist.cells[other], kit)
                clocks = [[bits for name, bits in netlist.cells[one]["connections"].items() if roles[one].get(name) == "clock"]
                          for one in (cell_name, other)]
                if roles[other].get(other_pin) == "data" and clocks[0] == clocks[1]:
                    return None
        shown = ", ".join(f"output port {other}" if other_pin == "port" else f"{other_pin} of {netlist.label(other)}"
                          for other, other_pin in followers[:3]) or "nothing"
        return f"{pin} input of synchronizer stage {owner}, whose output feeds {shown} and not one next stage alone"
    if cell["type"].startswith("$mem"):
        kind = "memory"
    elif cell["type"] in netlist.macros:
        kind = "macro"
    elif role == "enable" and not cell["type"].startswith("$"):
        kind = "clock gate"
    else:
        kind = "flop" if netlist.sequential(cell) else "cell"
    return f"{role} input {pin} of {kind} {owner}"


def stage_loads(netlist, cell_name):
    """(cell, pin) loads of a stage's outputs, through plain buffers; ('port', 'port') for an output port."""
    cell = netlist.cells[cell_name]
    front = [bit for name, bits in cell["connections"].items() if cell.get("port_directions", {}).get(name) == "output"
             for bit in bits if isinstance(bit, int)]
    found, seen = [], set()
    while front:
        bit = front.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if bit in netlist.outputs:
            found.append((netlist.outputs[bit], "port"))
        for other, pin, index in netlist.loads.get(bit, []):
            if netlist.cells[other]["type"] in ("$buf", "$pos", "$_BUF_"):
                front.append(netlist.cells[other]["connections"]["Y"][index])
            else:
                found.append((other, pin))
    return found


def register_name(netlist, cell_name):
    cell = netlist.cells[cell_name]
    if cell["type"].startswith("$") and "Q" in cell["connections"]:
        bits = [bit for bit in cell["connections"]["Q"] if isinstance(bit, int)]
        if bits:
            return re.sub(r"\[\d+\]$", "", netlist.name(bits[0]))
    if cell["type"].startswith("$mem"):
        return cell.get("parameters", {}).get("MEMID", cell_name).lstrip("\\")
    return cell_name


def path(netlist, parent, bit):
    steps = []
    while parent.get(bit):
        previous, cell_name, pin = parent[bit]
        steps.append((cell_name, pin, bit))
        bit = previous
    return [(None, None, bit)] + steps[::-1]


def show(netlist, reset, fault, steps):
    lines = [f"FAIL: {reset} reaches the {fault}", f"    {reset}"]
    for cell_name, pin, bit in steps[1:]:
        if bit is None:
            owner = register_name(netlist, cell_name)
            shown = netlist.label(cell_name) if owner == cell_name else f"{owner} ({netlist.label(cell_name)})"
            lines.append(f"    -> {pin} of {shown}")
        else:
            lines.append(f"    -> {netlist.label(cell_name)}, {pin}: {netlist.name(bit)}")
    return "\n".join(lines)


# Flow

def plant_fault(source, folder):
    """A copy of the synchronizer whose second stage the pin sets at once, as it did before the mend."""
    text = source.read_text()
    patched, count = re.subn(r"(u_second\s*\((?:(?!\);).)*?\.SETN\s*\()\s*1'b1\s*\)", r"\1reset_n_async)", text, flags=re.S)
    if count != 1:
        raise CheckError(f"the fault needs the second stage's SETN tied to 1'b1 in {source}, and found {count}")
    folder.mkdir(parents=True, exist_ok=True)
    copy = folder / source.name
    copy.write_text(patched)
    print(f"Fault: {copy} sets the second stage from reset_n_async")
    return copy


def run_yosys(design, files, folder, library_dir):
    libraries = [library_dir / KIT_LIBRARY] + [library_dir / f"{macro}.lib" for macro in design.get("macros") or []]
    missing = [str(path) for path in libraries if not path.exists()]
    if missing:
        raise CheckError(f"missing Liberty {', '.join(missing)}")
    netlist = folder / "reset_check.json"
    script = folder / "reset_check.ys"
    script.write_text("\n".join(
        [f"read_liberty -lib {path}" for path in libraries]
        + [f"read_slang -D SYNTHESIS --top {design['top']} {' '.join(str(path) for path in files)}",
           f"hierarchy -check -top {design['top']}",
           "proc",
           "flatten",
           "chformal -remove",
           "delete t:$print",
           "opt_clean",
           f"write_json {netlist}", ""]))
    log = folder / "reset_check.log"
    try:
        result = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(script)], capture_output=True, text=True)
    except OSError as error:
        raise CheckError(f"yosys: {error}")
    if result.returncode != 0:
        tail = (result.stderr or result.stdout).strip().splitlines()[-5:]
        raise CheckError("yosys failed: " + " | ".join(tail) + f" (see {log})")
    return json.loads(netlist.read_text())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", default="build/check_reset")
    parser.add_argument("--fault", action="store_true", help="read a synchronizer whose second stage the pin sets")
    parser.add_argument("--paths", type=int, default=6, help="offending paths to show")
    args = parser.parse_args()

    print(f"check_reset: reading {args.design}", flush=True)
    design = json.loads(Path(args.design).read_text())
    resets = [entry for key in ("reset", "more_resets") for entry in
              (design.get(key) if isinstance(design.get(key), list) else [design.get(key)]) if entry]
    pins = [entry["port"] for entry in resets if not entry.get("sync")]
    if not pins:
        raise CheckError("design.json names no asynchronous reset")
    files = [Path(name) for name in design["files"]]
    stage_file = next((path for path in files if path.exists()
                       and re.search(rf"^\s*module\s+{SYNCHRONIZER}\b", path.read_text(), re.M)), None)
    if stage_file is None:
        raise CheckError(f"no file of design.json holds module {SYNCHRONIZER}")
    folder = Path(args.out) / ("fault" if args.fault else "design")
    folder.mkdir(parents=True, exist_ok=True)

    # Swap in the faulty synchronizer
    if args.fault:
        copy = plant_fault(stage_file, folder)
        files = [copy if path == stage_file else path for path in files]
        stage_file = copy

    # Read the RTL flat
    print(f"check_reset: reading {len(files)} RTL files with yosys", flush=True)
    library_dir = Path(os.environ.get("PLATFORM_DIR", os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7")) / "lib/NLDM"
    top = run_yosys(design, files, folder, library_dir)["modules"].get(design["top"])
    if top is None:
        raise CheckError(f"yosys wrote no module {design['top']}")
    netlist = Netlist(top, str(stage_file), design.get("macros") or [])
    if not netlist.stages:
        raise CheckError(f"no flop of module {SYNCHRONIZER} in the flat netlist")

    # Read the roles of the kit cells and macros
    kit = {}
    libraries = [library_dir / KIT_LIBRARY] + [library_dir / f"{macro}.lib" for macro in design.get("macros") or []]
    texts = [path.read_text() for path in libraries]
    for kind in sorted({cell["type"] for cell in netlist.cells.values() if not cell["type"].startswith("$")}):
        text = next((found for found in (cell_text(text, kind) for text in texts) if found), None)
        if text is None:
            raise CheckError(f"no Liberty describes the cell {kind}")
        kit[kind] = pin_roles(kind, text)
    print(f"check_reset: {len(netlist.cells)} cells, {len(netlist.stages)} synchronizer flops, "
          f"{len(kit)} kit and macro cell types", flush=True)

    # Follow each pin's assertion
    print(f"check_reset: following the assertion of {', '.join(pins)} through logic and asynchronous pins", flush=True)
    offences, stages = trace(netlist, kit, pins)
    groups = {}
    for reset, fault, steps in sorted(offences, key=lambda item: (not item[1].startswith("output"), len(item[2]))):
        groups.setdefault((reset, re.sub(r"\[\d+\]", "", fault)), (reset, fault, steps))
    plural = {"output port": "output ports", "clock gate": "clock-gate inputs", "flop": "flop inputs",
              "memory": "memory inputs", "macro": "macro inputs", "cell": "other cell inputs",
              "synchronizer stage": "synchronizer stages feeding more than their next stage"}
    single = {"clock gate": "clock-gate input", "flop": "flop input", "memory": "memory input", "macro": "macro input",
              "cell": "other cell input", "synchronizer stage": "synchronizer stage feeding more than its next stage"}
    for reset in pins:
        kinds = {}
        for found, fault in groups:
            if found == reset:
                kind = next((label for label in plural if fault.startswith(label) or f" of {label} " in fault), "cell")
                kinds[kind] = kinds.get(kind, 0) + 1
        summary = ", ".join(f"{count} {plural[kind] if count > 1 else single.get(kind, kind)}" for kind, count in sorted(kinds.items()))
        print(f"check_reset: {reset} reaches {summary}" if kinds else
              f"check_reset: {reset} reaches only synchronizer stages that feed their next stage alone: "
              f"{', '.join(sorted(stages[reset])) or 'none'}", flush=True)
    unused = [reset for reset in pins if not stages[reset] and not any(found == reset for found, _ in groups)]
    for reset in unused:
        groups[reset, "none"] = (reset, "no synchronizer", [(None, None, None)])
    report = folder / "reset_check.txt"
    report.write_text("".join(show(netlist, *entry) + "\n" for entry in groups.values()))
    for entry in list(groups.values())[:args.paths]:
        print(show(netlist, *entry))
    if len(groups) > args.paths:
        print(f"check_reset: {len(groups) - args.paths} more endpoints in {report}")
    print(f"check_reset: {'FAIL' if groups else 'PASS'}")
    return 1 if groups else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"check_reset: FAIL, cannot run: {error}")
        sys.exit(2)
