"""Proof, by a SAT solver (Z3), that the patched released synthesis gives
every changed register input the patched synthesis's function.

usage: prove_patch.py [--registers=REGEX] LIBERTY PATCHED.v GATE.v PATCH.json [PATTERNS.json]

GATE.v is the released synthesis with the patch applied
(flow/combiner_eco/apply_patch.py) and PATCH.json the patch
(flow/combiner_eco/netlist_patch.py). The pins compared are the inputs of
registers, macros and output ports that a new cell, a moved pin or a moved
driver reaches through logic, and with --registers the inputs of every
register whose name matches REGEX. Each pin's logic cone in both netlists is
written as a formula over the nets that no logic cell drives (register
outputs, ports, macro outputs), which both netlists share by name, and the
solver is asked for values under which the two differ. Such values are a
pattern that tells a wrong match of netlist_patch.py apart; with
PATTERNS.json given, they are appended to it. The exit status is 0 only
when every pin is proved equal: a pin that differs or that the solver does
not decide within its time limit fails.

This is the patch's own convergence test, so that netlist_patch.py never
keeps a net that random patterns alone took for another. It judges no
release: sign-off's equivalence check on the layout does.
"""
import json
import os
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_patch  # noqa: E402

TIMEOUT_MS = 60000
BATCH = 200


class Formula:
    """a Boolean formula as SMT-LIB text, built by the cell functions'
    Python expressions"""

    def __init__(self, text):
        self.text = text

    def __and__(self, other):
        return Formula(f"(and {self.text} {term(other)})")

    __rand__ = __and__

    def __or__(self, other):
        return Formula(f"(or {self.text} {term(other)})")

    __ror__ = __or__

    def __xor__(self, other):
        return Formula(f"(xor {self.text} {term(other)})")

    __rxor__ = __xor__

    def __invert__(self):
        return Formula(f"(not {self.text})")


def term(value):
    if isinstance(value, Formula):
        return value.text
    return "true" if value else "false"


