"""fan-in cones of revision 2 for the change's patch stage (mk/efci.mk)"""

import argparse
import json
import re
import sys

SEQUENTIAL = re.compile(r"^\s*(ff|latch|statetable|clock_gating_integrated_cell)\s*[(:]")
CELL = re.compile(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)')
BUFFER = re.compile(r"^sg13g2_buf_[0-9]+$")
TIES = {"sg13g2_tiehi": "1", "sg13g2_tielo": "0"}
AUTOMATIC = re.compile(r"^_[0-9]+_$")


def combinational_cells(liberty):
    cells = {}
    cell = None
    with open(liberty) as handle:
        for line in handle:
            match = CELL.match(line)
            if match:
                cell = match.group(1)
                cells[cell] = True
            elif cell and SEQUENTIAL.match(line):
                cells[cell] = False
    return {name for name, plain in cells.items() if plain}


class Netlist:
    def __init__(self, path, combinational):
        module = json.load(open(path))["modules"]["barnacle_qm"]
        self.ports = module["ports"]
        self.names = {}
        for name, net in module["netnames"].items():
            for bit in net["bits"]:
                if isinstance(bit, int) and not AUTOMATIC.match(name):
                    self.names.setdefault(bit, []).append(name)
        self.cells = {}
        self.boundary = {}
        self.driver = {}
        for name, cell in module["cells"].items():
            if cell["type"].startswith("$"):
                continue
            directions = cell.get("port_directions", {})
            # supply pads have no signal pin
            if not cell["connections"]:
                continue
            if not directions:
                sys.exit(f"cones: no pin directions for {name} ({cell['type']})")
            if cell["type"] in combinational:
                self.cells[name] = cell
            else:
                self.boundary[name] = cell
            kind = "cell" if name in self.cells else "boundary"
            for pin, bits in cell["connections"].items():
                if directions[pin] == "output":
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.driver[bit] = (kind, name, pin, index)
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.driver[bit] = ("port", name, name, index)

    def register(self, name):
        """a register by its RTL name: the instance name without the synthesis suffix, which follows the
        reset value, or the name of its output where synthesis gave the instance none"""
        if AUTOMATIC.match(name):
            output = self.boundary[name]["connections"].get("Q", [None])[0]
            names = sorted(self.names.get(output, []))
            return "output " + names[0] if names else name
        return name.rsplit("$_", 1)[0] if "$_" in name else name

    def rename(self, other):
        """each cell that stays under the name that the other netlist gives it"""
        names = {other.register(name): name for name in other.boundary}
        renamed = {}
        for name, cell in self.boundary.items():
            renamed[names.get(self.register(name), name)] = cell
        moved = {name: renamed_name for renamed_name, name in
                 ((names.get(self.register(name), name), name) for name in self.boundary)}
        self.boundary = renamed
        for bit, (kind, name, pin, index) in self.driver.items():
            if kind == "boundary":
                self.driver[bit] = (kind, moved[name], pin, index)

    def pins(self, name, direction, boundary=False):
        cell = self.boundary[name] if boundary else self.cells[name]
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == direction:
                yield pin, bits

    def root(self, bit):
        """the signal behind a chain of buffers"""
        while isinstance(bit, int) and bit in self.driver:
            kind, name, pin, index = self.driver[bit]
            if kind != "cell" or not BUFFER.match(self.cells[name]["type"]):
                break
            bit = self.cells[name]["connections"]["A"][0]
        return bit

    def source(self, bit):
        """what a signal is: ('const', value), ('leaf', INSTANCE/PIN), ('port', NAME) or ('cell', NAME)"""
        bit = self.root(bit)
        if not isinstance(bit, int):
            return ("const", "1" if bit == "1" else "0")
        if bit not in self.driver:
            return ("const", "0")
        kind, name, pin, index = self.driver[bit]
        if kind == "port":
            return ("port", pin)
        if kind == "boundary":
            cell = self.boundary[name]
            suffix = f"[{index}]" if len(cell["connections"][pin]) > 1 else ""
            return ("leaf", f"{name}/{pin}{suffix}")
        if self.cells[name]["type"] in TIES:
            return ("const", TIES[self.cells[name]["type"]])
        return ("cell", name)


def pin_name(name, pin, bits, index):
    return f"{name}/{pin}[{index}]" if len(bits) > 1 else f"{name}/{pin}"


