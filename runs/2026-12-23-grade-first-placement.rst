.. ------------------------------------------------------------------
.. 2026-12-23-grade-first-placement.rst  First placement of the 1.12 GHz grade
.. ------------------------------------------------------------------

============================================
First placement of the 1.12 GHz grade
============================================

1 Run
=====

Run 13 is ``make grade-place`` at commit a9204ce on seven pinned
threads: synthesis of the 1.1 RTL (the 1.0 RTL with the ECO 1 patch) at
892 ps with the grade's constraints, then the block's floorplan, scan
swap, placement, repair and static IR estimate, with the block's
settings apart from the signal pins, which are placed from a table of
the 1.1 layout. The worst paths by class were read on the placed
database with the placement's parasitic estimate and ideal clocks,
setup at SS and hold at FF. The same classes were read on the 1.0
placement (build of run 11) for comparison.

A first placement at commit 0896be8 had left the pins to the pin
placer, which placed 554 of the 583 signal pins elsewhere than in 1.1,
because it places by wire length on the grade's netlist. The review of
the grade found it (design review, G7), and its figures are not used.

Synthesis gave 44,015 cells, 10,259 of them registers, and 15,180 um2 of
cell area (15,196 um2 for the ECO's netlist at 941 ps), with its own
estimate 6 ps short of 892 ps. Placement gave 54,603 cells with taps
and port buffers, 56.3 % utilization, and an SLVT share of 15.1 %
(13.0 % for 1.0 at the same stage).

2 Paths by class
================

The worst setup slack of each class, in ps, is given below.

================  ============  ============  =====================================================
Class             1.0, 941 ps   Run 13, 892   Worst endpoint in run 13
================  ============  ============  =====================================================
request_in        +363.6        +338.4        g_port[0].u_front_end/u_gate_stage0/u_icg/ENA
request_ready     +128.3        +82.2         req1_ready
stage4_macro      +63.6         +60.6         u_bank1/u_data1/u_sram/addr_in[0]
stage5_read       +642.4        +594.0        u_bank0/u_read/stage5_data_word[77]
stage6_tag        +94.9         +70.7         u_bank1/u_read/stage6_match[1]
stage7_way        +146.4        +130.4        u_bank0/u_read/result[35]
stage8_response   +27.9         +41.3         g_port[0].u_request_table/response[49]
stage8_entry      +27.9         +60.8         g_port[0].u_request_table/g_entry[7].stored[47]
response_out      +78.4         +84.8         rsp1_paddr[30]
response_ready    +22.7         +26.8         g_port[1].u_request_table/allocate_index[0]
north             +22.8         +23.9         u_miss_queue/stale[12]
completion        +161.7        +136.0        u_migration/dropped[0]
scan_links        +304.5        +253.9        g_port[1].u_request_table/g_entry[6].stored[68]/SI
whole             +22.7         +23.9         as north
================  ============  ============  =====================================================

No class misses setup at placement. Synthesis at the shorter period
sized the stage 8 window add and bounds check harder, so stage 8 reads
13 to 33 ps better than in 1.0 although the period is 49 ps shorter.
The worst path runs from a fill response input through the miss
queue's key compare into an entry's stale flag:

::

    Startpoint: fill_rsp_vnode[14] (input port clocked by clk)
    Endpoint: u_miss_queue/stale[12]$_SDFF_PP0_
       446.0  446.0 ^ input external delay
        35.0  519.9 v rebuffer390/Y (BUFx6f_ASAP7_75t_SL)
        35.8  727.6 v _77162_/Y (AO332x1_ASAP7_75t_SL)
        44.7  772.3 v _77164_/Y (AO332x2_ASAP7_75t_SL)
       -28.8  835.2   library setup time
               23.9   slack (MET)

Hold at placement is read with ideal clocks and before any hold
repair, so its worst figure (-8.4 ps at a macro write-data pin, -10.2 ps
in 1.0) only shows where the repair after the tree will work.

The classes gave no cause for an RTL change: the hit pipeline is not
rebalanced, and the grade goes to the clock tree with the 1.1 RTL.

3 IR at placement
=================

The static drop estimate read 2.55 % on VDD and 2.52 % on VSS, over the
plan's gate of 2.5 % (1.0: 2.41 %). The power was 79.8 mW at TT with
the workload at 892 ps: macros 61.1 (Liberty 31.5, specification
29.6), sequential 7.2, combinational 6.5, clock 5.1 with the allowance
of 0.43 uW a sink. The worst nodes are the middle data macros of
column B in both banks (x = 95.7 and 157.2 um, y = 80 um), 15 to 18 mV
across the whole bank span.

The remedies of the plan were tried in its order, each as a trial
placement with a global route of the placed database. The trials ran
on the placement of commit 0896be8, whose pins were later corrected;
the drop is set by the macros and the grid, not by the pins, and run
13 reads the same 17.8 mV as that placement.

==========================================  ========  ===================
Trial                                       VDD (%)   Overflow at placement
==========================================  ========  ===================
Run 13, grid of 1.1                         2.55      435 edges
Bank cells padded by a site on each side    2.55      \-
M5 in the channels at 1.920 um pitch        2.50      2,470 edges
The same, straps 0.696 um wide              2.44      2,293 edges
M5 channel straps 0.792 um wide             2.46      2,678 edges
M5 channel straps 0.888 um wide             2.41      2,694 edges
==========================================  ========  ===================

Lower cell density over the banks moved the drop by 0.05 mV, because
the macros draw 61 of the span's 69 mW. More M5 in the channels met
the gate, but the channels' vertical routes then moved from M5 to M3,
and M3 overflow rose from 267 to over 1,300 edges (as in the 1.0 trial
of the same change). The grade therefore keeps the grid, pins and
macro placement of 1.1, and the missed gate is listed as open in the
grade's settings. The sign-off IR of the routed layout is judged
against the 3 % limit (1.0: 1.80 % routed against 2.41 % placed).

4 Testbench
===========

The sign-off bench of the grade (``make grade-bench``) ran the locked
1.1 testbench on the 1.1 RTL at 892 ps: 15 of 16 items passed, with
1.759 translations a cycle and a hit latency of 9 cycles. The migration
run failed. Its start-edge sweep measures the lead from the APB setup
phase to the start edge once, in its first trial, and then places the
held key's request at four offsets around it. At 892 ps the first trial
took one more clk edge over the APB crossing than the later ones, so
the request landed 8 to 11 edges before the start edge, never 7, and
the miss at stage 7 was not reached. The same run passes at 941 ps
(offsets 6 to 9). The run is listed in tb/pending.
