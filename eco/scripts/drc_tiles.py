import collections
import re
import sys

# The check works in tiles of 7 global-routing cells of 570 nm
TILE_NM = 7 * 570

text = open(sys.argv[1]).read()
markers = re.findall(r"violation type: (.*?)\n\tsrcs: (.*?)\n\tbbox = \(([\d.]+), ([\d.]+)\) - "
                     r"\(([\d.]+), ([\d.]+)\) on Layer (\S+)", text)


def seam_distance(low, high):
    return min(abs(value - round(value / TILE_NM) * TILE_NM) for value in (low, high))


kinds = collections.Counter()
bands = collections.Counter()
for kind, sources, x0, y0, x1, y1, layer in markers:
    x0, y0, x1, y1 = (round(float(value) * 1000) for value in (x0, y0, x1, y1))
    nets = len(set(sources.split()))
    kinds[(kind, layer, "one net" if nets == 1 else f"{nets} sources")] += 1
    distance = min(seam_distance(x0, x1), seam_distance(y0, y1))
    bands["within 40 nm of a seam" if distance <= 40 else
          "within 100 nm" if distance <= 100 else "further"] += 1

for (kind, layer, sources), count in sorted(kinds.items()):
    print(f"{count:6d}  {kind:24s} {layer:4s} {sources}")
print(f"markers {len(markers)}: " + ", ".join(f"{band} {count}" for band, count in bands.most_common()))
