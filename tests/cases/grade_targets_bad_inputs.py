#!/usr/bin/env python3
"""Bad copies of a final layout's clock report and DEF, each of which scripts/grade_targets must fail."""

import argparse
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(ROOT, "scripts", "grade_targets")


def late_tree(text):
    """Give clk at SS the mean insertion of release 1.2, 344.2 ps."""
    pattern = re.compile(r"^(clk\s+ss\s+registers\s+\d+\s+insertion min\s+\S+\s+mean\s+)\S+", re.M)
    changed, count = pattern.subn(r"\g<1>344.2", text, count=1)
    if count != 1:
        raise ValueError("no line for clk at ss in the clock report")
    return changed


def no_clock_line(text):
    """Drop the line of clk at SS."""
    changed, count = re.subn(r"^clk\s+ss\s+registers.*\n", "", text, count=1, flags=re.M)
    if count != 1:
        raise ValueError("no line for clk at ss in the clock report")
    return changed


def many_hold_buffers(text):
    """Add 1,001 hold buffers, which the rules count as functional when they drive no scan input or SRAM."""
    components = "".join(f"- hold_case{i} BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;\n" for i in range(1001))
    count_match = re.search(r"\nCOMPONENTS (\d+) ;", text)
    if not count_match:
        raise ValueError("no COMPONENTS section")
    text = text.replace(count_match.group(0), f"\nCOMPONENTS {int(count_match.group(1)) + 1001} ;", 1)
    return text.replace("END COMPONENTS", components + "END COMPONENTS", 1)


def run(clock, def_file):
    result = subprocess.run([CHECK, "--clock", clock, "--def", def_file], capture_output=True, text=True)
    return result.returncode, (result.stdout + result.stderr).strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--clock", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()
    with open(args.clock) as handle:
        clock_text = handle.read()
    with open(args.def_file) as handle:
        def_text = handle.read()

    failures = 0
    code, output = run(args.clock, args.def_file)
    print(f"grade_targets_bad_inputs: good layout: {'PASS' if code == 0 else 'FAIL'}")
    if code != 0:
        print(output)
        failures += 1

    cases = (
        ("clock report with a mean insertion of 344.2 ps", late_tree, None, "clk insertion at SS: FAIL"),
        ("clock report without the line of clk at SS", no_clock_line, None, "no line for clk at ss"),
        ("DEF with 1,001 more hold buffers", None, many_hold_buffers,
         "hold buffers on functional paths: FAIL"),
    )
    with tempfile.TemporaryDirectory() as folder:
        for name, clock_change, def_change, expected in cases:
            clock = args.clock
            def_file = args.def_file
            if clock_change:
                clock = os.path.join(folder, "clock.rpt")
                with open(clock, "w") as handle:
                    handle.write(clock_change(clock_text))
            if def_change:
                def_file = os.path.join(folder, "bad.def")
                with open(def_file, "w") as handle:
                    handle.write(def_change(def_text))
            code, output = run(clock, def_file)
            caught = code != 0 and expected in output
            lines = [line for line in output.splitlines() if expected in line] or output.splitlines()[-1:]
            print(f"grade_targets_bad_inputs: {name}: {'PASS' if caught else 'FAIL'} "
                  f"({'rejected' if code else 'accepted'}: {lines[0] if lines else 'no output'})")
            failures += not caught
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
