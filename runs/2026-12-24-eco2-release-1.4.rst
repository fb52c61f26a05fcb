.. ------------------------------------------------------------------
.. 2026-12-24-eco2-release-1.4.rst  Release 1.4: metal-only ECO 2
.. ------------------------------------------------------------------

===================================================================
Runs 44 to 47: metal-only ECO 2 on the spare-cell base, release 1.4
===================================================================

1 Summary
=========

ECO 2 makes UNCORRECTABLE_LOCATION write-one-to-clear on the signed-off
layout of the spare-cell base of release 1.3.1 (final DEF sha256
7876b750..., rebuilt equal in this session), in the metal and via masks
alone ("Rhea-ATU metal-only ECO 2"). Eight spare gates of clusters 21
and 22 take the patch, two existing pins move, and 24 nets are routed
again; no cell is added, removed, moved or resized, and the clock and
supply wiring are the base's. The ECO's layout passes every sign-off
check but one: sign-off's frozen item layer/M1 counts the 20 VIA12 that
the ECO places on or takes off M1 pins as M1 changes, while the M1 mask
is unchanged. That item stands as a ``tool:`` row in signoff/pending,
so the level gives SIGNOFF OPEN in a whole run and does not pass the
release bars; the project's base-mask and layer comparisons stand in.

=====  =======  ====================================================================
Run    Commit   What
=====  =======  ====================================================================
44     46191fa  ``make eco2-build`` in the project's build (sources of 46191fa, the
                base rebuilt first) and the whole sign-off of the ECO with
                ``--record``, by hand; its rows are commit 95e4bfe
45     95e4bfe  The base and the ECO rebuilt by make in a new build folder (the
                machine had been restarted), sign-off's frozen and goals items
                alone, and ten DRC draws of sign-off on the ECO's layout (``make
                eco2-drc-draws``, seeds 1 to 10) with the table of the changed
                windows (section 5)
46     95e4bfe  ``make -k -j3 release`` on a clean clone (section 6)
47     95e4bfe  ``.ci/run`` (section 7)
=====  =======  ====================================================================

2 Patch and layout (run 44)
===========================

