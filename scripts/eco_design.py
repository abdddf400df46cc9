#!/usr/bin/env python3
"""Design description of the ECO level: the patched copy's design.json with its sources under the copy."""
import json
import sys

source_json, prefix, output = sys.argv[1:4]
design = json.load(open(source_json))


def moved(path):
    return f"{prefix}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["spec"] = moved(design["spec"])
design["model"] = moved(design["model"])

with open(output, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
