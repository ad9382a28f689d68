# ------------------------------------------------------------------
# scale_spef.py
# Length-dependent R and C factors on a SPEF
# ------------------------------------------------------------------

import sys

SHORT_UM, LONG_UM = 10.0, 50.0
SHORT_FACTOR, LONG_FACTOR = 1 / 1.30, 1 / 0.86


def factor(length):
    if length <= SHORT_UM:
        return SHORT_FACTOR
    if length >= LONG_UM:
        return LONG_FACTOR
    return SHORT_FACTOR + (LONG_FACTOR - SHORT_FACTOR) * (length - SHORT_UM) / (LONG_UM - SHORT_UM)


def plain(name):
    return name.replace("\\", "")


source, lengths_file, target = sys.argv[1:4]
lengths = {}
with open(lengths_file) as handle:
    for line in handle:
        name, value = line.rstrip("\n").split("\t")
        lengths[plain(name)] = float(value)

name_map = {}
section = None
scale = None
counts = {"nets": 0, "scaled": 0, "unknown": 0}
with open(source) as reader, open(target, "w") as writer:
    for line in reader:
        words = line.split()
        if not words:
            writer.write(line)
            continue
        head = words[0]
        if head == "*NAME_MAP":
            section = "map"
        elif section == "map" and head.startswith("*") and len(words) == 2 and head[1:].isdigit():
            name_map[head] = plain(words[1])
        elif head == "*D_NET":
            section = "net"
            counts["nets"] += 1
            name = name_map.get(words[1], plain(words[1]))
            if name in lengths:
                scale = factor(lengths[name])
                counts["scaled"] += 1
            else:
                scale = None
                counts["unknown"] += 1
            if scale is not None:
                line = "*D_NET %s %.6g\n" % (words[1], float(words[2]) * scale)
        elif head in ("*CAP", "*RES", "*CONN"):
            section = head
        elif head == "*END":
            section = None
            scale = None
        elif section in ("*CAP", "*RES") and scale is not None and head[0].isdigit():
            words[-1] = "%.6g" % (float(words[-1]) * scale)
            line = " ".join(words) + "\n"
        writer.write(line)
print("scale_spef: %(nets)d nets, %(scaled)d scaled, %(unknown)d left as estimated" % counts)
if counts["scaled"] == 0:
    sys.exit("scale_spef: no net of the SPEF matched the length table")
