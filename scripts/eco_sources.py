#!/usr/bin/env python3
"""Patched copy of the released sources for an ECO or a derivative, and its design description.

The released rtl/, tb/, models/ and design.json are copied into build/NAME/src, the patches
of each folder given (eco/NAME by default) are applied there, folder by folder and in name
order within a folder, and build/NAME/design.json names the copies.
"""
import glob
import json
import os
import shutil
import subprocess
import sys


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: eco_sources.py NAME [PATCH_FOLDER...]")
    name = sys.argv[1]
    folders = sys.argv[2:] or [os.path.join("eco", name)]
    patches = []
    for folder in folders:
        found = sorted(glob.glob(os.path.join(folder, "*.patch")))
        if not found:
            sys.exit(f"{folder} holds no patch")
        patches += found
    build = os.path.join("build", name)
    source = os.path.join(build, "src")
    shutil.rmtree(source, ignore_errors=True)
    os.makedirs(source)
    for folder in ("rtl", "tb", "models"):
        shutil.copytree(folder, os.path.join(source, folder))
    shutil.copy("design.json", source)
    for patch in patches:
        with open(patch) as channel:
            result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d", source],
                                    stdin=channel, capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            sys.exit(f"{patch} does not apply:\n{result.stderr}")
    leftovers = glob.glob(os.path.join(source, "**", "*.rej"), recursive=True) \
        + glob.glob(os.path.join(source, "**", "*.orig"), recursive=True)
    if leftovers:
        sys.exit(f"patch left {leftovers}")

    with open(os.path.join(source, "design.json")) as channel:
        design = json.load(channel)

    def moved(path):
        return os.path.join(source, path) if path.split("/")[0] in ("rtl", "tb", "models") else path

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
    design["model"] = moved(design["model"])
    for path in design["files"] + design["bench"]["files"] + [design["model"]]:
        if not os.path.isfile(path):
            sys.exit(f"design.json names {path}, which is missing")
    with open(os.path.join(build, "design.json"), "w") as channel:
        json.dump(design, channel, indent=2)
        channel.write("\n")
    print(f"{build}/design.json: {len(patches)} patches applied to a copy in {source}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
