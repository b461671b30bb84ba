#!/usr/bin/env python3
"""Bad copies of a GDS for the abutment deck."""

import argparse
import collections
import os
import shutil
import subprocess
import sys
import tempfile
import xml.etree.ElementTree as ElementTree

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
DECK = os.path.join(ROOT, "rules", "abutment.drc")
PREFIX = "abutment_bad_inputs"

# List routing layers of the deck
METALS = [("M1", 19), ("M2", 20), ("M3", 30), ("M4", 40), ("M5", 50), ("M6", 60), ("M7", 70), ("M8", 80), ("M9", 90)]
VIAS = [("V1", 21), ("V2", 25), ("V3", 35), ("V4", 45), ("V5", 55), ("V6", 65), ("V7", 75), ("V8", 85)]
RULES = [f"{kind}_{name}" for name, _ in METALS + VIAS for kind in ("outline", "space", "edge")]

# Order layers to move shapes on
MOVED = ["M5", "M4", "M6", "M7", "M3", "M2", "M8", "M9", "M1"]

# Largest spacing of each metal in um, as the deck takes it
SPACING = {"M1": 0.031, "M2": 0.031, "M3": 0.031, "M4": 0.040, "M5": 0.040, "M6": 0.040, "M7": 0.040,
           "M8": 1.000, "M9": 1.000}

# Set limits of a picked shape in um
CLEARANCE = 4.0
LEAST_HEIGHT = 0.1


def say(text):
    print(f"{PREFIX}: {text}", flush=True)


def load_klayout():
    """Import the KLayout Python module, or stop with a clear message."""
    try:
        import klayout.db as database
    except ImportError:
        sys.exit(f"{PREFIX}: the klayout Python module is missing in {sys.executable}; run it with $PYTHON_EXE")
    return database


def inside(path, folder):
    """Tell whether path lies in folder, as written or with links resolved."""
    pairs = [(os.path.abspath(path), os.path.abspath(folder)), (os.path.realpath(path), os.path.realpath(folder))]
    return any(os.path.commonpath([one, other]) == other for one, other in pairs)


