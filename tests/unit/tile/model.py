#!/usr/bin/env python3
"""Golden model and vector generator for the tile back-end testbench."""

import random
import sys

import numpy as np

ROWS = 128
COLS = 128
DISK = [(dy, dx) for dy in range(-7, 8) for dx in range(-7, 8) if dx * dx + dy * dy <= 56]


def dilate(hazard, border):
    mask = np.zeros((ROWS, COLS), dtype=np.uint8)
    for r, c in zip(*np.nonzero(hazard)):
        for dy, dx in DISK:
            if 0 <= r + dy < ROWS and 0 <= c + dx < COLS:
                mask[r + dy, c + dx] = 1
    if border:
        mask[:7, :] = 1
        mask[-7:, :] = 1
        mask[:, :7] = 1
        mask[:, -7:] = 1
    return mask


def distances(mask):
    def at(table, r, c):
        if 0 <= r < ROWS and 0 <= c < COLS:
            return int(table[r, c])
        return 0

    forward = np.zeros((ROWS, COLS), dtype=np.int32)
    for r in range(ROWS):
        for c in range(COLS):
            if mask[r, c]:
                forward[r, c] = 0
            else:
                forward[r, c] = min(255, at(forward, r, c - 1) + 3, at(forward, r - 1, c - 1) + 4,
                                    at(forward, r - 1, c) + 3, at(forward, r - 1, c + 1) + 4)
    backward = np.zeros((ROWS, COLS), dtype=np.int32)
    for r in range(ROWS - 1, -1, -1):
        for c in range(COLS - 1, -1, -1):
            backward[r, c] = min(int(forward[r, c]),
                                 min(255, at(backward, r, c + 1) + 3),
                                 min(255, at(backward, r + 1, c + 1) + 4),
                                 min(255, at(backward, r + 1, c) + 3),
                                 min(255, at(backward, r + 1, c - 1) + 4))
    return backward


def scores(distance, config):
    result = np.zeros((ROWS, COLS), dtype=np.int32)
    for r in range(ROWS):
        for c in range(COLS):
            d = int(distance[r, c])
            if d == 0:
                continue
            q = (r - config["aim_row"]) ** 2 + (c - config["aim_col"]) ** 2
            fuel = (config["fuel_coef"] * q) >> 8
            result[r, c] = max(config["safety"][d >> 4] - fuel, 0)
    return result


def make_mask(kind, rng):
    hazard = np.zeros((ROWS, COLS), dtype=np.uint8)
    if kind == "blobs":
        for _ in range(rng.randint(3, 25)):
            hazard[rng.randrange(ROWS), rng.randrange(COLS)] = 1
        return dilate(hazard, True)
    if kind == "sparse":
        mask = np.zeros((ROWS, COLS), dtype=np.uint8)
        for _ in range(rng.randint(1, 3)):
            mask[rng.randrange(ROWS), rng.randrange(COLS)] = 1
        return mask
    if kind == "noise":
        density = rng.choice([0.002, 0.02, 0.1])
        return np.array([[1 if rng.random() < density else 0 for _ in range(COLS)] for _ in range(ROWS)],
                        dtype=np.uint8)
    if kind == "turning":
        hazard[40, 80] = 1
        return dilate(hazard, True)
    if kind == "full":
        return np.ones((ROWS, COLS), dtype=np.uint8)
    return np.zeros((ROWS, COLS), dtype=np.uint8)


def generate(count, seed, directory):
    rng = random.Random(seed)
    kinds = ["turning", "sparse", "blobs", "empty", "noise", "full"]
    with open(f"{directory}/mask.hex", "w") as mask_file, \
         open(f"{directory}/config.hex", "w") as config_file, \
         open(f"{directory}/expected.txt", "w") as expected_file:
        for index in range(count):
            kind = kinds[index] if index < len(kinds) else rng.choice(kinds)
            mask = make_mask(kind, rng)
            config = {
                "aim_row": rng.randrange(128),
                "aim_col": rng.randrange(128),
                "fuel_coef": rng.choice([0, 1, rng.randrange(256), 255]),
                "safety": [rng.randrange(256) for _ in range(16)],
            }
            # Every third map is abandoned at a random step. The next map must not see it.
            abandon = rng.randrange(1, 4300) if index % 3 == 2 else 0
            for r in range(ROWS):
                value = sum(int(mask[r, c]) << c for c in range(COLS))
                mask_file.write(f"{value:032x}\n")
            word0 = (rng.randrange(1 << 32)) | (config["aim_row"] << 32) | (config["aim_col"] << 40) \
                | (config["fuel_coef"] << 48) | (rng.randrange(256) << 56)
            word1 = sum(config["safety"][i] << (8 * i) for i in range(8))
            word2 = sum(config["safety"][8 + i] << (8 * i) for i in range(8))
            config_file.write(f"{word0:016x}\n{word1:016x}\n{word2:016x}\n{abandon:016x}\n")
            if abandon:
                continue
            distance = distances(mask)
            score = scores(distance, config)
            if kind == "turning":
                print(f"map {index}: d(50,60) = {distance[50, 60]}")
            for t in range(4):
                for r in range(ROWS - 1, -1, -1):
                    for k in range(15, -1, -1):
                        c = 32 * t + 2 * k
                        expected_file.write(f"{index} {t} {r} {k} {score[r, c]} {score[r, c + 1]}\n")
    print(f"generated {count} maps")


def check(directory):
    with open(f"{directory}/expected.txt") as handle:
        expected = [line.split() for line in handle if line.strip()]
    observed = []
    late = 0
    with open(f"{directory}/scores.log") as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "score":
                observed.append(fields[1:])
            elif fields[0] == "late":
                late += 1
    complete = {fields[0] for fields in expected}
    observed = [fields for fields in observed if fields[0] in complete]
    by_tile_expected = {}
    by_tile_observed = {}
    for fields in expected:
        by_tile_expected.setdefault((fields[0], fields[1]), []).append(fields)
    for fields in observed:
        by_tile_observed.setdefault((fields[0], fields[1]), []).append(fields)
    errors = late
    for key, stream in by_tile_expected.items():
        seen = by_tile_observed.get(key, [])
        if len(seen) != len(stream):
            print(f"map {key[0]} tile {key[1]}: {len(seen)} scores, expected {len(stream)}")
            errors += 1
        for want, got in zip(stream, seen):
            if want != got:
                errors += 1
                if errors < 20:
                    print(f"mismatch: expected {' '.join(want)}, got {' '.join(got)}")
    print(f"{len(observed)} scores compared, {late} late, {errors} errors")
    print("PASS" if errors == 0 else "FAIL")
    return 0 if errors == 0 else 1


if __name__ == "__main__":
    if sys.argv[1] == "generate":
        generate(int(sys.argv[2]), int(sys.argv[3]), sys.argv[4])
    else:
        sys.exit(check(sys.argv[2]))
