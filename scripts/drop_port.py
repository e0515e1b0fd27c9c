#!/usr/bin/env python3
# Output port removal

import argparse
import re
import sys


def drop_port(text, module, port):
    # Find the module header and its port list
    start = re.search(r"\bmodule\s+" + re.escape(module) + r"\b", text)
    if not start:
        sys.exit(f"drop_port: module {module} not found")
    header_end = text.index(";", start.end())
    header = text[start.start():header_end]
    new_header, count = re.subn(r",\s*\\?" + re.escape(port) + r"\b\s*(?=[,)])", "", header)
    if count == 0:
        new_header, count = re.subn(r"\\?" + re.escape(port) + r"\b\s*,\s*", "", header, count=1)
    if count != 1:
        sys.exit(f"drop_port: port {port} not in the header of {module}")
    text = text[:start.start()] + new_header + text[header_end:]

    # Turn its declaration into a wire
    declaration = re.compile(r"\boutput\s+(\[[^\]]+\]\s*)?\\?" + re.escape(port) + r"\s*;")
    text, count = declaration.subn(lambda m: "wire " + (m.group(1) or "") + port + " ;", text, count=1)
    if count != 1:
        sys.exit(f"drop_port: no output declaration of {port}")
    return text


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist without one output port")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    for port in args.port:
        text = drop_port(text, args.top, port)
        print(f"drop_port: removed output {port} from {args.top}")
    open(args.output, "w").write(text)


if __name__ == "__main__":
    main()
