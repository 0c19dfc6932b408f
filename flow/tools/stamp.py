#!/usr/bin/env python3
# ============================================================================
# stamp.py  content stamp of a flow stage's inputs
# ============================================================================
import argparse
import hashlib
import os
import pathlib
import sys


def stamp_name(path):
    # Inputs under the build folder or the design's folder are recorded by
    # their place there, so that a build folder made with a copy of the
    # design's settings can be moved into place and keep its stamps.
    text = str(path)
    for variable in ("BUILD_DIR", "DESIGN_DIR"):
        root = os.environ.get(variable, "").rstrip("/")
        if root and (text == root or text.startswith(root + "/")):
            return f"${variable}" + text[len(root):]
    return text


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
        lines.append(f"{file_digest}  {stamp_name(path)}")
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
