#!/usr/bin/env python3
# ----------------------------------------------------------------------
# manifest.py    Hand-off manifest with sizes, runs and commits
# ----------------------------------------------------------------------

"""Usage: manifest.py --handoff DIR [--level NAME=BUILD]... [--also FILE]...
                      [--check STAMP]... --generators FILE...
                      --copy ENTRY... --made ENTRY... [--preflight]

Each ENTRY is NAME=SOURCE=STAMP: a file in DIR, the build file that it
was copied from (--copy) or written from by the hand-off run (--made), and
the stamp of the stage that made that build file.

A stage's commit is the first commit from which its tracked inputs were as
its stamp records them, marked when that commit is younger than the
stage's output or when the inputs have changed since. The script fails
when a build file or stamp is missing, when a build file is older than its
stage's stamp, when a stamp names a build file that is packed (or given
with --also) whose sum has changed since, because the packed files would
then not belong together, or when a copy differs from its build file.
With --preflight it checks the builds only and writes nothing.
"""

import argparse
import datetime
import hashlib
import os
import subprocess
import sys

# ----------------------------------------------------------------------
# Files and git
# ----------------------------------------------------------------------

sums = {}


def sha256(path):
    if path not in sums:
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        sums[path] = digest.hexdigest()
    return sums[path]


