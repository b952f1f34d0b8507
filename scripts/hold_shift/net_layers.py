# ============================================================================
# net_layers.py  Wire length per net and layer from DEF and guides
# ============================================================================
import collections
import re

point_pattern = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


macro_size = (16720, 84000)


def overlap(x1, y1, x2, y2, box):
    if x1 == x2:
        if not box[0] <= x1 <= box[2]:
            return 0.0
        return max(0.0, min(max(y1, y2), box[3]) - max(min(y1, y2), box[1]))
    if not box[1] <= y1 <= box[3]:
        return 0.0
    return max(0.0, min(max(x1, x2), box[2]) - max(min(x1, x2), box[0]))


def routed_lengths(def_path):
    """Length per net and layer; suffix "/macro" for wire over a macro, "/band" beside them"""
    lengths = collections.defaultdict(lambda: collections.defaultdict(float))
    macros = []
    units = 1000.0
    in_nets = False
    net = None
    statement = []
    with open(def_path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("NETS") or line.startswith("SPECIALNETS"):
                in_nets = line.startswith("NETS")
            elif line.startswith("END NETS"):
                in_nets = False
            elif "fakeram" in line and "PLACED" in line or "fakeram" in line and "FIXED" in line:
                x, y = (float(value) for value in point_pattern.search(line).groups())
                macros.append((x, y, x + macro_size[0], y + macro_size[1]))
            elif in_nets:
                statement.append(line)
                if line.rstrip().endswith(";"):
                    add_net("".join(statement), lengths, units, macros)
                    statement = []
    return lengths


def add_net(text, lengths, units, macros):
    text = text.strip()
    if not text.startswith("-"):
        return
    name = text.split()[1].replace("\\", "")
    for part in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", text)[1:]:
        fields = part.split()
        if not fields:
            continue
        layer = fields[0]
        points = []
        for x, y in point_pattern.findall(part):
            previous = points[-1] if points else (x, y)
            points.append((previous[0] if x == "*" else x, previous[1] if y == "*" else y))
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            x1, y1, x2, y2 = float(x1), float(y1), float(x2), float(y2)
            length = abs(x2 - x1) + abs(y2 - y1)
            covered = min(length, sum(overlap(x1, y1, x2, y2, box) for box in macros))
            # Wire beside the macros, in the retry buffer band, is kept apart
            in_band = macros and (y1 + y2) / 2 >= min(box[1] for box in macros)
            lengths[name][layer + ("/band" if in_band else "")] += (length - covered) / units
            if covered > 0.0:
                lengths[name][layer + "/macro"] += covered / units


def guide_lengths(guide_path, units=1000.0):
    lengths = collections.defaultdict(lambda: collections.defaultdict(float))
    net = None
    with open(guide_path) as guide:
        for line in guide:
            fields = line.split()
            if len(fields) == 1 and fields[0] not in "()":
                net = fields[0].replace("\\", "")
            elif len(fields) == 5:
                x1, y1, x2, y2 = (float(value) for value in fields[:4])
                width, height = x2 - x1, y2 - y1
                lengths[net][fields[4]] += (max(width, height) - min(width, height)) / units
    return lengths
