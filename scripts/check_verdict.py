#!/usr/bin/env python3
"""Print an own check's verdict from its exit status and its log.

A check passes when it exits 0, prints at least one passing line and no failing one. It is not applicable
when it exits 0 and says so, with no passing or failing line. Every other outcome fails, including an exit 0
with no verdict at all.
"""
import re
import sys

PASS_LINE = re.compile(r"^(PASS\b|PASSED\b|[\w-]+: PASS\b)")
FAIL_LINE = re.compile(r"^(FAIL\b|FAILED\b|ERROR\b|[\w-]+: FAIL\b)")
NOT_APPLICABLE_LINE = re.compile(r"^NOT APPLICABLE\b")


def verdict(status, lines):
    passed = any(PASS_LINE.match(line) for line in lines)
    failed = any(FAIL_LINE.match(line) for line in lines)
    not_applicable = any(NOT_APPLICABLE_LINE.match(line) for line in lines)
    if status != 0:
        return "FAIL", f"exit status {status}"
    if failed:
        return "FAIL", "a failing line in the log"
    if not_applicable and not passed:
        return "NOT APPLICABLE", ""
    if passed and not not_applicable:
        return "PASS", ""
    if passed:
        return "FAIL", "both passing lines and not applicable"
    return "FAIL", "no verdict in the log"


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: check_verdict.py CHECK STATUS LOG")
    check, status, log = sys.argv[1], int(sys.argv[2]), sys.argv[3]
    try:
        with open(log, errors="replace") as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        print(f"FAIL {check} (log unreadable: {error})")
        sys.exit(1)
    word, reason = verdict(status, lines)
    print(f"{word} {check}" + (f" ({reason}, see {log})" if reason else ""))
    sys.exit(1 if word == "FAIL" else 0)


if __name__ == "__main__":
    main()
