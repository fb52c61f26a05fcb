.. ------------------------------------------------------------------
.. 2026-12-25-eco3-release-1.5.rst  Release 1.5: functional ECO 3
.. ------------------------------------------------------------------

=====================================================================
Runs 49 to 54: functional ECO 3 on release 1.4, release 1.5
=====================================================================

1 Summary
=========

ECO 3 repairs two faults of release 1.4 and every earlier level. With
SCRUB_INTERVAL = 1 the scrubber's force register was loaded with
``grant ? interval == 1 : countdown <= 1``, so it rose again in the
cycle after each forced read and stayed high; a forced read outranks new
requests, which never age, so the bank answered no new request. The
scan mode held scan_en at 1 by case analysis, as the functional mode
held it at 0, so no path from scan_en to an SE pin was timed in any
mode. The ECO clears the force in the cycle after every scrub grant and
times scan_en in its own scan-mode constraints. It is a functional ECO
on release 1.4's routed database: four cells added, nothing of release
1.4 moved, and the level ``rhea_atu_eco3`` signed off.

=====  =======  ====================================================================
Run    Commit   What
=====  =======  ====================================================================
49     0859ca9  Sign-off's sdc, constrained, exceptions and slack checks of four
                forms of the ECO's scan-mode constraints, on the spare-cell base's
                layout (section 3); the commit holds the last form
50     0859ca9  The ECO 3 testbench in builds with sign-off's Verilator flags, on
                the ECO 3 RTL and on the release 1.4 RTL (section 4)
51     268ff9e  Probe simulation of the ECO 3 RTL for the cycle figures of the
                interface specification (section 5)
52     0859ca9  ``make eco3 eco3-path-classes`` in the project's build and the whole
                sign-off of the ECO with ``--record``, by hand; its rows are commit
                9cfceaf (section 6)
53     9cfceaf  ``make eco3-release`` in a clone (section 7)
54     9cfceaf  ``.ci/run`` (section 8)
=====  =======  ====================================================================

2 Patch and layout
==================

The scrub grant is no named net of the routed netlist. The D pin of the
stage 4 scrub flag carries the grant ANDed with the inverse of the
bank's reset, and forced_hold's D logic is 0 in reset, so ANDing that D
logic with the inverse of the flag's D net gives the ECO 3 next state
exactly. The layout stage adds an INVx1 and an AND2x2 in each bank with
every other cell locked and routes the changed nets incrementally. The
stage's report on the project's build:

::

    cells_added          4
    cells_moved_1_4      0
    nets_routed          8
    drc_markers          0
    SS       setup WNS    28.9 ps  hold WNS    27.4 ps  (whole design)
    FF       setup WNS   200.8 ps  hold WNS    14.9 ps  (whole design)
    u_bank0/u_scrubber/forced_hold$_SDFF_PP0_/D      setup    189.6  hold     86.7
    u_bank1/u_scrubber/forced_hold$_SDFF_PP0_/D      setup    191.3  hold     90.5

Before the patch the same D pins had +237.5 and +240.1 ps of setup at
SS. Sign-off counts 14 rerouted nets against the stage's 8: it also
counts nets whose wires the router moved beside the changed ones. The
routed equivalence check proved the ECO's netlist equal to the ECO 3
RTL in 9 s; the same check of release 1.4's netlist against the ECO 3
RTL failed (eqcheck exit 2, no relation between the registers found
after 97 s).

3 Scan-mode constraints (run 49)
================================

Four forms were run through sign-off's timing checks on the spare-cell
base's layout, whose scan-enable network release 1.4 keeps. scan_en also
reaches the SE pins of the pclk chain, where the common crossing bound
of 941 ps cannot hold a 4 ns input delay.

====  ===========================================================  ==========================================
Form  scan_en delays and exceptions                                Sign-off
====  ===========================================================  ==========================================
A     clk and pclk (-add_delay); false paths between the clocks    exceptions: the two false paths match no
      through the port                                             path; constrained: the cross-clock paths
                                                                   have no bound
B     as A, max delay of 10 ns through the port's net              the timer crashed (signal 11 in
                                                                   ExceptionThru::matches)
C     as A, max delay of 10 ns through the loads of the port's     exceptions: the two bounds match no path
      net
D     clk only; max delay of 10 ns from the port to pclk           slack, sdc, constrained, exceptions pass
====  ===========================================================  ==========================================

Form D is committed. The project's timing of release 1.4's layout with
it, on the project's extraction, gave +4,008.7 ps of setup at SS and
+21.9 ps of hold at FF at the SE pins. With
scan_en free the functional data paths are timed in the scan mode too,
at the 10 ns period, and pass; no exception sets them aside.

4 Testbench (run 50)
====================

The testbench patch was written from the specification by a helper that
did not write the mend. Its two phases, at the end of the registers run,
are described in eco/README.rst, section 9. On the release 1.4 RTL the
registers run fails with

::

    BENCH FAIL cycle 21767: case 1: no response within 10 cycles of the hit accepted at edge 21756
    BENCH FAIL cycle 22260: case 2: 29 requests held and 0 presented 77 cycles after the stream stopped at edge 22183

