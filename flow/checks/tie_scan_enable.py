import argparse
import re
import sys

from scan_chains import INSTANCE, net_name

SCAN_ENABLE = re.compile(r"\.SE\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("flop", help="instance whose scan enable is tied low")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.netlist) as netlist:
        statements = netlist.read().split(";")
    tied = 0
    for index, statement in enumerate(statements):
        match = INSTANCE.match(statement.strip())
        if match and net_name(match.group(2)) == args.flop:
            pin = SCAN_ENABLE.search(statement)
            if not pin:
                sys.exit(f"{args.flop} has no scan enable")
            statements[index] = statement.replace(pin.group(0), ".SE(1'b0)")
            tied += 1
    if tied != 1:
        sys.exit(f"found {tied} flops named {args.flop}")
    with open(args.output, "w") as out:
        out.write(";".join(statements))
    print(f"scan enable of {args.flop} tied low")


if __name__ == "__main__":
    main()
