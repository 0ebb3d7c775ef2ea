#!/usr/bin/env python3
"""Stamp of input contents, rewritten only when they change."""

import argparse
import hashlib
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="*")
    parser.add_argument("--text", action="append", default=[],
                        help="a setting that counts like a file")
    args = parser.parse_args()

    lines = []
    for name in args.inputs:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"content_stamp: input {name} is missing")
        digest = hashlib.sha256(path.read_bytes()).hexdigest()
        lines.append(f"{digest}  {name}")
    for text in args.text:
        digest = hashlib.sha256(text.encode()).hexdigest()
        lines.append(f"{digest}  text:{text}")
    content = "\n".join(lines) + "\n"

    stamp = pathlib.Path(args.stamp)
    if stamp.is_file() and stamp.read_text() == content:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(content)


if __name__ == "__main__":
    main()
