#!/usr/bin/env python3
"""Swept gates of an ECO against the except list of its frozen table"""

import argparse
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", help="sign-off configuration with the [frozen] table")
    parser.add_argument("swept", help="the ECO stage's list of swept gates, one name a line")
    args = parser.parse_args()

    # Read both lists
    with open(args.config, "rb") as handle:
        frozen = tomllib.load(handle).get("frozen")
    if frozen is None or "except" not in frozen:
        print(f"check_swept: FAIL {args.config} has no [frozen] except list")
        return 1
    listed = [name for name in frozen["except"] if "*" not in name]
    patterns = [name for name in frozen["except"] if "*" in name]
    with open(args.swept) as handle:
        swept = [line.strip() for line in handle if line.strip()]
    if not swept:
        print(f"check_swept: FAIL {args.swept} is empty")
        return 1
    print(f"check_swept: {len(listed)} gates and {len(patterns)} register patterns listed, {len(swept)} gates swept")

    # Compare them name by name
    status = 0
    for name in sorted(set(swept) - set(listed)):
        print(f"check_swept: FAIL {name} was swept and is not listed")
        status = 1
    for name in sorted(set(listed) - set(swept)):
        print(f"check_swept: FAIL {name} is listed and was not swept")
        status = 1
    if len(set(listed)) != len(listed):
        print("check_swept: FAIL a gate is listed twice")
        status = 1
    if status == 0:
        print("check_swept: PASS the except list holds exactly the swept gates")
    return status


if __name__ == "__main__":
    sys.exit(main())
