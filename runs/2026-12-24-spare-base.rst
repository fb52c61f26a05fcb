.. ------------------------------------------------------------------
.. 2026-12-24-spare-base.rst  Release 1.3: the spare-cell base
.. ------------------------------------------------------------------

===============================================
Runs 30 to 38: the spare-cell base, release 1.3
===============================================

1 Summary
=========

Release 1.3 adds the spare-cell base ``rhea_atu_spare`` (block
specification, section 13): the 1.1 RTL laid out afresh at 941 ps with
55 clusters of spare cells (1,065 cells, 141.2 um2) inserted after the
scan swap and fixed before global placement. Runs 30 to 35 are the
layout trials, all at ten threads; run 36 is the whole sign-off of the
chosen layout with ``--record``; run 37 is ``make release`` on a clean
clone; run 38 is ``.ci/run``.

Run 36 gave SIGNOFF PASS for ``rhea_atu_spare`` on the chosen layout
(29 passed) and recorded its figures. Run 37 gave SIGNOFF PASS under the release bars at all four levels with nothing listed, the three earlier layouts equal to run 26's and the base's equal to run 36's. The base meets
every sign-off limit of the block with nothing listed, and its hold at
FF is +14.1 ps; its worst setup at SS is +26.1 ps, 1.4 ps under the
+27.5 ps of release 1.1 that the issue asks the base to keep, after
three different attempts (section 3).

2 Layout trials
===============

Runs 30 to 32 ran scripts and settings not yet committed, on commit
6f129d0; commits b9dd99b and 21a095d took them with run 32 A's
settings. The variants of run 35 ran on commit 44cc31a with flow and
settings changes that commit 2797443 took with run 35 G's settings.
Every trial started from the same synthesis, floorplan, scan swap and
reserve (the spare database and the global placement of runs 32 and 33
are byte for byte equal). Setup is at SS and hold at FF in the
functional mode; "flow" figures are the ECO stage's own report on the
project's extraction, "sign-off" figures come from ``signoff run
--only slack,parasitics,corners`` (with ``clocks,electrical`` for run
35) on the trial's layout through a copy of the configuration that
names its build folder.

=====  ==============================================  =================  =================  =========================================
Run    Settings beyond the base's first                Flow setup / hold  Sign-off           Result
=====  ==============================================  =================  =================  =========================================
30     setup aim +35 ps (tree, route), ECO below       +12.9 / +15.0 ps   not run            fill ports into the miss queue at
       +30 ps, hold to 14 ps                                                                 +11.5 ps (project classes)
31     and repair area per period 10, useful skew      +14.9 / +15.0 ps   +16.8 / +14.4 ps   own clock tree check FAIL: skew 83.0 ps
       for registers under +25 ps                                                            at SS (limit 80), insertion 349.4 ps
32 A   useful skew under +15 ps                        +28.1 / +15.0 ps   +29.6 / +14.1 ps   clock tree check pass
32 B   as A, hold 12 ps (ECO below 11 ps)              +23.1 / +13.4 ps   +28.2 / +12.8 ps   no gain; A kept
33     A in the project's build (commit 21a095d)       +28.1 / +15.0 ps   (run 34)           final DEF equal to 32 A; own checks pass
35 C   and every port buffer held through the          tree: -10.9 ps     not run            stopped after the tree
       placement's setup repair
35 D   and each folded port buffer given back          +7.5 / +15.0 ps    not run            fill paths carry three hold buffers
                                                                                             (60 ps)
35 E   D, useful skew only before the mean arrival     tree: -21.4 ps     not run            no register qualified; stopped
35 F   D, delayed arrival capped 30 ps over the mean   +13.0 / +15.0 ps   +25.3 / +13.7 ps   \-
35 G   D, delayed arrival capped 20 ps over the mean   +21.4 / +15.0 ps   +26.1 / +14.1 ps   clocks (port skew 30.5 ps) and
                                                                                             electrical pass; chosen
=====  ==============================================  =================  =================  =========================================

Run 34 was the whole sign-off of run 33's layout with ``--record``: it
passed 27 checks and failed two. The clocks check found
``u_miss_queue/stale[15]`` clocked 50.3 ps after the mean arrival of
the 3,770 port registers at SS, over the bar of 47.05 ps (5 % of the
period): the useful skew step had delayed a register that was already
late. The electrical check found ``req0_valid`` meeting logic with no
buffer: the setup repair at placement had folded its port buffer into
an AND2 gate, as in the grade's run 15. Its rows of
``runs/signoff.csv`` were not kept.

