# ------------------------------------------------------------------
# scan_chains.py  Scan chains of a netlist and shift verdicts
# ------------------------------------------------------------------
# python3 checks/scan_chains.py trace NETLIST DIR
# python3 checks/scan_chains.py report CHAIN_DIR LOG REPORT
# python3 checks/scan_chains.py selftest REPORT MUTANT_DIR ...

import json
import os
import re
import statistics
import sys

from verilog_netlist import BUFFER, CLOCK_GATE, FLOP, INVERTER, SCAN_FLOP, Netlist, NetlistError, plain

CHAINS = 16
PCLK_CHAINS = {15}

CHAIN_LINE = re.compile(r"SCAN chain (\d+) clock (clk|pclk) length (\d+) inverts ([01]) "
                        r"compared (\d+) mismatches (\d+)$")
VERDICT_LINE = re.compile(r"SCAN SHIFT (PASS|FAIL) chains (\d+) cycles (\d+) mismatches (\d+)$")
EXIT_LINE = re.compile(r"simulator exit (\d+)$")
TIME_LINE = re.compile(r"simulator time (\d+) s$")


# ------------------------------------------------------------------
# Trace
# ------------------------------------------------------------------
class Tracer:
    def __init__(self, netlist):
        self.netlist = netlist
        self.faults = []
        self.clock_cache = {}

    def clock_of(self, flop):
        """Root port of a flop's clock, through buffers, inverters and clock gates."""
        netlist = self.netlist
        net = netlist.pin(flop, "CLK")
        inversions = 0
        path = []
        while True:
            if net in self.clock_cache:
                root, more = self.clock_cache[net]
                inversions += more
                break
            path.append((net, inversions))
            net, passed, inverted = netlist.source(net)
            inversions += inverted
            driver = netlist.drivers.get(net)
            if net in netlist.inputs:
                root = net
                break
            if driver and CLOCK_GATE.match(netlist.cell(driver[0])):
                net = netlist.pin(driver[0], "CLK")
                continue
            root = None
            break
        for step, before in path:
            self.clock_cache[step] = (root, inversions - before)
        return root, inversions % 2

    def next_stop(self, net):
        """Scan inputs and scan outputs reached from NET through buffers and inverters."""
        netlist = self.netlist
        stops = []
        pending = [(net, 0, 0)]
        seen = set()
        while pending:
            net, parity, cells = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in netlist.outputs and net.startswith("scan_out["):
                stops.append(("port", net, parity, cells))
            for target in netlist.assigned_from.get(net, []):
                pending.append((target, parity, cells))
            for instance, pin in netlist.loads.get(net, []):
                cell = netlist.cell(instance)
                if pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
                    step = 1 if INVERTER.match(cell) else 0
                    pending.append((netlist.pin(instance, "Y"), parity ^ step, cells + 1))
                elif pin == "SI" and SCAN_FLOP.match(cell):
                    stops.append(("flop", instance, parity, cells))
        return stops

    def chain(self, index):
        netlist = self.netlist
        port = f"scan_in[{index}]"
        if port not in netlist.inputs:
            self.faults.append(f"chain {index}: no port {port}")
            return None
        flops = []
        on_chain = set()
        parity = 0
        cells = 0
        net = port
        while True:
            stops = self.next_stop(net)
            if len(stops) != 1:
                where = "scan_in" if not flops else plain(flops[-1])
                found = ", ".join(plain(stop[1]) for stop in stops) or "nothing"
                self.faults.append(f"chain {index}: after {len(flops)} flops ({where}) the scan path reaches {found}")
                return None
            kind, name, step, passed = stops[0]
            parity ^= step
            cells += passed
            if kind == "port":
                if name != f"scan_out[{index}]":
                    self.faults.append(f"chain {index}: ends at {name} after {len(flops)} flops")
                    return None
                break
            if name in on_chain:
                self.faults.append(f"chain {index}: loops back to {plain(name)}")
                return None
            flops.append(name)
            on_chain.add(name)
            parity ^= 1
            net = netlist.pin(name, "QN")
            if net is None:
                self.faults.append(f"chain {index}: {plain(name)} has no QN net")
                return None

        clocks = {}
        for flop in flops:
            root, inverted = self.clock_of(flop)
            if root is None:
                self.faults.append(f"chain {index}: clock of {plain(flop)} is not traced to a port")
            elif inverted:
                self.faults.append(f"chain {index}: {plain(flop)} is clocked by the inverse of {root}")
            clocks[root] = clocks.get(root, 0) + 1
        expected = "pclk" if index in PCLK_CHAINS else "clk"
        if set(clocks) != {expected}:
            mix = ", ".join(f"{count} on {root}" for root, count in clocks.items())
            self.faults.append(f"chain {index}: flops {mix}, expected all on {expected}")
        for flop in flops:
            enable, passed, inverted = netlist.source(netlist.pin(flop, "SE"))
            if enable != "scan_en" or inverted % 2:
                self.faults.append(f"chain {index}: SE of {plain(flop)} comes from {enable}, not scan_en")
                break
        return {"index": index, "clock": expected, "length": len(flops), "inverts": parity,
                "cells": cells, "flops": flops}


