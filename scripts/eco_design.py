"""Write the design description of a patched source copy, with its paths under that copy."""
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True, help="design.json of the patched copy")
parser.add_argument("--prefix", required=True, help="folder of the copy, from the project root")
parser.add_argument("--period-ps", type=float, help="engine clock period of the level")
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.design) as file:
    design = json.load(file)

# PATHS UNDER THE COPY
prefix = args.prefix.rstrip("/") + "/"
design["files"] = [prefix + path for path in design["files"]]
design["inc"] = [prefix + path for path in design["inc"]]
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [prefix + path for path in bench.get(key) or []]
design["model"] = prefix + design["model"]

# ENGINE PERIOD
# The bench runs at the frozen period unless a run gives +period_ns=
if args.period_ps is not None:
    period_ns = round(args.period_ps / 1000.0, 6)
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        parser.error(f"{args.design} has {len(clocks)} clocks on port clk, expected 1")
    if clocks[0]["period_ns"] != period_ns:
        clocks[0]["period_ns"] = clocks[0]["target_ns"] = period_ns
        bench["plusargs"] = [f"{run} +period_ns={period_ns:g}" for run in bench["plusargs"]]

with open(args.out, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
