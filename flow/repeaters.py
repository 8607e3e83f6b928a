# Repeater places along routed wires, for the post-route slew repair (flow/routing.tcl).
#
# Run as `openroad -python flow/repeaters.py` on a written copy of the routed database. For each
# net named in REPEATER_NETS it rebuilds the routed wire as a graph of points, finds the path
# length from the driver to every load, and puts repeaters on the wire itself every
# REPEATER_SPACING um of path towards the farthest load. A Steiner estimate cannot do this: the
# nets that broke the slew limit after routing ran up to 1.6 mm around macros that their
# straight-line estimate crossed. Each repeater drives the loads and repeaters downstream of it.
#
# REPEATER_OUT gets one line a repeater, farthest first:
#   net <tab> index <tab> x_um <tab> y_um <tab> path_um <tab> loads
# where loads are instance/terminal names of the database, or @index for another repeater.
# A net that cannot be read (no wire, no driver, a load off the wire) stops the script.
import heapq
import os
import sys

import odb


def fail(text):
    print(f"repeaters: ERROR {text}", file=sys.stderr)
    sys.exit(1)


def wire_segments(wire):
    """Rectilinear segments (x1, y1, x2, y2) of a routed wire, and every point of it: a via
    stack on a pin may stand alone at a point of another segment. Vias join points in place."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    segments = []
    points = set()
    last = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                  odb.dbWireDecoder.VWIRE):
            last = None
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x, y = decoder.getPoint()[:2]
            points.add((x, y))
            if last is not None and (x, y) != last:
                if x != last[0] and y != last[1]:
                    fail(f"diagonal wire {last} to {(x, y)} in {wire.getNet().getName()}")
                segments.append((last[0], last[1], x, y))
            last = (x, y)
    return segments, points


def build_graph(segments, extra_points):
    """Points and edges of the wire, each segment split at every point that lies on it."""
    points = set(extra_points)
    for x1, y1, x2, y2 in segments:
        points.add((x1, y1))
        points.add((x2, y2))
    edges = {point: {} for point in points}
    by_x = {}
    by_y = {}
    for point in points:
        by_x.setdefault(point[0], []).append(point)
        by_y.setdefault(point[1], []).append(point)
    for x1, y1, x2, y2 in segments:
        if x1 == x2:
            low, high = sorted((y1, y2))
            on = sorted(p for p in by_x[x1] if low <= p[1] <= high)
        else:
            low, high = sorted((x1, x2))
            on = sorted(p for p in by_y[y1] if low <= p[0] <= high)
        for a, b in zip(on, on[1:]):
            length = abs(a[0] - b[0]) + abs(a[1] - b[1])
            edges[a][b] = length
            edges[b][a] = length
    return edges


def nearest_point(edges, box):
    """The wire point nearest to a pin's shapes (Manhattan distance to the box)."""
    best = None
    best_gap = None
    for x, y in edges:
        gap = max(box[0] - x, 0, x - box[2]) + max(box[1] - y, 0, y - box[3])
        if best_gap is None or gap < best_gap:
            best, best_gap = (x, y), gap
    return best, best_gap


def pin_box(iterm):
    box = iterm.getBBox()
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def placeable_test(block):
    """Whether a point lies on a row and off every macro with its halo and every blockage."""
    rows = []
    for row in block.getRows():
        box = row.getBBox()
        rows.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    keep_out = []
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        halo = inst.getHalo()
        grow = [0, 0, 0, 0]
        if halo is not None:
            grow = [halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()]
        keep_out.append((box.xMin() - grow[0], box.yMin() - grow[1], box.xMax() + grow[2], box.yMax() + grow[3]))
    for blockage in block.getBlockages():
        if blockage.isSoft():
            continue
        box = blockage.getBBox()
        keep_out.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    def inside(point, box):
        return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]

    def test(point):
        return any(inside(point, box) for box in rows) and not any(inside(point, box) for box in keep_out)
    return test


