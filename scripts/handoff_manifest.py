#!/usr/bin/env python3
"""Manifest of the hand-off folder."""

import argparse
import os
import subprocess
import sys

from check_targets import file_digest

# folder of the hand-off, configuration that built it
CONFIGURATIONS = {
    "frozen/map_lane": "map_lane",
    "frozen/asarum_map": "asarum_map",
    "updated/map_lane": "map_lane_eco",
    "updated/asarum_map": "asarum_map_eco",
    "eco": "kit_update",
    "fixed/map_lane": "map_lane_fix",
    "fixed/asarum_map": "asarum_map_fix",
    "fix": "strobe_restart_fix",
}



def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    arguments = parser.parse_args()

    try:
        commit = subprocess.run(["git", "describe", "--always", "--dirty", "--abbrev=40"],
                                capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        print(f"handoff_manifest: FAIL: no commit ({error})")
        return 2

    # List every file under its configuration.
    rows = []
    for root, _, files in os.walk(arguments.folder):
        for name in sorted(files):
            path = os.path.join(root, name)
            relative = os.path.relpath(path, arguments.folder)
            if relative == "MANIFEST.tsv":
                continue
            folder = os.path.dirname(relative)
            configuration = CONFIGURATIONS.get(folder)
            if configuration is None:
                print(f"handoff_manifest: FAIL: {relative} lies outside the known folders")
                return 1
            if os.path.getsize(path) == 0:
                print(f"handoff_manifest: FAIL: {relative} is empty")
                return 1
            rows.append((relative, configuration, commit, file_digest(path)))
    if not rows:
        print(f"handoff_manifest: FAIL: {arguments.folder} holds no file")
        return 1

    with open(os.path.join(arguments.folder, "MANIFEST.tsv"), "w") as stream:
        stream.write("file\tconfiguration\tcommit\tsha256\n")
        for row in sorted(rows):
            stream.write("\t".join(row) + "\n")
    print(f"handoff_manifest: {len(rows)} files from {commit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
