#!/usr/bin/env python3
"""Compares a level's Liberty views with its own netlist timing at every port."""

import argparse
import re
import sys
import tomllib
from pathlib import Path

FIGURES = ("setup", "hold", "output_max", "output_min", "output_wire")
FILES = ["{name}.gds", "{name}.lef", "{name}.v", "{name}.spef", "{name}.func.sdc", "{name}.shift.sdc"]

# The view's setup and hold are scalars from the same timing run as the netlist's,
# so only the rounding to 0.01 ps separates them. Its clock-to-output is the delay
# at the last cell's output into the output net lumped as a load, which leaves out
# the net's resistance, so each output may differ by its net's own delay as well.
# 0.5 ps lies well below the 8 ps of hold uncertainty and the top's 5 ps hold
# margin, and an arc that is wrong by a stage delay exceeds it.
TOLERANCE_PS = {"setup": 0.5, "hold": 0.5, "output_max": 0.5}


def read_figures(path):
    figures = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 4:
            raise ValueError(f"{path}: unparsed line '{line}'")
        port, clock, figure, value = fields
        if figure == "sram":
            figures.setdefault(port, {})[(clock, "sram_" + value)] = 0.0
            continue
        if figure == "none":
            figures.setdefault(port, {})
            continue
        if figure not in FIGURES:
            raise ValueError(f"{path}: unknown figure in '{line}'")
        figures.setdefault(port, {})[(clock, figure)] = float(value)
    return figures


def read_arcs(path):
    arcs = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) < 3:
            raise ValueError(f"{path}: unparsed line '{line}'")
        arcs[fields[0]] = (fields[1], int(fields[2]))
    return arcs


def allowed_without_arcs(config):
    """Ports that sign-off accepts as unread inputs or constant outputs, with the reason."""
    if not config.exists():
        return {}
    allowed = {}
    for entry in tomllib.loads(config.read_text()).get("allow", []):
        if entry.get("what") in ("unread_input", "constant_output"):
            for name in entry.get("names", []):
                allowed[name] = entry["what"]
    return allowed


def read_back_warnings(log, label):
    """Warnings of OpenSTA on the netlist, SPEF or SDC of a read-back session."""
    if not log.is_file():
        return [f"{label}: no log {log}"]
    found = []
    for line in log.read_text(errors="replace").splitlines():
        if re.match(r"(Warning|Error)", line) and re.search(r"\.(sdc|spef|v)\b", line):
            found.append(f"{label}: {line.strip()}")
    return found


