import argparse
import os

import numpy as np

SIZE = 128
NO_DATA = 0xFFFF
DISK = [(dy, dx) for dy in range(-7, 8) for dx in range(-7, 8) if dx * dx + dy * dy <= 56]


def hazard(elevation, slope_threshold, roughness_threshold):
    e = elevation.astype(np.int64)
    h = np.ones((SIZE, SIZE), dtype=bool)
    window = [e[1 + dy:SIZE - 1 + dy, 1 + dx:SIZE - 1 + dx] for dy in (-1, 0, 1) for dx in (-1, 0, 1)]
    nw, n, ne, w, _, east, sw, s, se = window
    gx = (ne + 2 * east + se) - (nw + 2 * w + sw)
    gy = (sw + 2 * s + se) - (nw + 2 * n + ne)
    stack = np.stack(window)
    rough = stack.max(axis=0) - stack.min(axis=0)
    no_data = (stack == NO_DATA).any(axis=0)
    inner = no_data | (np.abs(gx) + np.abs(gy) > slope_threshold) | (rough > roughness_threshold)
    h[1:-1, 1:-1] = inner
    return h


def dilate(h):
    padded = np.ones((SIZE + 14, SIZE + 14), dtype=bool)
    padded[7:-7, 7:-7] = h
    m = np.zeros((SIZE, SIZE), dtype=bool)
    for dy, dx in DISK:
        m |= padded[7 + dy:7 + dy + SIZE, 7 + dx:7 + dx + SIZE]
    return m


def smooth_map(rng):
    y, x = np.mgrid[0:SIZE, 0:SIZE]
    field = np.full((SIZE, SIZE), rng.integers(2000, 60000), dtype=np.float64)
    for _ in range(4):
        fy, fx = rng.uniform(0.0, 0.15, 2)
        field += rng.uniform(100, 3000) * np.cos(fy * y + fx * x + rng.uniform(0, 6.3))
    field += rng.normal(0, rng.uniform(1, 40), (SIZE, SIZE))
    for _ in range(rng.integers(0, 12)):
        r, c = rng.integers(0, SIZE, 2)
        field[max(r - 1, 0):r + 2, max(c - 1, 0):c + 2] += rng.uniform(200, 5000)
    return np.clip(np.rint(field), 0, NO_DATA - 1).astype(np.int64)


def add_no_data(rng, elevation):
    boundaries = [0, 1, 30, 31, 32, 33, 62, 63, 64, 65, 94, 95, 96, 97, 126, 127]
    for _ in range(rng.integers(0, 8)):
        r = rng.integers(0, SIZE)
        c = rng.choice(boundaries) if rng.random() < 0.6 else rng.integers(0, SIZE)
        elevation[r, c] = NO_DATA


def thresholds_for(rng, elevation, level):
    e = elevation.astype(np.int64)
    window = [e[1 + dy:SIZE - 1 + dy, 1 + dx:SIZE - 1 + dx] for dy in (-1, 0, 1) for dx in (-1, 0, 1)]
    nw, n, ne, w, _, east, sw, s, se = window
    slope = np.abs((ne + 2 * east + se) - (nw + 2 * w + sw)) + np.abs((sw + 2 * s + se) - (nw + 2 * n + ne))
    stack = np.stack(window)
    rough = stack.max(axis=0) - stack.min(axis=0)
    slope_threshold = int(min(np.percentile(slope, level), 0xFFFF))
    roughness_threshold = int(min(np.percentile(rough, level), 0xFFFF))
    return slope_threshold, roughness_threshold


def make_map(rng, kind):
    if kind == "extreme":
        # blocks at both ends of the range give the largest gradients of
        # either sign, small noise inside a block keeps slopes near the thresholds
        blocks = rng.choice([0, 1], (SIZE // 8, SIZE // 8))
        base = np.kron(blocks, np.ones((8, 8), dtype=np.int64)) * (NO_DATA - 1 - 600)
        elevation = base + rng.integers(0, 600, (SIZE, SIZE))
        add_no_data(rng, elevation)
        return (elevation,) + thresholds_for(rng, elevation, rng.uniform(40.0, 90.0))
    if kind == "halo":
        # sparse 3 x 3 hazard blocks (spikes) within 9 columns of a strip boundary
        elevation = rng.integers(30000, 30020, (SIZE, SIZE))
        for _ in range(rng.integers(20, 45)):
            r = rng.integers(0, SIZE)
            c = (32 * rng.integers(0, 5) + rng.integers(-9, 10)) % SIZE
            elevation[r, c] = NO_DATA - 1 if rng.random() < 0.7 else NO_DATA
        return elevation, 400, 400
    elevation = smooth_map(rng)
    add_no_data(rng, elevation)
    if kind == "open":
        return elevation, 0xFFFF, 0xFFFF
    slope_threshold, roughness_threshold = thresholds_for(rng, elevation, rng.uniform(98.5, 100.0))
    return elevation, slope_threshold, roughness_threshold


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--maps", type=int, default=6)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)
    os.makedirs(args.out, exist_ok=True)
    kinds = ["terrain", "extreme", "halo", "open", "halo", "terrain"]
    with open(os.path.join(args.out, "map.hex"), "w") as map_file, \
         open(os.path.join(args.out, "hazard.hex"), "w") as hazard_file, \
         open(os.path.join(args.out, "mask.hex"), "w") as mask_file, \
         open(os.path.join(args.out, "config.hex"), "w") as config_file:
        for index in range(args.maps):
            kind = kinds[index % len(kinds)]
            elevation, slope_threshold, roughness_threshold = make_map(rng, kind)
            h = hazard(elevation, slope_threshold, roughness_threshold)
            m = dilate(h)
            # map 1 is abandoned part way to leave stale state behind
            abandon = int(rng.integers(200, 2300)) if index == 1 else 0
            config_file.write(f"{abandon:04x}{slope_threshold:04x}{roughness_threshold:04x}\n")
            map_file.write("\n".join(f"{v:04x}" for v in elevation.flatten()) + "\n")
            hazard_file.write("\n".join(str(int(v)) for v in h.flatten()) + "\n")
            mask_file.write("\n".join(str(int(v)) for v in m.flatten()) + "\n")
            print(f"map {index} {kind:8s} slope {slope_threshold:5d} rough {roughness_threshold:5d} "
                  f"hazards {h.mean():.3f} masked {m.mean():.3f} abandon {abandon}")


if __name__ == "__main__":
    main()
