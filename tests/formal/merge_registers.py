#!/usr/bin/env python3
# ============================================================================
# merge_registers.py  Pair the registers of a miter's two copies by name
# ============================================================================
"""Share every register of the gate copy with its gold namesake.

The miter comes from Yosys as JSON, flattened, with single-bit $_DFF_P_
registers and the two copies under the prefixes gold. and gate. Every gate
register whose name matches a gold register, except the ones named with
--keep, is removed, and its readers read the gold register instead. An
assertion then requires the next state (D) of every pair to be equal in
every cycle. With it the merge is exact: while the pairs agree, they load
equal values, so they agree in the next cycle too, and a proof of the
assertions and the miter's output comparison is a proof of equivalence.
The kept registers stay in both copies.
"""

import argparse
import json
import sys

FLIP_FLOP = "$_DFF_P_"


def public_names(module):
    """Bit to its (name, index) pairs, for the named wires of each copy."""
    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name", 0) or not name.startswith(("gold.", "gate.")):
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, []).append((name, index))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--keep", action="append", default=[],
                        help="register name below the copy prefix that is not merged")
    args = parser.parse_args()

    design = json.load(open(args.source))
    module = design["modules"]["miter"]
    cells = module["cells"]
    names = public_names(module)

    flip_flops = {}
    for cell_name, cell in cells.items():
        if cell["type"] == FLIP_FLOP:
            flip_flops[cell["connections"]["Q"][0]] = cell_name

    substitute = {}
    pairs = []
    kept = []
    unmatched = []
    for cell_name, cell in list(cells.items()):
        if cell["type"] != FLIP_FLOP:
            continue
        q_bit = cell["connections"]["Q"][0]
        aliases = [(name[5:], index) for name, index in names.get(q_bit, []) if name.startswith("gate.")]
        if not aliases or any(name.startswith("gold.") for name, _ in names.get(q_bit, [])):
            continue
        if any(name in args.keep for name, _ in aliases):
            kept.append("{}[{}]".format(*aliases[0]))
            continue
        gold_cell = None
        for name, index in aliases:
            gold_net = module["netnames"].get("gold." + name)
            if gold_net and gold_net["bits"][index] in flip_flops:
                gold_cell = cells[flip_flops[gold_net["bits"][index]]]
                break
        if gold_cell is None:
            unmatched.append("{}[{}]".format(*aliases[0]))
            continue
        substitute[q_bit] = gold_cell["connections"]["Q"][0]
        pairs.append((cell["connections"]["D"][0], gold_cell["connections"]["D"][0]))
        del cells[cell_name]

    if not pairs:
        sys.exit("merge_registers.py: no register pairs found")
    if not kept:
        sys.exit("merge_registers.py: no register named by --keep was found")

    def replaced(bits):
        return [substitute.get(bit, bit) for bit in bits]

    for cell in cells.values():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input":
                cell["connections"][port] = replaced(bits)
    for port in module["ports"].values():
        if port["direction"] == "output":
            port["bits"] = replaced(port["bits"])

    # Next-state comparison of every pair
    next_bit = max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int)) + 1
    width = f"{len(pairs):032b}"
    cells["merge_next_equal"] = {
        "hide_name": 0, "type": "$eq", "attributes": {},
        "parameters": {"A_SIGNED": f"{0:032b}", "A_WIDTH": width, "B_SIGNED": f"{0:032b}",
                       "B_WIDTH": width, "Y_WIDTH": f"{1:032b}"},
        "port_directions": {"A": "input", "B": "input", "Y": "output"},
        "connections": {"A": replaced([gate for gate, _ in pairs]),
                        "B": replaced([gold for _, gold in pairs]), "Y": [next_bit]},
    }
    cells["merge_next_assert"] = {
        "hide_name": 0, "type": "$assert", "attributes": {}, "parameters": {},
        "port_directions": {"A": "input", "EN": "input"},
        "connections": {"A": [next_bit], "EN": ["1"]},
    }
    module["netnames"]["merge_next_ok"] = {"hide_name": 0, "bits": [next_bit], "attributes": {}}

    json.dump(design, open(args.target, "w"))
    print(f"merged {len(pairs)} register bits, kept {len(kept)} ({', '.join(kept)}), "
          f"left unpaired {len(unmatched)}")
    for name in unmatched[:20]:
        print(f"  unpaired {name}")


if __name__ == "__main__":
    main()
