#!/usr/bin/env python3
"""Rewrite a stage key only when the content of its inputs changes.

Words that begin with = are settings, all others are files that must exist."""

import hashlib
import sys
from pathlib import Path


def main():
    key_path = Path(sys.argv[1])
    digest = hashlib.sha256()
    lines = []
    for word in sys.argv[2:]:
        if word.startswith("="):
            lines.append(f"value {word[1:]}")
            continue
        path = Path(word)
        if not path.is_file():
            sys.exit(f"stamp: input {word} of {key_path} is missing")
        lines.append(f"{hashlib.sha256(path.read_bytes()).hexdigest()} {word}")
    for line in lines:
        digest.update(line.encode() + b"\n")
    text = "\n".join(lines) + f"\n{digest.hexdigest()}\n"
    if key_path.is_file() and key_path.read_text() == text:
        return
    key_path.parent.mkdir(parents=True, exist_ok=True)
    key_path.write_text(text)


if __name__ == "__main__":
    main()
