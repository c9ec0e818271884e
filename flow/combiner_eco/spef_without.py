"""A copy of a SPEF file without the nets of a list, for
flow/combiner_eco/eco_timing.tcl: a released net that the ECO gives new
pins keeps its released wires in the SPEF, which lack the new branch, so
the timer would see it short; left out, it is estimated on its pins' tree.

usage: spef_without.py IN.spef NETS OUT.spef

NETS holds one net name a line. Backslashes are ignored when names are
compared.
"""
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    wanted = {plain(line.strip()) for line in open(sys.argv[2]) if line.strip()}
    names = {}
    dropped = 0
    skipping = False
    in_map = False
    with open(sys.argv[1]) as spef, open(sys.argv[3], "w") as out:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line[1:2].isdigit():
                in_map = False
            if in_map and line[:1] == "*" and line[1:2].isdigit():
                index, name = line.split(None, 1)
                names[index] = plain(name.strip())
            if line.startswith("*D_NET"):
                key = line.split()[1]
                if plain(names.get(key, key)) in wanted:
                    skipping = True
                    dropped += 1
                    continue
            if skipping:
                if line.startswith("*END"):
                    skipping = False
                continue
            out.write(line)
    print(f"spef_without: {dropped} of {len(wanted)} nets left out")


if __name__ == "__main__":
    main()