The fixes of run 35 follow those two causes: a folded port buffer is
given back with its master right after the placement's repair (two
ports, req0_valid and rsp0_ready), and a delayed register's late arrival
is capped above the mean of the clk registers. Holding all 578 port
buffers through the repair, as the grade does, cost 20 ps at the tree
stage (C); a rule that delays only registers clocked before the mean
found none (E), since the fill ports' registers in the north strip are
clocked after it.

3 Why the base stays under +27.5 ps
===================================

The four worst setup paths of run 35 G in sign-off are port paths:
``rsp1_ready`` into ``allocate_index[0]`` of request table 1
(+26.1 ps), ``fill_rsp_valid`` into ``u_config/increments[15]``
(+26.5 ps), ``fill_rsp_vnode[16]`` into the clock-gate enable of
miss-queue entry 7 (+27.2 ps) and ``fill_req_ready`` into
``stale[9]`` (+27.5 ps). Each carries the port's budget (425 and
470 ps of the 941), a chain of buffers and inverters that the repair
builds for the port's fanout, and on the fill paths hold buffers for
the 14 ps hold aim, since the fill ports' minimum input delay is zero
and their registers are clocked after the mean (three hold buffers,
60 ps, on the worst fill path of run 35 D). Three different attempts
were made on these paths: a higher setup aim with more area allowed for
the repair (runs 30 and 31), useful skew on their capture registers
(runs 31, 32 and 35, bounded by the tree's skew limit and sign-off's
port skew), and a lower hold aim (run 32 B). The best layout that
passes every sign-off check, run 35 G, reads +26.1 ps, 1.4 ps under
release 1.1's +27.5 ps; the target stays open (README).

4 The chosen layout and its checks
==================================

