#!/usr/bin/env python3
"""Bad copies of the hand-off views, each of which scripts/check_views must fail."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(ROOT, "scripts", "check_views")
PIN_TABLE_SCRIPT = os.path.join(ROOT, "scripts", "pin_table")


def substitute(text, pattern, replacement, flags=0):
    changed, count = re.subn(pattern, replacement, text, count=1, flags=flags)
    if count != 1:
        raise ValueError(f"'{pattern}' not found")
    return changed


def liberty_pin(text, name):
    """Span of one pin group of the Liberty text, found by brace counting."""
    start = text.find(f'pin("{name}") {{')
    if start < 0:
        raise ValueError(f"pin {name} not found")
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return start, index + 1
    raise ValueError(f"pin {name} is not closed")


def drop_timing(text, pin, timing_type):
    """Remove the timing groups of one type from a pin."""
    start, end = liberty_pin(text, pin)
    body = text[start:end]
    groups = list(re.finditer(r"\n\s*timing\(\) \{", body))
    kept = body
    removed = 0
    for group in reversed(groups):
        depth = 0
        for index in range(body.index("{", group.start()), len(body)):
            if body[index] == "{":
                depth += 1
            elif body[index] == "}":
                depth -= 1
                if depth == 0:
                    break
        if f"timing_type : {timing_type};" in body[group.start():index]:
            kept = kept[:group.start()] + kept[index + 1:]
            removed += 1
    if not removed:
        raise ValueError(f"no {timing_type} arc on {pin}")
    return text[:start] + kept + text[end:]


def widen_size(text, views):
    return substitute(text, r"SIZE (\S+) BY (\S+) ;", lambda m: f"SIZE {float(m.group(1)) + 0.054:g} BY {m.group(2)} ;")


def extra_lef_pin(text, views):
    pin = "  PIN spare_in\n    DIRECTION INPUT ;\n    USE SIGNAL ;\n    PORT\n      LAYER M5 ;\n" \
          "        RECT  1.0 0 1.024 0.084 ;\n    END\n  END spare_in\n"
    return substitute(text, r"\n  PIN VDD\n", "\n" + pin + "  PIN VDD\n")


def remove_pin(text, views):
    start, end = liberty_pin(text, "west_in_valid")
    return text[:start] + text[end:]


def flip_direction(text, views):
    start, end = liberty_pin(text, "ahb_hsel")
    return text[:start] + substitute(text[start:end], r"direction : input;", "direction : output;") + text[end:]


def drop_setup(text, views):
    return drop_timing(text, "west_in_data[5]", "setup_rising")


def drop_output_arcs(text, views):
    return drop_timing(text, "east_dec_data[3]", "rising_edge")


def narrow_bus(text, views):
    return substitute(text, r'(type \("ahb_haddr"\) \{\s*base_type : array;\s*data_type : bit;\s*)bit_width : 8;'
                            r'\s*bit_from : 7;', r"\1bit_width : 7;\n    bit_from : 6;")


def rename_cell(text, views):
    return substitute(text, r'cell \("mlse"\)', 'cell ("mlse_block")')


def open_group(text, views):
    start, end = liberty_pin(text, "ahb_hwrite")
    return text[:end - 1] + text[end:]


def lef_pin(text, name):
    """Span of one PIN block of the LEF text."""
    match = re.search(r"\n  PIN " + re.escape(name) + r"\n.*?\n  END " + re.escape(name) + r"\n", text, re.S)
    if not match:
        raise ValueError(f"LEF pin {name} not found")
    return match.start(), match.end()


def edge_pins(text):
    """Edge and place along it of each pin with one RECT on an edge of the outline."""
    size = re.search(r"SIZE (\S+) BY (\S+) ;", text)
    if not size:
        raise ValueError("LEF has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    found = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)\n  END \1$", text, re.S | re.M):
        rects = re.findall(r"\bRECT\s+(\S+) (\S+) (\S+) (\S+) ;", match.group(2))
        if len(rects) != 1:
            continue
        x1, y1, x2, y2 = (float(value) for value in rects[0])
        if y1 == 0:
            found[match.group(1)] = ("south", x1)
        elif x1 == 0:
            found[match.group(1)] = ("west", y1)
        elif abs(x2 - width) < 1e-6:
            found[match.group(1)] = ("east", y1)
        elif abs(y2 - height) < 1e-6:
            found[match.group(1)] = ("north", x1)
    return found


def edge_neighbours(text, name):
    """An edge pin and the next one along its edge, each with its one RECT."""
    found = edge_pins(text)
    if name not in found:
        raise ValueError(f"{name} is no edge pin with one RECT")
    edge, place = found[name]
    following = sorted((other_place, pin) for pin, (other_edge, other_place) in found.items()
                       if other_edge == edge and other_place > place)
    if not following:
        raise ValueError(f"no pin follows {name} on the {edge} edge")
    return name, following[0][1]


def shift_pin(text, views):
    # One M5 or M4 track of the kit is 0.048 um, a quarter of the least pin spacing, so the order along the edge is
    # kept.
    edge = edge_pins(text).get("ahb_hwrite", ("", 0))[0]
    start, end = lef_pin(text, "ahb_hwrite")
    if edge in ("south", "north"):
        body = substitute(text[start:end], r"\bRECT\s+(\S+) (\S+) (\S+) (\S+) ;",
                          lambda m: f"RECT  {float(m.group(1)) + 0.048:.3f} {m.group(2)} "
                                    f"{float(m.group(3)) + 0.048:.3f} {m.group(4)} ;")
    else:
        body = substitute(text[start:end], r"\bRECT\s+(\S+) (\S+) (\S+) (\S+) ;",
                          lambda m: f"RECT  {m.group(1)} {float(m.group(2)) + 0.048:.3f} "
                                    f"{m.group(3)} {float(m.group(4)) + 0.048:.3f} ;")
    return text[:start] + body + text[end:]


def swap_pins(text, views):
    spans = [lef_pin(text, name) for name in edge_neighbours(text, "ahb_hwrite")]
    rects = [re.search(r"\bRECT\s[^;]*;", text[start:end]).group(0) for start, end in spans]
    for (start, end), old, new in sorted(zip(spans, rects, reversed(rects)), reverse=True):
        text = text[:start] + text[start:end].replace(old, new) + text[end:]
    return text


def pin_layer(text, views):
    start, end = lef_pin(text, "west_in_valid")
    return text[:start] + substitute(text[start:end], r"LAYER M4 ;", "LAYER M6 ;") + text[end:]


def taller_size(text, views):
    return substitute(text, r"SIZE (\S+) BY (\S+) ;", lambda m: f"SIZE {m.group(1)} BY {float(m.group(2)) + 0.054:g} ;")


def short_row(text, views):
    return substitute(text, r"\n(pin\tahb_hsel\t[^\n]*)\t\S+\n", r"\n\1\n")


def rename_port(text, views):
    text = substitute(text, r"^(\s+)west_in_valid,$", r"\1west_in_strobe,", re.M)
    text = substitute(text, r"\binput west_in_valid;", "input west_in_strobe;")
    return substitute(text, r"\(west_in_valid\)", "(west_in_strobe)")


def flip_port(text, views):
    return substitute(text, r"\binput ahb_hwrite;", "output ahb_hwrite;")


def slow_as_fast(text, views):
    with open(os.path.join(views, view_file(views, "_ss.lib"))) as handle:
        slow = handle.read()
    return substitute(slow, r"library \((\w+)_ss\)", r"library (\1_ff)")


def other_clock(text, views):
    start, end = liberty_pin(text, "ahb_hsel")
    body, count = re.subn(r'related_pin : "hclk";', 'related_pin : "clk";', text[start:end])
    if not count:
        raise ValueError("no hclk arc on ahb_hsel")
    return text[:start] + body + text[end:]


def unknown_port(text, views):
    return substitute(text, r"\{west_in_valid west_in_data\[\*\]\}", "{west_in_valid west_in_word[*]}")


def stray_net(text, views):
    net = "*D_NET stray_net 0.0001\n\n*CONN\n\n*CAP\n1 stray_net:1 0.0001\n\n*END\n\n"
    return substitute(text, r"\n\*D_NET ", "\n" + net + "*D_NET ")


def wrong_design(text, views):
    return substitute(text, r'\*DESIGN "mlse"', '*DESIGN "mlse_core"')


def stray_map_name(text, views):
    return substitute(text, r"\n\*NAME_MAP\n", "\n*NAME_MAP\n*9999999 ghost_wire\n")


# Name, file of the views to break (by suffix, or the pin table), change, check that must fail
PIN_TABLE = "pin table"
CASES = [
    ("LEF with a wider SIZE", ".lef", widen_size, "die size"),
    ("LEF with an extra pin", ".lef", extra_lef_pin, "LEF pins"),
    ("LEF with ahb_hwrite one track east", ".lef", shift_pin, "LEF pin table"),
    ("LEF with ahb_hwrite in the next pin's slot", ".lef", swap_pins, "LEF pin table"),
    ("LEF with west_in_valid on M6", ".lef", pin_layer, "LEF pin table"),
    ("LEF with a taller SIZE", ".lef", taller_size, "LEF pin table"),
    ("pin table with a row cut short", PIN_TABLE, short_row, "LEF pin table"),
    ("SS Liberty without west_in_valid", "_ss.lib", remove_pin, "ss Liberty pins"),
    ("FF Liberty with ahb_hsel as output", "_ff.lib", flip_direction, "ff Liberty pins"),
    ("SS Liberty without the setup arc of west_in_data[5]", "_ss.lib", drop_setup, "ss Liberty arcs"),
    ("FF Liberty without the delay arcs of east_dec_data[3]", "_ff.lib", drop_output_arcs, "ff Liberty arcs"),
    ("SS Liberty with ahb_haddr as [6:0]", "_ss.lib", narrow_bus, "ss Liberty pins"),
    ("FF Liberty naming another cell", "_ff.lib", rename_cell, "Liberty views agree"),
    ("SS Liberty with an unclosed pin group", "_ss.lib", open_group, "read ss"),
    ("FF Liberty carrying the SS delays", "_ff.lib", slow_as_fast, "corner delays"),
    ("SS Liberty with ahb_hsel timed on clk", "_ss.lib", other_clock, "ss Liberty arcs"),
    ("views' SDC naming a port that is not in the netlist", "func.sdc", unknown_port, "constraints"),
    ("netlist with west_in_valid renamed", ".v", rename_port, "LEF pins"),
    ("netlist with ahb_hwrite as output", ".v", flip_port, "ff Liberty pins"),
    ("SPEF with a net not in the netlist", ".spef", stray_net, "SPEF nets"),
    ("SPEF with a NAME_MAP entry not in the netlist", ".spef", stray_map_name, "SPEF nets"),
    ("SPEF naming another design", ".spef", wrong_design, "top name"),
    ("views without the FF Liberty", "_ff.lib", None, "files"),
]


def view_file(folder, suffix):
    found = [name for name in sorted(os.listdir(folder)) if name.endswith(suffix)]
    if len(found) != 1:
        raise ValueError(f"expected one *{suffix} in {folder}, found {len(found)}")
    return found[0]


def make_views(source, target, suffix=None, change=None):
    """Link the good views into target, replacing one file by its broken copy."""
    os.makedirs(target)
    broken = view_file(source, suffix) if suffix else None
    for name in os.listdir(source):
        if name == broken:
            if change is None:
                continue
            with open(os.path.join(source, name)) as handle:
                text = handle.read()
            with open(os.path.join(target, name), "w") as handle:
                handle.write(change(text, source))
        else:
            os.symlink(os.path.abspath(os.path.join(source, name)), os.path.join(target, name))


def run_check(views, args, pins):
    command = [sys.executable, CHECK, "--views", views, "--def", args.def_file, "--gds", args.gds]
    if pins:
        command += ["--pins", pins]
    for path in args.sdc or []:
        command += ["--sdc", path]
    return subprocess.run(command, capture_output=True, text=True, timeout=900)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", default=os.path.join(ROOT, "build", "mlse", "views"), help="good views folder")
    parser.add_argument("--def", dest="def_file", default=os.path.join(ROOT, "build", "mlse", "final", "mlse.def"),
                        help="final DEF")
    parser.add_argument("--gds", default=os.path.join(ROOT, "build", "mlse", "final", "mlse.gds"), help="final GDS")
    parser.add_argument("--sdc", action="append", help="constraints, repeatable (default: those of check_views)")
    args = parser.parse_args()

    passed = 0
    failed = 0
    with tempfile.TemporaryDirectory(prefix="views_bad_") as folder:
        # Write the pin table of the good LEF
        # Each run compares with this table rather than with a release's, so that the pin cases stay meaningful on a
        # layout whose pins differ from that release.
        print("views_bad_inputs: pin table of the good LEF")
        pins = os.path.join(folder, "pins.tsv")
        try:
            lef = os.path.join(args.views, view_file(args.views, ".lef"))
            run = subprocess.run([sys.executable, PIN_TABLE_SCRIPT, "--lef", lef, "--release", "good-views",
                                  "--out", pins], capture_output=True, text=True, timeout=300)
            if run.returncode != 0:
                raise ValueError(" ".join((run.stdout + run.stderr).strip().splitlines()[-1:]))
            print(f"views_bad_inputs: pin table of the good LEF: PASS ({run.stdout.strip().splitlines()[-2]})")
            passed += 1
        except (ValueError, OSError, subprocess.TimeoutExpired) as error:
            print(f"views_bad_inputs: pin table of the good LEF: FAIL ({error})")
            failed += 1
            pins = None

        # Check the good set
        print("views_bad_inputs: good views")
        good = os.path.join(folder, "good")
        make_views(args.views, good)
        run = run_check(good, args, pins)
        summary = [line for line in run.stdout.splitlines() if line.startswith("views: ")]
        if run.returncode == 0 and summary and summary[-1].endswith(" 0 failed"):
            print(f"views_bad_inputs: good views: PASS ({summary[-1]})")
            passed += 1
        else:
            for line in run.stdout.splitlines() + run.stderr.splitlines()[-5:]:
                if "FAIL" in line or "Traceback" in line or "Error" in line:
                    print(f"  {line}")
            print(f"views_bad_inputs: good views: FAIL (exit {run.returncode}, {summary[-1] if summary else 'no summary'})")
            failed += 1

        # Check each broken copy
        for number, (name, suffix, change, check) in enumerate(CASES):
            print(f"views_bad_inputs: {name}")
            target = os.path.join(folder, f"case{number}")
            table = pins
            try:
                if suffix == PIN_TABLE:
                    make_views(args.views, target)
                    table = os.path.join(target, "pins.tsv")
                    with open(pins) as handle:
                        broken = change(handle.read(), args.views)
                    with open(table, "w") as handle:
                        handle.write(broken)
                else:
                    make_views(args.views, target, suffix, change)
            except (ValueError, OSError, TypeError) as error:
                print(f"views_bad_inputs: {name}: FAIL (could not make the broken copy: {error})")
                failed += 1
                continue
            run = run_check(target, args, table)
            lines = run.stdout.splitlines()
            caught = (run.returncode == 1 and any(line.startswith(f"check_views: {check}: FAIL") for line in lines)
                      and any(re.fullmatch(r"views: \d+ checks passed, [1-9]\d* failed", line) for line in lines))
            found = [line for line in lines
                     if line.startswith(f"check_views: {check}:") and "PASS" not in line and ": note: " not in line]
            for line in found[:4]:
                print(f"  {line[:200]}")
            if len(found) > 4:
                print(f"  ... {len(found) - 4} more")
            if caught:
                print(f"views_bad_inputs: {name}: PASS (rejected by '{check}')")
                passed += 1
            else:
                tail = run.stderr.strip().splitlines()[-1:] if run.stderr.strip() else []
                print(f"views_bad_inputs: {name}: FAIL (exit {run.returncode}, '{check}' did not fail) {' '.join(tail)}")
                failed += 1
            shutil.rmtree(target)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
