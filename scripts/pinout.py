#!/usr/bin/env python3
import re
import sys

SUPPLIES = {
    "vdd": ("VDD", "core supply"),
    "vss": ("VSS", "core ground"),
    "iovdd": ("IOVDD", "pad supply"),
    "iovss": ("IOVSS", "pad ground"),
}


def table(script, name):
    match = re.search(r"set %s \{(.*?)\n\}" % name, script, re.S)
    if not match:
        sys.exit("pinout: no table %s in the pad script" % name)
    return match.group(1).split()


def signal(instance):
    port = instance[len("u_pad_"):]
    supply = re.fullmatch(r"(vdd|vss|iovdd|iovss)_(\d+)", port)
    if supply:
        net, kind = SUPPLIES[supply.group(1)]
        return net, kind
    bit = re.fullmatch(r"(\w+)_(\d+)", port)
    if bit and bit.group(1) in ("rx_data", "fb_data", "cb_data"):
        port = "%s[%s]" % (bit.group(1), bit.group(2))
    outputs = ("fb_", "cb_", "tdo", "lcd_alarm")
    inputs = ("fb_xoff", "cb_xoff")
    direction = "output" if port.startswith(outputs) and port not in inputs else "input"
    return port, direction


def rows(script):
    entries = []
    position = 0
    for name in table(script, "south_row"):
        if name == "{}":
            continue
        position += 1
        entries.append(("south", position, name))
    for side, key in (("west", "west_column"), ("east", "east_column"), ("north", "north_row")):
        values = table(script, key)
        pads = sorted(zip(values[0::2], values[1::2]), key=lambda pair: float(pair[1]))
        for position, (name, _start) in enumerate(pads, 1):
            entries.append((side, position, name))
    return entries


def main():
    script = open(sys.argv[1]).read()
    lines = [
        "Pin order",
        "=========",
        "",
        "The pads are listed by die edge. The south row is numbered from west to east, and the west and",
        "east edges from south to north, as are the north pads from west to east. This page is written by",
        "``scripts/pinout.py`` from the pad table of ``flow/pads.tcl``.",
        "",
    ]
    widths = (6, 9, 20, 22, 12)
    rule = "  ".join("=" * width for width in widths)
    lines += [rule, "  ".join(text.ljust(width) for text, width in zip(
        ("edge", "position", "pad", "instance", "function"), widths)).rstrip(), rule]
    for side, position, name in rows(script):
        port, kind = signal(name)
        cells = (side, str(position), port, name, kind)
        lines.append("  ".join(text.ljust(width) for text, width in zip(cells, widths)).rstrip())
    lines += [rule, ""]
    sys.stdout.write("\n".join(lines))


if __name__ == "__main__":
    main()
