#!/usr/bin/env python3
"""Writes a copy of a level's netlist in which the scan input of the 100th
flop of chain 1 is taken from the 100th flop of chain 2, for
make check-scan-fails."""
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts", "targets"))
from scan_shift import trace  # noqa: E402

level, source, target = sys.argv[1:4]
module, netlist, chains = trace(source, level, {})
victim = chains[1]["flops"][99]
donor = netlist.output(chains[2]["flops"][99], "QN")

text = open(source).read()
name = re.escape("\\" + victim + " ") if not re.fullmatch(r"[A-Za-z_]\w*", victim) else re.escape(victim)
instance = re.compile(r"(\s" + name + r"\s*\((?:[^;])*?\.SI\()([^)]*)(\))", re.S)
text, count = instance.subn(lambda match: match.group(1) + ("\\" + donor + " " if re.search(r"\W", donor) else donor)
                            + match.group(3), text, count=1)
if count != 1:
    sys.exit(f"no SI pin of {victim} found")
open(target, "w").write(text)
print(f"{victim}/SI now on {donor}")
