#!/usr/bin/env python3
import hashlib
import os
import sys


USAGE = "usage: stamp.py STAMP FILE... [-- SETTING...]"


# The stamp is rewritten only when the sum of the files' contents and the
# settings changes, so make redoes a stage after an edit and not after a touch
# or a fresh checkout.
def main(argv):
    if len(argv) < 2:
        sys.exit(USAGE)
    stamp, rest = argv[1], argv[2:]
    files, settings = rest, []
    if "--" in rest:
        split = rest.index("--")
        files, settings = rest[:split], rest[split + 1:]

    digest = hashlib.sha256()
    for name in files:
        digest.update(name.encode() + b"\0")
        with open(name, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    for setting in settings:
        digest.update(b"\1" + setting.encode())
    text = digest.hexdigest() + "\n"

    if os.path.exists(stamp):
        with open(stamp) as handle:
            if handle.read() == text:
                return
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main(sys.argv)
