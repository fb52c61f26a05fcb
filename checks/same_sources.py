# ------------------------------------------------------------------
# same_sources.py  Patched source copies compared file by file
# ------------------------------------------------------------------
# python3 checks/same_sources.py APPLIED_A APPLIED_B REPORT

import sys


def read_hashes(path):
    hashes = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2 or len(fields[0]) != 64:
                raise SystemExit(f"same sources: FAIL, cannot read line {number} of {path}")
            hashes[fields[1]] = fields[0]
    if not hashes:
        raise SystemExit(f"same sources: FAIL, {path} lists no file")
    return hashes


def main(argv):
    if len(argv) != 3:
        raise SystemExit("usage: same_sources.py APPLIED_A APPLIED_B REPORT")
    first, second = read_hashes(argv[0]), read_hashes(argv[1])
    lines = []
    for name in sorted(set(first) | set(second)):
        if name not in first or name not in second:
            lines.append(f"DIFF  {name}  only in {argv[0] if name in first else argv[1]}")
        elif first[name] != second[name]:
            lines.append(f"DIFF  {name}")
    verdict = "FAIL" if lines else "PASS"
    lines.append(f"same sources: {verdict}, {len(first)} and {len(second)} files, {len(lines) if verdict == 'FAIL' else 0} differ")
    with open(argv[2], "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(lines[-1])
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
