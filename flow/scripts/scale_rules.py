"""Writes a copy of the extraction rules with every capacitance scaled.

The copy is written into the build folder at run time. Resistance tables
(RESOVER) are copied as they are; in the capacitance tables each numeric line holds
a distance, two capacitances and a resistance, and only the capacitances
are scaled.
"""
import sys

source, target, scale = sys.argv[1], sys.argv[2], float(sys.argv[3])
kind = None
scaled = 0
with open(source) as rules, open(target, "w") as out:
    for line in rules:
        words = line.split()
        if len(words) >= 3 and words[0] == "Metal":
            kind = words[2]
        elif len(words) == 4 and kind in ("OVER", "UNDER", "DIAGUNDER", "OVERUNDER"):
            try:
                values = [float(word) for word in words]
            except ValueError:
                values = None
            if values is not None:
                line = f"{words[0]} {values[1] * scale:.6g} {values[2] * scale:.6g} {words[3]}\n"
                scaled += 1
        out.write(line)
if scaled == 0:
    sys.exit("no capacitance table found")
print(f"{target}: {scaled} table lines with capacitance x {scale}")
