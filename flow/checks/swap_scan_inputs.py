import argparse
import re
import sys

from scan_chains import INSTANCE, net_name, read_report

SCAN_INPUT = re.compile(r"\.SI\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("report")
    parser.add_argument("first", help="CHAIN:POSITION")
    parser.add_argument("second", help="CHAIN:POSITION")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    chains = read_report(args.report)
    names = []
    for place in (args.first, args.second):
        chain, position = map(int, place.split(":"))
        names.append(chains[chain][position])

    with open(args.netlist) as netlist:
        statements = netlist.read().split(";")
    found = {}
    for index, statement in enumerate(statements):
        match = INSTANCE.match(statement.strip())
        if match and net_name(match.group(2)) in names:
            found[net_name(match.group(2))] = (index, SCAN_INPUT.search(statement).group(0))
    if len(found) != 2:
        sys.exit(f"found {len(found)} of the flops {', '.join(names)}")

    (first_index, first_pin), (second_index, second_pin) = found[names[0]], found[names[1]]
    statements[first_index] = statements[first_index].replace(first_pin, second_pin)
    statements[second_index] = statements[second_index].replace(second_pin, first_pin)
    with open(args.output, "w") as out:
        out.write(";".join(statements))
    print(f"swapped {first_pin} of {names[0]} and {second_pin} of {names[1]}")


if __name__ == "__main__":
    main()
