# Least-squares fit of the extraction's resistance and capacitance per um of each
# routing layer (and per via), over the nets of a routed design: each net's total
# resistance and capacitance from the SPEF against its routed length on each layer
# (scripts/net_lengths.py). Usage: python3 scripts/rc_fit.py LENGTHS SPEF
import sys

import numpy as np

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
lengths = {}
for line in open(sys.argv[1]):
    fields = line.split()
    lengths[fields[0].replace("\\", "")] = (int(fields[1]), dict(f.split("=") for f in fields[2:]))

names, total_r, total_c, section, net = {}, {}, {}, None, None
with open(sys.argv[2]) as spef:
    for line in spef:
        if line.startswith("*NAME_MAP"):
            section = "map"
            continue
        if section == "map" and line.startswith("*") and not line.startswith(("*PORTS", "*D_NET")):
            fields = line.split()
            if len(fields) == 2:
                names[fields[0]] = fields[1].replace("\\", "")
            continue
        if line.startswith("*D_NET"):
            fields = line.split()
            net = names.get(fields[1], fields[1])
            total_c[net], total_r[net], section = float(fields[2]), 0.0, "net"
        elif line.startswith("*RES"):
            section = "res"
        elif line.startswith(("*CAP", "*CONN", "*END")):
            section = "net"
        elif section == "res":
            fields = line.split()
            if len(fields) == 4:
                total_r[net] += float(fields[3])

rows, cap, res = [], [], []
for name, (vias, per_layer) in lengths.items():
    if name in total_c:
        rows.append([float(per_layer.get(layer, 0)) for layer in LAYERS] + [vias])
        cap.append(total_c[name] * 1000)  # pF to fF
        res.append(total_r[name])
if len(rows) < 100:
    sys.exit(f"rc_fit.py: only {len(rows)} nets matched between the lengths and the SPEF")
a = np.array(rows)
print(f"rc_fit.py: {len(rows)} nets")
for label, y in (("capacitance fF/um", np.array(cap)), ("resistance ohm/um", np.array(res))):
    coef = np.linalg.lstsq(a, y, rcond=None)[0]
    print(f"rc_fit.py: {label}: " + " ".join(f"{l}={c:.4f}" for l, c in zip(LAYERS + ["via"], coef)))
