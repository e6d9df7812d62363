#!/usr/bin/env python3
"""Fail unless every file that a unified diff changes lies under the given folder."""

import argparse
import sys


def changed_files(path):
    files = []
    with open(path) as patch:
        for line in patch:
            if line.startswith(("--- ", "+++ ")):
                name = line[4:].split("\t")[0].strip()
                if name == "/dev/null":
                    continue
                if name.startswith(("a/", "b/")):
                    name = name[2:]
                files.append(name)
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--only", required=True, help="folder that every changed file must lie in, such as rtl/")
    parser.add_argument("patch")
    args = parser.parse_args()

    files = changed_files(args.patch)
    if not files:
        print(f"FAIL {args.patch}: no changed file found")
        return 1
    outside = sorted({name for name in files if not name.startswith(args.only) or ".." in name.split("/")})
    for name in outside:
        print(f"FAIL {args.patch} changes {name}, outside {args.only}")
    if outside:
        return 1
    print(f"{args.patch}: {len(set(files))} files, all under {args.only}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
