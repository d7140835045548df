#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# design_json.py : design file of the patched copy, from the root
# ------------------------------------------------------------------------------

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description="design file of the patched copy, with paths from the root")
    parser.add_argument("--copy", required=True, help="folder of the patched copy")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(f"{arguments.copy}/design.json") as handle:
        design = json.load(handle)

    # RTL and testbench sources come from the copy. The testbench reads its
    # data from the root at run time, which the patches leave as it is.
    design["files"] = [f"{arguments.copy}/{name}" for name in design["files"]]
    design["inc"] = [f"{arguments.copy}/{name}" for name in design["inc"]]
    design["bench"]["files"] = [f"{arguments.copy}/{name}" for name in design["bench"]["files"]]
    design["bench"]["inc"] = [f"{arguments.copy}/{name}" for name in design["bench"]["inc"]]

    with open(arguments.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