The ECO 2 RTL, synthesized with the base's script and settings, gives
44,783 cells against the base's 44,114, so the patch is made on the
base's routed netlist (the plan, section 3). ``eco/eco2_patch.py``
found every base net that the patch reads by its function, and the
patched cones of the 15 location registers equalled the resynthesized
ones over 131,072 vectors; before the patch the registers differed in
557 to 1,940 of them. With one input of g4 tied, the comparison failed
on the lost register (make's self-test).

::

    roles:
      write_n         _10183_            match           _28771_
      data0_n         _05617_            execute_n       _21765_
      data1_n         _05618_            found_n         _41692_
      valid_n         _10221_            reset_n         net8344 and 7 buffered copies
      valid           _40595_            lost_next_base  _45492_
      lost_n          _10222_
    address match nets: 1 true, 1 inverted; pins of the location logic that read it: 1
      moved _75807_/B1 (OA22x2_ASAP7_75t_L) from _37992_: inverted match, reaches 15 changed registers
    patch: 8 gates, 2 moved pins
    ECO 2 patch: PASS, 0 failed items

The layout stage took gates g3 to g8 into cluster 22 (8.6 um from the
cells that they join) and g1 and g2 into cluster 21 (13.3 um), screened
the slack and routed the 23 changed nets; the router moved one
neighbour. The stage gave the same database on four threads (a trial
before the make rules were committed) and on ten.

::

    input    net                       base_ps    cost_ps   computed   measured
    g1/A     _10183_                       new          -      347.4      345.2
    g2/A     _28771_                     205.9      -24.9      230.8      227.6
    g3/B     _05618_                       new          -      653.9      653.4
    g5/B     _40595_                     472.8       28.7      444.2      446.3
    g7/A     _41692_                     240.3       60.6      179.7      176.0
    g8/A1    _45492_                     246.7       93.9      152.8      150.8
    g8/B1    net8344                     434.9       39.6      395.3      392.8
    screen: floor 27.5 ps, 0 inputs below it
    changed nets: 23
    route: 0 DRC markers
    eco2: 8 gates on spares, 2 moved pins, 23 changed nets, 39 s

.. image:: ../doc/images/rhea_atu_eco2_reconnections.png

The picture (``eco/eco2_picture.py`` on the final DEF) shows the two
used clusters in red, the other clusters in green and the rerouted nets
in blue; the longest is a copy of the inverted reset, which runs north
from the clusters along the channel.

3 Sign-off of the ECO (run 44)
==============================

The whole run took 6,400 s beside other work and ended SIGNOFF OPEN
with 28 checks passed and frozen open on the tool row. Excerpts::

    OPEN  frozen       6 of 7 items passed, 359 s
            fail layer/M1: 20 changes: _05617_ (VIA12 new at 133.839 25.299), _10183_ (VIA12 new at
            133.731 43.245), ... and 15 more [open: tool: ...]
    PASS  goals        8 of 8 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 4095 s
    PASS  slack        45 of 45 items passed, 317 s
    PASS  clocks       16 of 16 items passed, 1637 s
    PASS  drc          3 of 3 items passed, 5110 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN rhea_atu_eco2 (not signed off): 28 passed; open: frozen; not applicable:
    antenna, rebuilt, levels, faults, record

The frozen items ports, pins, pin order, outline, clock tree and
base_layers showed 0 changes, and the goals read 0 cells added,
removed, resized and moved and 24 nets rerouted (at most 40). The table
compares the ECO with the base's run 40.

=========================================  ========================  ========================
Figure                                     Base (run 40)             ECO 2 (run 44)
=========================================  ========================  ========================
Setup WNS func, SS / TT / FF               +34.0 / +148.1 / +205.2   +31.1 / +147.8 / +205.2
Hold WNS func, SS / TT / FF                +28.9 / +22.2 / +14.2     +28.9 / +22.2 / +14.2
Setup WNS shift, SS                        +686.5                    +686.5
Clock latency / skew / port skew (ps)      262.4 / 46.2 / 30.6       262.4 / 46.2 / 30.6
Static IR, VDD / VSS                       1.75 / 1.80 %             1.75 / 1.80 %
Power at TT                                77.75 mW                  77.75 mW
Wire                                       583,257 um                583,548 um
Lines / branches                           96.8 / 96.2 %             96.8 / 96.2 %
Mutants, all / control; gatesim            29/30, 19/20; 24/24       29/30, 19/20; 24/24
=========================================  ========================  ========================

The worst setup path at SS moved from the response-ready input to
``fill_rsp_vnode[16]`` into miss-queue state at +31.1 ps; the cause of
its 2.9 ps against the base was not traced. The new paths into the
changed registers keep +150.8 ps of setup at SS and +28.2 ps of hold at
FF in the project's extraction (``make eco2-new-paths``). The bench,
coverage and mutants of this run read the ECO's testbench copies while
they were replaced by a newer state of the testbench patch during the
run, so those three results are not taken as final; the release run
covers the committed patch.

4 Metal-only checks (run 44)
============================

=========================================  ================================================
Check                                      Result
=========================================  ================================================
Clock and supply wiring against the base   pass: 1,172 clock nets, VDD and VSS unchanged;
                                           24 signal nets rerouted; fails on one clock
                                           segment moved
Base-mask comparison against the base's    pass, 0 differences (428,064 components, every
reference                                  base layer's merged shapes)
Per-layer GDS comparison                   pass: 12 of 38 layers changed (V1 to V6, M2 to
                                           M7), none below V1, 13 of 320 windows
Reserve with the used spares               pass: 8 used spares as their rows; the self-test
                                           fails on a row left tied and on a spare with no row
Distance to a cluster with a free spare    15.1 / 21.1 um; NOR2, AND2, AOI22, AO22 21.2 /
of each type                               29.1 um; pclk 12.3 / 17.3 um
LEF view                                   equal to 1.1's (sha256 25e9aca85fc477f3)
Scan shift, four-state reset, routed       pass, pass, proved
netlist to RTL
Clock tree, SLVT share, M7 / M6 tracks     pass, 20.8 %, 29.18 / 11.50 %
Path classes, project extraction           whole +23.3 ps setup at SS, +14.9 ps hold at FF
=========================================  ================================================

The layer comparison was seen to fail on a base copy with one M1 box
added (a check of the session before its make rule). The ECO 1 bench
failed on the ECO 2 RTL and the ECO 2 bench on the 1.1 RTL, and the
seven mutants of the new clear terms were caught (``eco/README.rst``,
section 6).

5 DRC windows (runs 44 and 45)
==============================

The layer comparison lists 13 of the 320 windows of the sign-off DRC
grid as holding a changed shape, removed ones included. Run 45 rebuilt
the base and the ECO by make in a new build folder (the base's final
DEF again ``7876b750...``, the ECO's ``33a36e9c...``, equal to run 46's)
and ran sixteen seeded DRC draws on the ECO's layout: seeds 1 to 10 by
``make eco2-drc-draws``, seeds 11 to 16 one at a time by the same
rule with ``DRC_SEEDS`` widened to 16. Every draw passed (3 of 3 items,
64 windows each, 526 to 638 s on four threads). The release run's own
sample (run 46) held none of the 13 windows; the draws checked all of
them, window 16,1 (a removed tie connection and M2 to M4 wires) only in
seed 16. The table, ``runs/2026-12-24-eco2-drc-windows.txt``, was
written by ``eco/eco2_drc_windows.py`` by hand over the release run's
drc folder and the sixteen draws::

    14,1  eco2_drc_seed12, eco2_drc_seed3, eco2_drc_seed5
    16,1  eco2_drc_seed16
    15,2  eco2_drc_seed8
    ...
    Changed windows not checked: none
    eco2 drc windows: 13 of 13 windows with ECO changes checked by 17 runs on the ECO's layout, 0 not checked

The draws 1 to 5 of the session that made run 44, whose folders were
lost when the machine was restarted, are not counted.

6 Release 1.4 (run 46)
======================

``make -k -j3 release CPUS=0-14 THREADS=10`` on a clean clone of
95e4bfe with ``build`` linked to an empty folder. A first start at
19:51 failed in ``make model`` (rumur was missing on the restarted
machine, Error 127); it was stopped, rumur was installed from its
Debian package and the run started again from an empty folder at
20:21. It ended after 11,828 s with exit 2, because the ECO level's
release verdict failed; make then left that level's pin-current and
new-path reports on the release parasitics, which were run by hand
afterwards with the rule's own commands.

The four earlier final DEFs equal run 42's::

    e360554a8e65953220ca27844288871716ee839f13bd3ec738ea23921cb2e62a  flow/final.def        (1.0)
    9d9aa4deb521f60c4c81d448028e3354a2fd2b5438a5b7835851e18ec826b9f3  eco1/flow/final.def   (1.1)
    a37e24d5e2147bbbddd4a40bf5e9692fb61e280d66f6c5b6aef8b8517ec010fa  g1120/flow/final.def  (grade)
    7876b750d658cae41a7e7104e54f5f8cd8d499cc67d6ead990503eafd1bcf05a  spare/flow/final.def  (base)
    33a36e9c16e6a337b1070e160b02e3ad15e6333ac8271bda3623fc713391c8c6  eco2/flow/final.def   (ECO 2)
    7deb6dbde45daec6b932a5257b1a33768e687407384a3178f0cd34aa089a6364  eco2/flow/final.gds
    25e9aca85fc477f32eed040ef82a70bae24c5154b7c4804404e702e67e004195  eco2/views/rhea_atu.lef (1.1's)

Verdicts::

    SIGNOFF PASS rhea_atu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rhea_atu_1120: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rhea_atu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rhea_atu_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    FAIL  frozen       6 of 7 items passed, 206 s
            fail layer/M1: 20 changes: _05617_ (VIA12 new at 133.839 25.299), _10183_ (VIA12 new at
            133.731 43.245), _10222_ (VIA12 new at 140.535 43.317), ... [open: tool: ...]
    PASS  goals        8 of 8 items passed, 0 s
    PASS  bench        16 of 16 items passed, 2701 s
    PASS  drc          3 of 3 items passed, 3063 s
            note: the deck ran on 64 of the die's 320 windows; --seed draws others
    SIGNOFF FAIL rhea_atu_eco2 (not signed off): 29 passed; failed: frozen; not applicable:
    antenna, rebuilt, levels, faults

The ECO level's figures in run 46 equal run 44's: setup +31.1 / +147.8
/ +205.2 ps and hold +28.9 / +22.2 / +14.2 ps at SS / TT / FF, shift
+686.5 ps, latency 262.4 ps, skew 46.2 ps, port skew 30.6 ps, IR 1.80 %,
77.75 mW, 583,548 um of wire, lines 96.8 % and branches 96.2 %, mutants
29 of 30 and 19 of 20, gatesim 24 of 24, 1.765 translations a cycle and
a hit latency of 9 cycles (as the base), cells 0 / 0 / 0 / 0 and 24 nets
rerouted. The other levels read:

==============  =======================  =====================  =====  =========
Level           Setup SS / TT / FF (ps)  Hold SS / TT / FF      Power  Wire (um)
==============  =======================  =====================  =====  =========
rhea_atu        +28.4 / +147.8 / +204.9  +20.3 / +13.1 / +6.2   76.54  571,806
rhea_atu_eco1   +27.5 / +148.7 / +204.7  +15.8 / +11.5 / +6.2   76.70  583,716
rhea_atu_1120   +11.6 / +122.9 / +180.0  +23.4 / +17.2 / +12.0  81.14  556,901
rhea_atu_spare  +34.0 / +148.1 / +205.2  +28.9 / +22.2 / +14.2  77.75  583,257
rhea_atu_eco2   +31.1 / +147.8 / +205.2  +28.9 / +22.2 / +14.2  77.75  583,548
==============  =======================  =====================  =====  =========

The new paths into the 15 changed registers, by ``eco/eco2_new_paths.tcl``
on the release run's parasitics: +178.8 ps of setup at SS (through the
AO22 of lost, ``u_config/location[10]`` to ``location[1]``) and +27.4 ps
of hold at FF. The pin currents at the M7 pins total 111.07 mA on each
rail, the largest pin 2.28 mA.

The loss of 2.9 ps at SS against the base was traced on the two
release runs' reports: the worst path is the same in both
(``fill_rsp_vnode[16]`` into ``u_miss_queue/state[21]``, with the same
cell delays to 0.1 ps), and the five worst input-port paths all read
2.9 to 3.0 ps less while the five register-to-register paths of the
report kept their slack to 0.1 ps.
Sign-off counts port budgets from the mean clock arrival at the
registers, with a register's clock pin as the reference. In the base
that reference was ``u_bank1/u_read/stage6_data_word[221]`` at
283.3 ps, in the ECO ``u_bank0/u_maintenance/data_buffer[59]`` at
286.3 ps, and the budgets count from it, so the 2.9 to 3.0 ps are the
difference between the two references. The clock nets on the way to
the ECO's reference have the same extracted capacitance in both runs.
The ECO's rerouted wires changed the extraction of 1,326 nets (316 by
more than 0.01 fF, 37 clock nets by at most 0.26 fF, among them the
gated clock of the base's reference by 0.0007 fF). Why the reference
moved between two registers 3 ps apart was not found: it was read from
the two runs' budgets (``effective.sdc``) and parasitics only, and how
the command picks the register was not examined.

7 CI (run 47)
=============

``.ci/run`` on a clean clone of 95e4bfe, under ``env -i`` with an empty
HOME and PATH /usr/local/bin, /usr/bin and /bin, four threads on cores
10 to 14, beside the first start of run 46 (below) and the ECO's build
of run 45: exit 0 after 1,331 s (22 min). It ran the same test set as
release 1.3.1 (``make test``; the ECO level was not part of it). Each
sign-off step ended PARTIAL with 0 items not passed; the lock item is
not applicable in a clone outside the project's folder. Excerpts::

    start-edge sweep: PASS, 30 runs, 0 failures
    start-edge self-test: PASS, the swapped runs give: start-edge sweep: FAIL, 8 runs, 8 failures
    floorplan self-test: PASS, the check failed on a die widened by 0.27 um
    equivalence: PASS, 3_global_place.v equals the RTL (12 s)
    figures: bench_translations_per_cycle=1.765 bench_miss_rate=0.0245 bench_hit_latency_cycles=9
    build/signoff/function/report.json: PARTIAL, 5 checks, 0 listed in signoff/pending, 0 not passed
    exit 0 seconds 1331

8 Not done or unchecked
=======================

* Sign-off's frozen layer/M1 stays open on the tool row, so
  ``rhea_atu_eco2`` is not signed off by the command.
* The ECO 2 bench is not part of make test, because sign-off compiles
  its main process in about 2,200 s.
