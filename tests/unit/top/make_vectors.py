#!/usr/bin/env python3
"""Stream, expected records and expected tile logs for the top unit testbench."""

import random
import sys

MASK64 = (1 << 64) - 1


def config_beats(slope, rough, aim_row, aim_col, fuel, divert, radius, count, safety, noise):
    beat0 = slope | rough << 16 | aim_row << 32 | aim_col << 40 | fuel << 48
    beat0 |= divert << 56 | radius << 64 | count << 72
    # reserved bits carry noise that the block must ignore
    beat0 |= noise.getrandbits(1) << 39 | noise.getrandbits(1) << 47 | noise.getrandbits(52) << 76
    beat1 = 0
    for i, value in enumerate(safety):
        beat1 |= value << (8 * i)
    return beat0, beat1


def tile_words(beat0, beat1):
    word0 = beat0 & ((1 << 56) - 1) & ~(1 << 39) & ~(1 << 47)
    return word0, beat1 & MASK64, beat1 >> 64


def map_beat(elevation, b):
    r, k = divmod(b, 16)
    data = 0
    for t in range(4):
        data |= elevation[r][32 * t + 2 * k] << (32 * t)
        data |= elevation[r][32 * t + 2 * k + 1] << (32 * t + 16)
    return data


def lane_checksum(elevation, t):
    total = 0
    for b in range(2048):
        r, k = divmod(b, 16)
        east = 0xFFFF if t == 3 else elevation[r][32 * (t + 1) + 2 * k]
        west = 0xFFFF if t == 0 else elevation[r][32 * (t - 1) + 2 * k + 1]
        lane = east << 48 | elevation[r][32 * t + 2 * k + 1] << 32 | elevation[r][32 * t + 2 * k] << 16 | west
        total = lane if b == 0 else (total * 31 + lane) & MASK64
    return total


def select_sites(scores, divert, radius, count):
    order = lambda cell: (-cell[0], cell[1], cell[2])
    candidates = []
    for block_row in range(8):
        for block_col in range(8):
            cells = [(scores[r][c], r, c)
                     for r in range(16 * block_row, 16 * block_row + 16)
                     for c in range(16 * block_col, 16 * block_col + 16)]
            candidates.append(min(cells, key=order))
    listed = sorted(candidates, key=order)[:16]
    working = [[s, r, c, True] for s, r, c in listed]
    records = []
    for k in range(min(count, 8)):
        eligible = [w for w in working if w[3] and w[0] > 0]
        if not eligible:
            break
        pick = min(eligible, key=lambda w: (-w[0], w[1], w[2]))
        records.append((pick[1], pick[2], pick[0], k))
        for w in working:
            if not w[3]:
                continue
            q = (w[1] - pick[1]) ** 2 + (w[2] - pick[2]) ** 2
            if q <= radius * radius:
                w[3] = False
            else:
                w[0] = max(w[0] - ((divert * q) >> 8), 0)
    return records


def record_word(row, col, score, pick, last, no_site, error, sequence):
    return (row | col << 8 | score << 16 | pick << 24 | last << 32 | no_site << 33
            | error << 34 | (sequence % 256) << 40)


def random_map(rng, style):
    elevation = [[0] * 128 for _ in range(128)]
    for r in range(128):
        for c in range(128):
            high = rng.getrandbits(8) << 8
            if style == "ties":
                low = rng.choice([0, 0, 5, 17, 17, 40, 40, 41, 99, 200, 200, 200])
            else:
                low = rng.getrandbits(8)
            elevation[r][c] = high | low
    return elevation


def main():
    out_dir = sys.argv[1]
    rng = random.Random(7)
    stream = []
    records = []
    started = []
    sequence = 0

    def send_config(divert, radius, count):
        safety = [rng.getrandbits(8) for _ in range(16)]
        beat0, beat1 = config_beats(rng.getrandbits(16), rng.getrandbits(16), rng.randrange(128),
                                    rng.randrange(128), rng.getrandbits(8), divert, radius, count,
                                    safety, rng)
        stream.append((1, 0, beat0))
        stream.append((1, 1, beat1))
        return (divert, radius, count), tile_words(beat0, beat1)

    def send_map(config, style, length=2048):
        nonlocal sequence
        fields, words = config
        elevation = random_map(rng, style)
        for b in range(length):
            stream.append((0, int(b == length - 1), map_beat(elevation, b)))
        if length != 2048:
            started.append((words, [0, 0, 0, 0]))
            records.append(record_word(0, 0, 0, 0, 1, 0, 1, sequence))
            sequence += 1
            return
        started.append((words, [lane_checksum(elevation, t) for t in range(4)]))
        scores = [[e & 0xFF for e in row] for row in elevation]
        sites = select_sites(scores, *fields)
        if not sites:
            records.append(record_word(0, 0, 0, 0, 1, 1, 0, sequence))
        for i, (row, col, score, pick) in enumerate(sites):
            records.append(record_word(row, col, score, pick, int(i == len(sites) - 1), 0, 0, sequence))
        sequence += 1

    def error_packet(beats):
        nonlocal sequence
        stream.extend(beats)
        records.append(record_word(0, 0, 0, 0, 1, 0, 1, sequence))
        sequence += 1

    # normal map with exclusion and divert charges
    send_map(send_config(40, 20, 8), "ties")
    # site count zero, streamed while the first map's records are stalled
    send_map(send_config(0, 3, 0), "random")
    # configuration with TLAST on its first beat
    error_packet([(1, 1, rng.getrandbits(128))])
    # map without a configuration
    error_packet([(0, int(b == 9), rng.getrandbits(128)) for b in range(10)])
    # map cut short after a valid configuration
    send_map(send_config(10, 5, 4), "random", length=100)
    # valid configuration, then a malformed one that must not replace it
    config = send_config(0, 0, 12)
    error_packet([(1, 0, rng.getrandbits(128)), (0, 1, rng.getrandbits(128))])
    send_map(config, "ties")
    # second beat without TLAST, dropped up to the TLAST of the third
    error_packet([(1, 0, rng.getrandbits(128)), (1, 0, rng.getrandbits(128)), (1, 1, rng.getrandbits(128))])
    # a later configuration replaces an earlier one, large radius
    send_config(99, 1, 1)
    send_map(send_config(3, 200, 3), "random")
    # map with TUSER on a later beat
    config = send_config(1, 1, 1)
    beats = [(0, 0, rng.getrandbits(128)) for _ in range(20)]
    beats[5] = (1, 0, beats[5][2])
    beats[-1] = (0, 1, beats[-1][2])
    stream.extend(beats)
    started.append((config[1], [0, 0, 0, 0]))
    records.append(record_word(0, 0, 0, 0, 1, 0, 1, sequence))
    sequence += 1
    # last map, many charges
    send_map(send_config(200, 9, 8), "random")

    with open(f"{out_dir}/stream.hex", "w") as f:
        for user, last, data in stream:
            f.write(f"{user << 129 | last << 128 | data:034x}\n")
    with open(f"{out_dir}/records.hex", "w") as f:
        for word in records:
            f.write(f"{word:016x}\n")
    with open(f"{out_dir}/maps.hex", "w") as f:
        for words, checksums in started:
            for value in list(words) + checksums:
                f.write(f"{value:016x}\n")
    with open(f"{out_dir}/counts.vh", "w") as f:
        f.write(f"`define TB_BEATS {len(stream)}\n`define TB_RECORDS {len(records)}\n`define TB_MAPS {len(started)}\n")
    print(f"{len(stream)} beats, {len(records)} records, {len(started)} started maps")


if __name__ == "__main__":
    main()
