#!/usr/bin/env python3
"""Bad copies of a placed DEF, each of which scripts/check_floorplan must fail."""

import argparse
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(ROOT, "scripts", "check_floorplan")


def move_west_pin(text):
    """Move west_in_valid from the west edge to the middle of the north edge."""
    die = [int(v) for v in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                     text).groups()]
    pattern = re.compile(r"(- west_in_valid \+ NET .*?\+ PLACED \()\s*-?\d+\s+-?\d+\s*(\)\s+)\w+", re.S)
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


CASES = [
    ("moved west pin", move_west_pin, "pin sides"),
    ("mirrored OB", turn_output_buffer, "macro orientation"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF written by the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF written by the placement stage")
    args = parser.parse_args()

    with open(args.placed) as handle:
        good = handle.read()
    passed = 0
    failed = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, mutate, check in CASES:
            print(f"floorplan_bad_inputs: {name}")
            bad = os.path.join(folder, "bad.def")
            with open(bad, "w") as handle:
                handle.write(mutate(good))
            run = subprocess.run([sys.executable, CHECK, "--floorplan", args.floorplan, "--placed", bad],
                                 capture_output=True, text=True)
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
