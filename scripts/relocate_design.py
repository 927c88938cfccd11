#!/usr/bin/env python3
import argparse
import json
import sys

parser = argparse.ArgumentParser(description="Point a design description at a copy of its RTL and bench.")
parser.add_argument("design")
parser.add_argument("copy", help="folder that holds the copied rtl/ and tb/")
arguments = parser.parse_args()

with open(arguments.design) as handle:
    design = json.load(handle)


def relocate(path):
    if path.startswith(("rtl/", "tb/")):
        return f"{arguments.copy}/{path}"
    return path


design["files"] = [relocate(path) for path in design["files"]]
design["inc"] = [relocate(path) for path in design["inc"]]
design["bench"]["files"] = [relocate(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [relocate(path) for path in design["bench"]["inc"]]
design["model"] = relocate(design["model"])
json.dump(design, sys.stdout, indent=2)
sys.stdout.write("\n")
