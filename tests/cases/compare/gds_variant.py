import sys

import pya

layout = pya.Layout()
layout.read(source)
top = layout.top_cell()

# one logic cell one site to the right
if kind == "moved":
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("sg13g2_") and not any(part in name for part in ("fill", "decap", "tap", "antenna")):
            instance.transform(pya.Trans(480, 0))
            print(f"moved {name} to {instance.trans}")
            break
    else:
        print("no logic cell to move")
        sys.exit(1)

# a metal-only edit: a Metal2 jog at top level, and one via taken out
elif kind == "metal":
    top.shapes(layout.layer(10, 0)).insert(pya.Box(1512000, 300000, 1512200, 302000))
    for instance in top.each_inst():
        if instance.cell.name.startswith("VIA_Via1"):
            print(f"removed {instance.cell.name} at {instance.trans}")
            instance.delete()
            break

else:
    print(f"unknown variant {kind}")
    sys.exit(1)

layout.write(out)
