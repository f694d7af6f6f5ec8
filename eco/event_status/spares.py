#!/usr/bin/env python3
"""Pick the spare of a kind for one gate of a metal-only change."""
import sys
from collections import defaultdict

# The specification's placement rule (section Spare cells, Placement)
LIMITS_UM = {"flop": 30.0}
GATE_LIMIT_UM = 20.0
BIN_UM = 10.0


def main():
    map_file, kind, target_x, target_y, taken_file = sys.argv[1:6]
    target = (float(target_x), float(target_y))
    limit = LIMITS_UM.get(kind, GATE_LIMIT_UM)
    with open(taken_file) as handle:
        taken = set(handle.read().split())

    cells = []
    spares = []
    with open(map_file) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            name, x, y, spare_kind = line.split()
            point = (float(x), float(y))
            cells.append(point)
            if spare_kind == kind and name not in taken:
                spares.append((name, point))
    if not spares:
        sys.exit(f"spares: no free {kind} spare")

    bins = defaultdict(list)
    for name, (x, y) in spares:
        bins[(int(x // BIN_UM), int(y // BIN_UM))].append((name, x, y))

    def covered(x, y, without):
        reach = int(limit // BIN_UM) + 1
        column, row = int(x // BIN_UM), int(y // BIN_UM)
        for i in range(column - reach, column + reach + 1):
            for j in range(row - reach, row + reach + 1):
                for name, sx, sy in bins.get((i, j), ()):
                    if name != without and abs(x - sx) + abs(y - sy) <= limit:
                        return True
        return False

    # The nearest spare whose loss leaves every cell that it covers within reach of another
    # free spare of its kind. Failing that, the nearest one, and the cells it leaves out.
    ranked = sorted(spares, key=lambda spare: (abs(spare[1][0] - target[0]) + abs(spare[1][1] - target[1]), spare[0]))
    for name, (x, y) in ranked:
        lost = [cell for cell in cells
                if abs(cell[0] - x) + abs(cell[1] - y) <= limit and not covered(cell[0], cell[1], name)]
        if not lost:
            gap = abs(x - target[0]) + abs(y - target[1])
            print(f"{name} {gap:.2f} 0")
            return
    name, (x, y) = ranked[0]
    lost = [cell for cell in cells if abs(cell[0] - x) + abs(cell[1] - y) <= limit and not covered(cell[0], cell[1], name)]
    print(f"{name} {abs(x - target[0]) + abs(y - target[1]):.2f} {len(lost)}")


if __name__ == "__main__":
    main()
