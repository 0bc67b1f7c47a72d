# ----------------------------------------------------------------------------
# compare_boundary.py
# Tile view slacks against flat slacks on boundary paths
# ----------------------------------------------------------------------------

import argparse
import sys

COLUMNS = ["direction", "check", "pin", "startpoint", "endpoint", "slack"]
DIRECTIONS = ["into", "out"]


class Unreadable(Exception):
    pass


def read_paths(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    rows = []
    header = False
    for number, line in enumerate(lines, 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields == COLUMNS:
            header = True
            continue
        if not header or len(fields) != len(COLUMNS) or fields[0] not in DIRECTIONS:
            raise Unreadable(f"{path}:{number}: unexpected line: {line}")
        row = dict(zip(COLUMNS, fields))
        if row["slack"] != "none":
            try:
                row["slack"] = float(row["slack"])
            except ValueError:
                raise Unreadable(f"{path}:{number}: unexpected slack: {row['slack']}")
        rows.append(row)
    if not header:
        raise Unreadable(f"{path}: no table")
    return rows


# Into a tile the flat path ends inside it, so the pin alone names the
# path. Out of a tile the endpoint is a top register in both sessions.
def key(row):
    if row["direction"] == "into":
        return row["direction"], row["pin"]
    return row["direction"], row["pin"], row["endpoint"]


def compare(view_rows, flat_rows, count, tolerance):
    errors = []
    checks = {row["check"] for row in view_rows + flat_rows}
    if len(checks) != 1:
        errors.append(f"checks {', '.join(sorted(checks)) or 'none'} where one was expected")

    flat = {}
    for row in flat_rows:
        if key(row) in flat:
            errors.append(f"{row['pin']} timed flat twice")
        flat[key(row)] = row

    pairs = {direction: [] for direction in DIRECTIONS}
    for row in view_rows:
        if key(row) in [key(view) for view, _ in pairs[row["direction"]]]:
            errors.append(f"{row['pin']} listed twice by the view")
            continue
        match = flat.get(key(row))
        if match is None or match["slack"] == "none" or row["slack"] == "none":
            errors.append(f"{row['direction']} {row['pin']} to {row['endpoint']}: no flat path")
            continue
        difference = row["slack"] - match["slack"]
        if abs(difference) > tolerance:
            errors.append(f"{row['direction']} {row['pin']}: view {row['slack']:.3f} ps, "
                          f"flat {match['slack']:.3f} ps, {difference:+.3f} ps apart")
        pairs[row["direction"]].append((row, match))

    for direction in DIRECTIONS:
        if len(pairs[direction]) != count:
            errors.append(f"{len(pairs[direction])} paths {direction}, expected {count}")
    return checks, pairs, errors


def write_table(path, pairs):
    with open(path, "w") as handle:
        handle.write("# View slack less flat slack, in ps\n")
        handle.write("\t".join(["pin", "startpoint", "endpoint", "view", "flat", "difference"]) + "\n")
        for view, flat in pairs:
            start = view["startpoint"] if view["direction"] == "into" else flat["startpoint"]
            end = flat["endpoint"] if view["direction"] == "into" else view["endpoint"]
            handle.write("\t".join([view["pin"], start, end, f"{view['slack']:.3f}",
                                    f"{flat['slack']:.3f}", f"{view['slack'] - flat['slack']:+.3f}"]) + "\n")


def summary(corner, check, pairs, tolerance):
    parts = []
    for direction in DIRECTIONS:
        differences = [view["slack"] - flat["slack"] for view, flat in pairs[direction]]
        spread = f"{min(differences):+.2f}..{max(differences):+.2f} ps" if differences else "none"
        parts.append(f"{direction} {len(differences):2d} paths {spread:>17}")
    return f"{corner:<8} {check:<6} " + "  ".join(parts) + f"  limit {tolerance} ps"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--view", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--count", type=int, required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        view_rows = read_paths(args.view)
        flat_rows = read_paths(args.flat)
    except Unreadable as error:
        print(f"boundary timing: {error}")
        with open(f"{args.out}/boundary.txt", "w") as handle:
            handle.write(f"{args.corner:<8} no comparison\n")
        return 1

    checks, pairs, errors = compare(view_rows, flat_rows, args.count, args.tolerance)
    for direction in DIRECTIONS:
        write_table(f"{args.out}/boundary_{direction}.txt", pairs[direction])

    line = summary(args.corner, "/".join(sorted(checks)), pairs, args.tolerance)
    with open(f"{args.out}/boundary.txt", "w") as handle:
        handle.write(line + "\n")
        for error in errors:
            handle.write(f"  {error}\n")
    print(line)
    for error in errors:
        print(f"  {error}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
