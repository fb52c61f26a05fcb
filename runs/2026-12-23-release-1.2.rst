.. ------------------------------------------------------------------
.. 2026-12-23-release-1.2.rst  Release 1.2 with the 1.12 GHz grade
.. ------------------------------------------------------------------

================================================
Runs 18 to 23: release 1.2 and the grade's draws
================================================

1 Summary
=========

Release 1.2 holds release 1.1 of the block and the 1.12 GHz grade
``rhea_atu_1120``. Run 22 is ``make release`` on a clean clone at
commit 511a4d4 with an empty build folder: it rebuilt release 1.0, the
ECO and the grade, ran every project check on the three layouts, and
signed off all three configurations under the release bars.
rhea_atu and rhea_atu_eco1 gave SIGNOFF PASS. The grade gave SIGNOFF
FAIL with every failed item listed in tb/pending (the locked
testbench's migration run at 892 ps, and the coverage, mutant and gate
runs that need it), so release 1.2 is made with the grade not signed
off.

Runs 18 and 20 were the release runs before it. Run 18 showed why the
release sign-off runs of run 17 had stopped without a report, and run
20 showed that the verdict rule of the Makefile did not accept a
release run of the grade whose failed items were all listed. Run 19 is
``.ci/run`` at commit 4bb3dcf, run 21 ten further seeded DRC draws on
the grade's layout, and run 23 ``.ci/run`` after the release run.

2 Run 18: three sign-off runs side by side
==========================================