def write_miter(netlist, name, inputs, outputs, path):
    """the combinational cells of one netlist between the named ports"""
    ports = {}
    for port, bits in inputs.items():
        ports[port] = {"direction": "input", "bits": bits}
    for port, bits in outputs.items():
        ports[port] = {"direction": "output", "bits": bits}
    # gates under private names, which Yosys never pairs between the two netlists
    cells = {}
    for index, cell in enumerate(netlist.cells.values()):
        cells[f"$gate{index}"] = {"type": cell["type"], "port_directions": cell["port_directions"],
                                  "connections": cell["connections"]}
    module = {"ports": ports, "cells": cells, "netnames": {}}
    with open(path, "w") as handle:
        json.dump({"modules": {name: module}}, handle)


def boundary_pins(netlist, direction):
    found = {}
    for name in netlist.boundary:
        for pin, bits in netlist.pins(name, direction, boundary=True):
            for index, bit in enumerate(bits):
                found[pin_name(name, pin, bits, index)] = bit
    for port, value in netlist.ports.items():
        if value["direction"] == ("output" if direction == "input" else "input"):
            for index, bit in enumerate(value["bits"]):
                found[f"port:{port}" + (f"[{index}]" if len(value["bits"]) > 1 else "")] = bit
    return found


# Two modules of combinational cells alone, one from each netlist, whose inputs are the outputs of every
# register, latch, clock gate, memory and pad and whose outputs are those cells' inputs, each port named
# INSTANCE/PIN. Yosys then judges each register input by its function of the registers and pins before it,
# whatever names the two syntheses gave their gates.
def miter(arguments):
    combinational = combinational_cells(arguments.liberty)
    release = Netlist(arguments.release, combinational)
    revision = Netlist(arguments.revision, combinational)
    revision.rename(release)
    release_inputs = boundary_pins(release, "output")
    revision_inputs = boundary_pins(revision, "output")
    release_outputs = boundary_pins(release, "input")
    revision_outputs = boundary_pins(revision, "input")
    # unused inputs in the netlist that lacks them: a new register's output is then free in the release,
    # so every input that reads it is unproven
    names = sorted(set(release_inputs) | set(revision_inputs))
    free = 1 << 30
    for inputs in (release_inputs, revision_inputs):
        for name in names:
            if name not in inputs:
                inputs[name] = free
                free += 1
    common = sorted(set(release_outputs) & set(revision_outputs))
    write_miter(release, "gold", {name: [release_inputs[name]] for name in names},
                {name: [release_outputs[name]] for name in common}, arguments.gold)
    write_miter(revision, "gate", {name: [revision_inputs[name]] for name in names},
                {name: [revision_outputs[name]] for name in common}, arguments.gate)
    added = sorted(set(revision.boundary) - set(release.boundary))
    removed = sorted(set(release.boundary) - set(revision.boundary))
    print(f"cones: {len(release.cells)} and {len(revision.cells)} combinational cells, {len(common)} inputs of "
          f"registers, memories and pads compared; {len(added)} cells new in revision 2, {len(removed)} gone")


def unproven(path):
    """outputs named in Yosys's equiv_status report"""
    found = set()
    with open(path) as handle:
        for line in handle:
            match = re.search(r"Unproven \$equiv \S+: \\(\S+)_gold \\\S+_gate", line)
            if match:
                found.add(match.group(1))
    return found


