# ------------------------------------------------------------------
# eco2_spef_filter.py  SPEF copy without the nets that ECO 2 changed
# ------------------------------------------------------------------
"""usage: eco2_spef_filter.py SPEF NETS OUT_SPEF

Copies SPEF without the *D_NET sections of the nets listed in NETS (one
name a line), so that the timer keeps its estimate for those nets and
takes the extracted values for every other net.
"""

import sys


def plain(name):
    return name.replace("\\", "")


def main(argv):
    if len(argv) != 4:
        sys.exit(__doc__)
    wanted = {plain(line.strip()) for line in open(argv[2]) if line.strip()}
    names = {}
    dropped = set()
    skipping = False
    with open(argv[1]) as source, open(argv[3], "w") as out:
        in_map = False
        for line in source:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line[1:2].isdigit():
                in_map = False
            if in_map and line[1:2].isdigit():
                index, name = line.split(None, 1)
                names[index] = plain(name.strip())
            if line.startswith("*D_NET"):
                key = line.split()[1]
                skipping = names.get(key, plain(key)) in wanted
                if skipping:
                    dropped.add(names.get(key, plain(key)))
            if not skipping:
                out.write(line)
            if line.startswith("*END"):
                skipping = False
    missing = wanted - dropped
    if missing:
        sys.exit(f"eco2_spef_filter: {len(missing)} nets not in {argv[1]}, such as {sorted(missing)[:3]}")
    print(f"eco2_spef_filter: {len(dropped)} nets left out of {argv[3]}")


if __name__ == "__main__":
    main(sys.argv)
