#!/usr/bin/env python3
"""Split a top's worst static drop on each rail by the units whose current reaches that node."""
import argparse
import json
import math
import os
import re
import sys

NETS = ["VDD", "VSS"]
TILES = [f"u_tile{index}" for index in range(8)]
MACROS = [f"u_bank{index}.u_macro" for index in range(3)] + [f"u_capture{index}.u_macro" for index in range(4)]
TOP_UNITS = ["feeder", "spine and drain", "pass-through", "sequencer", "registers", "capture", "clock tree", "spare cells"]

# first match wins
NAME_RULES = [
    ("u_feeder.", "feeder"),
    ("spine[", "spine and drain"),
    ("return_stage[", "spine and drain"),
    ("u_drain.", "spine and drain"),
    ("u_result_bank.", "spine and drain"),
    ("u_bank", "spine and drain"),
    ("u_pass.", "pass-through"),
    ("u_lms.", "sequencer"),
    ("u_regs.", "registers"),
    ("u_axi.", "registers"),
    ("u_capture", "capture"),
    ("clkbuf_", "clock tree"),
    ("axi_clk_delay", "clock tree"),
    ("spare_", "spare cells"),
]
LOCATION_UNITS = {"feeder", "spine and drain", "pass-through", "sequencer", "registers", "capture"}


class Failure(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_voltages(path):
    """Instance terminal rows of a voltage file: {instance: [(x, y, volts), ...]}."""
    if not os.path.exists(path):
        raise Failure(f"{path} not found")
    rows = {}
    with open(path) as table:
        header = table.readline().strip()
        if header != "Instance,Terminal,Layer,X location,Y location,Voltage":
            raise Failure(f"{path}: unexpected header '{header}'")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").rsplit(",", 5)
            if len(fields) != 6:
                raise Failure(f"{path}:{number}: {len(fields)} fields, 6 expected")
            try:
                row = (float(fields[3]), float(fields[4]), float(fields[5]))
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed line '{line.strip()}'")
            rows.setdefault(plain(fields[0]), []).append(row)
    if not rows:
        raise Failure(f"{path}: no instance terminals")
    return rows


def read_tsv(path, columns):
    if not os.path.exists(path):
        raise Failure(f"{path} not found")
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != columns:
            raise Failure(f"{path}: header {header}, {columns} expected")
        rows = []
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns):
                raise Failure(f"{path}:{number}: {len(fields)} fields, {len(columns)} expected")
            rows.append(fields)
    return rows


def read_inputs(work, net):
    path = os.path.join(work, f"{net}.inputs.tsv")
    if not os.path.exists(path):
        raise Failure(f"{path} not found")
    inputs = {}
    with open(path) as table:
        for line in table:
            key, _, value = line.rstrip("\n").partition("\t")
            inputs[key] = value
    for key in ("net", "volts", "database", "test_amps"):
        if key not in inputs:
            raise Failure(f"{path}: no {key}")
    return inputs


def read_watts(work, net):
    watts = {}
    for name, value in read_tsv(os.path.join(work, f"{net}.watts.tsv"), ["instance", "watts"]):
        try:
            watts[name] = float(value)
        except ValueError:
            raise Failure(f"{work}/{net}.watts.tsv: power '{value}' of {name}")
    if not watts:
        raise Failure(f"{work}/{net}.watts.tsv: no instances")
    return watts


def signoff_volts(signoff, net):
    path = os.path.join(signoff, "ir", f"{net}.tcl")
    if not os.path.exists(path):
        raise Failure(f"{path} not found")
    with open(path) as script:
        for line in script:
            match = re.match(r'set ::so::volts "?([-0-9.eE+]+)"?\s*$', line)
            if match:
                return float(match.group(1))
    raise Failure(f"{path}: no ::so::volts")


def signoff_total_watts(signoff, net):
    path = os.path.join(signoff, "ir", f"{net}.log")
    if not os.path.exists(path):
        raise Failure(f"{path} not found")
    with open(path) as log:
        match = re.search(r"^Total power\s*:\s*([-0-9.eE+]+) W", log.read(), re.M)
    if not match:
        raise Failure(f"{path}: no total power")
    return float(match.group(1))


