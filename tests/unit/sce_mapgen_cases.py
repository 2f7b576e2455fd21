#!/usr/bin/env python3
"""Writes the sce_mapgen bench inputs into tests/cases/mapgen/.

For each case: NAME.hex (packets: voxel keys, 32'hB000_0000 for an end of
list, 32'hFFFF_FFFF after the last), NAME_expect.hex (slot allocations and
matches from the definition, in issue order) and NAME_setup.hex (slot and read
patterns, the cycle model's figures for the same run, then the swap delay).
"""

import argparse
import pathlib
import random
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(HERE))

import bank_schedule as schedule  # noqa: E402
import sce_mapgen_expect as definition  # noqa: E402

END_WORD = 0xB000_0000
STOP_WORD = 0xFFFF_FFFF
BANNER = "// written by tests/unit/sce_mapgen_cases.py"
# cycles from issued_seq reaching a swap to its broadcast; the bench queues one at every list end
SWAP_DELAY = 6
LONG_SWAP_DELAY = {"two_lists": 40, "short_lists": 60, "random_112": 30}


class Pattern:
    """16-bit Galois LFSR, one step a cycle; the bench runs the same one."""

    def __init__(self, seed, mask, free_when_zero):
        self.seed = seed
        self.mask = mask
        self.free_when_zero = free_when_zero
        self.values = []

    def state(self, cycle):
        while len(self.values) <= cycle:
            if not self.values:
                self.values.append(self.seed)
            else:
                value = self.values[-1]
                self.values.append((value >> 1) ^ (0xB400 if value & 1 else 0))
        return self.values[cycle]

    def __call__(self, cycle):
        low = self.state(cycle) & self.mask
        return (low == 0) == self.free_when_zero


def slot_pattern(seed):
    # free three cycles in four
    return Pattern(seed, 3, False)


def deny_pattern(seed):
    # one read in eight is refused on top of the ingress writes
    return Pattern(seed, 7, True)


def random_lists(seed):
    """one to three lists of blocks of random density, some wider than the ring"""
    generator = random.Random(seed)
    lists = []
    for _ in range(generator.randint(1, 3)):
        keys = set()
        x0 = generator.choice([0, 5, 2044])
        for plane in range(generator.randint(1, 4)):
            x = x0 + plane * generator.choice([1, 1, 2])
            if x > 2047:
                break
            width = generator.randint(1, 40)
            height = generator.randint(1, 40)
            y0 = generator.choice([0, 100, 2048 - width])
            z0 = generator.choice([0, 64 - height, 10]) if height < 54 else 0
            density = generator.random()
            for y in range(y0, y0 + width):
                for z in range(z0, min(64, z0 + height)):
                    if generator.random() < density:
                        keys.add(schedule.make_key(x, y, z))
        lists.append(sorted(keys)[:generator.randint(0, 2500)])
    return lists


def row_list(x, y, count):
    """one row of consecutive z, so that lists of the same row meet at their ends"""
    return [schedule.make_key(x, y, z) for z in range(count)]


CASES = {
    "dense": ([schedule.dense_list()], 0, 0),
    "sparse": ([schedule.sparse_list()], 0, 0),
    "wall": ([schedule.wall_list()], 0, 0),
    "even_x": ([schedule.even_plane_list()], 0, 0),
    "long_rows": ([schedule.CASES["long_rows"]()], 0, 0),
    "short_planes": ([schedule.CASES["short_planes"]()], 0, 0),
    "isolated": ([schedule.CASES["isolated"]()], 0, 0),
    "edge": ([schedule.edge_list()], 0, 0),
    "two_lists": ([schedule.dense_list(5), [], schedule.sparse_list(300, 30, 3)], 0, 0),
    "block_64": ([schedule.dense_list(4)], 0, 0),
    "short_lists": ([schedule.dense_list(4), schedule.dense_list(3, (10, 10, 10)),
                     schedule.sparse_list(40, 4, 5), schedule.dense_list(2, (0, 0, 0))], 0x0F0F, 0),
    "overflow_1500": ([schedule.overflow_list(1500, 2, 30)], 0, 0),
    "overflow_600": ([schedule.overflow_list(600, 4, 20)], 0, 0),
    "overflow_gaps": ([schedule.overflow_list(1500, 3, 30, 1, 2), schedule.overflow_list(600, 4, 20, 1, 2)], 0, 0),
    "backpressure": ([schedule.dense_list(6)], 0xACE1, 0),
    "refused_reads": ([schedule.wall_list()], 0, 0x1D0F),
    "walker_ends": ([schedule.even_rows_list(range(800, 804, 2), range(10, 20, 2), range(0, 64, 2)),
                     schedule.even_rows_list([802], range(18, 20), range(0, 64, 2)),
                     row_list(5, 5, 48), row_list(5, 5, 48)], 0, 0),
    "random_109": (random_lists(109), 0, 0),
    "random_112": (random_lists(112), 0x5A5A, 0x0F0F),
    "random_24": (random_lists(24), 0x1234, 0),
    "random_80": (random_lists(80), 0x1111, 0),
    "random_119": (random_lists(119), 0x1188, 0),
    "random_390": (random_lists(390), 0, 0x0BAD),
    # the sparse-row cases of the coordinate bank schedule, each after a dense block
    "plane_pairs": ([schedule.LEAD, schedule.plane_pairs_list()], 0, 0),
    "fourth_rows": ([schedule.LEAD, schedule.fourth_rows_list()], 0, 0),
    "lone_voxels": ([schedule.LEAD, schedule.lone_voxels_list()], 0, 0),
    "staggered": ([schedule.LEAD, schedule.staggered_list()], 0, 0),
    "rows_random": ([schedule.LEAD, schedule.random_rows_list(1), schedule.LEAD, schedule.random_rows_list(3)],
                    0x2468, 0x0F0F),
}


def write_words(path, words, width):
    digits = width // 4
    with open(path, "w") as handle:
        handle.write(BANNER + "\n")
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def expected_words(lists):
    words = []
    for entry in definition.expect(lists):
        words.append((1 << 60) | entry["key"])
        matches = entry["matches"]
        for number, (offset, index, key) in enumerate(matches):
            first = number == 0
            last = number == len(matches) - 1
            words.append((2 << 60) | (key << 17) | (int(last) << 16) | (int(first) << 15)
                         | (offset << 10) | index)
    words.append((1 << 64) - 1)
    return words


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases" / "mapgen"))
    parser.add_argument("cases", nargs="*", default=list(CASES))
    arguments = parser.parse_args()
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in arguments.cases:
        lists, slot_seed, deny_seed = CASES[name]
        swap_delay = LONG_SWAP_DELAY.get(name, SWAP_DELAY)
        stream = []
        for keys in lists:
            stream.extend(keys)
            stream.append(END_WORD)
        stream.append(STOP_WORD)
        write_words(out / f"{name}.hex", stream, 32)
        write_words(out / f"{name}_expect.hex", expected_words(lists), 64)
        result = schedule.run(lists,
                              slot_pattern=slot_pattern(slot_seed) if slot_seed else None,
                              deny_pattern=deny_pattern(deny_seed) if deny_seed else None,
                              swap_delay=swap_delay)
        matches = result["matches"]
        first = matches[0][0] if matches else 0
        last = matches[-1][0] if matches else 0
        setup = [slot_seed, deny_seed, result["cycles"], first, last, len(matches), swap_delay]
        write_words(out / f"{name}_setup.hex", setup, 32)
        print(f"{name}: {len(stream) - 1} packets, {len(matches)} matches, "
              f"model {result['cycles']} cycles, finished {result['finished']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
