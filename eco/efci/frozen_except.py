"""the except list of the change's [frozen] table, written from the change's record (make efci-except)"""

import argparse
import re
import textwrap
import sys

BEGIN = "# except list written by eco/efci/frozen_except.py"
END = "# end of the written except list"


def names(path):
    with open(path) as handle:
        return [line.split()[0] for line in handle if line.strip()]


def plain(name):
    """a database name as the sign-off command prints it, brackets unescaped"""
    return name.replace("\\[", "[").replace("\\]", "]")


def block(removed, registers, source):
    note = (f"{BEGIN} (make efci-except) from {source}. The gate names are those of the database that "
            "the change starts from, so the list is written again whenever that database is built again.")
    lines = textwrap.wrap(note, 108, initial_indent="", subsequent_indent="# ")
    lines += [
        "except = [",
        "    # gates of the old cones that the sweep removed, since they drive nothing in revision 2",
    ]
    lines += [f'    "{plain(name)}",' for name in removed]
    lines.append("    # registers that revision 2 adds, new sinks of the clk tree")
    lines += [f'    "{plain(name)}",' for name in registers]
    lines += ["]", END]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--record", required=True, help="the change's record folder")
    parser.add_argument("--config", required=True, help="the sign-off configuration to write")
    parser.add_argument("--source", required=True, help="the database named as the list's origin")
    arguments = parser.parse_args()

    removed = sorted(names(f"{arguments.record}/removed_cells.txt"))
    registers = [name for name in names(f"{arguments.record}/added_cells.txt") if "$_" in name]
    if not removed or not registers:
        sys.exit("frozen_except: the record lists no removed gate or no new register")

    with open(arguments.config) as handle:
        text = handle.read()
    written = block(removed, registers, arguments.source)
    if BEGIN in text:
        text = re.sub(re.escape(BEGIN) + r".*?" + re.escape(END), lambda _: written, text, flags=re.S)
    else:
        text, count = re.subn(r"^except = \[\]$", lambda _: written, text, flags=re.M)
        if count != 1:
            sys.exit(f"frozen_except: no empty except list in {arguments.config}")
    with open(arguments.config, "w") as handle:
        handle.write(text)
    print(f"frozen_except: {len(removed)} removed gates and {len(registers)} new registers in {arguments.config}")


if __name__ == "__main__":
    main()
