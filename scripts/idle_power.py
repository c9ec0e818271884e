#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

RATIO_LIMIT = 0.15
UNANNOTATED_LIMIT = 0.01
GROUPS = ("sequential", "combinational", "clock")
LEVELS = ("top", "partition")
PARTITIONS = ("u_beam0/", "u_beam1/", "u_beam2/", "u_beam3/")

NET_LINE = re.compile(r"^(\s*)\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ 0\) \(TX 0\) \(TB 0\) \(TC (\d+)\)\)$")
OTHER_LINE = re.compile(r"^\s*(\(INSTANCE \S+|\(NET|\)|\(SAIFILE|\(SAIFVERSION .*\)|\(DIRECTION .*\)"
                        r"|\(PROGRAM_NAME .*\)|\(DIVIDER / \)|// .*)$")
UNITS = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}


class Failure(Exception):
    pass


def cut_window(args):
    source = Path(args.source)
    if not source.is_file():
        raise Failure(f"no SAIF {source}")
    per_ns = None
    duration = None
    opening = 0
    bits = 0
    toggling = 0
    toggles = 0
    with open(source) as lines, open(args.output, "w") as full, open(args.output.replace(".saif", ".low.saif"),
                                                                       "w") as low:
        for number, line in enumerate(lines, 1):
            line = line.rstrip("\n")
            match = NET_LINE.match(line)
            if match:
                if per_ns is None or duration is None:
                    raise Failure(f"{source}:{number}: net before TIMESCALE and DURATION")
                indent, name, t0, t1, tc = match.groups()
                t0 = int(t0) - opening
                t1 = int(t1)
                tc = int(tc)
                if t0 < 0 or t0 + t1 != duration:
                    raise Failure(f"{source}:{number}: {name} does not fit the window")
                bits += 1
                toggling += tc > 0
                toggles += tc
                row = "{}({} (T0 {}) (T1 {}) (TZ 0) (TX 0) (TB 0) (TC {}))\n"
                full.write(row.format(indent, name, t0, t1, tc))
                low.write(row.format(indent, name, t0, t1, max(tc - 1, 0)))
                continue
            timescale = re.match(r"^\(TIMESCALE (\d+) ?(fs|ps|ns|us)\)$", line)
            total = re.match(r"^\(DURATION (\d+)\)$", line)
            if timescale:
                per_ns = 1.0 / (int(timescale.group(1)) * UNITS[timescale.group(2)])
                full.write(line + "\n")
                low.write(line + "\n")
            elif total:
                if per_ns is None:
                    raise Failure(f"{source}:{number}: DURATION before TIMESCALE")
                end = int(total.group(1))
                if abs(end - args.to_ns * per_ns) > per_ns:
                    raise Failure(f"{source}: the run ended at {end / per_ns:.0f} ns, not at {args.to_ns} ns")
                opening = round(args.from_ns * per_ns)
                duration = end - opening
                full.write(f"(DURATION {duration})\n")
                low.write(f"(DURATION {duration})\n")
            elif OTHER_LINE.match(line) or not line.strip():
                full.write(line + "\n")
                low.write(line + "\n")
            else:
                raise Failure(f"{source}:{number}: unparsed line: {line[:80]}")
    if bits == 0:
        raise Failure(f"{source}: no nets")
    print(f"{source.name}: {bits} bits, {toggling} toggling, {toggles} toggles over "
          f"{args.to_ns - args.from_ns} ns; at most {toggling} of the toggles come from the opening of the dump")


def read_tsv(path):
    if not path.is_file():
        raise Failure(f"missing {path}")
    with open(path) as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows:
        raise Failure(f"{path} is empty")
    return rows


def sum_power(path):
    """Standard-cell power by level and group in W, and the macros' total."""
    table = {(level, group): [0.0, 0.0, 0.0] for level in LEVELS for group in GROUPS}
    macro = 0.0
    cells = 0
    for row in read_tsv(path):
        try:
            values = [float(row[key]) for key in ("internal_w", "switching_w", "leakage_w")]
        except (TypeError, ValueError):
            raise Failure(f"{path}: unparsed power of {row.get('instance')}")
        if row["group"] == "macro":
            macro += sum(values)
            continue
        if not row["cell"].startswith("sky130_fd_sc_hd__") or row["group"] not in GROUPS:
            raise Failure(f"{path}: unexpected cell {row['cell']} ({row['group']}) at {row['instance']}")
        level = "partition" if row["instance"].startswith(PARTITIONS) else "top"
        for index, value in enumerate(values):
            table[(level, row["group"])][index] += value
        cells += 1
    return table, macro, cells


def total(table, level=None):
    return sum(sum(values) for (row_level, _), values in table.items() if level in (None, row_level))


