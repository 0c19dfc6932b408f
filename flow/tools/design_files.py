#!/usr/bin/env python3
# ============================================================================
# design_files.py  RTL file list of a design description
# ============================================================================

import json
import sys

if len(sys.argv) != 2:
    sys.exit("usage: design_files.py designs/NAME.json")

try:
    with open(sys.argv[1]) as handle:
        files = json.load(handle)["files"]
except (OSError, KeyError, ValueError) as error:
    print(f"design_files.py: no RTL list in {sys.argv[1]}: {error}", file=sys.stderr)
    print("MISSING_RTL_LIST")
    sys.exit(1)

print(" ".join(files))
