#!/usr/bin/env python3
# ------------------------------------------------------------------
# ir_sources.py: one rail's feed points of the sign-off configuration
# ------------------------------------------------------------------
"""Writes one rail's [power] sources of a sign-off configuration as a list
of points, x and y in um on each line."""

import argparse
import tomllib


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--toml", required=True)
    parser.add_argument("--net", required=True)
    parser.add_argument("--keep", type=int, default=0, help="keep only the first N points")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.toml, "rb") as handle:
        points = tomllib.load(handle).get("power", {}).get("sources", {}).get(arguments.net, [])
    if not points:
        raise SystemExit(f"ir_sources: no sources of {arguments.net} in {arguments.toml}")
    if arguments.keep:
        points = points[:arguments.keep]
    with open(arguments.out, "w") as handle:
        for layer, x, y in points:
            handle.write(f"{x:.3f}, {y:.3f}\n")


if __name__ == "__main__":
    main()
