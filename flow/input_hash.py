#!/usr/bin/env python3
"""Input hash of a flow stage."""

import hashlib
import pathlib
import sys


def main() -> int:
    if len(sys.argv) < 3:
        print("usage: input_hash.py HASH_FILE INPUT... [NAME=VALUE...]", file=sys.stderr)
        return 2
    target = pathlib.Path(sys.argv[1])
    lines = []
    settings = []
    for name in sys.argv[2:]:
        # A make setting that differs from its default is an input too; the Makefile passes only those, so a stage
        # built at the defaults keeps the hash it had before settings were counted
        if "=" in name and not pathlib.Path(name).exists():
            settings.append(f"setting {name}")
            continue
        path = pathlib.Path(name)
        if not path.is_file():
            print(f"input_hash: {name} is missing", file=sys.stderr)
            return 1
        lines.append(f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {name}")
    text = "\n".join(lines + settings) + "\n"

    # Rewrite the file only when a hash changed, so that make sees a new date only then
    if target.is_file() and target.read_text() == text:
        return 0
    target.write_text(text)
    print(f"input_hash: {target.name} changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
