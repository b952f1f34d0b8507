#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py  Power of a sign-off run by group and unit
# ============================================================================

import argparse
import collections
import gzip
import itertools
import re
import subprocess
import sys
import tempfile

parser = argparse.ArgumentParser()
parser.add_argument("--build", default="build")
parser.add_argument("--power", default="build/signoff/cxl_txll/power")
parser.add_argument("--run", default="REL-1")
arguments = parser.parse_args()

design = arguments.build + "/cxl_txll"
activity_file = arguments.build + "/signoff/cxl_txll/activity/activity.tcl"
macro_constant = 3e-3
sram_clock_energy = 1.345e-12
sram_pin_energy = 0.013e-12

# Netlist

text = open(design + "/6_final.v").read()
body = text[text.index(");", text.index("module ")) + 2:]
instance_pattern = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z0-9_$\[\].]+)\s*\((.*?)\);", re.M | re.S)
pin_pattern = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)
instances = {}
for match in instance_pattern.finditer(body):
    cell, name, connections = match.groups()
    if cell in ("wire", "input", "output", "assign"):
        continue
    pins = {}
    for pin, net in pin_pattern.findall(connections):
        net = net.strip()
        if net.startswith("{"):
            nets = [item.strip().lstrip("\\").strip() for item in net[1:-1].split(",")]
            for index, item in enumerate(nets):
                pins["%s[%d]" % (pin, len(nets) - 1 - index)] = item
        else:
            pins[pin] = net.lstrip("\\").strip()
    instances[name.lstrip("\\")] = (cell, pins)

outputs = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def is_output(pin):
    return pin in outputs or pin.startswith("rd_out")


driver = {}
loads = collections.defaultdict(list)
for name, (cell, pins) in instances.items():
    for pin, net in pins.items():
        if is_output(pin):
            driver[net] = name
        else:
            loads[net].append((name, pin))

# Power and activity

power = {}
with open(arguments.power + "/instances.tsv") as table:
    next(table)
    for line in table:
        name, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
        if name in instances:
            power[name] = (float(internal), float(switching), float(leakage))

activity = {}
activity_pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
for line in open(activity_file):
    match = activity_pattern.match(line)
    if match:
        activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))


def density(instance, pin):
    return activity.get(instance + "." + pin, (0.0, 0.0))[0]


def duty(instance, pin):
    return activity.get(instance + "." + pin, (0.0, 0.0))[1]


clock_density = activity["core_clk"][0]
clock_hz = clock_density / 2

# Cell functions from Liberty

functions = {}
library_list = open(arguments.power + "/power.tcl").read()
for path in re.findall(r'"(/[^"]+\.lib(?:\.gz)?)"', library_list):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as library:
        cell_name = None
        pin_name = None
        for line in library:
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell_name = match.group(1)
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin_name = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]+)"', line)
            if match and cell_name:
                functions[(cell_name, pin_name)] = match.group(1)


def evaluate(expression, values):
    python = expression.replace("!", " not ").replace("&", " and ").replace("*", " and ")
    python = python.replace("|", " or ").replace("+", " or ").replace("^", " != ")
    return bool(eval(python, {}, values))


# Units

top_units = {
    "access_address": "ring", "access_valid": "ring", "access_write": "ring", "access_write_data": "ring",
    "ring_out_data": "ring", "ring_out_valid": "ring",
    "access_done": "csr", "access_error": "csr", "access_read_data": "csr", "ack_threshold": "csr",
    "credit_threshold": "csr", "link_enable": "csr", "mode": "csr", "mode_clear": "csr",
    "ack_discarded": "retry", "event_dropped": "retry", "retry_discarded": "retry", "replay_started": "retry",
    "cx_write_entry": "retry",
    "cx_flit_ready": "sched", "cx_link": "sched", "cx_mask": "sched", "in_flit_ready": "sched",
    "in_link": "sched", "slot_next_link": "sched", "slot_ready": "sched",
    "flit_data": "out", "flit_link": "out", "flit_valid": "out",
    "pk_busy": "pack", "pk_entry": "pack", "pk_link_select": "pack", "pk_load": "pack", "pk_store": "pack",
    "rb_flit": "pack", "rb_from_buffer": "pack", "rb_link": "pack", "rb_mark": "pack", "rb_valid": "pack",
    "occupancy": "ctx", "read_data": "rbuf",
    "core_rst_n_sync": "sync", "ring_rst_n_sync": "sync", "u_core_reset_sync": "sync", "u_ring_reset_sync": "sync",
}


