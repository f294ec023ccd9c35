#!/usr/bin/env python3
# Partition budgets of a hand-off

import argparse
import sys
import tomllib
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Writes the partitions' port budgets of sign-off configurations "
                                                 "as a CSV file.")
    parser.add_argument("--config", action="append", required=True, help="PARTITION=sign-off configuration")
    parser.add_argument("--out", required=True, help="CSV file to write")
    args = parser.parse_args()
    rows = []
    for entry in args.config:
        partition, _, path = entry.partition("=")
        if not partition or not path:
            parser.error(f"--config {entry} is not PARTITION=PATH")
        with open(path, "rb") as file:
            data = tomllib.load(file)
        for port in data.get("timing", {}).get("port", []):
            names = port.get("name", [])
            names = [names] if isinstance(names, str) else names
            for key, direction in (("input_ns", "input"), ("output_ns", "output")):
                if key in port:
                    low, high = port[key]
                    rows.append((partition, " ".join(names), direction, low * 1000, high * 1000))
        if not any(row[0] == partition for row in rows):
            print(f"handoff budgets: {path} has no port budget", file=sys.stderr)
            return 1
    with open(args.out, "w") as file:
        file.write("# Port budgets of each partition in ps from its mean register clock arrival, "
                   "in both modes, from its sign-off configuration\n")
        file.write("partition,ports,direction,min_ps,max_ps\n")
        for row in rows:
            file.write(f"{row[0]},{row[1]},{row[2]},{row[3]:g},{row[4]:g}\n")
    print(f"handoff budgets: {len(rows)} classes written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
