#!/usr/bin/env python3
# Synthesized standard cells by unit, from the flow's hierarchical netlists. Macros
# (SRAMs, banks, the sensor) are listed apart and left out of every figure.
import argparse
import os
import re
import subprocess
import sys
import time

LEVEL_TOPS = ("l1c_bank", "hyvinkaa_l1c")
BANK_COUNT = 8

LABELS = {
    "l1c_bank": "partition's own logic",
    "l1c_bank_request": "input register, request queue, probe register",
    "l1c_bank_issue": "issue select, tag-stage and replay registers",
    "l1c_bank_lookup": "tag compare and tag-stage decisions",
    "l1c_bank_line_state": "line state (valid, prefetched, referenced, pseudo-LRU)",
    "l1c_bank_mshr": "miss entries",
    "l1c_bank_l2_queue": "L2 request queue and head register",
    "l1c_bank_fill": "fill writer, fill buffer, forward register",
    "l1c_bank_response": "data stage, response buffer, bank output register",
    "l1c_bank_shadow": "shadow directory valid bits and row pointers",
    "l1c_bank_gap": "gap requests",
    "l1c_data_ram": "data SRAM wrappers",
    "l1c_tag_ram": "tag SRAM wrappers",
    "l1c_shadow_ram": "shadow SRAM wrapper",
    "hyvinkaa_l1c": "top level's own logic",
    "l1c_req_port": "request ports",
    "l1c_crossbar": "crossbar, credits and column registers",
    "l1c_gap_control": "gap control",
    "l1c_return_lane": "return lanes",
    "l1c_response_limiter": "response limiter",
    "l1c_miss_stage": "L2 miss stages",
    "l1c_miss_router": "L2 miss router and output queue",
    "l1c_fill_router": "fill router and fill bus",
    "l1c_prefetcher": "prefetcher",
    "l1c_throttle": "throttle",
    "l1c_reg_block": "register block",
    "l1c_sensor_bridge": "sensor bridge (core side)",
    "l1c_sensor_domain": "sensor domain",
    "l1c_sync": "core reset synchronizer",
}

