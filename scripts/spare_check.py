#!/usr/bin/env python3
import math
import re
import sys
from collections import defaultdict

GATE_LIMIT_UM = 20.0
FLOP_LIMIT_UM = 30.0
KINDS = [
    ("inv", re.compile(r"^INVx")),
    ("nand2", re.compile(r"^NAND2x")),
    ("nor2", re.compile(r"^NOR2x")),
    ("aoi", re.compile(r"^AOI2")),
    ("oai", re.compile(r"^OAI2")),
    ("xor", re.compile(r"^(XOR2|XNOR2)x")),
    ("mux", re.compile(r"^AO22x")),
    ("buf", re.compile(r"^BUFx")),
    ("flop", re.compile(r"^DFF")),
]
LIMITS = {kind: FLOP_LIMIT_UM if kind == "flop" else GATE_LIMIT_UM for kind, _ in KINDS}
SPARE = re.compile(r"^spare_([rcb])(\d+)_")
TIE = re.compile(r"^spare_[rcb]\d+_tie\d+$")
TIE_MASTER = re.compile(r"^TIE(HI|LO)x1_ASAP7_75t_R$")
RVT = "_ASAP7_75t_R"


def read_cells(path, errors):
    cells = []
    closed = False
    scale = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if number == 1 and line.startswith("dbu "):
                scale = float(line.split()[1])
            elif line.startswith("end ") and not closed:
                closed = int(line.split()[1]) == len(cells)
                if not closed:
                    errors.append(f"{path} ends with {line.strip()} after {len(cells)} cells")
                    return []
            elif len(fields) == 6 and scale and not closed:
                name, master, x, y, status, state = fields
                cells.append((name, master, float(x) / scale, float(y) / scale, status, state))
            else:
                errors.append(f"{path} line {number} not read: {line.strip()[:80]}")
                return []
    if not closed:
        errors.append(f"{path} has no closing line")
        return []
    return cells


