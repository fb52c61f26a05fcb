.. ------------------------------------------------------------------
.. runs.rst  Table of the block's runs
.. ------------------------------------------------------------------

===============
Rhea-ATU runs
===============

Each row is one run of the flow from the commit named. WNS and TNS are
setup at SS in the functional mode, hold is the worst hold slack at FF,
overflow is the global-route overflow in gcell edges, DRC the router's
marker count, and area the synthesized cell area. All runs used
MISS_QUEUE_DEPTH 16. For a routed run the overflow is that of the global
routes that detailed routing started from, against the derated
capacity. The worst area and its layers are in the run's record.

=====  =======  ===============  ========  ========  =========  ========  =====  ==========
Run    Commit   Stage reached    WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC    Area (um2)
=====  =======  ===============  ========  ========  =========  ========  =====  ==========
1      3cf641a  placement        +2.4      0         \-         173       \-     15,211
2      fc78e9d  placement        +8.5      0         \-         548       \-     15,211
3      fc78e9d  routed, final    +5.6      0         +3.8       \-        0      15,211
4      f5e5ae8  whole sign-off   +24.8     0         +4.0       \-        0      15,211
5      319de0f  whole sign-off   +28.4     0         +6.2       2,730     0      15,205
6      b45d123  make signoff     +28.4     0         +6.2       2,730     0      15,205
7      17f86e1  make signoff     +28.4     0         +6.2       2,730     0      15,205
8      c71e5bf  make release     +28.4     0         +6.2       2,730     0      15,205
9      5228e76  CI (make test)   \-        \-        \-         \-        \-     15,205
10     fe2b7a9  ECO 1 trials     +27.5     0         +6.2       \-        0      15,196
11     3a04fc0  make release     +27.5     0         +6.2       \-        0      15,196
12     3a04fc0  CI (make test)   \-        \-        \-         \-        \-     15,196
13     a9204ce  grade placement  +23.9     0         \-         435       \-     15,180
14     a9204ce  grade route      +11.8     0         +11.5      2,323     0      15,180
15     cebe7df  grade sign-off   +16.6     0         +13.2      26        0      15,180
16     cebe7df  CI (make test)   \-        \-        \-         \-        \-     15,180
17     09dac1f  make release     \-        \-        \-         35        0      15,180
18     4bb3dcf  make release     \-        \-        \-         35        0      15,180
19     4bb3dcf  CI (make test)   \-        \-        \-         \-        \-     15,180
20     44d5980  make release     +11.6     0         +12.0      35        0      15,180
21     44d5980  grade DRC draws  \-        \-        \-         \-        0      15,180
22     511a4d4  make release     +11.6     0         +12.0      35        0      15,180
23     770b7ae  CI (make test)   \-        \-        \-         \-        \-     15,180
24     6e7fba7  start-edge runs  \-        \-        \-         \-        \-     \-
25     6e7fba7  bench by hand    \-        \-        \-         \-        \-     \-
26     6e7fba7  make release     +11.6     0         +12.0      35        0      15,180
27     9b066cf  CI (make test)   \-        \-        \-         \-        \-     15,180
28     6e7fba7  grade --record   +11.6     0         +12.0      \-        0      15,180
29     6e7fba7  grade DRC draws  \-        \-        \-         \-        0      15,180
30     6f129d0  base route       +12.9     0         +15.0      \-        0      15,196
31     6f129d0  base timing      +16.8     0         +14.4      \-        0      15,196
32     6f129d0  base trials      +29.6     0         +14.1      528       0      15,196
33     21a095d  base checks      +28.1     0         +15.0      528       0      15,196
34     44cc31a  base sign-off    +29.6     0         +14.1      528       0      15,196
35     44cc31a  base trials      +26.1     0         +14.1      339       0      15,196
36     2797443  base --record    +26.1     0         +14.1      339       0      15,196
37     3bbd85c  make release     +26.1     0         +14.1      339       0      15,196
38     f59c7bf  CI (make test)   \-        \-        \-         \-        \-     15,196
39     f5b9082  base trials      +35.7     0         +14.2      339       0      15,196
40     c97e11d  base --record    +34.0     0         +14.2      339       0      15,196
41     c97e11d  base checks      +23.7     0         +14.9      339       0      15,196
42     c97e11d  make release     +34.0     0         +14.2      339       0      15,196
43     c97e11d  CI (make test)   \-        \-        \-         \-        \-     15,196
44     46191fa  ECO 2 --record   +31.1     0         +14.2      \-        0      15,196
45     95e4bfe  ECO 2 DRC draws  \-        \-        \-         \-        0      15,196
46     95e4bfe  make release     +31.1     0         +14.2      \-        0      15,196
47     95e4bfe  CI (make test)   \-        \-        \-         \-        \-     15,196
48     f3ce016  CI (make test)   \-        \-        \-         \-        \-     15,196
49     0859ca9  ECO 3 SDC forms  +34.0     0         +14.2      \-        \-     15,196
50     0859ca9  ECO 3 bench      \-        \-        \-         \-        \-     \-
51     268ff9e  spec probe sim   \-        \-        \-         \-        \-     \-
52     0859ca9  ECO 3 --record   +31.1     0         +14.2      \-        0      15,196
53     9cfceaf  ECO 3 release    +31.1     0         +14.2      \-        0      15,196
54     9cfceaf  CI (make test)   \-        \-        \-         \-        \-     15,196
55     6c88839  CI (make test)   \-        \-        \-         \-        \-     15,196
56     a4bb1fa  presetn probe    \-        \-        \-         \-        \-     \-
57     a4bb1fa  ECO 2 frozen     \-        \-        \-         \-        \-     \-
58     9961544  CI (make test)   \-        \-        \-         \-        \-     15,196
=====  =======  ===============  ========  ========  =========  ========  =====  ==========

