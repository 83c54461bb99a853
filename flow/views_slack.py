#!/usr/bin/env python3
"""Worst slack that each written mode's constraints give on the hand-off netlist, beside sign-off's."""

import argparse
import json
import sys
from pathlib import Path

CORNERS = {"slow": "SS", "fast": "FF"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("work", type=Path, help="folder of the read-back results")
    parser.add_argument("report", type=Path, help="a sign-off report.json")
    parser.add_argument("modes", nargs="+")
    arguments = parser.parse_args()

    figures = None
    if arguments.report.exists():
        figures = json.loads(arguments.report.read_text()).get("figures")
        if figures is None:
            sys.exit(f"views_slack: {arguments.report} holds no figures")
        print(f"Worst slack (ps), the written constraints on the flow's parasitics beside sign-off's figure in "
              f"{arguments.report}, which comes from its own extraction")
    else:
        print(f"No sign-off report at {arguments.report}: there is no sign-off figure to compare with.")
        print("Worst slack (ps) of the written constraints on the flow's parasitics")

    print(f"  {'mode':6} {'corner':6} {'setup':>8} {'sign-off':>9} {'hold':>8} {'sign-off':>9}")
    for mode in arguments.modes:
        for corner, label in CORNERS.items():
            result = arguments.work / f"readback_{mode}_{corner}.slack"
            if not result.exists():
                sys.exit(f"views_slack: no read-back result {result}")
            _, _, setup, hold = result.read_text().split()
            row = [f"{float(setup):+8.1f}", "", f"{float(hold):+8.1f}", ""]
            if figures is not None:
                for column, side in ((1, "setup"), (3, "hold")):
                    value = figures.get(f"{side}_slack_{mode}_{label}_ns")
                    row[column] = "none" if value is None else f"{value * 1000:+9.1f}"
            print(f"  {mode:6} {label:6} {row[0]:>8} {row[1]:>9} {row[2]:>8} {row[3]:>9}")


if __name__ == "__main__":
    main()
