"""Midpoints of routed nets, for hand repeaters on long detours.

For each load pin named, follows the routed wire of its net from the
driver to that load and prints the point halfway along it, as a line of
ECO_BUFFER_LOADS (pin, x and y in um). A midpoint inside a hardened block
is flagged, since no cell can go there.

    openroad -python -exit scripts/route_midpoints.py DB.odb PIN...

Run on r31f's database for r32's ECO round (flow/noc_fabric/eco_r32g_slow.tcl).
"""
import heapq
import sys

import odb


def fail(message):
    print(f"route_midpoints: {message}", file=sys.stderr)
    sys.exit(1)


def segments(net):
    wire = net.getWire()
    if wire is None:
        fail(f"net {net.getName()} has no routed wire")
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    found, previous = [], None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            previous = None
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = tuple(decoder.getPoint()[:2])
            if previous is not None and point != previous:
                found.append((previous, point))
            previous = point
    return found


def route_path(segs, source, target):
    """Shortest path along the wire (vias joined by position)."""
    nodes = {p for seg in segs for p in seg}
    graph = {}
    for a, b in segs:
        on = [n for n in nodes
              if (n[0] == a[0] == b[0] and min(a[1], b[1]) <= n[1] <= max(a[1], b[1]))
              or (n[1] == a[1] == b[1] and min(a[0], b[0]) <= n[0] <= max(a[0], b[0]))]
        on.sort(key=lambda n: abs(n[0] - a[0]) + abs(n[1] - a[1]))
        for s, t in zip(on, on[1:]):
            w = abs(s[0] - t[0]) + abs(s[1] - t[1])
            graph.setdefault(s, []).append((t, w))
            graph.setdefault(t, []).append((s, w))

    def nearest(xy):
        return min(nodes, key=lambda n: abs(n[0] - xy[0]) + abs(n[1] - xy[1]))

    src, dst = nearest(source), nearest(target)
    dist, parent, heap = {src: 0}, {}, [(0, src)]
    while heap:
        cost, node = heapq.heappop(heap)
        if cost > dist[node]:
            continue
        for nxt, w in graph.get(node, []):
            if cost + w < dist.get(nxt, float("inf")):
                dist[nxt], parent[nxt] = cost + w, node
                heapq.heappush(heap, (cost + w, nxt))
    if dst not in dist:
        return None, 0
    path = [dst]
    while path[-1] != src:
        path.append(parent[path[-1]])
    return path[::-1], dist[dst]


def main():
    if len(sys.argv) < 3:
        fail("usage: route_midpoints.py DB.odb PIN...")
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    if db.getChip() is None:
        fail(f"no design in {sys.argv[1]}")
    block = db.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()
    blocks = [i.getBBox() for i in block.getInsts() if i.getMaster().isBlock()]
    for name in sys.argv[2:]:
        inst_name, _, pin = name.rpartition("/")
        inst = block.findInst(inst_name)
        iterm = inst.findITerm(pin) if inst else None
        if iterm is None or iterm.getNet() is None:
            fail(f"no connected pin {name}")
        net = iterm.getNet()
        drivers = [t for t in net.getITerms() if t.isOutputSignal()]
        if len(drivers) != 1:
            fail(f"net {net.getName()} has {len(drivers)} cell drivers")
        path, length = route_path(segments(net), drivers[0].getAvgXY()[1:], iterm.getAvgXY()[1:])
        if path is None:
            fail(f"the wire of {net.getName()} does not join its driver to {name}")
        half, walked = length / 2, 0
        for a, b in zip(path, path[1:]):
            step = abs(a[0] - b[0]) + abs(a[1] - b[1])
            if walked + step >= half:
                f = (half - walked) / step if step else 0
                x, y = a[0] + f * (b[0] - a[0]), a[1] + f * (b[1] - a[1])
                break
            walked += step
        inside = any(bb.xMin() <= x <= bb.xMax() and bb.yMin() <= y <= bb.yMax() for bb in blocks)
        print(f"{name} {x / unit:.2f} {y / unit:.2f}  # net {net.getName()}, "
              f"{length / unit:.1f} um from its driver{', inside a block' if inside else ''}")


main()
