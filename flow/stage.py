import argparse
import hashlib
import os
import subprocess
import sys
import time


def digest(inputs, command):
    sha = hashlib.sha256()
    for path in inputs:
        if not os.path.isfile(path):
            sys.exit(f"stage: input {path} is missing")
        sha.update(path.encode() + b"\0")
        with open(path, "rb") as handle:
            sha.update(hashlib.sha256(handle.read()).digest())
    sha.update(" ".join(command).encode())
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--results", nargs="*", default=[])
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command

    # The stamp holds the digest of the inputs' content, so dates never matter.
    # The stamp of the stage before is an input, so a change reruns every
    # later stage.
    wanted = digest(args.inputs, command)
    done = all(os.path.exists(path) for path in args.results)
    if done and os.path.exists(args.stamp):
        with open(args.stamp) as handle:
            if handle.read().strip() == wanted:
                print(f"{args.stamp}: up to date")
                return

    if os.path.exists(args.stamp):
        os.remove(args.stamp)
    os.makedirs(os.path.dirname(args.log), exist_ok=True)
    start = time.time()
    with open(args.log, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
        for line in process.stdout:
            log.buffer.write(line)
            log.flush()
        status = process.wait()
    minutes = (time.time() - start) / 60
    if status != 0:
        sys.exit(f"stage: {' '.join(command[:3])} ... failed after {minutes:.1f} min, see {args.log}")
    missing = [path for path in args.results if not os.path.exists(path)]
    if missing:
        sys.exit(f"stage: {', '.join(missing)} not written, see {args.log}")
    # The stamp holds the digest alone, so that a stage run again on the same
    # inputs leaves the later stages' inputs unchanged.
    with open(args.stamp, "w") as handle:
        handle.write(wanted + "\n")
    print(f"{args.stamp}: done in {minutes:.1f} min")


if __name__ == "__main__":
    main()
