#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_designs.py: design descriptions of the ECO's source copy
# ------------------------------------------------------------------
"""Copies design.json and designs/bank_group.json into the ECO's tree, with
every RTL and bench path pointing at the patched copy in that tree."""

import argparse
import json
import pathlib

ROOT = pathlib.Path(__file__).resolve().parent.parent
DESIGNS = ["design.json", "designs/bank_group.json"]
COPIED = ("rtl/", "tb/")


def moved(path, tree):
    return f"{tree}/{path}" if path.startswith(COPIED) else path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tree", required=True, help="the copy, relative to the project's root")
    tree = parser.parse_args().tree.rstrip("/")

    for name in DESIGNS:
        design = json.loads((ROOT / name).read_text())
        design["files"] = [moved(path, tree) for path in design["files"]]
        design["bench"]["files"] = [moved(path, tree) for path in design["bench"]["files"]]
        design["model"] = moved(design["model"], tree)

        # Every source the description names must be in the copy
        for path in design["files"] + design["bench"]["files"]:
            if not (ROOT / path).is_file():
                raise SystemExit(f"{name}: {path} is not in the copy")

        out = ROOT / tree / name
        out.parent.mkdir(parents=True, exist_ok=True)
        out.write_text(json.dumps(design, indent=2) + "\n")
        print(f"wrote {tree}/{name}")


if __name__ == "__main__":
    main()
