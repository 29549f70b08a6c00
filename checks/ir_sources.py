#!/usr/bin/env python3
"""Astilbe-SSU checks: the top's bump source points (the grid script's TOML, [power] sources.NET)
as OpenROAD's voltage-source files for analyze_power_grid -vsrc: one line a point, "x,y,size,volts"
in um and V. Each point becomes a SIZE um square on M9 (psm takes the M9 nodes inside it, or the
nearest one).

usage: ir_sources.py SOURCES.toml VOLTS SIZE OUT_DIR   (writes OUT_DIR/vsrc_VDD.csv, vsrc_VSS.csv)
"""
import os
import sys
import tomllib


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    path, volts, size, out = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), sys.argv[4]
    with open(path, "rb") as fh:
        src = tomllib.load(fh).get("power", {}).get("sources", {})
    os.makedirs(out, exist_ok=True)
    for net, v in (("VDD", volts), ("VSS", 0.0)):
        pts = src.get(net)
        if not pts:
            sys.exit(f"ir_sources.py: no sources.{net} in {path}")
        layers = {p[0] for p in pts}
        if layers != {"M9"}:
            sys.exit(f"ir_sources.py: sources.{net} on {sorted(layers)}, expected M9 only")
        with open(os.path.join(out, f"vsrc_{net}.csv"), "w") as fh:
            for _, x, y in pts:
                fh.write(f"{x},{y},{size},{v}\n")
        print(f"ir_sources.py: {net}: {len(pts)} points from {path}")


if __name__ == "__main__":
    main()
