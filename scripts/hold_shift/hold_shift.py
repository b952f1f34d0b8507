# ============================================================================
# hold_shift.py  Hold slack shift from global route to extraction
# ============================================================================
import collections
import csv
import os
import sys

import numpy

from net_layers import guide_lengths, routed_lengths
from spef_nets import read_spef

hold = os.environ["HOLD_OUT"]
build = os.environ["RESULTS"]


def read_endpoints(view):
    with open(f"{hold}/{view}/endpoints.tsv") as table:
        rows = {}
        for row in csv.DictReader(table, delimiter="\t"):
            for key in ("slack", "launch", "arrival", "required", "capture", "margin"):
                row[key] = float(row[key])
            # Each endpoint appears once per clock group
            name = row["endpoint"]
            if name not in rows or row["slack"] < rows[name]["slack"]:
                rows[name] = row
        return rows


def read_points(view, wanted):
    paths = collections.defaultdict(list)
    with open(f"{hold}/{view}/points.tsv") as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] in wanted and fields[1] == "data":
                paths[fields[0]].append((fields[2], float(fields[3])))
            elif fields[0] in wanted and len(fields) == 3:
                paths[fields[0]].append((fields[1], float(fields[2])))
    return paths


def stage_delays(points, launch):
    clock_to_output = points[0][1] - launch
    wire = cell = 0.0
    stages = []
    for index in range(1, len(points)):
        delay = points[index][1] - points[index - 1][1]
        if index % 2:
            wire += delay
            stages.append(("wire", points[index - 1][0], points[index][0], delay))
        else:
            cell += delay
            stages.append(("cell", points[index - 1][0], points[index][0], delay))
    return clock_to_output, wire, cell, stages


def kind(endpoint):
    if "u_macro/" in endpoint:
        return "sram " + endpoint.rsplit("/", 1)[1].split("[")[0]
    if "/" in endpoint:
        return "flop " + endpoint.rsplit("/", 1)[1]
    return "port"


def percentile(values, fraction):
    return float(numpy.percentile(numpy.array(values), fraction)) if values else float("nan")


estimate = read_endpoints("global_route")
extracted = read_endpoints("extracted")
common = [name for name in estimate if name in extracted]
shift = {}
for name in common:
    before, after = estimate[name], extracted[name]
    launch = after["launch"] - before["launch"]
    capture = -(after["capture"] - before["capture"])
    data = (after["arrival"] - after["launch"]) - (before["arrival"] - before["launch"])
    other = -((after["required"] - after["capture"]) - (before["required"] - before["capture"]))
    shift[name] = dict(total=after["slack"] - before["slack"], launch=launch, capture=capture,
                       data=data, other=other, same=before["startpoint"] == after["startpoint"])

out = open(f"{hold}/hold_shift.txt", "w")


def say(text=""):
    print(text)
    out.write(text + "\n")


# ----------------------------------------------------------------------------
# Worst moved endpoints
# ----------------------------------------------------------------------------

near_limit = [name for name in common if min(estimate[name]["slack"], extracted[name]["slack"]) < 25.0]
worst = sorted(near_limit, key=lambda name: shift[name]["total"])[:20]
say("Worst moved hold endpoints at FF within 25 ps of the limit (ps, change = extracted - global route)")
say(f"{'endpoint':62s} {'startpoint':40s} {'grt':>7s} {'route':>7s} {'change':>7s} {'launch':>7s} {'capture':>8s} {'data':>7s} {'lib/crpr':>8s}")
for name in worst:
    item = shift[name]
    say(f"{name[-62:]:62s} {extracted[name]['startpoint'][-40:]:40s} {estimate[name]['slack']:7.1f} {extracted[name]['slack']:7.1f} "
        f"{item['total']:7.1f} {item['launch']:7.1f} {item['capture']:8.1f} {item['data']:7.1f} {item['other']:8.1f}"
        + ("" if item["same"] else "  (startpoint differs)"))

# ----------------------------------------------------------------------------
# Shift distribution
# ----------------------------------------------------------------------------

say()
near = [name for name in common if estimate[name]["slack"] < 25.0]
for label, names in (("all endpoints", common), ("grt slack < 25 ps", near)):
    totals = [shift[name]["total"] for name in names]
    say(f"{label}: {len(names)} endpoints, shift mean {numpy.mean(totals):.2f}, "
        f"1st pct {percentile(totals, 1):.2f}, 5th {percentile(totals, 5):.2f}, min {min(totals):.2f}, "
        f"max {max(totals):.2f}")
    for part in ("launch", "capture", "data", "other"):
        values = [shift[name][part] for name in names]
        say(f"  {part:8s} mean {numpy.mean(values):7.2f}  1st pct {percentile(values, 1):7.2f}  99th pct {percentile(values, 99):7.2f}")

