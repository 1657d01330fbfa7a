#!/usr/bin/env python3
import re
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: drop_outputs.py NETLIST TOP OUT PORT...")
    source, top, target, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    text = open(source).read()

    header = re.search(r"module\s+\\?%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if not header:
        sys.exit(f"drop_outputs.py: no module {top} in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"drop_outputs.py: {top} has no port {' '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    body_start = header.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]

    for port in ports:
        body, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+%s\s*;" % re.escape(port),
                              lambda match: f"wire{match.group(1) or ''} {port};", body)
        if count != 1:
            sys.exit(f"drop_outputs.py: {port} is not declared once as an output of {top}")

    result = text[:header.start(1)] + kept + text[header.end(1):body_start] + body + text[body_end:]
    open(target, "w").write(result)


if __name__ == "__main__":
    main()
