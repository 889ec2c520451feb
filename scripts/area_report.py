"""Cell area of head_raster and ouzel_hmr by unit and kind, at synthesis and after routing."""

import argparse
import collections
import csv
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PREFIX = "sky130_fd_sc_hd__"
PARTITION = "head_raster"
TOP = "ouzel_hmr"
TOLERANCE = 0.001

FLOPS = "flops and clock gates"
ARITHMETIC = "multipliers and adders"
MUXES = "multiplexers"
LOGIC = "other logic"
GATE_LOGIC = "logic"
SCAN = "scan replacement"
REPAIR = "repair buffers and upsizing"
CLOCK = "clock tree"
ANTENNA = "antenna diodes"
TAPS = "taps and end caps"
FILL = "fill"
REMOVED = "removed after synthesis"

NEW_NAMES = [
    ("clock tree builder", r"clkbuf_.*"),
    ("clock gate", r"enable_gate_\d+"),
    ("clock stage", r"clock_balance_\d+|clock_quadrant_\d+|clock_pin(_\d+)?|region_\d+_core_clock_\d+(_split\d+|_slew)?"
                    r"|far_sink_leaf_\d+(_split\d+)?|repair_sink_leaf_\d+|u_head\d+_clock_\d+|sram_clock_buffer_\d+"
                    r"|\w+_u_gate_u_cell_(\d+|drive)|core_clock_root|partition_clock_root|core_clk_out_(buffer|driver)"
                    r"|register_clock_delay_\d+"),
    ("delay cell", r".*_delay_\d+_\d+|skew\d+_delay_\d+(_drive\d+)?"),
    ("hold", r"hold\d+"),
    ("placement repair", r"place\d+"),
    ("slew repair", r"load_slew\d+"),
    ("capacitance repair", r"max_cap\d+"),
    ("rebuffer", r"rebuffer\d+"),
    ("split", r"split\d*"),
    ("clone", r"clone\d+"),
    ("wire repair", r"wire\d+"),
    ("max length", r"max_length\d+"),
    ("port buffer", r"input\d+|output\d+|partition_out_buffer_\d+"),
    ("scan port buffer", r"scan_(in|out)_buffer_\d+"),
    ("antenna buffer", r"(skew\d+_)?antenna_buffer_\d+"),
    ("diode", r"ANTENNA_.*"),
    ("tap", r"TAP_.*"),
    ("end cap", r"PHY_EDGE_ROW_\d+_(Left|Right)_\d+"),
    ("fill", r"FILLER_.*"),
]


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def need(path):
    if not os.path.isfile(path):
        fail(f"missing input file {path}")
    return path


# liberty
def read_liberty(path):
    text = open(need(path)).read()
    cells = {}
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)', text)]
    for number, (start, name) in enumerate(starts):
        end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
        body = text[start:end]
        area = re.search(r"\barea\s*:\s*([0-9.eE+-]+)", body)
        if not area:
            fail(f"{path}: cell {name} has no area")
        pins = {}
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", body[pin.end():pin.end() + 4000])
            if direction:
                pins[pin.group(1)] = direction.group(1)
        sequential = bool(re.search(r"\b(ff|latch|ff_bank|latch_bank)\s*\(|clock_gating_integrated_cell", body))
        gate = "clock_gating_integrated_cell" in body
        cells[name] = {"area": float(area.group(1)), "pins": pins, "sequential": sequential, "gate": gate}
    if not cells:
        fail(f"{path}: no cells read")
    return cells


def settings_value(path, key):
    match = re.search(r"^set\s+" + re.escape(key) + r"\s+(\S+)\s*$", open(need(path)).read(), re.M)
    if not match:
        fail(f"{path}: no '{key}'")
    return match.group(1)