say()
say("Shift by endpoint kind (grt slack < 25 ps)")
groups = collections.defaultdict(list)
for name in near:
    groups[kind(name)].append(name)
for group, names in sorted(groups.items(), key=lambda item: -len(item[1])):
    totals = [shift[name]["total"] for name in names]
    parts = {part: numpy.mean([shift[name][part] for name in names]) for part in ("launch", "capture", "data", "other")}
    say(f"  {group:16s} {len(names):6d}  mean {numpy.mean(totals):6.2f}  1st pct {percentile(totals, 1):6.2f}  "
        f"launch {parts['launch']:6.2f} capture {parts['capture']:6.2f} data {parts['data']:6.2f} lib {parts['other']:6.2f}")

# ----------------------------------------------------------------------------
# Margin and buffer count
# ----------------------------------------------------------------------------

say()
shifts_near = sorted(-shift[name]["total"] for name in near)
for fraction in (90, 99, 99.9):
    say(f"shift loss on grt slack < 25 ps, {fraction}th pct: {percentile(shifts_near, fraction):.2f} ps")
for margin in (5, 8, 10, 12, 14, 16):
    fail_after = sum(1 for name in common if extracted[name]["slack"] < 0.0)
    below = sum(1 for name in common if estimate[name]["slack"] < margin)
    missed = sum(1 for name in common if estimate[name]["slack"] >= margin and extracted[name]["slack"] < 0.0)
    say(f"grt margin {margin:3d} ps: endpoints below it at grt {below:6d}, routed violations that margin leaves {missed:5d}")
violators = collections.Counter(kind(name) for name in common if extracted[name]["slack"] < 0.0)
say("routed hold violations by endpoint kind: " + ", ".join(f"{group} {count}" for group, count in violators.most_common()))
say(f"routed hold violations now: {sum(1 for name in common if extracted[name]['slack'] < 0.0)}, "
    f"below eco margin 8 ps: {sum(1 for name in common if extracted[name]['slack'] < 8.0)}, "
    f"below floor 2 ps: {sum(1 for name in common if extracted[name]['slack'] < 2.0)}")

# ----------------------------------------------------------------------------
# Margin scenarios
# ----------------------------------------------------------------------------

# The ECO of the release run added 652 buffers for 1318 endpoints under its
# 8 ps margin at SS and FF together, 1203 of them at FF.
buffers_per_endpoint = 652 / 1203
eco_margin = 8.0
eco_floor = 2.0


def scenario(label, margin_of, before=estimate):
    lifted = 0
    projected = {}
    for name in common:
        if name not in before:
            continue
        margin = margin_of(name)
        if before[name]["slack"] < margin:
            lifted += 1
        projected[name] = max(before[name]["slack"], margin) + extracted[name]["slack"] - before[name]["slack"]
    below_margin = sum(1 for value in projected.values() if value < eco_margin)
    below_floor = sum(1 for value in projected.values() if value < eco_floor)
    below_zero = sum(1 for value in projected.values() if value < 0.0)
    below_four = sum(1 for value in projected.values() if value < 4.0)
    say(f"  {label:44s} lifted at grt {lifted:6d}  routed < 0 {below_zero:5d}  < 2 ps {below_floor:5d}  < 4 ps {below_four:5d}  < 8 ps {below_margin:5d}  "
        f"eco buffers ~{buffers_per_endpoint * below_margin:5.0f}")


say()
say("Hold loss percentiles by endpoint kind, grt slack < 25 ps (ps lost from grt to route)")
for group, names in sorted(groups.items(), key=lambda item: -len(item[1])):
    losses = [-shift[name]["total"] for name in names]
    say(f"  {group:16s} {len(names):6d}  90th {percentile(losses, 90):6.2f}  99th {percentile(losses, 99):6.2f}  max {max(losses):6.2f}")

say()
say("Projected routed hold at FF when global-route repair lifts every endpoint to its margin")
scenario("margin 5 ps (release)", lambda name: 5.0)
for margin in (8, 10, 12, 14, 16):
    scenario(f"margin {margin} ps", lambda name, margin=margin: float(margin))
for sram in (15, 18, 20, 22):
    for flop in (5, 8, 9):
        scenario(f"margin {flop} ps, SRAM inputs {sram} ps",
                 lambda name, sram=sram, flop=flop: float(sram) if "u_macro/" in name else float(flop))

# ----------------------------------------------------------------------------
# Estimate with fitted layer values
# ----------------------------------------------------------------------------

