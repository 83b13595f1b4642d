#!/usr/bin/env python3
"""RTL file list from the design description."""

import json
import sys


def main():
    path, key = sys.argv[1:3]
    try:
        with open(path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"design_files: cannot read {path}: {error}", file=sys.stderr)
        return 1
    print(" ".join(design.get(key) or []))
    return 0


if __name__ == "__main__":
    sys.exit(main())
