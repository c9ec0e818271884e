"""The change of the released synthesis that gives the patched one's
function, as Tcl lists for flow/combiner_eco/eco.tcl.

usage: netlist_patch.py [--patterns=FILE] LIBERTY RELEASED.v PATCHED.v OUT.tcl [OLD NEW]...

FILE holds patterns (a list of leaf values) that flow/combiner_eco/patch_loop.py
found to tell two nets apart, added to the random ones.

OUT.tcl is also written as OUT.json, for flow/combiner_eco/apply_patch.py.

The two syntheses map unchanged logic differently, so nets are matched by
function: both netlists are simulated on the same random values, applied to
the nets that no logic cell drives (register outputs, ports, macro outputs
and constants, by name), and a net's signature is its values. Registers go
by the net they drive, since synthesis names some of them differently in
each run; a register of one netlist that the other lacks is taken as the
same register where both take the same inputs (synthesis keeps one of two
equal registers, not always the same one).

Each pair OLD NEW names two nets of the patched netlist (kept there by
the patched RTL) where the change replaces the function of OLD by that of
NEW. The released nets with OLD's function hand their loads to a net with
NEW's function, all of them where no register then takes a function that
the patched netlist does not give it, else those loads that pass that
test one by one.

Every input pin of a register, macro and output port that both hold is
then compared. A pin whose patched signature differs is served in this order: by
a released net with that signature, or by an inverter on a net with its
complement; by its released driving cell with its inputs served in turn,
when that cell is of the same kind as the patched one and its old signature
is needed nowhere in the patched netlist; else by a copy of the patched
cell. Released cells that no longer serve anything are left in place. The
signatures decide nothing alone: sign-off proves the result equal to the
patched RTL.
"""
import json
import random
import re
import sys

sys.setrecursionlimit(100000)

