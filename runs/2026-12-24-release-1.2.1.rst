.. ------------------------------------------------------------------
.. 2026-12-24-release-1.2.1.rst  Release 1.2.1: the grade signed off
.. ------------------------------------------------------------------

=====================================================
Runs 24 to 29: the start-edge sweep and release 1.2.1
=====================================================

1 Summary
=========

Release 1.2 (run 22) left the 1.12 GHz grade ``rhea_atu_1120`` at
SIGNOFF FAIL on one cause, design review G6: the start-edge test of the
testbench's migration run never placed the held key's request 7 edges
before the start edge at 892 ps. The test was mended (commit 5697feb),
the start-edge sweep of the migration run became part of ``make test``
(commits 94f946b and 6e7fba7), and the grade's four rows left the
testbench's pending list. Run 24 is the sweep, run 25 the same runs in
sign-off's own bench build, run 26 ``make release`` on a clean clone of
commit 6e7fba7 from an empty build folder, and run 27 ``.ci/run`` (twice).

Run 26 gave SIGNOFF PASS under the release bars at all three levels,
``rhea_atu``, ``rhea_atu_eco1`` and ``rhea_atu_1120``, with nothing
listed, and the three final DEFs have the sha256 recorded for run 22.
The grade is signed off in release 1.2.1; 1.0 and 1.1 were signed off
again with the mended testbench.

2 The failing lines of run 22
=============================

.. code-block:: text

   OPEN  bench/run/test=migration  BENCH FAIL cycle 12095: no miss met the start edge at stage 7 and at stage 8, after: run migration seed 1 clk 0.892 ns
   OPEN  coverage/run  run test=migration of rhea_atu_tb does not pass: BENCH FAIL cycle 12095: ...
   OPEN  mutants/run  with no mutant on, run test=migration of rhea_atu_tb does not pass on the RTL as Yosys reads it: ...
   OPEN  gatesim/synth/test=migration  fails from seed1, seed2, seed3, ones: BENCH FAIL cycle 12095: ...
   OPEN  gatesim/final/test=migration  fails from seed1, seed2, seed3, ones: BENCH FAIL cycle 12095: ...

The old test measured the lead from the APB setup phase to the start
edge once, in its first trial, and timed eight later requests from it
at four offsets. Run by hand on the grade's sources at 892 ps, built
with Verilator through the simulator, its requests landed
10 10 9 8 11 10 9 8 edges before the start edge.

3 The mend
==========

The unit takes a start at the rising edge of pclk that ends the APB
setup phase, and its synchronizer samples the request at the first
rising clk edge after it. Counted from the setup phase, the lead moves
by a clk edge with the phase of pclk against clk; counted from that
sampling edge it does not (4 edges to the start edge in every trial
seen). Each trial now foresees the sampling edge from the times of the
latest clk and pclk rising edges, which two always blocks of the bench
record, counts the clk edges to it, and aims its request from the lead
and the acceptance offset of the trial before: at 7 until reached, then
8, with a rotating nudge should the lead move, then 9, 10 and 6 until
eight requests were placed, at most 16 trials. Every check of the test
stays. The pclk phase, a fixed 3.3 ns before, is now the bench setting
``+pclk_phase_ns`` with that default. The ECO's locked testbench patch
applies to the mended file with offsets of 12 and 77 lines.

A first version of the mend aimed from the lead of the previous trial,
still counted from the setup phase. It passed at 892 ps but failed at
920 ps, where the lead alternated between 14 and 15 edges from trial to
trial and the nudges and the alternation cancelled (8 6 10 5 10 9 6 9 6
10 5 10 9 6 9); it was not committed.

4 Run 24: the start-edge sweep
==============================

``make start-edge-sweep start-edge-selftest`` at commit 6e7fba7 (the
same in ``make test``, runs 26 and 27): the migration run of the
grade's sources at six clk periods, eight pclk phases at 892 and 941 ps
and two settings with pclk rising on a rising clk edge, then on three
faulty copies of the RTL at 892 and 941 ps. Excerpt of
``build/g1120/sweep/start_edge.txt``:

