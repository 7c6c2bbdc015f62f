#!/usr/bin/env python3
# ===========================================================================
# move_design_paths.py : design file of a patched source copy
# ===========================================================================

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("design", help="design.json of the patched copy")
parser.add_argument("folder", help="folder of the patched copy")
parser.add_argument("output", help="design file to write")
parser.add_argument("--data", action="store_true", help="the bench's data lies in the copy too")
arguments = parser.parse_args()

with open(arguments.design) as source:
    design = json.load(source)


def moved(paths):
    return [arguments.folder + "/" + path for path in paths]


# Sources and includes of the block and of its bench
bench = design["bench"]
for section in (design, bench):
    for key in ("files", "inc"):
        if key not in section:
            raise SystemExit(f"{arguments.design}: no '{key}' list")
        section[key] = moved(section[key])
if arguments.data:
    bench["data"] = moved(bench["data"])

with open(arguments.output, "w") as output:
    json.dump(design, output, indent=2)
