#!/usr/bin/env python3
"""Give each source file the date at which its content last changed.

make compares dates, and a new checkout dates every file now, so a build/
kept from an earlier checkout would be rebuilt in full. For each file that
git tracks, the content's hash and date are kept in build/; a file whose
content is unchanged gets its recorded date back. A file seen for the first
time takes its last commit's date when it equals that commit, and keeps its
own date otherwise.
"""

import argparse
import hashlib
import json
import os
import subprocess
import sys


def git(root, *args):
    return subprocess.run(["git", "-C", root, *args], check=True, capture_output=True, text=True).stdout


def blob_hash(path):
    with open(path, "rb") as handle:
        data = handle.read()
    return hashlib.sha1(b"blob %d\0" % len(data) + data).hexdigest()


def commit_dates(root):
    """Date of the last commit that touched each path."""
    dates = {}
    stamp = None
    for line in git(root, "log", "--format=@%ct", "--name-only", "--no-renames").splitlines():
        if line.startswith("@"):
            stamp = int(line[1:])
        elif line and line not in dates:
            dates[line] = stamp
    return dates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".")
    parser.add_argument("--record", required=True)
    args = parser.parse_args()

    try:
        staged = git(args.root, "ls-files", "-s").splitlines()
    except (OSError, subprocess.CalledProcessError):
        print("content_dates: not a git checkout, dates left as they are", file=sys.stderr)
        return 0

    record = {}
    if os.path.exists(args.record):
        with open(args.record) as handle:
            record = json.load(handle)

    committed = None
    restored = 0
    for line in staged:
        info, path = line.split("\t", 1)
        full = os.path.join(args.root, path)
        if not os.path.isfile(full) or os.path.islink(full):
            continue
        content = blob_hash(full)
        mtime = os.stat(full).st_mtime
        if path in record and record[path][0] == content:
            date = record[path][1]
        elif path not in record and content == info.split()[1]:
            if committed is None:
                committed = commit_dates(args.root)
            date = min(mtime, committed.get(path, mtime))
        else:
            date = mtime
        if date != mtime:
            os.utime(full, (date, date))
            restored += 1
        record[path] = [content, date]

    os.makedirs(os.path.dirname(os.path.abspath(args.record)), exist_ok=True)
    with open(args.record + ".new", "w") as handle:
        json.dump(record, handle, indent=0, sort_keys=True)
    os.replace(args.record + ".new", args.record)
    print(f"content_dates: {len(staged)} files, {restored} given their content's date")
    return 0


if __name__ == "__main__":
    sys.exit(main())
