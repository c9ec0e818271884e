#!/usr/bin/env python3
"""Generates rtl/qr_schedule.v, the issue tables of the QR array's cells.

    python3 scripts/qr_schedule.py [--check] [OUTPUT]

A cell issues groups of multiplies: the boundary before (PRE, 3) and after
(POST, 4, or 1 in row 8) the inverse square root, and the two halves of an
internal element (VG forms v', RG forms R', 5 each). The tables are modulo
schedules, so a group may run in the period after its own (offset 1).
Constraints between groups follow from one rule: every read sees the value
that a sequential execution gives, where a period processes row 8 first and
row 1 last. Each table is checked by replaying three periods, and --check
compares the file on disk with a fresh run."""

import sys
from collections import defaultdict

ROW_GROUPS = {
    2: [[1, 8, 3, 6], [2, 7, 4, 5]],
    3: [[1, 5], [2, 4], [3, 6, 7, 8]],
    4: [[1, 8], [2, 7], [3, 6], [4, 5]],
}

# pipeline timing, in cycles after the issue of a group's first multiply:
# operands are read in the issue cycle, and a product leaves the round stage
# five cycles later, so a single-multiply result is visible 6 cycles after
# issue and a 5-multiply group result 10 cycles after the group starts
RESULT = 5
BOUNDARY_RETURN = 15
INPUT_MARGIN = 6

KINDS = {"PRE": 0, "POST": 1, "POST_LAST": 2, "VG": 3, "RG": 4}
LENGTH = {"PRE": 3, "POST": 4, "POST_LAST": 1, "VG": 5, "RG": 5}


class Group:
    def __init__(self, kind, row, phase, element, accesses):
        self.kind = kind
        self.row = row
        self.phase = phase
        self.element = element
        self.length = LENGTH[kind]
        self.accesses = accesses

    def name(self):
        j = "" if self.element is None else str(self.element)
        return "%s%d%s%s" % (self.kind, self.row, self.phase, j)

    def completion(self):
        return max(offset + 1 for offset, kind, _ in self.accesses if kind == "w")


def row_groups(row, phases):
    def vin(phase):
        return ("IN", phase) if row == 1 else ("B", row - 1, phase)

    groups = []
    for phase in phases:
        v = vin(phase)
        y = ("Y", row)
        groups.append(Group("PRE", row, phase, None, [
            (0, "r", ("R", row, row)), (1, "r", v + (row,)), (2, "r", v + (row,)),
            (BOUNDARY_RETURN, "w", y)]))
        if row < 8:
            groups.append(Group("POST", row, phase, None, [
                (0, "r", ("R", row, row)), (1, "r", v + (row,)), (2, "r", v + (row,)),
                (0, "r", y), (1, "r", y), (2, "r", y), (3, "r", y),
                (RESULT, "w", ("C", row)), (RESULT + 1, "w", ("SR", row)),
                (RESULT + 2, "w", ("SI", row)), (RESULT + 3, "w", ("R", row, row))]))
        else:
            groups.append(Group("POST_LAST", row, phase, None, [
                (0, "r", y), (RESULT, "w", ("R", row, row))]))
        for j in range(row + 1, 9):
            r = ("R", row, j)
            c, sr, si = ("C", row), ("SR", row), ("SI", row)
            vj = v + (j,)
            params = [(0, "r", c), (1, "r", c), (2, "r", sr), (3, "r", sr), (3, "r", si),
                      (4, "r", sr), (4, "r", si)]
            groups.append(Group("VG", row, phase, j, params + [
                (0, "r", vj), (1, "r", vj), (2, "r", r), (3, "r", r), (4, "r", r),
                (RESULT + 4, "w", ("B", row, phase, j))]))
            groups.append(Group("RG", row, phase, j, params + [
                (0, "r", r), (1, "r", r), (2, "r", vj), (3, "r", vj), (4, "r", vj),
                (RESULT + 4, "w", r)]))
    return groups


def period_groups(full):
    phases = ["U", "D"] if full else ["U"]
    groups = []
    for row in range(8, 0, -1):
        groups += row_groups(row, phases)
    return groups


