#!/usr/bin/env python3
import os
import sys

source, target, faults = sys.argv[1:4]
if not os.path.isfile(os.path.join(source, "MANIFEST")):
    sys.exit(f"{source} holds no hand-off")

# LINKED COPY
for base, _, names in os.walk(source):
    for name in names:
        path = os.path.relpath(os.path.join(base, name), source)
        os.makedirs(os.path.join(target, os.path.dirname(path)), exist_ok=True)
        os.symlink(os.path.abspath(os.path.join(base, name)), os.path.join(target, path))

# FAULTS
# A link is replaced, never written through, so the good hand-off stays as it is.
for line in open(faults):
    kind, path = line.split()
    os.remove(os.path.join(target, path))
    if kind == "empty":
        open(os.path.join(target, path), "w").close()
    elif kind != "missing":
        sys.exit(f"unknown fault {kind}")
