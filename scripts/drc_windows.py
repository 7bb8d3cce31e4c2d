# DRC on layout windows
#
# Run: klayout -b -r scripts/drc_windows.py -rd gds=GDS -rd windows=TEXT -rd out=DIR [-rd threads=N] [-rd timeout=SECONDS]

import collections
import os
import re
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

USAGE = ("usage: klayout -b -r scripts/drc_windows.py -rd gds=GDS -rd windows=TEXT -rd out=DIR"
         " [-rd threads=N] [-rd timeout=SECONDS]")


def fail(message):
    # Exit through sys.exit with a number, because KLayout exits with 0 on SystemExit with a message
    sys.stdout.flush()
    sys.stderr.write(f"drc_windows: {message}\n")
    sys.stderr.flush()
    sys.exit(1)


def log_tail(path, count=15):
    with open(path, errors="replace") as text:
        lines = text.read().splitlines()
    return "\n".join("    " + line for line in lines[-count:])


# Read the options
gds_path = globals().get("gds")
windows_path = globals().get("windows")
out_dir = globals().get("out")
if not (gds_path and windows_path and out_dir):
    fail(USAGE)
try:
    threads = int(globals().get("threads", 4))
    timeout = int(globals().get("timeout", 3600))
except ValueError:
    fail("threads and timeout must be whole numbers\n" + USAGE)
if threads < 1 or timeout < 1:
    fail("threads and timeout must be at least 1")

deck_path = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/drc/asap7.lydrc")
for label, path in (("GDS", gds_path), ("window file", windows_path), ("DRC deck", deck_path)):
    if not os.path.isfile(path):
        fail(f"{label} not found: {path}")

# Read the windows
windows = []
names = set()
with open(windows_path) as text:
    for number, line in enumerate(text, 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        where = f"{windows_path} line {number}: {line.strip()!r}"
        if len(fields) != 5:
            fail(f"expected 'name x1 y1 x2 y2' in {where}")
        name = fields[0]
        if not re.fullmatch(r"[A-Za-z0-9_.-]+", name):
            fail(f"window name must use letters, digits, '_', '.' or '-' in {where}")
        if name in names:
            fail(f"window {name} given twice in {where}")
        try:
            x1, y1, x2, y2 = map(float, fields[1:])
        except ValueError:
            fail(f"coordinates are not numbers in {where}")
        if x2 <= x1 or y2 <= y1:
            fail(f"window has no area (x2 <= x1 or y2 <= y1) in {where}")
        names.add(name)
        windows.append((name, db.DBox(x1, y1, x2, y2)))
if not windows:
    fail(f"no windows in {windows_path}")
print(f"drc_windows: {len(windows)} windows from {windows_path}")

# Copy the deck with its thread count
# The kit deck sets threads(8) itself, so the copy replaces that one line to keep within the share
# of a machine that other runs use.
os.makedirs(out_dir, exist_ok=True)
with open(deck_path) as text:
    deck_text = text.read()
deck_text, replaced = re.subn(r"^threads\(\d+\)$", f"threads({threads})", deck_text, flags=re.MULTILINE)
if replaced != 1:
    fail(f"expected one threads() line in {deck_path}, found {replaced}")
deck_copy = os.path.join(out_dir, "asap7.lydrc")
with open(deck_copy, "w") as text:
    text.write(deck_text)
print(f"drc_windows: deck {deck_path} with {threads} threads, {timeout} s time-out per window")

# Read the layout
print(f"drc_windows: reading {gds_path}")
start = time.time()
layout = db.Layout()
try:
    layout.read(gds_path)
except RuntimeError as error:
    fail(f"cannot read {gds_path}: {error}")
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{gds_path} has {len(tops)} top cells, expected one")
top = tops[0]
print(f"drc_windows: top cell {top.name}, dbu {layout.dbu} um, extent {top.dbbox()}, read in {time.time() - start:.0f} s")

# Check the windows against the layout
for name, window in windows:
    if not window.overlaps(top.dbbox()):
        fail(f"window {name} {window} lies outside {top.name} {top.dbbox()}")

counts = {}
for name, window in windows:
    # Clip and flatten
    # Shapes cut at the window edge can add width, space and area markers along the border.
    # The layers are made in the clip first, because clip_into copies shapes by layer index and
    # drops them silently where the target has no such layer.
    clip = db.Layout()
    clip.dbu = layout.dbu
    for index in layout.layer_indexes():
        clip.insert_layer_at(index, layout.get_info(index))
    clip_index = layout.clip_into(top.cell_index(), clip, window.to_itype(layout.dbu))
    clip.flatten(clip_index, -1, True)
    clip_path = os.path.join(out_dir, f"{name}.gds")
    clip.write(clip_path)
    shape_count = sum(clip.cell(clip_index).shapes(index).size() for index in clip.layer_indexes())
    print(f"drc_windows: {name} {window} clipped, {shape_count} shapes")

    # Run the deck
    report_path = os.path.join(out_dir, f"{name}.lyrdb")
    log_path = os.path.join(out_dir, f"{name}.log")
    if os.path.exists(report_path):
        os.remove(report_path)
    command = ["klayout", "-b", "-r", deck_copy, "-rd", f"in_gds={clip_path}", "-rd", f"report_file={report_path}"]
    start = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{name}: deck stopped after the {timeout} s time-out, log {log_path}")
    elapsed = time.time() - start
    if result.returncode != 0:
        fail(f"{name}: deck exited with status {result.returncode}, log {log_path}:\n{log_tail(log_path)}")

    # Count markers by rule
    if not os.path.isfile(report_path):
        fail(f"{name}: deck wrote no report {report_path}, log {log_path}")
    report = rdb.ReportDatabase("")
    try:
        report.load(report_path)
    except RuntimeError as error:
        fail(f"{name}: cannot read report {report_path}: {error}")
    rules = collections.Counter()
    for item in report.each_item():
        category = report.category_by_id(item.category_id())
        if category is None:
            fail(f"{name}: marker without a rule in {report_path}")
        rules[category.name()] += 1
    counts[name] = rules
    print(f"drc_windows: {name} done in {elapsed:.0f} s, {sum(rules.values())} markers in {len(rules)} rules")

# Write the table
summary_path = os.path.join(out_dir, "summary.txt")
with open(summary_path, "w") as summary:
    summary.write("# window rule markers\n")
    for name, _ in windows:
        for rule in sorted(counts[name]):
            summary.write(f"{name} {rule} {counts[name][rule]}\n")
        summary.write(f"{name} total {sum(counts[name].values())}\n")

# Print totals over all windows
totals = collections.Counter()
for rules in counts.values():
    totals.update(rules)
print("drc_windows: markers by rule over all windows")
for rule, count in sorted(totals.items()):
    print(f"  {rule:32s} {count:8d}")
print(f"  {'total':32s} {sum(totals.values()):8d}")
print(f"drc_windows: wrote {summary_path}")
