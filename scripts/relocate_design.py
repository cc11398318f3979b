#!/usr/bin/env python3
# ============================================================================
# relocate_design.py - design description of a patched copy
# ============================================================================
"""Points the sources, bench and model of a design description at a copy
below the root. The specification stays where it is."""

import argparse
import json
import os
import sys


def relocate(path, prefix):
    return os.path.join(prefix, path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        design = json.load(handle)

    design["files"] = [relocate(path, arguments.prefix) for path in design["files"]]
    design["inc"] = [relocate(path, arguments.prefix) for path in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [relocate(path, arguments.prefix) for path in bench[key]]
    for key in ("model",):
        if design.get(key):
            design[key] = relocate(design[key], arguments.prefix)

    missing = [path for path in design["files"] + bench["files"] + bench["data"] if not os.path.exists(path)]
    if missing:
        sys.exit("relocate_design: missing " + " ".join(missing))

    with open(arguments.target, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