class Cones:
    """SMT definitions of nets of one netlist, named with a prefix"""

    def __init__(self, netlist, functions, prefix, leaf_name):
        self.netlist = netlist
        self.functions = functions
        self.prefix = prefix
        self.leaf_name = leaf_name
        self.names = {}
        self.lines = []
        self.leaves = {}

    def of(self, net):
        if net in self.names:
            return self.names[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.names:
                stack.pop()
                continue
            if top in ("1'b0", "1'h0"):
                self.names[top] = "false"
                stack.pop()
                continue
            if top in ("1'b1", "1'h1"):
                self.names[top] = "true"
                stack.pop()
                continue
            if top not in self.netlist.driver:
                leaf = self.leaf_name(top)
                self.leaves[leaf] = top
                self.names[top] = leaf
                stack.pop()
                continue
            name, _ = self.netlist.driver[top]
            master, pins = self.netlist.cells[name]
            inputs = self.netlist.inputs(name)
            waiting = [n for n in inputs.values() if n not in self.names]
            if waiting:
                stack.extend(waiting)
                continue
            values = {pin: Formula(self.names[n]) for pin, n in inputs.items()}
            for pin in self.netlist.output_pins[name]:
                expression = eval(self.functions[master][pin], {"ONE": True}, {"v": values})
                symbol = f"{self.prefix}{len(self.names)}"
                self.lines.append(f"(define-fun {symbol} () Bool {term(expression)})")
                self.names[pins[pin]] = symbol
            stack.pop()
        return self.names[net]

    def support(self, net, memo):
        """the leaves of a net's cone"""
        stack = [net]
        while stack:
            top = stack[-1]
            if top in memo:
                stack.pop()
                continue
            if top in ("1'b0", "1'h0", "1'b1", "1'h1"):
                memo[top] = frozenset()
                stack.pop()
                continue
            if top not in self.netlist.driver:
                memo[top] = frozenset([top])
                stack.pop()
                continue
            inputs = list(self.netlist.inputs(self.netlist.driver[top][0]).values())
            waiting = [n for n in inputs if n not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            leaves = set()
            for other in inputs:
                leaves |= memo[other]
            memo[top] = frozenset(leaves)
            stack.pop()
        return memo[net]


def compared_pins(gold, gate, patch):
    """(gate instance, pin, gold net, gate net) for every input of a
    register, macro or output port that the patch reaches"""
    changed = set()
    for instance, pin, _ in patch["reconnect"]:
        changed.add(instance)
    for driver, _, _, _, _ in patch["insert"]:
        changed.add(driver)
    for name, _, _ in patch["registers"] + patch["cells"]:
        changed.add(name)
    loads = {}
    for name, (master, pins) in gate.cells.items():
        for pin, net in gate.inputs(name).items():
            loads.setdefault(net, []).append(name)
    reached = set()
    stack = list(changed)
    while stack:
        name = stack.pop()
        if name in reached:
            continue
        reached.add(name)
        master = gate.cells[name][0]
        if name not in changed and (not netlist_patch.is_cell(master) or netlist_patch.is_register(master)):
            continue
        for pin in gate.output_pins.get(name, []):
            for load in loads.get(gate.cells[name][1][pin], []):
                stack.append(load)
    pins = []
    for name in sorted(reached):
        master, gate_pins = gate.cells[name]
        if netlist_patch.is_cell(master) and not netlist_patch.is_register(master):
            continue
        if name not in gold.cells:
            print(f"prove_patch: {name} is not in the patched synthesis")
            pins.append((name, "*", None, None))
            continue
        gold_pins = gold.cells[name][1]
        for pin, net in sorted(gate.inputs(name).items()):
            if pin not in gold_pins:
                print(f"prove_patch: {name}/{pin} is not in the patched synthesis")
                pins.append((name, pin, None, net))
                continue
            pins.append((name, pin, gold_pins[pin], net))
    # output ports that changed logic drives
    outputs = set()
    stack = [net for name in changed for net in
             (gate.cells[name][1][pin] for pin in gate.output_pins.get(name, []))]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in gate.outputs:
            outputs.add(net)
        for load in loads.get(net, []):
            master = gate.cells[load][0]
            if netlist_patch.is_cell(master) and not netlist_patch.is_register(master):
                stack.extend(gate.cells[load][1][p] for p in gate.output_pins.get(load, []))
    for port in sorted(outputs):
        pins.append(("port", port, port, port))
    return pins


def prove(liberty, gold_path, gate_path, patch_path, functions=None, extra=None):
    """(proved, differing pins with their patterns, undecided pins); extra,
    a regular expression, adds the inputs of every register whose name it
    matches"""
    functions = functions or netlist_patch.liberty_functions(liberty)
    gold = netlist_patch.Netlist(gold_path, functions)
    gate = netlist_patch.Netlist(gate_path, functions)
    patch = json.load(open(patch_path))
    alias = patch.get("alias", {})
    leaf_ids = {}

    def leaf_name(net):
        net = alias.get(net, net)
        if net not in leaf_ids:
            leaf_ids[net] = f"l{len(leaf_ids)}"
        return leaf_ids[net]

    gold_cones = Cones(gold, functions, "g", leaf_name)
    gate_cones = Cones(gate, functions, "h", leaf_name)
    pins = compared_pins(gold, gate, patch)
    if extra:
        listed = {(name, pin) for name, pin, _, _ in pins}
        for name, (master, gate_pins) in sorted(gate.cells.items()):
            if not netlist_patch.is_register(master) or not re.search(extra, name) or name not in gold.cells:
                continue
            gold_pins = gold.cells[name][1]
            for pin, net in sorted(gate.inputs(name).items()):
                if (name, pin) not in listed and pin in gold_pins:
                    pins.append((name, pin, gold_pins[pin], net))
    broken = [(name, pin) for name, pin, gold_net, gate_net in pins if gold_net is None]
    pins = [item for item in pins if item[2] is not None]
    queries = []
    for name, pin, gold_net, gate_net in pins:
        a = gold_cones.of(gold_net)
        b = gate_cones.of(gate_net)
        if a == b:
            continue
        queries.append((name, pin, gold_net, gate_net, a, b))
    leaf_net = {symbol: net for net, symbol in leaf_ids.items()}
    proved = len(pins) - len(queries)
    differing = []
    undecided = list(broken)
    gold_memo, gate_memo = {}, {}
    for start in range(0, len(queries), BATCH):
        batch = queries[start:start + BATCH]
        with tempfile.NamedTemporaryFile("w", suffix=".smt2", delete=False) as smt:
            smt.write(f"(set-option :produce-models true)\n(set-option :timeout {TIMEOUT_MS})\n")
            for symbol in sorted(leaf_net, key=lambda s: int(s[1:])):
                smt.write(f"(declare-const {symbol} Bool)\n")
            smt.write("\n".join(gold_cones.lines) + "\n" + "\n".join(gate_cones.lines) + "\n")
            supports = []
            for name, pin, gold_net, gate_net, a, b in batch:
                support = sorted({leaf_name(n) for n in
                                  gold_cones.support(gold_net, gold_memo) | gate_cones.support(gate_net, gate_memo)})
                supports.append(support)
                smt.write(f"(push 1)\n(assert (xor {a} {b}))\n(check-sat)\n")
                if support:
                    smt.write(f"(get-value ({' '.join(support)}))\n")
                smt.write("(pop 1)\n")
            path = smt.name
        result = subprocess.run(["z3", "-smt2", path], capture_output=True, text=True)
        os.unlink(path)
        if result.returncode not in (0, 1) and not result.stdout:
            sys.exit(f"prove_patch: z3 failed: {result.stderr.strip()[:400]}")
        lines = result.stdout
        answers = re.findall(r"^(sat|unsat|unknown|timeout)$|(\((?:\s*\(l\d+ (?:true|false)\))+\s*\))", lines, re.M)
        position = 0
        for index, (name, pin, gold_net, gate_net, a, b) in enumerate(batch):
            if position >= len(answers) or not answers[position][0]:
                sys.exit(f"prove_patch: z3 answer for {name}/{pin} not read")
            verdict = answers[position][0]
            position += 1
            if verdict == "unsat":
                proved += 1
            elif verdict == "sat":
                pattern = {}
                if supports[index]:
                    if position >= len(answers) or not answers[position][1]:
                        sys.exit(f"prove_patch: z3 values for {name}/{pin} not read")
                    for symbol, value in re.findall(r"\((l\d+) (true|false)\)", answers[position][1]):
                        pattern[leaf_net[symbol]] = value == "true"
                    position += 1
                differing.append((name, pin, pattern))
            else:
                undecided.append((name, pin))
    return proved, differing, undecided


def main():
    extra = None
    if len(sys.argv) > 1 and sys.argv[1].startswith("--registers="):
        extra = sys.argv[1].split("=", 1)[1]
        del sys.argv[1]
    if len(sys.argv) not in (5, 6):
        sys.exit(__doc__)
    liberty, gold_path, gate_path, patch_path = sys.argv[1:5]
    proved, differing, undecided = prove(liberty, gold_path, gate_path, patch_path, extra=extra)
    for name, pin, _ in differing[:40]:
        print(f"prove_patch: differs {name}/{pin}")
    for name, pin in undecided[:40]:
        print(f"prove_patch: undecided {name}/{pin}")
    print(f"prove_patch: {proved} pins proved equal, {len(differing)} differ, {len(undecided)} undecided")
    if len(sys.argv) == 6 and differing:
        patterns = json.load(open(sys.argv[5])) if os.path.exists(sys.argv[5]) else []
        patterns.extend(pattern for _, _, pattern in differing)
        json.dump(patterns, open(sys.argv[5], "w"))
    sys.exit(0 if not differing and not undecided else 1)


if __name__ == "__main__":
    main()
