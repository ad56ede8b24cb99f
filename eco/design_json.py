#!/usr/bin/env python3
"""Write the design file of the patched tree with paths from the project's root."""

import argparse
import json
import os


def rebase(value, tree):
    if isinstance(value, str):
        return os.path.join(tree, value)
    return [os.path.join(tree, item) for item in value]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tree", help="the patched copy, relative to the project's root")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(os.path.join(args.tree, "design.json")) as source:
        design = json.load(source)

    design["files"] = rebase(design["files"], args.tree)
    design["inc"] = rebase(design["inc"], args.tree)
    design["spec"] = rebase(design["spec"], args.tree)
    design["model"] = rebase(design["model"], args.tree)
    design["flow"]["config"] = rebase(design["flow"]["config"], args.tree)
    design["flow"]["sdc"] = rebase(design["flow"]["sdc"], args.tree)

    # The bench runs from the project's root and reads its cases from the
    # patched copy.
    bench = design["bench"]
    bench["files"] = rebase(bench["files"], args.tree)
    bench["inc"] = rebase(bench["inc"], args.tree)
    bench["data"] = rebase(bench["data"], args.tree)
    cases = os.path.join(args.tree, "tests", "cases")
    bench["plusargs"] = [f"{entry} +cases={cases}" for entry in bench["plusargs"]]

    with open(args.output, "w") as target:
        json.dump(design, target, indent=2)
        target.write("\n")


if __name__ == "__main__":
    main()
