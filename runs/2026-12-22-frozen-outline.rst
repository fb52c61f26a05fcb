.. ------------------------------------------------------------------
.. 2026-12-22-frozen-outline.rst  Sign-off at the frozen outline
.. ------------------------------------------------------------------

===============================
Sign-off at the frozen outline
===============================

1 Run
=====

Run 7 is ``make signoff`` on a fresh clone at commit 17f86e1, with an
empty build folder and eight threads on eight pinned cores. It is the
first run in which the die is a fixed setting of the flow (191.646 x
159.570 um, core 189.486 x 157.410 um) instead of being sized from the
synthesized area, and the first under the locked outline goal of at
most 30,581 um2 of die.

The sign-off summary reads:

::

    PASS  slack        45 of 45 items passed, 277 s
    PASS  crossings    8 of 8 items passed, 391 s
    PASS  gatesim      24 of 24 items passed, 1622 s
    PASS  ir           2 of 2 items passed, 1792 s
    PASS  mutants      2 of 2 items passed, 1808 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rhea_atu: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

2 Layout against run 6
======================

Synthesis gave the same netlist as run 6, byte for byte, and the
floorplan stage wrote the same floorplan report. The routed DEF
(``final.def``) and the routed netlist (``final.v``) of run 7 are
identical to run 6's files, byte for byte, so the layout is the same
cell for cell, with the same placement, wiring and fill. The two GDS
files differ in their bytes but not in content: KLayout's layout
comparison of the two found them identical, and the difference lies in
the date fields of the stream header. Every layout figure of run 6
therefore holds for run 7.

The goal item reads ``die_area_um2: 30581 (at most 30581)``. Of the 94
figures in the two sign-off reports, only the simulator's run time
differs, and every item's text is the same apart from its folder. The
main figures, equal in both runs, are as follows.

==================================  ======================================
Figure                              Runs 6 and 7
==================================  ======================================
Die area                            30,581 um2 (191.646 x 159.570 um)
Synthesized cells                   45,072
Setup WNS func SS                   +28.4 ps
Hold WNS func FF                    +6.2 ps
Power, workload at TT               76.54 mW
Translations per cycle, latency     1.765, 9 cycles
Mutants, all / control              27 of 30 / 18 of 20
Whole run, from an empty folder     40 min 39 s (run 7)
==================================  ======================================

The floorplan self-test of the same run widened the die by 0.27 um
(one row height) and the floorplan check failed on it, at the outline
and at the pin sides:

::

    FAIL  outline/die      die 191.916 x 159.570 um at (0.000, 0.000), frozen 191.646 x 159.570
    FAIL  pins/sides       583 signal pins, 168 off their edge, such as rsp0_epoch[0] on inside, wants east

3 Global routing and congestion
===============================

The route stage repairs timing on the global routes and then routes
incrementally, so the overflow that detailed routing starts from is
that of the incremental session. ``make congestion`` reads it back from
the saved database. Against the derated capacity (a 25 % adjustment on
every layer, with the blockages), 3,061 tracks overflow on 2,730 gcell edges, and no edge is short
of real tracks. Detailed routing ended with no marker. The tightest area
is (169.9, 95.8) to (172.1, 98.0) um at 116 % of what detailed routing
can fill, and 2.7 % of the die is above 100 %.

The global router reports the overflow by layer, as follows.

=====  ==========  =========  ========  ========  =========
Layer  Direction   Resource   Demand    Usage     Overflow
=====  ==========  =========  ========  ========  =========
M2     horizontal  518,778    113,198   21.8 %    42
M3     vertical    695,837    323,782   46.5 %    1,373
M4     horizontal  501,222    184,163   36.7 %    131
M5     vertical    197,714    58,218    29.5 %    298
M6     horizontal  487,252    181,052   37.2 %    159
M7     vertical    367,238    132,091   36.0 %    1,058
=====  ==========  =========  ========  ========  =========

Its gcell report names no layer, only the direction of each overflowing
gcell. The tally by floorplan region follows.

=================  ================  =======  ======  ==========  ========
Region             x (um)            Tracks   Share   Horizontal  Vertical
=================  ================  =======  ======  ==========  ========
West region        1.1 to 46.6       14       0.5 %   0           14
Bank 0 column A    46.6 to 63.3      52       1.7 %   52          0
Bank 0 channel     63.3 to 87.4      18       0.6 %   2           16
Bank 0 column B    87.4 to 104.1     46       1.5 %   44          2
Bank gap           104.1 to 108.1    0        0.0 %   0           0
Bank 1 column A    108.1 to 124.8    15       0.5 %   15          0
Bank 1 channel     124.8 to 148.9    60       2.0 %   3           57
Bank 1 column B    148.9 to 165.6    296      9.7 %   104         192
East region        165.6 to 190.6    2,435    79.5 %  111         2,324
East pin edge      over 190.6        124      4.1 %   0           124
South strip        y under 16.2      1        0.0 %   1           0
=================  ================  =======  ======  ==========  ========

Four fifths of the overflow lies in the east region between y = 85 and
115 um, and nearly all of it on vertical edges. This is where the read
results of both banks end. Each bank's result bits leave its channel
eastward, and over the macro columns M1 to M4 are blocked, so they
cross either on M4 through the 0.54 um gaps between stacked macros
(y near 100.5 um, the horizontal overflow on the four columns) or on M6,
the only horizontal layer above the macros, beside the M6 grid straps.
East of bank 1's column B they turn down into the stage 8 logic, the
request tables and the east response pins. There the M5 grid takes 62 %
of M5 (the side-region straps), so the vertical wiring and the vias of
these buses fall to M3 and to M7 between its straps, which is why M3
and M7 hold 2,431 of the 3,061 overflowing tracks. The read buses and
the grid therefore compete in two places: on M6 over the columns,
against the grid's M6 straps, and on M5 and M7 in the east region,
where the buses come down.

The picture below shows the overflowing gcells of run 7 (yellow 1
track, orange 2, red 3, dark red 4 or more) over the macros, with the
tightest area framed in blue. It is drawn by ``flow/congestion_picture.py``
from the router's gcell report, because the router writes no picture.

.. image:: ../doc/images/rhea_atu_congestion.png

The first global route of the same stage, before repair, overflowed by
2,386 tracks on 2,144 edges. Repair and hold buffers added 675 tracks,
mostly in the same east area.

4 What was not checked
======================

The sign-off DRC deck ran on the 64 of 320 windows that the command
drew, as in run 6. The slow and fast corners share one set of RC rules,
and the SRAM Liberty is typical only, so every slack through a macro,
the power and the IR drop are estimates. The worst paths by class were
not yet part of this run's make target. They were first made in the
release run (run 8), on the same layout.
