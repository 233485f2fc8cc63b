#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# count_busy_strides.py: busy table index collisions at tile strides
# ----------------------------------------------------------------------------

import argparse
import sys

import numpy as np

TILE_BITS = 18
HELD = 16
SEED = 1
BASES = 50_000

NEAR_STRIDES = range(1, 61)
FAR_STRIDES = range(61, 257)
POWERS = [1 << n for n in range(13)]
NAMED_STRIDES = [2, 7, 8, 9, 49, 63, 64, 2047, 2048]
NEW_INDEX = "release 1.2, busy_index"


def fail(message):
    print(f"count_busy_strides: {message}", file=sys.stderr)
    sys.exit(1)


def index_tables():
    tile = np.arange(1 << TILE_BITS, dtype=np.int64)
    low = tile & 63
    middle = (tile >> 6) & 63
    high = (tile >> 12) & 63

    return {
        "release 1.1, tile[5:0]": low,
        "plain sum": (low + middle + high) & 63,
        "exclusive-or": low ^ middle ^ high,
        NEW_INDEX: (low + 3 * (middle + high)) & 63,
    }


def collision_counts(tables, bases, strides, any_pair):
    steps = np.arange(HELD + 1, dtype=np.int64)[:, None]
    counts = {name: {} for name in tables}

    for stride in strides:
        tiles = (bases[None, :] + stride * steps) & ((1 << TILE_BITS) - 1)

        for name, table in tables.items():
            index = table[tiles].astype(np.uint8)

            # Sorting the seventeen indices of each base finds a repeat
            # between any two of them, not only against the newest tile.
            if any_pair:
                ordered = np.sort(index, axis=0)
                meets = (ordered[1:] == ordered[:-1]).any(axis=0)
            else:
                meets = (index[:HELD] == index[HELD]).any(axis=0)

            counts[name][stride] = int(np.count_nonzero(meets))

    return counts


def percent(count, total):
    if count == 0:
        return "0"
    if count == total:
        return "100"
    return f"{100.0 * count / total:.1f}"


def main():
    parser = argparse.ArgumentParser(description="Share of strided tiles that meet a held tile's busy index.")
    parser.add_argument("--seed", type=int, default=SEED, help=f"random seed (default {SEED})")
    parser.add_argument("--bases", type=int, default=BASES, help=f"random base tiles (default {BASES})")
    parser.add_argument("--any-pair", action="store_true",
                        help="count a base when any two of its 17 tiles share an index")
    arguments = parser.parse_args()

    if arguments.bases < 1:
        fail("--bases must be at least 1")

    total = arguments.bases
    generator = np.random.default_rng(arguments.seed)
    bases = generator.integers(0, 1 << TILE_BITS, size=total, dtype=np.int64)

    strides = sorted(set(NEAR_STRIDES) | set(FAR_STRIDES) | set(POWERS) | set(NAMED_STRIDES))
    tables = index_tables()
    counts = collision_counts(tables, bases, strides, arguments.any_pair)

    for name, hits in counts.items():
        if len(hits) != len(strides) or any(not 0 <= count <= total for count in hits.values()):
            fail(f"incomplete counts for {name}")

    # Header
    if arguments.any_pair:
        reading = f"any two of the {HELD + 1} tiles b, b+s, ..., b+{HELD}*s share an index"
    else:
        reading = f"tile b+{HELD}*s meets one of the {HELD} held tiles b, ..., b+{HELD - 1}*s"
    print(f"bases {total}, seed {arguments.seed}, tile address {TILE_BITS} bits, busy table 64 entries")
    print(f"share of bases where {reading}, in percent")

    # Per index summary
    for name, hits in counts.items():
        index = tables[name]
        neighbours = np.nonzero(index[:-1] == index[1:])[0]
        worst = max(NEAR_STRIDES, key=lambda stride: (hits[stride], -stride))
        over_half = [stride for stride in FAR_STRIDES if 2 * hits[stride] > total]

        print()
        print(name)
        print(f"  strides 1-60     worst {percent(hits[worst], total)} at stride {worst}")
        print(f"  strides 61-256   {len(over_half)} over 50%")
        print("  powers of two    " + " ".join(f"{stride}:{percent(hits[stride], total)}" for stride in POWERS))
        print("  named strides    " + " ".join(f"{stride}:{percent(hits[stride], total)}" for stride in NAMED_STRIDES))
        if len(neighbours):
            first = int(neighbours[0])
            print(f"  neighbour tiles  {len(neighbours)} pairs t, t+1 share an index, first {first} and {first + 1}")
        else:
            print("  neighbour tiles  no pair t, t+1 shares an index")

    # Release 1.2 table
    hits = counts[NEW_INDEX]
    print()
    print(f"{NEW_INDEX}, strides 1-64")
    for row in range(1, 65, 8):
        print("  " + "  ".join(f"{stride:3d} {percent(hits[stride], total):>5}" for stride in range(row, row + 8)))

    over_half = [stride for stride in FAR_STRIDES if 2 * hits[stride] > total]
    print()
    print(f"{NEW_INDEX}, strides 61-256 over 50%: {len(over_half)}")
    for start in range(0, len(over_half), 12):
        print("  " + " ".join(f"{stride:3d}" for stride in over_half[start:start + 12]))


if __name__ == "__main__":
    main()
