#!/usr/bin/env python3
# DRC window comparison

import collections
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

USAGE = "usage: drc_compare.py WINDOWS BEFORE_DIR AFTER_DIR"

# Clipping a window cuts shapes at its border, and the deck then marks the cut pieces. A marker
# whose box lies wholly within this distance (um) of one window edge is taken as such a cut and
# is counted apart from the others.
EDGE_BAND = 0.1

POINT = re.compile(r"(-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?),(-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)")


def fail(message):
    sys.stdout.flush()
    sys.stderr.write(f"drc_compare: FAIL {message}\n")
    sys.exit(1)


def progress(message):
    sys.stderr.write(f"drc_compare: {message}\n")
    sys.stderr.flush()


def read_windows(path):
    windows = []
    try:
        text = open(path)
    except OSError as error:
        fail(f"cannot read window file {path}: {error.strerror}")
    with text:
        for number, line in enumerate(text, 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            try:
                if len(fields) != 5:
                    raise ValueError
                x1, y1, x2, y2 = map(float, fields[1:])
            except ValueError:
                fail(f"{path} line {number} is not 'name x1 y1 x2 y2': {line.strip()!r}")
            if x2 <= x1 or y2 <= y1:
                fail(f"{path} line {number} has no area: {line.strip()!r}")
            windows.append((fields[0], (x1, y1, x2, y2)))
    if not windows:
        fail(f"no windows in {path}")
    names = [name for name, _ in windows]
    repeated = sorted({name for name in names if names.count(name) > 1})
    if repeated:
        fail(f"windows given twice in {path}: {' '.join(repeated)}")
    return windows


def split_path(reference):
    # Split a category path such as 'M3.W.1' or parent.'child', where quotes guard the dots
    parts = []
    current = ""
    quoted = False
    for char in reference:
        if char == "'" and not quoted:
            quoted = True
        elif char == "'" and quoted:
            quoted = False
        elif char == "." and not quoted:
            parts.append(current)
            current = ""
        else:
            current += char
    if quoted:
        raise ValueError(f"unbalanced quote in category {reference!r}")
    parts.append(current)
    return ".".join(parts)


def category_names(element, prefix=""):
    names = set()
    for category in element.findall("category"):
        name = prefix + (category.findtext("name") or "")
        names.add(name)
        children = category.find("categories")
        if children is not None:
            names |= category_names(children, name + ".")
    return names


def marker_box(item):
    points = []
    for value in item.iter("value"):
        kind, _, geometry = (value.text or "").partition(":")
        if kind.strip() in ("polygon", "box", "edge", "edge-pair", "path", "text"):
            points += [(float(x), float(y)) for x, y in POINT.findall(geometry)]
    if not points:
        return None
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return min(xs), min(ys), max(xs), max(ys)


def at_edge(box, window):
    x1, y1, x2, y2 = box
    left, bottom, right, top = window
    if x1 < left or y1 < bottom or x2 > right or y2 > top:
        return True
    return (x2 <= left + EDGE_BAND or x1 >= right - EDGE_BAND
            or y2 <= bottom + EDGE_BAND or y1 >= top - EDGE_BAND)


def read_report(path, window):
    if not os.path.isfile(path):
        fail(f"report {path} is missing")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        fail(f"report {path} cannot be parsed: {error}")
    if root.tag != "report-database" or root.find("items") is None:
        fail(f"report {path} is not a KLayout report database")

    categories = root.find("categories")
    declared = category_names(categories) if categories is not None else set()
    inside = collections.Counter()
    edge = collections.Counter()
    for number, item in enumerate(root.find("items").findall("item"), 1):
        try:
            rule = split_path(item.findtext("category") or "")
            box = marker_box(item)
        except ValueError as error:
            fail(f"report {path} marker {number} cannot be parsed: {error}")
        if rule not in declared:
            fail(f"report {path} marker {number} names undeclared rule {rule!r}")
        if box is None:
            fail(f"report {path} marker {number} ({rule}) has no geometry")
        if at_edge(box, window):
            edge[rule] += 1
        else:
            inside[rule] += 1
    return inside, edge


if len(sys.argv) != 4:
    sys.stderr.write(USAGE + "\n")
    sys.exit(2)
windows_path, before_dir, after_dir = sys.argv[1:]

windows = read_windows(windows_path)
progress(f"{len(windows)} windows from {windows_path}")

# Count markers per window in both runs
totals = {}
for label, folder in (("before", before_dir), ("after", after_dir)):
    inside_total = collections.Counter()
    edge_total = collections.Counter()
    for name, window in windows:
        inside, edge = read_report(os.path.join(folder, f"{name}.lyrdb"), window)
        inside_total += inside
        edge_total += edge
        progress(f"{label} {name}: {sum(inside.values())} markers inside, {sum(edge.values())} at the edge")
    totals[label] = (inside_total, edge_total)
    progress(f"{label} {folder}: {sum(inside_total.values())} markers inside, {sum(edge_total.values())} at the edge")

# Print the table
before, before_edge = totals["before"]
after, after_edge = totals["after"]
rules = sorted(set(before) | set(after) | set(before_edge) | set(after_edge))
new_rules = [rule for rule in rules if after[rule] and not before[rule]]

print(f"DRC markers inside {len(windows)} windows of {windows_path}")
print(f"before: {before_dir}")
print(f"after:  {after_dir}")
print(f"Markers lying wholly within {EDGE_BAND} um of a window edge are clipping cuts and are not counted;")
print("the edge columns give how many were dropped per rule.")
print()
header = f"{'rule':20s} {'before':>8s} {'after':>8s} {'change':>8s} {'edge before':>12s} {'edge after':>11s}"
print(header)
print("-" * len(header))
for rule in rules:
    mark = "  new" if rule in new_rules else ""
    print(f"{rule:20s} {before[rule]:8d} {after[rule]:8d} {after[rule] - before[rule]:+8d}"
          f" {before_edge[rule]:12d} {after_edge[rule]:11d}{mark}")
print("-" * len(header))
before_sum = sum(before.values())
after_sum = sum(after.values())
print(f"{'total':20s} {before_sum:8d} {after_sum:8d} {after_sum - before_sum:+8d}"
      f" {sum(before_edge.values()):12d} {sum(after_edge.values()):11d}")
sys.stdout.flush()

# Judge new rules
if new_rules:
    fail("rules with markers inside the windows after but none before: "
         + ", ".join(f"{rule} ({after[rule]})" for rule in new_rules))
progress("PASS, no rule has markers inside the windows after that had none before")
