#!/usr/bin/env python3
"""A bench run that must fail: the patched bench on the base RTL, or the bench on a changed design"""

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(
        description="Pass when the bench ran in full and at least one run failed with a verdict")
    parser.add_argument("report", type=Path, help="report.json of a signoff bench run")
    parser.add_argument("--label", required=True, help="what the bench ran on, for the messages")
    parser.add_argument("--assertions", action="store_true",
                        help="count a failed RTL assertion as a verdict, besides BENCH FAIL")
    options = parser.parse_args()
    label = options.label

    # read the bench check
    try:
        report = json.loads(options.report.read_text())
        bench = report["checks"]["bench"]
        items = bench["items"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"{label}: FAIL, no bench result in {options.report}: {error}")
        return 1

    # sort the runs from the other items
    runs = [item for item in items if item["name"].startswith("run/")]
    failed = [item for item in runs if item["status"] != "pass"]
    others = [item for item in items if not item["name"].startswith("run/") and item["status"] != "pass"]
    for item in runs:
        print(f"{label}: {item['name'][4:]}: {item['status']}, {item['text'][:100]}")

    # A run that could not be built or started proves nothing about the cases.
    if not runs or others:
        for item in others:
            print(f"{label}: {item['name']} {item['status']}: {item['text'][:200]}")
        print(f"{label}: FAIL, the bench did not run in full")
        return 1
    verdicts = ["BENCH FAIL"] + (["Assertion failed"] if options.assertions else [])
    unexplained = [item for item in failed if not any(verdict in item["text"] for verdict in verdicts)]
    if unexplained:
        print(f"{label}: FAIL, runs ended without a verdict: "
              + ", ".join(item["name"][4:] for item in unexplained))
        return 1
    if not failed:
        print(f"{label}: FAIL, every run passes, so the bench does not see the change")
        return 1
    print(f"{label}: PASS, {len(failed)} of {len(runs)} runs fail as they must")
    return 0


if __name__ == "__main__":
    sys.exit(main())
