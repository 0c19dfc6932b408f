#!/usr/bin/env python3
# ============================================================================
# check_log.py  stage log findings that must stop the flow
# ============================================================================

import re
import sys

# An SDC object that matches nothing is only a warning in OpenSTA
FINDINGS = [
    (re.compile(r"\[WARNING STA-\d+\].*\bnot found\b"), "constraint names nothing"),
    (re.compile(r"\[WARNING STA-\d+\].*\bno (?:ports|pins|cells|nets|clocks) matched\b", re.I),
     "constraint names nothing"),
    (re.compile(r"\[ERROR [A-Z]+-\d+\]"), "tool error"),
    (re.compile(r"^CHECK FAIL"), "design check failed"),
]

if len(sys.argv) != 2:
    sys.exit("usage: check_log.py LOG")

failures = []
with open(sys.argv[1], errors="replace") as handle:
    for number, line in enumerate(handle, start=1):
        for pattern, meaning in FINDINGS:
            if pattern.search(line):
                failures.append(f"{sys.argv[1]}:{number}: {meaning}: {line.rstrip()}")

for failure in failures:
    print(failure)
sys.exit(1 if failures else 0)
