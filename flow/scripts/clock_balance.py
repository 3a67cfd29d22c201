#!/usr/bin/env python3
"""Clock tree balance on routed arrivals (called by eco.tcl, ECO_CLOCK_BALANCE).

Reads the tree's buffers and gates (nodes.tsv) and every register's and SRAM's clock pin (sinks.tsv)
with their arrivals at the slow and fast corners on the routed, extracted nets, and chooses edits
one at a time, each the one that brings the sinks nearest to a band of BAND_PS either side of the
median arrival (the mean distance outside it at the slow corner, plus half that at the fast one, plus
a twentieth of the port registers' largest distances from their mean and a fiftieth of the skew),
while:
  - no corner's latest arrival grows, nor its skew;
  - the port registers' largest distance from their mean stays within where it started at each corner;
  - no register's setup slack falls under min(its own, SETUP_PS) and no hold slack under
    min(its own, -HOLD_PS), judged per register, as if every path of the register moved alone
    (a path whose both ends move together loses nothing, so this errs on the safe side); the
    round's hold repair takes the hold that the edits spend.
The edits:
  rm    a balancing buffer (clock_delay_*, a name from flow/scripts/clock_tree.tcl), whose loads move
        to its input net; its subtree gains the buffer's own delay at each corner.
  ins   a delay buffer ahead of a tree node; its subtree loses the median delay of the tree's
        balancing buffers at each corner.
  lift  a node moves to the input net of its parent or grandparent, where that net's driver is a
        buffer no farther from the node than from the ancestor that it drives now; the node's input
        then arrives as the ancestor's does.
The effects are estimates from the routed arrivals; the routed result is judged again by the next
round or by sign-off. Writes actions.tsv: kind, node, ancestor (lift only).

usage: clock_balance.py DIR SETUP_PS HOLD_PS MAX_EDITS BAND_PS
"""
import os
import statistics
import sys


def fail(message):
    print(f"clock_balance.py: {message}", file=sys.stderr)
    sys.exit(1)


if len(sys.argv) != 6:
    fail("usage: clock_balance.py DIR SETUP_PS HOLD_PS MAX_EDITS BAND_PS")
folder = sys.argv[1]
setup_floor = float(sys.argv[2])
hold_floor = -float(sys.argv[3])
max_edits = int(sys.argv[4])
band_ps = float(sys.argv[5])

