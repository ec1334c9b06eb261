#!/usr/bin/env python3
# =============================================================================
# check_flow_slack.py : flow slack against the list of open items
# =============================================================================
"""Fails when a flow timing report shows negative setup or hold slack, or a
detailed-route log ends with router violations or unrouted nets, that
signoff/pending does not list. A row for a miss reads
    flow/LEVEL/STAGE/setup  reason in three words or more
and for a route flow/LEVEL/route/drc or flow/LEVEL/route/open (eco in
place of route for the ECO stage). A stage
named route takes the detailed router's log instead of a timing report, and
a stage named eco the ECO stage's log, whose output lines give the router
violations and whether every net is routed after its own detailed routes.
A listed figure that meets is printed as a note, since a level that is not
closed yet moves by some picoseconds between builds."""

import pathlib
import re
import sys


def pending_rows(path, prefix="flow/"):
    rows = {}
    if not path.exists():
        return rows
    for line in path.read_text().splitlines():
        words = line.split(None, 1)
        if words and words[0].startswith(prefix) and ":" not in words[0]:
            rows[words[0]] = words[1] if len(words) > 1 else ""
    return rows


def slacks(report):
    text = report.read_text()
    found = {}
    for kind, check in (("max", "setup"), ("min", "hold")):
        match = re.search(rf"^worst slack {kind} (-?[0-9.]+)", text, re.M)
        if match is None:
            raise ValueError(f"{report}: no 'worst slack {kind}' line")
        found[check] = float(match[1])
    return found


def route_figures(log):
    text = log.read_text()
    counts = re.findall(r"Number of violations = (\d+)", text)
    if not counts:
        raise ValueError(f"{log}: no router violation count")
    return {
        "drc": int(counts[-1]),
        "open": 1 if re.search(r"Design has unrouted nets", text) else 0,
    }


def eco_figures(log):
    text = log.read_text()
    outputs = re.findall(r"^eco: output .*router violations (\d+)", text, re.M)
    routed = re.findall(r"^eco: .*router violations \d+, routed (\d)", text, re.M)
    if not outputs or not routed:
        raise ValueError(f"{log}: no ECO output line with router violations")
    return {"drc": int(outputs[-1]), "open": 0 if routed[-1] == "1" else 1}


def main(arguments):
    if len(arguments) < 2:
        print("usage: check_flow_slack.py PENDING LEVEL:STAGE:REPORT ...")
        return 2
    rows = pending_rows(pathlib.Path(arguments[0]))
    used, failed = set(), False
    for entry in arguments[1:]:
        level, stage, report = entry.split(":", 2)
        report = pathlib.Path(report)
        if not report.exists():
            print(f"FAIL {level} {stage}: missing report {report}")
            failed = True
            continue
        try:
            if stage == "route":
                found = route_figures(report)
            elif stage == "eco":
                found = eco_figures(report)
            else:
                found = slacks(report)
        except ValueError as error:
            print(f"FAIL {level} {stage}: {error}")
            failed = True
            continue
        if stage in ("route", "eco"):
            for check, count in found.items():
                key = f"flow/{level}/{stage}/{check}"
                if count == 0:
                    print(f"PASS {key} 0")
                    if key in rows:
                        print(f"note: {key} is listed in signoff/pending but met in this build")
                elif key in rows:
                    used.add(key)
                    print(f"OPEN {key} {count} [{rows[key]}]")
                else:
                    print(f"FAIL {key} {count}, not listed in signoff/pending")
                    failed = True
            continue
        for check, slack in found.items():
            key = f"flow/{level}/{stage}/{check}"
            if slack >= 0:
                print(f"PASS {key} {slack:+.1f} ps")
                if key in rows:
                    print(f"note: {key} is listed in signoff/pending but met in this build")
            elif key in rows:
                used.add(key)
                print(f"OPEN {key} {slack:+.1f} ps [{rows[key]}]")
            else:
                print(f"FAIL {key} {slack:+.1f} ps, not listed in signoff/pending")
                failed = True
    print("flow slack:", "FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
