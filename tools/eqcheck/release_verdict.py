#!/usr/bin/env python3
"""Verdicts of the unit jobs of make equiv-release, each of which must end EQUIVALENT."""

import json
import sys
from pathlib import Path


def verdict(job):
    report = job / "report.json"
    if not report.is_file():
        return None, f"no report ({job / 'eqcheck.log'})"
    data = json.loads(report.read_text())
    return data, f"{data.get('verdict')} (exit {data.get('exit_code')})"


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: release_verdict.py DIR UNIT...")
    folder = Path(sys.argv[1])
    failures = 0
    for unit in sys.argv[2:]:
        data, text = verdict(folder / unit)
        if data is None or data.get("exit_code") != 0:
            failures += 1
            print(f"equiv-release: FAIL {unit}: {text}: expected EQUIVALENT")
        else:
            print(f"equiv-release: pass {unit}: {text}")
    if failures:
        sys.exit(f"equiv-release: {failures} of {len(sys.argv) - 2} jobs did not end EQUIVALENT")
    print(f"equiv-release: all {len(sys.argv) - 2} jobs ended EQUIVALENT")


if __name__ == "__main__":
    main()