def run_deck(deck, gds, top, height, report, timeout):
    """Run the deck on one GDS: the marker count of each rule, or an error text."""
    if os.path.exists(report):
        os.remove(report)
    argv = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"top_cell={top}",
            "-rd", f"report={report}", "-rd", f"height={height}"]
    try:
        run = subprocess.run(argv, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return None, f"KLayout did not finish in {timeout} s"
    if run.returncode != 0:
        lines = (run.stdout + run.stderr).strip().splitlines()
        errors = [line.strip() for line in lines if line.startswith("ERROR")] or lines[-3:]
        return None, f"KLayout exited {run.returncode}: {' | '.join(errors[:2])}"
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        return None, f"unreadable report {report}: {error}"
    if root.findtext("top-cell") != top or root.find("items") is None:
        return None, f"{report} is no report on {top}"
    counts = collections.Counter()
    for category in root.iterfind("categories/category"):
        counts[category.findtext("name", "").strip("'\"")] += 0
    for item in root.iterfind("items/item"):
        counts[item.findtext("category", "").strip("'\"")] += 1
    missing = [rule for rule in RULES if rule not in counts]
    if missing:
        return None, f"{report} lacks the rules {', '.join(missing[:5])}"
    return counts, ""


def pick_shape(layout, cell, name, height, lowest):
    """Find a top-cell wire on a layer, clear of both edges: the highest, or the lowest if asked."""
    number = dict(METALS)[name]
    index = layout.find_layer(number, 0)
    if index is None:
        return None
    clearance = round(CLEARANCE / layout.dbu)
    least = round(LEAST_HEIGHT / layout.dbu)
    best = None
    for shape in cell.shapes(index).each():
        box = shape.bbox()
        if box.empty() or box.height() < least or box.bottom < clearance or box.top > height - clearance:
            continue
        key = box.bottom if lowest else -box.top
        if best is None or key < best[0]:
            best = (key, shape)
    return best[1] if best else None


def touch_north(database, layout, cell, height):
    """Move one shape up until it touches the north edge from inside."""
    for name in MOVED:
        shape = pick_shape(layout, cell, name, height, False)
        if shape is not None:
            box = shape.bbox()
            shape.transform(database.Trans(0, height - box.top))
            return name, f"{name} shape moved to {shape.dbbox()}, touching the north edge"
    raise ValueError("no metal shape in the top cell to move")


def cross_north(database, layout, cell, height):
    """Move one shape so that its middle lies on the north edge."""
    for name in MOVED:
        shape = pick_shape(layout, cell, name, height, False)
        if shape is not None:
            box = shape.bbox()
            shape.transform(database.Trans(0, height - box.center().y))
            return name, f"{name} shape now at {shape.dbbox()} crosses the north edge"
    raise ValueError("no metal shape in the top cell to move")


def touch_both(database, layout, cell, height):
    """Move one shape onto the north edge, and another of its layer onto the south edge at the same x."""
    for name in MOVED:
        upper = pick_shape(layout, cell, name, height, False)
        lower = pick_shape(layout, cell, name, height, True)
        if upper is not None and lower is not None and upper.bbox() != lower.bbox():
            top_box, bottom_box = upper.bbox(), lower.bbox()
            upper.transform(database.Trans(0, height - top_box.top))
            lower.transform(database.Trans(top_box.left - bottom_box.left, -bottom_box.bottom))
            return name, f"{name} shapes moved to {upper.dbbox()} on the north edge and {lower.dbbox()} on the south edge"
    raise ValueError("no two metal shapes of one layer in the top cell to move")


def near_north(share):
    """Move one shape up to a share of half its layer's spacing below the north edge."""
    def edit(database, layout, cell, height):
        for name in MOVED:
            shape = pick_shape(layout, cell, name, height, False)
            if shape is not None:
                gap = round(share * SPACING[name] / 2 / layout.dbu)
                box = shape.bbox()
                shape.transform(database.Trans(0, height - gap - box.top))
                return name, f"{name} shape moved to {shape.dbbox()}, {gap * layout.dbu:.4f} um below the north edge"
        raise ValueError("no metal shape in the top cell to move")
    return edit


# List bad copies and expected rules
# A case whose rule is None is a shape moved just outside the band that the rules keep clear, which no rule may flag.
CASES = [
    ("touch_north", touch_north, "edge"),
    ("cross_north", cross_north, "outline"),
    ("touch_both", touch_both, "space"),
    ("inside_band", near_north(0.9), "edge"),
    ("outside_band", near_north(1.1), None),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="a GDS that the deck finds clean")
    parser.add_argument("--height", default="206.55", help="slot height in um (default 206.55)")
    parser.add_argument("--work", help="folder for the bad copies and reports (default: a temporary one)")
    parser.add_argument("--deck", default=DECK, help="the deck to run (default: rules/abutment.drc)")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each KLayout run")
    arguments = parser.parse_args()
    database = load_klayout()
    passed = failed = 0

    # Check inputs
    if not os.path.isfile(arguments.gds):
        sys.exit(f"{PREFIX}: no GDS at {arguments.gds}")
    deck = os.path.abspath(arguments.deck)
    if not os.path.isfile(deck):
        sys.exit(f"{PREFIX}: no deck at {deck}")
    if shutil.which("klayout") is None:
        sys.exit(f"{PREFIX}: no klayout on PATH")
    try:
        height_um = float(arguments.height)
    except ValueError:
        sys.exit(f"{PREFIX}: height '{arguments.height}' is no number")

    # Prepare work folder
    if arguments.work:
        work = os.path.abspath(arguments.work)
        if inside(work, ROOT) and not inside(work, os.path.join(ROOT, "build")):
            sys.exit(f"{PREFIX}: the work folder {work} lies in the repository outside build/")
        os.makedirs(work, exist_ok=True)
    else:
        work = tempfile.mkdtemp(prefix="abutment_")
    say(f"work folder {work}")

    # Read layout
    gds = os.path.abspath(arguments.gds)
    layout = database.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"{PREFIX}: {gds} has {len(tops)} top cells, not one")
    top = tops[0].name
    height = round(height_um / layout.dbu)
    say(f"{gds}: top cell {top}, slot height {arguments.height} um")

    # Run deck on good input
    counts, error = run_deck(deck, gds, top, arguments.height, os.path.join(work, "good.lyrdb"), arguments.timeout)
    if counts is None:
        say(f"good: FAIL ({error})")
        failed += 1
    elif sum(counts.values()):
        fired = ", ".join(f"{rule} {count}" for rule, count in sorted(counts.items()) if count)
        say(f"good: FAIL ({fired})")
        failed += 1
    else:
        say(f"good: PASS (0 markers in {len(counts)} rules)")
        passed += 1

    # Run deck on each bad copy
    for name, edit, kind in CASES:
        layout = database.Layout()
        layout.read(gds)
        try:
            layer, change = edit(database, layout, layout.cell(top), height)
        except ValueError as error:
            say(f"{name}: FAIL (no bad copy: {error})")
            failed += 1
            continue
        copy = os.path.join(work, f"{name}.gds")
        layout.write(copy)
        say(f"{name}: {change}")
        counts, error = run_deck(deck, copy, top, arguments.height, os.path.join(work, f"{name}.lyrdb"), arguments.timeout)
        if counts is None:
            say(f"{name}: FAIL ({error})")
            failed += 1
            continue
        fired = ", ".join(f"{rule} {count}" for rule, count in sorted(counts.items()) if count) or "none"
        if kind is None:
            if sum(counts.values()) == 0:
                say(f"{name}: PASS (no marker, as for a shape outside the band)")
                passed += 1
            else:
                say(f"{name}: FAIL (markers on a shape outside the band: {fired})")
                failed += 1
            continue
        rule = f"{kind}_{layer}"
        if counts[rule] > 0:
            say(f"{name}: PASS ({rule} fired; markers: {fired})")
            passed += 1
        else:
            say(f"{name}: FAIL ({rule} did not fire; markers: {fired})")
            failed += 1

    # Remove temporary folder
    if not arguments.work:
        shutil.rmtree(work, ignore_errors=True)
    print(f"{PREFIX}: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