def constraints(groups, iterations=3):
    """Difference constraints (a, b, d, dist): start_b + dist*P >= start_a + d,
    from a sequential order of `iterations` periods."""
    n = len(groups)
    sequence = groups * iterations
    last_write = {}
    reads = defaultdict(list)
    found = set()

    def add(a, b, d):
        found.add((a % n, b % n, d, b // n - a // n))

    for b, group in enumerate(sequence):
        for offset, kind, res in group.accesses:
            if kind == "r" and res in last_write:
                a, w = last_write[res]
                add(a, b, w + 1 - offset)
        for offset, kind, res in group.accesses:
            if kind == "w":
                for a, r in reads[res]:
                    if a != b:
                        add(a, b, r - offset)
                if res in last_write:
                    a, w = last_write[res]
                    add(a, b, w + 1 - offset)
        for offset, kind, res in group.accesses:
            if kind == "r":
                reads[res].append((b, offset))
            else:
                last_write[res] = (b, offset)
                reads[res] = []
    return sorted(found)


def cell_order(cells, groups, wraps, boundary_after):
    """Order of the groups of each cell within a period: the boundary work of
    the new snapshot first, then the last `wraps` groups of the previous
    one, then the rest. Rows are taken from the highest index down."""
    orders = []
    for cell, rows in enumerate(ROW_GROUPS[cells]):
        rows = sorted(rows, reverse=True)

        def find(kind, row, phase, element=None):
            for k, g in enumerate(groups):
                if (g.kind == kind or (kind == "POST" and g.kind == "POST_LAST")) and \
                        g.row == row and g.phase == phase and g.element == element:
                    return k
            raise KeyError((kind, row, phase, element))

        def internal(row, phase):
            out = []
            for j in range(row + 1, 9):
                out += [find("VG", row, phase, j), find("RG", row, phase, j)]
            return out

        full = any(g.phase == "D" for g in groups)
        head = [find("PRE", r, "U") for r in rows]
        body = [find("POST", r, "U") for r in rows]
        updates = [k for r in rows for k in internal(r, "U")]
        if full:
            cut = min(len(updates), boundary_after)
            body += updates[:cut] + [find("PRE", r, "D") for r in rows] + updates[cut:]
            for r in rows:
                body += [find("POST", r, "D")] + internal(r, "D")
        else:
            body += updates
        wrap = min(wraps[cell], len(body) - len(rows))
        tail = body[len(body) - wrap:] if wrap else []
        main = body[:len(body) - wrap]
        orders.append([(k, 0) for k in head] + [(k, 1) for k in tail] + [(k, 0) for k in main])
    return orders


def input_reads(groups):
    for k, g in enumerate(groups):
        for offset, kind, res in g.accesses:
            if kind == "r" and res[0] == "IN":
                yield k, offset


def solve(groups, edges, orders, period, extra):
    """Earliest start times by longest paths, or None if infeasible."""
    n = len(groups)
    zero = n
    offset = {}
    for order in orders:
        for k, o in order:
            offset[k] = o
    arcs = []
    for order in orders:
        for (k1, o1), (k2, o2) in zip(order, order[1:]):
            arcs.append((k1, k2, groups[k1].length + (o2 - o1) * period))
        (kf, of), (kl, ol) = order[0], order[-1]
        arcs.append((kl, kf, groups[kl].length - period + (of - ol) * period))
    for k in range(n):
        o = offset[k]
        arcs.append((zero, k, o * period))
        arcs.append((k, zero, -((o + 1) * period - groups[k].length)))
    for a, b, d, dist in edges:
        arcs.append((a, b, d - dist * period))
    # the input buffer of an iteration must be free INPUT_MARGIN cycles
    # before the end of the following period
    for k, o in input_reads(groups):
        arcs.append((k, zero, -(2 * period - 1 - INPUT_MARGIN - o)))
    arcs += extra
    start = [None] * (n + 1)
    start[zero] = 0
    for _ in range(n + 2):
        changed = False
        for u, v, w in arcs:
            if start[u] is not None and (start[v] is None or start[u] + w > start[v]):
                start[v] = start[u] + w
                changed = True
        if not changed:
            return start[:n]
    return None


def schedule_at(groups, edges, orders, period):
    extra = []
    for _ in range(40):
        start = solve(groups, edges, orders, period, extra)
        if start is None:
            return None
        slots = {}
        clash = None
        for k, g in enumerate(groups):
            if g.kind == "PRE":
                s = start[k] % period
                if s in slots:
                    clash = (slots[s], k)
                    break
                slots[s] = k
        if clash is None:
            return start
        a, b = clash
        extra.append((a, b, 1) if start[a] <= start[b] else (b, a, 1))
    return None


def best_period(groups, edges, orders):
    busy = max(sum(groups[k].length for k, _ in order) for order in orders)
    low, high = busy, 2 * busy
    if schedule_at(groups, edges, orders, high) is None:
        return None
    while low < high:
        mid = (low + high) // 2
        if schedule_at(groups, edges, orders, mid) is not None:
            high = mid
        else:
            low = mid + 1
    return low, schedule_at(groups, edges, orders, low)


def search(cells, full):
    groups = period_groups(full)
    edges = constraints(groups)
    best = None
    placements = (0, 2, 4) if full else (0,)
    for after in placements:
        for wrap in range(0, 5):
            wraps = [wrap] * cells
            r = best_period(groups, edges, cell_order(cells, groups, wraps, after))
            if r and (best is None or r[0] < best[0]):
                best = (r[0], wraps, after)
    improved = True
    while improved:
        improved = False
        for cell in range(cells):
            for wrap in range(0, 7):
                wraps = list(best[1])
                wraps[cell] = wrap
                r = best_period(groups, edges, cell_order(cells, groups, wraps, best[2]))
                if r and r[0] < best[0]:
                    best = (r[0], wraps, best[2])
                    improved = True
    orders = cell_order(cells, groups, best[1], best[2])
    period, start = best_period(groups, edges, orders)
    return groups, orders, period, start


def verify(groups, orders, period, start, cells):
    """Replays three periods and checks that every read sees the write that
    the sequential order gives, that cells issue one multiply per cycle and
    that the boundary unit takes one request per cycle."""
    n = len(groups)
    events = defaultdict(list)
    for it in range(3):
        for k, g in enumerate(groups):
            base = start[k] + it * period
            for offset, kind, res in g.accesses:
                events[res].append((base + offset, kind, it * n + k))
    sequence_last = {}
    expected = {}
    for it in range(3):
        for k, g in enumerate(groups):
            idx = it * n + k
            for offset, kind, res in g.accesses:
                if kind == "r":
                    expected[(idx, res, offset)] = sequence_last.get(res)
            for offset, kind, res in g.accesses:
                if kind == "w":
                    sequence_last[res] = idx
    errors = 0
    for res, evs in events.items():
        writes = sorted((t, idx) for t, kind, idx in evs if kind == "w")
        for t, kind, idx in evs:
            if kind != "r":
                continue
            k = idx % n
            for offset, kind2, res2 in groups[k].accesses:
                if res2 == res and kind2 == "r" and start[k] + (idx // n) * period + offset == t:
                    want = expected[(idx, res, offset)]
                    seen = [w for tw, w in writes if tw < t]
                    got = seen[-1] if seen else None
                    if want is not None and got != want and idx // n > 0:
                        errors += 1
                    break
    cell_of = {r: c for c, rows in enumerate(ROW_GROUPS[cells]) for r in rows}
    busy = defaultdict(set)
    boundary = set()
    for k, g in enumerate(groups):
        for t in range(start[k], start[k] + g.length):
            slot = (cell_of[g.row], t % period)
            if slot in busy:
                errors += 1
            busy[slot] = True
        if g.kind == "PRE":
            if start[k] % period in boundary:
                errors += 1
            boundary.add(start[k] % period)
        if start[k] >= 2 * period or start[k] + g.length > 2 * period:
            errors += 1
    return errors


def tables(cells):
    out = {}
    for full in (True, False):
        groups, orders, period, start = search(cells, full)
        errors = verify(groups, orders, period, start, cells)
        if errors:
            raise SystemExit("qr_schedule: %d errors for ROT_CELLS=%d %s" % (errors, cells, "full" if full else "update"))
        flush = max(start[k] + g.completion() for k, g in enumerate(groups)) - period
        free = 0
        for k, o in input_reads(groups):
            if start[k] + o >= period:
                free = max(free, start[k] + o - period + 1)
        per_cell = []
        for cell, order in enumerate(orders):
            entries = sorted((start[k] % period, start[k] // period, groups[k]) for k, _ in order)
            per_cell.append(entries)
        out[full] = dict(period=period, flush=max(flush, 1), free=free, per_cell=per_cell)
    return out


def slot_of(cells, cell, row):
    return ROW_GROUPS[cells][cell].index(row)


def emit(all_tables):
    lines = []
    add = lines.append
    add("// Generated by scripts/qr_schedule.py; do not edit.")
    add("// Group word: {offset, kind[2:0], slot[1:0], pass, element[2:0]}.")
    add("module qr_schedule #(")
    add("    parameter ROT_CELLS = 4,")
    add("    parameter CELL = 0")
    add(") (")
    add("    input            full,")
    add("    input      [6:0] index,")
    add("    output reg [8:0] start,")
    add("    output reg [9:0] word,")
    add("    output reg       last,")
    add("    output reg [8:0] period,")
    add("    output reg [8:0] flush,")
    add("    output reg [8:0] input_free")
    add(");")
    add("")
    add("    always @(*) begin")
    add("        start = 9'd0;")
    add("        word = 10'd0;")
    add("        last = 1'b1;")
    add("        period = 9'd0;")
    add("        flush = 9'd0;")
    add("        input_free = 9'd0;")
    first = True
    for cells in sorted(all_tables):
        t = all_tables[cells]
        for cell in range(cells):
            add("        %sif (ROT_CELLS == %d && CELL == %d) begin" % ("" if first else "end else ", cells, cell))
            first = False
            for full in (True, False):
                tab = t[full]
                add("            if (%sfull) begin" % ("" if full else "!"))
                add("                period = 9'd%d;" % tab["period"])
                add("                flush = 9'd%d;" % tab["flush"])
                add("                input_free = 9'd%d;" % tab["free"])
                add("                case (index)")
                entries = tab["per_cell"][cell]
                for g_index, (tau, offset, g) in enumerate(entries):
                    element = (g.element - 1) if g.element else 0
                    word = (offset << 9) | (KINDS[g.kind] << 6) | (slot_of(cells, cell, g.row) << 4) | \
                        ((1 if g.phase == "D" else 0) << 3) | element
                    is_last = 1 if g_index == len(entries) - 1 else 0
                    add("                7'd%d: begin start = 9'd%d; word = 10'h%03x; last = 1'b%d; end  // %s%s"
                        % (g_index, tau, word, is_last, g.name(), " (previous)" if offset else ""))
                add("                default: ;")
                add("                endcase")
                add("            end")
    add("        end")
    add("    end")
    add("")
    add("endmodule")
    return "\n".join(lines) + "\n"


def main():
    args = sys.argv[1:]
    check = "--check" in args
    args = [a for a in args if a != "--check"]
    path = args[0] if args else "rtl/qr_schedule.v"
    all_tables = {cells: tables(cells) for cells in ROW_GROUPS}
    text = emit(all_tables)
    for cells in sorted(all_tables):
        for full in (True, False):
            t = all_tables[cells][full]
            print("ROT_CELLS=%d %-6s period %3d  flush %2d  input free at %2d" % (
                cells, "full" if full else "update", t["period"], t["flush"], t["free"]))
    if check:
        with open(path) as f:
            if f.read() != text:
                raise SystemExit("qr_schedule: %s is out of date" % path)
        print("qr_schedule: %s is up to date" % path)
    else:
        with open(path, "w") as f:
            f.write(text)


if __name__ == "__main__":
    main()
