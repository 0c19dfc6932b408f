#!/usr/bin/env python3
# ============================================================================
# keep_spef.py  put a new extraction in place unless only its date differs
# ============================================================================
# OpenRCX writes the time of the run into the SPEF header (*DATE). Stages
# that read an extraction are stamped by its content, so an extraction
# run again on the same database, as make does whenever extract.tcl is
# newer than the SPEF (a fresh checkout beside a kept build folder), would
# change every later stage's stamp and rebuild them. A new extraction
# that equals the old one in every line but *DATE is dropped and the old
# file is kept with a new date.

import os
import sys


def body(path):
    with open(path, "rb") as handle:
        return [line for line in handle if not line.startswith(b"*DATE ")]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: keep_spef.py NEW OLD")
    new, old = sys.argv[1:]
    if not os.path.isfile(new):
        sys.exit(f"keep_spef.py: missing extraction {new}")
    with open(new, "rb") as handle:
        if not any(line.startswith(b"*DATE ") for line in handle):
            sys.exit(f"keep_spef.py: {new} has no *DATE line; not a SPEF header as expected")
    if os.path.isfile(old) and body(new) == body(old):
        os.remove(new)
        os.utime(old)
        print(f"keep_spef.py: {old} unchanged but for its date; kept")
        return
    os.replace(new, old)


if __name__ == "__main__":
    main()
