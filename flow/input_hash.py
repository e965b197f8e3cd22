#!/usr/bin/env python3
"""Input hash of a flow stage."""

import hashlib
import pathlib
import sys


def main() -> int:
    if len(sys.argv) < 3:
        print("usage: input_hash.py HASH_FILE INPUT...", file=sys.stderr)
        return 2
    target = pathlib.Path(sys.argv[1])
    lines = []
    for name in sys.argv[2:]:
        path = pathlib.Path(name)
        if not path.is_file():
            print(f"input_hash: {name} is missing", file=sys.stderr)
            return 1
        lines.append(f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {name}")
    text = "\n".join(lines) + "\n"

    # Rewrite the file only when a hash changed, so that make sees a new date only then
    if target.is_file() and target.read_text() == text:
        return 0
    target.write_text(text)
    print(f"input_hash: {target.name} changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
