#!/usr/bin/env python3
"""Writes the MANIFEST of a hand-off folder: revision, commit, and every file with size and sha256."""

import argparse
import hashlib
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], check=True, capture_output=True, text=True).stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--revision", required=True)
    parser.add_argument("--expect", nargs="*", default=[],
                        help="files, relative to the folder, that must be there and not empty")
    parser.add_argument("--source", nargs="*", default=[],
                        help="layout files that the views were written from")
    args = parser.parse_args()

    missing = [name for name in args.expect
               if not os.path.isfile(os.path.join(args.folder, name))
               or os.path.getsize(os.path.join(args.folder, name)) == 0]
    if missing:
        sys.exit(f"{args.folder}: missing or empty: {' '.join(missing)}")
    absent = [path for path in args.source if not os.path.isfile(path)]
    if absent:
        sys.exit(f"layout files not found: {' '.join(absent)}")

    commit = git("rev-parse", "HEAD").strip()
    changes = [line for line in git("status", "--porcelain").splitlines() if line.strip()]

    files = []
    for root, _, names in os.walk(args.folder):
        for name in names:
            path = os.path.join(root, name)
            relative = os.path.relpath(path, args.folder)
            if relative != "MANIFEST":
                files.append(relative)
    files.sort()
    unexpected = sorted(set(files) - set(args.expect)) if args.expect else []

    lines = [
        f"revision  {args.revision}",
        f"commit    {commit}",
        "tree      " + ("clean" if not changes else f"modified, {len(changes)} path(s) differ from the commit"),
        f"files     {len(files)}",
        "",
        "layouts the views were written from",
    ]
    lines += [f"  {sha256(path)}  {os.path.getsize(path):>12}  {path}" for path in args.source]
    lines += ["", "hand-off files: sha256, size in bytes, path"]
    lines += [f"  {sha256(os.path.join(args.folder, name))}  "
              f"{os.path.getsize(os.path.join(args.folder, name)):>12}  {name}" for name in files]
    if unexpected:
        lines += ["", "not in the expected list: " + " ".join(unexpected)]

    with open(os.path.join(args.folder, "MANIFEST"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{args.folder}/MANIFEST: {len(files)} files, commit {commit[:12]}, "
          + ("clean tree" if not changes else "modified tree"))


if __name__ == "__main__":
    main()
