#!/usr/bin/env python3
# ============================================================================
# sim_verdict.py  pass or fail of a check's simulation log
# ============================================================================
"""Read the verdict of one simulation log.

A log passes only with a 'WORD PASS' line, no 'WORD FAIL' line and a clean
simulator exit. With --expect-fail it must instead hold a 'WORD FAIL' line
and every given reason, from a simulation that ran to its end; a crash, a
time-out or a missing verdict is never taken as the expected failure.
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("word")
    parser.add_argument("--expect-fail", action="store_true")
    parser.add_argument("--reason", action="append", default=[])
    args = parser.parse_args()

    try:
        lines = open(args.log, errors="replace").read().splitlines()
    except OSError as error:
        print(f"{args.word} FAIL no log: {error}")
        return 1

    exit_line = [line for line in lines if line.startswith("simulation exit ")]
    exit_code = int(exit_line[-1].split()[2]) if exit_line else None
    passed = any(re.match(rf"{args.word} PASS\b", line) for line in lines)
    failed = [line for line in lines if re.match(rf"{args.word} FAIL\b", line)]
    for line in lines:
        if line.startswith(f"{args.word} ") and not line.startswith(f"{args.word} PASS"):
            print(line)

    if exit_code is None or exit_code >= 2:
        print(f"{args.word} FAIL simulation ended with exit {exit_code}, no verdict")
        for line in lines[-15:]:
            print("  " + line)
        return 1

    if args.expect_fail:
        missing = [reason for reason in args.reason if not any(reason in line for line in lines)]
        if not failed or passed:
            print(f"{args.word}: {args.log} passed, but must fail")
            return 1
        if missing:
            print(f"{args.word}: {args.log} failed without: {'; '.join(missing)}")
            return 1
        print(f"{args.word}: failed as it must ({failed[0]})")
        return 0

    if passed and not failed and exit_code == 0:
        return 0
    if not passed and not failed:
        print(f"{args.word} FAIL no verdict in {args.log}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
