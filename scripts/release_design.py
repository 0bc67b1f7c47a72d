#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# release_design.py
# Design description of the patched RTL copy
# ----------------------------------------------------------------------------

import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(
        description="Writes the patched copy's design description with every path "
                    "counted from the project's root, as the sign-off configuration reads it.")
    parser.add_argument("--design", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    root = args.design.parent
    design = json.loads(args.design.read_text())

    def moved(path):
        if not (root / path).exists():
            raise SystemExit(f"release design: {path} is not in the copy")
        return str(root / path)

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design.get("inc", [])]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench.get("inc", [])]
    bench["data"] = [moved(path) for path in bench.get("data", [])]

    # The bench runs from the project's root, where tests/cases holds the
    # frozen release's runs, so each run is pointed at the copy's cases
    cases = moved("tests/cases")
    bench["plusargs"] = [f"{entry} +cases={cases}" for entry in bench["plusargs"]]
    design["model"] = moved(design["model"])

    args.out.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
