#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_liberty.py
# Table-by-table difference of two timing views
# ----------------------------------------------------------------------------

# The views that write_timing_model makes end each index at a slew that
# follows the layout, so the tables are compared only at the index points
# that both views share. Prints the number of tables, how many differ and
# the largest difference, in the views' time unit.

import argparse
import re
import sys


def block_end(text, start):
    """Index just past the brace that closes the group opened before start."""
    depth = 1
    index = start
    while depth:
        if index >= len(text):
            raise ValueError("unbalanced braces")
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
        index += 1
    return index


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", text)]


def tables(path):
    """(pin, related pin, timing type, group, table) to (index_1, index_2, values).

    A pin can hold several groups of one related pin and type, told apart
    by their order."""
    with open(path) as source:
        text = source.read()

    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{", text):
        body = text[match.end():block_end(text, match.end())]
        templates[match.group(1)] = {key: numbers(value)
                                     for key, value in re.findall(r'(index_\d)\("([^"]*)"\)', body)}

    found = {}
    for match in re.finditer(r"\n\s*pin\(([^)]*)\)\s*\{", text):
        pin = match.group(1).strip('"')
        body = text[match.end():block_end(text, match.end())]
        groups = {}
        for timing in re.finditer(r"timing\(\)\s*\{", body):
            group = body[timing.end():block_end(body, timing.end())]
            related = re.search(r'related_pin\s*:\s*"?([^";]*)', group)
            kind = re.search(r'timing_type\s*:\s*"?([^";]*)', group)
            arc = (pin, related.group(1) if related else "", kind.group(1) if kind else "")
            groups[arc] = groups.get(arc, 0) + 1
            for table in re.finditer(r"(\w+)\((\w+)\)\s*\{", group):
                name, template = table.groups()
                table_body = group[table.end():block_end(group, table.end())]
                values = re.search(r"values\((.*?)\)\s*;", table_body, re.S)
                if values is None:
                    continue
                index = dict(templates.get(template, {}))
                for key, value in re.findall(r'(index_\d)\("([^"]*)"\)', table_body):
                    index[key] = numbers(value)
                key = arc + (str(groups[arc]), name)
                if key in found:
                    raise ValueError(f"{path}: two tables {key}")
                found[key] = (index.get("index_1", [0.0]), index.get("index_2", [0.0]),
                              numbers(values.group(1)))
    if not found:
        raise ValueError(f"{path}: no timing table")
    return found


def difference(first, second):
    """Largest difference at the index points that both tables share."""
    index_1a, index_2a, values_a = first
    index_1b, index_2b, values_b = second
    if len(values_a) != len(index_1a) * len(index_2a) or len(values_b) != len(index_1b) * len(index_2b):
        raise ValueError("table size does not match its index")
    largest = 0.0
    shared = 0
    for row, slew_a in enumerate(index_1a):
        if slew_a not in index_1b:
            continue
        row_b = index_1b.index(slew_a)
        for column, load_a in enumerate(index_2a):
            if load_a not in index_2b:
                continue
            column_b = index_2b.index(load_a)
            shared += 1
            largest = max(largest, abs(values_a[row * len(index_2a) + column]
                                       - values_b[row_b * len(index_2b) + column_b]))
    if shared == 0:
        raise ValueError("no shared index point")
    return largest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    try:
        first = tables(args.first)
        second = tables(args.second)
    except ValueError as error:
        print(f"compare_liberty: {error}")
        return 1
    missing = sorted(set(first) ^ set(second))
    if missing:
        print(f"compare_liberty: {len(missing)} tables in one view only, first {missing[0]}")
        return 1

    changed = 0
    largest = (0.0, None)
    for key in sorted(first):
        try:
            delta = difference(first[key], second[key])
        except ValueError as error:
            print(f"compare_liberty: {' '.join(key)}: {error}")
            return 1
        if delta > 0:
            changed += 1
            largest = max(largest, (delta, key), key=lambda item: item[0])
    where = " ".join(largest[1]) if largest[1] else "-"
    print(f"{args.label:<28} tables {len(first):>6}  changed {changed:>6}  largest {largest[0]:.3f}  at {where}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
