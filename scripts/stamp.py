#!/usr/bin/env python3
"""Content stamps for make: a stage is redone only when its inputs' content changes.

  stamp.py check STAMP INPUT...   exit 0 when STAMP holds the digest of the inputs, else 1
  stamp.py write STAMP INPUT...   store that digest in STAMP

An input may be a file, a folder (every file below it) or NAME=VALUE (a setting).
A missing input file is an error, so a stage never runs on half its inputs.
"""

import hashlib
import pathlib
import sys


def digest(inputs):
    total = hashlib.sha256()
    for item in inputs:
        if "=" in item and not pathlib.Path(item).exists():
            total.update(b"setting\0" + item.encode() + b"\0")
            continue
        path = pathlib.Path(item)
        if path.is_dir():
            files = sorted(p for p in path.rglob("*") if p.is_file())
        elif path.is_file():
            files = [path]
        else:
            sys.exit(f"stamp: missing input {item}")
        for file in files:
            total.update(str(file).encode() + b"\0")
            total.update(hashlib.sha256(file.read_bytes()).digest())
    return total.hexdigest()


def main():
    if len(sys.argv) < 3 or sys.argv[1] not in ("check", "write"):
        sys.exit(__doc__)
    action, stamp, inputs = sys.argv[1], pathlib.Path(sys.argv[2]), sys.argv[3:]
    value = digest(inputs)
    if action == "write":
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(value + "\n")
        return 0
    if stamp.is_file() and stamp.read_text().strip() == value:
        return 0
    return 1


if __name__ == "__main__":
    sys.exit(main())
