# ------------------------------------------------------------------
# reset_four_state.py  Verdicts of the four-state reset runs
# ------------------------------------------------------------------
# python3 checks/reset_four_state.py report REPORT NAME=NETLIST:LOG ...
# python3 checks/reset_four_state.py selftest REPORT MUTANT_DIR ...

import json
import os
import re
import sys

CONTROLS = ["req0_ready", "req1_ready", "rsp0_valid", "rsp1_valid", "fill_req_valid", "fill_rsp_ready",
            "cpl0_ready", "cpl1_ready", "pready", "pslverr"]
GROUPS = {"rsp0_data": "rsp0_valid", "rsp1_data": "rsp1_valid", "fill_req_data": "fill_req_valid",
          "prdata": "pready in a read"}
CHECKS = ["outputs_low_in_reset", "readies_rise", "read_id", "read_domain", "read_status", "response_0",
          "response_1"]

CHECK_LINE = re.compile(r"RESET check (\w+) (PASS|FAIL) (.*)$")
COUNT_LINE = re.compile(r"RESET (output|data) (\w+) samples (\d+) unknown (\d+)$")
VERDICT_LINE = re.compile(r"RESET FOUR-STATE (PASS|FAIL) unknown (\d+) checks_failed (\d+)$")
EXIT_LINE = re.compile(r"simulator exit (\d+)$")
TIME_LINE = re.compile(r"simulator time (\d+) s$")


def read_log(path):
    result = {"checks": {}, "output": {}, "data": {}, "verdict": None, "exit": None, "seconds": None,
              "faults": []}
    try:
        with open(path, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        result["faults"].append(f"no simulation log ({error})")
        return result
    for line in lines:
        line = line.strip()
        if line.startswith("RESET"):
            check = CHECK_LINE.match(line)
            count = COUNT_LINE.match(line)
            verdict = VERDICT_LINE.match(line)
            if check:
                result["checks"][check.group(1)] = (check.group(2), check.group(3))
            elif count:
                result[count.group(1)][count.group(2)] = (int(count.group(3)), int(count.group(4)))
            elif verdict:
                result["verdict"] = verdict.group(1)
            else:
                result["faults"].append(f"unparsed line: {line}")
        elif EXIT_LINE.match(line):
            result["exit"] = int(EXIT_LINE.match(line).group(1))
        elif TIME_LINE.match(line):
            result["seconds"] = int(TIME_LINE.match(line).group(1))

    faults = result["faults"]
    if result["exit"] is None:
        faults.append("no exit status of the simulator in the log")
    elif result["exit"] != 0:
        faults.append(f"the simulator exited with {result['exit']}")
    if result["verdict"] is None:
        faults.append("the bench gave no verdict")
    elif result["verdict"] == "FAIL":
        faults.append("the bench reported FAIL")
    for name in CONTROLS:
        if name not in result["output"]:
            faults.append(f"no result for {name}")
        elif result["output"][name][0] == 0:
            faults.append(f"{name} never sampled")
        elif result["output"][name][1]:
            faults.append(f"{name} X or Z in {result['output'][name][1]} samples")
    for name in GROUPS:
        if name not in result["data"]:
            faults.append(f"no result for {name}")
        elif result["data"][name][1]:
            faults.append(f"{name} X or Z in {result['data'][name][1]} samples while valid")
    for name in CHECKS:
        if name not in result["checks"]:
            faults.append(f"no result for check {name}")
        elif result["checks"][name][0] != "PASS":
            faults.append(f"check {name} failed: {result['checks'][name][1]}")
    return result


def report(report_path, runs):
    lines = ["Control outputs are sampled at every falling edge of clk from the second rising edge",
             "after the resets fall. Data outputs count only while their valid is high. scan_out is",
             "a test output and is not checked.", ""]
    faults = []
    for number, run in enumerate(runs, 1):
        name, rest = run.split("=", 1)
        netlist, log = rest.rsplit(":", 1)
        result = read_log(log)
        lines += [f"{number} {name} netlist", "", f"netlist {netlist}", f"log     {log}", ""]
        lines.append(f"{'output':<16} {'samples':>8} {'unknown':>8}")
        for output in CONTROLS:
            samples, unknown = result["output"].get(output, (0, "-"))
            lines.append(f"{output:<16} {samples:>8} {unknown:>8}")
        lines.append("")
        lines.append(f"{'data':<16} {'samples':>8} {'unknown':>8}  while")
        for group, valid in GROUPS.items():
            samples, unknown = result["data"].get(group, (0, "-"))
            note = "  (not exercised)" if samples == 0 else ""
            lines.append(f"{group:<16} {samples:>8} {unknown:>8}  {valid}{note}")
        lines.append("")
        for check in CHECKS:
            status, detail = result["checks"].get(check, ("MISSING", ""))
            lines.append(f"{check:<22} {status:<7} {detail}")
        lines.append("")
        if result["seconds"] is not None:
            lines.append(f"run time         {result['seconds']} s (compile and run)")
        lines.append(f"simulator exit   {result['exit']}")
        lines += [f"failure: {name}: {fault}" for fault in result["faults"]]
        lines.append("")
        faults += result["faults"]
    if not runs:
        faults.append("no runs")
        lines.append("failure: no runs")
    lines.append(f"reset four-state: {'FAIL' if faults else 'PASS'}")
    with open(report_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


def selftest(report_path, mutant_dirs):
    """Each mutant must complete its run and fail it with X on the outputs it touched."""
    lines = []
    faults = []
    for mutant_dir in mutant_dirs:
        try:
            with open(os.path.join(mutant_dir, "mutation.json")) as handle:
                mutation = json.load(handle)
        except OSError:
            faults.append(f"{mutant_dir}: no mutation.json")
            continue
        result = read_log(os.path.join(mutant_dir, "reset_four_state.log"))
        lines.append(f"mutant {os.path.basename(mutant_dir)}: {mutation['text']}")
        lines += [f"  run      {fault}" for fault in result["faults"]]
        complete = result["verdict"] is not None and len(result["output"]) == len(CONTROLS)
        for output in mutation["outputs"]:
            samples, unknown = result["output"].get(output, (0, 0))
            if not complete or result["verdict"] != "FAIL" or unknown == 0:
                faults.append(f"{mutant_dir}: {output} not seen unknown in a complete failing run")
        lines.append("")
    if not mutant_dirs:
        faults.append("no mutants")
    lines += [f"failure: {fault}" for fault in faults]
    lines.append(f"reset self-test: {'FAIL' if faults else 'PASS'}")
    with open(report_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


def main():
    command = sys.argv[1] if len(sys.argv) > 1 else ""
    if command == "report" and len(sys.argv) >= 3:
        return report(sys.argv[2], sys.argv[3:])
    if command == "selftest" and len(sys.argv) >= 3:
        return selftest(sys.argv[2], sys.argv[3:])
    print("reset four-state: FAIL, usage: reset_four_state.py report REPORT NAME=NETLIST:LOG ..."
          " | selftest REPORT MUTANT_DIR ...")
    return 1


if __name__ == "__main__":
    sys.exit(main())
