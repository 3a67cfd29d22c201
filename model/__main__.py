"""Command line of the reference model."""

import argparse
import os

from model import figures, vectors

DEFAULT_CASES = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))


def main():
    parser = argparse.ArgumentParser(prog="python3 -m model")
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("vectors", help="write the test vectors")
    write.add_argument("directory", nargs="?", default=DEFAULT_CASES)
    commands.add_parser("figures", help="print the stated cycle and rate figures")
    arguments = parser.parse_args()

    if arguments.command == "vectors":
        for name in vectors.write(arguments.directory):
            print(os.path.join(arguments.directory, name))
    else:
        print(figures.report())


if __name__ == "__main__":
    main()