def register_name(name):
    return re.sub(r"\[\d+\]$", "", re.sub(r"\$.*", "", name))


def unit_of(name):
    if name.startswith("u_") and name.split(".")[0] not in top_units:
        return name.split(".")[0][2:]
    return top_units.get(register_name(name).split(".")[0], "top")


flops = [name for name, (cell, _) in instances.items() if cell.startswith("SDFH")]
flop_unit = {name: unit_of(name) for name in flops}
for name in flops:
    bit = re.search(r"flit_data\[(\d+)\]", name)
    if bit and int(bit.group(1)) >= 512:
        flop_unit[name] = "crc"

# Hold buffers by the stage that added them

stage_holds = {}
with tempfile.TemporaryDirectory() as folder:
    for stage in ("5_cts", "6_1_grt", "6_eco"):
        script = folder + "/holds.tcl"
        listing = folder + "/" + stage + ".txt"
        with open(script, "w") as handle:
            handle.write("read_db %s/%s.odb\n" % (design, stage))
            handle.write("set out [open %s w]\n" % listing)
            handle.write("foreach inst [[ord::get_db_block] getInsts] {\n")
            handle.write("  if {[string match hold* [$inst getName]]} { puts $out [$inst getName] }\n}\n")
            handle.write("close $out\n")
        subprocess.run(["openroad", "-exit", "-no_init", script], check=True, capture_output=True)
        stage_holds[stage] = set(open(listing).read().split())
hold_stage = {}
for stage, label in (("6_eco", "ECO round 1"), ("6_1_grt", "global route"), ("5_cts", "clock tree")):
    for name in stage_holds[stage]:
        hold_stage[name] = label


def first_real_loads(net):
    found = []
    front = [net]
    seen = set()
    while front:
        current = front.pop()
        if current in seen:
            continue
        seen.add(current)
        for name, pin in loads.get(current, []):
            cell = instances[name][0]
            if name.startswith("hold") and cell.startswith("BUF"):
                front.append(instances[name][1]["Y"])
            else:
                found.append((name, pin))
    return found


def hold_target(name):
    kinds = set()
    for load, pin in first_real_loads(instances[name][1]["Y"]):
        cell = instances[load][0]
        if cell.startswith("SDFH"):
            kinds.add("scan input" if pin == "SI" else "flop data")
        elif cell.startswith("fakeram"):
            kinds.add("SRAM input")
        else:
            kinds.add("logic")
    return "scan input" if kinds == {"scan input"} else ("SRAM input" if "SRAM input" in kinds else
                                                           ("flop data" if "flop data" in kinds else "logic"))


# Groups

def group_of(name):
    cell, pins = instances[name]
    output_net = next((net for pin, net in pins.items() if is_output(pin)), "")
    if cell.startswith("fakeram"):
        return "sram"
    if cell.startswith("ICG"):
        return "clock gates"
    if name.startswith("clkbuf_sram"):
        return "clock tree to SRAMs"
    if name.startswith("clkload"):
        return "clock dummy loads"
    if name.startswith("clkbuf") or output_net.startswith("clknet"):
        if "ring_clk" in name:
            return "clock tree, ring"
        if "u_ctx" in name:
            return "clock tree, context gated"
        return "clock tree"
    if name.startswith("hold") and cell.startswith("BUF"):
        return "hold buffers"
    if output_net.startswith("scan_enable"):
        return "scan_en tree"
    if cell.startswith("SDFH") or cell.startswith("DLL"):
        return "registers"
    if name.startswith(("input", "output")):
        return "port buffers"
    if cell.startswith(("TIE", "TAP", "FILL", "DECAP")):
        return "other"
    return "logic"


group = {name: group_of(name) for name in instances}

# Logic by the units of the registers it drives

