#!/usr/bin/env python3
# Pad list with sides

import os
import re
import sys

# Read the die and every pad cell from the DEF
text = open(os.environ["DEF_FILE"]).read()
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
if not die:
    sys.exit("pad_list: FAIL, no DIEAREA in the DEF")
x0, y0, x1, y1 = map(int, die.groups())
pattern = re.compile(r"- (\S+) (sg13g2_IOPad\w+) .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", re.S)

rows = []
for name, master, x, y, orient in pattern.findall(text.split("COMPONENTS", 1)[1].split("END COMPONENTS", 1)[0]):
    x, y = int(x), int(y)
    gaps = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    side = min(gaps, key=gaps.get)
    along = y if side in ("west", "east") else x
    rows.append((side, along, name.replace("\\", ""), master))

# Write one line per pad, by side and position
if len(rows) != 72:
    sys.exit(f"pad_list: FAIL, {len(rows)} pads found, 72 expected")
order = {"west": 0, "north": 1, "east": 2, "south": 3}
with open(os.environ["PAD_LIST"], "w") as out:
    out.write("side,position_um,instance,cell\n")
    for side, along, name, master in sorted(rows, key=lambda row: (order[row[0]], row[1])):
        out.write(f"{side},{along / 1000:.2f},{name},{master}\n")
print(f"pad_list: {len(rows)} pads written to {os.environ['PAD_LIST']}")
