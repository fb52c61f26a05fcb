# ------------------------------------------------------------------
# eco2_mutants.py  Mutants of ECO 2's clear terms against the ECO 2 bench
# ------------------------------------------------------------------
# python3 eco/eco2_mutants.py WORK_DIR [--jobs N]
#
# Copies rtl/, tb/ and model/ into WORK_DIR/src and applies, in order,
# ECO 1's RTL and bench patches and ECO 2's RTL, model and bench patches
# (as make eco2-src does). Each mutant is a copy of that RTL with one
# change in the location register of rhea_atu_config.sv. The bench is
# built in Verilator as sign-off builds it, for the unmutated RTL and for
# each mutant, and the runs of eco/rhea_atu_eco2.json are run on each,
# N at a time (default 4; pin the cores with taskset). A mutant is caught
# when a run fails or hangs. The table gives, for each copy, the first
# failing run and its first message. Exit status 0 only when the
# unmutated RTL passes every run and every mutant is caught; a mutant
# that cannot be placed or built fails the script.

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DESIGN = ROOT / "eco/rhea_atu_eco2.json"
PATCHES = ["eco/rhea_atu_eco1_rtl.patch", "eco/rhea_atu_eco1_tb.patch", "eco/rhea_atu_eco2_rtl.patch",
           "eco/rhea_atu_eco2_model.patch", "eco/rhea_atu_eco2_tb.patch"]
CONFIG = "rhea_atu_config.sv"
RUN_SECONDS = 120

VALID_CLEAR = "assign valid_clear    = location_write && access_data[0];"
LOST_CLEAR = "assign lost_clear     = location_write && access_data[1] && !location[0];"
KEPT = "assign kept           = location[0] && !valid_clear;"
FIND_LOST = "(location[1] && !lost_clear) || &found || several[pick]"
READ = "execute && !access_write && access_address == LOCATION_ADDRESS"

# name, change, [(text, replacement)], each text found exactly once
MUTANTS = [
    ("valid_any_write", "valid_clear without access_data[0]",
     [(VALID_CLEAR, "assign valid_clear    = location_write;")]),
    ("lost_any_valid", "lost_clear without !location[0]",
     [(LOST_CLEAR, "assign lost_clear     = location_write && access_data[1];")]),
    ("lost_any_bit", "lost_clear without access_data[1]",
     [(LOST_CLEAR, "assign lost_clear     = location_write && !location[0];")]),
    ("find_clears_lost", "find while valid 0 clears lost (location[1] && !lost_clear dropped)",
     [(FIND_LOST, "&found || several[pick]")]),
    ("read_clears", "a read clears valid, fields and lost again",
     [(VALID_CLEAR, f"assign valid_clear    = location_write && access_data[0] || {READ};"),
      (LOST_CLEAR, f"assign lost_clear     = location_write && access_data[1] && !location[0] || {READ};")]),
    ("bit0_clears_lost", "bit 0 clears lost too",
     [(LOST_CLEAR, "assign lost_clear     = location_write && (access_data[1] && !location[0] || access_data[0]);")]),
    ("find_before_clear", "a find at a write's edge acts before its clears (kept without !valid_clear)",
     [(KEPT, "assign kept           = location[0];")]),
]

VERILATOR_FLAGS = ["--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
                   "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--cc", "--main", "--exe", "--prefix", "Vbench",
                   "-o", "bench", "--x-initial", "unique", "--x-assign", "unique", "--output-groups", "4",
                   "--output-split-cfuncs", "1000"]
FUNCTION = re.compile(r"^(\w[^\n]*\)) \{\n.*?^\}\n", re.M | re.S)


class CannotRun(Exception):
    pass


def run(argv, log, cwd=ROOT, env=None, timeout=None):
    with open(log, "w") as handle:
        return subprocess.run([str(part) for part in argv], stdout=handle, stderr=subprocess.STDOUT, cwd=cwd,
                              env=env, timeout=timeout).returncode


# ------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------
def sources(work):
    src = work / "src"
    shutil.rmtree(src, ignore_errors=True)
    (src / "model").mkdir(parents=True)
    shutil.copytree(ROOT / "rtl", src / "rtl")
    shutil.copytree(ROOT / "tb", src / "tb")
    shutil.copy(ROOT / "model/rhea_atu_model_pkg.sv", src / "model")
    for patch in PATCHES:
        with open(ROOT / patch) as handle:
            done = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "-s", "-d", str(src)], stdin=handle,
                                  capture_output=True, text=True)
        if done.returncode:
            raise CannotRun(f"{patch} does not apply: {(done.stdout + done.stderr).strip()[:200]}")
    return src


def mutant_rtl(src, work, name, edits):
    rtl = work / name / "rtl"
    shutil.rmtree(rtl, ignore_errors=True)
    shutil.copytree(src / "rtl", rtl)
    text = (rtl / CONFIG).read_text()
    for old, new in edits:
        if text.count(old) != 1:
            raise CannotRun(f"mutant {name}: '{old}' found {text.count(old)} times in {CONFIG}, expected once")
        text = text.replace(old, new)
    (rtl / CONFIG).write_text(text)
    return rtl


