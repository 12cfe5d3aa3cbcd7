#!/usr/bin/env python3
"""Worst-path tables for the run records"""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

LEVELS = ("iqc", "iqc_pair")
MODES = ("func", "shift")
CHECKS = (("setup", "SS"), ("hold", "FF"))


def fail(message):
    print(f"worst_paths: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def read_rows(folder, level, mode, corner):
    path = folder / f"{level}_{mode}_{corner}.tsv"
    if not path.is_file():
        fail(f"no paths of {level} {mode} at {corner} ({path} is missing)")
    with path.open() as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        fail(f"no paths of {level} {mode} at {corner} in {path}")
    for row in rows:
        if (row["level"], row["mode"], row["corner"]) != (level, mode, corner):
            fail(f"{path} holds a row of {row['level']} {row['mode']} {row['corner']}")
        try:
            float(row["slack_ps"])
        except ValueError:
            fail(f"{path}: slack '{row['slack_ps']}' is no number")
    return rows


def signoff_slack(folder, level, check, mode, corner):
    report = folder / level / "report.json"
    if not report.is_file():
        fail(f"no sign-off report {report}")
    figures = json.loads(report.read_text()).get("figures", {})
    name = f"{check}_slack_{mode}_{corner}_ns"
    if name not in figures:
        fail(f"{report} has no figure {name}")
    return 1000.0 * figures[name]


def stage_text(stage):
    match = re.fullmatch(r"(cell|net) (\S+)(?: \((\S+)\))?", stage)
    if not match:
        fail(f"unparsed stage '{stage}'")
    kind, name, master = match.groups()
    return f"{kind} ``{name}``" + (f" ({master})" if master else "")


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="folder of LEVEL_MODE_CORNER.tsv files")
    parser.add_argument("--signoff", type=Path, help="sign-off folder with LEVEL/report.json, for comparison")
    arguments = parser.parse_args()

    # Read every level, mode and corner, and fail on any without a path
    found = {}
    for level in LEVELS:
        for mode in MODES:
            for check, corner in CHECKS:
                found[level, mode, check] = read_rows(arguments.folder, level, mode, corner)
                print(f"worst_paths: {level} {mode} {check} at {corner}: {len(found[level, mode, check])} paths",
                      file=sys.stderr)

    # Print a table a level
    header = ["Mode", "Check", "Slack (ps)", "Start point", "End point", "Cells, launch included", "Largest stage", "Stage (ps)",
              "Share of path"]
    for level in LEVELS:
        rows = []
        for mode in MODES:
            for check, corner in CHECKS:
                for row in found[level, mode, check]:
                    rows.append([mode, f"{check} {corner}", row["slack_ps"], f"``{row['start']}``", f"``{row['end']}``",
                                 row["cells"], stage_text(row["stage"]), row["stage_ps"], f"{row['share_pct']}%"])
        print(table(f"Worst paths of {level}", header, rows))

    # Compare the worst slack of each check with sign-off's own
    if arguments.signoff:
        rows = []
        for level in LEVELS:
            for mode in MODES:
                for check, corner in CHECKS:
                    ours = min(float(row["slack_ps"]) for row in found[level, mode, check])
                    theirs = signoff_slack(arguments.signoff, level, check, mode, corner)
                    difference = round(ours - theirs, 1) + 0.0
                    rows.append([level, mode, f"{check} {corner}", f"{ours:.1f}", f"{theirs:.1f}", f"{difference:+.1f}"])
        print(table("Worst slack against sign-off, ps", ["Level", "Mode", "Check", "Here", "Sign-off", "Difference"], rows))


if __name__ == "__main__":
    main()
