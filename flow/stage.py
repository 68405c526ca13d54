#!/usr/bin/env python3
"""Flow stage runner: reruns a stage only when the content of its inputs changes."""

import argparse
import hashlib
import os
import subprocess
import sys
import time


def digest(inputs, values, command):
    hasher = hashlib.sha256()
    for path in inputs:
        hasher.update(path.encode() + b"\0")
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                hasher.update(block)
        hasher.update(b"\0")
    for value in values:
        hasher.update(value.encode() + b"\0")
    hasher.update("\0".join(command).encode())
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--stamp", required=True, help="file that holds the inputs' sha256")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--values", nargs="*", default=[], help="settings that the stage reads, as NAME=VALUE")
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--log", required=True)
    if "--" not in sys.argv:
        sys.exit("stage.py: give the command after --")
    split = sys.argv.index("--")
    args = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]
    if not command:
        sys.exit(f"{args.name}: no command given")

    # Refuse to hash a missing input
    missing = [path for path in args.inputs if not os.path.isfile(path)]
    if missing:
        sys.exit(f"{args.name}: missing input {' '.join(missing)}")

    # Skip when the stamp matches and every output exists
    wanted = digest(args.inputs, args.values, command)
    if os.path.isfile(args.stamp) and all(os.path.exists(path) for path in args.outputs):
        with open(args.stamp) as handle:
            if handle.read().strip() == wanted:
                print(f"{args.name}: up to date")
                return

    # Run the stage with its log beside it
    if os.path.exists(args.stamp):
        os.remove(args.stamp)
    os.makedirs(os.path.dirname(os.path.abspath(args.log)), exist_ok=True)
    print(f"{args.name}: running, log {args.log}", flush=True)
    start = time.time()
    with open(args.log, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            log.flush()
        status = process.wait()
    elapsed = time.time() - start
    if status != 0:
        with open(args.log) as log:
            tail = log.readlines()[-30:]
        sys.stdout.write("".join(tail))
        sys.exit(f"{args.name}: failed with status {status} after {elapsed:.0f} s")
    absent = [path for path in args.outputs if not os.path.exists(path)]
    if absent:
        sys.exit(f"{args.name}: finished without writing {' '.join(absent)}")

    # Record the inputs that this result came from
    with open(args.stamp, "w") as handle:
        handle.write(wanted + "\n")
    print(f"{args.name}: done in {elapsed:.0f} s")


if __name__ == "__main__":
    main()
