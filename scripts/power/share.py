#!/usr/bin/env python3
"""Standard cells' share of a sign-off run's power, against its limit."""

import argparse
import json
import math
import sys


def figure(figures, name):
    if name not in figures:
        raise ValueError(f"no figure {name}")
    value = figures[name]
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise ValueError(f"figure {name} is not a number: {value!r}")
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--max", type=float, default=26.7, help="limit in mW")
    arguments = parser.parse_args()

    try:
        with open(arguments.report) as stream:
            report = json.load(stream)
        figures = report.get("figures") if isinstance(report, dict) else None
        if not isinstance(figures, dict):
            raise ValueError("no figures")
        total = figure(figures, "power_mw")
        macros = figure(figures, "macro_power_mw")
        if not 0 <= macros <= total:
            raise ValueError(f"macro_power_mw {macros} is not within power_mw {total}")
    except (OSError, ValueError) as error:
        print(f"FAIL  standard cells  {arguments.report}: {error}")
        return 1

    cells = total - macros
    verdict = "PASS" if cells <= arguments.max else "FAIL"
    print(f"{verdict}  standard cells  {cells:.2f} mW (power_mw {total:.2f} less macro_power_mw {macros:.2f}), "
          f"limit {arguments.max:.2f} mW, {report.get('name', 'unnamed run')}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
