"""Global route's estimate against extraction at the worst endpoints of a run."""
import sys


def read(path):
    worst, listed, slew = {}, {}, None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "worst":
                worst.setdefault(fields[1], []).append((fields[2], float(fields[3])))
            elif fields[0] == "listed":
                value = None if fields[3] == "unconstrained" else float(fields[3])
                listed[(fields[1], fields[2])] = value
            elif fields[:2] == ["slew", "misses"]:
                slew = int(fields[2])
            else:
                sys.exit(f"correlation.py: unparsed line in {path}: {line.strip()}")
    return worst, listed, slew


grt_worst, _, grt_slew = read(sys.argv[1])
routed_worst, routed_listed, routed_slew = read(sys.argv[2])
if grt_slew is None or routed_slew is None or not routed_listed:
    sys.exit("correlation.py: a report lacks its slew count or its listed endpoints")

grt_slack = {(kind, pin): slack for kind, pins in grt_worst.items() for pin, slack in pins}
rows = []
for kind in ("setup", "hold"):
    for pin, slack in grt_worst.get(kind, [])[:20]:
        rows.append((kind, "global route's worst", pin, slack, routed_listed.get((kind, pin))))
    for pin, slack in routed_worst.get(kind, [])[:20]:
        rows.append((kind, "routed worst", pin, grt_slack.get((kind, pin)), slack))


def text(value):
    return "-" if value is None else f"{value:.1f}"


print(f"{'class':6} {'list':22} {'global route':>12} {'routed':>8} {'change':>8}  endpoint")
for kind, source, pin, before, after in rows:
    change = None if before is None or after is None else after - before
    print(f"{kind:6} {source:22} {text(before):>12} {text(after):>8} {text(change):>8}  {pin}")
print(f"slew misses: global route {grt_slew}, routed {routed_slew}")
