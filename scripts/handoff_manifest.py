#!/usr/bin/env python3
"""Writes MANIFEST.txt of a hand-off folder: each file's sha256 and the checkout it came from"""
import argparse
import hashlib
import os
import subprocess
import sys


def git(*arguments):
    # --no-optional-locks keeps git status from refreshing the index, which
    # other work in the same checkout may be using.
    result = subprocess.run(["git", "--no-optional-locks", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--level", required=True)
    args = parser.parse_args()

    manifest = os.path.join(args.folder, "MANIFEST.txt")
    try:
        commit = git("rev-parse", "HEAD").strip()
        changes = [line for line in git("status", "--porcelain", "--untracked-files=normal").splitlines() if line]
        files = sorted(os.path.relpath(os.path.join(root, name), args.folder)
                       for root, _, names in os.walk(args.folder) for name in names)
        files = [name for name in files if name != "MANIFEST.txt"]
        if not files:
            raise RuntimeError(f"{args.folder} holds no files")
        rows = [(digest(os.path.join(args.folder, name)), os.path.getsize(os.path.join(args.folder, name)), name)
                for name in files]
    except (OSError, RuntimeError) as error:
        print(f"handoff_manifest: {error}", file=sys.stderr)
        return 1

    lines = [f"# hand-off of {args.level}, written by scripts/handoff_manifest.py",
             f"commit {commit}",
             f"tree   {'dirty, ' + str(len(changes)) + ' paths differ from the commit' if changes else 'clean'}"]
    lines += [f"differs {change}" for change in changes]
    lines += ["", f"{'sha256':64}  {'bytes':>10}  file"]
    lines += [f"{sha}  {size:>10}  {name}" for sha, size, name in rows]
    with open(manifest, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"handoff_manifest: {len(rows)} files of {args.level} at {commit[:12]}"
          f"{' (dirty tree)' if changes else ''}, {manifest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
