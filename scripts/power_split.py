#!/usr/bin/env python3
"""Split a sign-off power table into hold-repair cells, port buffers and the rest."""
import argparse
import fnmatch
import sys

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def read_table(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise ValueError(f"{path}: header {header} is not {COLUMNS}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise ValueError(f"{path}:{number}: {len(fields)} fields, {len(COLUMNS)} expected")
            name, cell = fields[0], fields[1]
            rows.append((name, cell, *[float(value) for value in fields[2:]]))
    if not rows:
        raise ValueError(f"{path}: no instances")
    return rows


def split(rows, groups):
    sums = {label: [0, 0.0, 0.0, 0.0, 0.0] for label, _ in groups}
    sums["rest"] = [0, 0.0, 0.0, 0.0, 0.0]
    for name, cell, internal, switching, leakage, total in rows:
        label = next((label for label, pattern in groups if fnmatch.fnmatchcase(name, pattern)), "rest")
        entry = sums[label]
        entry[0] += 1
        for index, value in enumerate((internal, switching, leakage, total), start=1):
            entry[index] += value
    return sums


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--hold", default="hold*", help="instance names of hold-repair cells")
    parser.add_argument("--ports", default="port_buffer*", help="instance names of port buffers")
    parser.add_argument("--title", default="")
    arguments = parser.parse_args()

    try:
        rows = read_table(arguments.table)
    except (OSError, ValueError) as error:
        print(f"FAIL power split: {error}")
        return 1
    groups = [("hold-repair cells", arguments.hold), ("port buffers", arguments.ports)]
    sums = split(rows, groups)

    print(f"Power of {arguments.title or arguments.table} by group (mW)")
    print()
    print(f"{'Group':20s} {'Cells':>7s} {'Internal':>9s} {'Switching':>9s} {'Leakage':>9s} {'Total':>9s}")
    whole = [0, 0.0, 0.0, 0.0, 0.0]
    for label in [label for label, _ in groups] + ["rest"]:
        entry = sums[label]
        whole = [a + b for a, b in zip(whole, entry)]
        print(f"{label:20s} {entry[0]:7d} " + " ".join(f"{value * 1e3:9.4f}" for value in entry[1:]))
    print(f"{'all':20s} {whole[0]:7d} " + " ".join(f"{value * 1e3:9.4f}" for value in whole[1:]))
    if abs(whole[4] - sum(whole[1:4])) > 1e-6 * max(1.0, abs(whole[4])):
        print("FAIL power split: the totals are not the sum of their parts")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
