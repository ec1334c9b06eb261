#!/usr/bin/env python3
# =============================================================================
# signoff_summary.py : sign-off verdicts and own checks in one table
# =============================================================================
"""Fails unless every sign-off verdict is SIGNOFF PASS or SIGNOFF OPEN and
every own check passed or has its key in signoff/pending. Own keys are
matched as check_flow_slack.py matches them."""

import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from check_flow_slack import pending_rows  # noqa: E402

USAGE = """usage: signoff_summary.py PENDING ENTRY ...
  verdict:NAME:LOG   the sign-off's log, judged by its last line
  check:KEY:LOG      an own check's log, with its exit status in LOG's
                     name ending in .status in place of .log"""

VERDICT = re.compile(r"SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)\b")


def verdict(log):
    if not log.is_file():
        return "FAIL", "missing log"
    lines = log.read_text(errors="replace").splitlines()
    last = lines[-1] if lines else ""
    match = VERDICT.match(last)
    if match is None:
        return "FAIL", f"no verdict on the last line: {last[:60]!r}"
    if match[1] == "PASS":
        return "PASS", last
    if match[1] == "OPEN":
        return "OPEN-listed", last
    return "FAIL", last


def check(key, log, rows, pending):
    status_file = log.with_suffix(".status")
    if not log.is_file():
        return "FAIL", "missing log"
    if not status_file.is_file():
        return "FAIL", f"missing exit status {status_file}"
    text = status_file.read_text().strip()
    if not text.isdigit():
        return "FAIL", f"unreadable exit status {text[:20]!r}"
    status = int(text)
    if status == 0:
        return "PASS", "exit 0"
    if key in rows:
        return "OPEN-listed", f"exit {status}, listed in {pending}"
    return "FAIL", f"exit {status}, not listed in {pending}"


def main(arguments):
    if len(arguments) < 2:
        print(USAGE)
        return 2
    pending = pathlib.Path(arguments[0])
    rows = pending_rows(pending, prefix="")

    # Entries
    entries = []
    for entry in arguments[1:]:
        fields = entry.split(":", 2)
        if len(fields) != 3 or fields[0] not in ("verdict", "check") or not fields[1]:
            print(f"signoff summary: unreadable entry {entry!r}")
            print(USAGE)
            return 2
        entries.append((fields[0], fields[1], pathlib.Path(fields[2])))

    # One line a check
    width = max(len(name) for _, name, _ in entries)
    log_width = max(len(str(log)) for _, _, log in entries)
    failed, notes = 0, []
    for kind, name, log in entries:
        if kind == "verdict":
            result, detail = verdict(log)
        else:
            result, detail = check(name, log, rows, pending)
            if result == "PASS" and name in rows:
                notes.append(f"note: {name} is listed in {pending} but passed in this run")
        failed += result == "FAIL"
        print(f"{name:<{width}}  {result:<11}  {str(log):<{log_width}}  {detail}")

    for note in notes:
        print(note)
    if failed:
        print(f"signoff summary: FAIL, {failed} of {len(entries)} checks failed")
        return 1
    print(f"signoff summary: PASS, {len(entries)} checks passed or listed")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