def is_ground(rows, volts):
    """A ground rail's terminals sit near 0 V, a supply's near the supply."""
    values = sorted(row[2] for terminals in rows.values() for row in terminals)
    return values[len(values) // 2] < volts / 2


def drop_of(voltage, volts, ground):
    return voltage if ground else volts - voltage


def ranked_nodes(rows, volts, ground):
    nodes = []
    for name, terminals in rows.items():
        for x, y, voltage in terminals:
            nodes.append((drop_of(voltage, volts, ground), name, x, y, len(terminals)))
    nodes.sort(key=lambda node: (-node[0], node[1]))
    return nodes


def table_power(signoff):
    """Total power of each instance in sign-off's power table."""
    path = os.path.join(signoff, "power", "instances.tsv")
    power = {}
    for fields in read_tsv(path, ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]):
        try:
            power[plain(fields[0])] = float(fields[5])
        except ValueError:
            raise Failure(f"{path}: power '{fields[5]}' of {fields[0]}")
    return power


def physical_cells(signoff):
    """Fillers and taps, which draw nothing, from sign-off's power table."""
    path = os.path.join(signoff, "power", "instances.tsv")
    names = set()
    for fields in read_tsv(path, ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]):
        if fields[1].startswith(("FILLER", "TAPCELL")):
            names.add(plain(fields[0]))
    return names


def choose_probes(rows, volts, ground, count, spacing, physical):
    """The worst node, then the next worst at least spacing um from every node chosen, each on
    a cell that draws current."""
    nodes = ranked_nodes(rows, volts, ground)
    chosen = [nodes[0]]
    for node in nodes[1:]:
        if len(chosen) == count:
            break
        if node[4] != 1 or node[1] in physical:
            continue
        if all(math.hypot(node[2] - other[2], node[3] - other[3]) >= spacing for other in chosen):
            chosen.append(node)
    return chosen


# unit map

def census_units(signoff, names):
    """Units of the power census, traced through the routed netlist. Tiles and memories stay
    one row each."""
    sys.dont_write_bytecode = True
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    try:
        import power_census as census
    except ImportError as error:
        raise Failure(f"the power census cannot be imported: {error}")
    try:
        settings = census.read_power_script(os.path.join(signoff, "power", "power.tcl"))
        table = census.read_table(os.path.join(signoff, "power", "instances.tsv"))
        netlist = census.read_netlist(os.path.join(signoff, "layout", "final.v"))
        cells = census.read_liberty(settings["libs"], set(netlist.cells))
        found, _, _ = census.assign_units(census.TOP, census.Graph(netlist, cells), table)
        order = list(census.TOP["units"])
    except census.CensusError as error:
        raise Failure(f"power census: {error}")
    except (AttributeError, KeyError, TypeError) as error:
        raise Failure(f"the power census has no unit map as expected: {error!r}")
    found = {plain(name): unit for name, unit in found.items()}
    units = {}
    for name in names:
        if name in TILES or name in MACROS:
            units[name] = name
        elif name in found:
            units[name] = found[name]
        else:
            raise Failure(f"the power census gives {name} no unit")
    return units, order


