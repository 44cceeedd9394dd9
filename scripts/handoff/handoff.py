#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import shutil
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")
SOURCE = re.compile(r"^\s*source\s+(\S+)", re.M)


def expected(level, sdc_dir):
    """Every file that one level's hand-off holds, relative to its folder, and what its text must contain."""
    files = {f"{level}.gds": None, f"{level}.lef": f"MACRO {level}", f"{level}.v": f"module {level}"}
    for corner in CORNERS:
        files[f"{level}_{corner}.lib"] = f'cell ("{level}")'
        files[f"{level}_{corner}.spef"] = f'*DESIGN "{level}"'
    for mode in MODES:
        files[f"{sdc_dir}/{level}/{mode}.sdc"] = None
    return files


def sdc_tree(mode_files):
    """The mode files and every project file that they source, as paths from the project's root."""
    found = []
    pending = list(mode_files)
    while pending:
        path = os.path.normpath(pending.pop(0))
        if path in found:
            continue
        if os.path.isabs(path) or path.startswith(".."):
            raise ValueError(f"{path} is outside the project")
        if not os.path.isfile(os.path.join(ROOT, path)):
            raise FileNotFoundError(f"{path} missing")
        found.append(path)
        text = open(os.path.join(ROOT, path)).read()
        # Absolute paths are the sign-off command's own helpers, which stay where they are installed.
        pending += [source for source in SOURCE.findall(text) if not os.path.isabs(source)]
    return found


def holds(path, text):
    """Whether the file holds the text, read in blocks so that large files stay out of memory."""
    needle = text.encode()
    tail = b""
    with open(path, "rb") as stream:
        while block := stream.read(1 << 20):
            if needle in tail + block:
                return True
            tail = block[-len(needle):]
    return False


def faults(folder, levels, sdc_dir):
    problems = []
    for level in levels:
        for name, text in expected(level, sdc_dir).items():
            path = os.path.join(folder, level, name)
            if not os.path.isfile(path):
                problems.append(f"{level}/{name} missing")
            elif os.path.getsize(path) == 0:
                problems.append(f"{level}/{name} empty")
            elif name.endswith(".gds"):
                with open(path, "rb") as stream:
                    if stream.read(4) != b"\x00\x06\x00\x02":
                        problems.append(f"{level}/{name} is not a GDS stream")
            elif text and not holds(path, text):
                problems.append(f"{level}/{name} does not hold '{text}'")
    return problems


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        while block := stream.read(1 << 20):
            sha.update(block)
    return sha.hexdigest()


def listing(folder):
    for base, _, names in os.walk(folder):
        for name in names:
            path = os.path.relpath(os.path.join(base, name), folder)
            if path != "MANIFEST":
                yield path


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    sdc = commands.add_parser("sdc", help="copy the mode files and what they source into a level's folder")
    sdc.add_argument("out")
    sdc.add_argument("mode_files", nargs="+")
    for name in ("manifest", "check"):
        command = commands.add_parser(name)
        command.add_argument("folder", help="one revision's hand-off, holding a folder for each level")
        command.add_argument("--revision", required=True)
        command.add_argument("--levels", nargs="+", required=True)
        command.add_argument("--sdc-dir", required=True, help="folder of the mode files, from the project's root")
    arguments = parser.parse_args()

    if arguments.command == "sdc":
        try:
            tree = sdc_tree(arguments.mode_files)
        except (OSError, ValueError) as error:
            print(f"FAIL  hand-off constraints: {error}")
            sys.exit(1)
        for path in tree:
            os.makedirs(os.path.join(arguments.out, os.path.dirname(path)), exist_ok=True)
            shutil.copyfile(os.path.join(ROOT, path), os.path.join(arguments.out, path))
        print(f"      {arguments.out}: {' '.join(tree)}")
        return

    label = f"hand-off {arguments.revision}"
    problems = faults(arguments.folder, arguments.levels, arguments.sdc_dir)
    manifest = os.path.join(arguments.folder, "MANIFEST")
    files = sorted(listing(arguments.folder))

    if arguments.command == "manifest":
        if problems:
            print(f"FAIL  {label}: {'; '.join(problems)}")
            sys.exit(1)
        with open(manifest, "w") as stream:
            stream.write(f"# {label}, written by scripts/handoff/handoff.py: size in bytes, sha256, path\n")
            for path in files:
                full = os.path.join(arguments.folder, path)
                stream.write(f"{os.path.getsize(full)} {digest(full)} {path}\n")
        print(f"      {manifest}: {len(files)} files")
        return

    if not os.path.isfile(manifest):
        problems.append("MANIFEST missing")
    else:
        listed = {}
        for line in open(manifest):
            if line.startswith("#"):
                continue
            match = re.fullmatch(r"(\d+) ([0-9a-f]{64}) (\S+)\n?", line)
            if not match:
                problems.append(f"MANIFEST line not understood: {line.strip()}")
                continue
            listed[match.group(3)] = (int(match.group(1)), match.group(2))
        for path in files:
            if path not in listed:
                problems.append(f"{path} not in the MANIFEST")
        for path, (size, sha) in listed.items():
            full = os.path.join(arguments.folder, path)
            if not os.path.isfile(full):
                problems.append(f"{path} listed but missing")
            elif os.path.getsize(full) != size or digest(full) != sha:
                problems.append(f"{path} differs from the MANIFEST")
    if problems:
        print(f"FAIL  {label}: {'; '.join(problems)}")
        sys.exit(1)
    print(f"PASS  {label}: {len(files)} files of {', '.join(arguments.levels)} present, non-empty and as listed")


if __name__ == "__main__":
    main()
