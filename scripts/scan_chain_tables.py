import argparse
import fnmatch
import os
import re
import sys

PARTITIONS = ["u_beam0", "u_beam1", "u_beam2", "u_beam3"]
FIRST_STAGES = "*sync_q1*"
ROW = re.compile(r"^scan_in\[(\d+)\]\s+(\S+)\s+(\d+)\s+(\S+)\s+\d+\s+\d+\s+\d+\s+(\S+)")


class Failure(Exception):
    pass


def read_chains(path):
    if not os.path.isfile(path):
        raise Failure(f"missing {path}, run make scan-shift first")
    chains = {}
    bit = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if not line:
                continue
            match = re.fullmatch(r"scan_in\[(\d+)\] (\d+)", line)
            if match:
                bit = int(match.group(1))
                chains[bit] = {"length": int(match.group(2)), "flops": []}
            elif line.startswith("  ") and bit is not None:
                chains[bit]["flops"].append(line.strip())
            else:
                raise Failure(f"unparsed line in {path}: {line}")
    for bit, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            raise Failure(f"{path}: scan_in[{bit}] lists {len(chain['flops'])} flops for a length of {chain['length']}")
    if not chains:
        raise Failure(f"{path} holds no chain")
    return chains


# clock and result of every chain from the shift run's report
def read_report(path):
    if not os.path.isfile(path):
        raise Failure(f"missing {path}, run make scan-shift first")
    rows = {}
    with open(path) as handle:
        for line in handle:
            match = ROW.match(line)
            if match:
                bit, end, length, clock, result = match.groups()
                rows[int(bit)] = {"end": end, "length": int(length), "clock": clock, "result": result}
    if not rows:
        raise Failure(f"{path} has no chain rows")
    failing = [bit for bit, row in rows.items() if row["result"] != "ok"]
    if failing:
        raise Failure(f"{path}: chains {failing} fail the shift test")
    return rows


def code(name):
    return f"``{name}``"


def number(value):
    return f"{value:,}"


# one list-table, as scripts/integration_tables.tcl writes them
def list_table(title, header, rows):
    lines = [f".. list-table::{' ' + title if title else ''}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        marker = "   * - "
        for cell in row:
            line = marker
            for index, word in enumerate(str(cell).split(" ")):
                if index and len(f"{line} {word}") > 79:
                    lines.append(line)
                    line = "       " + word
                elif index:
                    line += " " + word
                else:
                    line += word
            lines.append(line)
            marker = "     - "
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="scan chain tables of the integration manual from a scan-shift run")
    parser.add_argument("--scan-dir", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        if not args.run:
            raise Failure("no run named (SCAN_RUN)")
        beam = read_chains(os.path.join(args.scan_dir, "beam", "chains.txt"))
        read_report(os.path.join(args.scan_dir, "beam", "report.txt"))
        top = read_chains(os.path.join(args.scan_dir, "combiner", "chains.txt"))
        report = read_report(os.path.join(args.scan_dir, "combiner", "report.txt"))
        if sorted(report) != sorted(top):
            raise Failure("the shift report and the chain list name different chains")

        width = len(beam)
        notes = []

        # partition chains pass straight through the top
        for index, partition in enumerate(PARTITIONS):
            for chain in range(width):
                bit = index * width + chain
                expected = [f"{partition}/{flop}" for flop in beam[chain]["flops"]]
                if top.get(bit, {}).get("flops") != expected:
                    raise Failure(f"top bit {bit} is not chain {chain} of {partition}")
        own = [bit for bit in sorted(top) if bit >= len(PARTITIONS) * width]

        for level, chains in (("partition", beam), ("top", {bit: top[bit] for bit in own})):
            for bit, chain in chains.items():
                if fnmatch.fnmatchcase(chain["flops"][-1], FIRST_STAGES):
                    raise Failure(f"{level} chain {bit} ends on a synchronizer's first stage {chain['flops'][-1]}")

        beam_rows = [[f"{code(f'scan_in[{bit}]')} to {code(f'scan_out[{bit}]')}", beam[bit]["length"],
                      code(beam[bit]["flops"][0]), code(beam[bit]["flops"][-1])] for bit in sorted(beam)]
        lengths = ", ".join(str(beam[bit]["length"]) for bit in sorted(beam))
        pass_rows = []
        for index, partition in enumerate(PARTITIONS):
            pass_rows.append([f"{index * width} to {index * width + width - 1}", code(partition),
                              lengths if index == 0 else "the same"])
        own_rows = [[bit, code(report[bit]["clock"]), top[bit]["length"],
                     code(top[bit]["flops"][0]), code(top[bit]["flops"][-1])] for bit in own]

        by_clock = {}
        for bit in own:
            by_clock.setdefault(report[bit]["clock"], []).append(top[bit]["length"])
        for clock, counts in sorted(by_clock.items()):
            notes.append(f"top chains on {clock}: {len(counts)}, {number(sum(counts))} flops, "
                         f"{min(counts)} to {max(counts)} per chain")
        notes.append(f"partition: {width} chains, {number(sum(c['length'] for c in beam.values()))} flops, "
                     f"{min(c['length'] for c in beam.values())} to {max(c['length'] for c in beam.values())} per chain")
        notes.append(f"longest chain at the top: {max(c['length'] for c in top.values())} flops")

        text = "\n\n".join([
            f".. Generated by scripts/scan_chain_tables.py (make scan-chain-tables) from the scan-shift run on run {args.run}.",
            list_table(f"Partition chains in run {args.run}", ["chain", "flops", "first register", "last register"], beam_rows),
            list_table(f"Partition chains at the top in run {args.run}", ["bits", "instance", "flops"], pass_rows),
            list_table(f"Top chains in run {args.run}", ["bit", "clock", "flops", "first register", "last register"], own_rows),
        ]) + "\n"
        with open(args.out, "w") as handle:
            handle.write(text)
        with open(os.path.splitext(args.out)[0] + ".txt", "w") as handle:
            handle.write("\n".join(notes) + "\n")
    except Failure as error:
        print(f"SCAN-CHAIN-TABLES FAIL: {error}")
        return 1
    print("\n".join(notes))
    print(f"SCAN-CHAIN-TABLES PASS: {len(beam)} partition chains and {len(top)} top chains written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
