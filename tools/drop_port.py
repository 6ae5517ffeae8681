"""Turn output ports of a flat netlist's top module into plain wires.

The equivalence check compares functional ports only, so the scan outputs,
which the RTL lacks, are taken off a copy of the netlist.
"""
import re
import sys


def drop_ports(text, top, ports):
    header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if header is None:
        raise SystemExit("no module %s in the netlist" % top)
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise SystemExit("no port %s on module %s" % (", ".join(missing), top))
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)%s\s*;" % re.escape(port), re.M)
        text, count = declaration.subn(r"\1wire\2%s;" % port, text, count=1)
        if count != 1:
            raise SystemExit("no output declaration of %s" % port)
    return text


def main():
    if len(sys.argv) < 5:
        raise SystemExit("usage: drop_port.py IN OUT TOP PORT...")
    source, target, top = sys.argv[1:4]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(drop_ports(text, top, sys.argv[4:]))


if __name__ == "__main__":
    main()
