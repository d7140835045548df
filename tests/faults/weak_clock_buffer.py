#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# weak_clock_buffer.py : deliberate test bug, clock buffers made weak
# ------------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path


def section(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        sys.exit("weak_clock_buffer: no %s section" % name)
    return match


def main():
    parser = argparse.ArgumentParser(description="Gives clock-tree buffers of a DEF a weaker master, in place.")
    parser.add_argument("--def", dest="def_path", required=True, type=Path)
    parser.add_argument("--master", default="BUFx2_ASAP7_75t_L")
    choice = parser.add_mutually_exclusive_group(required=True)
    choice.add_argument("--below", metavar="INSTANCE/PIN", help="every buffer that this output pin drives")
    choice.add_argument("--widest-leaf", action="store_true", help="the leaf buffer with the most clock pins")
    args = parser.parse_args()

    text = args.def_path.read_text()
    masters = dict(re.findall(r"^\s*- (\S+) (\S+) ", section(text, "COMPONENTS").group(1), re.M))

    # Clock nets as lists of (instance, pin)
    nets = []
    for statement in section(text, "NETS").group(1).split(";"):
        if "+ USE CLOCK" in statement:
            nets.append(re.findall(r"\( (\S+) (\S+) \)", statement.split("+", 1)[0]))

    if args.below:
        instance, pin = args.below.rsplit("/", 1)
        net = next((pins for pins in nets if (instance, pin) in pins), None)
        if net is None:
            sys.exit("weak_clock_buffer: %s drives no clock net" % args.below)
        victims = [name for name, pin in net if pin == "A" and masters.get(name, "").startswith("BUF")]
    else:
        leaves = [(len(pins) - 1, name) for pins in nets for name, pin in pins
                  if pin == "Y" and name.startswith("clkbuf_leaf") and masters.get(name, "").startswith("BUF")]
        if not leaves:
            sys.exit("weak_clock_buffer: no leaf buffer on a clock net")
        victims = [max(leaves)[1]]
    if not victims:
        sys.exit("weak_clock_buffer: no buffer to weaken")

    components = section(text, "COMPONENTS")
    body = components.group(1)
    for name in victims:
        body, count = re.subn(r"^(\s*- %s )\S+" % re.escape(name), r"\g<1>" + args.master, body, count=1, flags=re.M)
        if count != 1:
            sys.exit("weak_clock_buffer: %s is not a component" % name)
        print("%s: %s becomes %s" % (name, masters[name], args.master))
    args.def_path.write_text(text[:components.start(1)] + body + text[components.end(1):])


if __name__ == "__main__":
    main()