def rule_units(names, locations):
    """Units by name, and the rest by the unit of the nearest cell that its name places."""
    units = {}
    for name in names:
        if name in TILES or name in MACROS:
            units[name] = name
            continue
        units[name] = next((unit for prefix, unit in NAME_RULES if name.startswith(prefix)), None)

    bucket_um = 5.0
    buckets = {}
    for name, unit in units.items():
        if unit in LOCATION_UNITS and name in locations:
            x, y = locations[name]
            buckets.setdefault((int(x // bucket_um), int(y // bucket_um)), []).append((x, y, unit))
    if not buckets:
        raise Failure("no top cell is placed in a unit by its name")

    placed = 0
    for name in names:
        if units[name] is not None:
            continue
        if name not in locations:
            raise Failure(f"{name} has power but no terminal in sign-off's voltage files")
        x, y = locations[name]
        column, row = int(x // bucket_um), int(y // bucket_um)
        best = None
        ring = 0
        while best is None or (ring - 1) * bucket_um < best[0]:
            for i in range(column - ring, column + ring + 1):
                for j in range(row - ring, row + ring + 1):
                    if max(abs(i - column), abs(j - row)) != ring:
                        continue
                    for other_x, other_y, unit in buckets.get((i, j), ()):
                        distance = math.hypot(x - other_x, y - other_y)
                        if best is None or distance < best[0]:
                            best = (distance, unit)
            ring += 1
            if ring > 1000:
                raise Failure(f"no named cell near {name}")
        units[name] = best[1]
        placed += 1
    return units, placed


# split

def reciprocity_split(work, net, probe_index, probe, watts, volts, ground, test_amps, leave_out):
    """Drop at the probe from each instance: Z(probe, j) I_j, Z read at j with a test current at the probe."""
    rows = read_voltages(os.path.join(work, f"{net}.probe{probe_index}.voltage.csv"))
    if probe not in rows:
        raise Failure(f"{net}.probe{probe_index}: no terminal of {probe}")
    contributions = {}
    for name, power in watts.items():
        if name in leave_out:
            continue
        if name not in rows:
            raise Failure(f"{net}.probe{probe_index}: no terminal of {name}")
        if len(rows[name]) != 1:
            raise Failure(f"{net}.probe{probe_index}: {name} has {len(rows[name])} terminals")
        ohms = drop_of(rows[name][0][2], volts, ground) / test_amps
        contributions[name] = ohms * power / volts
    return contributions


def superposition_split(work, net, groups, probes, volts, ground):
    """Drop at each probe from each group: its own solve, with only that group's power."""
    contributions = [{} for _ in probes]
    for index, (unit, _) in enumerate(groups):
        rows = read_voltages(os.path.join(work, f"{net}.group{index}.voltage.csv"))
        for number, probe in enumerate(probes):
            if probe not in rows:
                raise Failure(f"{net}.group{index}: no terminal of {probe}")
            contributions[number][unit] = drop_of(rows[probe][0][2], volts, ground)
    return contributions


def read_groups(path):
    groups = []
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            groups.append((fields[0], fields[1:]))
    if not groups:
        raise Failure(f"{path}: no groups")
    return groups


def unit_order(units, top_units):
    present = set(units.values())
    extra = sorted(present - set(TILES) - set(MACROS) - set(top_units))
    return [unit for unit in TILES + MACROS + list(top_units) if unit in present] + extra


def analyse(arguments):
    signoff = arguments.signoff
    work = arguments.work
    leave_out = set(arguments.leave_out)

    supplies = {}
    signoff_rows = {}
    watts = {}
    inputs = {}
    for net in NETS:
        inputs[net] = read_inputs(work, net)
        supplies[net] = float(inputs[net]["volts"])
        if supplies[net] != signoff_volts(signoff, net):
            raise Failure(f"{net}: solved at {supplies[net]} V, sign-off's script says {signoff_volts(signoff, net)} V")
        signoff_rows[net] = read_voltages(os.path.join(signoff, "ir", f"{net}.voltage.csv"))
        watts[net] = read_watts(work, net)
        total = sum(watts[net].values())
        logged = signoff_total_watts(signoff, net)
        if abs(total - logged) > 0.01 * logged:
            raise Failure(f"{net}: sign-off's watts sum to {total * 1e3:.2f} mW, its log says {logged * 1e3:.2f} mW")
    if watts["VDD"] != watts["VSS"]:
        raise Failure("sign-off's VDD and VSS scripts give different instance powers")
    for name in leave_out:
        if name not in watts["VSS"]:
            raise Failure(f"--leave-out {name}: no such instance with power")

    # units
    names = sorted(watts["VSS"])
    top_units = TOP_UNITS
    if arguments.grouping == "census":
        units, top_units = census_units(signoff, names)
        grouping = ("the power census's units, each cell that its name does not place following the netlist to "
                    "the nearest register, memory or port")
    else:
        locations = {}
        for name in names:
            points = [(x, y) for net in NETS for x, y, _ in signoff_rows[net].get(name, [])]
            if points:
                locations[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        units, placed = rule_units(names, locations)
        grouping = (f"instance name, and for the {placed} cells whose name places them in no unit (combinational "
                    f"cells, buffers, hold and port buffers, the top module's own registers) the unit of the "
                    f"nearest cell whose name does")
    order = unit_order(units, top_units)

    result = {
        "signoff": os.path.abspath(signoff),
        "grouping": grouping,
        "tolerance_pct": arguments.tolerance,
        "left_out": sorted(leave_out),
        "units": {},
        "rails": {},
    }
    table = table_power(signoff)
    for unit in order:
        members = [name for name in names if units[name] == unit]
        power = sum(watts["VSS"][name] for name in members)
        result["units"][unit] = {
            "cells": len(members),
            "power_mw": power * 1e3,
            "table_mw": sum(table.get(name, 0.0) for name in members) * 1e3,
            "current_ma": power / supplies["VSS"] * 1e3,
        }

    failures = []
    superposition_needed = []
    for net in NETS:
        volts = supplies[net]
        ground = is_ground(signoff_rows[net], volts)
        probes_path = os.path.join(work, f"{net}.probes.txt")
        if not os.path.exists(probes_path):
            raise Failure(f"{probes_path} not found")
        with open(probes_path) as listing:
            probes = [line.strip() for line in listing if line.strip()]
        worst = ranked_nodes(signoff_rows[net], volts, ground)[0]
        if not probes or probes[0] != worst[1]:
            raise Failure(f"{net}: the first probe is not sign-off's worst node {worst[1]}")

        # The solver marks a rail's superposition solves when all have finished.
        solved = os.path.exists(os.path.join(work, f"{net}.superposition"))
        method = arguments.method
        if method == "auto":
            method = "superposition" if solved else "reciprocity"
        if method == "superposition":
            if not solved:
                failures.append(f"{net}: superposition asked for, its solves not yet run")
                superposition_needed.append(net)
                continue
            groups = read_groups(os.path.join(work, f"{net}.groups.tsv"))
            group_drops = superposition_split(work, net, groups, probes, volts, ground)

        rail = {"method": method, "volts": volts, "ground": ground, "nodes": []}
        for index, probe in enumerate(probes):
            terminals = signoff_rows[net].get(probe)
            if not terminals:
                raise Failure(f"{net}: probe {probe} has no terminal in sign-off's voltage file")
            x, y, voltage = terminals[0]
            signoff_drop = drop_of(voltage, volts, ground)
            if method == "reciprocity":
                contributions = reciprocity_split(work, net, index, probe, watts[net], volts, ground,
                                                  float(inputs[net]["test_amps"]), leave_out)
                by_unit = {unit: 0.0 for unit in order}
                for name, drop in contributions.items():
                    by_unit[units[name]] += drop
                note = "" if len(terminals) == 1 else f"{probe} has {len(terminals)} terminals, so a test current there is spread"
            else:
                by_unit = {unit: 0.0 for unit in order}
                by_unit.update(group_drops[index])
                note = ""
            total = sum(by_unit.values())
            error_pct = 100 * (total - signoff_drop) / signoff_drop
            kinds = {
                "macros": sum(by_unit[unit] for unit in MACROS if unit in by_unit),
                "tiles": sum(by_unit[unit] for unit in TILES if unit in by_unit),
            }
            kinds["top cells"] = total - kinds["macros"] - kinds["tiles"]
            node = {
                "instance": probe, "x": x, "y": y,
                "signoff_mv": signoff_drop * 1e3, "signoff_pct": 100 * signoff_drop / volts,
                "sum_mv": total * 1e3, "error_pct": error_pct,
                "units_mv": {unit: by_unit[unit] * 1e3 for unit in order},
                "kinds_mv": {kind: value * 1e3 for kind, value in kinds.items()},
            }
            if note:
                node["note"] = note
            rail["nodes"].append(node)
            if abs(error_pct) > arguments.tolerance or note:
                text = (f"{net} at {probe} ({x:.3f}, {y:.3f}): the {method} sum is {total * 1e3:.4f} mV, "
                        f"sign-off's drop {signoff_drop * 1e3:.4f} mV, {error_pct:+.2f}% off, limit {arguments.tolerance}%"
                        + (f", {note}" if note else ""))
                failures.append(text)
                if method == "reciprocity" and arguments.method == "auto" and not leave_out:
                    superposition_needed.append(net)
        if net in superposition_needed:
            continue
        result["rails"][net] = rail

    if superposition_needed:
        # the groups for the solver's next pass
        needed = sorted(set(superposition_needed))
        for net in needed:
            with open(os.path.join(work, f"{net}.groups.tsv"), "w") as table:
                for unit in order:
                    members = [name for name in names if units[name] == unit and name not in leave_out]
                    table.write("\t".join([unit] + members) + "\n")
        with open(os.path.join(work, "superposition.txt"), "w") as listing:
            listing.write("\n".join(needed) + "\n")
    return result, failures, sorted(set(superposition_needed))


# report

def write_text(result, failures, path, title):
    width = max(len(unit) for unit in result["units"])
    lines = [f"Static drop of {title} split by unit", ""]
    lines.append(f"Sign-off run: {result['signoff']}. Each rail was solved again with sign-off's database, layer "
                 f"resistances, feed points, supply and instance powers, as read from its ir/NET.tcl.")
    methods = {net: rail["method"] for net, rail in result["rails"].items()}
    if set(methods.values()) == {"reciprocity"}:
        lines.append("Method: reciprocity. A test current at the node's instance, with no other load, gives the transfer "
                     "resistance Z from that node to every instance terminal, and each instance adds Z times its current "
                     "(its sign-off power over the supply).")
    else:
        lines.append("Method by rail: " + ", ".join(f"{net} {method}" for net, method in methods.items())
                     + ". Superposition solves the grid once per unit with only that unit's power.")
    lines.append(f"Top cells grouped by: {result['grouping']}.")
    if result["left_out"]:
        lines.append(f"Left out of the sums: {', '.join(result['left_out'])}.")
    lines.append("")

    lines.append("## Current by unit")
    lines.append("")
    lines.append("The power is the one that sign-off's drop solve takes. Where it differs from sign-off's power table, "
                 "the table's figure is given too: a tile counts at its own level's run, and a memory with its "
                 "allowance from the limits.")
    lines.append("")
    lines.append(f"| {'Unit':<{width}s} | {'Cells':>6s} | {'Power mW':>9s} | {'Table mW':>9s} | {'Current mA':>10s} |")
    lines.append(f"|{'-' * (width + 2)}|{'-' * 8}|{'-' * 11}|{'-' * 11}|{'-' * 12}|")
    sums = [0, 0.0, 0.0]
    for unit, entry in result["units"].items():
        table = f"{entry['table_mw']:>9.3f}" if abs(entry["table_mw"] - entry["power_mw"]) > 5e-4 else f"{'':>9s}"
        lines.append(f"| {unit:<{width}s} | {entry['cells']:>6d} | {entry['power_mw']:>9.3f} | {table} | {entry['current_ma']:>10.3f} |")
        for index, key in enumerate(("cells", "power_mw", "current_ma")):
            sums[index] += entry[key]
    lines.append(f"| {'total':<{width}s} | {sums[0]:>6d} | {sums[1]:>9.3f} | {'':>9s} | {sums[2]:>10.3f} |")
    lines.append("")

    for net, rail in result["rails"].items():
        worst = rail["nodes"][0]
        lines.append(f"## {net}")
        lines.append("")
        lines.append(f"Worst node: {worst['instance']} at ({worst['x']:.3f}, {worst['y']:.3f}) um, "
                     f"{worst['signoff_mv']:.3f} mV, {worst['signoff_pct']:.3f}% of {rail['volts']} V. "
                     f"The split sums to {worst['sum_mv']:.3f} mV ({worst['error_pct']:+.3f}% from sign-off).")
        lines.append("")
        lines.append(f"| {'Unit':<{width}s} | {'mV':>7s} | {'% of drop':>9s} |")
        lines.append(f"|{'-' * (width + 2)}|{'-' * 9}|{'-' * 11}|")
        for unit, value in worst["units_mv"].items():
            lines.append(f"| {unit:<{width}s} | {value:>7.3f} | {100 * value / worst['sum_mv']:>9.2f} |")
        lines.append(f"| {'total':<{width}s} | {worst['sum_mv']:>7.3f} | {100.0:>9.2f} |")
        lines.append("")
        kinds = worst["kinds_mv"]
        lines.append(f"The seven memories give {kinds['macros']:.3f} mV ({100 * kinds['macros'] / worst['sum_mv']:.1f}%) of it, "
                     f"the eight tiles {kinds['tiles']:.3f} mV ({100 * kinds['tiles'] / worst['sum_mv']:.1f}%) "
                     f"and the top's own cells {kinds['top cells']:.3f} mV ({100 * kinds['top cells'] / worst['sum_mv']:.1f}%).")
        lines.append("")
        others = rail["nodes"][1:]
        if others:
            lines.append("Next worst nodes, each at least 10 um from the nodes above it (mV):")
            lines.append("")
            for number, node in enumerate(others, start=1):
                lines.append(f"{number}. {node['instance']} at ({node['x']:.3f}, {node['y']:.3f}) um, "
                             f"{node['signoff_mv']:.3f} mV ({node['signoff_pct']:.3f}%), split sum {node['sum_mv']:.3f} mV "
                             f"({node['error_pct']:+.3f}%)")
            lines.append("")
            header = f"| {'Unit':<{width}s} |" + "".join(f" {number:>7d} |" for number in range(1, len(others) + 1))
            lines.append(header)
            lines.append(f"|{'-' * (width + 2)}|" + f"{'-' * 9}|" * len(others))
            for unit in worst["units_mv"]:
                lines.append(f"| {unit:<{width}s} |" + "".join(f" {node['units_mv'][unit]:>7.3f} |" for node in others))
            lines.append("")

    if failures:
        lines.extend(f"FAIL drop split: {text}" for text in failures)
    else:
        lines.append(f"PASS drop split: every split is within {result['tolerance_pct']}% of sign-off's drop at its node.")
    with open(path, "w") as report:
        report.write("\n".join(lines) + "\n")
    return lines


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    probes = commands.add_parser("probes", help="choose the nodes to split")
    probes.add_argument("signoff", help="sign-off output folder")
    probes.add_argument("net")
    probes.add_argument("out", help="file of probe instances, one a line")
    probes.add_argument("--count", type=int, default=6)
    probes.add_argument("--spacing", type=float, default=10.0, help="um between chosen nodes")

    report = commands.add_parser("report", help="split the drop at each probe and check the sums")
    report.add_argument("signoff", help="sign-off output folder")
    report.add_argument("work", help="folder of the solver's output")
    report.add_argument("--text", required=True)
    report.add_argument("--json", required=True)
    report.add_argument("--title", default="")
    report.add_argument("--grouping", choices=["census", "names"], default="census",
                        help="top cells by the power census's units, or by name and location")
    report.add_argument("--method", choices=["auto", "reciprocity", "superposition"], default="auto")
    report.add_argument("--tolerance", type=float, default=1.0, help="percent of sign-off's drop")
    report.add_argument("--leave-out", action="append", default=[], help="instance left out of the sums")
    arguments = parser.parse_args()

    try:
        if arguments.command == "probes":
            volts = signoff_volts(arguments.signoff, arguments.net)
            rows = read_voltages(os.path.join(arguments.signoff, "ir", f"{arguments.net}.voltage.csv"))
            chosen = choose_probes(rows, volts, is_ground(rows, volts), arguments.count, arguments.spacing,
                                   physical_cells(arguments.signoff))
            with open(arguments.out, "w") as listing:
                listing.write("".join(f"{node[1]}\n" for node in chosen))
            for drop, name, x, y, _ in chosen:
                print(f"{arguments.net} probe {name} ({x:.3f}, {y:.3f}) {drop * 1e3:.3f} mV")
            return 0

        result, failures, needed = analyse(arguments)
    except (OSError, Failure) as error:
        print(f"FAIL drop split: {error}")
        return 1

    title = arguments.title or os.path.basename(os.path.normpath(arguments.signoff))
    result["title"] = title
    result["failures"] = failures
    result["superposition_needed"] = needed
    with open(arguments.json, "w") as out:
        json.dump(result, out, indent=1)
    lines = write_text(result, failures, arguments.text, title)
    print("\n".join(lines[-len(failures):] if failures else lines[-1:]))
    if needed:
        print(f"superposition needed: {' '.join(needed)}")
        return 3
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