Runs 1 to 3 give the flow's own figures, runs 4 to 8 those of the
sign-off command on the routed layout. The route logs of runs 3 and 4
were not kept, so their overflow is not known. Runs 5 to 8 share one
layout, and their overflow of 2,730 edges (3,061 tracks, no
edge short of real tracks) is read from the route log of run 6 and by
``make congestion`` in runs 7 and 8. Run 7 is the first with the die
fixed at the frozen outline, and run 8 is release 1.0, made under the
sign-off command's release bars. Run 9 is ``.ci/run`` on a clean clone
with an empty HOME after the release, for the testbench that catches
mutant 101 (13 min 41 s on 7 threads, mutants 29 of 30 and 19 of 20).

Runs 10 to 12 are functional ECO 1. Their figures are those of the ECO's
layout, and the area that of the ECO's resynthesized netlist, which
serves only the equivalence checks. Run 10 is the series of trial
layouts of the ECO script with partial and whole sign-off runs of the
ECO's configuration, the last at commit fe2b7a9 with the layout that
run 11 rebuilt. Run 11 is release 1.1, ``make release`` on a clean
checkout, which rebuilt release 1.0 (its layout equal to that of run 8
byte for byte) and then the ECO, and signed off both. The ECO routes
incrementally, so no global-route overflow applies. Run 12 is
``.ci/run`` on a clean clone of the release commit with an empty HOME.

The global routes that detailed routing started from are given for
every routed run from run 5 on in the table below. Overflow counts
tracks over the derated capacity, and no run had an edge short of real
tracks. The router reports overflow by layer for the whole die and
only a direction for each gcell, so the layers given for the worst
area are those of its overflowing direction that carry the most
overflow die-wide.

=====  ===============  ===========================  ======  =====================
Run    Overflow         Worst area (um)              Fill    Layers
=====  ===============  ===========================  ======  =====================
5      3,061 on 2,730   (169.9, 95.8) (172.1, 98.0)  116 %   vertical, M3 and M7
6      3,061 on 2,730   (169.9, 95.8) (172.1, 98.0)  116 %   vertical, M3 and M7
7      3,061 on 2,730   (169.9, 95.8) (172.1, 98.0)  116 %   vertical, M3 and M7
8      3,061 on 2,730   (169.9, 95.8) (172.1, 98.0)  116 %   vertical, M3 and M7
=====  ===============  ===========================  ======  =====================

The records of the runs that decided something are
``2026-12-22-trial-placement.rst`` (runs 1 and 2),
``2026-12-22-first-route.rst`` (run 3),
``2026-12-22-whole-signoff.rst`` (runs 4 to 6),
``2026-12-22-frozen-outline.rst`` (run 7),
``2026-12-22-release-1.0.rst`` (runs 8 and 9) and
``2026-12-23-eco1-release-1.1.rst`` (runs 10 to 12),
``2026-12-23-grade-first-placement.rst`` (run 13) and
``2026-12-23-grade-route.rst`` (runs 14 to 16) and
``2026-12-23-release-1.2.rst`` (runs 18 to 23). Runs 13 to 23 are the
1.12 GHz grade, at 892 ps, with the flow's figures for runs 13 and 14,
sign-off's for runs 15, 20 and 22, and the flow's overflow for the
routed runs. The release sign-off runs of the block and the grade in
run 17 stopped without a report; run 18 stopped the same way, and the
kernel's log showed that the machine had run out of memory with three
sign-off runs side by side. Run 22 is release 1.2: rhea_atu and
rhea_atu_eco1 signed off under the release bars, and the grade with
every failed item listed (README).

