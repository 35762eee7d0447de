import argparse
import random
import sys

from barnacle_qm_model import CAM_ENTRIES
from lookup_hash import KEY_BITS, WAYS, key_index, lookup_key, stacked_rank

WAY_ENTRIES = 512
CIRCUITS = 1024


def place(keys, cam_entries=CAM_ENTRIES):
    occupied = [bytearray(WAY_ENTRIES) for _ in range(WAYS)]
    spill = 0
    for key in keys:
        for way in range(WAYS):
            index = key_index(way, key)
            if not occupied[way][index]:
                occupied[way][index] = 1
                break
        else:
            spill += 1
    return spill


def random_keys(seed, count=CIRCUITS):
    generator = random.Random(seed)
    return generator.sample(range(1 << KEY_BITS), count)


def sequential_keys(vpi, first_vci, count=CIRCUITS):
    return [lookup_key(vpi, first_vci + offset) for offset in range(count)]


def main():
    parser = argparse.ArgumentParser(description="place 1,024 circuits into four ways of 512 and the cam")
    parser.add_argument("--seeds", type=int, default=2000)
    parser.add_argument("--first-seed", type=int, default=1)
    parser.add_argument("--quiet", action="store_true")
    arguments = parser.parse_args()
    if arguments.seeds < 10:
        print("hash placement: FAIL (at least 10 seeds are needed)")
        return 1

    failures = []
    spills = []
    for seed in range(arguments.first_seed, arguments.first_seed + arguments.seeds):
        spill = place(random_keys(seed))
        spills.append(spill)
        if not arguments.quiet:
            print("random seed %4d  spill %3d" % (seed, spill))
        if spill > CAM_ENTRIES:
            failures.append("seed %d spills %d into a cam of %d" % (seed, spill, CAM_ENTRIES))
    mean = sum(spills) / len(spills)
    histogram = ", ".join("%d: %d" % (spill, spills.count(spill)) for spill in range(max(spills) + 1))
    print("random labels: label sets by spill (spill: sets) %s" % histogram)
    print("random labels: %d seeds, spill mean %.2f, max %d, min %d (cam %d)"
          % (len(spills), mean, max(spills), min(spills), CAM_ENTRIES))

    for vpi, first_vci in ((0, 32), (1, 0), (0x0AB, 1000), (0xFFF, 0xFC00)):
        spill = place(sequential_keys(vpi, first_vci))
        print("sequential vci %5d..%5d on vpi %4d  spill %3d" % (first_vci, first_vci + CIRCUITS - 1, vpi, spill))
        if spill > CAM_ENTRIES:
            failures.append("sequential vci from %d on vpi %d spills %d" % (first_vci, vpi, spill))

    rank = stacked_rank()
    print("rank of the four hashes together: %d of %d key bits" % (rank, KEY_BITS))
    if rank < KEY_BITS:
        failures.append("the four ways together have rank %d, so keys that share one way's index share every way's" % rank)

    for failure in failures:
        print("FAIL " + failure)
    if failures:
        print("hash placement: FAIL")
        return 1
    print("hash placement: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