nodes = {}
with open(os.path.join(folder, "nodes.tsv")) as table:
    for number, line in enumerate(table, 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 9:
            fail(f"nodes.tsv line {number}: {len(fields)} fields, 9 expected")
        name, master, x, y, parent, in_slow, out_slow, in_fast, out_fast = fields
        nodes[name] = dict(master=master, x=float(x), y=float(y), parent=parent,
                           ai=(float(in_slow), float(in_fast)), ao=(float(out_slow), float(out_fast)))

sinks = []
with open(os.path.join(folder, "sinks.tsv")) as table:
    for number, line in enumerate(table, 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 9:
            fail(f"sinks.tsv line {number}: {len(fields)} fields, 9 expected")
        pin, slow, fast, port, setup_end, setup_start, hold_end, hold_start, chain = fields
        chain = chain.split()
        for node in chain:
            if node not in nodes:
                fail(f"sinks.tsv line {number}: {node} is not among the nodes")
        sinks.append(dict(pin=pin, at=[float(slow), float(fast)], port=port == "1",
                          setup=(float(setup_end), float(setup_start)), hold=(float(hold_end), float(hold_start)),
                          chain=chain))
if not nodes or not sinks:
    fail("no nodes or no sinks")

members = {}
for index, sink in enumerate(sinks):
    for node in sink["chain"]:
        members.setdefault(node, []).append(index)

delays = [(node["ao"][0] - node["ai"][0], node["ao"][1] - node["ai"][1])
          for name, node in nodes.items() if name.startswith("clock_delay_")]
if len(delays) < 5:
    fail(f"only {len(delays)} balancing buffers to measure the inserted delay by")
insert_delay = (statistics.median(d[0] for d in delays), statistics.median(d[1] for d in delays))


def distance(a, b):
    return abs(nodes[a]["x"] - nodes[b]["x"]) + abs(nodes[a]["y"] - nodes[b]["y"])


def ancestors(name):
    found = []
    parent = nodes[name]["parent"]
    while parent in nodes:
        found.append(parent)
        parent = nodes[parent]["parent"]
    return found


shift = [[0.0, 0.0] for _ in sinks]
# The band: BAND_PS either side of the median at the slow corner, and the same share of the median
# at the fast one.
band = []
for corner in (0, 1):
    median = statistics.median(sink["at"][corner] for sink in sinks)
    half = band_ps * median / statistics.median(sink["at"][0] for sink in sinks)
    band.append((median - half, median + half))


def figures():
    """Each corner's earliest and latest arrival, the port registers' largest distance from their mean,
    and the mean distance of every sink outside the band around the starting median."""
    result = []
    ports = [s for s in range(len(sinks)) if sinks[s]["port"]]
    for corner in (0, 1):
        times = [sinks[s]["at"][corner] + shift[s][corner] for s in range(len(sinks))]
        port_times = [times[s] for s in ports]
        mean = sum(port_times) / len(port_times)
        low, high = band[corner]
        tail = sum(max(0.0, t - high) + max(0.0, low - t) for t in times) / len(times)
        result.append((min(times), max(times), max(abs(t - mean) for t in port_times), tail))
    return result


def score(result):
    # The port registers' distance from their mean counts a little, so that an edit that brings an
    # early or late port register in makes room for the edits after it.
    # The skew itself counts too, so that an edit that brings in the few latest or earliest sinks is
    # taken, though it moves the mean distance little.
    return result[0][3] + 0.5 * result[1][3] + 0.05 * (result[0][2] + result[1][2]) \
        + 0.02 * ((result[0][1] - result[0][0]) + 0.5 * (result[1][1] - result[1][0]))


def guard(indices, change):
    """Setup and hold of each moved register, with its total shift after the change."""
    for s in indices:
        slow = shift[s][0] + change[0]
        fast = shift[s][1] + change[1]
        setup_end, setup_start = sinks[s]["setup"]
        hold_end, hold_start = sinks[s]["hold"]
        # Later capture costs hold, earlier capture setup; later launch costs setup, earlier hold.
        if slow < 0 and setup_end + slow < min(setup_end, setup_floor):
            return False
        if slow > 0 and setup_start - slow < min(setup_start, setup_floor):
            return False
        if fast > 0 and hold_end - fast < min(hold_end, hold_floor):
            return False
        if fast < 0 and hold_start + fast < min(hold_start, hold_floor):
            return False
    return True


def effect(kind, name, ancestor):
    if kind == "rm":
        node = nodes[name]
        return (node["ai"][0] - node["ao"][0], node["ai"][1] - node["ao"][1])
    if kind == "ins":
        return insert_delay
    return (nodes[ancestor]["ai"][0] - nodes[name]["ai"][0], nodes[ancestor]["ai"][1] - nodes[name]["ai"][1])


def candidates(edited):
    """Edits on the chains of the latest and earliest sinks and port registers at either corner. A
    node is edited once; a node that an edit has moved, removed or put a buffer ahead of is no
    lift's ancestor after, and an ancestor whose input net has gained a lifted node is not edited
    after, so that each estimate reads an input arrival that no earlier edit has moved."""
    found = set()
    for corner in (0, 1):
        order = sorted(range(len(sinks)), key=lambda s: sinks[s]["at"][corner] + shift[s][corner])
        ports = [s for s in order if sinks[s]["port"]]
        for s in order[-40:] + ports[-20:]:
            chain = sinks[s]["chain"]
            for position, name in enumerate(chain):
                if name in edited or name in anchors:
                    continue
                if name.startswith("clock_delay_"):
                    found.add(("rm", name, ""))
                if position == 0:
                    continue
                for ancestor in chain[max(0, position - 2):position][::-1]:
                    if ancestor in edited:
                        continue
                    driver = nodes[ancestor]["parent"]
                    if driver in nodes and nodes[driver]["master"].startswith("BUF") \
                            and distance(driver, name) <= distance(driver, ancestor):
                        found.add(("lift", name, ancestor))
        for s in order[:40] + ports[:20]:
            for name in sinks[s]["chain"][1:]:
                if name not in edited and name not in anchors:
                    found.add(("ins", name, ""))
    return sorted(found)


current = figures()
start = current
print("clock_balance: start, slow %.1f to %.1f ps (port registers within %.1f, %.2f outside the band), fast %.1f to"
      " %.1f ps (within %.1f, %.2f); bands %.1f to %.1f and %.1f to %.1f ps; inserted delay %.1f / %.1f ps"
      % (current[0] + current[1] + band[0] + band[1] + insert_delay))
edited = set()
anchors = set()
actions = []
for step in range(max_edits):
    best = None
    for kind, name, ancestor in candidates(edited):
        change = effect(kind, name, ancestor)
        if kind == "lift" and change[0] > -3.0:
            continue
        indices = members.get(name, [])
        if not indices or not guard(indices, change):
            continue
        for s in indices:
            shift[s][0] += change[0]
            shift[s][1] += change[1]
        result = figures()
        for s in indices:
            shift[s][0] -= change[0]
            shift[s][1] -= change[1]
        if any(result[c][1] > current[c][1] + 0.01 or result[c][2] > start[c][2] + 0.01
               or result[c][1] - result[c][0] > current[c][1] - current[c][0] + 0.01 for c in (0, 1)):
            continue
        if best is None or score(result) < best[0]:
            best = (score(result), kind, name, ancestor, change, result)
    if best is None or best[0] > score(current) - 0.01:
        break
    _, kind, name, ancestor, change, current = best
    for s in members[name]:
        shift[s][0] += change[0]
        shift[s][1] += change[1]
    edited.add(name)
    if ancestor:
        anchors.add(ancestor)
    actions.append((kind, name, ancestor))
    print("clock_balance: %s %s %s (%d sinks, %+.1f / %+.1f ps): slow %.1f to %.1f (%.1f, %.2f), fast %.1f to %.1f (%.1f, %.2f)"
          % ((kind, name, ancestor or "-", len(members[name])) + change + current[0] + current[1]))

with open(os.path.join(folder, "actions.tsv"), "w") as table:
    for action in actions:
        table.write("\t".join(action) + "\n")
print(f"clock_balance: {len(actions)} edits")