and every other run passes; on the ECO 3 RTL all twelve runs pass (case
1 at t + 9, case 2's last answer at s + 63). The ECO 2 bench passes all
twelve runs on the ECO 3 RTL.

5 Cycle figures of the specification (run 51)
=============================================

A probe bench around the ECO 3 RTL, run in the simulator and not kept
in the repository, measured the figures that the interface
specification now gives; the extra edge for a synchronizer that
resolves late is reasoning, since the simulation has no metastability.

==========================================================  ==================================
Case                                                        Seen
==========================================================  ==================================
Readies after rst_n rises, 20 release phases                first high at the 260th clk edge
DOMAIN read with setup at the k-th pclk edge after rst_n    k = 1: 1 (15 of 15); k = 2: 0 in 12
falls, 15 phases                                            of 15; k >= 3: 0
PREADY wait, main-domain read or write, 40 phases           3 cycles; 4 back to back with psel
                                                            held (30 phases)
First access after presetn, setup at once, 40 phases        ends at the 15th pclk edge
Access open when rst_n falls, 40 fall times                 PSLVERR and end 32 to 39 ns after
                                                            the fall, or a normal end when
                                                            already answered
Find of a lookup accepted at edge t (tag field, data word)  location at t + 8, count at t + 9
==========================================================  ==================================

6 Layout and whole sign-off (run 52)
====================================

``make eco3 eco3-path-classes`` built the ECO from 0859ca9's sources
(final DEF sha256 2b6900b2...), and every project check passed. The
whole sign-off with ``--record`` gave SIGNOFF PASS, 29 checks passed:

::

    PASS  frozen       5 of 5 items passed, 221 s
    PASS  slack        45 of 45 items passed, 189 s
    PASS  bench        16 of 16 items passed, 3692 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS rhea_atu_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=============================  ==================  ==================
Figure                         Release 1.4 (46)    ECO 3 (52)
=============================  ==================  ==================
Setup WNS func SS / TT / FF    +31.1 / +147.8 /    +31.1 / +148.4 /
                               +205.2 ps           +206.8 ps
Hold WNS func SS / TT / FF     +28.9 / +22.2 /     +28.9 / +22.2 /
                               +14.2 ps            +14.2 ps
Setup WNS shift SS             +686.5 ps           +686.5 ps
Timed endpoints                43,690              54,237
Power, workload at TT          77.75 mW            77.75 mW
Wire                           583,548 um          583,574 um
IR VDD / VSS                   1.75 / 1.80 %       1.75 / 1.80 %
Clock latency / skew / port    262.4 / 46.2 /      262.4 / 46.2 /
skew                           30.6 ps             30.6 ps
=============================  ==================  ==================

On sign-off's parasitics of this run the project's timing gave scan_en
1.82 ns from the port to the last SE pin at SS, setup +4,046.8 ps at
the clk registers, +3,839.3 ps against the pclk chain's bound, and hold
+22.0 ps at FF.

7 Release run (run 53)
======================

The build folder of this run was made empty and filled by ``make eco3
eco3-path-classes`` in a fresh clone of aa5e1df (29 min, eight threads
on cores 8 to 15, beside run 52). The release sign-off then ran in a
clone of 9cfceaf beside the shared lock, with that build folder linked
as build/: 9cfceaf changes no build input of aa5e1df (it adds the rows
of runs/signoff.csv), and make redid no stage, only the protocol
models. ``make eco3-release`` ran the sign-off under the release bars
in 78 min on eight threads, beside ten DRC draws: SIGNOFF PASS, 30
checks passed, nothing listed, record within its bounds.

::

    PASS  frozen       5 of 5 items passed, 247 s
    PASS  bench        16 of 16 items passed, 1564 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rhea_atu_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal run 52's (setup +31.1 / +148.4 / +206.8 ps, hold
+28.9 / +22.2 / +14.2 ps, shift setup +686.5 ps, 77.75 mW, IR 1.75 /
1.80 %, 14 nets rerouted). The final DEF equals run 52's (sha256
2b6900b2...), and the layouts that the ECO builds on equal run 46's:
1.0 e360554a..., 1.1 9d9aa4de..., the spare-cell base 7876b750... and
release 1.4 33a36e9c.... The GDS (c260b7c8... here) has the size of run
52's and differs from it in 1,248 bytes, all in the date fields of the
library and structure records.

The ten DRC draws of ``make eco3-drc-draws`` (seeds 1 to 10) on run
52's layout, with the whole and release samples, checked 211 of the 320
windows, all clean. The rerouted and new nets run through 18 windows;
16 of them were checked, the three that hold the new cells among them.
Six more draws (seeds 11 to 16, after the release run) brought the
count to 227 windows, all clean, and left the same two windows of
rerouted wires, (12,12) and (12,13), unchecked (section 9).

8 CI (run 54)
=============

``.ci/run`` on a clean clone of 9cfceaf in /work with ``env -i``, an
empty HOME and eight threads on cores 8 to 15, beside run 53: exit 0
after 855 s. The ECO level's check read "PASS design 14 of 14 items
passed".

9 Not checked
=============

* The four earlier layouts were rebuilt in run 53 with final DEFs equal
  to run 46's (1.0 e360554a..., 1.1 9d9aa4de..., base 7876b750...,
  release 1.4 33a36e9c...) but not signed off again; the grade was not
  rebuilt.
* The hold of scan_en at the pclk chain's SE pins, a crossing.
* Case 1's bound of t + 10 with a forced read in the hit's cycle.
* DRC windows (12,12) and (12,13), through which rerouted nets of the
  ECO run, were checked by none of the whole and release samples and
  sixteen draws.
