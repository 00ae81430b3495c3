#!/usr/bin/env python3
# ===========================================================================
# scan_shift_bad_netlist.py  Broken scan chain from a final netlist
# ===========================================================================

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^\s*(SDFH\w+)\s+(\S+)\s*\((.*?)\);", re.M | re.S)


def pin_net(body, pin):
    match = re.search(r"\.%s\(([^()]*)\)" % pin, body)
    return match.group(1).strip() if match else None


def main():
    parser = argparse.ArgumentParser(description="Write a netlist with one scan fault")
    parser.add_argument("--fault", choices=["swap", "enable"], required=True,
                        help="swap: two stitches of one chain exchanged; enable: one scan enable tied low")
    parser.add_argument("input")
    parser.add_argument("output")
    arguments = parser.parse_args()

    text  = open(arguments.input).read()
    flops = [(match.start(3), match.end(3), match.group(2), match.group(3)) for match in SCAN_FLOP.finditer(text)]
    if not flops:
        print("no scan flip-flop in", arguments.input)
        return 1

    # Walk stitches that join a flip-flop's output straight to the next
    # scan input, from the first flip-flop that has one
    by_input = {}
    for index, flop in enumerate(flops):
        by_input.setdefault(pin_net(flop[3], "SI"), index)
    walk = []
    for index, flop in enumerate(flops):
        walk = [index]
        while len(walk) < 12:
            following = by_input.get(pin_net(flops[walk[-1]][3], "QN"))
            if following is None or following in walk:
                break
            walk.append(following)
        if len(walk) == 12:
            break
    if len(walk) < 12:
        print("no run of 12 directly stitched flip-flops found")
        return 1

    edits = []
    if arguments.fault == "swap":
        first, second = flops[walk[1]], flops[walk[11]]
        first_input, second_input = pin_net(first[3], "SI"), pin_net(second[3], "SI")
        edits.append((first, first[3].replace(f".SI({first_input})", f".SI({second_input})")))
        edits.append((second, second[3].replace(f".SI({second_input})", f".SI({first_input})")))
        print(f"scan inputs of {first[2]} and {second[2]} exchanged, ten flip-flops apart")
    else:
        flop = flops[walk[5]]
        enable = pin_net(flop[3], "SE")
        edits.append((flop, flop[3].replace(f".SE({enable})", ".SE(1'b0)")))
        print(f"scan enable of {flop[2]} tied low")

    for flop, body in sorted(edits, key=lambda edit: -edit[0][0]):
        text = text[:flop[0]] + body + text[flop[1]:]
    with open(arguments.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
