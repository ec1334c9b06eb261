#!/usr/bin/env python3
# =============================================================================
# flat_timing.py : slack and parasitics of the flat timing reports
# =============================================================================
"""Each problem is printed on a line of its own, headed FAIL and its kind:
report, slack, parasitics, unconstrained or unclocked. A report that is missing or cannot be read
fails as surely as a negative slack, and no figure is taken as zero.

An endpoint without a constraint passes only where the list given with
--unclocked names it for that mode, with a reason. A listed endpoint that
a mode's report does not name at both corners fails too, so the list holds
exactly what the reports show."""

import argparse
import math
import re
import sys
from pathlib import Path

CORNERS = ("slow", "fast")
CHECKS = ("setup", "hold")

SUMMARY_KEYS = ("setup_wns", "setup_tns", "hold_wns", "hold_tns", "unconstrained",
                "unannotated", "tile_unannotated", "partial", "tiles")


class ReportError(Exception):
    pass


# -----------------------------------------------------------------------------
# Report sections
# -----------------------------------------------------------------------------
def sections(text):
    """Section heading to body, for the lines that start with '== '."""
    found = {}
    heading = None
    for line in text.splitlines():
        if line.startswith("== "):
            heading = line[3:].strip()
            if heading in found:
                raise ReportError(f"section '{heading}' appears twice")
            found[heading] = []
        elif heading is not None:
            found[heading].append(line)
    return {name: "\n".join(lines) for name, lines in found.items()}


def section(found, name):
    if name not in found:
        raise ReportError(f"no section '{name}'")
    return found[name]


def value(body, label, kind, where):
    """The figure after a label at the start of a line, once only."""
    matches = re.findall(rf"^{re.escape(label)} (\S+)$", body, re.M)
    if len(matches) != 1:
        raise ReportError(f"{where}: {len(matches)} lines read '{label} ...', not one")
    text = matches[0]
    if kind is int:
        if not re.fullmatch(r"\d+", text):
            raise ReportError(f"{where}: '{label}' is '{text}', not a count")
        return int(text)
    if text == "none":
        raise ReportError(f"{where}: '{label}' is none, so no path was timed")
    try:
        number = float(text)
    except ValueError:
        raise ReportError(f"{where}: '{label}' is '{text}', not a number") from None
    if not math.isfinite(number):
        raise ReportError(f"{where}: '{label}' is '{text}'")
    # A rounded figure such as -0.00 is still a miss
    return -abs(number) if text.startswith("-") else number


# -----------------------------------------------------------------------------
# One mode
# -----------------------------------------------------------------------------
def read_report(path, mode):
    """Figures by corner, read from the sections and held to the summary."""
    if not path.is_file():
        raise ReportError(f"missing report {path}")
    text = path.read_text(errors="replace")
    errors = re.findall(r"^(?:Error|\[ERROR [^\]]*\]).*$", text, re.M)
    if errors:
        raise ReportError(f"{path}: the session stopped: {errors[0]}")
    found = sections(text)

    inputs = section(found, "inputs")
    if not re.search(rf"^mode {re.escape(mode)}$", inputs, re.M):
        raise ReportError(f"{path}: the inputs section names no mode {mode}")

    summaries = {}
    for line in section(found, "summary").splitlines():
        if line.startswith("flat_timing summary "):
            fields = dict(field.split("=", 1) for field in line.split()[2:] if "=" in field)
            summaries[fields.get("corner")] = fields
    run = re.search(r"^flat_timing: (\d+) s, peak memory (\d+ MB|unknown)$", text, re.M)
    if run is None:
        raise ReportError(f"{path}: no closing line with the run time, so the session did not finish")

    figures = {}
    for corner in CORNERS:
        where = f"{path.name} {corner}"
        parasitics = section(found, f"corner {corner}: parasitics")
        row = {
            "loaded": value(parasitics, "nets with loads", int, where),
            "unannotated": value(parasitics, "nets without parasitics", int, where),
            "tile_unannotated": value(parasitics, "nets without parasitics in the tiles", int, where),
            "partial": value(parasitics, "nets with parasitics on part of their loads", int, where),
        }
        if row["loaded"] == 0:
            raise ReportError(f"{where}: no net with loads was checked")
        for check in CHECKS:
            body = section(found, f"corner {corner}: {check}")
            row[f"{check}_wns"] = value(body, "worst slack", float, f"{where} {check}")
            row[f"{check}_tns"] = value(body, "total negative slack", float, f"{where} {check}")
        endpoints = section(found, f"corner {corner}: unconstrained endpoints")
        row["unconstrained"] = value(endpoints, "unconstrained endpoints", int, where)
        row["unconstrained_names"] = re.findall(r"^  (\S+)$", endpoints, re.M)
        if row["unconstrained"] and not row["unconstrained_names"]:
            raise ReportError(f"{where}: {row['unconstrained']} unconstrained endpoints, none named")

        summary = summaries.get(corner)
        if summary is None:
            raise ReportError(f"{where}: no summary line")
        if summary.get("mode") != mode:
            raise ReportError(f"{where}: the summary line names mode {summary.get('mode')}")
        row["tiles"] = int(summary["tiles"]) if summary.get("tiles", "").isdigit() else 0
        if row["tiles"] == 0:
            raise ReportError(f"{where}: the summary line counts no tile instance")
        for key in SUMMARY_KEYS:
            if key not in summary:
                raise ReportError(f"{where}: the summary line has no {key}")
            try:
                same = float(summary[key]) == row[key]
            except ValueError:
                same = False
            if not same:
                raise ReportError(f"{where}: the summary gives {key}={summary[key]}, the report {row[key]}")
        figures[corner] = row
    return figures, (int(run[1]), run[2])


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
def problems(mode, corner, row, unclocked):
    found = []
    for check in CHECKS:
        worst, total = row[f"{check}_wns"], row[f"{check}_tns"]
        if math.copysign(1.0, worst) < 0 or math.copysign(1.0, total) < 0:
            found.append(("slack", f"{mode} {corner} {check}: worst {worst:+.2f} ps, total {total:+.2f} ps"))
    if row["unannotated"] or row["partial"]:
        found.append(("parasitics",
                      f"{mode} {corner}: {row['unannotated']} nets without parasitics, "
                      f"{row['tile_unannotated']} of them in the tiles; "
                      f"{row['partial']} with parasitics on part of their loads"))
    listed = unclocked.get(mode, {})
    names = row["unconstrained_names"]
    others = [name for name in names if name not in listed]
    # Names beyond the fifty that a report prints are unknown, so unlisted
    others_count = len(others) + row["unconstrained"] - len(names)
    if others_count:
        found.append(("unconstrained",
                      f"{mode} {corner}: {others_count} endpoints without a constraint, "
                      f"as {', '.join(others[:3])}{' and more' if others_count > 3 else ''}"))
    for name in sorted(set(listed) - set(names)):
        found.append(("unclocked",
                      f"{mode} {corner}: listed endpoint {name} is not among the unconstrained ones"))
    return found


