#!/usr/bin/env python3
import fnmatch
import re
import sys
from pathlib import Path

SLACK = re.compile(r"^\s*(-?\d+(?:\.\d+)?)\s+slack \((MET|VIOLATED)\)")


def fail(message):
    print(f"FAIL route: {message}")
    sys.exit(1)


def worst_slack(report):
    if not report.is_file():
        fail(f"cannot read {report}")
    slacks = [float(match.group(1)) for match in map(SLACK.match, report.read_text().splitlines()) if match]
    if not slacks:
        fail(f"no slack line in {report}")
    return min(slacks)


def pending_keys(path):
    if not path.is_file():
        return []
    keys = []
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def listed(keys, item):
    return any(fnmatch.fnmatchcase(item, key) or item.startswith(key + ":") for key in keys)


def main():
    if len(sys.argv) != 5:
        fail("usage: check_route.py NAME REPORTS_DIR STAGE PENDING")
    name, reports, stage, pending = sys.argv[1], Path(sys.argv[2]), sys.argv[3], Path(sys.argv[4])
    keys = pending_keys(pending)

    # the router's own markers
    drc_report = reports / f"{stage}_drc.rpt"
    if not drc_report.is_file():
        fail(f"cannot read {drc_report}")
    markers = drc_report.read_text().count("violation type")

    setup = worst_slack(reports / f"{stage}_setup.rpt")
    hold = worst_slack(reports / f"{stage}_hold.rpt")
    print(f"{name}: setup {setup:+.1f} ps, hold {hold:+.1f} ps, router markers {markers}")

    misses = []
    if setup < 0 and not listed(keys, f"{name}:slack:setup/func/SS"):
        misses.append(f"setup slack {setup:+.1f} ps is not listed in {pending}")
    if hold < 0 and not listed(keys, f"{name}:slack:hold/func/FF"):
        misses.append(f"hold slack {hold:+.1f} ps is not listed in {pending}")
    if markers and not listed(keys, f"{name}:routing"):
        misses.append(f"{markers} router markers are not listed in {pending}")
    if misses:
        fail("; ".join(misses))
    print(f"PASS route: {name}")


main()
