"""The ECO's patch, simulated against the patched synthesis until random
patterns no longer tell them apart, then proved equal on every pin that it
reaches.

usage: patch_loop.py LIBERTY RELEASED.v PATCHED.v OUT.tcl [OLD NEW]...

flow/combiner_eco/netlist_patch.py matches nets by their values on random
patterns, and a net that differs only where a wide condition holds can
pass for another. Each round applies the patch to the released synthesis
(flow/combiner_eco/apply_patch.py), simulates it and the patched synthesis
on fresh patterns, with a chance of a one drawn for each register output
and port, and compares every input pin of every register that both hold.
A pattern that tells a pin apart goes to OUT.patterns.json, and the patch
is made again with it. Once simulation tells nothing apart,
flow/combiner_eco/prove_patch.py asks a SAT solver for values under which a
pin that the patch reaches differs; those values are patterns too, and the
loop ends only when every such pin is proved equal. That proof makes the
patch; sign-off's equivalence check on the layout judges the release.
"""
import json
import os
import random
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_patch  # noqa: E402
import prove_patch  # noqa: E402

ROUNDS = 16
SEEDS = 12
PATTERNS = 1024
CHANCES = (0.02, 0.1, 0.3, 0.5, 0.7, 0.9, 0.98)
LEFT_PER_ROUND = 32


class Fresh(netlist_patch.Signatures):
    """leaves with a chance of a one of their own in each group of patterns"""

    def leaf(self, net):
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return netlist_patch.MASK
        if net not in self.leaf_values:
            value = 0
            for start in range(0, PATTERNS, 64):
                chance = random.choice(CHANCES)
                for bit in range(64):
                    if random.random() < chance:
                        value |= 1 << (start + bit)
            self.leaf_values[net] = value
        return self.leaf_values[net]


def verify(functions, gold_path, gate_path, alias):
    """patterns (leaf values) that tell a register input apart"""
    netlist_patch.PATTERNS = PATTERNS
    netlist_patch.MASK = (1 << PATTERNS) - 1
    netlist_patch.NEW_LEAVES.clear()
    gold = netlist_patch.Netlist(gold_path, functions)
    gate = netlist_patch.Netlist(gate_path, functions)
    gold_names = {name: q for q, name in gold.registers.items()}
    gate_names = {name: q for q, name in gate.registers.items()}
    found = []
    for seed in range(SEEDS):
        random.seed(1000 + seed)
        leaves = {}
        gold_values = Fresh(gold, functions, leaves)
        gate_values = Fresh(gate, functions, leaves)
        # a register that the syntheses keep under other names is one leaf
        for new, old in alias.items():
            leaves[new] = gate_values.leaf(old)
        for name in sorted(gold_names):
            if name not in gate_names:
                continue
            gold_pins = gold.cells[name][1]
            gate_pins = gate.cells[name][1]
            for pin in sorted(gold.inputs(name)):
                difference = gold_values.of(gold_pins[pin]) ^ gate_values.of(gate_pins[pin])
                if difference:
                    bit = (difference & -difference).bit_length() - 1
                    found.append((name, pin, {leaf: (value >> bit) & 1 for leaf, value in leaves.items()}))
                    if len(found) >= LEFT_PER_ROUND:
                        return found
    return found


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    liberty, released, patched, out = sys.argv[1:5]
    pairs = sys.argv[5:]
    stem = out[:-4] if out.endswith(".tcl") else out
    patterns_file = stem + ".patterns.json"
    patterns = []
    functions = netlist_patch.liberty_functions(liberty)
    for round_number in range(1, ROUNDS + 1):
        json.dump(patterns, open(patterns_file, "w"))
        subprocess.run([sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), "netlist_patch.py"),
                        f"--patterns={patterns_file}", liberty, released, patched, out] + pairs, check=True)
        subprocess.run([sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), "apply_patch.py"),
                        released, stem + ".json", stem + ".v"], check=True)
        found = verify(functions, patched, stem + ".v", json.load(open(stem + ".json"))["alias"])
        if not found:
            print(f"patch_loop: round {round_number}: no pin told apart on {SEEDS} x {PATTERNS} fresh patterns")
            proved, differing, undecided = prove_patch.prove(liberty, patched, stem + ".v", stem + ".json", functions)
            print(f"patch_loop: round {round_number}: {proved} pins proved equal, {len(differing)} differ, "
                  f"{len(undecided)} undecided")
            if undecided:
                sys.exit("patch_loop: pins left undecided: "
                         + " ".join(f"{name}/{pin}" for name, pin in undecided[:20]))
            if not differing:
                return
            pins = sorted({f"{name}/{pin}" for name, pin, _ in differing})
            print(f"patch_loop: round {round_number}: differing {' '.join(pins[:8])}")
            # one pattern for each distinct cone of values is enough
            kept = []
            for _, _, pattern in differing:
                if pattern not in kept:
                    kept.append(pattern)
            patterns.extend(kept[:LEFT_PER_ROUND])
            continue
        pins = sorted({f"{name}/{pin}" for name, pin, _ in found})
        print(f"patch_loop: round {round_number}: {len(pins)} pins told apart ({' '.join(pins[:8])}), "
              f"{len(found)} patterns added")
        patterns.extend(pattern for _, _, pattern in found)
    sys.exit(f"patch_loop: pins still told apart after {ROUNDS} rounds")


if __name__ == "__main__":
    main()
