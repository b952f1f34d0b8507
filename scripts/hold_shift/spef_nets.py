# ============================================================================
# spef_nets.py  Total capacitance and resistance per net from SPEF
# ============================================================================
import sys


def read_spef(path):
    names = {}
    nets = {}
    pins = {}
    c_scale = 1.0
    r_scale = 1.0
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_scale = float(value) * {"PF": 1000.0, "FF": 1.0}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_scale = float(value) * {"OHM": 1.0, "KOHM": 1000.0}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                fields = line.split()
                net = names.get(fields[1], fields[1]).replace("\\", "")
                nets[net] = {"c": float(fields[2]) * c_scale, "r": 0.0, "coupling": 0.0}
                section = None
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
            elif section == "map" and line.startswith("*"):
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1]
                else:
                    section = None
            elif section == "conn" and line[:2] in ("*I", "*P"):
                node = line.split()[1]
                if line[:2] == "*I":
                    key, pin = node.rsplit(":", 1)
                    node = names.get(key, key) + "/" + pin
                else:
                    node = names.get(node, node)
                pins[node.replace("\\", "")] = net
            elif section == "cap":
                fields = line.split()
                if len(fields) == 4:
                    nets[net]["coupling"] += float(fields[3]) * c_scale
            elif section == "res":
                fields = line.split()
                if len(fields) == 4:
                    nets[net]["r"] += float(fields[3]) * r_scale
    return nets, pins


if __name__ == "__main__":
    nets, pins = read_spef(sys.argv[1])
    for name, values in sorted(nets.items()):
        print(f"{name}\t{values['c']:.4f}\t{values['r']:.2f}\t{values['coupling']:.4f}")
