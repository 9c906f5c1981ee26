#!/usr/bin/env python3
# ===========================================================================
# bench_design.py - design description with the extra bench's runs
# ===========================================================================

import argparse
import json
import sys
import tomllib

RUNS_PER_BENCH = 12

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--config", required=True, help="sign-off configuration that holds the extra bench")
    parser.add_argument("--group", type=int, default=0, help="which twelve runs, from 0")
    parser.add_argument("--groups", action="store_true", help="print the number of groups of twelve runs")
    args = parser.parse_args()

    with open(args.design) as file:
        design = json.load(file)
    with open(args.config, "rb") as file:
        config = tomllib.load(file)

    extra = config.get("extra_bench", [])
    if len(extra) != 1:
        sys.exit("bench_design: %s holds %d extra benches, expected one" % (args.config, len(extra)))
    bench = design["bench"]
    for key in ("top", "files", "inc"):
        if extra[0][key] != bench[key]:
            sys.exit("bench_design: the extra bench's %s differs from the design's" % key)
    # the bench check takes twelve runs at most
    runs = extra[0]["plusargs"]
    groups = (len(runs) + RUNS_PER_BENCH - 1) // RUNS_PER_BENCH
    if args.groups:
        print(groups)
        return
    if not 0 <= args.group < groups:
        sys.exit("bench_design: no group %d of %d runs" % (args.group, len(runs)))
    bench["plusargs"] = runs[RUNS_PER_BENCH * args.group:RUNS_PER_BENCH * (args.group + 1)]

    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
