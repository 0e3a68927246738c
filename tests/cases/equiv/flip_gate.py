#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--port", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()

    # port buffer of the named output
    driver = re.compile(
        r"^(\s*)BUFx\w+?_ASAP7_75t_(\w+)(\s+\S+\s*\(\.A\([^)]*\)\s*,\s*\.Y\(" + re.escape(args.port) + r"\)\);)",
        re.MULTILINE,
    )
    flipped, count = driver.subn(r"\1INVx2_ASAP7_75t_\2\3", text)
    if count != 1:
        print(f"flip_gate: {count} buffers drive {args.port}, expected exactly one", file=sys.stderr)
        return 1

    open(args.out, "w").write(flipped)
    print(f"flip_gate: the buffer on {args.port} is now an inverter")
    return 0


if __name__ == "__main__":
    sys.exit(main())