``make -j3 release`` on a clean clone of commit 4bb3dcf, with five
threads a job on 15 cores and 47 GB, rebuilt the three layouts and
started the release sign-off runs of rhea_atu, rhea_atu_eco1 and
rhea_atu_1120 side by side, beside three Verilator builds of the
benches. The kernel ended the grade's sign-off process for want of
memory after its design check (kernel log: "Out of memory: Killed
process ... (python3) ... anon-rss:8556240kB"), and make printed
``Killed`` and found no report.json, as in run 17, whose log was not
kept. The two other runs were stopped by hand once the cause was
known.

The fix (commit 44d5980) runs every whole, release and DRC sign-off run
under one lock in the build folder (``flock``), so that they run one at
a time across make's jobs, the ECO's rules and the grade's sub-make. In
run 20, one release sign-off at a time with the other configurations'
layouts and the DRC draws of run 21 beside it, the machine's memory in
use peaked at 28.4 GB (sampled every 20 s).

3 Run 19: CI at commit 4bb3dcf
==============================

``.ci/run`` on a clean clone of 4bb3dcf with an empty HOME, four
threads on cores 10 to 14, beside run 18: it passed in 21 min 48 s. The
time is that of a machine shared with a release run, and run 23 gives
the time on a machine otherwise idle.

4 Run 20: release at commit 44d5980
===================================

``make -j3 release`` on a clean clone of 44d5980, seven threads a job,
the sign-off runs one at a time. rhea_atu gave SIGNOFF PASS under the
release bars (29 checks passed). The grade's run gave:

.. code-block:: text

   SIGNOFF FAIL rhea_atu_1120 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults
   OPEN  bench/run/test=migration  BENCH FAIL cycle 12095: no miss met the start edge at stage 7 and at stage 8, after: run migration seed 1 clk 0.892 ns
   OPEN  coverage/run  run test=migration of rhea_atu_tb does not pass: BENCH FAIL cycle 12095: ...
   OPEN  mutants/run  with no mutant on, run test=migration of rhea_atu_tb does not pass on the RTL as Yosys reads it: ...
   OPEN  gatesim/synth/test=migration  fails from seed1, seed2, seed3, ones: BENCH FAIL cycle 12095: ...
   OPEN  gatesim/final/test=migration  fails from seed1, seed2, seed3, ones: BENCH FAIL cycle 12095: ...
   FAIL  bench
   ERROR  coverage
   ERROR  mutants
   FAIL  gatesim
   build/g1120/signoff/release/report.json: FAIL, 34 checks, 5 listed in signoff/pending, 4 not passed

Every failed item is listed in tb/pending. Under the release bars the
sign-off command fails a check whose failing items are listed, where a
whole run leaves it open, and the Makefile's verdict rule counted such
a check as not passed and stopped make. The rule now counts a check as
listed when all its failing items are listed, and still fails a check
that fails with every item passed (a crash, a time-out) and any
unlisted item. It was run on this report (exit 0 with the grade's
verdicts PASS and FAIL, exit 1 with PASS alone), on a copy with the
pending mark taken off one item (exit 1) and on a copy with the slack
check set to error (exit 1), and release 1.1's report still passes
(commit 511a4d4). The ECO's release run went on and gave
SIGNOFF PASS (30 checks passed, none listed), after which make ended
with the grade's error.

5 Run 21: DRC draws on the grade
================================

``make grade-drc-draws`` at commit 44d5980 (four threads on cores 8 to
14, beside run 20) rebuilt the grade's layout, whose final.def has the
sha256 of run 20's and run 22's, and ran the sign-off DRC deck with
seeds 1 to 10, each on 64 windows. Each passed with no judged marker.
The draws cover 208 of the die's 320 windows, and with the sample of
the grade's release run (the command's default draw, the same windows
in runs 20 and 22) 210, as ``checks/drc_windows.py 20 16`` counts them
over the release run's and the ten draws' folders
(``2026-12-23-grade-drc-windows.txt``, made by ``make grade-drc-draws``
with run 22's DRC folder beside the draws). The 110 windows left
unchecked were drawn by none of the eleven runs.

6 Run 22: release 1.2
=====================

``make -j3 release CPUS=0-14 THREADS=10`` on a clean clone of commit
511a4d4 with an empty build folder, on 15 cores and 47 GB, the
sign-off runs one at a time (2 h 11 min from empty; the first hour beside run 20's last sign-off
run, with the machine's memory in use at up to 32.0 GB, and up to
23.8 GB after). It rebuilt release 1.0,
the ECO and the grade to GDS, ran the protocol models and every project
check on the three layouts, built the hand-off views and manifests of
the three, and ran the three release sign-off runs:

.. code-block:: text

   SIGNOFF PASS rhea_atu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   build/signoff/release/report.json: PASS, 34 checks, 0 listed in signoff/pending, 0 not passed
   SIGNOFF FAIL rhea_atu_1120 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults
   build/g1120/signoff/release/report.json: FAIL, 34 checks, 5 listed in signoff/pending, 0 not passed
   SIGNOFF PASS rhea_atu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   build/signoff/eco1_release/report.json: PASS, 34 checks, 0 listed in signoff/pending, 0 not passed

The grade's five failed items are those of run 20, all listed in
tb/pending. Its figures equal those of run 20 in every figure of the
report but the bench's simulation time, and its final DEF, views, clock
tree check and path classes have the same sha256 as run 20's.

Every layout equals that of run 20 byte for byte in final.def. The 1.0
final DEF has the sha256 that run 8 recorded (``e360554a...2e62a``).
The ECO's final DEF is ``9d9aa4de...b9f3`` and its final.v
``0423242b...``; no sha256 of run 11's was recorded, and run 17
compared both byte for byte with the build of run 11's commit. The
grade's final DEF is ``a37e24d5...10fa`` and its final.v
``7c1c5953...``.

======================================  ==================================
Project check on the grade's layout     Run 22
======================================  ==================================
Floorplan and scan check                80 items, 0 failed
Grid track share                        M7 29.18 %, M6 11.51 %
SLVT share, routed netlist              16.7 %
GDS layers above M7                     none
Clock tree, SS / TT / FF                pass; skew 72.7 / 52.8 / 42.5 ps
Scan shift, 16 chains                   pass; self-test fails a cut and a
                                        swapped chain
Four-state reset                        pass; self-test pass
Routed netlist equal to the grade RTL   proved (exit 0)
Path classes at SS and FF               pass, 17 classes
Views and manifest                      13 views, view check 0 failures
Global-route overflow                   35 tracks on 35 edges
======================================  ==================================


7 Run 23: CI after the release run
===================================

``.ci/run`` on a clean clone of commit 770b7ae, with an empty HOME and
three jobs of eight threads on 15 cores, the machine otherwise idle:
it passed in 15 min 22 s. That commit has the build inputs of run 22's
commit and of the tagged release; the commits after 511a4d4 change
records and documents only. Each partial sign-off run of the test
(function, early runs of the block and the grade, the ECO's bench, the
grade's design) ended PARTIAL with nothing failed.