# yosys stat
def read_stat(path, liberty):
    modules = {}
    current = None
    top_area = None
    unknown = set()
    for line in open(need(path)):
        match = re.match(r"^=== (.+) ===$", line.strip())
        if match:
            current = match.group(1).lstrip("\\")
            if current != "design hierarchy":
                modules[current] = {"cells": collections.Counter(), "area": None}
            continue
        if current is None or current == "design hierarchy":
            match = re.match(r"\s*Chip area for top module '\\?(.+)': ([0-9.]+)", line)
            if match:
                top_area = float(match.group(2))
            continue
        match = re.match(r"^\s+(\d+)\s+(\S+)\s+(\S+)\s*$", line)
        if match and (match.group(3) in liberty or match.group(3).startswith(PREFIX)):
            modules[current]["cells"][match.group(3)] += int(match.group(1))
            continue
        match = re.match(r"^\s+(\d+)\s+(\S+)\s+(\S+)\s*$", line)
        if match and match.group(2) == "-" and not match.group(3).startswith(PREFIX) and match.group(3) not in (
                "wires", "cells", "submodules", "ports", "memories", "processes"):
            continue
        if "is unknown!" in line:
            unknown.add(current)
            continue
        match = re.match(r"\s*Chip area for module '\\?(.+)': ([0-9.]+)", line)
        if match:
            modules[current]["area"] = float(match.group(2))
    for name, module in modules.items():
        if module["area"] is None and not module["cells"] and name in unknown:
            module["area"] = 0.0
        if module["area"] is None:
            fail(f"{path}: no chip area for module {name}")
    if top_area is None and len(modules) == 1:
        top_area = next(iter(modules.values()))["area"]
    if top_area is None:
        fail(f"{path}: no 'Chip area for top module'")
    for name, module in modules.items():
        total = 0.0
        for cell, count in module["cells"].items():
            if cell not in liberty:
                fail(f"{path}: cell {cell} of {name} is not in the Liberty")
            total += count * liberty[cell]["area"]
        if abs(total - module["area"]) > 0.01:
            fail(f"{path}: module {name} adds up to {total:.3f} um2, stat says {module['area']:.3f}")
    return modules, top_area


# synthesized netlist
def read_netlist(path):
    text = open(need(path)).read()
    modules = {}
    for match in re.finditer(r"^module\s+(\\\S+|\w+)\s*\(.*?^endmodule", text, re.M | re.S):
        name = match.group(1).lstrip("\\")
        body = match.group(0)
        cells = []
        for cell in re.finditer(r"^\s+(\\\S+|[\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", body, re.M | re.S):
            kind, instance = cell.group(1).lstrip("\\"), cell.group(2).lstrip("\\")
            if kind in ("module", "wire", "input", "output", "inout", "assign", "reg"):
                continue
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", cell.group(3), re.S):
                pins[pin.group(1)] = pin.group(2)
            cells.append((kind, instance, pins))
        modules[name] = cells
    if not modules:
        fail(f"{path}: no module read")
    return modules


def flatten(modules, top):
    flat = {}

    def visit(module, path):
        for kind, instance, pins in modules[module]:
            name = path + [instance]
            if kind in modules:
                visit(kind, name)
            else:
                flat["/".join(name)] = (kind, pins)

    if top not in modules:
        fail(f"no module {top} in the synthesized netlist")
    visit(top, [])
    return flat


def bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [part.strip() for part in expression.strip("{}").split(",")]
    return [expression]


