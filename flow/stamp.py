#!/usr/bin/env python3
"""Write a stage's input key: a hash of its input files and settings, rewritten only when it changes."""
import hashlib
import os
import sys


def main():
    arguments = sys.argv[1:]
    if len(arguments) < 1 or "--" not in arguments:
        sys.exit("usage: stamp.py KEY FILE... -- VARIABLE...")
    key = arguments[0]
    split = arguments.index("--")
    files = arguments[1:split]
    variables = arguments[split + 1:]

    digest = hashlib.sha256()
    for name in files:
        if not os.path.isfile(name):
            sys.exit(f"stamp.py: input {name} does not exist")
        digest.update(name.encode() + b"\0")
        with open(name, "rb") as handle:
            content = handle.read()
        # comment lines of scripts, constraints and settings change no result
        if name.endswith((".mk", ".tcl", ".sdc")):
            content = b"\n".join(line for line in content.splitlines() if not line.lstrip().startswith(b"#"))
        digest.update(hashlib.sha256(content).digest())
    for name in variables:
        digest.update(f"{name}={os.environ.get(name, '')}\0".encode())
    text = digest.hexdigest() + "\n"

    if os.path.isfile(key):
        with open(key) as handle:
            if handle.read() == text:
                return
    os.makedirs(os.path.dirname(key) or ".", exist_ok=True)
    with open(key, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
