#!/usr/bin/env python3
import argparse
import datetime
import hashlib
import os
import subprocess
import sys

ROLES = ("slow", "typical", "fast")
MODES = ("func", "shift", "mbist")
HEADING = ("file", "bytes", "sha256", "made from")


def deliverables(level):
    return ([f"{level}.gds", f"{level}.lef"] + [f"{level}_{role}.lib" for role in ROLES]
            + [f"{level}.v", f"{level}.spef"] + [f"{level}_{mode}.sdc" for mode in MODES])


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def utc(seconds):
    return datetime.datetime.fromtimestamp(seconds, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")


def git(root, *words):
    return subprocess.run(["git", "-C", root, *words], check=True, capture_output=True, text=True).stdout


def commit_line(root):
    commit = git(root, "rev-parse", "--short", "HEAD").strip()
    changes = [line for line in git(root, "status", "--porcelain").splitlines() if line.strip()]
    state = "clean" if not changes else f"not clean, {len(changes)} changed or untracked paths"
    return f"commit {commit} ({state})"


def table_lines(rows):
    widths = [max(len(row[column]) for row in [HEADING] + rows) for column in range(3)]
    return ["  ".join(cell.ljust(width) for cell, width in zip(row[:3], widths)) + "  " + row[3]
            for row in [HEADING] + rows]


def write_rows(manifest, folder, rows, header):
    lines = list(header) + [""]
    found = []
    for name, source in rows:
        path = os.path.join(folder, name)
        found.append((name, str(os.path.getsize(path)), digest(path), source))
    lines += table_lines(found)
    with open(manifest, "w") as out:
        out.write("\n".join(lines) + "\n")


def source_text(root, source, stamp):
    shown = os.path.relpath(source, root) if source.startswith(root) else source
    stamp_name = os.path.relpath(stamp, root) if stamp.startswith(root) else stamp
    if not os.path.exists(stamp):
        return f"{shown}, stage {stamp_name} without a stamp"
    with open(stamp) as text:
        stamp_digest = text.read().strip()
    return f"{shown}, stage {stamp_name} {stamp_digest[:12]}, {utc(os.path.getmtime(stamp))}"


def write(args):
    if len(args.rows) % 3:
        raise SystemExit("manifest: rows come as FILE SOURCE STAMP")
    rows = []
    for index in range(0, len(args.rows), 3):
        name, source, stamp = args.rows[index:index + 3]
        rows.append((name, source_text(args.root, source, stamp)))
    header = ["Polyhalite-MCFE hand-off views", commit_line(args.root),
              f"written {utc(datetime.datetime.now().timestamp())}"] + args.note
    write_rows(args.manifest, os.path.dirname(os.path.abspath(args.manifest)), rows, header)


def check(args):
    folder = os.path.dirname(os.path.abspath(args.manifest))
    failures = 0
    listed = {}
    if not os.path.exists(args.manifest):
        print(f"FAIL: manifest {args.manifest} is missing")
        return 1
    with open(args.manifest) as text:
        lines = text.read().splitlines()
    if not any(line.startswith("commit ") for line in lines):
        print("FAIL: manifest names no commit")
        failures += 1
    for line in lines:
        words = line.split()
        if len(words) >= 3 and len(words[2]) == 64 and words[1].isdigit():
            listed[words[0]] = (int(words[1]), words[2])
    for level in args.levels:
        for name in deliverables(level):
            path = os.path.join(folder, level, name)
            key = f"{level}/{name}"
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                print(f"FAIL: {key} is missing or empty")
                failures += 1
            elif key not in listed:
                print(f"FAIL: {key} is not in the manifest")
                failures += 1
            elif digest(path) != listed[key][1]:
                print(f"FAIL: {key} differs from its manifest entry")
                failures += 1
            else:
                print(f"PASS: {key} as listed")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write")
    writer.add_argument("manifest")
    writer.add_argument("--root", required=True)
    writer.add_argument("--note", action="append", default=[])
    writer.add_argument("rows", nargs="*")
    checker = commands.add_parser("check")
    checker.add_argument("manifest")
    checker.add_argument("levels", nargs="+")
    args = parser.parse_args()
    if args.command == "write":
        write(args)
        return 0
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
