#!/usr/bin/env python3
import argparse
import os

parser = argparse.ArgumentParser(description="A signoff folder's netlists and SS parasitics, "
                                 "with one port net of one level left out of its SPEF")
parser.add_argument("signoff")
parser.add_argument("out")
parser.add_argument("--level", default="rmu_walker")
parser.add_argument("--levels", nargs="+", default=["rmu_slice", "rmu_walker", "rmu_top"])
arguments = parser.parse_args()

for level in arguments.levels:
    for folder in ("layout", "parasitics"):
        os.makedirs(os.path.join(arguments.out, level, folder), exist_ok=True)
    netlist = os.path.join(arguments.out, level, "layout", "final.v")
    if os.path.lexists(netlist):
        os.remove(netlist)
    os.symlink(os.path.abspath(os.path.join(arguments.signoff, level, "layout", "final.v")), netlist)
    source = os.path.join(arguments.signoff, level, "parasitics", "SS.spef")
    target = os.path.join(arguments.out, level, "parasitics", "SS.spef")
    if os.path.lexists(target):
        os.remove(target)
    if level != arguments.level:
        os.symlink(os.path.abspath(source), target)
        continue

    # The first net that an input port drives goes, from *D_NET to *END.
    dropped = None
    with open(source) as stream, open(target, "w") as out:
        net = []
        for line in stream:
            if line.startswith("*D_NET"):
                net = [line]
                continue
            if net:
                net.append(line)
                if line.startswith("*END"):
                    text = "".join(net)
                    inputs = [entry for entry in net if entry.startswith("*P ") and entry.split()[2] == "I"]
                    if dropped is None and inputs and inputs[0].split()[1] != "clk" and "\n*I " in text:
                        dropped = inputs[0].split()[1]
                    else:
                        out.write(text)
                    net = []
                continue
            out.write(line)
    if dropped is None:
        raise SystemExit(f"{source}: no input port net")
    print(f"left out the net of {arguments.level} port {dropped}")
