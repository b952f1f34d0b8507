#!/usr/bin/env python3
# ============================================================================
# check_model.py  Timing model against the block, by interface
# ============================================================================

import sys
from collections import defaultdict

TOLERANCE_PS = 3.0
TOLERANCE_SHARE = 0.02


def worst(path):
    values = defaultdict(lambda: None)
    ports = {}
    try:
        table = open(path)
    except OSError as error:
        sys.exit(f"check_model: FAIL {error}")
    with table:
        for line in table:
            interface, kind, port, value = line.rstrip("\n").split("\t")
            key = (interface, kind)
            if values[key] is None or float(value) > values[key]:
                values[key] = float(value)
                ports[key] = port
    if not values:
        sys.exit(f"check_model: FAIL {path} holds no port")
    return dict(values), ports


def main():
    corner, block_path, model_path = sys.argv[1:4]
    block, block_ports = worst(block_path)
    model, _ = worst(model_path)
    failed = []
    print(f"{'corner':<7}{'interface':<11}{'figure':<17}{'block':>9}{'model':>9}{'diff':>8}  worst port")
    for key in sorted(set(block) | set(model)):
        interface, kind = key
        if key not in block or key not in model:
            failed.append(f"{interface} {kind} only in the {'block' if key in block else 'model'}")
            continue
        difference = model[key] - block[key]
        allowed = max(TOLERANCE_PS, TOLERANCE_SHARE * abs(block[key]))
        mark = "" if abs(difference) <= allowed else "  over"
        print(f"{corner:<7}{interface:<11}{kind:<17}{block[key]:9.1f}{model[key]:9.1f}{difference:8.1f}  {block_ports[key]}{mark}")
        if mark:
            failed.append(f"{interface} {kind} differs by {difference:.1f} ps")
    if failed:
        print(f"check_model: FAIL at {corner}: " + "; ".join(failed))
        sys.exit(1)
    print(f"check_model: {corner}: every interface within {TOLERANCE_PS:.0f} ps or {TOLERANCE_SHARE:.0%}")


if __name__ == "__main__":
    main()
