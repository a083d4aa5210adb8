import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of an RTL file with one bit of an expression stuck")
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--line", type=int, required=True, help="line of the expression, from 1")
    parser.add_argument("--expression", required=True, help="the expression as written inside its parentheses")
    parser.add_argument("--width", type=int, required=True)
    parser.add_argument("--bit", type=int, required=True)
    parser.add_argument("--value", type=int, choices=(0, 1), required=True)
    arguments = parser.parse_args()

    if not 0 <= arguments.bit < arguments.width:
        sys.exit(f"bit {arguments.bit} lies outside a width of {arguments.width}")

    with open(arguments.source) as source:
        lines = source.read().split("\n")
    if not 0 < arguments.line <= len(lines):
        sys.exit(f"{arguments.source} has no line {arguments.line}")

    # The operand must stand exactly once on the line, so the change cannot land elsewhere.
    original = lines[arguments.line - 1]
    operand = f"({arguments.expression})"
    if original.count(operand) != 1:
        sys.exit(f"{arguments.source}:{arguments.line}: '{operand}' is found {original.count(operand)} times, not once")

    # Stuck bit
    full = (1 << arguments.width) - 1
    if arguments.value:
        forced = f"({operand} | {arguments.width}'b{1 << arguments.bit:0{arguments.width}b})"
    else:
        forced = f"({operand} & {arguments.width}'b{full & ~(1 << arguments.bit):0{arguments.width}b})"
    lines[arguments.line - 1] = original.replace(operand, forced)

    with open(arguments.output, "w") as output:
        output.write("\n".join(lines))
    print(f"{arguments.source}:{arguments.line}: bit {arguments.bit} of '{arguments.expression}' stuck at {arguments.value}")
    print(f"  before: {original.strip()}")
    print(f"  after:  {lines[arguments.line - 1].strip()}")


if __name__ == "__main__":
    main()
