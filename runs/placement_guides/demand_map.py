"""Routing demand map from global-route guides: wires per 2 x 2 gcells on M2-M7.

Run as: python3 runs/placement_guides/demand_map.py GUIDES IMAGE DIE_WIDTH DIE_HEIGHT FULL_SCALE
"""
import collections, struct, sys, zlib
guide_file, image_file, die_w, die_h, peak = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4]), float(sys.argv[5])
width = 480
gcell = 570 * 2
counts = collections.Counter()
with open(guide_file) as f:
    for line in f:
        parts = line.split()
        if len(parts) != 5 or parts[4] == "M1" or not parts[4].startswith("M"):
            continue
        x1, y1, x2, y2 = map(int, parts[:4])
        for gx in range(x1 // 570, max(x1 // 570 + 1, x2 // 570)):
            for gy in range(y1 // 570, max(y1 // 570 + 1, y2 // 570)):
                counts[(gx * 570 // gcell, gy * 570 // gcell)] += 1
values = sorted(counts.values())
print("bins", len(values), "max", values[-1], "p99", values[int(len(values) * 0.99)], "mean %.1f" % (sum(values) / len(values)))
scale = width / (die_w * 1000)
height = int(die_h * 1000 * scale) + 1
image = [[(255, 255, 255)] * width for _ in range(height)]
for (gx, gy), n in counts.items():
    v = min(1.0, n / peak)
    colour = (255, int(255 * (1 - v * 0.85)), int(255 * max(0.0, 1 - 2 * v))) if v < 1.0 else (150, 0, 0)
    x0 = int(gx * gcell * scale); x1 = max(x0 + 1, int((gx + 1) * gcell * scale))
    y1 = height - int(gy * gcell * scale); y0 = max(0, height - int((gy + 1) * gcell * scale))
    for y in range(y0, min(height, y1)):
        for x in range(x0, min(width, x1)):
            image[y][x] = colour
rows = b"".join(b"\x00" + bytes(v for p in row for v in p) for row in image)
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
with open(image_file, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
              + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))
