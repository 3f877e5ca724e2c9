#!/usr/bin/env python3
# ============================================================================
# restore_dates.py
# Dates of unchanged sources follow their content
# ============================================================================
"""Give every tracked file whose content is unchanged the date it had when
that content was first seen, so that make rebuilds only what a content
change reaches, also in a new checkout beside an old build folder."""

import hashlib
import json
import os
import subprocess
import sys

RECORD = os.path.join("build", "source_dates.json")


def main():
    listing = subprocess.run(["git", "ls-files", "-z"], capture_output=True)
    if listing.returncode != 0:
        print("restore_dates: not a git checkout, dates left as they are")
        return 0
    files = listing.stdout
    paths = [p for p in files.decode().split("\0") if p and os.path.isfile(p)]

    try:
        with open(RECORD) as handle:
            record = json.load(handle)
    except FileNotFoundError:
        record = {}

    restored = 0
    for path in paths:
        with open(path, "rb") as handle:
            digest = hashlib.sha1(handle.read()).hexdigest()
        seen = record.get(path)
        if seen and seen[0] == digest:
            os.utime(path, ns=(seen[1], seen[1]))
            restored += 1
        else:
            record[path] = [digest, os.stat(path).st_mtime_ns]

    os.makedirs(os.path.dirname(RECORD), exist_ok=True)
    with open(RECORD + ".tmp", "w") as handle:
        json.dump(record, handle, indent=0, sort_keys=True)
    os.replace(RECORD + ".tmp", RECORD)
    print(f"restore_dates: {restored} of {len(paths)} files kept their recorded dates")
    return 0


if __name__ == "__main__":
    sys.exit(main())
