import argparse
import math
import sys

import numpy as np


def read_geometry(path):
    rows, cells, blockages, logic, pool = [], [], [], [], []
    with open(path) as lines:
        for line in lines:
            kind, *fields = line.split()
            if kind == "row":
                x0, y0, x1, y1 = map(int, fields[:4])
                rows.append((x0, y0, x1, y1, fields[4], int(fields[5])))
            elif kind == "cell":
                cells.append(tuple(map(int, fields[:4])))
            elif kind == "blockage":
                blockages.append(tuple(map(int, fields[:4])))
            elif kind == "logic":
                logic.append((float(fields[0]), float(fields[1])))
            elif kind == "pool":
                pool.append((int(fields[0]), fields[1], fields[2], int(fields[3])))
            else:
                sys.exit(f"pool: unknown line '{line.strip()}' in {path}")
    return rows, cells, blockages, np.array(logic), pool


def distances(points, nodes):
    return np.sqrt(((points[:, None, :] - nodes[None, :, :]) ** 2).sum(2))


# NODES
# Farthest-point seeds, then each node moves to the centre of the smallest circle around the logic cells
# nearest to it, which lowers the largest distance from a logic cell to its node.
def cover_nodes(points, count, passes):
    first = np.argmin(((points - points.mean(0)) ** 2).sum(1))
    nodes = [points[first]]
    nearest = np.sqrt(((points - points[first]) ** 2).sum(1))
    for _ in range(count - 1):
        far = nearest.argmax()
        nodes.append(points[far])
        nearest = np.minimum(nearest, np.sqrt(((points - points[far]) ** 2).sum(1)))
    nodes = np.array(nodes, dtype=float)
    for _ in range(passes):
        owner = distances(points, nodes).argmin(1)
        for index in range(len(nodes)):
            members = points[owner == index]
            if len(members) == 0:
                continue
            centre = nodes[index].copy()
            for step in range(100):
                far = members[np.sqrt(((members - centre) ** 2).sum(1)).argmax()]
                centre += (far - centre) / (step + 2)
            nodes[index] = centre
    return nodes


# Each extra node splits the cluster that serves the most logic cells in two, by a short two-means run.
def split_densest(points, nodes, extra):
    for _ in range(extra):
        owner = distances(points, nodes).argmin(1)
        largest = np.bincount(owner, minlength=len(nodes)).argmax()
        members = points[owner == largest]
        pair = np.array([nodes[largest], members[np.sqrt(((members - nodes[largest]) ** 2).sum(1)).argmax()]])
        for _ in range(20):
            side = distances(members, pair).argmin(1)
            pair = np.array([members[side == half].mean(0) for half in (0, 1)])
        nodes = np.vstack([np.delete(nodes, largest, 0), pair])
    return nodes


# FREE SITES
# Gaps between placed cells in each row, cut by soft blockages, in site units from the row's start.
def free_gaps(rows, cells, blockages):
    gaps = []
    for x0, y0, x1, y1, orient, site in rows:
        taken = [(cx0, cx1) for cx0, cy0, cx1, cy1 in cells if cy0 < y1 and cy1 > y0 and cx1 > x0 and cx0 < x1]
        taken += [(bx0, bx1) for bx0, by0, bx1, by1 in blockages if by0 < y1 and by1 > y0 and bx1 > x0 and bx0 < x1]
        start = x0
        for cx0, cx1 in sorted(taken):
            if cx0 > start:
                gaps.append([start, cx0, y0, y1, orient, site, x0])
            start = max(start, cx1)
        if start < x1:
            gaps.append([start, x1, y0, y1, orient, site, x0])
    # A gap edge that is not on a site is pulled in to the next one.
    for gap in gaps:
        start, end, _, _, _, site, origin = gap
        gap[0] = origin + math.ceil((start - origin) / site) * site
        gap[1] = origin + math.floor((end - origin) / site) * site
    return [gap for gap in gaps if gap[1] > gap[0]]


# Puts a cell of the given width into the gap whose nearest legal spot is closest to the node, and takes that
# stretch out of the gap.
def place_cell(gaps, node, width):
    best = None
    for index, (start, end, y0, y1, orient, site, origin) in enumerate(gaps):
        if end - start < width:
            continue
        x = min(max(node[0] - width / 2, start), end - width)
        x = origin + round((x - origin) / site) * site
        x = min(max(x, start), end - width)
        distance = math.hypot(x + width / 2 - node[0], (y0 + y1) / 2 - node[1])
        if best is None or distance < best[0]:
            best = (distance, index, x)
    if best is None:
        sys.exit(f"pool: no free gap of {width} units left")
    _, index, x = best
    start, end, y0, y1, orient, site, origin = gaps.pop(index)
    if x > start:
        gaps.append([start, x, y0, y1, orient, site, origin])
    if x + width < end:
        gaps.append([x + width, end, y0, y1, orient, site, origin])
    return x, y0, orient


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("geometry")
    parser.add_argument("placement")
    parser.add_argument("--clusters", type=int, required=True)
    parser.add_argument("--dense", type=int, default=0, help="clusters that split the densest ones")
    parser.add_argument("--passes", type=int, default=60)
    arguments = parser.parse_args()

    rows, cells, blockages, logic, pool = read_geometry(arguments.geometry)
    nodes = cover_nodes(logic, arguments.clusters - arguments.dense, arguments.passes)
    nodes = split_densest(logic, nodes, arguments.dense)
    # Nodes are numbered from south-west to north-east, so that cluster names follow the layout.
    nodes = nodes[np.lexsort((nodes[:, 0], np.round(nodes[:, 1] / 50000)))]
    reach = distances(logic, nodes).min(1)
    print(f"pool: {len(nodes)} nodes, logic cell to node mean {reach.mean() / 1000:.1f} um, "
          f"worst {reach.max() / 1000:.1f} um")

    gaps = free_gaps(rows, cells, blockages)
    with open(arguments.placement, "w") as out:
        for index, node in enumerate(nodes):
            out.write(f"node {index} {int(node[0])} {int(node[1])}\n")
        for cluster, name, master, width in pool:
            x, y, orient = place_cell(gaps, nodes[cluster], width)
            out.write(f"place {name} {master} {x} {y} {orient}\n")


if __name__ == "__main__":
    main()
