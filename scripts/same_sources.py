#!/usr/bin/env python3
"""Compare the named folders of two source copies file by file, byte for byte.

usage: same_sources.py BASE_COPY COPY FOLDER...

Passes when both copies hold the same files in each folder and every file is identical;
prints the count and a hash of the whole set. Any missing, extra or differing file fails.
"""
import hashlib
import os
import sys


def listing(root, folder):
    base = os.path.join(root, folder)
    if not os.path.isdir(base):
        sys.exit(f"FAIL same_sources: {base} is missing")
    found = []
    for path, _, names in os.walk(base):
        for name in names:
            found.append(os.path.relpath(os.path.join(path, name), root))
    return sorted(found)


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: same_sources.py BASE_COPY COPY FOLDER...")
    base, copy, folders = sys.argv[1], sys.argv[2], sys.argv[3:]
    problems = []
    digest = hashlib.sha256()
    count = 0
    for folder in folders:
        left = listing(base, folder)
        right = listing(copy, folder)
        for name in sorted(set(left) ^ set(right)):
            problems.append(f"{name} is only in {base if name in left else copy}")
        for name in sorted(set(left) & set(right)):
            with open(os.path.join(base, name), "rb") as channel:
                left_bytes = channel.read()
            with open(os.path.join(copy, name), "rb") as channel:
                right_bytes = channel.read()
            if left_bytes != right_bytes:
                problems.append(f"{name} differs")
            digest.update(name.encode() + b"\0" + right_bytes)
            count += 1
    if count == 0:
        problems.append("no file to compare")
    for problem in problems:
        print(f"  {problem}")
    if problems:
        print(f"FAIL same_sources: {len(problems)} differences between {base} and {copy} in {', '.join(folders)}")
        return 1
    print(f"PASS same_sources: {count} files in {', '.join(folders)} of {copy} equal those of {base} "
          f"(sha256 of the set {digest.hexdigest()[:16]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