def utc(seconds):
    return datetime.datetime.fromtimestamp(seconds, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M")


def git(*words):
    return subprocess.run(("git",) + words, check=True, capture_output=True, text=True).stdout


commits = git("rev-list", "--first-parent", "HEAD").split()
commit_times = {}
blob_sums = {}


def commit_time(commit):
    if commit not in commit_times:
        commit_times[commit] = int(git("show", "-s", "--format=%ct", commit).strip())
    return commit_times[commit]


def sums_at(commit, paths):
    found = {}
    for line in git("ls-tree", "-r", commit, "--", *paths).splitlines():
        meta, path = line.split("\t", 1)
        blob = meta.split()[2]
        if blob not in blob_sums:
            content = subprocess.run(("git", "cat-file", "blob", blob), check=True, capture_output=True).stdout
            blob_sums[blob] = hashlib.sha256(content).hexdigest()
        found[path] = blob_sums[blob]
    return found


def commit_of(wanted, written):
    """The commit whose files have the wanted sums, for a file written at
    the given time."""
    if not wanted:
        return "no tracked input"
    paths = sorted(wanted)
    matching = [sums_at(commit, paths) == wanted for commit in commits]
    if True not in matching:
        head = sums_at(commits[0], paths)
        changed = [path for path in paths if head.get(path) != wanted[path]]
        return f"none, uncommitted {', '.join(changed[:3])}" + (" and more" if len(changed) > 3 else "")
    first = matching.index(True)
    last = first
    while last + 1 < len(commits) and matching[last + 1]:
        last += 1
    commit = commits[last]
    label = git("rev-parse", "--short", commit).strip()
    if commit_time(commit) > written:
        label += ", committed after the run"
    if first > 0:
        label += ", changed since"
    return label


# ----------------------------------------------------------------------
# Stamps
# ----------------------------------------------------------------------

def read_stamp(path):
    entries = {}
    tools = ""
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 1)
            if len(words) == 2 and len(words[0]) == 64:
                entries[words[1].strip()] = words[0]
            elif line.strip():
                tools = line.strip()
    return entries, tools


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--level", action="append", default=[])
    parser.add_argument("--also", action="append", default=[])
    parser.add_argument("--check", action="append", default=[])
    parser.add_argument("--generators", nargs="+", required=True)
    parser.add_argument("--copy", nargs="+", required=True)
    parser.add_argument("--made", nargs="+", required=True)
    parser.add_argument("--preflight", action="store_true")
    options = parser.parse_args()

    # Stamps name build files as build/LEVEL/..., which may be packed from
    # another folder.
    folders = dict(entry.split("=", 1) for entry in options.level)

    def actual(path):
        parts = path.split("/", 2)
        if len(parts) == 3 and parts[0] == "build" and parts[1] in folders:
            return os.path.join(folders[parts[1]], parts[2])
        return path

    rows = [entry.split("=") + ["copy"] for entry in options.copy]
    rows += [entry.split("=") + ["made"] for entry in options.made]
    bound = {os.path.normpath(source) for _, source, _, _ in rows}
    bound |= {os.path.normpath(path) for path in options.also}

    faults = []
    notes = []
    tools = set()
    tracked_by_stamp = {}

    def check_stamp(stamp, output):
        if not os.path.isfile(stamp):
            faults.append(f"{stamp} is missing")
            return {}
        if output and os.path.isfile(output) and os.path.getmtime(output) < os.path.getmtime(stamp):
            faults.append(f"{output} is older than {stamp}: its stage is running or failed")
        if stamp in tracked_by_stamp:
            return tracked_by_stamp[stamp]
        entries, line = read_stamp(stamp)
        tools.add(line)
        tracked = {}
        for path, digest in entries.items():
            if not path.startswith("build/"):
                tracked[path] = digest
                if os.path.isfile(path) and sha256(path) != digest:
                    notes.append(f"{path} has changed in the checkout since {stamp} was written")
                continue
            real = os.path.normpath(actual(path))
            if not os.path.isfile(real):
                (faults if real in bound else notes).append(f"{real}, named in {stamp}, is missing")
            elif sha256(real) != digest:
                if real in bound:
                    faults.append(f"{real} has changed since {stamp} was written, so the packed "
                                  "files differ from the ones it was built with")
                else:
                    notes.append(f"{real} has changed since {stamp} was written: the stage is out of date")
        tracked_by_stamp[stamp] = tracked
        return tracked

    for path in sorted(bound):
        if not os.path.isfile(path):
            faults.append(f"{path} is missing")
    for stamp in options.check:
        check_stamp(stamp, None)
    for _, source, stamp, _ in rows:
        check_stamp(stamp, source)

    if options.preflight:
        report(faults, f"preflight: {len(bound)} build files, {len(set(notes))} notes")
        return

    generator_sums = {path: sha256(path) for path in options.generators}
    listed = []
    for name, source, stamp, kind in rows:
        packed = os.path.join(options.handoff, name)
        if not os.path.isfile(packed):
            faults.append(f"{packed} is missing")
            continue
        level = name.split("/")[0]
        if kind == "copy":
            if sha256(packed) != sha256(source):
                faults.append(f"{source} changed while it was packed")
            written = os.path.getmtime(source)
            stage = os.path.basename(stamp).split(".")[0]
            run = f"{level} {stage} {utc(written)}"
            commit = commit_of(tracked_by_stamp.get(stamp, {}), written)
        else:
            written = os.path.getmtime(packed)
            run = f"handoff {utc(written)}"
            commit = commit_of(generator_sums, written)
        listed.append((name, os.path.getsize(packed), run, commit, sha256(packed), source))

    # ------------------------------------------------------------------
    # Manifest
    # ------------------------------------------------------------------

    head = git("log", "-1", "--format=%h %s").strip()
    changed = len(git("status", "--porcelain", "--untracked-files=no").splitlines())
    rule = "# " + "-" * 70
    lines = [rule, "# MANIFEST    Juniata-SRE hand-off views", rule, ""]
    lines.append(f"packed    {utc(datetime.datetime.now().timestamp())} UTC")
    lines.append(f"checkout  {head}" + (f" ({changed} tracked files changed)" if changed else ""))
    for line in sorted(tools):
        lines.append(f"tools     {line}")
    lines.append("")
    lines.append("# Run is the level, stage and time (UTC) of the build file, or the")
    lines.append("# hand-off run for a file written here. Commit is the first commit from")
    lines.append("# which the stage's tracked inputs were as its stamp records them (for a")
    lines.append("# written file, the hand-off scripts as they are now), marked when it is")
    lines.append("# younger than the file or when those inputs have changed since.")
    lines.append("")
    width = max(len(row[0]) for row in listed) if listed else 10
    lines.append(f"# {'file':<{width - 2}}  {'bytes':>11}  {'run':<33}  commit")
    for name, size, run, commit, _, _ in listed:
        lines.append(f"{name:<{width}}  {size:>11}  {run:<33}  {commit}")
    lines.append("")
    lines.append(f"# {'file':<{width - 2}}  {'sha256':<64}  from")
    for name, _, _, _, digest, source in listed:
        lines.append(f"{name:<{width}}  {digest}  {source}")
    if faults:
        lines.append("")
        lines.append("# Faults: the hand-off is incomplete")
        lines.extend(f"- {fault}" for fault in sorted(set(faults)))
    if notes:
        lines.append("")
        lines.append("# Notes")
        lines.extend(f"- {note}" for note in sorted(set(notes)))

    with open(os.path.join(options.handoff, "MANIFEST"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    report(faults, f"manifest: {len(listed)} files, {len(set(notes))} notes")


def report(faults, summary):
    if faults:
        for fault in sorted(set(faults)):
            print(f"FAIL {fault}")
        sys.exit(f"{len(set(faults))} faults, hand-off incomplete")
    print(summary)


if __name__ == "__main__":
    main()