Runs 24 to 29 are recorded in ``2026-12-24-release-1.2.1.rst``. Run 24
is ``make start-edge-sweep start-edge-selftest``: the mended migration
run at six clk periods, at eight more pclk phases at 892 and at 941 ps
and at two settings with pclk rising on a clk edge (24 runs), and three
planted faults. Run 25 repeated its periods and four phases at 892 and
941 ps with sign-off's own bench build, by hand. Run 26 is release
1.2.1, ``make release`` on a clean clone of 6e7fba7, with all three
configurations signed off under the release bars and the three
layouts equal to run 22's; its figures are the grade's. Run 27 is
``.ci/run`` beside it at 6e7fba7 (20 min 41 s) and on an idle machine at
9b066cf (13 min 16 s). Run 28 is a whole sign-off run of the grade
with ``--record`` on run 26's layout, which wrote the grade's rows of
``signoff.csv``, and run 29 twenty seeded DRC draws on the same layout.

Runs 30 to 38 are the spare-cell base ``rhea_atu_spare``, recorded in
``2026-12-24-spare-base.rst``; their area is that of the base's
synthesized netlist, which holds no spare cell. Runs 30 to 32 ran
scripts and settings not yet committed on commit 6f129d0, and the
variants of run 35 settings not yet committed on commit 44cc31a; the
record names the commits that took them. Run 30 gives the flow's
figures (its route log was not kept, so its overflow is not known),
runs 31, 32 and 35 sign-off's timing on the trial layouts (the best
trial of each), run 33 the flow's figures of run 32 A rebuilt in the
project's build, and runs 34 and 36 whole sign-off runs with
``--record``: run 34 failed on port skew and a port buffer and its
rows were not kept, run 36 passed on run 35 G's layout and wrote the
base's rows of ``signoff.csv``. Run 37 is release 1.3, ``make release``
on a clean clone of f59c7bf moved to 3bbd85c (its record, section 5), and run 38 ``.ci/run``, at commit 44cc31a beside runs
34 and 35 and at f59c7bf beside run 37.

Runs 39 to 43 are release 1.3.1 of the base, recorded in
``2026-12-24-spare-routed-repair.rst``. Run 39 gives sign-off's timing
on the best trial of the router's repair of routed timing (trial I), on
the routed design of release 1.3's base; run 40 the whole sign-off with
``--record`` of the base rebuilt with that repair in the project's
build; run 41 the path classes of the same layout in the project's
extraction (whole design, hold at FF on the scan links); run 42 is
``make release`` on a clean clone, and run 43 ``.ci/run``.

Runs 44 to 47 are release 1.4, the metal-only ECO 2 ``rhea_atu_eco2``
on the base, recorded in ``2026-12-24-eco2-release-1.4.rst``; their
figures are the ECO's, and its area that of the base's synthesized
netlist, which the ECO keeps. The ECO routes its changed nets
incrementally, so no global-route overflow is measured. Run 44 is the
ECO's layout built by make and its whole sign-off with ``--record``,
run 45 ten seeded DRC draws on the same layout rebuilt at 95e4bfe
(sources equal to 46191fa's), run 46 ``make release`` on a clean clone
of 95e4bfe, and run 47 ``.ci/run`` at 95e4bfe.

Run 48 is ``.ci/run`` on a clean clone of f3ce016, the commit after
release 1.4 that adds ECO 2's lock and design check to ``make test``:
``env -i`` with an empty HOME, eight threads on cores 0 to 7 of an
otherwise idle machine, exit 0 after 827 s; the ECO level's check read
"PASS design 14 of 14 items passed".

Runs 49 to 54 are release 1.5, the functional ECO 3 ``rhea_atu_eco3``
on release 1.4, recorded in ``2026-12-25-eco3-release-1.5.rst``. Run 49
ran sign-off's timing checks on four forms of the ECO's scan-mode
constraints on the spare-cell base's layout (its figures are the
base's), run 50 the ECO 3 testbench on the ECO 3 and release 1.4 RTL in
builds with sign-off's Verilator flags, and run 51 a probe simulation
for the cycle figures of the interface specification. Run 52 is the
ECO's layout built by make and its whole sign-off with ``--record``,
run 53 ``make eco3-release`` in a clone, and runs 54 and 55
``.ci/run`` at 9cfceaf (855 s) and at 6c88839 (828 s, on an idle
machine, after the picture rule and the records). The
ECO routes its changed nets incrementally, so no global-route overflow
is measured; its area is that of the base's synthesized netlist with
four gates added.

Runs 56 to 58 are recorded in ``2026-12-25-presetn-bound.rst``. Run 56
is a probe simulation of the ECO 3 RTL for the first APB access after
presetn when presetn abandons a write that waits in the main domain,
which corrected the interface specification, section 9. Run 57 is
``signoff run --only frozen`` of ``rhea_atu_eco2``, to try its
``tool:`` row again (same 20 VIA12 changes). Run 58 is ``.ci/run`` on
a clean clone of 9961544 (805 s). None of them built or changed a layout.
