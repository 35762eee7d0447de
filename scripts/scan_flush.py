#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tests", "scan", "scan_flush_tb.v")
KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lib")
STANDARD_CELLS = os.path.join(KIT, "sg13g2_stdcell_typ_1p20V_25C.lib")
PADS = os.path.join(KIT, "sg13g2_io_typ_1p2V_3p3V_25C.lib")
MEMORIES = ["RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_1P_1024x16_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"]
CHAINS = 8


def fail(message):
    print(f"SCAN FAIL {message}")
    sys.exit(1)


def run(command, log, timeout):
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
    if result.returncode != 0:
        fail(f"{command[0]} stopped with status {result.returncode}, see {log}")


def parse_liberty(path):
    """Cells with their pins, output functions and sequential groups."""
    cells = {}
    stack = []
    cell = None
    for raw in open(path):
        line = raw.split("/*")[0].strip()
        if line.endswith("{"):
            opened = re.match(r"^(\w+)\s*\((.*)\)\s*\{$", line)
            kind, name = opened.groups() if opened else ("", "")
            name = name.strip().strip('"')
            stack.append((kind, name))
            if kind == "cell":
                cell = {"pins": {}, "ff": None, "latch": None, "gate": False}
                cells[name] = cell
            elif kind in ("pin", "pg_pin") and cell is not None and len(stack) == 3:
                cell["pins"].setdefault(name, {"kind": kind})
            elif kind in ("ff", "latch") and cell is not None and len(stack) == 3:
                cell[kind] = {}
            continue
        if line.startswith("}"):
            if stack:
                stack.pop()
            continue
        attribute = re.match(r'^(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
        if not attribute or cell is None or len(stack) < 2:
            continue
        key, value = attribute.groups()
        kind, name = stack[-1]
        if kind == "cell" and key == "clock_gating_integrated_cell":
            cell["gate"] = True
        elif kind == "pin" and len(stack) == 3 and key in ("direction", "function", "three_state", "state_function"):
            cell["pins"][name][key] = value
        elif kind in ("ff", "latch") and len(stack) == 3 and cell[kind] is not None:
            cell[kind][key] = value
    return cells


def expression(text):
    text = re.sub(r"([A-Za-z_]\w*)'", r"(~\1)", text)
    if "'" in text:
        raise ValueError(f"unsupported liberty expression {text}")
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b0\b", "1'b0", re.sub(r"\b1\b", "1'b1", text))
    return text


def active_low(text):
    """Pin of an asynchronous control and whether it is active low."""
    match = re.fullmatch(r"\s*(?:([A-Za-z_]\w*)'|!\s*([A-Za-z_]\w*))\s*", text)
    if match:
        return match.group(1) or match.group(2), True
    match = re.fullmatch(r"\s*([A-Za-z_]\w*)\s*", text)
    if match:
        return match.group(1), False
    raise ValueError(f"unsupported control {text}")


def model(name, cell):
    """Verilog model from liberty."""
    pins = {pin: data for pin, data in cell["pins"].items() if data["kind"] == "pin" and data.get("direction") != "internal"}
    lines = [f"module {name} ({', '.join(pins)});"]
    for pin, data in pins.items():
        lines.append(f"    {data.get('direction', 'input')} {pin};")
    state = cell["ff"] if cell["ff"] is not None else cell["latch"]
    if state is not None:
        lines.append("    reg IQ;")
        controls = []
        for key, level in (("clear", "1'b0"), ("preset", "1'b1")):
            if key in state:
                pin, low = active_low(state[key])
                controls.append((pin, low, level))
        if cell["ff"] is not None:
            clock, low = active_low(state["clocked_on"])
            events = [f"{'negedge' if low else 'posedge'} {clock}"]
            events += [f"{'negedge' if low else 'posedge'} {pin}" for pin, low, level in controls]
            lines.append(f"    always @({' or '.join(events)})")
            keyword = "if"
            for pin, low, level in controls:
                lines.append(f"        {keyword} ({'!' if low else ''}{pin}) IQ <= {level};")
                keyword = "else if"
            lines.append(f"        {'else ' if controls else ''}IQ <= {expression(state['next_state'])};")
        else:
            enable = expression(state["enable"])
            lines.append("    always @*")
            keyword = "if"
            for pin, low, level in controls:
                lines.append(f"        {keyword} ({'!' if low else ''}{pin}) IQ <= {level};")
                keyword = "else if"
            lines.append(f"        {keyword} ({enable}) IQ <= {expression(state['data_in'])};")
        lines.append("    wire IQN = ~IQ;")
    if cell["gate"]:
        enables = [pin for pin, data in pins.items() if data.get("direction") == "input" and pin != "CLK"]
        lines.append("    reg enable;")
        lines.append(f"    always @* if (!CLK) enable = {' | '.join(enables)};")
        for pin, data in pins.items():
            if data.get("direction") == "output":
                lines.append(f"    assign {pin} = CLK & enable;")
    else:
        for pin, data in pins.items():
            if data.get("direction") in ("output", "inout") and "function" in data:
                value = expression(data["function"])
                if "three_state" in data:
                    value = f"({expression(data['three_state'])}) ? 1'bz : ({value})"
                lines.append(f"    assign {pin} = {value};")
    lines.append("endmodule")
    return "\n".join(lines)


def write_models(netlist, path, stubs):
    netlist_text = open(netlist).read()
    used = set(re.findall(r"^\s*(\w+)\s+\S+\s*\(", netlist_text, re.M))
    cells = parse_liberty(STANDARD_CELLS)
    cells.update(parse_liberty(PADS))
    memories = set(MEMORIES)
    text = []
    missing = []
    for name in sorted(used):
        if name in ("module", "barnacle_qm") or name in memories:
            continue
        if name not in cells:
            missing.append(name)
            continue
        cell = cells[name]
        signal = [data for data in cell["pins"].values() if data["kind"] == "pin"]
        has_function = any("function" in data for data in signal) or cell["ff"] or cell["latch"] or cell["gate"]
        if not has_function and any(data.get("direction") == "output" for data in signal):
            missing.append(name)
            continue
        text.append(model(name, cell))
    # physical cells without a liberty view (bond pads, corners, pad fillers) get an empty model
    for name in sorted(set(missing)):
        if name in cells:
            continue
        pins = sorted(set(re.findall(r"\.(\w+)\s*\(", " ".join(re.findall(rf"^\s*{name}\s+\S+\s*\((.*?)\);", netlist_text, re.M | re.S)))))
        text.append(f"module {name} ({', '.join(pins)});\n" + "".join(f"    input {pin};\n" for pin in pins) + "endmodule")
        print(f"empty model for {name}")
        missing.remove(name)
    if missing:
        fail(f"no model for {', '.join(missing)}")
    with open(path, "w") as output:
        output.write("// generated by scripts/scan_flush.py from the kit's liberty\n")
        output.write("\n\n".join(text) + "\n")
    command = ["yosys", "-q", "-p", "; ".join(
        [f"read_liberty -lib {os.path.join(KIT, memory + '_typ_1p20V_25C.lib')}" for memory in MEMORIES]
        + [f"write_verilog -blackboxes {stubs}"])]
    run(command, stubs + ".log", 300)


def chain_lengths(report):
    lengths = {}
    for line in open(report):
        match = re.match(r"chain (\d+) length (\d+)", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    if sorted(lengths) != list(range(CHAINS)):
        fail(f"{report} does not give the length of every chain")
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="database (.odb) or netlist (.v)")
    parser.add_argument("chains", help="chain report of scripts/check_scan.tcl")
    parser.add_argument("work")
    parser.add_argument("--edit", help="odb script applied before the netlist is written")
    parser.add_argument("--threads", default="4")
    arguments = parser.parse_args()

    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    lengths = chain_lengths(arguments.chains)

    # a database is written out as a netlist first, after the optional edit
    if arguments.design.endswith(".v") and not arguments.edit:
        netlist = os.path.abspath(arguments.design)
    else:
        netlist = os.path.join(work, "netlist.v")
        script = os.path.join(work, "write_netlist.tcl")
        with open(script, "w") as output:
            output.write(f"read_db {os.path.abspath(arguments.design)}\n")
            if arguments.edit:
                output.write(f"source {os.path.abspath(arguments.edit)}\n")
            output.write(f"write_verilog {netlist}\n")
        run(["openroad", "-exit", "-no_splash", script], os.path.join(work, "write_netlist.log"), 900)

    models = os.path.join(work, "cells.v")
    stubs = os.path.join(work, "memories.v")
    write_models(netlist, models, stubs)

    build = os.path.join(work, "obj")
    command = ["verilator", "--binary", "--timing", "-j", arguments.threads, "--top-module", "scan_flush_tb",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD",
               "--timescale", "1ns/1ps", "--Mdir", build, "-CFLAGS", "-O1", BENCH, netlist, models, stubs]
    run(command, os.path.join(work, "verilator.log"), 3600)

    plusargs = [f"+length{chain}={length}" for chain, length in sorted(lengths.items())]
    log = os.path.join(work, "simulation.log")
    run([os.path.join(build, "Vscan_flush_tb")] + plusargs, log, 3600)
    lines = open(log).read().splitlines()
    for line in lines:
        if line.startswith(("chain", "SCAN")):
            print(line)
    verdicts = [line for line in lines if line.startswith("SCAN")]
    if verdicts != ["SCAN PASS"]:
        sys.exit(1)


if __name__ == "__main__":
    main()