def nearest_distances(points, spares, size):
    bins = defaultdict(list)
    for x, y in spares:
        bins[(int(x // size), int(y // size))].append((x, y))
    groups = defaultdict(list)
    for index, (x, y) in enumerate(points):
        groups[(int(x // size), int(y // size))].append(index)

    # A spare k + 1 rings out lies at least k bin widths away in x or y, so the search
    # around a bin stops at ring k once each of its cells has a spare within k widths.
    keys = list(bins) + list(groups)
    reach = max(max(key[0] for key in keys) - min(key[0] for key in keys),
                max(key[1] for key in keys) - min(key[1] for key in keys))
    distances = [0.0] * len(points)
    for (column, row), members in groups.items():
        candidates = []
        ring = 0
        while True:
            for i in range(column - ring, column + ring + 1):
                for j in range(row - ring, row + ring + 1):
                    if max(abs(i - column), abs(j - row)) == ring:
                        candidates.extend(bins.get((i, j), ()))
            if candidates:
                found = [min(abs(x - sx) + abs(y - sy) for sx, sy in candidates)
                         for x, y in (points[index] for index in members)]
                if max(found) <= ring * size or ring >= reach:
                    break
            ring += 1
        for index, distance in zip(members, found):
            distances[index] = distance
    return distances


def main():
    errors = []
    try:
        cells = read_cells(sys.argv[1], errors)
    except (OSError, ValueError) as problem:
        errors.append(f"cell list not read: {problem}")
        cells = []
    if not cells and not errors:
        errors.append("no placed standard cell")

    # SPARES AND TIES
    # Only the spares left unused are measured from
    spares = defaultdict(list)
    used = defaultdict(list)
    spare_types = defaultdict(int)
    groups = defaultdict(set)
    ties = 0
    unplaced = 0
    for name, master, x, y, status, state in cells:
        if status in ("NONE", "UNPLACED"):
            unplaced += 1
        if not name.startswith("spare_"):
            continue
        if TIE.match(name) and TIE_MASTER.match(master):
            ties += 1
            continue
        kind = next((kind for kind, pattern in KINDS if pattern.match(master)), None)
        group = SPARE.match(name)
        if kind is None or not master.endswith(RVT):
            errors.append(f"spare {name} has master {master}, of no spare kind")
        elif group is None:
            errors.append(f"spare {name} names no group")
        elif state not in ("used", "free"):
            errors.append(f"spare {name} is neither used nor free: {state}")
        else:
            (used if state == "used" else spares)[kind].append((name, x, y))
            spare_types[group.group(1)] += 1
            groups[group.group(1)].add(group.group(2))
    # A cell without a location would be measured from the origin
    if unplaced:
        errors.append(f"{unplaced} standard cells unplaced")

    print(f"cells {len(cells)} placed standard cells")
    print("spares " + ", ".join(f"{kind} {len(spares[kind])}" for kind, _ in KINDS))
    in_use = sum(len(names) for names in used.values())
    print("used " + ", ".join(f"{kind} {len(used[kind])}" for kind, _ in KINDS)
          + f", {in_use} in all, measured from the other {sum(len(free) for free in spares.values())}")
    print("groups " + ", ".join(f"{letter} {spare_types[letter]} spares in {len(groups[letter])} groups"
                                for letter in "rcb"))
    print(f"ties {ties}")

    # DISTANCES
    points = [(x, y) for _, _, x, y, _, _ in cells]
    over_total = 0
    misses = []
    print(f"kind   {'spares':>6} {'limit_um':>8} {'worst_um':>8} {'p95_um':>7} {'over':>6}  worst cell")
    for kind, _ in KINDS:
        limit = LIMITS[kind]
        if not spares[kind]:
            if cells:
                errors.append(f"no unused spare of kind {kind}" if used[kind] else f"no spare of kind {kind}")
            print(f"{kind:<6} {0:>6} {limit:>8.1f} {'-':>8} {'-':>7} {len(cells):>6}  no spare")
            continue
        distances = nearest_distances(points, [(x, y) for _, x, y in spares[kind]], limit)
        ranked = sorted(distances)
        p95 = ranked[math.ceil(0.95 * len(ranked)) - 1]
        worst = max(range(len(cells)), key=distances.__getitem__)
        over = sum(1 for distance in distances if distance > limit)
        over_total += over
        name, master, x, y, _, _ = cells[worst]
        print(f"{kind:<6} {len(spares[kind]):>6} {limit:>8.1f} {distances[worst]:>8.2f} {p95:>7.2f} {over:>6}"
              f"  {name} ({master} at {x:.2f} {y:.2f})")
        if over:
            misses.append((kind, limit, distances, worst))
    if over_total:
        errors.append(f"{over_total} cell and kind pairs over the limit")

    # MISSES
    # Each cell over a limit goes to the log, and a line per kind gives the worst cell, the
    # area of the misses and the used spare of that kind nearest the worst cell
    for kind, limit, distances, worst in misses:
        over = [index for index, distance in enumerate(distances) if distance > limit]
        for index in over:
            name, master, x, y, _, _ = cells[index]
            print(f"over {kind} {name} {master} {x:.2f} {y:.2f} {distances[index]:.2f} um,"
                  f" {distances[index] - limit:.2f} um over")
        name, master, x, y, _, _ = cells[worst]
        xs = [cells[index][2] for index in over]
        ys = [cells[index][3] for index in over]
        line = (f"miss {kind}: {len(over)} cells over {limit:.0f} um in x {min(xs):.2f} to {max(xs):.2f},"
                f" y {min(ys):.2f} to {max(ys):.2f} um, worst {name} at {distances[worst]:.2f} um"
                f" ({distances[worst] - limit:.2f} um over)")
        if used[kind]:
            spare, distance = min(((spare, abs(x - sx) + abs(y - sy)) for spare, sx, sy in used[kind]),
                                  key=lambda pair: pair[1])
            line += f", used {spare} {distance:.2f} um from it"
        print(line)

    for error in errors:
        print(f"error {error}")
    print("spare-check: FAIL" if errors else "spare-check: PASS")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
