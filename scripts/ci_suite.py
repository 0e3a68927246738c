#!/usr/bin/env python3

import argparse
import pathlib
import subprocess
import sys
import threading
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent

# The bench step also judges coverage and mutants, which repeat every run of both benches on
# instrumented and mutated builds.
BENCH_SIGNOFF = ("signoff run signoff/sabaean_hte.toml -j 8 --only lock,design,bench,coverage,mutants"
                 " --out build/signoff-ci/bench")

STEPS = [
    ("pytest", "make pytest"),
    ("unit", "make unit"),
    ("regress", "make regress"),
    ("bench", BENCH_SIGNOFF),
    ("binswitch", "make binswitch binswitch-bad"),
    ("reset", "make reset-sim reset-sim-bad"),
    ("ci-place", "make ci-place"),
    ("equivalence", "make equiv-hte_channel"),
    ("early", "make early-signoff"),
]

# The bench and regress steps share no files with the others, so they run beside them and CI takes about as
# long as the longest lane.
LANES = [["bench"], ["regress"], ["pytest", "unit", "binswitch", "reset", "ci-place", "equivalence", "early"]]


# A step named by a key without a colon in signoff/pending is a listed miss. It
# must still fail, and one that passes fails the suite so that its row goes.
def listed_misses(pending):
    misses = {}
    if not pending.exists():
        return misses
    for line in pending.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        if ":" not in key:
            misses[key] = reason.strip()
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", nargs="*", help="names of the steps to run")
    parser.add_argument("--pending", default=str(ROOT / "signoff" / "pending"))
    args = parser.parse_args()

    # Other keys without a colon belong to the project's own scripts that run in make signoff.
    misses = {name: reason for name, reason in listed_misses(pathlib.Path(args.pending)).items()
              if name in dict(STEPS)}

    log_dir = ROOT / "build" / "ci"
    log_dir.mkdir(parents=True, exist_ok=True)
    commands = dict(STEPS)
    lanes = [[name for name in lane if not args.only or name in args.only] for lane in LANES]
    print_lock = threading.Lock()
    results = {}

    def run_step(name):
        start = time.monotonic()
        log_path = log_dir / f"{name}.log"
        with log_path.open("w") as log:
            result = subprocess.run(commands[name], shell=True, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
        seconds = time.monotonic() - start
        expected_miss = name in misses
        if result.returncode == 0 and not expected_miss:
            verdict, lines = True, [f"PASS {name} ({seconds:.0f} s)"]
        elif result.returncode != 0 and expected_miss:
            verdict, lines = True, [f"MISS {name} ({seconds:.0f} s), listed: {misses[name]}"]
        elif expected_miss:
            verdict, lines = False, [f"FAIL {name} ({seconds:.0f} s): listed as a miss but passed; remove its row"]
        else:
            verdict = False
            lines = [f"FAIL {name} ({seconds:.0f} s), exit {result.returncode}; last lines of {log_path}:"]
            log_lines = log_path.read_text(errors="replace").splitlines()
            lines += [f"    {line}" for line in log_lines[-25:]]
        with print_lock:
            results[name] = verdict
            print("\n".join(lines))
            sys.stdout.flush()

    def run_lane(lane):
        for name in lane:
            run_step(name)

    threads = [threading.Thread(target=run_lane, args=(lane,)) for lane in lanes if lane]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()

    unknown = [name for name in (args.only or []) if name not in commands]
    for name in unknown:
        print(f"FAIL {name}: no such step")
    passed = sum(1 for verdict in results.values() if verdict)
    failed = sum(1 for verdict in results.values() if not verdict) + len(unknown)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
