#!/usr/bin/env python3
# ===========================================================================
# bench_design.py - design description with the extra bench's runs
# ===========================================================================

import argparse
import json
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--config", required=True, help="sign-off configuration that holds the extra bench")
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
    bench["plusargs"] = extra[0]["plusargs"]

    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
