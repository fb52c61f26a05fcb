.. ------------------------------------------------------------------
.. 2026-12-22-whole-signoff.rst  First whole sign-off runs in both modes
.. ------------------------------------------------------------------

=====================================
First whole sign-off runs, both modes
=====================================

1 Runs
======

Both runs are ``signoff run signoff/rhea_atu.toml`` in full, in the
modes func and shift at SS, TT and FF, on a layout rebuilt from an
empty build folder with ``make final route`` (8 threads).

======  =======  ==========================================  =======  ========
Run     Commit   Layout                                      Time     Verdict
======  =======  ==========================================  =======  ========
4       f5e5ae8  as in run 3                                 27 min   FAIL
5       319de0f  reset bypass of kit cells, port buffers     28 min   OPEN
======  =======  ==========================================  =======  ========

Run 5 was made with ``--record``, which wrote ``runs/signoff.csv``.

2 Misses of run 4, by class
===========================

**Structure.** ``fill_req_id[4]`` is constant, because the walk
identifier is sized for 24 miss-queue entries and 16 are built, and
``paddr[1:0]`` is not read, because the registers are 32-bit words.
Both are as specified and are now listed under ``[[allow]]`` with their
reasons.

**Crossings.** 2,102 crossings had no entry. Nine were the handshake
between pclk and clk and the two reset ports, which needed entries. The
other 2,023 ran from rst_n straight to clk registers while test_mode was
held low. Synthesis had mapped the test bypass of the reset
synchronizer as ``OA222`` with a consensus term, ``(A1 + r)(B1 + x)(r +
x)``, in which the constant on test_mode blocks neither input, so the
raw reset stayed structurally connected. The bypass is now built from
kit cells (an ``AO22`` and two inverters), where test_mode closes the AND
gate of the raw reset. presetn, which the interface specification makes
asynchronous, had been timed as a plain APB input and is now bounded
like rst_n.

**Electrical.** 100 ports met logic with no buffer, because the flow
had no port buffering. ``buffer_ports`` before repair added 313 input
and 252 output buffers.

**Gate simulation.** Every run failed on the routed netlist from one of
the three random starts, at cycle 1, with a response that was never
requested. The response port was judged from time 0, before the first
reset had reached it. The testbench now judges responses only after
rst_n has been low for more than two edges, the condition its reset
checks already used. All 48 gate runs then passed on the same netlist.

**Record.** No ``runs/signoff.csv`` existed yet.

3 Figures
=========

The table compares the two runs.

===================================  ===============  ===============
Figure                               Run 4            Run 5
===================================  ===============  ===============
Die (um)                             191.376x159.840  191.646x159.570
Core (um)                            189.216x157.680  189.486x157.410
Utilization (sign-off, macros in)    58.8 %           58.8 %
Synthesized cells                    44,418           45,072
Setup WNS func SS / TT / FF (ps)     +24.8 / +144.8   +28.4 / +147.8
                                     / +203.3         / +204.9
Hold WNS func SS / TT / FF (ps)      +14.5 / +10.1    +20.3 / +13.1
                                     / +4.0           / +6.2
Setup WNS shift SS / TT / FF (ps)    +694.5 / +768.8  +707.9 / +782.5
                                     / +810.2         / +825.3
Hold WNS shift SS / TT / FF (ps)     +14.5 / +10.1    +20.3 / +13.1
                                     / +4.0           / +6.2
TNS, every mode and corner           0                0
Clock latency SS (ps), skew (ps)     249.6, 54.8      256.7, 47.3
IR drop VDD / VSS                    1.80 % (worst)   1.76 / 1.80 %
Power, workload at TT (mW)           76.8             76.5
Crossings found                      2,102            83, all listed
Gate runs passed                     12 of 24         24 of 24
Mutants, all / control               25 of 30 /       25 of 30 /
                                     16 of 20         16 of 20
Verdict                              FAIL             OPEN
===================================  ===============  ===============

The die grew by 0.27 um in x and shrank by 0.27 um in y, because the
floorplan sizes the core from the synthesized area at 52 % and 1.2:1,
and the new bypass cells and the re-mapped reset logic added 654 cells.

4 What stays open
=================

After run 5, mutants were 25 of 30 over all modules, one short of the
bar of 26, with the control bar (14 of 20) met. The testbench was then
strengthened (section 5).

The macro Liberty is typical only, so every slack through a macro, the
power and the IR drop are estimates. The derived kit has one set of RC
rules, so the slow and fast corners share wire parasitics. The DRC deck
ran on 64 of the 320 windows of the die, drawn by sign-off.

5 Release run
=============

Run 6 is ``make signoff`` on a fresh clone at commit b45d123, with an
empty build folder. It rebuilt the block to GDS and ran, before the
sign-off command, the placement IR and floorplan checks, the track
shares, the clock tree check, the GDS layer check, the SLVT share, the
hand-off views with their check, the scan shift simulation and its
self-test, the four-state reset simulation and its self-test, and the
equivalence proof of the routed netlist. The layout came out identical
to run 5's (the same slack in every stage report). The testbench of
commit 85e0009 catches more mutants, and the N/A checks are now taken
as judged by the make verdict. The sign-off summary reads:

::

    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rhea_atu: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

=========================  ====================  ====================
Figure                     Run 5                 Run 6
=========================  ====================  ====================
Mutants, all               25 of 30              27 of 30
Mutants, control           16 of 20              18 of 20
Survivors                  2, 10, 13, 18, 28;    2, 13, 18;
                           94, 97, 99, 101       94, 101
Verdict                    OPEN                  PASS
=========================  ====================  ====================

Every other figure of run 6 equals run 5's within the record's 2%.

The five N/A checks had nothing to judge: nothing is frozen, the kit has
no antenna rules, no view is rebuilt, there is no hardened sub-block and
no project fault is listed. Not checked in run 6: the 256 DRC windows
that sign-off did not draw, and separate slow and fast RC corners, which
the kit does not give.
