#!/usr/bin/env python3
"""Print the functional mode's variables of a sign-off configuration as make assignments."""
import argparse
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config")
    parser.add_argument("--mode", default="func")
    args = parser.parse_args()

    with open(args.config, "rb") as handle:
        config = tomllib.load(handle)
    modes = [mode for mode in config.get("mode", []) if mode.get("name") == args.mode]
    if len(modes) != 1 or not modes[0].get("vars"):
        sys.exit(f"{args.config}: no variables for mode {args.mode}")

    for name, value in sorted(modes[0]["vars"].items()):
        print(f"{name}={value}")


if __name__ == "__main__":
    main()