if os.path.exists(f"{hold}/global_route_fitted/endpoints.tsv"):
    fitted = read_endpoints("global_route_fitted")
    say()
    names = [name for name in common if name in fitted and fitted[name]["slack"] < 25.0]
    losses = [fitted[name]["slack"] - extracted[name]["slack"] for name in names]
    sram = [fitted[name]["slack"] - extracted[name]["slack"] for name in names if "u_macro/" in name]
    say(f"fitted layer values, grt slack < 25 ps: {len(names)} endpoints, loss mean {numpy.mean(losses):.2f}, "
        f"99th {percentile(losses, 99):.2f}, max {max(losses):.2f}; SRAM inputs 99th {percentile(sram, 99):.2f}, max {max(sram):.2f}")
    say(f"fitted layer values, hold WNS at grt {min(row['slack'] for row in fitted.values()):.2f} ps")
    scenario("fitted layer values, margin 5 ps", lambda name: 5.0, fitted)
    scenario("fitted layer values, margin 8 ps", lambda name: 8.0, fitted)
    scenario("fitted layer values, margin 8, SRAM 18 ps", lambda name: 18.0 if "u_macro/" in name else 8.0, fitted)

# ----------------------------------------------------------------------------
# Stage delays on the moved paths
# ----------------------------------------------------------------------------

moved = [name for name in near_limit if shift[name]["total"] < -5.0 and shift[name]["same"]]
say()
say(f"within 25 ps of the limit, moved by more than 5 ps with the same startpoint: {len(moved)}")
before_points = read_points("global_route", set(moved))
after_points = read_points("extracted", set(moved))
wire_change = collections.defaultdict(float)
stage_sum = collections.Counter()
net_stage = collections.defaultdict(list)
for name in moved:
    b, a = before_points[name], after_points[name]
    if [pin for pin, _ in b] != [pin for pin, _ in a]:
        continue
    cq_b, wire_b, cell_b, stages_b = stage_delays(b, estimate[name]["launch"])
    cq_a, wire_a, cell_a, stages_a = stage_delays(a, extracted[name]["launch"])
    stage_sum["paths"] += 1
    stage_sum["clock_to_output"] += cq_a - cq_b
    stage_sum["wire"] += wire_a - wire_b
    stage_sum["cell"] += cell_a - cell_b
    for before_stage, after_stage in zip(stages_b, stages_a):
        net_stage[(before_stage[0], before_stage[1], before_stage[2])].append(after_stage[3] - before_stage[3])
count = max(stage_sum["paths"], 1)
say(f"data path change on {stage_sum['paths']} identical paths, mean per path: clock-to-output {stage_sum['clock_to_output'] / count:.2f}, "
    f"wire {stage_sum['wire'] / count:.2f}, cell {stage_sum['cell'] / count:.2f} ps")

# ----------------------------------------------------------------------------
# Net parasitics
# ----------------------------------------------------------------------------

estimate_nets, _ = read_spef(f"{hold}/global_route/estimate.spef")
extracted_nets, pin_nets = read_spef(f"{build}/6_route.spef")
routed = routed_lengths(f"{hold}/extracted/route.def")
guides = guide_lengths(f"{build}/6_1_grt.guide")
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
layers += [layer + "/band" for layer in layers] + ["M5/macro", "M6/macro", "M7/macro"]
setrc_c = {"M1": 0.0, "M2": 0.184542, "M3": 0.153955, "M4": 0.189434, "M5": 0.171593, "M6": 0.176146, "M7": 0.147030}
setrc_r = {"M1": 70.4175, "M2": 46.2311, "M3": 36.3251, "M4": 20.3083, "M5": 19.3005, "M6": 11.8619, "M7": 12.5311}


def net_class(name):
    if name.startswith("clknet_sram") or "sram" in name and name.startswith("clk"):
        return "clock sram"
    if name.startswith("clknet") or name.startswith("core_clk") or name.startswith("ring_clk"):
        return "clock"
    return "signal"


def dominant(name):
    lengths = {layer.split("/")[0]: 0.0 for layer in routed.get(name, {})}
    band = 0.0
    for layer, length in routed.get(name, {}).items():
        lengths[layer.split("/")[0]] += length
        if "/" in layer:
            band += length
    if not lengths:
        return "-"
    region = "band" if band > 0.5 * sum(lengths.values()) else "core"
    return max(lengths, key=lengths.get) + " " + region


say()
say("Per net class and dominant routed layer: total C and R, estimate against extraction")
say(f"{'class':12s} {'layer':10s} {'nets':>6s} {'len est':>9s} {'len rt':>9s} {'C est fF':>10s} {'C ext fF':>10s} {'C ratio':>8s} {'R est':>9s} {'R ext':>9s} {'R ratio':>8s}")
table = collections.defaultdict(lambda: numpy.zeros(7))
for name, values in extracted_nets.items():
    if name not in estimate_nets:
        continue
    key = (net_class(name), dominant(name))
    table[key] += numpy.array([1, sum(guides.get(name, {}).values()), sum(routed.get(name, {}).values()),
                               estimate_nets[name]["c"], values["c"], estimate_nets[name]["r"], values["r"]])
