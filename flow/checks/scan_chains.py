import argparse
import collections
import re
import sys

OUTPUTS = ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L")
INSTANCE = re.compile(r"^(\w+_ASAP7_75t_(?:R|L|SL))\s+(\\\S+|\w+)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
ASSIGN = re.compile(r"^assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)$")


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_netlist(path):
    """net -> (instance, cell, the input a chain passes through, if any)"""
    drivers = {}
    aliases = {}
    with open(path) as netlist:
        statements = netlist.read().split(";")
    for statement in statements:
        statement = statement.strip()
        match = ASSIGN.match(statement)
        if match:
            aliases[net_name(match.group(1))] = net_name(match.group(2))
            continue
        match = INSTANCE.match(statement)
        if not match:
            continue
        cell, name = match.group(1), net_name(match.group(2))
        pins = {pin: net_name(net) for pin, net in PIN.findall(match.group(3))}
        if cell.startswith("SDFH"):
            source = pins.get("SI")
        elif re.match(r"(INV|BUF|HB)", cell):
            source = pins.get("A")
        elif cell.startswith("AND2") and name.startswith("scan_out_gate_"):
            source = pins.get("A")
        else:
            source = None
        for pin in OUTPUTS:
            if pin in pins:
                drivers[pins[pin]] = (name, cell, source)
    return drivers, aliases


def read_report(path):
    chains = collections.defaultdict(list)
    with open(path) as report:
        for line in report:
            chain, flop = line.split(maxsplit=1)
            chains[int(chain)].append(flop.strip().replace("\\", ""))
    return chains


def trace(drivers, aliases, port):
    """walks back from a scan output to the port that feeds it"""
    flops = []
    inversions = 0
    net = aliases.get(port, port)
    seen = set()
    while net not in seen:
        seen.add(net)
        if net.startswith("scan_in["):
            return net, flops, inversions
        if net in aliases:
            net = aliases[net]
            continue
        if net not in drivers:
            return f"undriven net {net}", flops, inversions
        name, cell, source = drivers[net]
        if source is None:
            return f"{cell} {name}", flops, inversions
        if cell.startswith("SDFH"):
            flops.append(name)
            inversions += 1
        elif cell.startswith("INV"):
            inversions += 1
        net = source
    return f"loop at {net}", flops, inversions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("report", help="chain order written by scan stitching")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    drivers, aliases = read_netlist(args.netlist)
    chains = read_report(args.report)
    lengths = []
    inverts = []
    print("chain  stitched  traced  from          inversions  order")
    for chain in sorted(chains):
        stitched = chains[chain]
        start, flops, inversions = trace(drivers, aliases, f"scan_out[{chain}]")
        flops.reverse()
        order = "as stitched" if flops == stitched and start == f"scan_in[{chain}]" else "differs"
        print(f"{chain:5d}  {len(stitched):8d}  {len(flops):6d}  {start:12s}  "
              f"{inversions:10d}  {order}")
        lengths.append(len(stitched))
        inverts.append(inversions % 2)

    # lengths come from the stitching and polarity from the netlist, so that a
    # chain cut or crossed in the netlist shows as a mismatch in simulation
    with open(args.output, "w") as plan:
        plan.write("package scan_plan;\n")
        plan.write(f"  localparam int CHAINS = {len(lengths)};\n")
        plan.write("  localparam int LENGTH [CHAINS] = '{%s};\n" % ", ".join(map(str, lengths)))
        plan.write("  localparam bit INVERTS [CHAINS] = '{%s};\n"
                   % ", ".join(f"1'b{bit}" for bit in inverts))
        plan.write("endpackage\n")
    if len(lengths) != 16:
        sys.exit(f"expected 16 chains in the report, found {len(lengths)}")


if __name__ == "__main__":
    main()
