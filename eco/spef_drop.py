#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# spef_drop.py : SPEF copy without the nets an ECO changed
# ------------------------------------------------------------------------------

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description="copy a SPEF file without some nets")
    parser.add_argument("spef")
    parser.add_argument("summary", help="ECO stage summary with a touched_nets line")
    parser.add_argument("output")
    arguments = parser.parse_args()

    nets = set()
    with open(arguments.summary) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "touched_nets":
                nets.update(words[1:])
    if not nets:
        sys.exit("spef_drop: no touched_nets line")

    # Names in the SPEF escape brackets, and may stand behind a name map.
    wanted = {name.replace("\\", "") for name in nets}
    mapped = set()
    dropped = 0
    skipping = False
    in_map = False
    with open(arguments.spef) as source, open(arguments.output, "w") as output:
        for line in source:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line[1:2].isdigit():
                in_map = False
            if in_map and line.startswith("*") and line[1:2].isdigit():
                index, name = line.split(None, 1)
                if name.strip().replace("\\", "") in wanted:
                    mapped.add(index)
            if line.startswith("*D_NET"):
                name = line.split()[1]
                skipping = name in mapped or name.replace("\\", "") in wanted
                if skipping:
                    dropped += 1
            if not skipping:
                output.write(line)
            elif line.startswith("*END"):
                skipping = False
    print(f"spef_drop: {dropped} of {len(nets)} changed nets left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
