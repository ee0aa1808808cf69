#!/usr/bin/env python3
"""Rewrite a stage's input stamp only when the content of its inputs changed.

Usage: stamp.py STAMP [--set NAME=VALUE ...] FILE ...

The stamp lists a sha256 for every input file and every setting. Make rules
depend on the stamp, so a stage reruns when what it reads changes, not when a
file is merely touched or rewritten with the same bytes.
"""

import hashlib
import os
import sys


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main(argv):
    if len(argv) < 2:
        sys.exit(__doc__)
    stamp = argv[1]
    settings = []
    files = []
    words = iter(argv[2:])
    for word in words:
        if word == "--set":
            settings.append(next(words))
        else:
            files.append(word)

    lines = []
    for setting in settings:
        lines.append("set %s %s" % (hashlib.sha256(setting.encode()).hexdigest(), setting.split("=", 1)[0]))
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        sys.exit("stamp.py: missing input %s" % " ".join(missing))
    for path in sorted(set(files)):
        lines.append("file %s %s" % (file_digest(path), path))
    text = "\n".join(lines) + "\n"

    if os.path.isfile(stamp):
        with open(stamp) as handle:
            if handle.read() == text:
                return
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp + ".tmp", "w") as handle:
        handle.write(text)
    os.replace(stamp + ".tmp", stamp)
    print("stamp.py: %s changed" % stamp)


if __name__ == "__main__":
    main(sys.argv)
