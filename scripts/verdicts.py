#!/usr/bin/env python3
# ============================================================================
# verdicts.py  Verdicts of make signoff, one line each
# ============================================================================
# Usage: verdicts.py REPORT.json.. STATUS..
#
# A REPORT.json is a sign-off report; its verdict line is printed as the
# command wrote it. A STATUS file holds the exit code of one project check
# (0 passes). A missing or unreadable file counts as a failure, never as a
# pass. The exit code is 0 only if every report says PASS and every check
# passed.

import json
import os
import sys


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: verdicts.py REPORT.json.. STATUS..")
    failed = 0
    print("\nVerdicts")
    for path in sys.argv[1:]:
        name = os.path.basename(os.path.dirname(path)) if path.endswith(".json") else os.path.basename(path)
        try:
            if path.endswith(".json"):
                report = json.load(open(path))
                verdict = report["verdict"]
                misses = [name for name, check in report["checks"].items()
                          if check.get("status") not in ("pass", "n/a")]
                text = verdict + (" (" + ", ".join(misses) + ")" if misses else "")
                ok = verdict == "PASS"
            else:
                code = int(open(path).read().strip())
                text = "pass" if code == 0 else f"fail (exit {code})"
                ok = code == 0
        except (OSError, ValueError, KeyError) as error:
            text, ok = f"fail (cannot read: {error})", False
        print(f"  {name:24s} {text}")
        failed += not ok
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
