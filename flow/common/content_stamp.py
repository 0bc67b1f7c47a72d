#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# content_stamp.py
# Checksum stamp that changes only with its inputs' content
# ----------------------------------------------------------------------------

import argparse
import hashlib
import re
import sys
from pathlib import Path

RULE = re.compile(r"^# =+$")


def section(text, title):
    """The lines under one ruled title, up to the next ruled title."""
    lines = text.splitlines()
    for index in range(1, len(lines) - 1):
        if RULE.match(lines[index - 1]) and lines[index] == f"# {title}" and RULE.match(lines[index + 1]):
            body = []
            for line in lines[index + 2:]:
                if RULE.match(line):
                    break
                body.append(line)
            return "\n".join(body)
    return None


def main():
    parser = argparse.ArgumentParser(
        description="Rewrites STAMP only when the checksums of its inputs change. "
                    "FILE#TITLE counts only the section of FILE under that ruled title.")
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="*")
    parser.add_argument("--value", action="append", default=[], help="a setting that counts as an input")
    arguments = parser.parse_args()

    lines = []
    for name in arguments.inputs:
        path = Path(name.split("#")[0])
        if not path.is_file():
            sys.exit(f"content_stamp: missing input {name}")
        content = path.read_bytes()
        if "#" in name:
            title = name.split("#", 1)[1]
            body = section(content.decode(), title)
            if body is None:
                sys.exit(f"content_stamp: no section {title} in {path}")
            content = body.encode()
        lines.append(f"{hashlib.sha256(content).hexdigest()}  {name}")
    for value in arguments.value:
        lines.append(f"{hashlib.sha256(value.encode()).hexdigest()}  value {value}")
    text = "\n".join(lines) + "\n"

    stamp = Path(arguments.stamp)
    if stamp.is_file() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    print(f"content_stamp: {stamp} changed")


if __name__ == "__main__":
    main()
