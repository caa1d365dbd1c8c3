#!/usr/bin/env python3
"""Horizontal wire demand of the top: for each 10 um column, the nets whose pins lie on
both sides of it, grouped by the register or partition pin that drives them through
buffers. The sum is the nets' horizontal half-perimeter, a lower bound on their
horizontal wire."""
import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("pins")
parser.add_argument("--column", type=float, default=10.0)
parser.add_argument("--groups", type=int, default=20)
args = parser.parse_args()

nets = {}
driver = {}
inputs = collections.defaultdict(list)
lines = 0
for line in open(args.pins):
    fields = line.rstrip("\n").split("\t")
    if len(fields) < 2:
        continue
    pins = []
    for text in fields[1:]:
        parts = text.split(",")
        if len(parts) != 6:
            sys.exit(f"unparsed pin {text!r} on net {fields[0]}")
        x, y, kind, owner, pin, output = parts
        pins.append((float(x), float(y), kind, owner, pin, output == "1"))
        if kind != "B" and output == "1":
            driver[fields[0]] = (owner, pin, kind)
        elif kind != "B":
            inputs[owner].append((fields[0], pin))
    nets[fields[0]] = pins
    lines += 1
if lines == 0:
    sys.exit("no nets read")


def bare(name):
    return re.sub(r"\d+", "#", re.sub(r"\\?\[\d+\\?\]", "[]", name.split("$")[0]))


def root(net, depth=0):
    source = driver.get(net)
    if source is None:
        return "port " + bare(net)
    owner, pin, kind = source
    if kind == "P":
        return "partition " + bare(pin)
    # A register (output Q or QN) is a root even without a hierarchical name: the top's own
    # stages are named at the top, and tracing one through its first input reached scan_en.
    if "." in owner or depth > 30 or not inputs[owner] or pin in ("Q", "QN"):
        return bare(owner)
    return root(inputs[owner][0][0], depth + 1)


def group(net):
    for x, y, kind, owner, pin, output in nets[net]:
        if kind == "P" and not output:
            return "to partition " + bare(pin)
    return root(net)


demand = collections.defaultdict(collections.Counter)
for net, pins in nets.items():
    xs = [pin[0] for pin in pins]
    name = group(net)
    for column in range(int(min(xs) // args.column) + 1, int(max(xs) // args.column) + 1):
        demand[column][name] += 1

total = collections.Counter()
for column, groups in demand.items():
    for name, count in groups.items():
        total[name] += count * args.column
length = sum(total.values())
print(f"nets {lines}, horizontal half-perimeter {length:.0f} um")
peak = max(demand, key=lambda column: sum(demand[column].values()))
print(f"most crossed column x = {peak * args.column:.0f} um: {sum(demand[peak].values())} nets")
for name, value in total.most_common(args.groups):
    print(f"{value:9.0f} um {100 * value / length:5.1f}%  {name}")
