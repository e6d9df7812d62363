#!/usr/bin/env python3
"""Write the design description of a patched source copy, with every path moved into that copy."""
import argparse
import json
import pathlib
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source", help="folder of the patched copy, relative to the project's root")
parser.add_argument("output")
arguments = parser.parse_args()

root = pathlib.PurePosixPath(arguments.source)
design = json.loads(pathlib.Path(root, "design.json").read_text())


def moved(path):
    if not pathlib.Path(root, path).exists():
        sys.exit(f"eco_design: {path} is not in {root}")
    return str(root / path)


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [moved(path) for path in bench[key]]
design["model"] = moved(design["model"])
pathlib.Path(arguments.output).write_text(json.dumps(design, indent=2) + "\n")