.. code-block:: text

   clk       pclk phase  run    distances reached (edges before the start edge)
   850 ps    3.3 ns      PASS   7 8 9 10 6 9 10 6
   880 ps    3.3 ns      PASS   7 8 9 10 6 9 10 6
   892 ps    3.3 ns      PASS   7 8 9 10 6 9 10 6
   900 ps    3.3 ns      PASS   7 8 9 10 6 9 10 6
   920 ps    3.3 ns      PASS   7 8 9 10 6 9 10 6
   941 ps    3.3 ns      PASS   7 8 9 10 6 9 10 6
   892 ps    0 ns        PASS   7 8 9 10 6 9 10 6
   ... (1.25 to 8.75 ns at 892 ps and 0 to 8.75 ns at 941 ps: the same)
   850 ps    0.525 ns    PASS   7 8 9 10 6 9 10 6
   1000 ps   0.5 ns      PASS   7 8 9 10 6 9 10 6

   fault           clk       run    first walk request after the start edge
   hold_dropped    892 ps    FAIL   walk request for the held key presented at 8536, after the start edge 8533
   hold_dropped    941 ps    FAIL   walk request for the held key presented at 8179, after the start edge 8176
   hold_late       892 ps    FAIL   walk request for the held key presented at 8536, after the start edge 8533
   hold_late       941 ps    FAIL   walk request for the held key presented at 8179, after the start edge 8176
   mark_dropped    892 ps    FAIL   walk request for the held key presented at 9018, after the start edge 9016
   mark_dropped    941 ps    FAIL   walk request for the held key presented at 8635, after the start edge 8633

   start-edge sweep: PASS, 30 runs, 0 failures
   start-edge self-test: PASS, the swapped runs give: start-edge sweep: FAIL, 8 runs, 8 failures

Runs with ``+trace`` on the faulty copies show that hold_dropped and
hold_late are caught in the trial that placed the request 7 edges
before the start edge, and mark_dropped in the one that placed it 8
edges before. The old test, built the same way, did not see
hold_dropped or hold_late at 892 ps (it failed there only for want of
stage 7) and saw mark_dropped. A fourth fault, the start's stale mark
of an entry waiting to walk removed, was caught by both tests in the
trials at 9 edges; it is not part of the sweep, whose faults are those
of stages 7 and 8. The faulty copies live under build/g1120/sweep only.

The sweep took 46 s alone on one job. The table is also in the
testbench README, section 5.1.

5 Run 25: the mended run in sign-off's own build
================================================

The sweep builds the bench with Verilator through the simulator, while
sign-off builds it with Verilator under options and cell models of its
own. The old test placed some requests an edge apart in the two builds:
in sign-off's build, by hand, it failed at 900 ps too
(10 10 9 7 10 10 9 7), as design review G6 had found, and passed at
850, 880, 920 and 941 ps. To see the mended test in sign-off's build,
``signoff run --only bench`` ran once for each period at commit 6e7fba7
with a copy of the grade's design description in build/sigsweep, whose
clk period and bench runs (``+test=migration`` with a pclk phase) were
changed, and a copy of the grade's sign-off configuration naming it.
Every run passed:

.. code-block:: text

   clk (ns)  phase (ns)  distances            verdict
   0.850     3.3         7 8 9 10 6 9 10 6    BENCH PASS
   0.880     3.3         7 8 9 10 6 9 10 6    BENCH PASS
   0.892     0, 2.5, 5, 7.5  7 8 9 10 6 9 10 6    BENCH PASS (each)
   0.900     3.3         7 8 9 10 6 9 10 6    BENCH PASS
   0.920     3.3         7 8 9 10 6 9 10 6    BENCH PASS
   0.941     0, 2.5, 3.3, 5, 7.5  7 8 9 10 6 9 10 6    BENCH PASS (each)

These copies are not kept; the run is a check by hand, and the sweep of
``make test`` is run 24's.

6 Run 26: release 1.2.1
=======================

``make -j3 release CPUS=0-14 THREADS=10`` on a clean clone of commit
6e7fba7 with an empty build folder, on 15 cores and 47 GB, the sign-off
runs one at a time: 1 h 44 min from empty (``/usr/bin/time``: exit 0).
Runs 25 and 27's first attempt (section 7) ran beside its first hour;
the machine's memory in use peaked at 30.9 GB (sampled every 30 s). It
rebuilt release 1.0, the ECO and the grade to GDS, ran the protocol
models and every project check on the three layouts, built the
hand-off views and manifests of the three, and ran the three release
sign-off runs:

.. code-block:: text

   SIGNOFF PASS rhea_atu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   build/signoff/release/report.json: PASS, 34 checks, 0 listed in signoff/pending, 0 not passed
   SIGNOFF PASS rhea_atu_1120: 30 passed; not applicable: antenna, rebuilt, levels, faults
   build/g1120/signoff/release/report.json: PASS, 34 checks, 0 listed in signoff/pending, 0 not passed
   SIGNOFF PASS rhea_atu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   build/signoff/eco1_release/report.json: PASS, 34 checks, 0 listed in signoff/pending, 0 not passed

