#!/usr/bin/env python3
# ============================================================================
# datasheet.py  Integration datasheet figures from a build
# ============================================================================
import collections
import functools
import hashlib
import json
import os
import re
import sys

CORNERS = ("ss", "tt", "ff")
CLOCKS = ("core_clk", "ring_clk")
INTERFACES = (
    ("slot_inputs", "slot inputs"),
    ("slot_outputs", "slot outputs"),
    ("flit_ready", "flit_ready"),
    ("flit_outputs", "flit outputs"),
    ("rx_event", "rx_event"),
    ("ring_inputs", "ring inputs"),
    ("ring_outputs", "ring outputs"),
)
POWER_GROUPS = (
    ("macro", "SRAM macros"),
    ("sequential", "sequential"),
    ("combinational", "combinational"),
    ("clock", "clock tree"),
)


class Missing(Exception):
    pass


if len(sys.argv) != 4:
    print("usage: datasheet.py RESULTS SIGNOFF_REPORT OUTPUT")
    sys.exit(2)
results, report_file, output = sys.argv[1:]
handoff = os.path.join(results, "handoff")
design = "cxl_txll"
lines = []
missing = 0


def line(section, item, value):
    global missing
    try:
        text = value()
    except Missing as reason:
        text = f"MISSING {reason}"
    except (KeyError, IndexError, ValueError, TypeError, ZeroDivisionError) as error:
        text = f"MISSING unreadable input ({type(error).__name__}: {error})"
    if text.startswith("MISSING"):
        missing += 1
    lines.append((section, item, text))


def read(name):
    if not os.path.isfile(name):
        raise Missing(f"no file {name}")
    with open(name) as handle:
        return handle.read()


def grouped(value, digits=0):
    return f"{value:,.{digits}f}"


def trimmed(value, digits=2):
    return f"{value:.{digits}f}".rstrip("0").rstrip(".")


def slack(value):
    return f"{value:+,.0f} ps" if abs(value) >= 1000 else f"{value:+.1f} ps"


# ----------------------------------------------------------------------------
# Sign-off report
# ----------------------------------------------------------------------------