INSTANCE = re.compile(r"^[ \t]*(?!(?:module|input|output|inout|wire|assign|reg)\b)(\w+)[ \t]+"
                      r"(\\\S+|[A-Za-z_][^\s;(]*)[ \t]*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+(?:\[\d+\])?)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
CHANCES = (0.5, 0.1, 0.9, 0.03, 0.97, 0.25, 0.75, 0.5)
GROUP = 128
RANDOM_PATTERNS = GROUP * len(CHANCES)
FORCED = []
PATTERNS = RANDOM_PATTERNS
SUPPORT = 2048
MASK = (1 << PATTERNS) - 1
INVERTER = "sky130_fd_sc_hd__inv_2"


def biased_bits():
    """random values in groups of patterns, each group with its own chance
    of a one, so that wide conjunctions and comparisons also see both
    values"""
    value = 0
    for group, chance in enumerate(CHANCES):
        bits = 0
        for bit in range(GROUP):
            if random.random() < chance:
                bits |= 1 << bit
        value |= bits << (group * GROUP)
    return value


NEW_LEAVES = set()


def support_bits():
    """a new register's mark in every net that it reaches, so that a net
    that takes it differs from one that does not, whatever the values
    show"""
    return (1 << random.randrange(SUPPORT)) | (1 << random.randrange(SUPPORT))


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def liberty_functions(path):
    """cell -> {output pin: Python expression over input pins}"""
    functions = {}
    cell = None
    pin = None
    for line in open(path):
        found = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
        if found:
            cell = found.group(1)
            functions[cell] = {}
            continue
        found = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if found:
            pin = found.group(1)
            continue
        found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if found and cell and pin:
            text = found.group(1).strip()
            if text in ("0", "1"):
                functions[cell][pin] = compile("ONE" if text == "1" else "0", cell + "/" + pin, "eval")
                continue
            expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
            expression = expression.replace("!", "~").replace("+", "|").replace("*", "&")
            functions[cell][pin] = compile(expression, cell + "/" + pin, "eval")
    return functions


def is_cell(master):
    return master.startswith("sky130_fd_sc_hd__")


def is_register(master):
    return re.search(r"__(s?dfx?|s?dfr|s?dfs|s?edf|dlx|dlr|dlrt|s?dlclkp)", master) is not None


class Netlist:
    def __init__(self, path, functions):
        text = open(path).read()
        self.cells = {}
        for master, name, body in INSTANCE.findall(text):
            pins = {pin: plain(net) for pin, net in PIN.findall(body)}
            self.cells[plain(name)] = (master, pins)
        if not self.cells:
            sys.exit(f"netlist_patch: no cells read from {path}")
        self.outputs = set()
        for direction, high, low, name in PORT.findall(text):
            if direction != "output":
                continue
            if high:
                step = 1 if int(high) >= int(low) else -1
                for bit in range(int(low), int(high) + step, step):
                    self.outputs.add(f"{name}[{bit}]")
            else:
                self.outputs.add(name)
        self.driver = {}
        self.registers = {}
        self.output_pins = {}
        for name, (master, pins) in self.cells.items():
            if not is_cell(master):
                continue
            if master not in functions:
                sys.exit(f"netlist_patch: {master} is not in the Liberty file")
            outs = [pin for pin in pins if pin in functions[master]]
            if is_register(master):
                for pin in ("Q", "Q_N", "GCLK"):
                    if pin in pins:
                        self.registers[pins[pin]] = name
                        break
                self.output_pins[name] = [pin for pin in ("Q", "Q_N", "GCLK") if pin in pins]
                continue
            self.output_pins[name] = outs
            for pin in outs:
                self.driver[pins[pin]] = (name, pin)

    def inputs(self, name):
        master, pins = self.cells[name]
        outs = self.output_pins.get(name, [])
        return {pin: net for pin, net in pins.items() if pin not in outs}


class Signatures:
    def __init__(self, netlist, functions, leaf_values, pin_values=None):
        self.netlist = netlist
        self.functions = functions
        self.leaf_values = leaf_values
        self.pin_values = pin_values or {}
        self.values = {}

    def leaf(self, net):
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return MASK
        if net not in self.leaf_values:
            forced = 0
            for index, pattern in enumerate(FORCED):
                if pattern.get(net, random.random() < 0.5):
                    forced |= 1 << index
            value = biased_bits() | (forced << RANDOM_PATTERNS)
            self.leaf_values[net] = value | ((support_bits() if net in NEW_LEAVES else 0) << PATTERNS)
        return self.leaf_values[net]

    def of(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            if top not in self.netlist.driver:
                self.values[top] = self.leaf(top)
                stack.pop()
                continue
            name, out = self.netlist.driver[top]
            master, pins = self.netlist.cells[name]
            inputs = self.netlist.inputs(name)
            waiting = [n for n in inputs.values() if n not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            keys = [self.pin_values.get((name, pin), self.values[n]) for pin, n in inputs.items()]
            values = {pin: key & MASK for pin, key in zip(inputs, keys)}
            support = 0
            for key in keys:
                support |= key >> PATTERNS
            for pin in self.netlist.output_pins[name]:
                value = eval(self.functions[master][pin], {"ONE": MASK}, {"v": values}) & MASK
                self.values[pins[pin]] = value | (support << PATTERNS)
            stack.pop()
        return self.values[net]

    def all(self):
        for name, (master, pins) in self.netlist.cells.items():
            for net in pins.values():
                self.of(net)
        for net in self.netlist.outputs:
            self.of(net)
        return self.values

    def sink_values(self, sinks):
        """the value at each sink pin, overrides included"""
        return {(name, pin): self.pin_values.get((name, pin), self.of(net)) for name, pin, net in sinks}


def main():
    global PATTERNS, MASK
    if len(sys.argv) > 1 and sys.argv[1].startswith("--patterns="):
        FORCED.extend(json.load(open(sys.argv[1].split("=", 1)[1])))
        del sys.argv[1]
        PATTERNS = RANDOM_PATTERNS + len(FORCED)
        MASK = (1 << PATTERNS) - 1
    if len(sys.argv) < 5 or len(sys.argv) % 2 == 0:
        sys.exit(__doc__)
    pairs = list(zip(sys.argv[5::2], sys.argv[6::2]))
    random.seed(1)
    functions = liberty_functions(sys.argv[1])
    released = Netlist(sys.argv[2], functions)
    patched = Netlist(sys.argv[3], functions)

    # registers that one synthesis kept and the other merged away: the
    # patched one stands for the released one where both take the same
    # inputs; a patched register left over is new
    leaf_values = {}
    released_signatures = Signatures(released, functions, leaf_values)
    patched_signatures = Signatures(patched, functions, leaf_values)
    only_patched = sorted(set(patched.registers) - set(released.registers))
    only_released = sorted(set(released.registers) - set(patched.registers))
    NEW_LEAVES.update(only_patched)
    alias = {}
    for _ in range(4):
        released_signatures.values.clear()
        patched_signatures.values.clear()
        found = False
        for q in only_patched:
            if q in alias:
                continue
            master, pins = patched.cells[patched.registers[q]]
            key = (master, tuple(sorted((p, patched_signatures.of(n)) for p, n in patched.inputs(patched.registers[q]).items())))
            for old_q in only_released:
                if old_q in alias.values():
                    continue
                old_master, old_pins = released.cells[released.registers[old_q]]
                old_inputs = released.inputs(released.registers[old_q])
                old_key = (old_master, tuple(sorted((p, released_signatures.of(n)) for p, n in old_inputs.items())))
                if key == old_key:
                    alias[q] = old_q
                    leaf_values[q] = released_signatures.leaf(old_q)
                    found = True
                    break
        if not found:
            break
    released_signatures.values.clear()
    patched_signatures.values.clear()
    released_sig = released_signatures.all()
    patched_sig = patched_signatures.all()
    patched_set = set(patched_sig.values())

    # the sink pins that both netlists hold, with the function that the
    # patched netlist gives each
    sinks = []
    wanted = {}
    for q, name in sorted(patched.registers.items()):
        released_q = alias.get(q, q)
        if released_q not in released.registers:
            continue
        released_name = released.registers[released_q]
        old_pins = released.cells[released_name][1]
        for pin, net in patched.inputs(name).items():
            if pin in old_pins:
                sinks.append((released_name, pin, old_pins[pin]))
                wanted[(released_name, pin)] = patched_sig[net]
    for name, (master, pins) in patched.cells.items():
        if not is_cell(master) and name in released.cells:
            old_pins = released.cells[name][1]
            for pin, net in pins.items():
                if pin in old_pins and (net in patched.driver or old_pins[pin] in released.driver):
                    sinks.append((name, pin, old_pins[pin]))
                    wanted[(name, pin)] = patched_sig[net]

    def verdict(pin_values):
        """sinks that take the wanted function, and sinks that lose it"""
        trial = Signatures(released, functions, leaf_values, pin_values)
        values = trial.sink_values(sinks)
        good = {key for key, value in values.items() if value == wanted[key]}
        return good, trial

    # substitutions: loads of the released nets with OLD's function go to
    # a net with NEW's function
    pin_values = {}
    good, trial = verdict(pin_values)
    moves = []
    loads = {}
    for name, (master, pins) in released.cells.items():
        for pin, net in pins.items():
            if pin not in released.output_pins.get(name, []):
                loads.setdefault(net, []).append((name, pin))
    inserted = []     # (driver, pin, net, old signature, new signature)
    for old, new in pairs:
        for net in (old, new):
            if net not in patched_sig:
                sys.exit(f"netlist_patch: no net {net} in the patched netlist")
        # synthesis keeps the old function in either polarity
        groups = []
        for flip in (0, MASK):
            old_value = patched_sig[old] ^ flip
            nets = [net for net in released_sig if trial.of(net) == old_value]
            groups.append((nets, old_value, patched_sig[new] ^ flip))
        members = {net for nets, _, _ in groups for net in nets}
        if not members:
            print(f"netlist_patch: no released net carries {old}, so {new} is not substituted")
            continue
        candidates = [(load, new_value) for nets, _, new_value in groups for net in nets
                      for load in loads.get(net, []) if load not in pin_values]
        everything = dict(pin_values)
        everything.update(dict(candidates))
        all_good, all_trial = verdict(everything)
        roots = [(net, old_value, new_value) for nets, old_value, new_value in groups for net in nets
                 if net in released.registers or (net in released.driver and
                 not any(other in members for other in released.inputs(released.driver[net][0]).values()))]
        if (good <= all_good and len(all_good) > len(good) and roots
                and all(net in released.driver for net, _, _ in roots)):
            # every load takes the new function: each root's driver moves
            # to a net of its own, and the new logic drives the root nets
            inserted.append(([released.driver[net] + (net, old_value, new_value) for net, old_value, new_value in roots],
                             members))
            pin_values.update(dict(candidates))
            good, trial = verdict(pin_values)
            print(f"netlist_patch: {old} -> {new}: {len(members)} released nets, the new function drives "
                  f"{' '.join(net for net, _, _ in roots)} in place of their drivers, {len(good)} of {len(sinks)} "
                  "sink pins now take the patched function")
            continue
        if len(candidates) > 40:
            print(f"netlist_patch: {old} -> {new}: {len(members)} released nets, {len(candidates)} loads, "
                  "too many to try one by one")
            continue
        # else load by load, keeping each move that loses no sink, and all
        # of them only if the sinks gain
        taken = []
        trial_good = good
        for load, new_value in candidates:
            single = dict(pin_values)
            single.update(dict(taken + [(load, new_value)]))
            single_good, _ = verdict(single)
            if trial_good <= single_good:
                taken.append((load, new_value))
                trial_good = single_good
        if len(trial_good) <= len(good):
            taken = []
        pin_values.update(dict(taken))
        good, trial = verdict(pin_values)
        moves.extend(taken)
        print(f"netlist_patch: {old} -> {new}: {len(members)} released nets, {len(taken)} of {len(candidates)} "
              f"loads move, {len(good)} of {len(sinks)} sink pins now take the patched function")

    # from here the released nets carry what the moves give them; a net
    # that a move changes is not taken for new logic, which could then
    # close a loop through the move
    before = released_sig
    released_sig = trial.all()
    affected = {net for net, value in released_sig.items() if before.get(net) != value}
    for roots, members in inserted:
        for driver, pin, net, old_value, new_value in roots:
            released_sig[net] = new_value

    by_signature = {}
    for net in sorted(released_sig):
        if net not in affected:
            by_signature.setdefault(released_sig[net], []).append(net)

    new_registers = [patched.registers[q] for q in only_patched if q not in alias]
    new_outputs = set()
    for q in only_patched:
        if q not in alias:
            name = patched.registers[q]
            for pin in patched.output_pins[name]:
                new_outputs.add(patched.cells[name][1][pin])

    served = {}       # signature -> reference
    claimed = {}      # released net -> signature it now carries
    cells = []        # (name, master, {pin: reference})
    reconnect = []    # (released instance, pin, reference)
    mended = []

    def released_net(signature, preferred):
        if signature in served:
            return served[signature]
        for net in ([preferred] if preferred in by_signature.get(signature, []) else []) + by_signature.get(signature, []):
            if net not in claimed:
                return ("old", net)
        return None

    def new_cell(master, connections):
        index = len(cells)
        name = f"eco_{index}"
        cells.append([name, master, connections])
        return index

    def realize(net):
        signature = patched_sig[net]
        if net in new_outputs:
            return ("new", net)
        if net in alias:
            return ("old", alias[net])
        found = released_net(signature, net)
        if found:
            return found
        complement = signature ^ MASK
        found = released_net(complement, net)
        if found:
            index = new_cell(INVERTER, {"A": found})
            reference = ("new", f"eco_net_{index}_Y")
            cells[index][2]["Y"] = reference
            served[signature] = reference
            return reference
        if net not in patched.driver:
            sys.exit(f"netlist_patch: the patched netlist needs {net}, which the released one lacks")
        name, _ = patched.driver[net]
        master, pins = patched.cells[name]
        # the inputs first, so that nothing takes this cell's output
        # before its inputs exist
        connections = {pin: realize(other) for pin, other in sorted(patched.inputs(name).items())}
        if signature in served:
            return served[signature]
        index = new_cell(master, connections)
        for pin in patched.output_pins[name]:
            reference = ("new", f"eco_net_{index}_{pin}")
            connections[pin] = reference
            served.setdefault(patched_sig[pins[pin]], reference)
        return served[signature]

    def fix(instance, pin, patched_net, released_net_name):
        signature = patched_sig[patched_net]
        if (instance, pin) in pin_values:
            if pin_values[(instance, pin)] != signature:
                reconnect.append((instance, pin, realize(patched_net)))
            return
        if claimed.get(released_net_name, released_sig[released_net_name]) == signature:
            return
        found = released_net(signature, patched_net)
        if found:
            if found != ("old", released_net_name):
                reconnect.append((instance, pin, found))
            return
        old = released.driver.get(released_net_name)
        new = patched.driver.get(patched_net)
        if old and new and released_net_name not in claimed and released_sig[released_net_name] not in patched_set:
            old_master, old_pins = released.cells[old[0]]
            new_master, new_pins = patched.cells[new[0]]
            if (old_master == new_master and old[1] == new[1] and len(released.output_pins[old[0]]) == 1
                    and set(old_pins) == set(new_pins)):
                claimed[released_net_name] = signature
                served[signature] = ("old", released_net_name)
                mended.append(old[0])
                for input_pin, net in sorted(patched.inputs(new[0]).items()):
                    fix(old[0], input_pin, net, old_pins[input_pin])
                return
        reconnect.append((instance, pin, realize(patched_net)))

    def realize_value(value):
        """a reference to a net with a signature that the patched netlist has"""
        for net, signature in patched_sig.items():
            if signature == value:
                return realize(net)
        complement = value ^ MASK
        for net, signature in patched_sig.items():
            if signature == complement:
                found = realize(net)
                index = new_cell(INVERTER, {"A": found})
                reference = ("new", f"eco_net_{index}_Y")
                cells[index][2]["Y"] = reference
                served[value] = reference
                return reference
        sys.exit("netlist_patch: no patched net with a substituted function")

    insertions = []
    for index, (roots, members) in enumerate(inserted):
        for net in members:
            claimed[net] = released_sig[net]
        for number, (driver, pin, net, old_value, new_value) in enumerate(roots):
            served.setdefault(old_value, ("new", f"eco_old_{index}_{number}"))
        drives = {}
        for number, (driver, pin, net, old_value, new_value) in enumerate(roots):
            reference = realize_value(new_value)
            if reference[0] != "new":
                sys.exit(f"netlist_patch: the function that replaces {net} already exists")
            if new_value in drives:
                buffer = new_cell("sky130_fd_sc_hd__buf_2", {"A": reference})
                reference = ("new", f"eco_net_{buffer}_X")
                cells[buffer][2]["X"] = reference
            drives[new_value] = reference
            insertions.append((driver, pin, net, ("new", f"eco_old_{index}_{number}"), reference))
    for (instance, pin), value in moves:
        reconnect.append((instance, pin, realize_value(value)))

    changed = []
    for q, name in sorted(patched.registers.items()):
        released_q = alias.get(q, q)
        if released_q not in released.registers:
            continue
        released_name = released.registers[released_q]
        master, pins = patched.cells[name]
        old_master, old_pins = released.cells[released_name]
        if master != old_master or set(pins) != set(old_pins):
            sys.exit(f"netlist_patch: register {released_name} is {old_master} in the released netlist "
                     f"and {master} in the patched one")
        before = len(reconnect) + len(mended)
        for pin, net in sorted(patched.inputs(name).items()):
            fix(released_name, pin, net, old_pins[pin])
        if len(reconnect) + len(mended) != before:
            changed.append(released_name)
    for name, (master, pins) in sorted(patched.cells.items()):
        if is_cell(master):
            continue
        if name not in released.cells:
            sys.exit(f"netlist_patch: macro {name} is not in the released netlist")
        old_pins = released.cells[name][1]
        for pin, net in sorted(pins.items()):
            if pin not in old_pins:
                sys.exit(f"netlist_patch: macro {name} has no pin {pin} in the released netlist")
            if net not in patched.driver and old_pins[pin] not in released.driver:
                if patched_sig[net] != released_sig[old_pins[pin]]:
                    print(f"netlist_patch: {name}/{pin} is {old_pins[pin]} in the released netlist and {net} "
                          "in the patched one, left as it is")
                continue
            fix(name, pin, net, old_pins[pin])
    for port in sorted(patched.outputs):
        if patched_sig.get(port) != released_sig.get(port):
            sys.exit(f"netlist_patch: output port {port} changes function")

    registers = []
    for name in new_registers:
        master, pins = patched.cells[name]
        connections = {}
        for pin, net in sorted(pins.items()):
            connections[pin] = ("new", net) if pin in patched.output_pins[name] else realize(net)
        registers.append([name, master, connections])

    # pins of the released synthesis on each old net, for the layout to
    # find the net where the flow renamed it
    anchors = {}
    for name, (master, pins) in released.cells.items():
        for pin, net in pins.items():
            anchors.setdefault(net, [])
            if pin in released.output_pins.get(name, []):
                anchors[net].insert(0, f"{name}/{pin}")
            elif len(anchors[net]) < 8:
                anchors[net].append(f"{name}/{pin}")

    def reference(item):
        kind, net = item
        if kind == "old":
            return "{old {" + net + "} {" + " ".join("{" + anchor + "}" for anchor in anchors.get(net, [])[:8]) + "}}"
        return "{" + kind + " {" + net + "}}"

    def connections_text(connections):
        return " ".join(f"{pin} {reference(item)}" for pin, item in sorted(connections.items()))

    with open(sys.argv[4], "w") as out:
        out.write("# generated by flow/combiner_eco/netlist_patch.py from the released and the patched synthesis\n")
        out.write("set eco_registers {\n")
        for name, master, connections in registers:
            out.write(f"    {{{{{name}}} {master} {{{connections_text(connections)}}}}}\n")
        out.write("}\nset eco_cells {\n")
        for name, master, connections in cells:
            out.write(f"    {{{name} {master} {{{connections_text(connections)}}}}}\n")
        out.write("}\nset eco_reconnect {\n")
        for instance, pin, item in reconnect:
            out.write(f"    {{{{{instance}}} {pin} {reference(item)}}}\n")
        out.write("}\nset eco_insert {\n")
        for driver, pin, net, old_reference, new_reference in insertions:
            out.write(f"    {{{{{driver}}} {pin} {{{net}}} {reference(old_reference)} {reference(new_reference)}}}\n")
        out.write("}\nset eco_mended {\n")
        for name in mended:
            out.write(f"    {{{name}}}\n")
        out.write("}\n")
    with open(re.sub(r"\.tcl$", "", sys.argv[4]) + ".json", "w") as out:
        json.dump({"registers": registers, "cells": cells, "reconnect": reconnect, "insert": insertions,
                   "mended": mended, "alias": alias}, out, indent=1)
    print(f"netlist_patch: {len(registers)} registers added ({' '.join(new_registers)}), {len(cells)} cells added, "
          f"{len(reconnect)} pins moved, {len(insertions)} drivers moved, {len(mended)} released cells mended, "
          f"{len(changed)} released registers take new logic ({' '.join(changed)})")
    if alias:
        print("netlist_patch: registers kept under another name: "
              + " ".join(f"{new}={old}" for new, old in sorted(alias.items())))


if __name__ == "__main__":
    main()
