# ============================================================================
# scan_enable_picture.py  Picture of the scan enable tree
# ============================================================================
import argparse
import csv
import re

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt
from matplotlib.collections import LineCollection
from matplotlib.patches import Rectangle


def read_tree(path):
    with open(path) as file:
        return list(csv.DictReader(file, delimiter="\t"))


def read_layout(path):
    die, macros, pins = None, [], []
    with open(path) as file:
        for kind, name, *values in csv.reader(file, delimiter="\t"):
            values = [float(value) for value in values]
            if kind == "die":
                die = values
            elif kind == "macro":
                macros.append(values)
            else:
                pins.append((name, *values))
    return die, macros, pins


def drive(master):
    match = re.match(r"BUFx(\d+)", master)
    return int(match.group(1)) if match else 2


def draw(axes, title, tree, layout, limit, margin):
    die, macros, pins = layout
    axes.add_patch(Rectangle(die[:2], die[2] - die[0], die[3] - die[1], fill=False, lw=1.0, color="black"))
    for box in macros:
        axes.add_patch(Rectangle(box[:2], box[2] - box[0], box[3] - box[1], color="0.85", lw=0))

    # Sink boxes and driver lines
    cmap = plt.get_cmap("viridis")
    lines, colors = [], []
    for net in tree:
        if net["driver"] == "port" or int(net["sinks"]) == 0:
            continue
        x0, y0, x1, y1 = (float(net[key]) for key in ("sink_x0", "sink_y0", "sink_x1", "sink_y1"))
        slew = float(net["worst_slew"])
        shade = cmap(min(slew / limit, 1.0))
        if int(net["se"]):
            axes.add_patch(Rectangle((x0, y0), x1 - x0, y1 - y0, fill=False, lw=0.6, color=shade))
        lines.append([(float(net["x"]), float(net["y"])), ((x0 + x1) / 2, (y0 + y1) / 2)])
        colors.append(shade)
    axes.add_collection(LineCollection(lines, colors=colors, linewidths=0.5))

    # Buffers sized by drive
    buffers = [net for net in tree if net["driver"] != "port"]
    axes.scatter([float(net["x"]) for net in buffers], [float(net["y"]) for net in buffers],
                 s=[4 + 3 * drive(net["master"]) for net in buffers],
                 c=[float(net["worst_slew"]) for net in buffers], cmap=cmap, vmin=0, vmax=limit,
                 edgecolors="black", linewidths=0.3, zorder=3)

    # SE pins over the repair target
    for threshold, color, label in ((margin, "orange", f"SE pin over {margin:.0f} ps"),
                                    (limit, "red", f"SE pin over {limit:.0f} ps")):
        hot = [pin for pin in pins if pin[3] > threshold]
        axes.scatter([pin[1] for pin in hot], [pin[2] for pin in hot], s=4, color=color, zorder=4,
                     label=f"{label} ({len(hot)})")

    worst = sorted((net for net in tree if int(net["se"])), key=lambda net: -float(net["worst_slew"]))[:4]
    for net in worst:
        axes.annotate(f"{net['driver']} {net['master'].split('_')[0]}, {net['se']} SE, {float(net['worst_slew']):.0f} ps",
                      (float(net["x"]), float(net["y"])), fontsize=6.5, xytext=(4, 4),
                      textcoords="offset points", zorder=5)
    axes.set_title(title, fontsize=9)
    axes.set_aspect("equal")
    axes.set_xlim(die[0] - 2, die[2] + 2)
    axes.set_ylim(die[1] - 2, die[3] + 2)
    axes.tick_params(labelsize=7)
    axes.legend(loc="lower right", fontsize=6.5)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--panel", nargs=3, action="append", metavar=("TITLE", "TREE", "LAYOUT"), required=True)
    parser.add_argument("--limit", type=float, default=320.0)
    parser.add_argument("--margin", type=float, default=256.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    figure, panels = plt.subplots(len(args.panel), 1, figsize=(10, 5.2 * len(args.panel)), squeeze=False)
    for axes, (title, tree, layout) in zip(panels[:, 0], args.panel):
        draw(axes, title, read_tree(tree), read_layout(layout), args.limit, args.margin)
    mappable = plt.cm.ScalarMappable(cmap="viridis", norm=plt.Normalize(0, args.limit))
    figure.colorbar(mappable, ax=panels[:, 0].tolist(), shrink=0.5, label="worst sink slew at SS (ps)")
    figure.savefig(args.out, dpi=100, bbox_inches="tight", metadata={"Software": "scripts/scan_enable_picture.py"})


if __name__ == "__main__":
    main()
