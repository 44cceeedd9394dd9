#!/usr/bin/env python3
"""Writes a copy of the top's final netlist whose walker never sees a walk request (wr_valid tied low)."""
import re
import sys

text = open(sys.argv[1]).read()
instance = re.search(r"\n\s*rmu_walker\s+u_walker\s*\((.*?)\);", text, re.S)
if not instance:
    sys.exit("no u_walker instance")
body, count = re.subn(r"\.wr_valid\([^()]*\)", ".wr_valid(1'b0)", instance.group(1))
if count != 1:
    sys.exit(f"{count} wr_valid pins on u_walker")
open(sys.argv[2], "w").write(text[:instance.start(1)] + body + text[instance.end(1):])
