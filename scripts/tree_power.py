# Clock tree power by cell

import csv
import re
import sys

# Tree cells by the names that the tree stage and route repair give them
TREE = re.compile(r"^(clkbuf_|delaybuf_|clk_ctrl_balance|clock_split_|clock_skew_)")
COLUMNS = ("internal_w", "switching_w", "total_w")

if len(sys.argv) != 2:
    print("usage: tree_power.py INSTANCES (sign-off's power/instances.tsv)", flush=True)
    sys.exit(2)

# Sum the tree buffers by cell, and the clock gates
classes = {}
with open(sys.argv[1]) as stream:
    for row in csv.DictReader(stream, delimiter="\t"):
        if TREE.match(row["instance"]):
            name = "tree " + row["cell"]
        elif row["cell"] == "sg13g2_slgcp_1":
            name = "clock gates"
        else:
            continue
        count, *powers = classes.get(name, [0, 0.0, 0.0, 0.0])
        classes[name] = [count + 1] + [power + float(row[column]) for power, column in zip(powers, COLUMNS)]
if not classes:
    print(f"tree_power: FAIL no tree cell in {sys.argv[1]}", flush=True)
    sys.exit(1)

# Report each class and the tree's total
total = [0, 0.0, 0.0, 0.0]
for name in sorted(classes):
    count, internal, switching, power = classes[name]
    print(f"tree_power: {name:22s} {count:5d} cells, internal {internal * 1e3:6.2f} mW, "
          f"switching {switching * 1e3:6.2f} mW, total {power * 1e3:6.2f} mW", flush=True)
    if name.startswith("tree "):
        total = [sum(pair) for pair in zip(total, classes[name])]
count, internal, switching, power = total
print(f"tree_power: {'tree':22s} {count:5d} cells, internal {internal * 1e3:6.2f} mW, "
      f"switching {switching * 1e3:6.2f} mW, total {power * 1e3:6.2f} mW", flush=True)
