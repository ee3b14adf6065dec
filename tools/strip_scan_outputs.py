#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
header = re.search(r"module\s+mvi\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"{source}: no module mvi")
ports = [port.strip() for port in header.group(1).split(",")]
if "scan_out" not in ports:
    sys.exit(f"{source}: no port scan_out")
ports.remove("scan_out")
text = text[: header.start(1)] + ", ".join(ports) + text[header.end(1) :]
text, count = re.subn(r"^(\s*)output(\s+\[16:0\]\s+scan_out\s*;)", r"\1wire\2", text, flags=re.M)
if count != 1:
    sys.exit(f"{source}: no declaration of scan_out[16:0]")
open(target, "w").write(text)
