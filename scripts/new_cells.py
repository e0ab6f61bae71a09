"""List the cells of a DEF that another DEF lacks, fill cells aside, with plain brackets."""
import re
import sys


def components(path):
    with open(path) as file:
        text = file.read().split("END COMPONENTS")[0]
    return set(re.findall(r"^    - (\S+) ", text, re.M))


start, final = components(sys.argv[1]), components(sys.argv[2])
for name in sorted(final - start):
    if not name.startswith("FILLER"):
        print(name.replace("\\", ""))