The grade's items that run 22 had listed now pass:

.. code-block:: text

   PASS  bench        16 of 16 items passed    (run/test=migration: BENCH PASS, clk 0.892 ns)
   PASS  coverage     3 of 3 items passed      lines 96.833 % (1009 of 1042), branches 96.162 % (451 of 469)
   PASS  mutants      2 of 2 items passed      all 29 of 30, control 19 of 20 (survivors 2 and 94)
   PASS  gatesim      24 of 24 items passed    synth and final test=migration: passes from seed1, seed2, seed3, ones

Its other figures are those of run 22: setup +11.6 / +122.9 / +180.0
ps and hold +23.4 / +17.2 / +12.0 ps at SS / TT / FF, IR 1.91 / 1.94 %,
81.14 mW, clock latency 261.0 ps, skew 49.0 ps, port skew 36.4 ps,
1.759 translations a cycle, read from its report. Its views and
manifest were built from its signed-off database (manifest of 13 views
at commit 6e7fba7, view check 0 failures).

The final DEFs and routed netlists, each equal to run 22's where run 22
recorded a sha256 (run 22's record gives the DEFs' leading and trailing
digits, and its build folder is gone):

.. code-block:: text

   e360554a8e65953220ca27844288871716ee839f13bd3ec738ea23921cb2e62a  flow/final.def        (1.0; run 8's)
   9d9aa4deb521f60c4c81d448028e3354a2fd2b5438a5b7835851e18ec826b9f3  eco1/flow/final.def   (1.1)
   a37e24d5e2147bbbddd4a40bf5e9692fb61e280d66f6c5b6aef8b8517ec010fa  g1120/flow/final.def  (grade)
   b5c51fb588dcd91108d83e11681ff60c169f4a12e0989608f52e8e5944207ec2  flow/final.v
   0423242b1ff4532a1729b621990157e573d3bc0b2e55d7d2e5dce21b6b835620  eco1/flow/final.v
   7c1c5953e5e1749127ed6efb0345d688d835715efb168e53381d3b54eda67852  g1120/flow/final.v

The release commit is tag ``rhea_atu-1.2.1``; the commits after
6e7fba7 change records, documents and comments in the start-edge
sweep's make files (``tools/sweep.mk``, ``grade/grade.mk``) only.

7 Run 27: CI
============

``.ci/run`` on a clean clone of commit 6e7fba7 (the release's build
inputs), with an empty HOME and three jobs of four threads on cores 10
to 14, beside run 26's first hour and run 25: it passed in 20 min 41 s.
Its log shows the start-edge sweep and its self-test as in run 24
(``start-edge sweep: PASS, 30 runs, 0 failures``), and every partial
sign-off run of the test ended PARTIAL with nothing failed.

Then ``.ci/run`` on a clean clone of commit 9b066cf (the records of
run 26 and the corrected comments of the sweep's make files), with an
empty HOME and three jobs of eight threads on 15 cores, the machine
otherwise idle: it passed in 13 min 16 s, with the same lines.


8 Run 28: the grade's figures recorded
======================================

The grade's rows of ``runs/signoff.csv``, which the sign-off record
check compares each run with, were those of run 15, made before the
port-buffer fix; runs 20, 22 and 26 lay within the check's 2 %. ``signoff
run signoff/rhea_atu_1120.toml --record`` in run 26's build (commit
6e7fba7, the same layout) wrote the figures of that layout into the
file, which the sign-off command generates and the project commits:

.. code-block:: text

   SIGNOFF PASS rhea_atu_1120: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   N/A   record       16 figures were written to runs/signoff.csv, not compared

Five rows changed (cell area 9207.94 to 9145.76 um2, hold slack 13.2 to
12.0 ps, power 80.96 to 81.14 mW, setup slack 16.6 to 11.6 ps, wire
length 558,570 to 556,901 um); the block's and the ECO's rows did not.
The run took 36 min.

9 Run 29: more DRC draws on the grade
=====================================

``make grade-drc-draws DRC_SEEDS="1 2 ... 20"`` in run 26's build
(commit 6e7fba7, the layout of runs 22 and 26), one sign-off DRC run at
a time, 4 to 5 min each: all twenty draws passed with no judged marker.
With the release run's sample they cover 234 of the die's 320 windows
(``2026-12-24-grade-drc-windows.txt``, made by the same target), against
210 after run 21's ten draws. The 86 windows left were drawn by none of
the twenty-one runs.
