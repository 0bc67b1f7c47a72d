#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# release_edits.py
# Gate-level patch of release 1.1 for the routed slice
# ----------------------------------------------------------------------------

import argparse
import random
import sys

from netlist_cones import Netlist

TAPS = 13
PARTS = 4 * TAPS
SAMPLES = 4096
VT = "_ASAP7_75t_R"
FLOP = "SDFHx1" + VT

# Register names as synthesis gives them to the patched RTL
SATURATION = "u_accumulators.saturation_count_q[{}]$_SDFFE_PP0P_"
CLIP = "u_accumulators.clip_{}_q[{}]$_DFF_P_"
STROBE = "u_accumulators.update_{}_q$_SDFF_PP0_"

# Existing register that the new flops precede in its scan chain
SCAN_ANCHOR = "u_accumulators.update_count_q[0]"


# ============================================================================
# Gate builder
# ============================================================================

class Patch:
    def __init__(self):
        self.cells = []
        self.pins = []
        self.rewired = []
        self.count = 0
        self.shared = {}
        self.homes = {}

    def net(self, hint):
        self.count += 1
        return f"release_{hint}_{self.count}"

    def gate(self, kind, inputs, hint="n"):
        key = (kind, tuple(inputs))
        if key in self.shared:
            return self.shared[key]
        name = f"release_g{len(self.cells)}"
        output = self.net(hint)
        self.cells.append((name, kind + VT))
        pins = {"AO22x1": ("A1", "A2", "B1", "B2"), "AOI21x1": ("A1", "A2", "B")}.get(kind, "ABCD")
        for pin, net in zip(pins, inputs):
            self.pins.append((name, pin, net))
        self.pins.append((name, "Y", output))
        self.shared[key] = output
        return output

    def inv(self, net):
        return self.gate("INVx1", [net], "inv")

    def all_of(self, literals):
        """AND of literals, each (net, True) for the net or (net, False) for its complement."""
        positive = [net for net, sense in literals if sense]
        negative = [net for net, sense in literals if not sense]
        terms = []
        for start in range(0, len(positive), 4):
            chunk = positive[start:start + 4]
            terms.append(chunk[0] if len(chunk) == 1 else
                         self.gate({2: "AND2x2", 3: "AND3x1", 4: "AND4x1"}[len(chunk)], chunk, "and"))
        for start in range(0, len(negative), 3):
            chunk = negative[start:start + 3]
            terms.append(self.inv(chunk[0]) if len(chunk) == 1 else
                         self.gate({2: "NOR2x1", 3: "NOR3x1"}[len(chunk)], chunk, "nor"))
        if len(terms) == 1:
            return terms[0]
        return self.all_of([(term, True) for term in terms])

    def any_of(self, literals):
        """OR of literals, in the same form as all_of."""
        positive = [net for net, sense in literals if sense]
        negative = [net for net, sense in literals if not sense]
        terms = []
        for start in range(0, len(positive), 4):
            chunk = positive[start:start + 4]
            terms.append(chunk[0] if len(chunk) == 1 else
                         self.gate({2: "OR2x2", 3: "OR3x1", 4: "OR4x1"}[len(chunk)], chunk, "or"))
        for start in range(0, len(negative), 3):
            chunk = negative[start:start + 3]
            terms.append(self.inv(chunk[0]) if len(chunk) == 1 else
                         self.gate({2: "NAND2x1", 3: "NAND3x1"}[len(chunk)], chunk, "nand"))
        if len(terms) == 1:
            return terms[0]
        return self.any_of([(term, True) for term in terms])

    def fast_or(self, nets, negated):
        """OR of the values of nets (of their complements if negated), in alternating NAND3 and NOR3 levels."""
        while len(nets) > 1:
            level = []
            for start in range(0, len(nets), 3):
                chunk = nets[start:start + 3]
                if len(chunk) == 1:
                    level.append(self.inv(chunk[0]))
                elif negated:
                    level.append(self.gate(f"NAND{len(chunk)}x1", chunk, "nand"))
                else:
                    level.append(self.gate(f"NOR{len(chunk)}x1", chunk, "nor"))
            nets = level
            negated = not negated
        return self.inv(nets[0]) if negated else nets[0]

    def flop(self, name, data):
        self.cells.append((name, FLOP))
        self.pins.append((name, "D", data))
        output = self.net("q")
        self.pins.append((name, "QN", output))
        return output

    def rewire(self, instance, pin, net):
        self.rewired.append((instance, pin, net))


