#!/usr/bin/env python3
"""The hand-off folder's manifest: every file with its size, digest, source, run and commit."""

import argparse
import csv
import hashlib
import subprocess
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], check=True, capture_output=True, text=True).stdout


def recorded_files(folders):
    names = set()
    for folder in folders:
        for record in sorted(Path(folder).glob("*.sha256")):
            for line in record.read_text().splitlines():
                name = line[66:]
                if name and name != "-":
                    names.add(name)
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--records", nargs="+", required=True, help="the levels' sources folders")
    parser.add_argument("--also", nargs="*", default=[], help="further committed inputs")
    parser.add_argument("entries", nargs="+", help="NAME=SOURCE=RUN for every file of the folder, SOURCE's files joined by +")
    args = parser.parse_args()

    commit = git("rev-parse", "HEAD").strip()
    sources = sorted(recorded_files(args.records) | set(args.also))
    changed = git("status", "--porcelain", "--untracked-files=all", "--", *sources).splitlines()
    state = "clean" if not changed else "not clean: " + " ".join(line[3:] for line in changed)

    rows = []
    named = set()
    for entry in args.entries:
        parts = entry.split("=")
        if len(parts) != 3:
            sys.exit(f"manifest: entry {entry!r} is not NAME=SOURCE=RUN")
        name, source, run = parts
        path = args.folder / name
        if not path.is_file():
            sys.exit(f"manifest: {path} is missing")
        named.add(name)
        rows.append([name, path.stat().st_size, sha256(path), source.replace("+", " "), run, commit, state])

    unnamed = sorted(path.name for path in args.folder.iterdir() if path.name not in named | {"MANIFEST.csv"})
    if unnamed:
        sys.exit(f"manifest: files of {args.folder} without an entry: {' '.join(unnamed)}")

    with open(args.folder / "MANIFEST.csv", "w", newline="") as file:
        writer = csv.writer(file, lineterminator="\n")
        writer.writerow(["file", "bytes", "sha256", "source", "run", "commit", "work_tree"])
        writer.writerows(sorted(rows))
    print(f"manifest: {len(rows)} files at {commit[:7]}, sources {state}")


if __name__ == "__main__":
    main()
