#!/usr/bin/env python3
"""Write the lane's known-answer units from the reference model."""

import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import rfc_model  # noqa: E402


def smooth_unit(rng):
    base = rng.randrange(100, 900)
    slope_x = rng.randrange(-3, 4)
    slope_y = rng.randrange(-3, 4)
    return [[min(max(base + slope_x * i + slope_y * r + rng.randrange(-1, 2), 0), 1023)
             for i in range(16)] for r in range(4)]


def random_unit(rng):
    return [[rng.randrange(1024) for _ in range(16)] for _ in range(4)]


def unit_from_residuals(rng, widths):
    rows = []
    up = [512] * 16
    for r in range(4):
        residuals = []
        for g in range(4):
            width = widths[r][g]
            for m in range(4):
                if width == 0:
                    residuals.append(0)
                elif m == 0:
                    residuals.append(-(1 << (width - 1)))
                else:
                    residuals.append(rng.randrange(-(1 << (width - 1)), 1 << (width - 1)))
        total = 0
        row = []
        for i in range(16):
            total += residuals[i]
            row.append((up[i] + total) & 0x3FF)
        rows.append(row)
        up = row
    return rows


def main():
    rng = random.Random(7)
    units = [
        [[512] * 16 for _ in range(4)],
        smooth_unit(rng),
        smooth_unit(rng),
        random_unit(rng),
        unit_from_residuals(rng, [[0, 1, 2, 3], [4, 5, 6, 7], [8, 9, 10, 0], [10, 10, 1, 2]]),
        unit_from_residuals(rng, [[9] * 4] * 4),
        unit_from_residuals(rng, [[10] * 4, [10] * 4, [10] * 4, [6, 6, 6, 5]]),
        unit_from_residuals(rng, [[10] * 4] * 4),
    ]
    path = os.path.join(ROOT, "tests", "cases", "dec_lane_units.hex")
    with open(path, "w") as out:
        for rows in units:
            stream, length = rfc_model.encode_unit(rows)
            if rfc_model.decode_unit(stream, length) != rows:
                raise SystemExit("model round trip failed")
            samples = 0
            for r in range(4):
                for i in range(16):
                    samples |= rows[r][i] << (10 * (16 * r + i))
            out.write("%0160x%04x%0160x\n" % (samples, length, stream))
            print("unit of %d bits" % length)
    print("wrote %d units to %s" % (len(units), os.path.relpath(path, ROOT)))


if __name__ == "__main__":
    main()
