#!/usr/bin/env python3
# ===========================================================================
# eco_design.py - design description of a patched copy
# ===========================================================================

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--source", required=True, help="copy that holds the bench, and the RTL unless --rtl")
    parser.add_argument("--rtl", default=None, help="copy that holds the RTL")
    parser.add_argument("--run", action="append", default=[], help="plusargs of a run, in place of the design's")
    args = parser.parse_args()

    with open(args.design) as file:
        design = json.load(file)

    # RTL of the copy, with files that a patch added ahead of the top
    rtl_source = args.rtl or args.source
    files = [os.path.join(rtl_source, name) for name in design["files"]]
    known = set(os.path.basename(name) for name in design["files"])
    rtl_dir = os.path.join(rtl_source, "rtl")
    added = sorted(name for name in os.listdir(rtl_dir) if name.endswith(".v") and name not in known)
    files[-1:-1] = [os.path.join(rtl_dir, name) for name in added]
    for name in files:
        if not os.path.isfile(name):
            sys.exit("eco_design: missing %s" % name)
    design["files"] = files

    # bench of the copy
    bench = design["bench"]
    bench["files"] = [os.path.join(args.source, name) for name in bench["files"]]
    bench["inc"] = [os.path.join(args.source, name) for name in bench["inc"]]
    if args.run:
        bench["plusargs"] = args.run

    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