# ------------------------------------------------------------------
# Bench build, as sign-off builds it
# ------------------------------------------------------------------
def file_list(design, src, rtl, cells_f):
    files = []
    for path in design["files"]:
        files.append(rtl / Path(path).name)
    for path in design["bench"]["files"]:
        prefix = "build/eco2/src/"
        files.append(src / path[len(prefix):] if path.startswith(prefix) else ROOT / path)
    for path in files:
        if not path.exists():
            raise CannotRun(f"no file {path}")
    return ["-f", cells_f, *files]


def set_long_processes_aside(obj):
    """The bench's main process is one coroutine of several MB; it is compiled without optimisation."""
    for file in sorted(obj.glob("Vbench_*.cpp")):
        if "Slow" in file.name:
            continue
        text = file.read_text(errors="surrogateescape")
        long = [match for match in FUNCTION.finditer(text) if match[1].startswith("VlCoroutine ") and len(match[0]) > 200_000]
        declarations = FUNCTION.sub(r"\1;\n", text) if long else ""
        for number, match in enumerate(long):
            text = text.replace(match[0], match[1] + ";\n")
            file.write_text(text, errors="surrogateescape")
            (obj / f"{file.stem}_long{number}.cpp").write_text(declarations + match[0], errors="surrogateescape")
            with open(obj / "Vbench_classes.mk", "a") as rules:
                rules.write(f"\nVM_PARALLEL_BUILDS = 1\nVM_CLASSES_SLOW += {file.stem}_long{number}\n")


def digest(path):
    """Of a file and of the sources that it includes from its folder (output groups include several)."""
    text = path.read_bytes()
    parts = [text]
    for name in re.findall(rb'^#include "([^"]+\.cpp)"', text, re.M):
        included = path.parent / name.decode()
        if included.exists():
            parts.append(digest(included).encode())
    return hashlib.sha256(b"\0".join(parts)).hexdigest()


def reuse_objects(obj, base_obj):
    """Objects of the unmutated build whose source and headers are the same byte for byte are taken over."""
    headers = lambda folder: {path.name: digest(path) for path in folder.glob("*.h")}
    if base_obj is None or headers(obj) != headers(base_obj):
        return 0
    taken = 0
    stamp = time.time() + 5
    for gch in base_obj.glob("*.gch"):
        shutil.copy(gch, obj / gch.name)
        os.utime(obj / gch.name, (stamp, stamp))
    for old_o in base_obj.glob("*.o"):
        cpp, old_cpp = obj / (old_o.stem + ".cpp"), base_obj / (old_o.stem + ".cpp")
        # the run-time library's objects come from Verilator's own sources, the same for every build
        same = digest(old_cpp) == digest(cpp) if old_cpp.exists() else not cpp.exists() and old_o.name.startswith("verilated")
        if same and (cpp.exists() or not old_cpp.exists()):
            shutil.copy(old_o, obj / old_o.name)
            os.utime(obj / old_o.name, (stamp + 1, stamp + 1))
            taken += 1
    return taken


def verilate(design, src, rtl, cells_f, out):
    out.mkdir(parents=True, exist_ok=True)
    obj = out / "obj"
    shutil.rmtree(obj, ignore_errors=True)
    argv = ["verilator", *VERILATOR_FLAGS, "--Mdir", obj, "--top-module", design["bench"]["top"],
            *file_list(design, src, rtl, cells_f)]
    if run(argv, out / "build.log"):
        raise CannotRun(f"the bench does not build in Verilator, see {out / 'build.log'}")
    set_long_processes_aside(obj)
    return obj


def compile_bench(obj, threads, base_obj=None):
    taken = reuse_objects(obj, base_obj)
    env = dict(os.environ, MAKEFLAGS="")
    if run(["make", "-s", "-C", obj, "-f", "Vbench.mk", "-j", threads, "OPT_FAST=-O1", "OPT_GLOBAL=-O1", "OBJCACHE="],
           obj.parent / "compile.log", env=env):
        raise CannotRun(f"the bench does not compile, see {obj.parent / 'compile.log'}")
    if base_obj is not None:
        for leftover in obj.glob("*.gch"):
            leftover.unlink()
    return obj / "bench", taken


