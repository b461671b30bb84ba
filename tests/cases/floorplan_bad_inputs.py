#!/usr/bin/env python3
"""Bad copies of a placed DEF, each of which scripts/check_floorplan must fail."""

import argparse
import os
import re
import subprocess
import sys
import tempfile
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(ROOT, "scripts", "check_floorplan")


def move_west_pin(text):
    """Move west_in_valid from the west edge to the middle of the north edge."""
    die = [int(v) for v in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                     text).groups()]
    pattern = re.compile(r"(- west_in_valid \+ NET .*?\+ (?:PLACED|FIXED) \()\s*-?\d+\s+-?\d+\s*(\)\s+)\w+", re.S)
    moved, count = pattern.subn(rf"\g<1> {(die[0] + die[2]) // 2} {die[3]} \g<2>S", text, count=1)
    if count != 1:
        raise ValueError("west_in_valid not found among the pins")
    return moved


def turn_output_buffer(text):
    """Mirror OB so that its pins face the east edge of the die."""
    pattern = re.compile(r"(- u_reorder[./]u_ob[./]u_ram fakeram7_128x64 \+ \w+ \(\s*-?\d+\s+-?\d+\s*\)\s+)N\b")
    turned, count = pattern.subn(r"\g<1>FN", text, count=1)
    if count != 1:
        raise ValueError("OB not found among the components")
    return turned


def remove_cluster(text):
    """Remove the spare cluster in the middle of the core, its cells, ties and tie nets."""
    cluster = "spare_c4r2"
    text, cells = re.subn(rf"^\s*- {cluster}_\w+ \S+ \+ .*?;\n", "", text, flags=re.M)
    text, nets = re.subn(rf"^\s*- {cluster}_(low\d*|high) .*?;\n", "", text, flags=re.M | re.S)
    text = re.sub(rf"\(\s*{cluster}_\w+\s+\S+\s*\)\s*", "", text)
    if cells == 0 or nets == 0:
        raise ValueError(f"{cluster} not found among the components and nets")
    return text


def unfix_spares(text):
    """Give every spare cell the placed status, so that legalization could move it."""
    pattern = re.compile(r"^(\s*- spare_\w+ \S+ \+ )FIXED\b", re.M)
    unfixed, count = pattern.subn(r"\g<1>PLACED", text)
    if count == 0:
        raise ValueError("no spare cell found among the components")
    return unfixed


def widen_die(text):
    """Widen the die by one site on the east, as a floorplan sized from the netlist could."""
    pattern = re.compile(r"(DIEAREA\s+\(\s*-?\d+\s+-?\d+\s*\)\s+\(\s*)(-?\d+)")
    widened, count = pattern.subn(lambda match: f"{match.group(1)}{int(match.group(2)) + 54}", text, count=1)
    if count != 1:
        raise ValueError("no DIEAREA found")
    return widened


def bypass_bank_gate(text):
    """Clock IB2 straight from its gate's clock net, as a top that lost the gates' parameter would."""
    pattern = re.compile(r"\( (u_scatter[./]u_ib2[./]u_ram) clk \)")
    found = pattern.search(text)
    if not found:
        raise ValueError("the clock pin of IB2 not found among the nets")
    text = text[:found.start()] + text[found.end():]
    gate = re.search(r"\( (\S*g_bank_clock\\?\[2\\?\]\S*u_icg) CLK \)", text)
    if not gate:
        raise ValueError("the clock pin of IB2's gate not found among the nets")
    return text[:gate.end()] + f" ( {found.group(1)} clk )" + text[gate.end():]


def swap_bus_pins(text):
    """Swap the places of ahb_hwdata[0] and ahb_hwdata[1], which keeps both on their edge."""
    patterns = {}
    places = {}
    for bit in (0, 1):
        patterns[bit] = re.compile(rf"(- ahb_hwdata\\?\[{bit}\\?\] \+ NET [^;]*?\+ (?:PLACED|FIXED) )(\(\s*-?\d+\s+-?\d+\s*\))")
        match = patterns[bit].search(text)
        if not match:
            raise ValueError(f"ahb_hwdata[{bit}] not found among the pins")
        places[bit] = match.group(2)
    for bit, other in ((0, 1), (1, 0)):
        text, count = patterns[bit].subn(lambda match: match.group(1) + places[other], text, count=1)
        if count != 1:
            raise ValueError(f"ahb_hwdata[{bit}] could not be moved")
    return text


CASES = [
    ("moved west pin", move_west_pin, "pin sides", "placed"),
    ("mirrored OB", turn_output_buffer, "macro orientation", "placed"),
    ("removed spare cluster", remove_cluster, "spare reach", "placed"),
    ("unfixed spares", unfix_spares, "spare cells", "placed"),
    ("die one site wider", widen_die, "footprint", "floorplan"),
    ("two AHB pins swapped", swap_bus_pins, "pin order", "placed"),
    ("IB2 clocked past its gate", bypass_bank_gate, "SRAM clock gates", "placed"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF written by the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF written by the placement stage")
    parser.add_argument("--part", required=True, help="part file of the layout")
    args = parser.parse_args()

    good = {}
    for target in ("floorplan", "placed"):
        with open(getattr(args, target)) as handle:
            good[target] = handle.read()
    with open(args.part, "rb") as handle:
        planned = "group" in tomllib.load(handle).get("pins", {})
    passed = 0
    failed = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, mutate, check, target in CASES:
            if check == "pin order" and not planned:
                print(f"floorplan_bad_inputs: {name}: skipped, the part draws its pins from a table, whose bad copies "
                      "the views cases cover")
                continue
            print(f"floorplan_bad_inputs: {name}")
            bad = os.path.join(folder, "bad.def")
            with open(bad, "w") as handle:
                handle.write(mutate(good[target]))
            files = {"floorplan": args.floorplan, "placed": args.placed, target: bad}
            run = subprocess.run([sys.executable, CHECK, "--floorplan", files["floorplan"], "--placed",
                                  files["placed"], "--part", args.part], capture_output=True, text=True)
            caught = run.returncode == 1 and f"check_floorplan: {check}: FAIL" in run.stdout
            for line in run.stdout.splitlines():
                if ": FAIL" in line:
                    print(f"  {line}")
            if caught:
                print(f"floorplan_bad_inputs: {name}: PASS (rejected by '{check}')")
                passed += 1
            else:
                print(f"floorplan_bad_inputs: {name}: FAIL (exit {run.returncode}, '{check}' did not fail)")
                failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
