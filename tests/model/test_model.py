#!/usr/bin/env python3
"""Reference model checks"""
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))
import rfc_model as model

passed = 0
failed = 0


def check(name, condition):
    global passed, failed
    print(("PASS " if condition else "FAIL ") + name, flush=True)
    if condition:
        passed += 1
    else:
        failed += 1


# round trip on random and smooth units
rng = random.Random(7)
for trial in range(200):
    if trial % 2:
        rows = [[rng.randrange(1024) for _ in range(16)] for _ in range(4)]
    else:
        base = rng.randrange(1024)
        rows = [[(base + 3 * i + 5 * r + rng.randrange(-2, 3)) & 0x3FF for i in range(16)] for r in range(4)]
    stream, length = model.encode_unit(rows)
    ok = model.decode_unit(stream, length) == rows and 64 <= length <= 640
    if not ok:
        check(f"round trip {trial}", False)
check("round trip on 200 units", failed == 0)

# unit of exactly 640 coded bits is stored raw
rows = []
for r in range(4):
    up = [512] * 16 if r == 0 else rows[r - 1]
    row = []
    for i in range(16):
        prediction = up[0] if i == 0 else up[i] + row[i - 1] - up[i - 1]
        row.append((prediction + (-256 if i % 4 == 0 else 255)) & 0x3FF)
    rows.append(row)
widths = [model.group_width(model.residuals_of_row(rows[r], [512] * 16 if r == 0 else rows[r - 1])[4 * g:4 * g + 4]) for r in range(4) for g in range(4)]
stream, length = model.encode_unit(rows)
check("every group of the 640-bit unit has width 9", widths == [9] * 16)
check("a 640-bit code is stored raw", length == 640 and model.decode_unit(stream, length) == rows)

# flat unit takes the shortest code
stream, length = model.encode_unit([[512] * 16] * 4)
check("a flat unit at 512 takes 64 bits", length == 64)

# clamping at the edges
frame = [[(16 * r + c) & 0x3FF for c in range(32)] for r in range(32)]
beats = model.fetch(frame, -3, -2, 5, 4, 0, 2, 2)
check("luma corner repeats the edge sample", beats[0][:5] == [0, 0, 0, 0, 1] and beats[3][:5] == [16, 16, 16, 16, 17])
beats = model.fetch(frame, 30, 0, 4, 1, 1, 2, 4)
check("chroma right edge keeps parity", beats[0][:4] == [30, 31, 30, 31])

# walk of the largest fetch
units = model.walk(10, 2, 23, 23, 0, 8, 8)
check("23x23 at (10, 2) covers 3 x 7 units", len(units) == 21)
check("no bank holds more than 11 units", max(u[3] for u in units) <= 10)

# workload ceiling of random 16x16 fetches
samples = 0
cycles = 0
for x in range(16):
    for y in range(4):
        units = model.walk(64 + x, 64 + y, 16, 16, 0, 16, 16)
        samples += 64 * len(units)
        cycles += model.fetch_cycles(units, 16, 16, 0)
ceiling = samples / cycles
print(f"workload ceiling {ceiling:.2f} samples per DIV2 cycle", flush=True)
check("workload ceiling is 31.3", abs(ceiling - 31.31) < 0.01)

# header layout with and without a stride
for stride in (0, 1, 6):
    check(f"stride {stride} up to the width keeps the width as pitch",
          model.header_index(0, 2, 3, 6, stride) == 3 * 6 + 2)
check("a stride above the width sets the pitch", model.header_index(0, 2, 3, 6, 10) == 32)
check("the stride applies to chroma after CHROMA_HDR", model.header_index(1, 1, 2, 6, 10, 100) == 121)
check("only the stride field counts", model.effective_stride(0xF00A, 6) == 10)
check("header address of region (5, 1) of buffer 0x300 with stride 8",
      model.header_address(0x300, 0, 5, 1, 6, 8) == 0x300000 + 8 * 13)

# compressor count against the address formula
for width, height, stride in ((6, 4, 0), (6, 4, 6), (6, 4, 3), (6, 4, 9), (1, 5, 4), (5, 3, 4095)):
    counted = model.compressed_indices(width * height, width, stride)
    expected = [model.header_index(0, rx, ry, width, stride) for ry in range(height) for rx in range(width)]
    check(f"compressor count of {width}x{height} regions with stride {stride}", counted == expected)
counted = model.compressed_indices(12, 4, 7, 500)
check("chroma count starts at CHROMA_HDR", counted == [500 + model.header_index(0, i % 4, i // 4, 4, 7) for i in range(12)])

# fetch header walk with a stride, clamped by the width
regions = model.fetch_regions(40, 20, 23, 23, 0, 4, 4)
check("23x23 at (40, 20) covers regions 2 to 3 of rows 1 to 2", regions == [(2, 1), (3, 1), (2, 2), (3, 2)])
regions = model.fetch_regions(60, 0, 16, 4, 0, 4, 4)
check("a fetch past the right edge stays in the last region column", regions == [(3, 0)])
addresses = [model.header_address(1, 0, rx, ry, 4, 10) for rx, ry in model.fetch_regions(40, 20, 23, 23, 0, 4, 4)]
check("walk addresses step by the stride", [a - 0x1000 for a in addresses] == [8 * 12, 8 * 13, 8 * 22, 8 * 23])

print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
