#!/usr/bin/env python3
"""Checks the hand-off folder against the committed manifest and lists it with sizes and checksums."""
import argparse
import filecmp
import fnmatch
import hashlib
import os
import re
import subprocess
import sys


def read_manifest(path):
    files, windows = [], {}
    with open(path) as manifest:
        for number, line in enumerate(manifest, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "window" and len(words) == 4:
                windows[words[1]] = (float(words[2]), float(words[3]))
            elif len(words) == 5 and words[2] in ("copy", "written"):
                files.append(dict(zip(("level", "name", "kind", "source", "run"), words)))
            else:
                sys.exit(f"handoff manifest: FAIL, unparsed line {number} of {path}: {line.strip()}")
    return files, windows


def window_of(run_log):
    figures = {}
    with open(run_log) as log:
        for line in log:
            words = line.split()
            if len(words) == 3 and words[0] == "FIGURE":
                figures[words[1]] = float(words[2])
    return figures.get("virus_start_ns"), figures.get("virus_end_ns")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--manifest", required=True)
    parser.add_argument("--handoff", required=True, help="the hand-off folder")
    parser.add_argument("--signoff", required=True, help="the sign-off folder, for the workload windows")
    parser.add_argument("--folder", action="append", default=[], metavar="DEFAULT=ACTUAL",
                        help="a build folder that stands elsewhere than the manifest's default")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    files, windows = read_manifest(args.manifest)
    moved = [entry.split("=", 1) for entry in args.folder]
    faults = []

    # every file of the folder, each on exactly one line
    present = set()
    for level in sorted({entry["level"] for entry in files}):
        for root, _, names in os.walk(os.path.join(args.handoff, level)):
            present.update(os.path.relpath(os.path.join(root, name), args.handoff) for name in names)
    rows = []
    listed = set()
    for entry in files:
        pattern = f"{entry['level']}/{entry['name']}"
        matches = sorted(path for path in present if fnmatch.fnmatchcase(path, pattern))
        if not matches:
            faults.append(f"{pattern} is missing")
        for path in matches:
            listed.add(path)
            source = entry["source"]
            if "*" in entry["name"]:
                stem = re.fullmatch(fnmatch.translate(pattern).replace(".*", "(.*)", 1), path)
                source = source.replace("*", stem.group(1), 1)
            for default, actual in moved:
                if source.startswith(default.rstrip("/") + "/"):
                    source = actual.rstrip("/") + source[len(default.rstrip("/")):]
            full = os.path.join(args.handoff, path)
            if os.path.getsize(full) == 0:
                faults.append(f"{path} is empty")
            if entry["kind"] == "copy" and not (os.path.exists(source) and filecmp.cmp(source, full, shallow=False)):
                faults.append(f"{path} is not a copy of {source}")
            rows.append((path, os.path.getsize(full), sha256(full), entry["kind"], source, entry["run"]))
    faults += [f"{path} is in no line of the manifest" for path in sorted(present - listed)]

    # the power-virus windows against the workload runs
    for level, window in sorted(windows.items()):
        run_log = os.path.join(args.signoff, level, "activity", "run.log")
        found = window_of(run_log) if os.path.exists(run_log) else (None, None)
        if found != window:
            faults.append(f"window of {level} is {window} ns in the manifest and {found} in {run_log}")

    for fault in faults:
        print(f"  {fault}")
    if faults:
        sys.exit(f"handoff manifest: FAIL, {len(faults)} faults")

    commit = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True, text=True).stdout.strip()
    with open(args.output, "w") as output:
        output.write(f"hand-off written at commit {commit or 'unknown'}\n")
        for level, (start, end) in sorted(windows.items()):
            output.write(f"window {level} {start} {end} ns\n")
        for row in rows:
            output.write("\t".join(str(value) for value in row) + "\n")
    total = sum(row[1] for row in rows)
    print(f"handoff manifest: pass, {len(rows)} files, {total / 1e6:.1f} MB, listed in {args.output}")


if __name__ == "__main__":
    main()
