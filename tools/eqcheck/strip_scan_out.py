#!/usr/bin/env python3
"""Copy a netlist with the scan_out port of its top module turned into a plain wire."""

import re
import sys

source, target, top = sys.argv[1:4]
text = open(source).read()

start = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\(", text)
if not start:
    sys.exit(f"no module {top} in {source}")
header_end = text.index(";", start.end())
body_end = text.index("endmodule", header_end)

# Port list
ports = [port.strip() for port in text[start.end():header_end].rstrip().rstrip(")").split(",")]
if "scan_out" not in ports:
    sys.exit(f"scan_out is not in the port list of {top}")
ports.remove("scan_out")
header = text[start.start():start.end()] + ", ".join(ports) + ");"

# Declaration
body, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+scan_out\s*;", r"wire\1 scan_out;",
                      text[header_end + 1:body_end], count=1)
if count != 1:
    sys.exit(f"scan_out is not declared as an output of {top}")

with open(target, "w") as out:
    out.write(text[:start.start()] + header + body + text[body_end:])
