#!/usr/bin/env python3
# ============================================================================
# stamp.py  content hash of a stage's inputs, rewritten only on change
# ============================================================================
# The stamp is rewritten only when the hash changes, so that make sees a new
# date only after a real change. FILE#Title hashes one ruled section of a
# settings file; words after --text (tool versions) count as well.
import hashlib
import os
import sys

RULE = "# " + "-" * 76


def section(path, title):
    lines = open(path, encoding="utf-8").read().splitlines()
    for index, line in enumerate(lines):
        if line == "# " + title and index > 0 and lines[index - 1] == RULE:
            body = []
            for follow in lines[index + 2:]:
                if follow == RULE:
                    break
                body.append(follow)
            return "\n".join(body).encode()
    raise SystemExit(f"stamp: no section '{title}' in {path}")


def main(argv):
    if len(argv) < 2:
        raise SystemExit("usage: stamp.py STAMP [--text WORDS..] [--] INPUTS..")
    stamp = argv[0]
    digest = hashlib.sha256()
    words = argv[1:]
    if words and words[0] == "--text":
        end = words.index("--") if "--" in words else len(words)
        digest.update(" ".join(words[1:end]).encode())
        words = words[end + 1:]
    elif words and words[0] == "--":
        words = words[1:]
    for item in words:
        path, _, title = item.partition("#")
        if not os.path.isfile(path):
            raise SystemExit(f"stamp: input {path} is missing")
        digest.update(b"\0" + item.encode() + b"\0")
        if title:
            digest.update(section(path, title))
        else:
            with open(path, "rb") as handle:
                for block in iter(lambda: handle.read(1 << 20), b""):
                    digest.update(block)
    value = digest.hexdigest() + "\n"
    try:
        if open(stamp, encoding="utf-8").read() == value:
            return
    except FileNotFoundError:
        pass
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp + ".part", "w", encoding="utf-8") as handle:
        handle.write(value)
    os.replace(stamp + ".part", stamp)


if __name__ == "__main__":
    main(sys.argv[1:])
