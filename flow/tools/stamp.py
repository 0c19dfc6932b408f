#!/usr/bin/env python3
# ============================================================================
# stamp.py  content stamp of a flow stage's inputs
# ============================================================================
import argparse
import hashlib
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp", type=pathlib.Path)
    parser.add_argument("files", nargs="*", type=pathlib.Path)
    parser.add_argument("--value", action="append", default=[],
                        help="NAME=VALUE setting that the stage depends on")
    arguments = parser.parse_args()

    digest = hashlib.sha256()
    lines = []
    for value in sorted(arguments.value):
        lines.append(f"value {value}")
    for path in arguments.files:
        if not path.is_file():
            sys.exit(f"stamp.py: missing input {path}")
        file_digest = hashlib.sha256(path.read_bytes()).hexdigest()
        lines.append(f"{file_digest}  {path}")
    for line in lines:
        digest.update(line.encode() + b"\n")
    text = f"{digest.hexdigest()}\n" + "\n".join(lines) + "\n"

    # Leave the file and its date alone when nothing changed, so that make
    # rebuilds nothing after a fresh checkout.
    if arguments.stamp.is_file() and arguments.stamp.read_text() == text:
        return
    arguments.stamp.parent.mkdir(parents=True, exist_ok=True)
    arguments.stamp.write_text(text)
    print(f"stamp.py: {arguments.stamp} changed")


if __name__ == "__main__":
    main()
