#!/usr/bin/env python3
"""Give each tracked file back the date it had when its content was last seen.

make decides by dates, and a checkout laid anew dates every file at the time of
the checkout, so that every stage of a kept build/ folder would run again. This
script keeps, in build/.content-dates.json, the SHA-1 and the modification time
of every file that git tracks. A file whose content equals the recorded content
gets the recorded time back; a file whose content differs (or is new) keeps its
time, which is recorded with the new content. Stages then run again when an
input's content changes, not its date.

Only the last content of each path is kept, so a file changed and changed back
keeps the date of its last change, and the stages built from the changed content
run again.

Usage: content_dates.py [--db PATH] [--check]
  --check  report what would change and set no date.
Exit status 0 on success; 1 if git or the database cannot be read (dates are
then left as they are, so make rebuilds by date as usual).
"""
import argparse
import hashlib
import json
import os
import subprocess
import sys


def tracked_files():
    out = subprocess.run(["git", "ls-files", "-z"], check=True,
                         capture_output=True).stdout
    return [p for p in out.decode().split("\0") if p]


def sha1(path):
    h = hashlib.sha1()
    with open(path, "rb") as f:
        for block in iter(lambda: f.read(1 << 20), b""):
            h.update(block)
    return h.hexdigest()


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--db", default="build/.content-dates.json")
    ap.add_argument("--check", action="store_true")
    args = ap.parse_args()

    try:
        files = tracked_files()
    except (OSError, subprocess.CalledProcessError) as exc:
        print(f"content_dates: git ls-files failed ({exc}); dates left as they are",
              file=sys.stderr)
        return 1

    db = {}
    if os.path.exists(args.db):
        try:
            with open(args.db) as f:
                db = json.load(f)
        except (OSError, ValueError) as exc:
            print(f"content_dates: cannot read {args.db} ({exc}); dates left as they are",
                  file=sys.stderr)
            return 1

    restored = recorded = 0
    for path in files:
        if not os.path.isfile(path) or os.path.islink(path):
            continue
        digest = sha1(path)
        mtime_ns = os.stat(path).st_mtime_ns
        entry = db.get(path)
        if entry and entry["sha1"] == digest:
            if entry["mtime_ns"] != mtime_ns:
                restored += 1
                if args.check:
                    print(f"restore {path}")
                else:
                    os.utime(path, ns=(entry["mtime_ns"], entry["mtime_ns"]))
        else:
            recorded += 1
            if args.check:
                print(f"record  {path}")
            db[path] = {"sha1": digest, "mtime_ns": mtime_ns}

    if not args.check:
        os.makedirs(os.path.dirname(args.db) or ".", exist_ok=True)
        tmp = f"{args.db}.{os.getpid()}.tmp"
        with open(tmp, "w") as f:
            json.dump(db, f, indent=0, sort_keys=True)
        os.replace(tmp, args.db)
    if restored or recorded:
        print(f"content_dates: {restored} dates restored, {recorded} contents recorded",
              file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
