#!/usr/bin/env python3
"""Run one flow stage unless its outputs already match the content of its inputs."""

import argparse
import hashlib
import os
import subprocess
import sys
import time
from pathlib import Path


def input_files(names):
    files = []
    for name in names:
        if name.startswith("@"):
            listing = Path(name[1:])
            files.append(listing)
            for line in listing.read_text().splitlines():
                line = line.strip()
                if line and not line.startswith(("//", "#", "+", "-")):
                    files.append(Path(line))
        else:
            files.append(Path(name))
    return files


def tool_version(command):
    flag = {"yosys": "-V", "openroad": "-version", "klayout": "-v"}.get(Path(command[0]).name)
    if flag is None:
        return ""
    result = subprocess.run([command[0], flag], capture_output=True, text=True)
    return result.stdout.strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--outputs", nargs="+", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--log", required=True)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command

    digest = hashlib.sha256()
    for path in input_files(args.inputs):
        if not path.is_file():
            sys.exit(f"{args.name}: missing input {path}")
        digest.update(str(path).encode() + b"\0" + path.read_bytes() + b"\0")
    digest.update("\0".join(command).encode())
    digest.update(tool_version(command).encode())
    signature = digest.hexdigest()

    outputs = [Path(name) for name in args.outputs]
    stamp = Path(str(outputs[0]) + ".inputs")
    if stamp.is_file() and stamp.read_text().strip() == signature and all(p.is_file() for p in outputs):
        print(f"{args.name}: up to date")
        return 0

    # A stale stamp must not survive a failed run.
    stamp.unlink(missing_ok=True)
    log = Path(args.log)
    log.parent.mkdir(parents=True, exist_ok=True)
    start = time.time()
    print(f"{args.name}: running, log in {log}", flush=True)
    with log.open("w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=os.environ)
    minutes = (time.time() - start) / 60
    if result.returncode != 0:
        sys.stdout.write("".join(log.read_text().splitlines(keepends=True)[-30:]))
        sys.exit(f"{args.name}: failed after {minutes:.1f} min (exit {result.returncode})")
    missing = [str(p) for p in outputs if not p.is_file()]
    if missing:
        sys.exit(f"{args.name}: finished without {' '.join(missing)}")
    stamp.write_text(signature + "\n")
    print(f"{args.name}: done in {minutes:.1f} min")
    return 0


if __name__ == "__main__":
    sys.exit(main())
