"""Routing of an ECO's nets with every other net held, for
flow/combiner_eco/eco.tcl.

usage: held_nets.py hold PATCHED.def ROUTE.list OUT.def
       held_nets.py splice PATCHED.def ROUTED.def ROUTE.list OUT.def

The detailed router moves other nets' wires to clear the faults of new
ones, whatever their wire type. 'hold' writes a copy of the patched DEF in
which every signal net that is not on the list becomes a special net with
the same shapes, so that the router can only go round them. 'splice' takes
the listed nets' wiring from the routed copy and the placement from it
(antenna diodes may be new there) into the patched DEF; every other net
keeps its wiring byte for byte. The clock tree's non-default rule widens
spacing only, so its nets are held with the default widths.
"""
import re
import sys

# default wire widths of the kit's routing layers (nm)
WIDTH = {"li1": 170, "met1": 140, "met2": 140, "met3": 300, "met4": 300, "met5": 1600}
TOKEN = re.compile(r"\(|\)|[^\s()]+")


def sections(path):
    """the DEF as head, component lines, special net lines, net entries and tail"""
    text = open(path).read()
    parts = {}
    for name in ("COMPONENTS", "SPECIALNETS", "NETS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\n", text, re.M | re.S)
        if not match:
            sys.exit(f"held_nets: no {name} section in {path}")
        parts[name] = match
    return text, parts


def net_entries(body):
    """net name -> entry text, in order"""
    entries = {}
    order = []
    for entry in re.findall(r"^    - .*?;\n", body, re.M | re.S):
        name = entry.split(None, 2)[1].replace("\\", "")
        entries[name] = entry
        order.append(name)
    return entries, order


def special_wiring(entry):
    """the routing of a regular net entry as special wiring statements, or
    None where the net has no routing"""
    head, sep, routing = entry.partition("+ ROUTED ")
    if not sep:
        return None
    routing = routing.rstrip().rstrip(";")
    statements = []
    for element in re.split(r"\bNEW\b", routing):
        tokens = TOKEN.findall(element)
        if not tokens:
            continue
        layer = tokens[0]
        if layer not in WIDTH:
            sys.exit(f"held_nets: unknown layer {layer} in {head.split()[1]}")
        rest = tokens[1:]
        if rest and rest[0] in ("TAPER",):
            rest = rest[1:]
        points = []
        via = None
        rect = None
        index = 0
        while index < len(rest):
            if rest[index] == "(":
                close = rest.index(")", index)
                values = rest[index + 1:close]
                if rect is not None:
                    rect = [int(v) for v in values]
                else:
                    points.append(values)
                index = close + 1
            elif rest[index] == "RECT":
                rect = []
                index += 1
            else:
                via = rest[index]
                index += 1
        # the points with * resolved
        resolved = []
        for values in points:
            x = values[0]
            y = values[1]
            if x == "*":
                x = resolved[-1][0]
            if y == "*":
                y = resolved[-1][1]
            ext = int(values[2]) if len(values) > 2 else None
            resolved.append((int(x), int(y), ext))
        width = WIDTH[layer]
        if rect is not None:
            x, y, _ = resolved[0]
            statements.append(f"+ RECT {layer} ( {x + rect[0]} {y + rect[1]} ) ( {x + rect[2]} {y + rect[3]} )")
            continue
        if len(resolved) >= 2:
            wire = [f"{layer} {width}"]
            for x, y, ext in resolved:
                wire.append(f"( {x} {y} {width // 2 if ext is None else ext} )")
            statements.append(" ".join(wire))
        if via is not None:
            x, y, _ = resolved[-1]
            statements.append(f"{layer} 0 ( {x} {y} ) {via}")
    return head, statements


def hold(patched, listed, out):
    text, parts = sections(patched)
    entries, order = net_entries(parts["NETS"].group(1))
    missing = sorted(listed - set(entries))
    if missing:
        sys.exit("held_nets: listed nets not in the DEF: " + " ".join(missing))
    kept = []
    special = []
    for name in order:
        entry = entries[name]
        if name in listed:
            kept.append(entry)
            continue
        converted = special_wiring(entry)
        if converted is None:
            kept.append(entry)
            continue
        head, statements = converted
        # a special net has no non-default rule; its held shapes keep the
        # rule's widths, which are the default ones on every layer here
        head = re.sub(r"\+ NONDEFAULTRULE \S+", "", head).rstrip()
        lines = [head]
        wires = [s for s in statements if not s.startswith("+ RECT")]
        rects = [s for s in statements if s.startswith("+ RECT")]
        if wires:
            lines.append("      + ROUTED " + wires[0])
            lines.extend("      NEW " + wire for wire in wires[1:])
        lines.extend("      " + rect for rect in rects)
        special.append("\n".join(lines) + " ;\n")
    snets = parts["SPECIALNETS"]
    nets = parts["NETS"]
    special_count = int(re.search(r"^SPECIALNETS (\d+)", text[snets.start():], re.M).group(1)) + len(special)
    new_text = (text[:snets.start()] + f"SPECIALNETS {special_count} ;\n" + snets.group(1) + "".join(special)
                + "END SPECIALNETS\n" + text[snets.end():nets.start()] + f"NETS {len(kept)} ;\n" + "".join(kept)
                + "END NETS\n" + text[nets.end():])
    if snets.start() > nets.start():
        sys.exit("held_nets: SPECIALNETS after NETS is not handled")
    open(out, "w").write(new_text)
    print(f"held_nets: {len(special)} nets held as special nets, {len(kept)} left regular "
          f"({len(listed)} to route)")


def splice(patched, routed, listed, out):
    text, parts = sections(patched)
    routed_text, routed_parts = sections(routed)
    entries, order = net_entries(parts["NETS"].group(1))
    routed_entries, _ = net_entries(routed_parts["NETS"].group(1))
    for name in listed:
        if name not in routed_entries:
            sys.exit(f"held_nets: {name} is not in the routed DEF")
        entries[name] = routed_entries[name]
    # nets that the routed copy adds (none expected) are an error
    added = sorted(set(routed_entries) - set(entries))
    if added:
        sys.exit("held_nets: the routed DEF has nets that the patched one lacks: " + " ".join(added))
    components = routed_parts["COMPONENTS"]
    count = re.search(r"^COMPONENTS (\d+)", routed_text[components.start():], re.M).group(1)
    nets = parts["NETS"]
    comp = parts["COMPONENTS"]
    if comp.start() > nets.start():
        sys.exit("held_nets: COMPONENTS after NETS is not handled")
    new_text = (text[:comp.start()] + f"COMPONENTS {count} ;\n" + components.group(1) + "END COMPONENTS\n"
                + text[comp.end():nets.start()] + f"NETS {len(order)} ;\n"
                + "".join(entries[name] for name in order) + "END NETS\n" + text[nets.end():])
    open(out, "w").write(new_text)
    print(f"held_nets: {len(listed)} nets spliced from the routed copy")


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "hold":
        hold(sys.argv[2], set(open(sys.argv[3]).read().replace("\\", "").split()), sys.argv[4])
    elif len(sys.argv) == 6 and sys.argv[1] == "splice":
        splice(sys.argv[2], sys.argv[3], set(open(sys.argv[4]).read().replace("\\", "").split()), sys.argv[5])
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