for key in sorted(table):
    n, guide_length, routed_length, c_est, c_ext, r_est, r_ext = table[key]
    if n < 20:
        continue
    say(f"{key[0]:12s} {key[1]:10s} {int(n):6d} {guide_length:9.0f} {routed_length:9.0f} {c_est:10.1f} {c_ext:10.1f} "
        f"{c_ext / max(c_est, 1e-9):8.3f} {r_est:9.0f} {r_ext:9.0f} {r_ext / max(r_est, 1e-9):8.3f}")

say()
say("Least-squares fit of extracted C and R per um of routed wire, by layer and net class")
for group in ("signal", "clock"):
    names = [name for name in extracted_nets if name in routed and net_class(name).startswith(group)]
    matrix = numpy.array([[routed[name].get(layer, 0.0) for layer in layers] + [1.0] for name in names])
    used = [index for index in range(len(layers)) if matrix[:, index].sum() > 50.0]
    columns = used + [len(layers)]
    capacitance = numpy.array([extracted_nets[name]["c"] for name in names])
    resistance = numpy.array([extracted_nets[name]["r"] for name in names])
    c_fit = numpy.linalg.lstsq(matrix[:, columns], capacitance, rcond=None)[0]
    r_fit = numpy.linalg.lstsq(matrix[:, columns], resistance, rcond=None)[0]
    say(f"  {group} nets: {len(names)}, per-net offset C {c_fit[-1]:.3f} fF, R {r_fit[-1]:.1f} ohm")
    for position, index in enumerate(used):
        layer = layers[index]
        base = layer.split("/")[0]
        say(f"    {layer}: {matrix[:, index].sum():9.0f} um  C {c_fit[position]:.4f} fF/um (setRC {setrc_c[base]:.4f}, ratio {c_fit[position] / setrc_c[base] if setrc_c[base] else float('nan'):.3f})"
            f"  R {r_fit[position]:.2f} ohm/um (setRC {setrc_r[base]:.2f}, ratio {r_fit[position] / setrc_r[base]:.3f})")

say()
say("Data path of the worst moved endpoints: change in clock-to-output, wire and cell delay, and net C on the path")
worst_before = read_points("global_route", set(worst))
worst_after = read_points("extracted", set(worst))
for name in worst:
    b, a = worst_before[name], worst_after[name]
    if [pin for pin, _ in b] != [pin for pin, _ in a]:
        say(f"  {name}: path differs")
        continue
    cq_b, wire_b, cell_b, _ = stage_delays(b, estimate[name]["launch"])
    cq_a, wire_a, cell_a, _ = stage_delays(a, extracted[name]["launch"])
    path_nets = {pin_nets.get(pin) for pin, _ in a[1:]} - {None}
    c_est = sum(estimate_nets[net]["c"] for net in path_nets if net in estimate_nets)
    c_ext = sum(extracted_nets[net]["c"] for net in path_nets if net in extracted_nets)
    band = sum(length for net in path_nets for layer, length in routed.get(net, {}).items() if "/" in layer)
    total = sum(length for net in path_nets for length in routed.get(net, {}).values())
    say(f"  {name[-48:]:48s} clock-to-output {cq_a - cq_b:6.2f} wire {wire_a - wire_b:6.2f} cell {cell_a - cell_b:6.2f}  "
        f"nets {len(path_nets)} C {c_est:6.1f} -> {c_ext:6.1f} fF ({c_ext / c_est:.2f})  wire {total:5.0f} um, {100 * band / max(total, 1):3.0f}% in band or over macros")

say()
say("Wire stages on the moved paths with the largest total change")
ranked = sorted(net_stage.items(), key=lambda item: sum(item[1]))[:25]
for (stage_kind, source, sink), changes in ranked:
    net = pin_nets.get(sink, "?")
    c_est = estimate_nets.get(net, {}).get("c", float("nan"))
    c_ext = extracted_nets.get(net, {}).get("c", float("nan"))
    r_est = estimate_nets.get(net, {}).get("r", float("nan"))
    r_ext = extracted_nets.get(net, {}).get("r", float("nan"))
    lengths = " ".join(f"{layer}:{length:.0f}" for layer, length in sorted(routed.get(net, {}).items()))
    say(f"  {stage_kind} {source} -> {sink} paths {len(changes)} mean {numpy.mean(changes):.2f} ps net {net} "
        f"C {c_est:.2f}/{c_ext:.2f} fF R {r_est:.0f}/{r_ext:.0f} ohm  {lengths}")
out.close()