# ------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------
def bench_run(program, plusargs, period, log):
    name = plusargs.replace("+", "").replace(" ", ",")
    argv = [program, "+verilator+seed+1", *plusargs.split(), f"+period_ns={period:g}"]
    start = time.time()
    try:
        code = run(argv, log, timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        return name, False, f"no verdict after {RUN_SECONDS} s", time.time() - start
    text = log.read_text(errors="replace")
    failures = re.findall(r"^BENCH FAIL.*$", text, re.M)
    trouble = [line for line in text.splitlines() if "%Error" in line or "Assertion failed" in line]
    passed = code == 0 and not failures and not trouble and re.search(r"^BENCH PASS\s*$", text, re.M) is not None
    if passed:
        return name, True, "BENCH PASS", time.time() - start
    first = next((line for line in failures if line.startswith("BENCH FAIL cycle")), None)
    first = first or (failures[0] if failures else trouble[0] if trouble else f"exit {code} without BENCH PASS")
    return name, False, re.sub(r"\s+", " ", first).strip(), time.time() - start


def main():
    parser = argparse.ArgumentParser(description="ECO 2 mutants against the ECO 2 bench")
    parser.add_argument("work", type=Path, help="folder to work in (created; its src and builds are replaced)")
    parser.add_argument("--jobs", type=int, default=4, help="builds and runs side by side (at most 4)")
    args = parser.parse_args()
    jobs = max(1, min(4, args.jobs))
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()
    design = json.loads(DESIGN.read_text())
    period = design["clocks"][0]["period_ns"]
    runs = design["bench"]["plusargs"]

    try:
        src = sources(work)
        cells = work / "cells"
        code = run([sys.executable, ROOT / "checks/gate_cells.py", cells, *sorted((src / "rtl").glob("*.sv"))],
                   work / "cells.log")
        if code:
            raise CannotRun(f"no cell models, see {work / 'cells.log'}")
        variants = [("unmutated", "ECO 2 RTL as patched", src / "rtl")]
        for name, change, edits in MUTANTS:
            variants.append((name, change, mutant_rtl(src, work, name, edits)))

        # Verilated side by side, jobs at a time. The unmutated bench is
        # compiled as soon as it is verilated. A mutant whose headers are
        # those of the unmutated bench waits for it and takes over its
        # objects where nothing changed; any other compiles at once.
        slots = threading.Semaphore(jobs)
        verilated = threading.Event()
        compiled = threading.Event()
        base = {}

        def headers(obj):
            return {path.name: digest(path) for path in obj.glob("*.h")}

        def unmutated():
            try:
                with slots:
                    base["obj"] = verilate(design, src, src / "rtl", cells / "cells.f", work / "unmutated")
            finally:
                verilated.set()
            try:
                with slots:
                    base["program"], _ = compile_bench(base["obj"], 1)
            finally:
                compiled.set()
            return base["program"], 0

        def mutant(name, rtl):
            with slots:
                obj = verilate(design, src, rtl, cells / "cells.f", work / name)
            verilated.wait()
            if "obj" not in base:
                raise CannotRun("the unmutated bench did not verilate")
            if headers(obj) != headers(base["obj"]):
                with slots:
                    return compile_bench(obj, 1)
            compiled.wait()
            if "program" not in base:
                raise CannotRun("the unmutated bench did not compile")
            with slots:
                return compile_bench(obj, 1, base["obj"])

        programs = {}
        reused = {}
        with concurrent.futures.ThreadPoolExecutor(len(variants)) as pool:
            futures = {"unmutated": pool.submit(unmutated)}
            for name, _, rtl in variants[1:]:
                futures[name] = pool.submit(mutant, name, rtl)
            for name, future in futures.items():
                programs[name], reused[name] = future.result()
        built = time.time()

        results = {}
        with concurrent.futures.ThreadPoolExecutor(jobs) as pool:
            futures = {}
            for name, _, _ in variants:
                (work / name / "runs").mkdir(parents=True, exist_ok=True)
                for plusargs in runs:
                    log = work / name / "runs" / (plusargs.replace("+", "").replace(" ", "_").replace("=", "_") + ".log")
                    futures[pool.submit(bench_run, programs[name], plusargs, period, log)] = (name, plusargs)
            for future in concurrent.futures.as_completed(futures):
                name, plusargs = futures[future]
                results[(name, plusargs)] = future.result()
    except CannotRun as error:
        print(f"eco2 mutants: FAIL, {error}")
        return 1

    # ------------------------------------------------------------------
    # Table
    # ------------------------------------------------------------------
    bad = 0
    lines = [f"{'copy':<18} {'verdict':<9} {'run':<16} first message (change)"]
    for name, change, _ in variants:
        outcomes = [results[(name, plusargs)] for plusargs in runs]
        failed = [outcome for outcome in outcomes if not outcome[1]]
        if name == "unmutated":
            verdict = "PASS" if not failed else "FAIL"
            bad += bool(failed)
        else:
            verdict = "caught" if failed else "SURVIVED"
            bad += not failed
        run_name = failed[0][0] if failed else "-"
        message = failed[0][2] if failed else f"all {len(runs)} runs pass"
        seconds = sum(outcome[3] for outcome in outcomes)
        lines.append(f"{name:<18} {verdict:<9} {run_name:<16} {message}")
        lines.append(f"{'':<18} {'':<9} {'':<16} ({change}; {len(failed)} of {len(runs)} runs fail; runs {seconds:.1f} s)")
    table = "\n".join(lines)
    (work / "table.txt").write_text(table + "\n")
    print(table)
    print(f"eco2 mutants: builds {built - started:.0f} s, all {time.time() - started:.0f} s, "
          f"objects reused {sum(reused.values())}; logs under {work}")
    print(f"eco2 mutants: {'PASS' if bad == 0 else 'FAIL'}, {len(variants) - 1} mutants, "
          f"{sum(1 for name, _, _ in variants[1:] if any(not results[(name, p)][1] for p in runs))} caught")
    return 0 if bad == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