def database_digest():
    database = os.path.join(results, "6_final.odb")
    if not os.path.isfile(database):
        raise Missing(f"no file {database}")
    digest = hashlib.sha256()
    with open(database, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# The report must be of this database, or none of its figures is taken.
def load_report():
    try:
        loaded = json.loads(read(report_file))
    except json.JSONDecodeError as error:
        raise Missing(f"{report_file} is not JSON ({error})")
    recorded = [digest for path, digest in loaded.get("inputs", {}).items() if path.endswith("6_final.odb")]
    if not recorded:
        raise Missing(f"{report_file} names no 6_final.odb")
    if database_digest() not in recorded:
        raise Missing(f"{report_file} is of another 6_final.odb")
    return loaded


report = None
report_error = None
try:
    report = load_report()
except Missing as reason:
    report_error = str(reason)


def signoff_report():
    if report is None:
        raise Missing(report_error)
    return report


def figure(name):
    figures = signoff_report().get("figures", {})
    if name not in figures:
        raise Missing(f"no figure {name} in the sign-off report")
    return figures[name]


def item(check, name, pattern):
    checks = signoff_report().get("checks", {})
    if check not in checks:
        raise Missing(f"no {check} check in the sign-off report")
    for entry in checks[check].get("items", []):
        if entry["name"] == name:
            found = re.search(pattern, entry["text"])
            if not found:
                raise Missing(f"{check} item {name} unparsed: {entry['text']}")
            return found
    raise Missing(f"no item {name} in the {check} check")


def notes(check):
    checks = signoff_report().get("checks", {})
    if check not in checks:
        raise Missing(f"no {check} check in the sign-off report")
    return " ".join(checks[check].get("notes", []))


def estimate():
    return " (estimate)" if "estimate" in notes("power") else ""


# ----------------------------------------------------------------------------
# OpenSTA sessions, one for each corner
# ----------------------------------------------------------------------------

sessions = {}


def session(corner):
    if corner not in sessions:
        values = collections.defaultdict(list)
        for row in read(os.path.join(results, "datasheet", f"sta_{corner}.tsv")).splitlines():
            key, value = row.split("\t", 1)
            values[key].append(value)
        sessions[corner] = values
    return sessions[corner]


def measured(corner, key):
    values = session(corner)
    if key not in values:
        raise Missing(f"no {key} in the {corner.upper()} session")
    return values[key][0]


def box(key):
    return [float(value) for value in measured("ss", key).split()]


# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

@functools.lru_cache
def pins():
    rows = []
    for row in read(os.path.join(handoff, f"{design}.pins")).splitlines():
        if row.startswith("#") or not row.strip():
            continue
        edge, order, port, layer, x, y, width, length = row.split()
        rows.append((edge, port, layer, float(x), float(y), float(width), float(length)))
    if not rows:
        raise Missing("no pin in the pin file")
    return rows


@functools.lru_cache
def lef():
    pins = collections.defaultdict(lambda: collections.defaultdict(list))
    obstructions = collections.defaultdict(list)
    pin = layer = None
    in_obstruction = False
    for row in read(os.path.join(handoff, f"{design}.lef")).splitlines():
        words = row.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PIN":
            pin = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "OBS":
            in_obstruction = True
        elif words[0] == "END" and in_obstruction:
            in_obstruction = False
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            rect = [float(value) for value in words[1:5]]
            if in_obstruction:
                obstructions[layer].append(rect)
            elif pin:
                pins[pin][layer].append(rect)
    return pins, obstructions


def metal(layer):
    found = re.fullmatch(r"M(\d+)", layer)
    return int(found.group(1)) if found else None


def arrival(corner, clock):
    for row in read(os.path.join(handoff, "work", f"arrival_func_{corner}.tsv")).splitlines():
        name, pin, late, early = row.split("\t")
        if name == clock:
            return pin, float(late), float(early)
    raise Missing(f"no {clock} in arrival_func_{corner}.tsv")


# ----------------------------------------------------------------------------
# 1. Block
# ----------------------------------------------------------------------------

line("1", "sign-off report", lambda: f"{signoff_report()['verdict']}, signoff {signoff_report()['version']}, {report_file}")

# ----------------------------------------------------------------------------
# 2. Outline
# ----------------------------------------------------------------------------

line("2", "die", lambda: f"{figure('die_width_um'):.3f} x {figure('die_height_um'):.3f} um "
     f"({grouped(figure('die_area_um2'), 1)} um2)")


def core():
    x0, y0, x1, y1 = box("core")
    return (f"{figure('core_width_um'):.3f} x {figure('core_height_um'):.3f} um, "
            f"({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f})")


def margin():
    die = box("die")
    core = box("core")
    return (f"{core[0] - die[0]:.3f} um west, {die[2] - core[2]:.3f} east, "
            f"{die[3] - core[3]:.3f} north, {core[1] - die[1]:.3f} south")


def site():
    name, width, height = measured("ss", "site").split()
    return f"{name}, {float(width):.3f} x {float(height):.3f} um, {measured('ss', 'rows')} rows"


def macros():
    rows = [row.split("\t") for row in session("ss").get("macro", [])]
    if not rows:
        raise Missing("no macro in the SS session")
    kinds = collections.Counter((name, width, height) for name, width, height, _ in rows)
    bottoms = sorted({float(placed.split()[1]) for *_, placed in rows})
    tops = sorted({float(placed.split()[3]) for *_, placed in rows})
    top = "the north core edge" if tops == [box("core")[3]] else "y = " + ", ".join(f"{y:.2f}" for y in tops)
    kinds = ", ".join(f"{count} x {name}, {float(width):.2f} x {float(height):.1f} um"
                      for (name, width, height), count in kinds.items())
    return f"{kinds}, from y = {', '.join(f'{y:.2f}' for y in bottoms)} um to {top}"


def floorplan_utilization():
    found = re.search(r"^utilization\s+([\d.]+) %", read(os.path.join(results, "2_floorplan.rpt")), re.M)
    if not found:
        raise Missing("no utilization line in 2_floorplan.rpt")
    return float(found.group(1))


line("2", "core", core)
line("2", "margin, core to die edge", margin)
line("2", "site", site)
line("2", "macros", macros)
line("2", "utilization", lambda: f"{figure('utilisation_pct'):.1f}% placed, "
     f"{floorplan_utilization():.2f}% at the floorplan")

# ----------------------------------------------------------------------------
# 3. Pins
# ----------------------------------------------------------------------------


def edge(name):
    rows = [row for row in pins() if row[0] == name]
    if not rows:
        return "no pin"
    xs = sorted(row[3] if name in ("south", "north") else row[4] for row in rows)
    axis = "x" if name in ("south", "north") else "y"
    steps = [round(b - a, 3) for a, b in zip(xs, xs[1:])]
    text = f"{grouped(len(rows))} pins, {axis} {xs[0]:.3f} to {xs[-1]:.3f} um"
    if steps:
        mean = (xs[-1] - xs[0]) / len(steps)
        if min(steps) == max(steps):
            text += f", pitch {min(steps):.3f} um"
        else:
            text += f", pitch {min(steps):.3f} to {max(steps):.3f} ({mean:.3f}) um"
    return text


def pin_shape():
    shapes = sorted({(layer, width, length) for _, _, layer, _, _, width, length in pins()})
    return ", ".join(f"{layer}, {width:.3f} x {length:.3f} um" for layer, width, length in shapes)


for name in ("south", "north", "west", "east"):
    line("3.1", name, lambda name=name: edge(name))
line("3.1", "pin shape", pin_shape)

# ----------------------------------------------------------------------------
# 4. Layers
# ----------------------------------------------------------------------------


def layers_with_wire():
    used = [layer for layer in (f"M{number}" for number in range(1, 10))
            if figure(f"wire_length_{layer}_um") > 0]
    return f"{figure('wire_length_um') / 1000:.0f} mm, on {', '.join(used)}"


line("4", "routed wire", layers_with_wire)
for number in range(1, 10):
    line("4", f"routed wire M{number}", lambda number=number: f"{figure(f'wire_length_M{number}_um') / 1000:.1f} mm")


def abstract():
    rects = {layer: found for layer, found in lef()[1].items() if metal(layer)}
    if not rects:
        raise Missing("no metal obstruction in the LEF")
    numbers = sorted(metal(layer) for layer in rects)
    every = [rect for found in rects.values() for rect in found]
    layers = f"M{numbers[0]} to M{numbers[-1]}" if numbers == list(range(numbers[0], numbers[-1] + 1)) \
        else ", ".join(f"M{number}" for number in numbers)
    return (f"{layers} over x = {min(r[0] for r in every):.3f} to {max(r[2] for r in every):.3f} um, "
            f"y = {min(r[1] for r in every):.3f} to {max(r[3] for r in every):.3f} um")


line("4", "abstract obstruction", abstract)

# ----------------------------------------------------------------------------
# 5. Supply
# ----------------------------------------------------------------------------


def straps(rail):
    shapes = lef()[0].get(rail)
    if not shapes:
        raise Missing(f"no pin {rail} in the LEF")
    layer = max((name for name in shapes if metal(name)), key=metal)
    rects = sorted(shapes[layer])
    widths = sorted({round(r[2] - r[0], 3) for r in rects})
    starts = [r[0] for r in rects]
    steps = sorted({round(b - a, 3) for a, b in zip(starts, starts[1:])})
    bottoms = sorted({r[1] for r in rects})
    tops = sorted({r[3] for r in rects})
    text = f"{layer}, {len(rects)} straps, {', '.join(trimmed(w, 3) for w in widths)} um wide"
    if len(steps) == 1:
        text += f", pitch {trimmed(steps[0], 3)} um, x = {trimmed(starts[0], 3)} + {trimmed(steps[0], 3)}n"
    else:
        text += ", x = " + ", ".join(trimmed(x, 3) for x in starts)
    text += f", y = {'/'.join(f'{y:.3f}' for y in bottoms)} to {'/'.join(f'{y:.3f}' for y in tops)} um"
    return text


def drop(rail):
    found = item("ir", f"drop/{rail}", r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)")
    percent, limit, millivolts = (float(value) for value in found.group(1, 2, 3))
    return found, percent, limit, millivolts


def drop_share(rail):
    found, percent, limit, millivolts = drop(rail)
    return f"{percent:.2f}%, {millivolts:.2f} mV{estimate()}"


def drop_place(rail):
    found = drop(rail)[0]
    return f"{found.group(4)} at ({found.group(5)}, {found.group(6)}) um"


# The supply is the drop's own ratio of millivolts to percent.
def drop_left(rail):
    found, percent, limit, millivolts = drop(rail)
    supply = millivolts / percent * 100
    return f"{limit - percent:.2f}%, {supply * limit / 100 - millivolts:.1f} mV (limit {trimmed(limit)}%)"


for rail in ("VSS", "VDD"):
    line("5.1", f"{rail} straps", lambda rail=rail: straps(rail))
for rail in ("VSS", "VDD"):
    line("5.2", f"{rail} block drop", lambda rail=rail: drop_share(rail))
    line("5.2", f"{rail} worst cell", lambda rail=rail: drop_place(rail))
    line("5.2", f"{rail} left for the levels above", lambda rail=rail: drop_left(rail))

# ----------------------------------------------------------------------------
# 6. Clocks
# ----------------------------------------------------------------------------


def clock_slew():
    found = item("clocks", "slew/func/TT", r"^([\d.]+) ps \(at most ([\d.]+)\)")
    return f"{float(found.group(1)):.1f} ps at TT (limit {trimmed(float(found.group(2)))} ps)"


line("6.1", "worst clock-pin slew", clock_slew)

for clock in CLOCKS:
    for corner in CORNERS:
        name = f"{clock} {corner.upper()}"
        line("6.2", f"{name} mean",
             lambda clock=clock, corner=corner: f"{figure(f'clock_arrival_{clock}_func_{corner.upper()}_ns') * 1000:.1f} ps")
        line("6.2", f"{name} min to max",
             lambda clock=clock, corner=corner: f"{measured(corner, f'minimum/{clock}')} to {measured(corner, f'maximum/{clock}')} ps")
        line("6.2", f"{name} early min", lambda clock=clock, corner=corner: f"{measured(corner, f'early/{clock}')} ps")
        line("6.2", f"{name} late max", lambda clock=clock, corner=corner: f"{measured(corner, f'late/{clock}')} ps")
for clock in CLOCKS:
    line("6.2", f"{clock} register clock pins", lambda clock=clock: grouped(int(measured("ss", f"registers/{clock}"))))
for corner in CORNERS:
    line("6.2", f"SRAM clock pins {corner.upper()}",
         lambda corner=corner: f"{measured(corner, 'sram_minimum')} to {measured(corner, 'sram_maximum')} ps, "
         f"{measured(corner, 'sram_pins')} pins{estimate()}")

# ----------------------------------------------------------------------------
# 7. Port timing
# ----------------------------------------------------------------------------

for clock in CLOCKS:
    for corner in CORNERS:
        line("7", f"{clock} reference pin {corner.upper()}",
             lambda clock=clock, corner=corner: "{} (late {:.1f}, early {:.1f} ps)".format(*arrival(corner, clock)))


def port_skew(clock, corner):
    found = item("clocks", f"port_skew/func/{corner}/{clock}",
                 r"^([\d.]+) ns \(at most ([\d.]+)\).*; (\d+) of (\d+) port registers over")
    skew, limit = float(found.group(1)) * 1000, float(found.group(2)) * 1000
    return f"{skew:.1f} ps (max {trimmed(limit)}), {grouped(int(found.group(4)))} regs, {found.group(3)} over"


for corner in ("SS", "TT", "FF"):
    for clock in CLOCKS:
        line("7", f"{clock} port registers from mean {corner}", lambda clock=clock, corner=corner: port_skew(clock, corner))

for key, name in INTERFACES:
    line("7", f"{name} setup SS", lambda key=key: slack(float(measured("ss", f"setup/{key}"))))
    line("7", f"{name} hold FF", lambda key=key: slack(float(measured("ff", f"hold/{key}"))))


def block_slack(kind):
    found = {name: value for name, value in signoff_report().get("figures", {}).items()
             if re.fullmatch(f"{kind}_slack_func_(SS|TT|FF)_ns", name)}
    if not found:
        raise Missing(f"no {kind}_slack_func figures in the sign-off report")
    worst = min(found, key=found.get)
    return f"{slack(found[worst] * 1000)} at {worst.split('_')[-2]} (sign-off, func)"


line("7", "whole block setup", lambda: block_slack("setup"))
line("7", "whole block hold", lambda: block_slack("hold"))

# ----------------------------------------------------------------------------
# 9. Scan
# ----------------------------------------------------------------------------


@functools.lru_cache
def chains():
    found = collections.defaultdict(list)
    for row in read(os.path.join(results, "scan_chains.tsv")).splitlines():
        if row.startswith("#") or not row.strip():
            continue
        chain, position, kind, instance, clock = row.split("\t")
        found[int(chain)].append((int(position), kind, instance.replace("\\", ""), clock))
    if not found:
        raise Missing("no chain in scan_chains.tsv")
    return found


def chain_clocks(chain):
    runs = []
    for _, kind, _, clock in chains()[chain]:
        if kind != "flop":
            continue
        if runs and runs[-1][0] == clock:
            runs[-1][1] += 1
        else:
            runs.append([clock, 1])
    if len(runs) == 1:
        return runs[0][0]
    return ", then ".join(f"{grouped(count)} {clock}" for clock, count in runs)


def lockup(chain):
    latches = [(instance, clock) for _, kind, instance, clock in chains()[chain] if kind == "latch"]
    if not latches:
        return "none"
    netlist = read(os.path.join(handoff, f"{design}.v"))
    named = []
    for instance, clock in latches:
        found = re.search(rf"^\s*(\S+)\s+\\?{re.escape(instance)}\s+\(", netlist, re.M)
        if not found:
            raise Missing(f"no {instance} in {design}.v")
        cell = re.sub(r"_ASAP7_75t_\w+$", "", found.group(1))
        named.append(f"{instance} ({cell}, {clock})")
    return ", ".join(named)


def flops(chain):
    return sum(1 for _, kind, _, _ in chains()[chain] if kind == "flop")


# Every scan flop of the kit has QN alone, so a chain of odd length inverts.
for chain in range(8):
    line("9", f"chain {chain} flops", lambda chain=chain: grouped(flops(chain)))
    line("9", f"chain {chain} clock", lambda chain=chain: chain_clocks(chain))
    line("9", f"chain {chain} lockup latch", lambda chain=chain: lockup(chain))
    line("9", f"chain {chain} inverts", lambda chain=chain: "yes" if flops(chain) % 2 else "no")
line("9", "scan flops", lambda: grouped(sum(flops(chain) for chain in chains())))

# ----------------------------------------------------------------------------
# 12. Power
# ----------------------------------------------------------------------------

for key, name in POWER_GROUPS:
    line("12", name, lambda key=key: f"{figure(f'{key}_power_mw'):.1f} mW" + (estimate() if key == "macro" else ""))
line("12", "total", lambda: f"{figure('power_mw'):.1f} mW{estimate()}")
line("12", "leakage", lambda: f"{figure('leakage_power_mw'):.1f} mW")
line("12", "workload", lambda: f"{figure('workload_ns') / 1000:.1f} us")
line("12", "sixteen copies", lambda: f"{16 * figure('power_mw') / 1000:.2f} W")

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

width = max(len(name) for _, name, _ in lines)
text = "".join(f"{section:<5} {name:<{width}}  {value}\n" for section, name, value in lines)
with open(output, "w") as handle:
    handle.write(f"# Generated by make datasheet (scripts/datasheet.py) from {results}\n")
    handle.write(text)
print(text, end="")
if missing:
    print(f"datasheet: FAIL {missing} of {len(lines)} figures missing")
    sys.exit(1)
print(f"datasheet: {len(lines)} figures")
