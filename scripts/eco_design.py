#!/usr/bin/env python3
# Design file of a patched source copy

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("design", help="design file of the locked sources")
parser.add_argument("sources", help="folder that holds the patched copy, from the project's root")
parser.add_argument("output")
args = parser.parse_args()

# Point every source, bench and model file at the copy
prefix = args.sources.rstrip("/") + "/"
with open(args.design) as stream:
    design = json.load(stream)
design["files"] = [prefix + name for name in design["files"]]
design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
design["model"] = prefix + design["model"]
with open(args.output, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
print(f"eco_design: {args.output} reads {len(design['files'])} RTL files and "
      f"{len(design['bench']['plusargs'])} bench runs from {prefix}")