# each changed input and each new register with its whole fan-in cone of combinational cells back to the
# cells that stay, buffers left out, as lines for eco/efci/patch.tcl
def cones(arguments):
    combinational = combinational_cells(arguments.liberty)
    release = Netlist(arguments.release, combinational)
    revision = Netlist(arguments.revision, combinational)
    revision.rename(release)
    changed = sorted(unproven(arguments.unproven))
    if not changed:
        sys.exit("cones: no unproven input in the report")
    added = sorted(set(revision.boundary) - set(release.boundary))
    removed = sorted(set(release.boundary) - set(revision.boundary))
    for name in added:
        if not revision.boundary[name]["type"].startswith("sg13g2_dfrbpq_"):
            sys.exit(f"cones: new cell {name} ({revision.boundary[name]['type']}) is not a register")

    # endpoints: each changed input and every input of a new register, with the signal to drive it
    endpoints = []
    for item in changed:
        if item.startswith("port:"):
            sys.exit(f"cones: output port {item[5:]} changed")
        name, pin = item.rsplit("/", 1)
        if name not in revision.boundary:
            sys.exit(f"cones: changed input {item} is on no cell of revision 2")
        if pin == "CLK":
            sys.exit(f"cones: the clock of {name} changed")
        bit = revision.boundary[name]["connections"][pin][0]
        endpoints.append((name, pin, bit))
    clocks = []
    for name in added:
        connections = revision.boundary[name]["connections"]
        for pin in ("D", "RESET_B"):
            endpoints.append((name, pin, connections[pin][0]))
        clocks.append((name, revision.source(connections["CLK"][0])))

    # A gate output that also drives an input of a cell that stays, proven equal in both netlists, is
    # found in the database at that input's net, so the cone stops there.
    same = {}
    compared = set(boundary_pins(release, "input")) & set(boundary_pins(revision, "input"))
    for item in sorted(compared - set(changed)):
        if item.startswith("port:"):
            continue
        name, pin = item.rsplit("/", 1)
        index = 0
        if pin.endswith("]"):
            pin, index = pin[:-1].split("[")
        bit = revision.boundary[name]["connections"][pin][int(index)]
        if revision.source(bit)[0] == "cell":
            same.setdefault(revision.root(bit), []).append(item)

    # the cones, back to the cells that stay
    cone = []
    seen = set()
    stack = [bit for _, _, bit in endpoints]
    while stack:
        bit = stack.pop()
        kind, value = revision.source(bit)
        if kind == "port":
            sys.exit(f"cones: a cone reaches the input port {value}, which only a pad may read")
        if kind != "cell" or value in seen or revision.root(bit) in same:
            continue
        seen.add(value)
        cone.append(value)
        for pin, bits in revision.pins(value, "input"):
            stack.extend(bits)

    def signal(bit):
        kind, value = revision.source(bit)
        if kind == "cell":
            output = revision.root(bit)
            if output in same:
                used.add(output)
                return f"same efci_n{output}"
            return f"net efci_n{output}"
        return f"{kind} {value}"

    used = set()

    with open(arguments.output, "w") as out:
        for name in added:
            out.write(f"register {{{name}}} {revision.boundary[name]['type']}\n")
        for name in sorted(cone):
            cell = revision.cells[name]
            out.write(f"cell {{efci_{name.strip('_')}}} {cell['type']}\n")
        for name in sorted(cone):
            for direction in ("input", "output"):
                for pin, bits in revision.pins(name, direction):
                    out.write(f"pin {{efci_{name.strip('_')}}} {pin} {signal(bits[0])}\n")
        for name, pin, bit in endpoints:
            kind = "register" if name in added else "changed"
            out.write(f"endpoint {{{name}}} {pin} {kind} {signal(bit)}\n")
        for name, (kind, value) in clocks:
            if kind != "leaf":
                sys.exit(f"cones: the clock of {name} comes from no clock cell or pad")
            out.write(f"clock {{{name}}} {value}\n")
        for output in sorted(used):
            out.write(f"same efci_n{output} {' '.join('{' + item + '}' for item in same[output])}\n")
    units = {}
    for name, _, _ in endpoints:
        unit = ".".join(name.split(".")[:2])
        units[unit] = units.get(unit, 0) + 1
    print(f"cones: {len(changed)} inputs changed, {len(added)} new registers, {len(removed)} registers of the "
          f"release gone; {len(cone)} combinational cells in their cones, {len(used)} signals taken from the database")
    for name in added:
        print(f"cones: new register {name}")
    for name in removed:
        print(f"cones: register gone {name}")
    for item in changed:
        print(f"cones: changed {item}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("miter")
    one.add_argument("--liberty", required=True)
    one.add_argument("--release", required=True)
    one.add_argument("--revision", required=True)
    one.add_argument("--gold", required=True)
    one.add_argument("--gate", required=True)
    two = commands.add_parser("cones")
    two.add_argument("--liberty", required=True)
    two.add_argument("--release", required=True)
    two.add_argument("--revision", required=True)
    two.add_argument("--unproven", required=True)
    two.add_argument("--output", required=True)
    arguments = parser.parse_args()
    if arguments.command == "miter":
        miter(arguments)
    else:
        cones(arguments)


if __name__ == "__main__":
    main()
