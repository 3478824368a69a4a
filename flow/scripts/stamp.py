#!/usr/bin/env python3
"""Content stamp of a flow stage's inputs."""

import hashlib
import sys
from pathlib import Path


def digest(paths):
    total = hashlib.sha256()
    for name in paths:
        path = Path(name)
        total.update(name.encode())
        if not path.is_file():
            sys.exit(f"stamp: input {name} is missing")
        with path.open("rb") as handle:
            for chunk in iter(lambda: handle.read(1 << 20), b""):
                total.update(chunk)
    return total.hexdigest()


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: stamp.py KEY INPUT...")
    key = Path(sys.argv[1])
    inputs = sys.argv[2:]
    value = digest(inputs) + "\n"

    # Rewrite the key only on a change, so that make sees a new time only then
    if key.is_file() and key.read_text() == value:
        print(f"stamp: {key.stem} inputs unchanged")
        return
    key.parent.mkdir(parents=True, exist_ok=True)
    key.write_text(value)
    print(f"stamp: {key.stem} inputs changed")


if __name__ == "__main__":
    main()
