#!/usr/bin/env python3
# ============================================================================
# strip_ports.py  netlist copy without the named output ports
# ============================================================================
# The driving nets stay as wires, so that the scan chains keep their loads.
import re
import sys


def main(argv):
    if len(argv) < 3:
        raise SystemExit("usage: strip_ports.py IN.v OUT.v PORT..")
    source, target, ports = argv[0], argv[1], argv[2:]
    text = open(source, encoding="utf-8").read()
    head_end = text.index(");")
    head, body = text[:head_end], text[head_end:]
    for port in ports:
        name = re.escape(port)
        head, count = re.subn(r",\s*%s\s*(?=,|$)|(?<=\()\s*%s\s*," % (name, name), "", head)
        if count != 1:
            raise SystemExit(f"strip_ports: port {port} found {count} times in the module header")
        body, count = re.subn(r"^(\s*)output(\s+(?:\[\d+:\d+\]\s*)?%s\s*;)" % re.escape(port),
                              r"\1wire\2", body, count=1, flags=re.M)
        if count != 1:
            raise SystemExit(f"strip_ports: no output declaration of {port}")
    open(target, "w", encoding="utf-8").write(head + body)


if __name__ == "__main__":
    main(sys.argv[1:])
