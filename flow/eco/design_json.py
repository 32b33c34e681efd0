#!/usr/bin/env python3
"""Design description of the patched copy, with its paths named from the project's root."""
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("--prefix", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.design) as stream:
    design = json.load(stream)


def moved(path):
    return f"{args.prefix.rstrip('/')}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
for key in ("files", "inc", "data"):
    design["bench"][key] = [moved(path) for path in design["bench"][key]]
design["model"] = moved(design["model"])

with open(args.out, "w") as stream:
    json.dump(design, stream, indent=1)
    stream.write("\n")
