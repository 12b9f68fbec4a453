#!/usr/bin/env python3
"""Writes a proof copy of a layout netlist in which each spare flop is replaced by a tie-low
cell that drives the flop's output net.

A spare flop has no partner in a synthesized netlist, so a proof that pairs registers by name
stops on it undecided. Its output reaches only scan inputs (SI) of the chain's next flops, which
the proofs hold off with scan_en at 0; the script checks that and stops otherwise. The proof
with registers free (make eco2-equivalence, second step) covers the netlist with its spare
flops; the copy serves the proof register by register and its failing case. Buffers and hold cells
between them are followed. A flop that ends a chain also drives that chain's scan-out gate, which scan_en holds at 0 and whose port the
proofs do not compare.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"\n(\s*)(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--spare", default=r"spare_\d+_sdfh_\d+",
                        help="regular expression of the spare flops' instance names")
    parser.add_argument("--scan-out-gate", default=r"scan_out_gate_\d+",
                        help="regular expression of the scan-out gates' instance names")
    parser.add_argument("--tie", default="TIELOx1_ASAP7_75t_L", help="tie-low master")
    parser.add_argument("--tie-pin", default="L", help="its output pin")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    spare = re.compile(arguments.spare + r"$")
    gate = re.compile(arguments.scan_out_gate + r"$")
    outputs = {}
    loads = {}
    buffers = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.group(2), match.group(3), match.group(4)
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = dict(PIN.findall(body))
        if spare.match(name) and "QN" in pins:
            outputs[name] = pins["QN"]
        if re.match(r"(BUF|HB|INV)", master) and "A" in pins and "Y" in pins:
            buffers[name] = pins["Y"]
        for pin, net in pins.items():
            if pin not in ("QN", "Q", "Y", "GCLK", "H", "L", "CON", "SN"):
                loads.setdefault(net, []).append((name, pin))
    if not outputs:
        sys.exit("tie_spare_flops: no spare flop matches %s in %s" % (arguments.spare, arguments.netlist))

    # the loads at the end of buffers, hold cells and inverters
    def final_loads(net, depth=0):
        found = []
        for load in loads.get(net, []):
            if load[0] in buffers and depth < 16:
                found += final_loads(buffers[load[0]], depth + 1)
            else:
                found.append(load)
        return found

    for name, net in sorted(outputs.items()):
        others = [load for load in final_loads(net) if load[1] != "SI" and not gate.match(load[0])]
        if others:
            sys.exit("tie_spare_flops: %s drives %s, not only scan inputs and scan-out gates" % (name, others))

    def replace(match):
        indent, master, name = match.group(1), match.group(2), match.group(3)
        if name not in outputs:
            return match.group(0)
        return "\n%s%s %s (.%s(%s));" % (indent, arguments.tie, name, arguments.tie_pin, outputs[name])

    out = INSTANCE.sub(replace, text)
    with open(arguments.output, "w") as handle:
        handle.write(out)
    print("tie_spare_flops: %d spare flops tied low, each read only by scan inputs and scan-out gates" % len(outputs))


if __name__ == "__main__":
    main()
