#!/usr/bin/env python3
# ============================================================================
# swap_cell.py  netlist copy with one cell of another kind
# ============================================================================
import re
import sys


def main(argv):
    if len(argv) != 3:
        raise SystemExit("usage: swap_cell.py IN.v OUT.v CASE.txt")
    source, target, case = argv
    rows = [line.split() for line in open(case, encoding="utf-8")
            if line.strip() and not line.startswith("#")]
    if len(rows) != 1 or len(rows[0]) != 2:
        raise SystemExit(f"swap_cell: {case} must hold one line of two cell names")
    old, new = rows[0]
    text = open(source, encoding="utf-8").read()
    text, count = re.subn(r"^(\s*)%s(\s)" % re.escape(old), r"\g<1>%s\2" % new, text, count=1, flags=re.M)
    if count != 1:
        raise SystemExit(f"swap_cell: no instance of {old} in {source}")
    open(target, "w", encoding="utf-8").write(text)


if __name__ == "__main__":
    main(sys.argv[1:])
