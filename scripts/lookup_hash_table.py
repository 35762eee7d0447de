#!/usr/bin/env python3
"""Print the column table of the four lookup hashes as a reStructuredText table.

Column i of way w is S^(i + 64 w)(1), where S is one step of the 9-bit Galois
LFSR x^9 + x^4 + 1. Bit j of a way's index is the XOR of the key bits whose
column has bit j set. The key is {VPI, VCI}, key bit 0 being VCI bit 0.
"""

import sys

KEY_BITS = 28
WAYS = 4
WAY_OFFSET = 64


def lfsr_step(state):
    state = (state << 1) & 0x1FF if not state & 0x100 else ((state << 1) & 0x1FF) ^ 0x011
    return state


def column(way, key_bit):
    state = 1
    for _ in range(key_bit + WAY_OFFSET * way):
        state = lfsr_step(state)
    return state


def index(way, vpi, vci):
    key = (vpi << 16) | vci
    result = 0
    for key_bit in range(KEY_BITS):
        if key >> key_bit & 1:
            result ^= column(way, key_bit)
    return result


def rst_table():
    header = ["key bit", "field"] + ["way %d" % way for way in range(WAYS)]
    rows = []
    for key_bit in range(KEY_BITS):
        field = "VCI %d" % key_bit if key_bit < 16 else "VPI %d" % (key_bit - 16)
        rows.append([str(key_bit), field] + ["0x%03X" % column(way, key_bit) for way in range(WAYS)])
    widths = [max(len(row[n]) for row in rows + [header]) for n in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


if __name__ == "__main__":
    sys.stdout.write(rst_table() + "\n")
