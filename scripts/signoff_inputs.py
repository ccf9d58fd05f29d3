#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys
import tomllib


INCLUDE = re.compile(r'^\s*`include\s+"([^"]+)"', re.M)


def strings(value):
    if isinstance(value, str):
        yield value
    elif isinstance(value, dict):
        for item in value.values():
            yield from strings(item)
    elif isinstance(value, list):
        for item in value:
            yield from strings(item)


def inputs(config):
    """Every file of the project that a whole run of CONFIG reads."""
    found = set()
    pending = [config]
    while pending:
        name = pending.pop()
        if name in found:
            continue
        found.add(name)
        with open(name, "rb") as handle:
            data = tomllib.load(handle) if name.endswith(".toml") else json.load(handle)
        # The flow's settings reach the run only through the layouts that
        # it made, which are listed themselves.
        if isinstance(data, dict):
            data = {key: value for key, value in data.items() if key != "flow"}
        for text in strings(data):
            if not os.path.isfile(text) or text in found:
                continue
            if text.endswith((".toml", ".json")):
                pending.append(text)
            else:
                found.add(text)

    # Sources pull in their include files from their own folder.
    for name in list(found):
        if name.endswith((".sv", ".svh", ".v")):
            with open(name, errors="replace") as handle:
                for included in INCLUDE.findall(handle.read()):
                    path = os.path.join(os.path.dirname(name), included)
                    if os.path.isfile(path):
                        found.add(os.path.normpath(path))

    for name in ("signoff/pending", "tb/pending"):
        if os.path.isfile(name):
            found.add(name)
    return sorted(found)


def main():
    parser = argparse.ArgumentParser(description="Lists or stamps what a whole sign-off run reads.")
    parser.add_argument("config")
    parser.add_argument("--stamp", help="write the digest here when it differs")
    parser.add_argument("--also", nargs="*", default=[], help="further files, such as the stamps of runs it reads")
    parser.add_argument("--version", default="", help="the sign-off command's version")
    parser.add_argument("--check", help="fail if this run report hashed a file that the list lacks")
    args = parser.parse_args()

    files = inputs(args.config) + args.also
    if args.check:
        with open(args.check) as handle:
            hashed = json.load(handle).get("inputs")
        if not hashed:
            sys.exit(f"signoff_inputs.py: no inputs in {args.check}")
        missing = sorted(set(hashed) - set(files))
        for name in missing:
            print(f"FAIL inputs: {args.check} hashed {name}, which the stamp of {args.config} leaves out")
        if missing:
            return 1
        print(f"PASS inputs: the {len(hashed)} files that {args.check} hashed are in the stamp's {len(files)}")
        return 0

    if not args.stamp:
        print("\n".join(files))
        return 0
    if not args.version:
        sys.exit("signoff_inputs.py: --version is empty")
    digest = hashlib.sha256(args.version.encode() + b"\0")
    for name in files:
        digest.update(name.encode() + b"\0")
        with open(name, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    text = digest.hexdigest() + "\n"
    if os.path.exists(args.stamp):
        with open(args.stamp) as handle:
            if handle.read() == text:
                return 0
    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    with open(args.stamp, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
