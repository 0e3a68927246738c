#!/usr/bin/env python3
"""Merge the partition's per-mode timing models of one corner into one Liberty view.

The base model gives every arc. Each further model, given as FILE:CLOCK, gives
the arcs related to its clock, which replace those of the base."""

import argparse
import re
import sys
from pathlib import Path

PIN = re.compile(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
TIMING = re.compile(r'\btiming\s*\(\s*\)\s*\{')
TEMPLATE = re.compile(r'\blu_table_template\s*\(\s*(\w+)\s*\)\s*\{')
RELATED = re.compile(r'related_pin\s*:\s*"([^"]+)"')


def group_end(text, brace):
    """Index just past the brace that closes the group opened at text[brace]."""
    depth = 0
    quoted = False
    for index in range(brace, len(text)):
        character = text[index]
        if character == '"':
            quoted = not quoted
        elif not quoted and character == "{":
            depth += 1
        elif not quoted and character == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("merge_views: a group is not closed")


def groups(pattern, text, start=0, end=None):
    """(name, start, body start, end) of each group that the pattern opens."""
    end = len(text) if end is None else end
    found = []
    position = start
    while True:
        match = pattern.search(text, position, end)
        if not match:
            return found
        close = group_end(text, match.end() - 1)
        found.append((match.group(1) if match.groups() else "", match.start(), match.end(), close))
        position = close


def pins(text):
    return {name: (start, body, close) for name, start, body, close in groups(PIN, text)}


def timings(text, body, close):
    return [(start, stop) for _, start, _, stop in groups(TIMING, text, body, close - 1)]


def related(text):
    match = RELATED.search(text)
    return match.group(1) if match else ""


def merge(base, extra, clock, prefix):
    # Templates of the further model are renamed, since each model numbers its own.
    names = {name for name, *_ in groups(TEMPLATE, extra)}
    extra = re.sub(r"\b\w+\b", lambda word: f"{prefix}_{word.group(0)}" if word.group(0) in names else word.group(0),
                   extra)
    templates = "".join(extra[start:stop] + "\n" for _, start, _, stop in groups(TEMPLATE, extra))
    base_pins = pins(base)
    extra_pins = pins(extra)

    edits = []
    for name, (start, body, close) in base_pins.items():
        for timing_start, timing_end in timings(base, body, close):
            if related(base[timing_start:timing_end]) == clock:
                edits.append((timing_start, timing_end, ""))
        if name not in extra_pins:
            continue
        extra_start, extra_body, extra_close = extra_pins[name]
        added = "".join(extra[timing_start:timing_end] + "\n" for timing_start, timing_end in
                        timings(extra, extra_body, extra_close)
                        if related(extra[timing_start:timing_end]) == clock)
        if name == clock and "clock : true" in extra[extra_start:extra_close] and \
                "clock : true" not in base[start:close]:
            added = "clock : true;\n" + added
        if added:
            edits.append((close - 1, close - 1, added))
    missing = sorted(set(extra_pins) - set(base_pins))
    if missing:
        sys.exit(f"merge_views: pins {missing[:3]} are missing from the base model")

    first_template = TEMPLATE.search(base).start()
    edits.append((first_template, first_template, templates))
    pieces = []
    position = 0
    for start, stop, text in sorted(edits, key=lambda edit: edit[0]):
        pieces.append(base[position:start])
        pieces.append(text)
        position = stop
    pieces.append(base[position:])
    return "".join(pieces)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--extra", nargs="*", default=[], help="FILE:CLOCK")
    parser.add_argument("--library", required=True, help="library name of the merged view")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.base).read_text()
    text = re.sub(r"^library\s*\(\s*\S+?\s*\)", f"library ({args.library})", text, count=1, flags=re.M)
    for index, item in enumerate(args.extra):
        path, clock = item.rsplit(":", 1)
        before = text.count("timing()")
        text = merge(text, Path(path).read_text(), clock, f"mode{index + 1}")
        print(f"merge_views: {Path(path).name} gives the arcs of {clock} "
              f"({text.count('timing()') - before:+d} timing groups)")
    Path(args.out).write_text(text)


if __name__ == "__main__":
    main()