MODULE_LINE = re.compile(r"^module\s+(\S+?)\s*\(")
INSTANCE_LINE = re.compile(r"^\s+(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PARAMETER = re.compile(r"\\(\w+)=s\d+'([01]+)")


def kind(cell):
    if cell.startswith("DFF"):
        return "flops"
    if cell.startswith("ICG"):
        return "gates"
    if re.match(r"(BUF|HB)", cell):
        return "buffers"
    return "logic"


def read_netlist(path):
    modules = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            found = MODULE_LINE.match(line)
            if found:
                current = {"children": []}
                modules[found.group(1)] = current
                continue
            if line.startswith("endmodule"):
                current = None
                continue
            if current is None:
                continue
            found = INSTANCE_LINE.match(line)
            if found:
                current["children"].append((found.group(1), found.group(2)))
            elif line.rstrip().endswith("("):
                sys.exit(f"cell_table.py: {path}: unread instance line: {line.strip()}")
    if not modules:
        sys.exit(f"cell_table.py: no module in {path}")
    return modules


def base_name(module):
    if module.startswith("\\$paramod\\"):
        return module.split("\\")[2]
    return module.lstrip("\\")


def shown_name(module):
    name = base_name(module)
    parameters = PARAMETER.findall(module)
    if parameters:
        name += " (" + ", ".join(f"{key} {int(bits, 2)}" for key, bits in parameters) + ")"
    return name


def totals(modules, module, memo):
    if module in memo:
        return memo[module]
    counts = {"cells": 0, "flops": 0, "gates": 0, "buffers": 0, "logic": 0, "macros": {}}
    for cell, _ in modules[module]["children"]:
        if cell in modules:
            below = totals(modules, cell, memo)
            for key in ("cells", "flops", "gates", "buffers", "logic"):
                counts[key] += below[key]
            for name, count in below["macros"].items():
                counts["macros"][name] = counts["macros"].get(name, 0) + count
        elif STANDARD_CELL.search(cell):
            counts["cells"] += 1
            counts[kind(cell)] += 1
        else:
            name = cell.lstrip("\\")
            counts["macros"][name] = counts["macros"].get(name, 0) + 1
    memo[module] = counts
    return counts


def level_rows(path, top):
    modules = read_netlist(path)
    if top not in modules:
        sys.exit(f"cell_table.py: {path} has no module {top}")
    memo = {}
    rows = {}
    own = {"cells": 0, "flops": 0, "gates": 0, "buffers": 0, "logic": 0}
    for cell, _ in modules[top]["children"]:
        if cell in modules:
            row = rows.setdefault(cell, {"instances": 0, "cells": 0, "flops": 0, "gates": 0, "buffers": 0})
            row["instances"] += 1
            counts = totals(modules, cell, memo)
            for key in ("cells", "flops", "gates", "buffers"):
                row[key] += counts[key]
        elif STANDARD_CELL.search(cell):
            own["cells"] += 1
            own[kind(cell)] += 1
    level = totals(modules, top, memo)
    rows[top] = {"instances": 1, **{key: own[key] for key in ("cells", "flops", "gates", "buffers")}}
    listed = sum(row["cells"] for row in rows.values())
    if listed != level["cells"]:
        sys.exit(f"cell_table.py: {top} rows add up to {listed} cells, the level has {level['cells']}")
    return rows, level


def provenance(level_name, path):
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    sources = ["rtl", "flow/common/orfs.mk", f"flow/{level_name}/config.mk"]

    def git(*arguments):
        return subprocess.run(["git", "-C", root, *arguments], capture_output=True, text=True, check=True).stdout.strip()

    if git("status", "--porcelain", "--", *sources):
        sys.exit(f"cell_table.py: the sources of {level_name} differ from the commit, so its netlist names no commit")
    commit, committed = git("log", "-1", "--format=%h %ct", "--", *sources).split()
    if os.path.getmtime(path) < int(committed):
        sys.exit(f"cell_table.py: {path} is older than commit {commit}, the last change to its sources")
    return commit


def table(level_name, rows, level):
    order = sorted(rows.items(), key=lambda item: (item[0] == level_name, -item[1]["cells"]))
    lines = [
        f".. list-table:: Synthesized cells of ``{level_name}``",
        "   :header-rows: 1",
        "",
        "   * - unit",
        "     - module",
        "     - instances",
        "     - cells",
        "     - flops",
        "     - clock gates",
        "     - buffers",
    ]
    for module, row in order:
        lines += [
            f"   * - {LABELS.get(base_name(module), base_name(module))}",
            f"     - ``{shown_name(module)}``",
            f"     - {row['instances']}",
            f"     - {row['cells']:,}",
            f"     - {row['flops']:,}",
            f"     - {row['gates']:,}",
            f"     - {row['buffers']:,}",
        ]
    lines += [
        "   * - in all",
        "     -",
        "     -",
        f"     - {level['cells']:,}",
        f"     - {level['flops']:,}",
        f"     - {level['gates']:,}",
        f"     - {level['buffers']:,}",
    ]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="+", help="LEVEL=NETLIST")
    arguments = parser.parse_args()

    netlists = {}
    for item in arguments.netlists:
        level_name, _, path = item.partition("=")
        if level_name not in LEVEL_TOPS or not path:
            sys.exit(f"cell_table.py: {item} is not LEVEL=NETLIST with LEVEL one of {', '.join(LEVEL_TOPS)}")
        if not os.path.isfile(path):
            sys.exit(f"cell_table.py: no netlist {path}")
        netlists[level_name] = path

    lines = [".. generated by make cell-table (scripts/cell_table.py)", ""]
    cells = {}
    for level_name in LEVEL_TOPS:
        if level_name not in netlists:
            continue
        path = netlists[level_name]
        rows, level = level_rows(path, level_name)
        cells[level_name] = level["cells"]
        commit = provenance(level_name, path)
        stamp = time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime(os.path.getmtime(path)))
        left_out = ", ".join(f"{count} {name}" for name, count in sorted(level["macros"].items()))
        lines += table(level_name, rows, level)
        lines += ["", f".. {level_name}: {path}, written {stamp} from the sources of commit {commit}; macros left out: {left_out}", ""]
        print(f"cell_table.py: {level_name} {level['cells']} cells, {level['flops']} flops, {level['gates']} clock gates")

    if len(cells) == len(LEVEL_TOPS):
        block = BANK_COUNT * cells["l1c_bank"] + cells["hyvinkaa_l1c"]
        lines += [f".. block: {BANK_COUNT} x {cells['l1c_bank']:,} + {cells['hyvinkaa_l1c']:,} = {block:,} cells", ""]
        print(f"cell_table.py: block {block} cells")

    with open(arguments.out, "w") as out:
        out.write("\n".join(lines))
    print(f"cell_table.py: written {arguments.out}")


if __name__ == "__main__":
    main()