The settings of run 35 G went into ``spare/settings_spare.tcl``
(commit 2797443), and ``make spare-final spare-route`` in the
project's build at ten threads rebuilt that layout byte for byte
(final DEF sha256 e9c74085...eaa, equal to run 35 G's). ``make
spare-checks spare-views`` then gave, on that layout:

.. code-block:: text

   reserve check: PASS, 55 clusters, 1065 spare cells, 0 failed items
   PASS  tied pins      1890 gate inputs and spare D pins on their cluster's tie nets, 825 gate outputs open
   PASS  flop pins      130 spare flops with CLK on a leaf net of their clock, SE on scan_en, SI and QN on the scan links
   PASS  distance clk   55 complete clusters with clk flops; largest distance from all rows: 15.1 um straight at (190.6, 52.5) (limit 15.5), 21.1 um along the axes (limit 21.5)
   PASS  distance pclk  10 complete clusters with pclk flops; largest distance from rows of the south strip: 12.3 um straight at (190.6, 16.3) (limit 15.5), 17.3 um along the axes (limit 21.5)
   reserve self-test: PASS, the check failed on a spare input untied and on a cluster removed
   untied.txt:FAIL  tied pins      ... tie net spare_c00_lo (low): missing ['spare_c00_invx2_0/A'] extra []
   dropped.txt:FAIL  clusters       54 clusters, the specification's grid has 55
   base-layer self-test: PASS, the comparison passed on the base and failed on a cell moved in the DEF and in the GDS
   LEF view: PASS, build/spare/views/rhea_atu.lef equals build/eco1/views/rhea_atu.lef (sha256 25e9aca85fc477f3); a copy with one pin moved differs
   scan shift: PASS (chains 0 to 14 of 685 or 686 flops, chain 15 of 109)
   reset four-state: PASS
   equivalence: PASS, final.v equals the RTL (14 s)
   clock tree check: PASS (SS clk 266.8 to 324.0 ps, skew 57.2 ps)
   slvt share 21.0% (target under 25%, limit 28%)  PASS
   one-gate fix: 52 to 61 ps at SS
   views check: PASS, 0 failures

The same make, through the LEF comparison, rebuilt release 1.0 and the
ECO with the final flow scripts: their final DEFs kept run 26's sha256
(e360554a...2e62a and 9d9aa4de...b9f3).

Run 36 is ``signoff run --record`` of the whole configuration on that
layout, through a copy of ``signoff/rhea_atu_spare.toml`` that names
run 35 G's build folder (same file name, so the same level name), on
fifteen cores beside the project's checks: 40 min 20 s.

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  frozen       4 of 4 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rhea_atu_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: setup +26.1 / +140.2 / +196.3 ps (SS, TT, FF), hold +28.9 / +22.2 / +14.1 ps,
            shift setup +686.6 ps at SS, port skew 30.5 ps, clock latency 262.4 ps, skew 46.0 ps,
            IR 1.75 % (VDD) / 1.80 % (VSS), power 77.77 mW, 43,988 cells (size), 16 bench runs,
            lines 96.8 %, branches 96.2 %, mutants 29 of 30 and 19 of 20, gatesim 24 of 24

Its rows of ``runs/signoff.csv`` are commit ed251fb.

5 Release 1.3 (run 37)
======================

Run 37 is ``make -j3 release CPUS=0-14 THREADS=10`` on a clean clone of
commit f59c7bf with an empty build folder, started at 06:38. It rebuilt
release 1.0, the ECO, the grade and the base; the four final DEFs have
these sha256 (the first three equal run 26's, the fourth run 36's):

.. code-block:: text

   e360554a8e65953220ca27844288871716ee839f13bd3ec738ea23921cb2e62a  flow/final.def        (1.0)
   9d9aa4deb521f60c4c81d448028e3354a2fd2b5438a5b7835851e18ec826b9f3  eco1/flow/final.def   (1.1)
   a37e24d5e2147bbbddd4a40bf5e9692fb61e280d66f6c5b6aef8b8517ec010fa  g1120/flow/final.def  (grade)
   e9c74085b06d8e2c114ae152a9fa25c0a5ff37057d7a7e7b1183583761837eaa  spare/flow/final.def  (base)

The base's make step stopped twice, on rules that a build already
holding their inputs had never exercised: the reserve picture named the
floorplan report, which no rule makes by name (commit b83ab3c makes it
wait for the floorplan stage), and the fix-cost step wrote its log into
a folder not yet made (commit 3bbd85c). Both commits change
``spare/spare.mk`` only. The clone was moved to 3bbd85c (``git pull``)
while the first make still ran the release sign-offs it had started,
``make -j3 spare-layout`` rebuilt the base in the same build folder
(12 min 7 s; final DEF as above) with every own check, and ``make
spare-release`` ran its release sign-off. The sign-offs of the block,
the grade and the ECO come from the first make at f59c7bf, whose build
inputs for those levels equal 3bbd85c's. The first make ran from 06:38 to 08:31 (1 h 53 min 34 s, exit 2 on the base's step); the base's release run ended at 09:08 (exit 0), 2 h 30 min after the start. A last ``make -j3 release`` in the clone at 3bbd85c then checked every target against its stamps.

The clone lay outside the folder that holds the specification's lock,
so the release runs of the block and the grade, which started first,
found no lock to compare (N/A). The lock was then made reachable from
the clone, and the ECO's and the base's release runs compared it
(PASS); ``signoff run --only lock`` of the block and the grade in the
same clone passed too.

.. code-block:: text

   SIGNOFF PASS rhea_atu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rhea_atu_1120: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS rhea_atu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rhea_atu_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed (against run 36's rows)

The base's release figures equal run 36's: setup +26.1 / +140.2 /
+196.3 ps and hold +28.9 / +22.2 / +14.1 ps at SS, TT and FF, shift
setup +686.6 ps, IR 1.80 %, power 77.77 mW, clock latency 262.4 ps,
skew 46.0 ps, port skew 30.5 ps, lines 96.8 %, branches 96.2 %, 1.765
translations per cycle, 44,104 synthesized cells. Its views, the
spare-cell table and the base-mask reference were built in the same
build folder from the signed-off layout.

6 CI (run 38)
=============

``.ci/run`` on a clean clone with an empty HOME, four threads on cores
10 to 14: at commit 44cc31a beside runs 34 and 35, pass in 26 min 29 s;
at commit f59c7bf beside run 37, pass in 23 min 6 s. Both ran the
base's lock and design check (the lock not applicable there, since the
clone had no lock beside it) and its same-sources check with the rest
of ``make test``.
