.. ------------------------------------------------------------------
.. 2026-12-23-grade-route.rst  First routes and sign-off of the 1.12 GHz grade
.. ------------------------------------------------------------------

=================================================
First routes and sign-off of the 1.12 GHz grade
=================================================

1 First route
=============

Run 14 is ``make grade-route`` at commit a9204ce on seven threads, the
placement of run 13 taken through the clock tree, repair at global
route and detailed routing with the block's settings. Global routing
after the repair overflowed on 2,323 gcell edges by 2,489 tracks, none
short of real tracks (1.0: 2,730 edges by 3,061 tracks). Detailed
routing ended with no DRC marker, and the flow read setup +5.1 ps at SS
on the global routes and +11.8 ps after detailed routing, hold +11.5 ps
at FF.

The overflow lay in the east region, as in 1.0:

==================  ============  ======  ==========  ========
Region              x (um)        Tracks  Horizontal  Vertical
==================  ============  ======  ==========  ========
East region         165.6-190.6   1,942   103         1,839
Bank 1 column B     148.9-165.6   205     51          154
Bank 1 channel      124.8-148.9   141     4           137
East pin edge       190.6-191.6   78      0           78
Rest                              123     92          31
Total                             2,489   250         2,239
==================  ============  ======  ==========  ========

Nearly all of it is vertical. The east region holds the two request
tables and the response registers, and its vertical routes run on M3,
M5 and M7. M7 there carries one strap pair, but M5 carried the grid of
the side bands, straps of 0.600 um at a pitch of 1.920 um, which covers
62 % of M5 in a region that draws under 1 % of the power.

2 Trials
========

Each trial below is a placement, clock tree and repair at global route
of the grade's netlist (the flow's scripts in a scratch folder, six
threads), with one or more settings changed from run 14. Overflow is
in gcell edges over the derated capacity: after the first global route,
after the repair, and after a full global route of every net on the
repaired design. WNS is setup at SS on the repaired global routes.

=====  ====================================================  =====  ======  =====  ========
Trial  Change from run 14                                    First  Repair  Full   WNS (ps)
=====  ====================================================  =====  ======  =====  ========
1      routability aim 0.85                                  1,055  1,890   \-     +5.4
2      density 0.55                                          1,106  1,029   \-     -4.2
3      east M5 at 3.072 um pitch                             277    359     \-     +5.9
4      3 with aim 0.85                                       98     210     \-     -5.6
5      east M5 at 4.608 um, aim 0.85                         65     123     35     +3.7
6      4 with density 0.56                                   26     48      \-     -26.7
7      3 with density 0.55                                   616    714     \-     -15.8
8      east M5 at 6.144 um, aim 0.85                         65     145     52     +6.2
9      4 with a soft blockage at the east pins, mid-height   102    121     \-     -72.6
11     4 with density 0.58                                   52     32      30     +5.7
12     5 with density 0.58                                   55     78      57     -5.4
13     3 with aim 0.80 and density 0.58                      27     41      15     +20.4
14     4 with density 0.57                                   46     56      38     +10.2
15     13 with aim 0.75                                      78     90      86     -2.8
16     13 with east M5 at 4.608 um                           37     50      22     +16.3
17     13 with the placer's seed 2                           61     76      44     +1.8
18     13 with inflation coefficient 3                       38     49      22     -9.8
19     13 with one site of padding each side                 66     36      42     +8.0
=====  ====================================================  =====  ======  =====  ========

The east M5 change took most of the overflow away (trial 3), and the
placer's aim and density most of the rest. Lower density alone, or a
blockage at the east pins, cost setup, because the response and fill
port paths grew longer. Trial 13 had the least overflow and the best
setup, and its settings became the grade's (commit 673c6ae), with a
full global route of every net after the repair, which took each trial
from its repaired figure to the one in the Full column. Between
neighbouring settings and seeds the overflow moves by 15 to 80 edges,
so none of the trials reached zero.

The east M5 change raises the static IR estimate at placement of
trial 3 from 2.55 % to 2.57 % (VDD). The gate is already listed as open
(run 13), and sign-off judges the routed figure against 3 %.

3 Sign-off run
==============

Run 15 is the grade's build at commit cebe7df, with the settings of
trial 13 (commit 673c6ae), the macros left out of the useful skew step
and the port buffers kept, followed by ``signoff run
signoff/rhea_atu_1120.toml --record`` on seven threads (43 min 31 s).
Detailed routing started from a global route that overflowed on 26
gcell edges by 26 tracks against the derated capacity, none short of
real tracks and no gcell above 100 % of what detailed routing can fill.
That is the residue of section 2, scattered single edges over the
channels and the north strip. Detailed routing ended with no DRC
marker.

==============================  ==============  ==========
Flow figure                     Run 14          Run 15
==============================  ==============  ==========
Overflow, edges / tracks        2,323 / 2,489   26 / 26
Setup at SS, global route       +5.1 ps         0.0 ps
Setup at SS, detailed route     +11.8 ps        +13.7 ps
Hold at FF, detailed route      +11.5 ps        +9.5 ps
Hold at FF after the ECO stage  \-              +14.3 ps
==============================  ==============  ==========

Sign-off passed 24 checks. The migration run of the locked testbench
failed at 892 ps, as in run 13, and with it coverage, mutants and the
run on both gate netlists, all listed in tb/pending. One check failed
that no row lists:

::

    FAIL  electrical   12 of 13 items passed
        fail port_buffers: 1 ports meet logic with no buffer or pad between: req0_valid

The setup repair at placement had folded the buffer that the timing-
driven placer put on req0_valid into an AND2 gate. The port buffers are
now kept through that repair and freed after it (commit 09dac1f);
kept through every later repair as well, they cost 16 ps of setup at
the fill ports in a trial build (-0.3 ps in the flow). Its figures,
with run 15's rows written to runs/signoff.csv, were:

==================================  ================
Sign-off figure                     Run 15
==================================  ================
Setup WNS func, SS / TT / FF        +16.6 / +123.6 / +179.8 ps
Hold WNS func, SS / TT / FF         +32.4 / +22.4 / +13.2 ps
Setup WNS shift, SS                 +725.6 ps
Clock latency, skew, port skew      248.0, 56.0, 40.0 ps
Static IR                           2.01 %
Power, workload at TT               80.96 mW
Hit latency, translations a cycle   9 cycles, 1.759
==================================  ================

Run 16 is ``.ci/run`` on a clean clone of cebe7df with an empty HOME,
eight threads: pass in 14 min 48 s, with the grade's lock, design,
source check and early run on its own placement beside the block's
function run and the ECO's bench.