def coverage(path):
    origins = {}
    levels = {level: [0, 0] for level in LEVELS}
    for row in read_tsv(path):
        origins[row["origin"]] = origins.get(row["origin"], 0) + 1
        counts = levels["partition" if row["driver"].startswith(PARTITIONS) else "top"]
        counts[0] += row["origin"] == "saif"
        counts[1] += 1
    return origins, levels


def check_sta_log(path):
    if not path.is_file():
        raise Failure(f"missing {path}")
    text = path.read_text()
    errors = [line for line in text.splitlines() if line.startswith("Error")]
    if errors:
        raise Failure(f"{path}: {errors[0]}")
    if "IDLE-POWER-STA PASS" not in text:
        raise Failure(f"{path}: STA did not finish")


def report(args):
    sta = Path(args.sta)
    windows = {"uplink": args.uplink_ns, "downlink": args.downlink_ns}
    results = {}
    for window in windows:
        check_sta_log(sta / f"{window}.log")
        table, macro, cells = sum_power(sta / f"{window}.instances.tsv")
        low, _, _ = sum_power(sta / f"{window}.low.instances.tsv")
        results[window] = {"table": table, "macro": macro, "cells": cells, "low": total(low),
                           "coverage": coverage(sta / f"{window}.nets.tsv")}

    print(f"Netlist: {args.netlist}")
    print("Standard-cell power in mW (internal, switching, leakage, total), typical corner")
    for window, (start, end) in windows.items():
        result = results[window]
        print(f"\n{window} window, {start} to {end} ns, {result['cells']} standard cells")
        print(f"{'level':<10} {'group':<14} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9}")
        for level in LEVELS:
            for group in GROUPS:
                values = [value * 1e3 for value in result["table"][(level, group)]]
                print(f"{level:<10} {group:<14} " + " ".join(f"{value:9.4f}" for value in values)
                      + f" {sum(values):9.4f}")
            print(f"{level:<10} {'all':<14} {'':>9} {'':>9} {'':>9} {total(result['table'], level) * 1e3:9.4f}")
        print(f"{'all':<10} {'all':<14} {'':>9} {'':>9} {'':>9} {total(result['table']) * 1e3:9.4f}")
        print(f"without each bit's first toggle: {result['low'] * 1e3:.4f} mW; SRAM macros, not counted: "
              f"{result['macro'] * 1e3:.4f} mW")
        origins, levels = result["coverage"]
        nets = sum(origins.values())
        annotated = origins.get("saif", 0)
        by_level = ", ".join(f"{level} {done} of {count}" for level, (done, count) in levels.items())
        others = ", ".join(f"{name} {count}" for name, count in sorted(origins.items()) if name != "saif")
        print(f"nets with simulated activity: {annotated} of {nets} ({annotated / nets:.2%}; {by_level}); "
              f"others: {others}")
        result["unannotated"] = (nets - annotated) / nets

    uplink = total(results["uplink"]["table"])
    downlink = total(results["downlink"]["table"])
    if uplink <= 0.0:
        raise Failure("no uplink power")
    ratio = downlink / uplink
    highest = downlink / results["uplink"]["low"]
    lowest = results["downlink"]["low"] / uplink
    print(f"\nratio downlink/uplink: {ratio:.2%} (between {lowest:.2%} and {highest:.2%} for the first toggles); "
          f"limit {RATIO_LIMIT:.0%}")

    problems = []
    for window, result in results.items():
        if result["unannotated"] > UNANNOTATED_LIMIT:
            problems.append(f"{result['unannotated']:.2%} of the {window} window's nets lack simulated activity "
                            f"(limit {UNANNOTATED_LIMIT:.0%})")
    if highest > RATIO_LIMIT:
        problems.append(f"downlink/uplink up to {highest:.2%}, over {RATIO_LIMIT:.0%}")
    summary = (f"downlink {downlink * 1e3:.3f} mW / uplink {uplink * 1e3:.3f} mW = {ratio:.2%} "
               f"(at most {highest:.2%}, limit {RATIO_LIMIT:.0%})")
    if problems:
        raise Failure("; ".join(problems) + "; " + summary)
    print(f"IDLE-POWER PASS: {summary}")


def main():
    parser = argparse.ArgumentParser(description="idle-power SAIF window and report")
    commands = parser.add_subparsers(dest="command", required=True)
    window = commands.add_parser("window")
    window.add_argument("--from-ns", type=int, required=True)
    window.add_argument("--to-ns", type=int, required=True)
    window.add_argument("source")
    window.add_argument("output")
    summary = commands.add_parser("report")
    summary.add_argument("--sta", required=True)
    summary.add_argument("--netlist", required=True)
    summary.add_argument("--uplink-ns", type=int, nargs=2, required=True)
    summary.add_argument("--downlink-ns", type=int, nargs=2, required=True)
    args = parser.parse_args()
    try:
        if args.command == "window":
            cut_window(args)
        else:
            report(args)
    except Failure as failure:
        print(f"IDLE-POWER FAIL: {failure}" if args.command == "report" else f"error: {failure}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
