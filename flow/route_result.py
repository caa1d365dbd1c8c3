#!/usr/bin/env python3
"""Fails on router DRC violations or on negative slack after routing."""

import argparse
import re
import sys
from pathlib import Path


def drc_count(report):
    text = report.read_text(errors="replace")
    return len(re.findall(r"^\s*violation type:", text, re.MULTILINE | re.IGNORECASE))


def slack(log):
    text = log.read_text(errors="replace")
    figures = {}
    for name, pattern in (("setup", r"^worst slack max\s+(\S+)"), ("hold", r"^worst slack min\s+(\S+)"),
                          ("tns", r"^tns max\s+(\S+)")):
        found = re.findall(pattern, text, re.MULTILINE)
        if found:
            figures[name] = float(found[-1])
    corners = {}
    for corner, setup, hold, tns in re.findall(
            r"^corner (\S+) worst slack max (\S+) min (\S+) tns max (\S+)$", text, re.MULTILINE):
        corners[corner] = {"setup": float(setup), "hold": float(hold), "tns": float(tns)}
    return figures, corners


def timing_corners(settings):
    """The corners that the level's layout sessions load, from its settings."""
    if not settings.is_file():
        return None
    found = re.search(r"^set timing_corners \{([^}]*)\}", settings.read_text(), re.MULTILINE)
    return found.group(1).split() if found else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--build", type=Path, default=Path("build"))
    parser.add_argument("--drc", action="store_true")
    parser.add_argument("--slack", action="store_true")
    options = parser.parse_args()
    folder = options.build / options.level
    failed = False

    if options.drc:
        report = folder / "route_drc.rpt"
        if not report.is_file():
            print(f"{options.level}: FAIL, {report} is missing")
            return 1
        count = drc_count(report)
        print(f"{options.level}: {count} router DRC violations")
        failed |= count > 0

    if options.slack:
        # The ECO step after the router writes the last reports of the stage.
        log = folder / "logs" / "route_eco.log"
        if not log.is_file():
            log = folder / "logs" / "route.log"
        figures, corners = slack(log)
        if "setup" not in figures or "hold" not in figures:
            print(f"{options.level}: FAIL, the route log has no slack report")
            return 1
        expected = timing_corners(Path("flow") / options.level / "settings.tcl")
        if expected is None:
            print(f"{options.level}: FAIL, flow/{options.level}/settings.tcl sets no timing_corners")
            return 1
        missing = [corner for corner in corners if corner not in expected]
        if missing:
            print(f"{options.level}: FAIL, the log reports corners {missing} that the settings do not load")
            return 1
        # The session loads every corner, so its worst slack is the worst over them.
        print(f"{options.level}: WNS {figures['setup']:.1f} ps, TNS {figures.get('tns', 0.0):.1f} ps, "
              f"worst hold {figures['hold']:.1f} ps over corners {' '.join(expected)}")
        if corners and abs(min(values["setup"] for values in corners.values()) - figures["setup"]) > 0.1:
            print(f"{options.level}: FAIL, the worst setup slack {figures['setup']:.1f} ps is not the worst "
                  "of the corners' own figures")
            return 1
        for corner, values in corners.items():
            print(f"{options.level}: {corner} WNS {values['setup']:.1f} ps, TNS {values['tns']:.1f} ps, "
                  f"worst hold {values['hold']:.1f} ps")
            failed |= values["setup"] < 0 or values["hold"] < 0
        failed |= figures["setup"] < 0 or figures["hold"] < 0

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