def plan_net(net, spacing_dbu, dbu, placeable):
    wire = net.getWire()
    if wire is None:
        fail(f"net {net.getName()} has no routed wire")
    drivers = [it for it in net.getITerms() if it.isOutputSignal()]
    loads = [it for it in net.getITerms() if it.isInputSignal()]
    if len(drivers) != 1 or not loads:
        fail(f"net {net.getName()} has {len(drivers)} drivers and {len(loads)} loads")
    segments, points = wire_segments(wire)
    edges = build_graph(segments, points)
    if not edges:
        fail(f"net {net.getName()} has an empty wire")
    # A pin's own metal joins the wire pieces that reach it: the router may enter a wide
    # driver pin at two places, with no wire between them.
    for iterm in drivers + loads:
        x1, y1, x2, y2 = pin_box(iterm)
        inside = [p for p in edges if x1 <= p[0] <= x2 and y1 <= p[1] <= y2]
        for a, b in zip(inside, inside[1:]):
            edges[a][b] = 0
            edges[b][a] = 0
    root, gap = nearest_point(edges, pin_box(drivers[0]))
    # Shortest paths from the driver over the wire; the routed wire is a tree, so these are
    # its branches.
    distance = {root: 0}
    parent = {root: None}
    queue = [(0, root)]
    while queue:
        d, point = heapq.heappop(queue)
        if d > distance[point]:
            continue
        for other, length in edges[point].items():
            if d + length < distance.get(other, float("inf")):
                distance[other] = d + length
                parent[other] = point
                heapq.heappush(queue, (d + length, other))
    load_points = {}
    for iterm in loads:
        point, gap = nearest_point(edges, pin_box(iterm))
        if gap > 5 * dbu or point not in distance:
            fail(f"load {iterm.getInst().getName()}/{iterm.getMTerm().getName()} of {net.getName()} "
                 f"is {gap / dbu:.2f} um off the wire or not joined to the driver")
        load_points[iterm] = point
    far = max(load_points.values(), key=lambda point: distance[point])
    length = distance[far]
    count = int(length // spacing_dbu)
    if count < 1:
        return length, []
    # The path from the driver to the farthest load, and the repeater places on it
    path = []
    point = far
    while point is not None:
        path.append(point)
        point = parent[point]
    path.reverse()

    def point_at(target):
        for a, b in zip(path, path[1:]):
            if distance[a] <= target <= distance[b] and a != b:
                step = target - distance[a]
                dx = (b[0] > a[0]) - (b[0] < a[0])
                dy = (b[1] > a[1]) - (b[1] < a[1])
                return (a[0] + dx * step, a[1] + dy * step), b
        return None, None

    # Each place slides along the path to the nearest point where a cell can stand: the edge
    # corridors have no rows, and a repeater planned there was legalized up to 205 um away.
    places = []
    low = 0
    for index in range(1, count + 1):
        target = length * index / (count + 1)
        found = None
        for shift in range(0, int(length), int(5 * dbu)):
            for candidate in (target - shift, target + shift):
                if candidate <= low or candidate >= length - 10 * dbu:
                    continue
                point, after = point_at(candidate)
                if point is not None and placeable(point):
                    found = (point, after, candidate)
                    break
            if found:
                break
        if found is None:
            print(f"repeaters: no place for repeater {index} of {net.getName()}")
            continue
        places.append(found)
        low = found[2] + 50 * dbu

    # Loads downstream of a path point: their own path passes through it
    def passes(point, through):
        while point is not None:
            if point == through:
                return True
            point = parent[point]
        return False

    repeaters = []
    for index, (place, after, target) in enumerate(places):
        downstream = [iterm for iterm, point in load_points.items() if passes(point, after)]
        repeaters.append((index, place, target, downstream))
    # Each repeater drives the loads behind it up to the next repeater, and that repeater.
    lines = []
    for index, place, target, downstream in reversed(repeaters):
        later = set()
        for other_index, _, _, other_downstream in repeaters:
            if other_index > index:
                later.update(other_downstream)
        own = [it for it in downstream if it not in later]
        names = [f"{it.getInst().getName()}/{it.getMTerm().getName()}" for it in own]
        if index + 1 < len(repeaters):
            names.append(f"@{index + 1}")
        lines.append((index, place[0] / dbu, place[1] / dbu, target / dbu, names))
    return length, lines


def main():
    db = odb.dbDatabase.create()
    odb.read_db(db, os.environ["REPEATER_ODB"])
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    spacing = float(os.environ["REPEATER_SPACING"]) * dbu
    placeable = placeable_test(block)
    with open(os.environ["REPEATER_NETS"]) as listing:
        names = [line.strip() for line in listing if line.strip()]
    with open(os.environ["REPEATER_OUT"], "w") as out:
        for name in names:
            net = block.findNet(name)
            if net is None:
                fail(f"net {name} not found")
            length, lines = plan_net(net, spacing, dbu, placeable)
            print(f"repeaters: {name} path {length / dbu:.0f} um, {len(lines)} repeaters")
            for index, x, y, target, loads in lines:
                if not loads:
                    fail(f"repeater {index} of {name} would drive nothing")
                out.write(f"{name}\t{index}\t{x:.3f}\t{y:.3f}\t{target:.1f}\t{' '.join(loads)}\n")


main()
