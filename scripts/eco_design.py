#!/usr/bin/env python3
"""Design description of an ECO's source copy"""

import json
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: eco_design.py COPY_DESIGN_JSON COPY_FOLDER")
    source, folder = sys.argv[1], sys.argv[2].rstrip("/")
    with open(source) as handle:
        design = json.load(handle)

    # Point the sources, the bench and the model at the copy
    # The bench's data stay where they are, because the bench opens them by their own paths.
    design["files"] = [f"{folder}/{name}" for name in design["files"]]
    bench = design["bench"]
    bench["files"] = [f"{folder}/{name}" for name in bench["files"]]
    design["model"] = f"{folder}/{design['model']}"

    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")
    print(f"eco_design: {len(design['files'])} sources and {len(bench['files'])} bench files under {folder}",
          file=sys.stderr)


if __name__ == "__main__":
    main()
