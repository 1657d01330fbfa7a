# deliberate test bug: one whole spare cluster is taken out of the final layout, its cells and its
# tie net, so that the cells it served are beyond reach and the cluster numbers have a gap; the
# cluster nearest the middle of the die goes, or FAULT_CLUSTER names another by its number
import os
import re
import sys

results = os.environ.get("PNR_DIR", "build/pnr")
layout = os.path.join(results, "6_final.def")
try:
    text = open(layout).read()
except OSError as error:
    sys.exit(f"cannot read {layout}: {error.strerror}")

# cluster centres from the placement origins
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
if not die:
    sys.exit(f"no DIEAREA in {layout}")
middle_x = (int(die.group(1)) + int(die.group(3))) / 2
middle_y = (int(die.group(2)) + int(die.group(4))) / 2
origins = {}
for number, x, y in re.findall(r"^\s*- spare_(\d+)_\w+ \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M):
    origins.setdefault(number, []).append((int(x), int(y)))
if not origins:
    sys.exit(f"no spare cluster in {layout}")

if "FAULT_CLUSTER" in os.environ:
    cluster = f"{int(os.environ['FAULT_CLUSTER']):02d}"
    if cluster not in origins:
        sys.exit(f"no cluster spare_{cluster} in {layout}")
else:
    def distance(number):
        points = origins[number]
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        return abs(x - middle_x) + abs(y - middle_y)
    cluster = min(origins, key=distance)
prefix = f"spare_{cluster}_"


def drop_statements(section, keep):
    global text
    start = re.search(rf"^{section} (\d+) ;\n", text, re.M)
    end = text.index(f"\nEND {section}\n", start.end())
    statements = re.split(r"(?m)^(?=\s*- )", text[start.end():end + 1])
    kept = [statement for statement in statements if keep(statement)]
    body = "".join(kept)
    text = text[:start.start()] + f"{section} {int(start.group(1)) - (len(statements) - len(kept))} ;\n" \
        + body + text[end + 1:]
    return len(statements) - len(kept)


# the cells, the tie net, and every connection to the cells on other nets
cells = drop_statements("COMPONENTS", lambda statement: not statement.lstrip().startswith(f"- {prefix}"))
nets = drop_statements("NETS", lambda statement: not statement.lstrip().startswith(f"- {prefix}low "))
text, connections = re.subn(rf"\( {prefix}\w+ \S+ \) ?", "", text)
print(f"{layout}: cluster spare_{cluster} taken out, {cells} cells, {nets} tie net, {connections} connections")

# a new file renamed over the layout, so that a linked copy of it keeps the original
with open(layout + ".fault", "w") as handle:
    handle.write(text)
os.replace(layout + ".fault", layout)