def trace(netlist_path, out_dir):
    os.makedirs(out_dir, exist_ok=True)
    for name in ("scan_chains.svh", "chains.json"):
        if os.path.exists(os.path.join(out_dir, name)):
            os.remove(os.path.join(out_dir, name))
    lines = [f"netlist {netlist_path}", ""]
    try:
        netlist = Netlist(netlist_path)
    except (OSError, NetlistError) as error:
        lines.append(f"failure: {error}")
        return finish_trace(out_dir, lines, [], ["netlist unreadable"])

    tracer = Tracer(netlist)
    chains = [tracer.chain(index) for index in range(CHAINS)]
    faults = tracer.faults
    found = [chain for chain in chains if chain]

    # ------------------------------------------------------------------
    # Every scan flop on exactly one chain
    # ------------------------------------------------------------------
    scan_flops = {name for name, (cell, pins) in netlist.instances.items() if SCAN_FLOP.match(cell)}
    plain_flops = sorted(name for name, (cell, pins) in netlist.instances.items()
                         if FLOP.match(cell) and not SCAN_FLOP.match(cell))
    seen = {}
    for chain in found:
        for flop in chain["flops"]:
            seen.setdefault(flop, []).append(chain["index"])
    twice = [flop for flop, where in seen.items() if len(where) > 1]
    off_chain = sorted(scan_flops - set(seen))
    for flop in twice[:10]:
        faults.append(f"{plain(flop)} is on chains {seen[flop]}")
    if off_chain:
        faults.append(f"{len(off_chain)} scan flops on no chain, such as {plain(off_chain[0])}")
    if not scan_flops:
        faults.append("no scan flops in the netlist")

    # ------------------------------------------------------------------
    # Chain table
    # ------------------------------------------------------------------
    lines.append(f"{'chain':>5}  {'clock':<5} {'flops':>6} {'inverts':>7} {'buffers':>7}  first / last flop")
    for chain in found:
        lines.append(f"{chain['index']:>5}  {chain['clock']:<5} {chain['length']:>6} {chain['inverts']:>7} "
                     f"{chain['cells']:>7}  {plain(chain['flops'][0]) if chain['flops'] else '-'}")
        lines.append(f"{'':>36}  {plain(chain['flops'][-1]) if chain['flops'] else '-'}")
    lines.append("")
    clk_lengths = [chain["length"] for chain in found if chain["clock"] == "clk"]
    if clk_lengths:
        lines.append(f"clk chains       {len(clk_lengths):>6}  {min(clk_lengths)} to {max(clk_lengths)} flops, "
                     f"mean {statistics.mean(clk_lengths):.1f}, spread {max(clk_lengths) - min(clk_lengths)}")
    for chain in found:
        if chain["clock"] == "pclk":
            lines.append(f"pclk chain       {chain['index']:>6}  {chain['length']} flops")
    lines.append(f"chains found     {len(found):>6}  of {CHAINS}")
    lines.append(f"scan flops       {len(scan_flops):>6}")
    lines.append(f"on one chain     {sum(1 for where in seen.values() if len(where) == 1):>6}")
    lines.append(f"on no chain      {len(off_chain):>6}")
    lines.append(f"on two or more   {len(twice):>6}")
    lines.append(f"flops, no scan   {len(plain_flops):>6}  {' '.join(plain(name) for name in plain_flops[:8])}")
    return finish_trace(out_dir, lines, found, faults)


