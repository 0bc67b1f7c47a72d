#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# equiv_netlist.py
# Netlist copy for the equivalence check
# ----------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys


def reconnect(body, instance, pin, expression):
    cell = re.search(r"^\s*\w+\s+" + re.escape(instance) + r"\s*\((.*?)\);", body, re.S | re.M)
    if not cell:
        sys.exit(f"equiv_netlist: no instance {instance}")
    connection = re.compile(r"\." + re.escape(pin) + r"\s*\(([^()]*)\)")
    pins, count = connection.subn(f".{pin}({expression})", cell.group(1), count=1)
    if count != 1:
        sys.exit(f"equiv_netlist: {instance} has no connection of {pin}")
    return body[: cell.start(1)] + pins + body[cell.end(1):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--ports", required=True, nargs="+")
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--connect", nargs="*", default=[], metavar="INSTANCE.PIN=EXPRESSION")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    text = args.netlist.read_text()

    # Port list of the top module
    header = re.search(r"^module\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        sys.exit(f"equiv_netlist: no module {args.top} in {args.netlist}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in args.ports if port not in names]
    if missing:
        sys.exit(f"equiv_netlist: {args.top} has no port {' '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in args.ports)
    body_start = header.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]

    # Each stripped output stays as a wire, so its drivers remain
    for port in args.ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", body, count=1)
        if count != 1:
            sys.exit(f"equiv_netlist: no output declaration of {port}")

    # Pins of boxes taken back to their RTL connection
    for item in args.connect:
        target, _, expression = item.partition("=")
        instance, _, pin = target.rpartition(".")
        body = reconnect(body, instance, pin, expression)

    result = text[: header.start()] + f"module {args.top} ({kept});" + body + text[body_end:]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(result)
    print(f"equiv_netlist: {args.top} without {' '.join(args.ports)}, {len(args.connect)} pins reconnected")


if __name__ == "__main__":
    main()
