# ----------------------------------------------------------------------------
# spef_totals.py  Total capacitance and resistance of every SPEF net
# ----------------------------------------------------------------------------

import sys

scale = {"PF": 1e3, "FF": 1.0, "OHM": 1.0, "KOHM": 1e3}
cap_unit = 1.0
res_unit = 1.0
names = {}
section = ""
net = None
totals = {}

with open(sys.argv[1]) as spef:
    for line in spef:
        if not line.strip():
            continue
        fields = line.split()
        word = fields[0]
        if word == "*C_UNIT":
            cap_unit = float(fields[1]) * scale[fields[2].upper()]
        elif word == "*R_UNIT":
            res_unit = float(fields[1]) * scale[fields[2].upper()]
        elif word == "*NAME_MAP":
            section = "map"
        elif section == "map" and word.startswith("*") and word[1:].isdigit():
            names[word] = fields[1]
        elif word == "*D_NET":
            section = "net"
            token = fields[1]
            net = names.get(token, token)
            totals[net] = [float(fields[2]) * cap_unit, 0.0, 0.0, 0]
        elif word in ("*CONN", "*CAP"):
            section = word
        elif word == "*RES":
            section = "res"
        elif word == "*END":
            section = ""
        elif section == "res" and len(fields) == 4:
            ohms = float(fields[3]) * res_unit
            totals[net][1] += ohms
            if all(node.rsplit(":", 1)[0] == token for node in fields[1:3]):
                totals[net][2] += ohms
            totals[net][3] += 1

with open(sys.argv[2], "w") as output:
    output.write("net,cap_fF,res_ohm,wire_res_ohm,resistors\n")
    for net, (cap, res, wire_res, count) in totals.items():
        output.write(f"{net},{cap:.5f},{res:.4f},{wire_res:.4f},{count}\n")
