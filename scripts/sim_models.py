#!/usr/bin/env python3
# ============================================================================
# sim_models.py  Run-time cell models for netlist simulation
# ============================================================================
import os
import re
import sys

KIT_MODELS = os.environ.get("KIT_MODELS", "/opt/orfs/flow/platforms/asap7/verilog/stdcell")
FLAVOURS = ["L", "SL"]
OWN_MODELS = ["tb/models/fakeram_256x128.v", "tb/models/ICGx1_ASAP7_75t_L.v"]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# Flop and latch outputs get 20 ps, so that a zero-delay clock tree can't let
# data overtake the clock inside one time step.
OUTPUT_DELAY = "#0.02"


def fail(message):
    sys.exit(f"sim_models: {message}")


def netlist_cells(netlist):
    cells = set()
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
    with open(netlist) as text:
        for line in text:
            match = pattern.match(line)
            if match and match.group(1) not in keywords:
                cells.add(match.group(1))
    return cells


def build(folder, netlist=None):
    sources = sorted(name for name in os.listdir(KIT_MODELS) if re.match(r"asap7sc7p5t_.*_RVT_TT_.*\.v$", name)) \
        if os.path.isdir(KIT_MODELS) else []
    if not sources:
        fail(f"no RVT cell models in {KIT_MODELS}")
    for model in OWN_MODELS:
        if not os.path.isfile(model):
            fail(f"{model} not found")
    os.makedirs(folder, exist_ok=True)

    # Kit models renamed to each flavour, without the cells that own models replace
    own_modules = set()
    for model in OWN_MODELS:
        own_modules.update(re.findall(r"^\s*module\s+(\w+)", open(model).read(), re.M))
    files = []
    defined = set(own_modules)
    for flavour in FLAVOURS:
        for source in sources:
            text = open(os.path.join(KIT_MODELS, source)).read()
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
            text = re.sub(r"(\b|_udp_def_)altos_", rf"\1altos_{flavour.lower()}_", text)
            if "_SEQ_" in source:
                text = re.sub(r"^(\s*buf\s*)\((Q|QN),", rf"\1{OUTPUT_DELAY} (\2,", text, flags=re.M)
            for module in own_modules:
                text = re.sub(rf"^module {module}\b.*?^endmodule\n", "", text, flags=re.M | re.S)
            defined.update(re.findall(r"^module\s+(\w+)", text, re.M))
            target = os.path.join(folder, source.replace("_RVT_", f"_{flavour}VT_"))
            with open(target, "w") as out:
                out.write(text)
            files.append(target)
    files.extend(OWN_MODELS)

    # Empty modules for cells without logic
    if netlist:
        missing = sorted(netlist_cells(netlist) - defined)
        stubs = [cell for cell in missing if PHYSICAL.match(cell)]
        unknown = [cell for cell in missing if not PHYSICAL.match(cell)]
        if unknown:
            fail(f"no model for {', '.join(unknown[:10])}")
        if stubs:
            target = os.path.join(folder, "physical_cells.v")
            with open(target, "w") as out:
                for cell in stubs:
                    out.write(f"module {cell};\nendmodule\n")
            files.append(target)
    return files


if __name__ == "__main__":
    if len(sys.argv) not in (2, 3):
        fail("usage: sim_models.py FOLDER [NETLIST]")
    print("\n".join(build(*sys.argv[1:])))
