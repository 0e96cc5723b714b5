#!/usr/bin/env python3
"""Verdicts of the unit jobs of make equiv-release, against what each must give."""

import json
import sys
from pathlib import Path

# The upscaler with its stall inputs apart differs from release 2.0 at its lookahead gates' enables,
# and only while the two stall copies differ, which the top never gives.
SET_ASIDE_UNIT = "sru_upscale"
SET_ASIDE_POINTS = {f"g_lane[{lane}].u_ahead_gate.u_icg:input" for lane in range(3)}


def verdict(job):
    report = job / "report.json"
    if not report.is_file():
        return None, f"no report ({job / 'eqcheck.log'})"
    data = json.loads(report.read_text())
    return data, f"{data.get('verdict')} (exit {data.get('exit_code')})"


def check_set_aside(data):
    diagnosis = data.get("diagnosis") or {}
    if data.get("exit_code") != 1:
        return "expected NOT-EQUIVALENT at the lookahead enables"
    if diagnosis.get("undecided", 0) != 0 or diagnosis.get("open"):
        return f"{diagnosis.get('undecided')} points undecided"
    points = {entry["golden"] for entry in diagnosis.get("failing", [])}
    if points != SET_ASIDE_POINTS:
        return f"differs at {sorted(points)}"
    for entry in diagnosis["failing"]:
        leaves = entry.get("leaves", {})
        if leaves.get("stall") == leaves.get("stall_lane"):
            return f"{entry['golden']} differs with both stall copies at {leaves.get('stall')}"
    return ""


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: release_verdict.py DIR UNIT...")
    folder = Path(sys.argv[1])
    failures = 0
    for unit in sys.argv[2:]:
        data, text = verdict(folder / unit)
        if data is None:
            problem = text
        elif unit == SET_ASIDE_UNIT:
            problem = check_set_aside(data)
            text += ", differs at the three lookahead enables only, with stall low and stall_lane high"
        else:
            problem = "" if data.get("exit_code") == 0 else "expected EQUIVALENT"
        if problem:
            failures += 1
            print(f"equiv-release: FAIL {unit}: {text}: {problem}")
        else:
            print(f"equiv-release: pass {unit}: {text}")
    if failures:
        sys.exit(f"equiv-release: {failures} of {len(sys.argv) - 2} jobs did not end as required")
    print(f"equiv-release: all {len(sys.argv) - 2} jobs ended as required")


if __name__ == "__main__":
    main()
