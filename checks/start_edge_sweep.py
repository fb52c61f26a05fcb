# ------------------------------------------------------------------
# start_edge_sweep.py  Start-edge sweep of the migration run
# ------------------------------------------------------------------
# python3 checks/start_edge_sweep.py files DESIGN_JSON RTL_DIR CELLS_F OUT_F
#     file list of the bench of DESIGN_JSON, with its RTL taken from
#     RTL_DIR and the kit cell models of CELLS_F
# python3 checks/start_edge_sweep.py fault NAME RTL_DIR OUT_DIR
#     copy of RTL_DIR in OUT_DIR with the fault NAME planted
# python3 checks/start_edge_sweep.py table LOG_DIR CASES FAULT_DIR FAULT_CASES REPORT
#     table of the sweep from LOG_DIR/CASE.log for each CASE of CASES
#     (period_phase, comma-separated), and of the fault runs from
#     FAULT_DIR/NAME/CASE.log; the verdict is the last line of REPORT
#
# A sweep case passes when its log ends with BENCH PASS and the test's
# line of distances holds both 7 and 8. A fault case passes when the run
# fails with a walk request for the held key after the start edge. A
# missing log, a missing line of distances or an unread line is a FAIL.

import json
import os
import re
import shutil
import sys

# ------------------------------------------------------------------
# Faults planted in the hold of a held key's miss at the start edge
# ------------------------------------------------------------------
# Each is one text replacement in the miss queue, found exactly once.
MISS_QUEUE = "rhea_atu_miss_queue.sv"
FAULTS = {
    # a miss of the held key at stage 7 takes a miss-queue entry
    "hold_dropped": (
        "assign need_entry[bank]      = miss[bank] && !held[bank] && !matched[bank];",
        "assign need_entry[bank]      = miss[bank] && !matched[bank];",
    ),
    # the miss queue sees the hold one clk edge late
    "hold_late": (
        "    assign held[bank]     = hold_active && (miss_key[bank] == hold_key);",
        "    assign held[bank]     = hold_active_late && (miss_key[bank] == hold_key);",
    ),
    # an entry taken at the start edge is not marked stale by the start
    "mark_dropped": (
        "          stale_next[entry] = stale_all || (stale_key_valid && (miss_key[bank] == stale_key));",
        "          stale_next[entry] = stale_all;",
    ),
}
LATE_FLOP = ("  for (genvar bank = 0; bank < BANKS; bank++) begin : g_miss\n",
             "  logic hold_active_late;\n"
             "  always_ff @(posedge clk) hold_active_late <= hold_active;\n"
             "  for (genvar bank = 0; bank < BANKS; bank++) begin : g_miss\n")

DISTANCES = re.compile(r"^\[\d+\] start edge: the held key's requests were accepted these edges before it:((?: -?\d+)*)\s*$")
WALK_AFTER = re.compile(r"^BENCH FAIL cycle \d+: walk request for the held key presented at \d+, after the start edge \d+$")
VERDICT = re.compile(r"^BENCH (PASS|FAIL)\b")
WANTED = (7, 8)


