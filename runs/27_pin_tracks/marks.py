"""Trial of runs/27_pin_tracks.rst: the detailed router's marks in a drc report,
counted by type and layer, and those within 0.3 um of a tile's east or west edge.
python3 marks.py KO_OUT/drc.rpt KO_OUT/tiles.txt"""
import collections
import re
import sys

tiles = []
for line in open(sys.argv[2]):
    fields = line.split()
    if len(fields) != 6 or fields[0] != "TILE":
        sys.exit(f"unparsed tile line: {line!r}")
    tiles.append((fields[1], *map(float, fields[2:])))
if not tiles:
    sys.exit("no tile listed")
text = open(sys.argv[1]).read()
marks = text.split("violation type:")
if marks[0].strip():
    sys.exit("report does not begin with a mark")
types = collections.Counter()
near = []
for mark in marks[1:]:
    kind = mark.split("\n")[0].strip()
    box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)", mark)
    if not box:
        sys.exit(f"mark without a box: {mark!r}")
    x1, y1, x2, y2 = map(float, box.groups()[:4])
    layer = box.group(5)
    srcs = re.search(r"srcs: (.*)", mark).group(1)
    types[(kind, layer)] += 1
    for name, a, b, c, d in tiles:
        if b - 0.5 <= y1 <= d + 0.5 and min(abs(x1 - a), abs(x2 - c), abs(x1 - c), abs(x2 - a)) < 0.3:
            near.append((kind, layer, x1, y1, x2, y2, name, srcs))
            break
print(len(marks) - 1, "marks", dict(types))
print(len(near), "within 0.3 um of a tile's east or west edge")
for item in near:
    print(" ", item)
