#!/usr/bin/env python3
"""Bad run folders of the column IR drop, each of which scripts/ir_column must fail."""

import argparse
import json
import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(ROOT, "scripts", "ir_column")
SLOTS = 14


def report(vdd, vss):
    """A report of sign-off's ir alone, as a run that passed writes it."""
    def item(rail, pct):
        return {"name": f"drop/{rail}", "status": "pass" if pct <= 3 else "fail",
                "text": f"{pct} % (at most 3), {pct * 6.3:.1f} mV at u_scatter.u_ib0.u_ram (10.52, 151.248)"}
    worst = max(vdd, vss)
    return {
        "version": "1.6d", "name": "mlse_1g_tall", "top": "mlse", "verdict": "PARTIAL", "release": False,
        "not_run": [], "figures": {"ir_drop_pct": worst},
        "checks": {"ir": {
            "status": "pass" if worst <= 3 else "fail", "seconds": 1700.0,
            "items": [item("VDD", vdd), item("VSS", vss)],
            "figures": {"ir_drop_pct": {"value": worst, "recorded": False, "scale": None},
                        "ir_drop_mv": {"value": worst * 6.3, "recorded": False, "scale": None}},
            "notes": ["static, with ideal supplies: VDD at the 12 points of power.sources; VSS at the 12 points of "
                      "power.sources"]}},
        "inputs": {}}


def no_vss_item(data):
    """Drop the VSS item."""
    data["checks"]["ir"]["items"] = [item for item in data["checks"]["ir"]["items"] if item["name"] != "drop/VSS"]
    return data


def vdd_over_limit(data):
    """Give VDD a drop of 3.2%, which sign-off itself judges a fail."""
    data["checks"]["ir"]["items"][0]["text"] = "3.2 % (at most 3), 20.2 mV at u_scatter.u_ib0.u_ram (10.52, 151.248)"
    data["checks"]["ir"]["items"][0]["status"] = "fail"
    data["checks"]["ir"]["status"] = "fail"
    data["checks"]["ir"]["figures"]["ir_drop_pct"]["value"] = 3.2
    data["verdict"] = "FAIL"
    return data


def no_figure(data):
    """Drop the ir_drop_pct figure."""
    del data["checks"]["ir"]["figures"]["ir_drop_pct"]
    return data


def errored(data):
    """Give the verdict of a configuration that could not be read."""
    data["verdict"] = "ERROR"
    return data


def write_runs(folder, slot=None, change=None):
    for number in range(SLOTS):
        run = os.path.join(folder, f"ir_slot_{number}")
        os.makedirs(run, exist_ok=True)
        data = report(round(1.85 + 0.01 * number, 4), 1.69)
        if number == slot:
            if change is None:
                continue
            data = change(data)
        with open(os.path.join(run, "report.json"), "w") as handle:
            json.dump(data, handle)


def run(folder, part):
    result = subprocess.run([CHECK, "--part", part, "--out", folder, "--report-only"], capture_output=True, text=True)
    return result.returncode, (result.stdout + result.stderr).strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--part", default="flow/parts/mlse_1g_tall.toml")
    args = parser.parse_args()

    failures = 0
    cases = (
        ("slot 5 without the VSS item", 5, no_vss_item, "no drop/VSS item"),
        ("slot 8 with 3.2% on VDD", 8, vdd_over_limit, "slot 8: VDD drop 3.200 % over the limit of 3 %"),
        ("slot 2 without the ir_drop_pct figure", 2, no_figure, "no ir_drop_pct figure"),
        ("slot 11 with verdict ERROR", 11, errored, "not a finished run"),
        ("slot 3 without a report", 3, None, "slot 3: cannot read"),
    )
    with tempfile.TemporaryDirectory() as folder:
        write_runs(folder)
        code, output = run(folder, args.part)
        print(f"ir_column_bad_inputs: good runs: {'PASS' if code == 0 else 'FAIL'}", flush=True)
        if code != 0:
            print(output)
            failures += 1

    for name, slot, change, expected in cases:
        with tempfile.TemporaryDirectory() as folder:
            write_runs(folder, slot, change)
            code, output = run(folder, args.part)
        lines = [line for line in output.splitlines() if "FAIL" in line]
        caught = code == 1 and any(expected in line for line in lines)
        print(f"ir_column_bad_inputs: {name}: {'PASS' if caught else 'FAIL'} (exit {code})", flush=True)
        for line in lines:
            print(f"  {line}")
        if not caught:
            print(output)
            failures += 1

    print(f"ir_column_bad_inputs: {len(cases) + 1 - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
