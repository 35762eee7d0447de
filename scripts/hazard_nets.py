#!/usr/bin/env python3
"""Write the hazard bench's include, which names the places that it forces and watches in the RTL or a netlist."""

import argparse
import json
import os
import re
import sys

KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "integer", "genvar", "parameter",
    "localparam", "assign", "always", "initial", "begin", "end", "if", "else", "case", "endcase", "for",
    "generate", "endgenerate", "function", "endfunction", "task", "endtask", "default", "posedge", "negedge", "or",
}

# kit cells in the RTL whose outputs are traced: the input pad drives p2c from pad
PAD_INPUT = {"sg13g2_IOPadIn": ("p2c", "pad")}


def fail(message):
    sys.exit(f"hazard_nets: {message}")


def tokens_of(text):
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.findall(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ]+|\d+|\S", text)


def balanced(tokens, start):
    """index after the parenthesis that closes tokens[start]"""
    depth = 0
    for index in range(start, len(tokens)):
        if tokens[index] == "(":
            depth += 1
        elif tokens[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
    fail("unbalanced parentheses")


class Module:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.instances = []


def parse_rtl(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            tokens = tokens_of(handle.read())
        index = 0
        module = None
        while index < len(tokens):
            token = tokens[index]
            if token == "module":
                module = Module(tokens[index + 1])
                modules[module.name] = module
                index += 2
                continue
            if token == "endmodule":
                module = None
            elif module is not None and token == "input":
                cursor = index + 1
                while cursor < len(tokens) and tokens[cursor] not in (",", ")", ";"):
                    cursor += 1
                module.inputs.add(tokens[cursor - 1])
            elif (module is not None and re.match(r"[A-Za-z_]", token) and token not in KEYWORDS
                  and (index == 0 or tokens[index - 1] in (";", "end", "begin", ")", "endcase"))):
                cursor = index + 1
                if cursor < len(tokens) and tokens[cursor] == "#":
                    cursor = balanced(tokens, cursor + 1)
                if (cursor + 2 < len(tokens) and re.match(r"[A-Za-z_\\]", tokens[cursor])
                        and tokens[cursor + 1] == "(" and tokens[cursor + 2] == "."):
                    name = tokens[cursor]
                    close = balanced(tokens, cursor + 1)
                    connections = {}
                    pin = cursor + 2
                    while pin < close - 1:
                        if tokens[pin] == ".":
                            port = tokens[pin + 1]
                            end = balanced(tokens, pin + 2)
                            connections[port] = " ".join(tokens[pin + 3:end - 1])
                            pin = end
                        else:
                            pin += 1
                    module.instances.append((token, name, connections))
                    index = close
                    continue
            index += 1
    return modules


def hierarchy(modules, top):
    """(path, module, parent path, instance connections) for every instance below top"""
    found = []

    def walk(path, name, parents):
        for kind, instance, connections in modules[name].instances:
            child = f"{path}.{instance}" if path else instance
            found.append((child, kind, path, connections))
            if kind in modules:
                walk(child, kind, parents + [(child, kind, connections)])

    walk("", top, [])
    return found


def trace(modules, top, instances, path, expression):
    """the top port that a connection made in the module at path comes from, or None"""
    if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", expression):
        return None
    by_path = {entry[0]: entry for entry in instances}
    module_name = top if path == "" else by_path[path][1]
    module = modules[module_name]
    if path == "":
        if expression in module.inputs:
            return expression
    elif expression in module.inputs:
        parent = by_path[path][2]
        return trace(modules, top, instances, parent, by_path[path][3].get(expression, ""))
    for kind, _, connections in module.instances:
        if kind in PAD_INPUT and connections.get(PAD_INPUT[kind][0]) == expression:
            return trace(modules, top, instances, path, connections.get(PAD_INPUT[kind][1], ""))
    return None


# the first stages to hold are those of every reset_sync whose clk and rst_n come from the first clock pin and the
# reset pin; in a netlist the same registers and the line reset's multiplexer are found by instance name
def rtl_places(design_path, root):
    with open(design_path) as handle:
        design = json.load(handle)
    files = [os.path.join(root, name) for name in design["files"]]
    modules = parse_rtl(files)
    top = design["top"]
    clock = design["clocks"][0]["port"]
    reset = design["reset"]["port"]
    instances = hierarchy(modules, top)

    stages = []
    for path, kind, parent, connections in instances:
        if kind != "reset_sync":
            continue
        if (trace(modules, top, instances, parent, connections.get("clk", "")) == clock
                and trace(modules, top, instances, parent, connections.get("rst_n", "")) == reset):
            stages.append(path)
    packers = [path for path, kind, _, _ in instances if kind == "rx_packer"]
    monitors = [path for path, kind, _, _ in instances if kind == "rx_monitor"]
    line_resets = [path for path, kind, parent, _ in instances if kind == "reset_sync" and parent in monitors]
    if not stages:
        fail(f"no reset_sync instance on {clock} and {reset}")
    if len(packers) != 1 or len(line_resets) != 1:
        fail(f"expected one rx_packer and one reset_sync in rx_monitor, found {packers} and {line_resets}")
    return stages, packers[0], line_resets[0]


def netlist_outputs(netlist_path, wanted):
    """net on the named output pin of each wanted instance; / may stand for ., and synthesis may add a cell type
    suffix such as $_DFF_PN0_ (a tie cell beside the register carries a further number and does not match)"""
    with open(netlist_path) as handle:
        text = handle.read()
    nets = {}
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        name = match.group(2).replace("\\", "").replace("/", ".")
        for key, (instance, pin) in wanted.items():
            if name != instance and not re.fullmatch(re.escape(instance) + r"\$_[A-Z0-9]+(_[A-Z0-9]+)*_", name):
                continue
            pins = re.search(r"\.%s\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)" % pin, match.group(3))
            if pins is None:
                fail(f"{match.group(2)} in {netlist_path} has no pin {pin}")
            if key in nets:
                fail(f"{instance} matches more than one instance in {netlist_path}")
            nets[key] = pins.group(1).strip()
    missing = [instance for key, (instance, _) in wanted.items() if key not in nets]
    if missing:
        fail(f"not found in {netlist_path}: {', '.join(missing)}")
    return nets


def reference(net):
    """a hierarchical reference below dut, with the space that ends an escaped name"""
    return f"dut.{net} " if net.startswith("\\") else f"dut.{net}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", default="design.json", help="design file whose RTL is read")
    parser.add_argument("--root", default=".", help="folder that the design file's paths start from")
    parser.add_argument("--netlist", help="look the places up in this netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    stages, packer, line_reset = rtl_places(arguments.design, arguments.root)
    if arguments.netlist:
        wanted = {f"stage{index}": (f"{path}.stage1", "Q") for index, path in enumerate(stages)}
        wanted["commit"] = (f"{packer}.fifo_commit", "Q")
        wanted["line_reset"] = (f"{line_reset}.u_test_mux", "X")
        nets = netlist_outputs(arguments.netlist, wanted)
        stage_refs = [reference(nets[f"stage{index}"]) for index in range(len(stages))]
        commit_ref = reference(nets["commit"])
        line_reset_ref = reference(nets["line_reset"])
        source = arguments.netlist
    else:
        stage_refs = [f"dut.{path}.stage1" for path in stages]
        commit_ref = f"dut.{packer}.fifo_commit"
        line_reset_ref = f"dut.{line_reset}.rst_out_n"
        source = os.path.normpath(arguments.design)

    lines = [f"// generated by scripts/hazard_nets.py from {source}", ""]
    lines.append(f"localparam int first_stage_count = {len(stages)};")
    names = ", ".join(f'"{path}"' for path in stages)
    lines.append(f"string first_stage_names[first_stage_count] = '{{{names}}};")
    lines.append("")
    for verb, statement in (("hold", "force {} = first_stage_value;"), ("free", "release {};")):
        lines.append(f"task automatic {verb}_first_stage(input int index);")
        lines.append("  case (index)")
        for index, ref in enumerate(stage_refs):
            lines.append(f"    {index}: {statement.format(ref)}")
        lines.append("  endcase")
        lines.append("endtask")
        lines.append("")
    lines.append(f"wire packer_commit = {commit_ref};")
    lines.append(f"wire line_reset_n = {line_reset_ref};")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for path, ref in zip(stages, stage_refs):
        print(f"first stage of {path}: {ref.strip()}")
    print(f"packer commit: {commit_ref.strip()}")
    print(f"line reset: {line_reset_ref.strip()}")


if __name__ == "__main__":
    main()
