#!/usr/bin/env python3
"""Source dates by content"""

import hashlib
import json
import os
import subprocess
import sys


def tracked_files():
    listing = subprocess.run(["git", "ls-files", "-z"], capture_output=True, check=True).stdout
    return [name for name in listing.decode().split("\0") if name and os.path.isfile(name)]


def digest(path):
    with open(path, "rb") as source:
        return hashlib.sha256(source.read()).hexdigest()


def main():
    record_path = sys.argv[1]
    recorded = {}
    if os.path.exists(record_path):
        with open(record_path) as record:
            recorded = json.load(record)

    # Give each unchanged file its recorded date back, so that make rebuilds only what changed in content
    restored = 0
    current = {}
    for path in tracked_files():
        content = digest(path)
        entry = recorded.get(path)
        if entry and entry["sha256"] == content and os.stat(path).st_mtime != entry["mtime"]:
            os.utime(path, (entry["mtime"], entry["mtime"]))
            restored += 1
        current[path] = {"sha256": content, "mtime": os.stat(path).st_mtime}

    # Record the dates for the next checkout
    os.makedirs(os.path.dirname(record_path) or ".", exist_ok=True)
    with open(record_path + ".tmp", "w") as record:
        json.dump(current, record)
    os.replace(record_path + ".tmp", record_path)
    print(f"source dates: {restored} of {len(current)} files restored")


if __name__ == "__main__":
    main()
