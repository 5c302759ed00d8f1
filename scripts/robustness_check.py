#!/usr/bin/env python3
"""Reads the report.json of a sign-off run: whether the run read the given files, and whether every check
that it ran passed."""
import argparse
import hashlib
import json
import os
import sys
from pathlib import Path


def load(path):
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        sys.exit(f"robustness: {path}: {error}")
    if not isinstance(report, dict):
        sys.exit(f"robustness: {path}: not a report")
    return report


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def inputs(report, files):
    recorded = report.get("inputs")
    if not isinstance(recorded, dict) or not recorded:
        return ["the report lists no inputs"]
    faults = []
    for name in files:
        name = os.path.normpath(name)
        try:
            actual = sha256(name)
        except OSError as error:
            faults.append(f"{name}: {error.strerror}")
            continue
        if name not in recorded:
            faults.append(f"{name} ({actual[:12]}) is not among the run's inputs")
        elif recorded[name] != actual:
            faults.append(f"{name}: the run read {str(recorded[name])[:12]}, the file is {actual[:12]}")
        else:
            print(f"robustness: the run read {name} ({actual[:12]})")
    return faults


# A check passes, or is n/a with a reason where it is not one of the expected checks, which must pass. An
# open check fails too, because a pending row excuses nothing in this run, except a tool row: a miss that
# the sign-off itself makes, for which a check of the project's stands in, is printed and not judged.
def checks(report, expected):
    results = report.get("checks")
    if not isinstance(results, dict) or not results:
        return ["the report holds no checks"]
    faults = [f"{name}: not in the report" for name in expected if name not in results]
    if report.get("early"):
        faults.append("the report is of an early run")
    if report.get("verdict") not in ("PASS", "OPEN", "PARTIAL"):
        faults.append(f"verdict {report.get('verdict')}")
    for name, result in results.items():
        status = result.get("status")
        items = result.get("items")
        if not isinstance(items, list):
            faults.append(f"{name}: no items")
            continue
        missed = [item for item in items if item.get("status") != "pass"]
        tool = [item for item in missed if str(item.get("pending", "")).startswith("tool:")]
        for item in tool:
            print(f"robustness: {name}: {item.get('status')} {item.get('name')} under a tool row: {item.get('text')}")
        missed = [item for item in missed if item not in tool]
        if status == "open" and tool and not missed:
            continue
        if status == "n/a" and not missed and name not in expected:
            if not result.get("notes"):
                faults.append(f"{name}: n/a without a reason")
            continue
        if status != "pass" or missed or not items:
            faults.append(f"{name}: {status}, {len(items) - len(missed)} of {len(items)} items passed")
        for item in missed:
            line = f"  {item.get('status')} {item.get('name')}: {item.get('text')}"
            if "pending" in item:
                line += " [pending, not excused here]"
            faults.append(line)
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    read = commands.add_parser("inputs", help="each file is among the run's inputs, with its sha256")
    read.add_argument("report")
    read.add_argument("files", nargs="+")
    judge = commands.add_parser("checks", help="every expected check passed, and any other passed or is n/a with a reason")
    judge.add_argument("report")
    judge.add_argument("--expect", nargs="*", default=[], help="checks that must be in the report and pass")
    arguments = parser.parse_args()

    report = load(arguments.report)
    if arguments.command == "inputs":
        faults = inputs(report, arguments.files)
    else:
        faults = checks(report, arguments.expect)

    for fault in faults:
        print(f"robustness: {arguments.report}: {fault}")
    if faults:
        return 1
    if arguments.command == "checks":
        statuses = [result["status"] for result in report["checks"].values()]
        print(f"robustness: {arguments.report}: {statuses.count('pass')} checks passed, {statuses.count('open')} open "
              f"under a tool row, {statuses.count('n/a')} n/a")
    return 0


if __name__ == "__main__":
    sys.exit(main())
