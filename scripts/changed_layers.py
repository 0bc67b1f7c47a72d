#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# changed_layers.py
# Nets and layers that a metal-only ECO changed
# ----------------------------------------------------------------------------

# Each net's routing statement of the ECO layout is compared with the
# base layout's, regular and special nets alike. A net that differs counts
# as rerouted, and the layer of every wire or via piece that is in only
# one of its two statements is counted as changed, since a wire that goes
# is a change of its mask too.

import argparse
import re
import sys

LAYER = re.compile(r"^(M[0-9]+|V[0-9]+)$")
VIA_LAYERS = re.compile(r"(?i)via([0-9])_?([0-9])")


def statements(path, section):
    found = {}
    inside = False
    text = []
    with open(path) as source:
        for line in source:
            if line.startswith(section + " "):
                inside = True
                continue
            if line.startswith("END " + section):
                return found
            if not inside:
                continue
            text.append(line.strip())
            if line.rstrip().endswith(";"):
                joined = " ".join(text)
                words = joined.split()
                if len(words) < 2 or words[0] != "-":
                    sys.exit(f"changed layers: unparsed statement in {path}: {joined[:80]}")
                found[words[1]] = joined
                text = []
    sys.exit(f"changed layers: {path} has no complete {section} section")


def layers(statement):
    named = set()
    for word in statement.replace("(", " ").replace(")", " ").split():
        if LAYER.match(word):
            named.add(word)
        for lower, upper in VIA_LAYERS.findall(word):
            named.add(f"V{lower}")
    return named


def segments(statement):
    """Wire and via pieces of a net statement, one per ROUTED or NEW."""
    pieces = re.split(r"\+ (?:ROUTED|FIXED|COVER)|\bNEW\b", statement)
    return [" ".join(piece.replace(";", " ").split()) for piece in pieces[1:]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    args = parser.parse_args()

    changed = set()
    for section in ("NETS", "SPECIALNETS"):
        base = statements(args.base, section)
        eco = statements(args.eco, section)
        nets = sorted(name for name in set(base) | set(eco) if base.get(name) != eco.get(name))
        touched = set()
        for name in nets:
            before = set(segments(base.get(name, "")))
            after = set(segments(eco.get(name, "")))
            for segment in before ^ after:
                touched |= layers(segment)
        changed |= touched
        print(f"{section.lower()} changed: {len(nets)} of {len(eco)}, on "
              f"{' '.join(sorted(touched, key=lambda name: (name[0], int(name[1:]))))}")
    print("layers changed: " + " ".join(sorted(changed, key=lambda name: (int(name[1:]), name[0]))))


if __name__ == "__main__":
    main()
