"""Spare group sites and contents from the cell map of a final layout."""
import sys

GATE_RADIUS = 16.0  # um, 4 um under the 20 um rule for the spread of a placed group
FLOP_RADIUS = 25.0  # um, against the 30 um rule
LATTICE_PITCH = 2.0  # um, candidate sites for the channels that the lattice misses
NEIGHBOURHOOD = 16.0  # um, for the group type

BASE = ["INVx3", "NAND2x2", "NOR2x2", "AOI22x1", "OAI22x1", "XOR2x2", "AO22x2", "BUFx4f"]
EXTRA = {
    "r": ["INVx3"] * 4 + ["NOR2x2"] * 4 + ["NAND2x2"] * 2 + ["AOI22x1"],
    "c": ["INVx3"] * 2 + ["NOR2x2"] * 4 + ["NAND2x2"],
    "b": [],
}
FLOP = "DFFHQNx2"
INPUTS_PER_TIE = 24

# Register groups sit among the APB registers, control groups among the queue counters
# and pointers of the sys_clk side
REGISTER_FLOPS = ("u_apb_regs.",)
CONTROL_FLOPS = ("u_grant_queue.stored_count", "u_grant_queue.total_count",
                 "u_grant_queue.read_address", "u_grant_queue.u_ram.write_address",
                 "u_report_queue.stored_count", "u_report_queue.queue_count",
                 "u_report_queue.read_address", "u_report_queue.u_ram.write_address",
                 "u_grant_tracker.")
REGISTER_MINIMUM = 12
CONTROL_MINIMUM = 12

PIN_COUNT = {"INV": 1, "BUF": 1, "NAND2": 2, "NOR2": 2, "XOR2": 2, "AOI22": 4, "OAI22": 4,
             "AO22": 4, "DFF": 2}


def pins(master):
    for prefix, count in PIN_COUNT.items():
        if master.startswith(prefix):
            return count
    raise ValueError(f"no pin count for {master}")


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def read_map(path):
    core = None
    macros, cells, flops = [], [], []
    for line in open(path):
        words = line.split()
        if words[0] == "core":
            core = tuple(float(value) for value in words[1:5])
            continue
        name, kind = words[0], words[1]
        x0, y0, x1, y1 = (float(value) for value in words[2:6])
        if kind == "macro":
            macros.append((x0, y0, x1, y1))
            continue
        centre = ((x0 + x1) / 2, (y0 + y1) / 2)
        cells.append(centre)
        if kind == "register":
            flops.append((name.replace("\\", ""), centre))
    if core is None or not cells:
        raise SystemExit("spare groups: the cell map has no core line or no cells")
    return core, macros, cells, flops


def on_macro(point, macros, halo=1.5):
    x, y = point
    return any(x0 - halo <= x <= x1 + halo and y0 - halo <= y <= y1 + halo
               for x0, y0, x1, y1 in macros)


def grid(cells, size):
    bins = {}
    for x, y in cells:
        key = (int(x // size), int(y // size))
        bins[key] = bins.get(key, 0) + 1
    return bins


def cover(cells, core, macros, radius, seeds):
    """Lattice points off the macros, then greedy sites for the cells that they miss."""
    bins = grid(cells, 1.0)
    points = [(i + 0.5, j + 0.5) for i, j in bins]

    sites = []
    for point in seeds:
        if not on_macro(point, macros) and any(distance(point, p) <= radius for p in points):
            sites.append(point)
    left = [p for p in points if all(distance(p, s) > radius for s in sites)]

    x0, y0, x1, y1 = core
    candidates = []
    x = x0 + 1.0
    while x < x1 - 1.0:
        y = y0 + 1.0
        while y < y1 - 1.0:
            if not on_macro((x, y), macros):
                candidates.append((x, y))
            y += LATTICE_PITCH
        x += LATTICE_PITCH
    # The point with the fewest candidate sites goes first, and the site that covers it
    # and most of the rest is taken. Plain greedy left pairs of sites 2 um apart in the
    # channels between macros.
    while left:
        reach = {p: [c for c in candidates if distance(c, p) <= radius] for p in left}
        hardest = min(left, key=lambda p: (len(reach[p]), p))
        if not reach[hardest]:
            raise SystemExit(f"spare groups: no site reaches the cells at {hardest}")
        best = max(reach[hardest], key=lambda c: (sum(distance(c, p) <= radius for p in left), -c[0], -c[1]))
        sites.append(best)
        left = [p for p in left if distance(p, best) > radius]

    # Sites that the later ones made redundant go
    for site in list(sites):
        others = [s for s in sites if s != site]
        if all(any(distance(p, s) <= radius for s in others) for p in points if distance(p, site) <= radius):
            sites = others
    return sites


def lattice(core, radius):
    x0, y0, x1, y1 = core
    points = []
    row = 0
    y = y0 + radius / 2
    while y <= y1 + radius:
        x = x0 + radius / 2 + (radius if row % 2 else 0.0)
        while x <= x1 + radius:
            points.append((min(x, x1 - 1.0), min(y, y1 - 1.0)))
            x += 2 * radius
        y += radius
        row += 1
    return points


def main():
    core, macros, cells, flops = read_map(sys.argv[1])
    sites = cover(cells, core, macros, GATE_RADIUS, lattice(core, GATE_RADIUS))

    # Flops go to the fewest gate sites that keep every cell within the flop radius
    bins = [(i + 0.5, j + 0.5) for i, j in grid(cells, 1.0)]
    left = bins
    flop_sites = set()
    while left:
        best = max(range(len(sites)), key=lambda k: (sum(distance(sites[k], p) <= FLOP_RADIUS for p in left), -k))
        if best in flop_sites:
            raise SystemExit("spare groups: the gate sites leave cells beyond the flop radius")
        flop_sites.add(best)
        left = [p for p in left if distance(p, sites[best]) > FLOP_RADIUS]

    rows = []
    for k, site in enumerate(sorted(sites, key=lambda s: (round(s[1], 3), round(s[0], 3)))):
        near = [name for name, centre in flops if distance(centre, site) <= NEIGHBOURHOOD]
        registers = sum(name.startswith(REGISTER_FLOPS) for name in near)
        control = sum(name.startswith(CONTROL_FLOPS) for name in near)
        kind = "b"
        if registers >= REGISTER_MINIMUM:
            kind = "r"
        elif control >= CONTROL_MINIMUM:
            kind = "c"
        masters = BASE + EXTRA[kind]
        original = sites.index(site)
        if kind != "b" or original in flop_sites:
            masters = masters + [FLOP]
        ties = -(-sum(pins(master) for master in masters) // INPUTS_PER_TIE)
        rows.append((f"{kind}{k:02d}", kind, site, masters, ties))

    print("# Generated by eco/spare_cells/groups.py from the cell map of the start layout")
    print("group\ttype\tx_um\ty_um\tties\tcells")
    for name, kind, (x, y), masters, ties in rows:
        print(f"{name}\t{kind}\t{x:.2f}\t{y:.2f}\t{ties}\t{' '.join(masters)}")


if __name__ == "__main__":
    main()