# routed database
def dump_database(odb, dump):
    need(odb)
    environment = dict(os.environ, AREA_ODB=odb, AREA_DUMP=dump)
    result = subprocess.run(["openroad", "-no_init", "-exit", os.path.join(ROOT, "scripts", "area_report.tcl")],
                            env=environment, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(dump):
        fail(f"openroad could not read {odb}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    database = {"masters": {}, "nets": {}, "ports": {}, "insts": {}, "pins": collections.defaultdict(list)}
    ended = False
    for line in open(dump):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "dbu":
            database["dbu"] = int(fields[1])
        elif fields[0] == "top":
            database["top"] = fields[1]
        elif fields[0] == "master":
            database["masters"][fields[1]] = (fields[2], int(fields[3]) * int(fields[4]))
        elif fields[0] == "net":
            database["nets"][fields[1]] = fields[2]
        elif fields[0] == "port":
            database["ports"][fields[1]] = (fields[2], fields[3])
        elif fields[0] == "inst":
            database["insts"][fields[1]] = (fields[2], fields[3])
        elif fields[0] == "pin":
            database["pins"][fields[1]].append((fields[2], fields[3], fields[4]))
        elif fields[0] == "end":
            ended = True
        else:
            fail(f"{dump}: line not understood: {line.strip()}")
    if not ended or "dbu" not in database:
        fail(f"{dump}: dump incomplete")
    scale = database["dbu"] ** 2
    database["area"] = {name: area / scale for name, (kind, area) in database["masters"].items()}
    return database


def plain_name(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def new_class(name, master="", source=""):
    leaf = re.split(r"(?<!\\)/", name)[-1]
    # repair_tie_fanout gives each load its own tie cell, named after the load
    if master == PREFIX + "conb_1" and source == "TIMING":
        return "tie cell"
    for label, pattern in NEW_NAMES:
        if re.fullmatch(pattern, leaf):
            return label
    return None


def clock_nets(database, roots, liberty):
    drivers, sinks = collections.defaultdict(list), collections.defaultdict(list)
    for instance, pins in database["pins"].items():
        for pin, direction, net in pins:
            (drivers if direction == "OUTPUT" else sinks)[net].append((instance, pin))
    traced = set()
    work = [net for net in roots if net != "-"]
    while work:
        net = work.pop()
        if net in traced:
            continue
        traced.add(net)
        for instance, pin in sinks[net]:
            master = database["insts"][instance][0]
            buffer = re.match(PREFIX + r"(clk)?(buf|inv|clkinv|clkbuf|clkdlybuf\w*|dlygate\w*|dlymetal\w*|bufinv)_", master)
            gate = master in liberty and liberty[master]["gate"] and pin in ("CLK", "GATE")
            if buffer or gate:
                for other, direction, out in database["pins"][instance]:
                    if direction == "OUTPUT":
                        work.append(out)
    marked = {net for net, kind in database["nets"].items() if kind == "CLOCK"}
    return traced, marked, drivers


def scan_twin(master, area):
    match = re.fullmatch(PREFIX + r"(df\w+?)_(\d+)", master)
    if not match:
        return None
    twin = f"{PREFIX}s{match.group(1)}_{match.group(2)}"
    return twin if twin in area else None


class Table:
    def __init__(self):
        self.rows = []

    def add(self, level, stage, table, row, column, value):
        self.rows.append((level, stage, table, row, column, value))


def format_table(title, header, rows, widths=None):
    widths = widths or [max(len(str(header[i])), *(len(str(row[i])) for row in rows)) for i in range(len(header))]
    lines = [title, ""]
    lines.append("  ".join(str(header[i]).rjust(widths[i]) if i else str(header[i]).ljust(widths[i])
                           for i in range(len(header))))
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(row[i]).rjust(widths[i]) if i else str(row[i]).ljust(widths[i])
                               for i in range(len(row))))
    return "\n".join(lines) + "\n"


def number(value, digits=1):
    return f"{value:,.{digits}f}"


def share(value, total):
    return f"{100.0 * value / total:.1f}%"


# analysis synthesis
def run_analysis(level, settings, rtl_files, out, sram_lib):
    folder = os.path.join(out, f"analysis_{level}")
    os.makedirs(folder, exist_ok=True)
    environment = dict(os.environ, SETTINGS=settings, OUT_DIR=folder, RTL_FILES=" ".join(rtl_files))
    if sram_lib:
        environment["SRAM_LIB"] = need(sram_lib)
    log = os.path.join(folder, "yosys.log")
    with open(log, "w") as channel:
        result = subprocess.run(["yosys", "-c", os.path.join(ROOT, "scripts", "area_report_synth.tcl")],
                                cwd=ROOT, env=environment, stdout=channel, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"analysis synthesis of {level} failed, see {log}")
    return folder


def read_analysis(folder, liberty):
    units = {}
    for line in open(need(os.path.join(folder, "area_modules.txt"))):
        index, unit, module = line.rstrip("\n").split("\t")
        units[index] = unit
        units[module] = unit
    modules, total = read_stat(os.path.join(folder, "analysis_stat.txt"), liberty)
    split = collections.defaultdict(lambda: collections.Counter())
    for name, module in modules.items():
        match = re.search(r"_area_(arith|carry|mux|enable)_(\d+)$", name)
        if match:
            kind = {"arith": ARITHMETIC, "carry": ARITHMETIC, "mux": MUXES, "enable": MUXES}[match.group(1)]
            split[units[match.group(2)]][kind] += module["area"]
            if match.group(1) == "enable":
                split[units[match.group(2)]]["enable"] += module["area"]
            continue
        if name not in units:
            fail(f"analysis module {name} belongs to no unit")
        for cell, count in module["cells"].items():
            kind = FLOPS if liberty[cell]["sequential"] else LOGIC
            split[units[name]][kind] += count * liberty[cell]["area"]
            if liberty[cell]["gate"]:
                split[units[name]]["gates"] += count
    added = sum(sum(value for key, value in kinds.items() if key not in ("enable", "gates"))
                for kinds in split.values())
    if abs(added - total) > TOLERANCE * total:
        fail(f"analysis synthesis adds up to {added:.3f} um2 against its own total {total:.3f}")
    return split, total


# unit of each synthesized cell
def partition_units(netlist, liberty):
    top_cells = netlist[PARTITION]
    units = [instance for kind, instance, pins in top_cells if kind in netlist]
    flat = flatten(netlist, PARTITION)
    attributed = {}
    for name, (kind, pins) in flat.items():
        first = name.split("/")[0]
        attributed[name] = first if first in units and "/" in name else PARTITION
    return units, flat, attributed


def top_units(netlist, liberty):
    rtl = open(need(os.path.join(ROOT, "rtl", f"{TOP}.sv"))).read()
    declared = re.findall(r"^\s*(\w+)\s+(?:#\s*\([^;]*?\)\s*)?(u_\w+)\s*\(", rtl, re.M)
    declared += re.findall(r"^\s*\)\s*(u_\w+)\s*\(", rtl, re.M)
    names = {entry if isinstance(entry, str) else entry[1] for entry in declared}
    flat = flatten(netlist, TOP)
    blocks = {name for name, (kind, pins) in flat.items() if kind not in liberty}
    units = sorted(name for name in names if name not in blocks)
    attributed = {}
    for name, (kind, pins) in flat.items():
        if name in blocks:
            attributed[name] = "block"
            continue
        first = name.split(".")[0]
        if "." in name:
            if first not in units:
                fail(f"{TOP}: cell {name} sits under {first}, which is no unit of the RTL")
            attributed[name] = first
        elif not re.fullmatch(r"_\d+_", name):
            attributed[name] = TOP
    attribute_by_connection(flat, attributed, liberty)
    return units, flat, attributed


def attribute_by_connection(flat, attributed, liberty):
    drivers, sinks = {}, collections.defaultdict(list)
    for name, (kind, pins) in flat.items():
        for pin, expression in pins.items():
            direction = liberty[kind]["pins"].get(pin) if kind in liberty else "block"
            for bit in bits(expression):
                bit = bit.replace("\\", "").replace(" ", "")
                if direction == "output":
                    drivers[bit] = name
                elif direction == "input":
                    sinks[bit].append(name)

    def outputs(name):
        kind, pins = flat[name]
        for pin, expression in pins.items():
            if liberty[kind]["pins"].get(pin) == "output":
                yield from (bit.replace("\\", "").replace(" ", "") for bit in bits(expression))

    def inputs(name):
        kind, pins = flat[name]
        for pin, expression in pins.items():
            if liberty[kind]["pins"].get(pin) == "input":
                yield from (bit.replace("\\", "").replace(" ", "") for bit in bits(expression))

    forward_memo, backward_memo = {}, {}

    def reach(name, memo, step, neighbours):
        if name in memo:
            return memo[name]
        memo[name] = set()
        found = set()
        for net in step(name):
            for other in neighbours(net):
                if other in attributed and attributed[other] != "block":
                    found.add(attributed[other])
                elif other not in attributed:
                    found |= reach(other, memo, step, neighbours)
        memo[name] = found
        return found

    anonymous = [name for name in flat if name not in attributed]
    shared = 0
    for name in anonymous:
        ahead = reach(name, forward_memo, outputs, lambda net: sinks.get(net, []))
        if len(ahead) == 1:
            attributed[name] = next(iter(ahead))
            continue
        behind = reach(name, backward_memo, inputs, lambda net: [drivers[net]] if net in drivers else [])
        both = ahead & behind if ahead and behind else ahead or behind
        if len(both) == 1:
            attributed[name] = next(iter(both))
        else:
            attributed[name] = "shared"
            shared += 1
    return shared


# routed attribution
def routed(database, flat, attributed, liberty, clock_roots):
    area = database["area"]
    masters = database["masters"]
    present = {plain_name(name): name for name in database["insts"]}
    traced, marked, drivers = clock_nets(database, clock_roots, liberty)
    clock = traced | marked
    rows = []
    unit_of = {}

    def unit_of_new(name, seen):
        if name in unit_of:
            return unit_of[name]
        plain = plain_name(name)
        if plain in flat:
            return attributed[plain]
        if name in seen:
            return None
        seen.add(name)
        found = collections.Counter()
        for pin, direction, net in sorted(database["pins"][name]):
            if direction != "INPUT":
                continue
            for driver, driver_pin in drivers.get(net, []):
                unit = unit_of_new(driver, seen)
                if unit and unit != "block":
                    found[unit] += 1
        unit = found.most_common(1)[0][0] if found else None
        unit_of[name] = unit
        return unit

    classes = collections.Counter()
    for name, (master, source) in database["insts"].items():
        kind_type = masters[master][0]
        cell_area = area[master]
        plain = plain_name(name)
        if kind_type.startswith("BLOCK"):
            rows.append((name, "block", "block", cell_area, 1, master))
            continue
        if kind_type == "CORE_SPACER":
            rows.append((name, None, FILL, cell_area, 1, "fill"))
            classes["fill"] += 1
            continue
        if kind_type in ("CORE_WELLTAP", "ENDCAP") or (plain not in flat and new_class(name) in ("tap", "end cap")):
            rows.append((name, None, TAPS, cell_area, 1, new_class(name) or "tap"))
            classes[new_class(name) or "tap"] += 1
            continue
        if plain in flat:
            unit = attributed[plain]
            original = flat[plain][0]
            base = liberty[original]["area"]
            kind = FLOPS if liberty[original]["sequential"] else GATE_LOGIC
            rows.append((name, unit, kind, base, 1, "synthesis"))
            if master == original:
                continue
            twin = scan_twin(original, area)
            growth = cell_area - base
            outputs = [net for pin, direction, net in database["pins"][name] if direction == "OUTPUT"]
            if twin and master.startswith(PREFIX + "s") and liberty.get(master, {}).get("sequential"):
                rows.append((name, unit, SCAN, area[twin] - base, 0, "scan flop"))
                growth = cell_area - area[twin]
            if growth:
                if liberty[original]["gate"] or any(net in clock for net in outputs):
                    rows.append((name, unit, CLOCK, growth, 0, "clock cell resized"))
                else:
                    rows.append((name, unit, REPAIR, growth, 0, "resized"))
            continue
        label = new_class(name, master, source)
        if label is None:
            fail(f"instance {name} ({master}, {source}) is in neither the synthesized netlist nor a known class")
        classes[label] += 1
        unit = unit_of_new(name, set()) or "unattributed"
        if kind_type == "CORE_ANTENNACELL" or label == "diode":
            rows.append((name, unit, ANTENNA, cell_area, 1, label))
            continue
        outputs = [net for pin, direction, net in database["pins"][name] if direction == "OUTPUT"]
        kind = CLOCK if any(net in clock for net in outputs) else REPAIR
        rows.append((name, unit, kind, cell_area, 1, label))
    for plain in flat:
        if plain not in present:
            kind, pins = flat[plain]
            if kind not in liberty:
                fail(f"block {plain} of the synthesized netlist is not in the database")
            note = "synthesized tie cell, not in the database" if kind.startswith(PREFIX + "conb_") \
                else "synthesized, not in the database"
            rows.append((plain, attributed[plain], REMOVED, liberty[kind]["area"], 1, note))
    return rows, traced, marked, classes


# tables
def level_report(level, build, out, liberty, analysis, results):
    folder = os.path.join(build, level)
    netlist = read_netlist(os.path.join(folder, "synth.v"))
    stat_modules, stat_total = read_stat(os.path.join(folder, "synth_stat.txt"), liberty)
    if level == PARTITION:
        units, flat, attributed = partition_units(netlist, liberty)
        roots_ports = [settings_value(os.path.join(ROOT, "flow", PARTITION, "settings.tcl"), "design(clock_port)")]
    else:
        units, flat, attributed = top_units(netlist, liberty)
        roots_ports = None
    rows_order = units + [level] + (["shared"] if level == TOP else [])
    text = []
    own = "own cells of " + level

    def label(unit):
        return own if unit == level else unit

    # synthesis
    synthesis = collections.defaultdict(lambda: collections.Counter())
    cells = collections.Counter()
    for name, (kind, pins) in flat.items():
        unit = attributed[name]
        if unit == "block":
            continue
        synthesis[unit][FLOPS if liberty[kind]["sequential"] else GATE_LOGIC] += liberty[kind]["area"]
        cells[unit] += 1
    synthesis_total = sum(sum(kinds.values()) for kinds in synthesis.values())
    difference = synthesis_total - stat_total
    text.append(f"{level}: synthesis netlist {synthesis_total:,.3f} um2, synth_stat.txt 'Chip area for top module' "
                f"{stat_total:,.3f} um2, difference {difference:+.3f} um2")
    if abs(difference) > TOLERANCE * stat_total:
        fail(f"{level}: synthesized cells add up to {synthesis_total:.3f} um2, synth_stat.txt says {stat_total:.3f}")
    if level == PARTITION:
        for module, entry in stat_modules.items():
            unit = PARTITION if module == PARTITION else re.match(r"[^$]+\$[^.]+\.(\w+)", module).group(1)
            entry.setdefault("unit", unit)
        for unit in units + [PARTITION]:
            stat_area = sum(entry["area"] for entry in stat_modules.values() if entry["unit"] == unit)
            if abs(stat_area - sum(synthesis[unit].values())) > 0.01:
                fail(f"{unit}: netlist {sum(synthesis[unit].values()):.3f} um2 against synth_stat.txt {stat_area:.3f}")
    extra = [unit for unit in synthesis if unit not in rows_order]
    if extra:
        fail(f"{level}: cells attributed to unknown units {extra}")

    # operators from the analysis synthesis
    kinds_synthesis = {}
    notes = []
    for unit in rows_order:
        logic = synthesis[unit][GATE_LOGIC]
        entry = collections.Counter({FLOPS: synthesis[unit][FLOPS]})
        if analysis is None:
            entry[GATE_LOGIC] = logic
        else:
            split = analysis[0].get(unit, collections.Counter())
            measured = split[ARITHMETIC] + split[MUXES] + split[LOGIC]
            if logic and not measured:
                if unit != "shared":
                    notes.append(f"{label(unit)}: the analysis synthesis has no logic here, so its "
                                 f"{logic:,.1f} um2 of logic count as other logic")
                entry[LOGIC] = logic
            else:
                for kind in (ARITHMETIC, MUXES, LOGIC):
                    entry[kind] = logic * split[kind] / measured if measured else 0.0
        kinds_synthesis[unit] = entry
    logic_kinds = [GATE_LOGIC] if analysis is None else [ARITHMETIC, MUXES, LOGIC]

    # routing
    database = dump_database(os.path.join(folder, "final.odb"), os.path.join(out, f"{level}_final.dump"))
    if database["dbu"] != 1000:
        notes.append(f"database unit {database['dbu']} per um")
    if roots_ports is None:
        roots_ports = [name for name, (direction, net) in database["ports"].items()
                       if direction == "INPUT" and database["nets"].get(net) == "CLOCK"]
    roots = [database["ports"][port][1] for port in roots_ports if port in database["ports"]]
    if level == TOP:
        for instance in database["insts"]:
            if database["insts"][instance][0] == settings_value(os.path.join(ROOT, "flow", TOP, "settings.tcl"),
                                                                "design(pll)"):
                roots += [net for pin, direction, net in database["pins"][instance]
                          if direction == "OUTPUT" and database["nets"].get(net) == "CLOCK"]
    if not roots:
        fail(f"{level}: no clock root found")
    rows, traced, marked, classes = routed(database, flat, attributed, liberty, roots)
    database_total = sum(database["area"][master] for master, source in database["insts"].values())
    table_total = sum(row[3] for row in rows if row[2] != REMOVED)
    block_total = sum(row[3] for row in rows if row[2] == "block")
    fill_total = sum(row[3] for row in rows if row[2] == FILL)
    text.append(f"{level}: routed database instance area {database_total:,.3f} um2, table {table_total:,.3f} um2, "
                f"difference {table_total - database_total:+.3f} um2")
    if abs(table_total - database_total) > TOLERANCE * database_total:
        fail(f"{level}: routed table {table_total:.3f} um2 against database {database_total:.3f}")
    report = os.path.join(folder, "reports", "final.area.txt")
    if os.path.isfile(report):
        match = re.search(r"Design area ([0-9.]+) um\^2", open(report).read())
        if match:
            text.append(f"{level}: flow report 'Design area' {float(match.group(1)):,.0f} um2 against all instances "
                        f"less fill {database_total - fill_total:,.1f} um2")
    text.append(f"{level}: clock nets traced from {', '.join(sorted(roots))}: {len(traced)}, marked CLOCK in the "
                f"database: {len(marked)}, in one only: {len(traced ^ marked)}")

    routed_units = collections.defaultdict(lambda: collections.Counter())
    routed_cells = collections.Counter()
    details = collections.defaultdict(lambda: [0, 0.0])
    for name, unit, kind, area, number_of, note in rows:
        details[(kind, note)][0] += number_of
        details[(kind, note)][1] += area
        if kind in ("block", FILL, TAPS, REMOVED):
            continue
        routed_units[unit][kind] += area
        routed_cells[unit] += number_of
    routed_order = rows_order + (["unattributed"] if "unattributed" in routed_units else [])
    for unit in routed_units:
        if unit not in routed_order:
            fail(f"{level}: routed cells attributed to unknown unit {unit}")
    for unit in routed_order:
        logic = routed_units[unit].pop(GATE_LOGIC, 0.0)
        if analysis is None:
            routed_units[unit][GATE_LOGIC] = logic
        else:
            base = sum(kinds_synthesis[unit][kind] for kind in logic_kinds) if unit in kinds_synthesis else 0.0
            for kind in logic_kinds:
                routed_units[unit][kind] = logic * kinds_synthesis[unit][kind] / base if base else 0.0
            if logic and not base:
                routed_units[unit][LOGIC] = logic
    empty = [unit for unit in routed_order if not cells[unit] and not routed_cells[unit]]
    if empty:
        notes.append(f"{', '.join(empty)}: no standard cells at either stage (the unit is its macro alone)")
        routed_order = [unit for unit in routed_order if unit not in empty]
        rows_order = [unit for unit in rows_order if unit not in empty]
    taps = sum(entry[1] for (kind, note), entry in details.items() if kind == TAPS)
    tap_cells = sum(entry[0] for (kind, note), entry in details.items() if kind == TAPS)
    cell_total = sum(sum(kinds.values()) for kinds in routed_units.values())
    counted_total = cell_total + taps

    # by unit
    header = ["unit", "cells, synthesis", "um2, synthesis", "share", "cells, routed", "um2, routed", "share"]
    lines = []
    for unit in routed_order:
        synthesized = sum(synthesis[unit].values())
        routed_area = sum(routed_units[unit].values())
        lines.append([label(unit), f"{cells[unit]:,}", number(synthesized), share(synthesized, synthesis_total),
                      f"{routed_cells[unit]:,}", number(routed_area), share(routed_area, counted_total)])
        results.add(level, "synthesis", "unit", label(unit), "cells", cells[unit])
        results.add(level, "synthesis", "unit", label(unit), "um2", round(synthesized, 3))
        results.add(level, "routed", "unit", label(unit), "cells", routed_cells[unit])
        results.add(level, "routed", "unit", label(unit), "um2", round(routed_area, 3))
    lines.append([f"{TAPS} (no unit)", "", "", "", f"{tap_cells:,}", number(taps), share(taps, counted_total)])
    lines.append(["total", f"{sum(cells.values()):,}", number(synthesis_total), "100.0%",
                  f"{sum(routed_cells.values()) + tap_cells:,}", number(counted_total), "100.0%"])
    results.add(level, "routed", "unit", TAPS, "um2", round(taps, 3))
    text.append("")
    text.append(format_table(f"{level}: cell area by unit (synth.v and final.odb of the build folder)", header, lines))
    text.append(f"Fill, not counted: {details[(FILL, 'fill')][0]:,} cells, {details[(FILL, 'fill')][1]:,.1f} um2.")
    if level == TOP:
        blocks = collections.defaultdict(lambda: [0, 0.0])
        for name, unit, kind, area, number_of, note in rows:
            if kind == "block":
                blocks[note][0] += 1
                blocks[note][1] += area
        block_lines = [[master, f"{entry[0]}", number(entry[1])] for master, entry in sorted(blocks.items())]
        block_lines.append(["total", f"{sum(entry[0] for entry in blocks.values())}", number(block_total)])
        text.append("")
        text.append(format_table(f"{level}: blocks, kept out of the own-cell totals", ["master", "instances", "um2"],
                                 block_lines))
        for master, entry in blocks.items():
            results.add(level, "routed", "block", master, "um2", round(entry[1], 3))

    # by kind
    synthesis_kinds = [FLOPS] + logic_kinds
    routed_kinds = synthesis_kinds + [SCAN, REPAIR, CLOCK, ANTENNA]
    kind_totals_synthesis = {kind: sum(kinds_synthesis[unit][kind] for unit in rows_order) for kind in synthesis_kinds}
    kind_totals_routed = {kind: sum(routed_units[unit][kind] for unit in routed_order) for kind in routed_kinds}
    lines = []
    for kind in routed_kinds:
        synthesized = kind_totals_synthesis.get(kind)
        lines.append([kind, number(synthesized) if synthesized is not None else "",
                      share(synthesized, synthesis_total) if synthesized is not None else "",
                      number(kind_totals_routed[kind]), share(kind_totals_routed[kind], counted_total)])
        if synthesized is not None:
            results.add(level, "synthesis", "kind", kind, "um2", round(synthesized, 3))
        results.add(level, "routed", "kind", kind, "um2", round(kind_totals_routed[kind], 3))
    lines.append([f"{TAPS} (counted by the flow)", "", "", number(taps), share(taps, counted_total)])
    lines.append(["total", number(synthesis_total), "100.0%", number(counted_total), "100.0%"])
    text.append("")
    text.append(format_table(f"{level}: cell area by kind (um2)", ["kind", "synthesis", "share", "routed", "share"],
                             lines))

    # matrices
    for stage, table, kinds, order in (("synthesis", kinds_synthesis, synthesis_kinds, rows_order),
                                       ("routed", routed_units, routed_kinds, routed_order)):
        lines = []
        for unit in order:
            values = [table[unit][kind] for kind in kinds]
            lines.append([label(unit)] + [number(value) for value in values] + [number(sum(values))])
            for kind, value in zip(kinds, values):
                results.add(level, stage, "matrix", label(unit), kind, round(value, 3))
        totals = [sum(table[unit][kind] for unit in order) for kind in kinds]
        lines.append(["total"] + [number(value) for value in totals] + [number(sum(totals))])
        text.append("")
        text.append(format_table(f"{level}: {stage}, unit by kind (um2)", ["unit"] + kinds + ["total"], lines))

    # what the routed kinds hold
    lines = [[kind, note, f"{entry[0]:,}", number(entry[1])] for (kind, note), entry in sorted(details.items())
             if kind not in ("block",)]
    text.append("")
    text.append(format_table(f"{level}: routed instances by kind and origin", ["kind", "origin", "cells", "um2"],
                             lines))
    for (kind, note), entry in details.items():
        results.add(level, "routed", "origin", f"{kind}: {note}", "um2", round(entry[1], 3))
    if analysis is not None:
        text.append(f"{level}: analysis synthesis total {analysis[1]:,.3f} um2 against synth_stat.txt "
                    f"{stat_total:,.3f} um2 ({100.0 * (analysis[1] - stat_total) / stat_total:+.2f}%); its "
                    f"shares of multipliers and adders, multiplexers and other logic are scaled to each unit's "
                    f"synthesized logic.")
        enable = {unit: split["enable"] for unit, split in analysis[0].items() if split["enable"]}
        text.append(f"{level}: enable multiplexers in the analysis synthesis, unscaled: "
                    + (", ".join(f"{label(unit)} {value:,.1f}" for unit, value in sorted(enable.items())) or "none"))
        flow_gates = collections.Counter(attributed[name] for name, (kind, pins) in flat.items()
                                         if kind in liberty and liberty[kind]["gate"])
        gate_units = sorted(set(flow_gates) | {unit for unit, split in analysis[0].items() if split["gates"]})
        text.append(f"{level}: integrated clock gates in the analysis synthesis against the flow's netlist: "
                    + (", ".join(f"{label(unit)} {analysis[0][unit]['gates']} against {flow_gates[unit]}"
                                 for unit in gate_units) or "none in either"))
        lines = []
        for unit in rows_order:
            split = analysis[0].get(unit, collections.Counter())
            values = [split[FLOPS], split[ARITHMETIC], split[MUXES], split[LOGIC]]
            lines.append([label(unit)] + [number(value) for value in values] + [number(sum(values)),
                                                                               number(sum(synthesis[unit].values()))])
        text.append("")
        text.append(format_table(f"{level}: analysis synthesis, unscaled (um2)",
                                 ["unit", FLOPS, ARITHMETIC, MUXES, LOGIC, "total", "flow synthesis"], lines))
    if level == TOP:
        text.append(f"{level}: a flop of the flattened netlist takes the name of the net it drives, which can be "
                    f"the port of the unit it feeds (u_bankN holds no register in the RTL), so the split by unit "
                    f"follows those names and is not the RTL's hierarchy.")
        shared_cells = cells["shared"]
        text.append(f"{level}: {shared_cells} anonymous cells reach several units ahead and behind and stay 'shared'.")
    text.extend(notes)
    return "\n".join(text) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--rtl-synth", action="store_true")
    parser.add_argument("--levels", default=f"{PARTITION},{TOP}",
                        help=f"comma list of the levels to report, of {PARTITION} and {TOP}")
    args = parser.parse_args()
    try:
        os.makedirs(args.out, exist_ok=True)
        for variable in ("PDK_ROOT", "FLOW_HOME"):
            if not os.environ.get(variable):
                fail(f"{variable} is not set")
        pdk = os.environ["PDK_ROOT"]

        # levels
        chosen = [name.strip() for name in args.levels.split(",") if name.strip()]
        unknown = [name for name in chosen if name not in (PARTITION, TOP)]
        if unknown or not chosen:
            fail(f"--levels takes {PARTITION} and {TOP}, not '{args.levels}'")
        levels = {level: os.path.join(ROOT, "flow", level, "settings.tcl")
                  for level in (PARTITION, TOP) if level in chosen}
        for level in levels:
            for file in ("synth.v", "synth_stat.txt", "final.odb"):
                need(os.path.join(args.build, level, file))
        corner = settings_value(os.path.join(ROOT, "flow", PARTITION, "settings.tcl"), "design(slow)")
        liberty = read_liberty(os.path.join(pdk, "sky130A", "libs.ref", "sky130_fd_sc_hd", "lib",
                                            f"sky130_fd_sc_hd__{corner}.lib"))
        results = Table()
        text = []
        for level, settings in levels.items():
            analysis = None
            if args.rtl_synth:
                files = json.load(open(need(os.path.join(ROOT, "designs", f"{level}.json"))))["files"]
                sram = None
                if level == TOP:
                    sram_name = settings_value(settings, "design(sram)")
                    sram = os.path.join(args.build, TOP, "views", f"{sram_name}_slow.lib")
                folder = run_analysis(level, settings, files, args.out, sram)
                analysis = read_analysis(folder, liberty)
            text.append(level_report(level, args.build, args.out, liberty, analysis, results))
        with open(os.path.join(args.out, "area_report.txt"), "w") as channel:
            channel.write("\n".join(text))
        with open(os.path.join(args.out, "area_report.csv"), "w", newline="") as channel:
            writer = csv.writer(channel)
            writer.writerow(["level", "stage", "table", "row", "column", "value"])
            writer.writerows(results.rows)
        print("\n".join(text))
    except Failure as error:
        print(f"AREA REPORT FAILED: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
