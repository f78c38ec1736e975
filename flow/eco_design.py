#!/usr/bin/env python3
"""Point a patched copy's design file at the copy's RTL, bench and cases."""
import argparse
import filecmp
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="the copy's design.json, rewritten in place")
    parser.add_argument("copy", help="the copy's folder, relative to the project root")
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        design = json.load(handle)
    copy = arguments.copy.rstrip("/")
    design["files"] = ["%s/%s" % (copy, path) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = ["%s/%s" % (copy, path) for path in bench["files"]]

    # The bench reads its cases from tests/cases/ unless a run names another folder.
    compare = filecmp.dircmp("tests/cases", "%s/tests/cases" % copy)
    if compare.left_only or compare.right_only or compare.diff_files or compare.funny_files:
        bench["data"] = ["%s/tests/cases" % copy]
        bench["plusargs"] = ["%s +case_dir=%s/tests/cases/" % (run, copy) for run in bench["plusargs"]]

    for path in design["files"] + bench["files"]:
        if not os.path.isfile(path):
            sys.exit("no file at %s" % path)
    with open(arguments.design, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
