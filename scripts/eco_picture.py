"""Mark the cells of a DEF that another DEF lacks, or those of a name prefix, on a picture of the layout."""
import argparse
import re

import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--start", help="DEF before the ECO")
parser.add_argument("--prefix", help="mark the cells whose names begin with this, instead of the new ones")
parser.add_argument("--cells", help="file whose lines name the cells to mark, with the name second")
parser.add_argument("--final", required=True, help="DEF after the ECO")
parser.add_argument("--lef", nargs="+", required=True, help="cell LEF files, for the cell sizes")
parser.add_argument("--image", required=True, help="picture of the final DEF, the whole die")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# CELL SIZES
sizes = {}
for path in args.lef:
    macro = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    cells = {}
    components = text.split("END COMPONENTS")[0]
    for name, master, x, y in re.findall(r"^    - (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (\d+) (\d+) \)", components, re.M):
        cells[name] = (master, float(x) / units, float(y) / units)
    return die, cells


if sum(option is not None for option in (args.start, args.prefix, args.cells)) != 1:
    parser.error("give one of --start, --prefix or --cells")
die, final = read_def(args.final)
if args.prefix:
    new = [cell for name, cell in final.items() if name.startswith(args.prefix)]
elif args.cells:
    names = [line.split()[1] for line in open(args.cells) if line.strip()]
    missing = [name for name in names if name not in final]
    if missing:
        raise SystemExit(f"cells not in the DEF: {' '.join(missing)}")
    new = [final[name] for name in names]
else:
    _, start = read_def(args.start)
    new = [cell for name, cell in final.items() if name not in start and not name.startswith("FILLER")]
if not new:
    raise SystemExit("no cell to mark")

# DIE IN THE PICTURE
# The picture shows the die with a dark margin; its edges are found along the middle row and column.
picture = lay.PixelBuffer.read_png(args.image)
width, height = picture.width(), picture.height()
row = [x for x in range(width) if picture.pixel(x, height // 4) & 0xFFFFFF]
column = [y for y in range(height) if picture.pixel(width // 2, y) & 0xFFFFFF]
left, right, top, bottom = row[0], row[-1], column[0], column[-1]
scale_x = (right - left + 1) / (die[2] - die[0])
scale_y = (bottom - top + 1) / (die[3] - die[1])

# MARKS
colour = 0xFFFF2020
for master, x, y in new:
    cell_width, cell_height = sizes.get(master, (0.5, 0.27))
    x0 = int(left + (x - die[0]) * scale_x) - 1
    x1 = int(left + (x + cell_width - die[0]) * scale_x) + 1
    y0 = int(top + (die[3] - y - cell_height) * scale_y) - 1
    y1 = int(top + (die[3] - y) * scale_y) + 1
    for px in range(max(x0, 0), min(x1 + 1, width)):
        for py in range(max(y0, 0), min(y1 + 1, height)):
            picture.set_pixel(px, py, colour)
picture.write_png(args.out)
print(f"eco_picture: {len(new)} cells marked on {args.out}")
