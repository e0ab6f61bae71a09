#!/usr/bin/env python3
"""Print the functional mode's variables of a sign-off configuration as make assignments."""
import argparse
import sys
import tomllib


def macro_power(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    powers = dict(config.get("power", {}).get("macro_mw", {}))
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        powers.update(macro_power(include))
    return powers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--macro-power", action="store_true",
                        help="print the macros' powers in mW from the configuration and its includes")
    args = parser.parse_args()

    if args.macro_power:
        powers = macro_power(args.config)
        if not powers:
            sys.exit(f"{args.config}: no power.macro_mw in the configuration or its includes")
        print(" ".join(f"{name} {value}" for name, value in sorted(powers.items())))
        return

    with open(args.config, "rb") as handle:
        config = tomllib.load(handle)
    modes = [mode for mode in config.get("mode", []) if mode.get("name") == args.mode]
    if len(modes) != 1 or not modes[0].get("vars"):
        sys.exit(f"{args.config}: no variables for mode {args.mode}")

    for name, value in sorted(modes[0]["vars"].items()):
        print(f"{name}={value}")


if __name__ == "__main__":
    main()