# ============================================================================
# Netlist queries
# ============================================================================

def find(netlist, prefix):
    """The one instance whose name is prefix followed by a synthesis suffix."""
    names = [name for name in netlist.instances if name == prefix or name.startswith(prefix + "$")]
    if len(names) != 1:
        raise SystemExit(f"release edits: {len(names)} instances match {prefix}")
    return names[0]


def pin_net(netlist, prefix, pin):
    return netlist.instances[find(netlist, prefix)][1][pin]


def true_q(netlist, prefix):
    """Literal that is true when the register holds 1 (every flop drives QN)."""
    return (pin_net(netlist, prefix, "QN"), False)


def false_q(netlist, prefix):
    return (pin_net(netlist, prefix, "QN"), True)


def bus(netlist, prefix, pin):
    nets = {}
    for name, (cell, connections) in netlist.instances.items():
        if name.startswith(prefix + "[") and pin in connections:
            nets[int(name[len(prefix) + 1:name.index("]", len(prefix))])] = connections[pin]
    return nets


# ============================================================================
# Overflow of the accumulators' saturating adds
# ============================================================================

def add_truth(a, b, mask):
    """Bit-sliced overflow, positive and negative overflow and carry into bit 15 of a + b."""
    carry = 0
    sums = []
    for index in range(16):
        if index == 15:
            carry_15 = carry
        sums.append(a[index] ^ b[index] ^ carry)
        carry = (a[index] & b[index]) | (carry & (a[index] ^ b[index]))
    overflow = ~(a[15] ^ b[15]) & mask & (sums[15] ^ a[15])
    return {"overflow": overflow, "positive": overflow & ~a[15] & mask,
            "negative": overflow & a[15], "carry": carry_15}


def part_signals(netlist, half, part, delta, random_source, support_memo):
    """Nets of the part's adder whose function is one of add_truth's, with their sense."""
    acc_out = bus(netlist, f"u_accumulators.acc_{half}_q", "QN")
    acc_in = bus(netlist, f"u_accumulators.acc_{half}_q", "D")
    b_part = part if half == "x" else (part + 2 * TAPS) % PARTS
    a_nets = [acc_out[16 * part + index] for index in range(16)]
    b_nets = [delta[16 * b_part + index] for index in range(16)]
    allowed = set(a_nets) | set(b_nets)

    cone = set()
    for index in range(16):
        cone |= netlist.cone(acc_in[16 * part + index])
    candidates = sorted(net for net in cone if net in netlist.driver
                        and len(netlist.support(net, support_memo)) >= 16
                        and netlist.support(net, support_memo) <= allowed)

    mask = (1 << SAMPLES) - 1
    a_q = [random_source.getrandbits(SAMPLES) for _ in range(16)]
    b_q = [random_source.getrandbits(SAMPLES) for _ in range(16)]
    values = {}
    for index in range(16):
        values[a_nets[index]] = ~a_q[index] & mask
        values[b_nets[index]] = ~b_q[index] & mask
    truth = add_truth(a_q, b_q, mask)

    found = {}
    memo = {}
    for net in candidates:
        value = netlist.evaluate(net, values, mask, memo)
        for name, target in truth.items():
            if name in found:
                continue
            if value == target:
                found[name] = (net, True)
            elif value == ~target & mask:
                found[name] = (net, False)
    return found, (a_nets[15], b_nets[15])