order = []
state = {}
for start in instances:
    if group[start] != "logic" or start in state:
        continue
    stack = [(start, False)]
    while stack:
        name, done = stack.pop()
        if done:
            state[name] = 2
            order.append(name)
            continue
        if state.get(name):
            continue
        state[name] = 1
        stack.append((name, True))
        for pin, net in instances[name][1].items():
            if is_output(pin):
                for load, _ in loads.get(net, []):
                    if group[load] in ("logic", "hold buffers") and not state.get(load):
                        stack.append((load, False))
reach = {}


def reached_units(name):
    if name in reach:
        return reach[name]
    units = set()
    for pin, net in instances[name][1].items():
        if not is_output(pin):
            continue
        if net in ("flit_data",) or net.startswith(("flit_", "slot_", "ring_out")):
            units.add("ports")
        for load, load_pin in loads.get(net, []):
            if group[load] == "registers" and load_pin in ("D",):
                units.add(flop_unit[load])
            elif group[load] in ("logic", "hold buffers") and load in reach:
                units |= reach[load]
            elif group[load] == "sram":
                units.add("rbuf")
            elif group[load] == "clock gates":
                units.add("ctx")
    reach[name] = frozenset(units)
    return reach[name]


for name in order:
    reached_units(name)

# Register clock-pin share from a fit over all flops

rows = []
for name in flops:
    clock_rate = density(name, "CLK")
    rows.append((power[name][0], clock_rate, density(name, "QN"), density(name, "D") + density(name, "SI")))
sums = [[0.0] * 3 for _ in range(3)]
right = [0.0] * 3
for internal, clock_rate, output_rate, input_rate in rows:
    vector = (clock_rate, output_rate, input_rate)
    for i in range(3):
        right[i] += vector[i] * internal
        for j in range(3):
            sums[i][j] += vector[i] * vector[j]


def solve(matrix, vector):
    size = len(vector)
    augmented = [row[:] + [vector[i]] for i, row in enumerate(matrix)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda r: abs(augmented[r][column]))
        augmented[column], augmented[pivot] = augmented[pivot], augmented[column]
        for r in range(size):
            if r != column:
                factor = augmented[r][column] / augmented[column][column]
                for c in range(column, size + 1):
                    augmented[r][c] -= factor * augmented[column][c]
    return [augmented[i][size] / augmented[i][i] for i in range(size)]


clock_energy, output_energy, input_energy = solve(sums, right)
flop_clock_power = {}
for name in flops:
    flop_clock_power[name] = min(power[name][0], clock_energy * density(name, "CLK"))

# Leaf clock wire share of every flop

leaf_share = {}
for name in flops:
    net = instances[name][1]["CLK"]
    source = driver.get(net)
    fanout = len(loads.get(net, [])) or 1
    leaf_share[name] = power[source][1] / fanout if source in power else 0.0

# Recirculating registers and their hold muxes


def hold_structure(name):
    output_net = instances[name][1]["QN"]
    paths = []
    stack = [(instances[name][1]["D"], [])]
    seen = set()
    while stack:
        net, path = stack.pop()
        if net == output_net:
            paths.append(path)
            continue
        if len(path) >= 5 or net in seen:
            continue
        seen.add(net)
        source = driver.get(net)
        if source is None or group[source] not in ("logic", "hold buffers"):
            continue
        for pin, input_net in instances[source][1].items():
            if not is_output(pin):
                stack.append((input_net, path + [(source, pin)]))
    return paths


def load_fraction(mux, feedback_pin):
    cell, pins = instances[mux]
    function = next((functions[(cell, pin)] for pin in pins if is_output(pin) and (cell, pin) in functions), None)
    if function is None:
        return None
    others = [pin for pin in pins if not is_output(pin) and pin != feedback_pin]
    hold = 0.0
    for values in itertools.product((False, True), repeat=len(others)):
        weight = 1.0
        assignment = {}
        for pin, value in zip(others, values):
            probability = duty(mux, pin)
            weight *= probability if value else 1 - probability
            assignment[pin] = value
        low = evaluate(function, dict(assignment, **{feedback_pin: False}))
        high = evaluate(function, dict(assignment, **{feedback_pin: True}))
        if low != high:
            hold += weight
    return 1 - hold


