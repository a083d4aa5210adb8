import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of a source file with one piece of text replaced")
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--old", required=True, help="text that must stand exactly once in the source")
    parser.add_argument("--new", required=True)
    arguments = parser.parse_args()

    old = arguments.old.encode().decode("unicode_escape")
    new = arguments.new.encode().decode("unicode_escape")
    with open(arguments.source) as source:
        text = source.read()
    if text.count(old) != 1:
        sys.exit(f"{arguments.source}: the text to replace is found {text.count(old)} times, not once")

    with open(arguments.output, "w") as output:
        output.write(text.replace(old, new))
    print(f"{arguments.source}: replaced {len(old.splitlines())} lines with {len(new.splitlines())}")


if __name__ == "__main__":
    main()