def files(design_json, rtl_dir, cells_f, out_f):
    with open(design_json) as handle:
        design = json.load(handle)
    lines = [f"-f {cells_f}"]
    lines += design["bench"]["files"]
    for path in design["files"]:
        lines.append(os.path.join(rtl_dir, os.path.basename(path)))
    for path in lines[1:]:
        if not os.path.exists(path):
            print(f"start-edge sweep: FAIL, no file {path}")
            return 1
    with open(out_f, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


def fault(name, rtl_dir, out_dir):
    if name not in FAULTS:
        print(f"start-edge sweep: FAIL, no fault named {name}")
        return 1
    if os.path.exists(out_dir):
        shutil.rmtree(out_dir)
    shutil.copytree(rtl_dir, out_dir)
    path = os.path.join(out_dir, MISS_QUEUE)
    with open(path) as handle:
        text = handle.read()
    edits = [FAULTS[name]] + ([LATE_FLOP] if name == "hold_late" else [])
    for old, new in edits:
        if text.count(old) != 1:
            print(f"start-edge sweep: FAIL, fault {name}: the text to replace is found {text.count(old)} times")
            return 1
        text = text.replace(old, new)
    with open(path, "w") as handle:
        handle.write(text)
    print(f"start-edge sweep: fault {name} planted in {path}")
    return 0


def read_log(path):
    """Verdict, distances and walk-after lines of one log, or an error."""
    if not os.path.exists(path):
        return None, f"no log {path}"
    verdict, distances, walk_after = None, None, []
    with open(path, errors="replace") as handle:
        for line in handle:
            line = line.rstrip("\n")
            found = DISTANCES.match(line)
            if found:
                if distances is not None:
                    return None, f"two lines of distances in {path}"
                distances = [int(value) for value in found.group(1).split()]
            if WALK_AFTER.match(line):
                walk_after.append(line)
            found = VERDICT.match(line)
            if found and line.startswith("BENCH PASS"):
                verdict = "PASS" if verdict is None else verdict
            elif found:
                verdict = "FAIL"
    if verdict is None:
        return None, f"no BENCH verdict in {path}"
    return (verdict, distances, walk_after), None


def case_name(case):
    period, phase = case.split("_")
    return f"{float(period) * 1000:.0f} ps", f"{float(phase):.3g} ns"


def table(log_dir, cases, fault_dir, fault_cases, report):
    rows, failures = [], []
    header = f"{'clk':8}  {'pclk phase':10}  {'run':5}  distances reached (edges before the start edge)"
    rows.append(header)
    for case in cases.split(","):
        period, phase = case_name(case)
        result, error = read_log(os.path.join(log_dir, f"{case}.log"))
        if error:
            failures.append(error)
            rows.append(f"{period:8}  {phase:10}  {'-':5}  {error}")
            continue
        verdict, distances, _ = result
        if distances is None:
            failures.append(f"{case}: the test printed no distances")
            rows.append(f"{period:8}  {phase:10}  {verdict:5}  none printed")
            continue
        missing = [value for value in WANTED if value not in distances]
        if verdict != "PASS":
            failures.append(f"{case}: BENCH FAIL")
        if missing:
            failures.append(f"{case}: {' and '.join(map(str, missing))} not reached")
        rows.append(f"{period:8}  {phase:10}  {verdict:5}  {' '.join(map(str, distances))}")
    rows.append("")
    rows.append(f"{'fault':14}  {'clk':8}  {'run':5}  first walk request after the start edge")
    for name in sorted(FAULTS):
        for case in fault_cases.split(","):
            period, _ = case_name(case)
            result, error = read_log(os.path.join(fault_dir, name, f"{case}.log"))
            if error:
                failures.append(error)
                rows.append(f"{name:14}  {period:8}  {'-':5}  {error}")
                continue
            verdict, distances, walk_after = result
            if verdict != "FAIL" or not walk_after:
                failures.append(f"fault {name} at {period}: not caught by a walk request after the start edge")
            rows.append(f"{name:14}  {period:8}  {verdict:5}  {walk_after[0].split(': ', 1)[1] if walk_after else 'none'}")
    count = len(cases.split(",")) + len(FAULTS) * len(fault_cases.split(","))
    verdict = "FAIL" if failures else "PASS"
    rows += [""] + [f"FAIL  {failure}" for failure in failures]
    rows.append(f"start-edge sweep: {verdict}, {count} runs, {len(failures)} failures")
    with open(report, "w") as handle:
        handle.write("\n".join(rows) + "\n")
    print("\n".join(rows))
    return 0 if verdict == "PASS" else 1


def main(argv):
    usage = "usage: start_edge_sweep.py files|fault|table ARGUMENTS (see the head of the script)"
    if not argv:
        print(f"start-edge sweep: FAIL, {usage}")
        return 1
    command, arguments = argv[0], argv[1:]
    commands = {"files": (files, 4), "fault": (fault, 3), "table": (table, 5)}
    if command not in commands or len(arguments) != commands[command][1]:
        print(f"start-edge sweep: FAIL, {usage}")
        return 1
    return commands[command][0](*arguments)


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
