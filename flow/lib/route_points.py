# the routed length of one net from its driver to the farthest given load, and the points that cut that wire into
# stretches of at most --span, nearest the driver first, all in DEF units; layers are ignored, so a via is a point
# that two segments share
import argparse
import heapq
import math
import re
import sys

POINT = re.compile(r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)')


def fail(message):
    print(f'route points: FAIL  {message}')
    sys.exit(1)


def net_segments(def_path, net):
    segments = []
    inside = False
    with open(def_path) as text:
        for line in text:
            if not inside:
                if line.lstrip().startswith(f'- {net} '):
                    inside = True
                else:
                    continue
            body = line.split('RECT')[0]
            points = []
            for x, y in POINT.findall(body):
                last = points[-1] if points else None
                points.append((int(x) if x != '*' else last[0], int(y) if y != '*' else last[1]))
            for start, end in zip(points, points[1:]):
                if start != end:
                    segments.append((start, end))
            if line.rstrip().endswith(';'):
                return segments
    fail(f'no routed net {net} in {def_path}')


def graph(segments):
    nodes = {point for segment in segments for point in segment}
    edges = {}

    def link(a, b):
        length = abs(a[0] - b[0]) + abs(a[1] - b[1])
        edges.setdefault(a, []).append((b, length))
        edges.setdefault(b, []).append((a, length))

    # a segment is cut at every node that lies on it, so that T-junctions connect
    for start, end in segments:
        along = [p for p in nodes if on_segment(p, start, end)]
        along.sort(key=lambda p: abs(p[0] - start[0]) + abs(p[1] - start[1]))
        for a, b in zip(along, along[1:]):
            link(a, b)
    return edges


def on_segment(point, start, end):
    (x, y), (x1, y1), (x2, y2) = point, start, end
    if x1 == x2:
        return x == x1 and min(y1, y2) <= y <= max(y1, y2)
    if y1 == y2:
        return y == y1 and min(x1, x2) <= x <= max(x1, x2)
    return point in (start, end)


def nearest(edges, x, y):
    return min(edges, key=lambda p: abs(p[0] - x) + abs(p[1] - y))


def shortest(edges, source):
    distance = {source: 0}
    previous = {}
    queue = [(0, source)]
    while queue:
        cost, node = heapq.heappop(queue)
        if cost > distance[node]:
            continue
        for neighbour, length in edges[node]:
            if cost + length < distance.get(neighbour, math.inf):
                distance[neighbour] = cost + length
                previous[neighbour] = node
                heapq.heappush(queue, (cost + length, neighbour))
    return distance, previous


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--net', required=True)
    parser.add_argument('--driver', nargs=2, type=int, required=True)
    parser.add_argument('--load', nargs=2, type=int, action='append', required=True)
    parser.add_argument('--span', type=int, required=True)
    args = parser.parse_args()

    edges = graph(net_segments(args.def_path, args.net))
    if not edges:
        fail(f'net {args.net} has no wire')
    source = nearest(edges, *args.driver)
    distance, previous = shortest(edges, source)
    ends = [nearest(edges, x, y) for x, y in args.load]
    if any(end not in distance for end in ends):
        fail(f'the wire of {args.net} does not join its driver to every load')
    end = max(ends, key=lambda node: distance[node])
    path = [end]
    while path[-1] != source:
        path.append(previous[path[-1]])
    path.reverse()

    length = distance[end]
    stretches = max(1, math.ceil(length / args.span))
    print(f'length {length}')
    walked = 0
    targets = [length * index / stretches for index in range(1, stretches)]
    for a, b in zip(path, path[1:]):
        step = abs(a[0] - b[0]) + abs(a[1] - b[1])
        while targets and targets[0] <= walked + step:
            share = (targets.pop(0) - walked) / step
            print(f'point {round(a[0] + (b[0] - a[0]) * share)} {round(a[1] + (b[1] - a[1]) * share)}')
        walked += step


if __name__ == '__main__':
    main()