def clip_literals(patch, found, signs):
    """Literals whose OR is the part's overflow, built from the nets found."""
    a_sign, b_sign = signs
    if "overflow" in found:
        return [found["overflow"]], "overflow"
    if "positive" in found and "negative" in found:
        return [found["positive"], found["negative"]], "positive and negative"
    if "carry" not in found:
        return None, "none"
    carry, sense = found["carry"]
    if "positive" in found:
        negative = patch.all_of([(a_sign, False), (b_sign, False), (carry, not sense)])
        return [found["positive"], (negative, True)], "positive, negative from the carry"
    if "negative" in found:
        positive = patch.all_of([(a_sign, True), (b_sign, True), (carry, sense)])
        return [found["negative"], (positive, True)], "negative, positive from the carry"
    negative = patch.all_of([(a_sign, False), (b_sign, False), (carry, not sense)])
    positive = patch.all_of([(a_sign, True), (b_sign, True), (carry, sense)])
    return [(positive, True), (negative, True)], "both from the carry"


# ============================================================================
# Patch
# ============================================================================

def build(netlist, report):
    patch = Patch()
    random_source = random.Random(1)
    support_memo = {}
    delta = bus(netlist, "u_gradient.delta_q", "QN")
    running = true_q(netlist, "u_accumulators.rst_local_q")

    # Update strobes
    applied = patch.all_of([running, true_q(netlist, "u_register_file.control_q[0]"),
                            true_q(netlist, "u_gradient.delta_v_q"),
                            false_q(netlist, "u_snapshot.restore_running_q")])
    strobe = {}
    strobe["x"] = patch.flop(STROBE.format("x"),
                             patch.all_of([(applied, True), false_q(netlist, "u_gradient.delta_pol_q")]))
    strobe["y"] = patch.flop(STROBE.format("y"),
                             patch.all_of([(applied, True), true_q(netlist, "u_gradient.delta_pol_q")]))
    new_flops = [STROBE.format("x"), STROBE.format("y")]

    # Clip flags, one for each accumulator part, each registered beside
    # the overflow net that it taps so that the adder's own path takes one
    # short load more
    forms = {}
    flags = {"x": [], "y": []}
    for half in ("x", "y"):
        for part in range(PARTS):
            first_cell = len(patch.cells)
            found, signs = part_signals(netlist, half, part, delta, random_source, support_memo)
            literals, form = clip_literals(patch, found, signs)
            if literals is None:
                raise SystemExit(f"release edits: no overflow net for part {part} of the {half} half")
            forms[form] = forms.get(form, 0) + 1
            report.write(f"clip {half} part {part:2d}: {form}: "
                         + " ".join(f"{'' if sense else '!'}{net}" for net, sense in literals) + "\n")
            if len(literals) == 1 and literals[0][1]:
                data = literals[0][0]
            else:
                data = patch.any_of(literals)
            flags[half].append(patch.flop(CLIP.format(half, part), data))
            new_flops.append(CLIP.format(half, part))
            for name, master in patch.cells[first_cell:]:
                patch.homes[name] = literals[0][0]

    # Saturation counter, one edge behind the update counter. The clip
    # flags spread over the accumulators, so their OR is formed in fast
    # inverting levels, and each strobe joins it in the last gate.
    clipped = patch.gate("AO22x1", [patch.inv(strobe["x"]), patch.fast_or(flags["x"], True),
                                    patch.inv(strobe["y"]), patch.fast_or(flags["y"], True)], "clipped")
    update_count = bus(netlist, "u_accumulators.update_count_q", "QN")
    counting = patch.all_of([running, (patch.any_of([(update_count[index], False) for index in range(16)]), True)])

    saturation_names = [SATURATION.format(index) for index in range(16)]
    saturation_qn = [patch.net("saturation") for _ in range(16)]
    for index in range(16):
        patch.cells.append((saturation_names[index], FLOP))
        patch.pins.append((saturation_names[index], "QN", saturation_qn[index]))
    saturation_q = [patch.gate("INVx2", [qn], "count") for qn in saturation_qn]

    # Both candidates, the count held and the count plus one, are formed
    # from the count alone. The late clip strobe then selects between them
    # in the last gate, together with the hold at zero.
    full = patch.all_of([(q, True) for q in saturation_q])
    open_count = patch.all_of([(full, False), (counting, True)])
    step = patch.gate("BUFx4", [patch.gate("AND2x2", [clipped, open_count], "step")], "step")
    keep = patch.gate("BUFx4", [patch.gate("AOI21x1", [clipped, open_count, patch.inv(counting)], "keep")], "keep")
    for index in range(16):
        if index == 0:
            incremented = saturation_qn[0]
        else:
            prefix = patch.all_of([(q, True) for q in saturation_q[:index]])
            incremented = patch.gate("XNOR2x1", [saturation_qn[index], prefix], "sum")
        patch.pins.append((saturation_names[index], "D",
                           patch.gate("AO22x1", [step, incremented, keep, saturation_q[index]], "next")))
    new_flops += saturation_names

    # RELOAD_COUNT stops at 255: all ones hold through an increment
    reload_count = bus(netlist, "u_singularity.reload_count_q", "QN")
    reload_data = bus(netlist, "u_singularity.reload_count_q", "D")
    ones = patch.all_of([(reload_count[index], False) for index in range(8)]
                        + [true_q(netlist, "u_singularity.rst_local_q")])
    for index in range(8):
        patch.rewire(find(netlist, f"u_singularity.reload_count_q[{index}]"), "D",
                     patch.any_of([(reload_data[index], True), (ones, True)]))

    # SATURATIONS read at 0x0B, which read 0 before
    address = bus(netlist, "u_reg_port.cmd_addr_q", "QN")
    select = patch.all_of([true_q(netlist, "u_reg_port.rst_local_q"),
                           true_q(netlist, "u_reg_port.u_req_sync.q"),
                           false_q(netlist, "u_reg_port.core_ack_q"),
                           false_q(netlist, "u_reg_port.cmd_write_q")]
                          + [(address[index], not (0x0B >> index) & 1) for index in range(8)])
    deselect = patch.inv(select)
    read_data = bus(netlist, "u_reg_port.core_rdata_q", "D")
    for index in range(16):
        term = patch.gate("NOR2x1", [deselect, saturation_qn[index]], "read")
        patch.rewire(find(netlist, f"u_reg_port.core_rdata_q[{index}]"), "D",
                     patch.any_of([(read_data[index], True), (term, True)]))

    report.write("overflow forms: " + ", ".join(f"{count} {form}" for form, count in sorted(forms.items())) + "\n")
    return patch, new_flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist, args.liberty)
    with open(args.report, "w") as report:
        patch, new_flops = build(netlist, report)
        report.write(f"cells added: {len(patch.cells)} ({len(new_flops)} flops)\n")
        report.write(f"pins rewired: {len(patch.rewired)}\n")

    anchor = find(netlist, SCAN_ANCHOR)
    with open(args.out, "w") as out:
        out.write("# Generated by flow/slice/release_edits.py from the routed slice netlist\n")
        out.write("set release_cells {\n")
        for name, master in patch.cells:
            out.write(f"  {{{{{name}}} {master}}}\n")
        out.write("}\nset release_pins {\n")
        for name, pin, net in patch.pins:
            out.write(f"  {{{{{name}}} {pin} {{{net}}}}}\n")
        out.write("}\nset release_rewired {\n")
        for name, pin, net in patch.rewired:
            out.write(f"  {{{{{name}}} {pin} {{{net}}}}}\n")
        out.write("}\nset release_chain {\n")
        for name in new_flops:
            out.write(f"  {{{name}}}\n")
        out.write("}\n")
        out.write("set release_homes {\n")
        for name, net in patch.homes.items():
            out.write(f"  {{{{{name}}} {{{net}}}}}\n")
        out.write("}\n")
        out.write(f"set release_scan_anchor {{{anchor}}}\n")
    print(open(args.report).read().splitlines()[-3:])
    return 0


if __name__ == "__main__":
    sys.exit(main())