def group_of(port):
    base = re.sub(r"\[\d+\]$", "", port)
    return base.split("_")[0] + "_" if "_" in base else base


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("name")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--logs", type=Path, required=True)
    parser.add_argument("--signoff", type=Path, required=True)
    args = parser.parse_args()
    folder, name = args.folder, args.name
    check = folder / "check"
    failures = []
    lines = []

    expected = [folder / pattern.format(name=name) for pattern in FILES]
    expected += [folder / f"{name}_{corner}.lib" for corner in args.corners]
    for path in expected:
        if not path.is_file() or path.stat().st_size == 0:
            failures.append(f"missing view {path.name}")

    gds = check / "gds.txt"
    if not gds.is_file():
        failures.append("no GDS report from gds_check.py")
    else:
        report = gds.read_text().splitlines()
        failures += [line.split("FAIL ", 1)[1] for line in report if "FAIL" in line]
        if not any(line.endswith("passes") for line in report):
            failures.append(f"{gds.name} gives no verdict")
        lines += report + [""]

    # the netlist with each mode's SDC and the SPEF
    lines.append(f"{name}: netlist with its SDC and SPEF in OpenSTA")
    lines.append("")
    lines.append(f"| mode | corner | setup slack (ps) | at | hold slack (ps) | at |")
    lines.append("|---|---|---|---|---|---|")
    for mode in args.modes:
        for corner in args.corners:
            path = check / f"{mode}_{corner}.txt"
            log = args.logs / f"handoff_{mode}_{corner}.log"
            if not path.is_file():
                failures.append(f"{mode} at {corner}: no timing from the netlist session (log {log})")
                continue
            slack = {}
            for line in path.read_text().splitlines():
                fields = line.split()
                if len(fields) != 5:
                    failures.append(f"{path.name}: unparsed line '{line}'")
                    continue
                slack[fields[2]] = (fields[3], fields[4])
            if set(slack) != {"setup", "hold"}:
                failures.append(f"{path.name}: setup or hold missing")
                continue
            lines.append(f"| {mode} | {corner} | {slack['setup'][0]} | {slack['setup'][1]} | {slack['hold'][0]} | {slack['hold'][1]} |")
            failures += read_back_warnings(log, f"{mode} at {corner}")
    lines.append("")

    allowed = allowed_without_arcs(args.signoff)
    gaps = []
    for corner in args.corners:
        lib = folder / f"{name}_{corner}.lib"
        failures += read_back_warnings(args.logs / f"handoff_views_{corner}.log", f"netlist at {corner}")
        try:
            arcs = read_arcs(check / f"arcs_{corner}.txt")
            view = read_figures(check / f"view_{corner}.txt")
            netlist = read_figures(check / f"netlist_{corner}.txt")
            derated = read_figures(check / f"netlist_derated_{corner}.txt")
        except (OSError, ValueError) as error:
            failures.append(f"{corner}: {error}")
            continue

        # every port has arcs, or sign-off lists it as unread or constant
        for port, (direction, count) in sorted(arcs.items()):
            if direction == "clock" or count:
                continue
            if port in allowed and not netlist.get(port):
                continue
            failures.append(f"{corner}: port {port} ({direction}) has no arc in {lib.name}")
        for port in sorted(set(netlist) - set(arcs)):
            failures.append(f"{corner}: netlist port {port} is not in {lib.name}")

        # each port, clock and figure, view against netlist
        rows = {}
        for port in sorted(set(view) | set(netlist)):
            keys = set(view.get(port, {})) | set(netlist.get(port, {}))
            for key in sorted(keys):
                clock, figure = key
                if figure == "output_wire" or figure.startswith("sram_"):
                    continue
                ours = view.get(port, {}).get(key)
                theirs = netlist.get(port, {}).get(key)
                late = derated.get(port, {}).get(key)
                if ours is None or theirs is None or late is None:
                    side = "view" if ours is None else "netlist"
                    failures.append(f"{corner}: {port} {figure} to {clock} is not timed in the {side}")
                    continue
                difference = ours - theirs
                allowed_ps = TOLERANCE_PS.get(figure, 0.0)
                if figure == "output_max":
                    allowed_ps += netlist[port].get((clock, "output_wire"), 0.0)
                if figure in TOLERANCE_PS and abs(difference) > allowed_ps:
                    failures.append(f"{corner}: {port} {figure} to {clock}: view {ours:.2f} ps, netlist {theirs:.2f} ps, "
                                    f"{allowed_ps:.2f} ps allowed")
                left_out = ours - late if figure == "output_min" else late - ours
                rows.setdefault((group_of(port), clock, figure), []).append((port, ours, theirs, difference, late, left_out))

        lines.append(f"{name} at the {corner} corner: view against netlist, the worst port of each group (ps)")
        lines.append("")
        lines.append("| group | clock | figure | ports | worst port | view | netlist | difference | largest difference | with derates | largest left out |")
        lines.append("|---|---|---|---|---|---|---|---|---|---|---|")
        for (group, clock, figure), entries in sorted(rows.items()):
            # the earliest output is the worst for hold at the receiver
            pick = min if figure == "output_min" else max
            port, ours, theirs, difference, late, _ = pick(entries, key=lambda entry: entry[2])
            largest = max(abs(entry[3]) for entry in entries)
            left_out = max(entry[5] for entry in entries)
            held = "" if figure in TOLERANCE_PS else " (not held)"
            if (clock, "sram_" + figure) in netlist.get(port, {}):
                port += " (estimate)"
            lines.append(f"| {group} | {clock} | {figure} | {len(entries)} | {port} | {ours:.2f} | {theirs:.2f} | "
                         f"{difference:+.2f} | {largest:.2f}{held} | {late:.2f} | {left_out:+.2f} |")
            gaps.append((left_out, corner, group, clock, figure))
        estimates = sorted(f"{port} {key[1][5:]}" for port, keys in netlist.items() for key in keys if key[1].startswith("sram_"))
        if estimates:
            lines.append("")
            lines.append(f"Figures through an SRAM, which rest on its typical-only model and are estimates: {', '.join(estimates)}")
        without = sorted(port for port, (direction, count) in arcs.items() if direction != "clock" and not count)
        if without:
            lines.append("")
            lines.append(f"Ports without arcs, as sign-off lists them: {', '.join(without)}")
        lines.append("")

    lines.append("The view is held to the netlist's nominal delays, because write_timing_model writes")
    lines.append("none of the derates. \"With derates\" is the netlist under the level's own derates, and")
    lines.append("\"left out\" is by how much the view is optimistic against it. An integrator's derate")
    lines.append("covers part of it at the outputs, but none at the inputs, since it applies to no check arc.")
    lines.append("The view has one clock-to-output arc, so output_min is compared with the latest output.")
    lines.append("")
    for figure in FIGURES:
        worst = max((gap for gap in gaps if gap[4] == figure), default=None)
        if worst:
            lines.append(f"handoff_check: left out of the view, {figure}: up to {worst[0]:+.2f} ps ({worst[2]} at {worst[1]})")
    lines.append("Tolerance on every port and clock: " + ", ".join(f"{figure} {value:.1f} ps" for figure, value in TOLERANCE_PS.items())
                 + ", and at each output the delay of its net in the netlist as well.")
    verdict = "FAIL" if failures else "PASS"
    lines.append(f"handoff_check: {name} {verdict}" + (f", {len(failures)} failures" if failures else ""))
    lines.extend(f"handoff_check: FAIL {failure}" for failure in failures[:50])
    if len(failures) > 50:
        lines.append(f"handoff_check: FAIL and {len(failures) - 50} more")
    output = folder / "compare.txt"
    output.unlink(missing_ok=True)
    output.write_text("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if line.startswith("handoff_check")))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
