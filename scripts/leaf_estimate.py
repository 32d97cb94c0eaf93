"""Leaf and branch wire of clk_core's free-running leaves, as placed and with the flops drawn into clusters.

usage: leaf_estimate.py DUMP [SIZE PULL MOVE]

DUMP is a listing of scripts/clock_dump.tcl. The flops of the free-running leaves are cut into clusters of about
SIZE by bisection on count, each drawn towards its centre by PULL of its distance and at most MOVE um (spares stay),
then split where a leaf would carry more than 32 registers or 120 fF, as the tree does. Wire is the rectilinear
spanning tree over a net's pins and its driver at their centre.
"""
import collections
import math
import sys

PIN_LOAD = 1.8
WIRE_LOAD = 0.2


def spanning_length(points):
    count = len(points)
    if count < 2:
        return 0.0
    best = [math.inf] * count
    done = [False] * count
    best[0] = 0.0
    total = 0.0
    for _ in range(count):
        pick = min((i for i in range(count) if not done[i]), key=lambda i: best[i])
        done[pick] = True
        total += best[pick]
        x, y = points[pick]
        for i in range(count):
            if not done[i]:
                gap = abs(points[i][0] - x) + abs(points[i][1] - y)
                if gap < best[i]:
                    best[i] = gap
    return total


def centre(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def net_length(points):
    plain = [(p[0], p[1]) for p in points]
    return spanning_length(plain + [centre(plain)])


def split(points, size, load):
    count = len(points)
    if count == 1 or (count <= size and net_length(points) * WIRE_LOAD + PIN_LOAD * count <= load):
        return [points]
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    parts = max(2, -(-count // size))
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    ordered = sorted(points, key=lambda p: p[axis])
    cut = max(1, min(count - 1, round(count * (parts // 2) / parts)))
    return split(ordered[:cut], size, load) + split(ordered[cut:], size, load)


def read_dump(name):
    cells = {}
    sinks = collections.defaultdict(list)
    for line in open(name):
        fields = line.split()
        if fields[0] == 'cell':
            cells[fields[1]] = (fields[2], fields[6])
        elif fields[0] == 'sink' and fields[2] == 'flop':
            sinks[fields[6]].append((float(fields[4]), float(fields[5]), fields[1]))
    return cells, sinks


def behind_gate(cells, name):
    while name in cells:
        master, driver = cells[name]
        if 'dlclkp' in master:
            return True
        name = driver
    return False


def tree_figures(leaves):
    branches = split([(x, y, '') for x, y, _ in leaves], 8, 250)
    branch_wire = sum(net_length(group) for group in branches)
    loads = sorted(load for _, _, load in leaves)
    return len(branches), branch_wire, loads[len(loads) // 2], loads[int(len(loads) * 0.9)]


def main():
    cells, sinks = read_dump(sys.argv[1])
    free = {leaf: flops for leaf, flops in sinks.items() if not behind_gate(cells, leaf)}
    flops = [flop for group in free.values() for flop in group]

    leaves = []
    wire = 0.0
    for group in free.values():
        length = net_length(group)
        wire += length
        leaves.append(centre(group) + (length * WIRE_LOAD + PIN_LOAD * len(group),))
    branches, branch_wire, median, high = tree_figures(leaves)
    print(f"as placed: {len(free)} leaves over {len(flops)} flops, {len(flops) / len(free):.1f} each, "
          f"leaf wire {wire / 1000:.1f} mm, {branches} branches over them on {branch_wire / 1000:.1f} mm, "
          f"leaf load {median:.0f} fF at the median, {high:.0f} fF at the 90th percentile")
    if len(sys.argv) < 5:
        return

    size, pull, move = int(sys.argv[2]), float(sys.argv[3]), float(sys.argv[4])
    leaves = []
    wire = 0.0
    moves = []
    for cluster in split(flops, size, math.inf):
        centre_x, centre_y = centre(cluster)
        drawn = []
        for x, y, name in cluster:
            if name.startswith('spare'):
                drawn.append((x, y, name))
                continue
            dx, dy = (centre_x - x) * pull, (centre_y - y) * pull
            distance = abs(dx) + abs(dy)
            if distance > move:
                dx, dy = dx * move / distance, dy * move / distance
                distance = move
            moves.append(distance)
            drawn.append((x + dx, y + dy, name))
        for group in split(drawn, 32, 120):
            length = net_length(group)
            wire += length
            leaves.append(centre(group) + (length * WIRE_LOAD + PIN_LOAD * len(group),))
    branches, branch_wire, median, high = tree_figures(leaves)
    moves.sort()
    print(f"clusters of {size}, pull {pull}, at most {move:.0f} um: {len(leaves)} leaves, {len(flops) / len(leaves):.1f} "
          f"flops each, leaf wire {wire / 1000:.1f} mm, {branches} branches over them on {branch_wire / 1000:.1f} mm, "
          f"leaf load {median:.0f} fF at the median, {high:.0f} fF at the 90th percentile, "
          f"moves {moves[len(moves) // 2]:.0f} um at the median")


if __name__ == '__main__':
    main()