def finish_trace(out_dir, lines, chains, faults):
    if faults or len(chains) != CHAINS:
        lines.append("")
        lines += [f"failure: {fault}" for fault in faults]
        lines.append("scan chains: FAIL")
    else:
        lines.append("")
        lines.append("scan chains: PASS")
        with open(os.path.join(out_dir, "chains.json"), "w") as handle:
            json.dump(chains, handle)
        write_header(out_dir, chains)
    with open(os.path.join(out_dir, "chains.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if lines[-1].endswith("PASS") else 1


def write_header(out_dir, chains):
    def table(key):
        return ", ".join(str(int(chain[key])) for chain in chains)
    on_pclk = ", ".join("1" if chain["clock"] == "pclk" else "0" for chain in chains)
    rule = "// " + "-" * 66
    text = f"""{rule}
// scan_chains.svh  Chain table written by checks/scan_chains.py
{rule}

localparam int CHAINS = {len(chains)};
localparam int CHAIN_LENGTH [CHAINS] = '{{{table("length")}}};
localparam bit CHAIN_INVERTS [CHAINS] = '{{{table("inverts")}}};
localparam bit CHAIN_ON_PCLK [CHAINS] = '{{{on_pclk}}};
"""
    with open(os.path.join(out_dir, "scan_chains.svh"), "w") as handle:
        handle.write(text)


# ------------------------------------------------------------------
# Simulation log
# ------------------------------------------------------------------
def read_log(path):
    """Chain results, verdict, exit status and run time of a shift run, with any faults of the log."""
    result = {"chains": {}, "verdict": None, "exit": None, "seconds": None, "faults": []}
    try:
        with open(path, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        result["faults"].append(f"no simulation log ({error})")
        return result
    for line in lines:
        line = line.strip()
        if line.startswith("SCAN"):
            chain = CHAIN_LINE.match(line)
            verdict = VERDICT_LINE.match(line)
            if chain:
                index = int(chain.group(1))
                if index in result["chains"]:
                    result["faults"].append(f"chain {index} reported twice")
                result["chains"][index] = {"clock": chain.group(2), "length": int(chain.group(3)),
                                           "inverts": int(chain.group(4)), "compared": int(chain.group(5)),
                                           "mismatches": int(chain.group(6))}
            elif verdict:
                result["verdict"] = verdict.group(1)
                result["cycles"] = int(verdict.group(3))
            else:
                result["faults"].append(f"unparsed line: {line}")
        elif EXIT_LINE.match(line):
            result["exit"] = int(EXIT_LINE.match(line).group(1))
        elif TIME_LINE.match(line):
            result["seconds"] = int(TIME_LINE.match(line).group(1))
    if result["exit"] is None:
        result["faults"].append("no exit status of the simulator in the log")
    elif result["exit"] != 0:
        result["faults"].append(f"the simulator exited with {result['exit']}")
    if result["verdict"] is None:
        result["faults"].append("the bench gave no verdict")
    return result


def report(chain_dir, log_path, report_path):
    lines = []
    faults = []
    try:
        with open(os.path.join(chain_dir, "chains.txt")) as handle:
            trace_text = handle.read().rstrip("\n").split("\n")
    except OSError:
        trace_text = ["failure: no chain table"]
    lines.append("1 Chains")
    lines.append("")
    lines += trace_text
    if trace_text[-1] != "scan chains: PASS":
        faults.append("the chains could not be traced")
    chains = []
    if os.path.exists(os.path.join(chain_dir, "chains.json")):
        with open(os.path.join(chain_dir, "chains.json")) as handle:
            chains = json.load(handle)

    result = read_log(log_path)
    faults += result["faults"]
    lines += ["", "2 Shift simulation", "", f"log {log_path}", ""]
    lines.append(f"{'chain':>5}  {'clock':<5} {'length':>6} {'inverts':>7} {'compared':>8} {'mismatches':>10}")
    for index in range(CHAINS):
        seen = result["chains"].get(index)
        if seen is None:
            if chains:
                faults.append(f"chain {index}: no result in the log")
            continue
        lines.append(f"{index:>5}  {seen['clock']:<5} {seen['length']:>6} {seen['inverts']:>7} "
                     f"{seen['compared']:>8} {seen['mismatches']:>10}")
        if seen["mismatches"]:
            faults.append(f"chain {index}: {seen['mismatches']} mismatches")
        if seen["compared"] <= seen["length"]:
            faults.append(f"chain {index}: only {seen['compared']} bits compared")
        if index < len(chains):
            traced = chains[index]
            if (seen["length"], seen["inverts"], seen["clock"]) != (traced["length"], traced["inverts"],
                                                                     traced["clock"]):
                faults.append(f"chain {index}: the bench ran another chain table than the trace")
    lines.append("")
    if "cycles" in result:
        lines.append(f"shift cycles     {result['cycles']}")
    if result["seconds"] is not None:
        lines.append(f"run time         {result['seconds']} s (compile and run)")
    lines.append(f"simulator exit   {result['exit']}")
    if result["verdict"] == "FAIL":
        faults.append("the bench reported FAIL")
    lines.append("")
    lines += [f"failure: {fault}" for fault in faults]
    lines.append(f"scan shift: {'FAIL' if faults else 'PASS'}")
    with open(report_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


# ------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------
def selftest(report_path, mutant_dirs):
    """Each mutant must fail the trace, and fail the shift run in exactly the chains it touched."""
    lines = []
    faults = []
    for mutant_dir in mutant_dirs:
        try:
            with open(os.path.join(mutant_dir, "mutation.json")) as handle:
                mutation = json.load(handle)
        except OSError:
            faults.append(f"{mutant_dir}: no mutation.json")
            continue
        touched = set(mutation["chains"])
        lines.append(f"mutant {os.path.basename(mutant_dir)}: {mutation['text']}")

        try:
            with open(os.path.join(mutant_dir, "chains.txt")) as handle:
                trace_lines = handle.read().rstrip("\n").split("\n")
        except OSError:
            trace_lines = [""]
        trace_failed = trace_lines[-1] == "scan chains: FAIL"
        for line in trace_lines:
            if line.startswith("failure:"):
                lines.append(f"  trace    {line}")
        if not trace_failed:
            faults.append(f"{mutant_dir}: the trace did not fail")

        result = read_log(os.path.join(mutant_dir, "scan_shift.log"))
        failing = {index for index, seen in result["chains"].items() if seen["mismatches"]}
        for index in sorted(result["chains"]):
            seen = result["chains"][index]
            if seen["mismatches"]:
                lines.append(f"  shift    chain {index}: {seen['mismatches']} of {seen['compared']} bits wrong")
        lines.append(f"  shift    verdict {result['verdict']}, simulator exit {result['exit']}, "
                     f"chains failing {sorted(failing)}, chains touched {sorted(touched)}")
        if len(result["chains"]) != CHAINS or result["verdict"] != "FAIL":
            faults.append(f"{mutant_dir}: the shift run did not complete with FAIL")
        elif failing != touched:
            faults.append(f"{mutant_dir}: failing chains {sorted(failing)}, touched {sorted(touched)}")
        lines.append("")
    if not mutant_dirs:
        faults.append("no mutants")
    lines += [f"failure: {fault}" for fault in faults]
    lines.append(f"scan self-test: {'FAIL' if faults else 'PASS'}")
    with open(report_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


def main():
    command = sys.argv[1] if len(sys.argv) > 1 else ""
    if command == "trace" and len(sys.argv) == 4:
        return trace(sys.argv[2], sys.argv[3])
    if command == "report" and len(sys.argv) == 5:
        return report(*sys.argv[2:])
    if command == "selftest" and len(sys.argv) >= 3:
        return selftest(sys.argv[2], sys.argv[3:])
    print("scan chains: FAIL, usage: scan_chains.py trace NETLIST DIR | report CHAIN_DIR LOG REPORT"
          " | selftest REPORT MUTANT_DIR ...")
    return 1


if __name__ == "__main__":
    sys.exit(main())