recirculating = {}
for name in flops:
    paths = hold_structure(name)
    if not paths:
        continue
    cells = {cell for path in paths for cell, _ in path if group[cell] == "logic"}
    mux, pin = next(((cell, pin) for cell, pin in reversed(paths[0]) if group[cell] == "logic"), (None, None))
    fraction = load_fraction(mux, pin) if mux else None
    recirculating[name] = (cells, fraction)

# Totals by group

group_power = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
for name, values in power.items():
    for i in range(3):
        group_power[group[name]][i] += values[i]

macros = [name for name in instances if group[name] == "sram"]
sram_clock = sum(sram_clock_energy * density(name, "clk") for name in macros)
sram_pins = 0.0
for name in macros:
    for pin in instances[name][1]:
        if pin.startswith(("wd_in", "addr_in", "we_in", "ce_in")):
            sram_pins += sram_pin_energy * density(name, pin)
sram_internal = group_power["sram"][0]
sram_output = group_power["sram"][1]


def milliwatts(value):
    return "%.2f" % (value * 1e3)


def table(title, header, body_rows):
    widths = [max(len(str(row[i])) for row in [header] + body_rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(title)
    print()
    print(rule)
    print("  ".join(str(header[i]).ljust(widths[i]) for i in range(len(header))).rstrip())
    print(rule)
    for row in body_rows:
        print("  ".join(str(row[i]).ljust(widths[i]) for i in range(len(header))).rstrip())
    print(rule)
    print()


print(".. Generated by scripts/power_breakdown.py from run %s. Do not edit." % arguments.run)
print()

total_leakage = sum(values[2] for values in power.values())
register_clock = sum(flop_clock_power.values())
register_internal = group_power["registers"][0]
breakdown = [
    ("SRAM clock pins", sram_clock),
    ("SRAM data, address and control pins", sram_internal - sram_clock),
    ("SRAM outputs (read data nets)", sram_output),
    ("SRAM constant, 3 mW x 8", macro_constant * len(macros)),
    ("clock tree, core", sum(group_power["clock tree"][:2])),
    ("clock tree, context gated", sum(group_power["clock tree, context gated"][:2])),
    ("clock tree, ring", sum(group_power["clock tree, ring"][:2])),
    ("clock dummy loads", sum(group_power["clock dummy loads"][:2])),
    ("clock tree to SRAMs", sum(group_power["clock tree to SRAMs"][:2])),
    ("context clock gates", sum(group_power["clock gates"][:2])),
    ("registers, clock pins", register_clock),
    ("registers, data (internal)", register_internal - register_clock),
    ("registers, output nets", group_power["registers"][1]),
    ("logic", sum(group_power["logic"][:2])),
    ("hold buffers", sum(group_power["hold buffers"][:2])),
    ("scan_en tree", sum(group_power["scan_en tree"][:2])),
    ("port buffers", sum(group_power["port buffers"][:2])),
    ("other cells", sum(group_power["other"][:2])),
    ("leakage, standard cells", total_leakage - group_power["sram"][2]),
    ("leakage, SRAMs", group_power["sram"][2]),
]
grand = sum(value for _, value in breakdown)
table("Breakdown by group (%s, TT, sign-off workload)" % arguments.run, ("Group", "mW", "Share"),
      [(label, milliwatts(value), "%.1f%%" % (100 * value / grand)) for label, value in breakdown]
      + [("total", milliwatts(grand), "100.0%")])
print("The view's 0.013 pJ per SRAM input transition would add %.2f mW, which the sign-off power left out." % (
    sram_pins * 1e3))
print()
print("Flop clock-pin energy from the fit %.3f fJ per clock edge, output %.3f fJ, input %.3f fJ." % (
    clock_energy * 1e15, output_energy * 1e15, input_energy * 1e15))
print()

# Units

unit_rows = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
for name in flops:
    row = unit_rows[flop_unit[name]]
    row[0] += 1
    row[1] += flop_clock_power[name]
    row[2] += power[name][0] - flop_clock_power[name] + power[name][1]
for name in power:
    if group[name] not in ("logic", "hold buffers"):
        continue
    units = reach.get(name) or frozenset({"unreached"})
    share = sum(power[name][:2]) / len(units)
    for unit in units:
        unit_rows[unit][3 if group[name] == "logic" else 4] += share
table("Registers and logic by unit (%s)" % arguments.run,
      ("Unit", "Flops", "Clock pins (mW)", "Flop data (mW)", "Logic (mW)", "Hold buffers (mW)"),
      [(unit if unit != "unreached" else "no register", row[0], milliwatts(row[1]), milliwatts(row[2]), milliwatts(row[3]), milliwatts(row[4]))
       for unit, row in sorted(unit_rows.items(), key=lambda item: -(item[1][1] + item[1][2] + item[1][3]))])

# Hold buffers

hold_rows = collections.defaultdict(lambda: [0, 0.0])
for name in power:
    if group[name] == "hold buffers":
        key = (hold_stage.get(name, "unknown"), hold_target(name))
        hold_rows[key][0] += 1
        hold_rows[key][1] += sum(power[name])
table("Hold buffers by stage and load (%s)" % arguments.run, ("Stage", "Drives", "Buffers", "mW"),
      [(stage, target, row[0], milliwatts(row[1])) for (stage, target), row in sorted(hold_rows.items())])

# Recirculating registers

icg_cost = max(sum(power[name][:2]) for name in instances if group[name] == "clock gates")
register_rows = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, set(), [], 0.0])
for name, (cells, fraction) in recirculating.items():
    row = register_rows[register_name(name)]
    row[0] += 1
    row[1] += flop_clock_power[name]
    row[2] += power[name][0]
    row[4] |= cells
    row[6] += leaf_share[name]
    if fraction is not None:
        row[5].append(fraction)
