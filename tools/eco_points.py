#!/usr/bin/env python3
"""Verdict and differing points of an equivalence report."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--verdict", required=True, choices=["EQUIVALENT", "NOT-EQUIVALENT"])
    parser.add_argument("--only", nargs="*", default=None,
                        help="instances at which every differing point must lie")
    args = parser.parse_args()

    try:
        report = json.load(open(args.report))
        verdict = report["verdict"]
        comparison = report["comparison"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"eco_points: FAIL, cannot read {args.report}: {error}")
    print(f"eco_points: {args.report}: {verdict}, {comparison.get('compare_points_compared')} points compared")
    if verdict != args.verdict:
        sys.exit(f"eco_points: FAIL, expected {args.verdict}")
    if args.only is None:
        print("eco_points: PASS")
        return

    # every differing point must be a pin of an edited instance, and every edit must show
    points = [d["golden"] for d in report["diagnosis"]["failing"]]
    if not points or comparison.get("differences_found") != len(points):
        sys.exit(f"eco_points: FAIL, {comparison.get('differences_found')} differences but {len(points)} listed")
    instances = {point.split(":")[0] for point in points}
    for point in points:
        print(f"eco_points: differs at {point}")
    outside = sorted(instances - set(args.only))
    unseen = sorted(set(args.only) - instances)
    if outside:
        sys.exit(f"eco_points: FAIL, differences outside the edits: {outside}")
    if unseen:
        sys.exit(f"eco_points: FAIL, edited instances that show no difference: {unseen}")
    print(f"eco_points: PASS, the {len(points)} differing points are the edited instances' pins")


if __name__ == "__main__":
    main()
