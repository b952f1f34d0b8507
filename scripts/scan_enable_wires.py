# ============================================================================
# scan_enable_wires.py  Guide lengths and SPEF resistance of scan enable nets
# ============================================================================
import argparse
import collections
import csv
import sys


def read_tree(path):
    with open(path) as file:
        return {row["net"]: row for row in csv.DictReader(file, delimiter="\t")}


def guide_lengths(path, nets):
    # Each guide box is one gcell wide, so its long side less its short side
    # is the wire it allows. Overlapping boxes are counted twice.
    found = {}
    name = None
    with open(path) as file:
        for line in file:
            fields = line.split()
            if len(fields) == 1 and fields[0] == "(":
                lengths = collections.Counter()
            elif len(fields) == 1 and fields[0] == ")":
                if name.replace("\\", "") in nets:
                    found[name.replace("\\", "")] = lengths
                name = None
            elif len(fields) == 5:
                x0, y0, x1, y1 = map(int, fields[:4])
                lengths[fields[4]] += abs((x1 - x0) - (y1 - y0))
            elif len(fields) == 1:
                name = fields[0]
    return found


def read_spef(path, nets):
    names = {}
    found = {}
    current = None
    section = None
    with open(path) as file:
        for line in file:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "*D_NET":
                name = names.get(fields[1], fields[1]).replace("\\", "")
                current = None
                if name in nets:
                    current = {"pins": [], "cap": collections.Counter(), "res": []}
                    found[name] = current
                continue
            if current is None:
                if len(fields) == 2 and fields[0][0] == "*" and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1]
                continue
            if fields[0] in ("*CONN", "*CAP", "*RES"):
                section = fields[0]
            elif fields[0] == "*END":
                current = None
            elif section == "*CONN" and fields[0] in ("*I", "*P"):
                current["pins"].append((fields[1], fields[2]))
            elif section == "*CAP":
                current["cap"][fields[1]] += float(fields[-1])
            elif section == "*RES":
                current["res"].append((fields[1], fields[2], float(fields[3])))
    return found, names


def elmore(net, pin_cap_ff):
    graph = collections.defaultdict(list)
    for node, other, resistance in net["res"]:
        graph[node].append((other, resistance))
        graph[other].append((node, resistance))
    drivers = [pin for pin, direction in net["pins"] if direction == "O"]
    sinks = [pin for pin, direction in net["pins"] if direction == "I"]
    if not drivers:
        # A port net: the port is the driver
        drivers = [pin for pin, direction in net["pins"] if ":" not in pin]
        sinks = [pin for pin, _ in net["pins"] if pin not in drivers]
    root = drivers[0]
    parent = {root: (None, 0.0)}
    order = [root]
    for node in order:
        for other, resistance in graph[node]:
            if other not in parent:
                parent[other] = (node, resistance)
                order.append(other)
    wire = {node: net["cap"].get(node, 0.0) * 1e3 for node in order}
    pin = {node: pin_cap_ff if node in sinks else 0.0 for node in order}
    for node in reversed(order[1:]):
        up = parent[node][0]
        wire[up] += wire[node]
        pin[up] += pin[node]
    delay_wire = {root: 0.0}
    delay_pin = {root: 0.0}
    path = {root: 0.0}
    for node in order[1:]:
        up, resistance = parent[node]
        delay_wire[node] = delay_wire[up] + resistance * wire[node] * 1e-3
        delay_pin[node] = delay_pin[up] + resistance * pin[node] * 1e-3
        path[node] = path[up] + resistance
    missing = [sink for sink in sinks if sink not in parent]
    if missing:
        raise SystemExit(f"sinks without a resistive path: {missing[:3]}")
    worst = max(sinks, key=lambda sink: delay_wire[sink] + delay_pin[sink])
    return worst, path[worst], delay_wire[worst], delay_pin[worst], sum(r for _, _, r in net["res"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tree", required=True)
    parser.add_argument("--guide")
    parser.add_argument("--spef")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    tree = read_tree(args.tree)

    with open(args.out, "w") as out:
        if args.guide:
            lengths = guide_lengths(args.guide, tree)
            out.write("net\tguide_total\tlayers\n")
            for name in tree:
                if name not in lengths:
                    raise SystemExit(f"{name} has no guide")
                layers = " ".join(f"{layer} {length / 1000:.1f}" for layer, length in sorted(lengths[name].items()))
                out.write(f"{name}\t{sum(lengths[name].values()) / 1000:.1f}\t{layers}\n")
        if args.spef:
            nets, names = read_spef(args.spef, tree)
            out.write("net\ttotal_r_ohm\tpath_r_ohm\telmore_wire_ps\telmore_pin_ps\tworst_node\n")
            for name, row in tree.items():
                if name not in nets:
                    raise SystemExit(f"{name} is not in {args.spef}")
                sinks = int(row["sinks"])
                pin_cap = float(row["pin_cap_ff"]) / sinks if sinks else 0.0
                worst, path, delay_wire, delay_pin, total = elmore(nets[name], pin_cap)
                worst_name = names.get(worst.split(":")[0], worst)
                out.write(f"{name}\t{total:.0f}\t{path:.0f}\t{delay_wire:.1f}\t{delay_pin:.1f}\t{worst_name}\n")


if __name__ == "__main__":
    sys.exit(main())