# -----------------------------------------------------------------------------
# Listed endpoints
# -----------------------------------------------------------------------------
def read_unclocked(path):
    """Mode to endpoint to reason, from lines of mode, endpoint and reason."""
    listed = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split(None, 2)
        if len(fields) < 3:
            raise ReportError(f"{path}:{number}: not a mode, an endpoint and a reason")
        mode, name, reason = fields
        if name in listed.setdefault(mode, {}):
            raise ReportError(f"{path}:{number}: {name} is listed twice for {mode}")
        listed[mode][name] = reason
    return listed


def table(rows):
    head = ("mode", "corner", "setup WNS", "setup TNS", "hold WNS", "hold TNS",
            "unannotated", "partial", "unconstrained")
    lines = [head]
    for (mode, corner), row in rows:
        lines.append((mode, corner,
                      f"{row['setup_wns']:.2f}", f"{row['setup_tns']:.2f}",
                      f"{row['hold_wns']:.2f}", f"{row['hold_tns']:.2f}",
                      str(row["unannotated"]), str(row["partial"]), str(row["unconstrained"])))
    widths = [max(len(line[column]) for line in lines) for column in range(len(head))]
    for line in lines:
        print("  ".join(cell.rjust(width) if column > 1 else cell.ljust(width)
                        for column, (cell, width) in enumerate(zip(line, widths))).rstrip())


def main(arguments):
    parser = argparse.ArgumentParser(description="Checks the flat timing reports, MODE.rpt in FOLDER.")
    parser.add_argument("folder", type=Path)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--unclocked", type=Path, required=True,
                        help="endpoints that may stay unconstrained, as MODE ENDPOINT REASON lines")
    options = parser.parse_args(arguments)

    rows, failures, runs = [], [], []
    try:
        unclocked = read_unclocked(options.unclocked)
    except (OSError, ReportError) as error:
        print(f"FAIL unclocked: {error}")
        print("flat timing: FAIL")
        return 1
    for mode in sorted(set(unclocked) - set(options.modes)):
        failures.append(("unclocked", f"the list names mode {mode}, which was not run"))
    for mode in options.modes:
        path = options.folder / f"{mode}.rpt"
        try:
            figures, run = read_report(path, mode)
        except ReportError as error:
            failures.append(("report", f"{mode}: {error}"))
            continue
        runs.append((mode, run))
        for corner in CORNERS:
            rows.append(((mode, corner), figures[corner]))
            failures.extend(problems(mode, corner, figures[corner], unclocked))

    if rows:
        table(rows)
    for (mode, corner), row in rows:
        for name in row["unconstrained_names"]:
            if name in unclocked.get(mode, {}):
                print(f"listed: {mode} {corner} {name}: {unclocked[mode][name]}")
    for mode, (seconds, memory) in runs:
        print(f"{mode}: {seconds} s, peak memory {memory}")
    for kind, message in failures:
        print(f"FAIL {kind}: {message}")
    print("flat timing:", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except Exception as error:  # a checker that breaks must not read as a finding
        print(f"flat_timing.py: {type(error).__name__}: {error}")
        sys.exit(2)
