"""The released synthesis with the ECO's patch applied, as a netlist for
the equivalence check against the patched synthesis (make eco-patch-check).

usage: apply_patch.py RELEASED.v PATCH.json OUT.v

The patch is flow/combiner_eco/netlist_patch.py's; the layout applies the
same lists in flow/combiner_eco/eco.tcl.
"""
import json
import re
import sys

INSTANCE = re.compile(r"^([ \t]*)(?!(?:module|input|output|inout|wire|assign|reg)\b)(\w+)[ \t]+"
                      r"(\\\S+|[A-Za-z_][^\s;(]*)[ \t]*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+(?:\[\d+\])?)\s*\)")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    text = open(sys.argv[1]).read()
    patch = json.load(open(sys.argv[2]))
    changes = {}
    for instance, pin, (kind, net) in patch["reconnect"]:
        changes.setdefault(instance, {})[pin] = net
    new_nets = set()
    drives = {}
    for driver, pin, net, (kind, old), (kind2, new) in patch["insert"]:
        changes.setdefault(driver, {})[pin] = old
        new_nets.add(old)
        drives[new] = net
    seen = set()

    def edit(match):
        indent, master, name, body = match.groups()
        name = plain(name)
        if name not in changes:
            return match.group(0)
        seen.add(name)
        pins = PIN.findall(body)
        for pin in changes[name]:
            if pin not in [p for p, _ in pins]:
                sys.exit(f"apply_patch: {name} has no pin {pin}")
        connections = ",\n".join(f"    .{pin}({escaped(changes[name].get(pin, plain(net)))})" for pin, net in pins)
        return f"{indent}{master} {escaped(name)} (\n{connections}\n  );"

    text = INSTANCE.sub(edit, text)
    missing = sorted(set(changes) - seen)
    if missing:
        sys.exit("apply_patch: instances not in the netlist: " + " ".join(missing))

    # new instances and nets before the end of the module
    lines = []
    for kind, items in (("register", patch["registers"]), ("cell", patch["cells"])):
        for name, master, connections in items:
            pins = []
            for pin, (ref_kind, net) in sorted(connections.items()):
                net = drives.get(net, net)
                if ref_kind == "new":
                    new_nets.add(net)
                pins.append(f"    .{pin}({escaped(net)})")
            lines.append(f"  {master} {escaped(name)} (\n" + ",\n".join(pins) + "\n  );")
    declarations = [f"  wire {escaped(net)};" for net in sorted(new_nets - set(drives.values()))
                    if not re.search(r"^\s*wire\s+" + re.escape(escaped(net).strip()) + r"\s*;", text, re.M)]
    end = text.rindex("endmodule")
    text = text[:end] + "\n".join(declarations + lines) + "\n" + text[end:]
    open(sys.argv[3], "w").write(text)
    print(f"apply_patch: {len(seen)} instances changed, {len(lines)} added")


if __name__ == "__main__":
    main()