candidates = []
for register, row in register_rows.items():
    mux_power = sum(sum(power[cell][:2]) for cell in row[4])
    fraction = sum(row[5]) / len(row[5]) if row[5] else 1.0
    gated = "gated" if "u_ctx" in register else ""
    saving = (row[1] + row[6]) * (1 - fraction) - (0 if gated else icg_cost)
    candidates.append((register, row[0], row[1], row[2], mux_power, fraction, saving, gated))
candidates.sort(key=lambda item: -item[6])
table("Registers whose D recirculates Q (%s)" % arguments.run,
      ("Register", "Bits", "Clock pins (mW)", "Internal (mW)", "Hold mux (mW)", "Loads", "Gating saves (mW)"),
      [(register, bits, milliwatts(clock), milliwatts(internal), milliwatts(mux), "%.3f" % fraction,
        (gated or milliwatts(saving)))
       for register, bits, clock, internal, mux, fraction, saving, gated in candidates])

# Wide registers clocked every cycle

wide = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
for name in flops:
    if name in recirculating:
        continue
    row = wide[register_name(name)]
    row[0] += 1
    row[1] += flop_clock_power[name]
    row[2] += leaf_share[name]
    row[3] += density(name, "QN") / clock_hz
table("Wide registers without a hold mux (%s)" % arguments.run,
      ("Register", "Bits", "Clock pins (mW)", "Leaf wire (mW)", "Output toggles per cycle and bit"),
      [(register, row[0], milliwatts(row[1]), milliwatts(row[2]), "%.3f" % (row[3] / row[0]))
       for register, row in sorted(wide.items(), key=lambda item: -item[1][1]) if row[0] >= 64])

# Retry buffer banks

bank_rows = []
for bank in (0, 1):
    members = [name for name in macros if "gen_bank[%d]" % bank in name]
    enable = sum(duty(name, "ce_in") for name in members) / len(members)
    clock = sum(sram_clock_energy * density(name, "clk") for name in members)
    buffers = [driver[instances[name][1]["clk"]] for name in members]
    tree = sum(sum(power[name][:2]) for name in set(buffers))
    saving = (clock + tree) * (1 - enable) - icg_cost
    bank_rows.append(("bank %d" % bank, "%.3f" % enable, milliwatts(clock), milliwatts(tree), milliwatts(saving)))
table("Gating the SRAM clock by bank enable (%s)" % arguments.run,
      ("Bank", "ce_in duty", "Clock pins (mW)", "SRAM clock buffers (mW)", "Gating saves (mW)"), bank_rows)
print("ICG cost taken as %.4f mW, the busiest context gate of %s." % (icg_cost * 1e3, arguments.run))
print("Clock %.4f GHz from the workload activity." % (clock_hz / 1e9))
