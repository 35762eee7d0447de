import argparse
import random
import sys

POLYNOMIAL = 0x04C11DB7
MASK = 0xFFFFFFFF
INITIAL = 0xFFFFFFFF
GOOD_RESIDUE = 0xC704DD7B
CELL_PAYLOAD_BYTES = 48
CELL_PAYLOAD_BITS = 8 * CELL_PAYLOAD_BYTES


def crc32_register(data, register=0):
    for value in data:
        register ^= value << 24
        for _ in range(8):
            if register & 0x80000000:
                register = ((register << 1) ^ POLYNOMIAL) & MASK
            else:
                register = (register << 1) & MASK
    return register


def aal5_crc(data):
    return crc32_register(data, INITIAL) ^ MASK


def cell_crc(payload):
    if len(payload) != CELL_PAYLOAD_BYTES:
        raise ValueError("cell payload must be 48 bytes")
    return crc32_register(payload, 0)


def advance_columns(bits=CELL_PAYLOAD_BITS):
    if bits % 8:
        raise ValueError("advance by whole bytes only")
    zeros = bytes(bits // 8)
    return [crc32_register(zeros, 1 << column) for column in range(32)]


def advance_rows(bits=CELL_PAYLOAD_BITS):
    columns = advance_columns(bits)
    rows = []
    for row in range(32):
        mask = 0
        for column in range(32):
            if (columns[column] >> row) & 1:
                mask |= 1 << column
        rows.append(mask)
    return rows


ADVANCE_384_COLUMNS = advance_columns()
ADVANCE_384_ROWS = advance_rows()


def advance(register, columns=ADVANCE_384_COLUMNS):
    result = 0
    for column in range(32):
        if (register >> column) & 1:
            result ^= columns[column]
    return result


def combine(register, per_cell_crc):
    return advance(register) ^ per_cell_crc


def frame_register(cells):
    register = INITIAL
    for payload in cells:
        register = combine(register, cell_crc(payload))
    return register


def build_trailer(user_data, user_to_user=0, common_part=0, length=None):
    if length is None:
        length = len(user_data)
    total = len(user_data) + 8
    pad = (-total) % CELL_PAYLOAD_BYTES
    body = bytes(user_data) + bytes(pad) + bytes([user_to_user, common_part, (length >> 8) & 0xFF, length & 0xFF])
    crc = aal5_crc(body)
    return body + crc.to_bytes(4, "big")


def split_cells(pdu):
    if len(pdu) % CELL_PAYLOAD_BYTES:
        raise ValueError("pdu is not a whole number of cells")
    return [pdu[start:start + CELL_PAYLOAD_BYTES] for start in range(0, len(pdu), CELL_PAYLOAD_BYTES)]


def self_test(frames=200, seed=1):
    failures = []

    check = crc32_register(b"123456789", INITIAL) ^ MASK
    if check != 0xFC891918:
        failures.append("check value %08X, expected FC891918" % check)

    zero_frame = build_trailer(bytes(40))
    if zero_frame[-4:] != bytes.fromhex("864D7F99"):
        failures.append("forty zero bytes give crc %s, expected 864D7F99" % zero_frame[-4:].hex().upper())

    generator = random.Random(seed)
    for trial in range(frames):
        length = generator.randrange(1, 1200)
        user_data = bytes(generator.randrange(256) for _ in range(length))
        pdu = build_trailer(user_data)
        cells = split_cells(pdu)

        direct = crc32_register(pdu, INITIAL)
        combined = frame_register(cells)
        if direct != combined:
            failures.append("frame %d: combined %08X, direct %08X" % (trial, combined, direct))
        if direct != GOOD_RESIDUE:
            failures.append("frame %d: residue %08X" % (trial, direct))

        flipped = bytearray(pdu)
        flipped[generator.randrange(len(pdu))] ^= 1 << generator.randrange(8)
        if frame_register(split_cells(bytes(flipped))) == GOOD_RESIDUE:
            failures.append("frame %d: single bit error not detected" % trial)

    for column in range(32):
        register = 1 << column
        if advance(register) != crc32_register(bytes(CELL_PAYLOAD_BYTES), register):
            failures.append("advance column %d" % column)
    for row in range(32):
        for column in range(32):
            if ((ADVANCE_384_ROWS[row] >> column) & 1) != ((ADVANCE_384_COLUMNS[column] >> row) & 1):
                failures.append("row %d column %d disagree" % (row, column))
    return failures


def print_matrix():
    print("next bit  mask over register bits 31..0")
    for row in range(31, -1, -1):
        print("%2d        %08X" % (row, ADVANCE_384_ROWS[row]))


def main():
    parser = argparse.ArgumentParser(description="aal5 crc-32 helpers and their self-test")
    parser.add_argument("--matrix", action="store_true", help="print the 384-bit advance matrix by rows")
    parser.add_argument("--frames", type=int, default=200)
    arguments = parser.parse_args()

    if arguments.matrix:
        print_matrix()
        return 0

    failures = self_test(arguments.frames)
    for failure in failures:
        print("FAIL " + failure)
    if failures:
        print("aal5 crc self-test: FAIL (%d)" % len(failures))
        return 1
    print("aal5 crc self-test: PASS (%d random frames, check value, forty-zero vector)" % arguments.frames)
    return 0


if __name__ == "__main__":
    sys.exit(main())
