.. ------------------------------------------------------------------
.. 2026-12-22-trial-placement.rst  Trial netlist, depth and IR at placement
.. ------------------------------------------------------------------

=====================================================
Trial placement: miss-queue depth and IR at placement
=====================================================

1 Miss-queue depth
==================

The first synthesis at MISS_QUEUE_DEPTH 16 (``make synth``, commit
3cf641a) gave 44,428 cells, 10,220 of them registers, cell area
15,211 um2 and an SLVT share of 3.3%. Placement of that netlist gave
49,300 instances, taps aside. The miss queue alone took about 9,300
cells in a trial mapping, so depth 24 would give about 54,000 and depth
8 about 44,600. Depth 16 comes nearest the planned 50,000 and is kept.

The port buffers and the kit-cell reset bypass of commit 38c89fd added
about 1,500 instances, so the choice was measured again with ``make
place`` on that commit. Depth 16 gave 50,741 instances after detailed
placement, taps aside, and depth 15 gave 49,214 (43,789 synthesized
cells). Depth 16 is still nearest the planned 50,000 (741 over, against
786 under) and is kept.

2 IR at placement
=================

Run 1 read the static drop at the router's default switching activity:

::

    rail   sources    drop_mv   drop_pct  limit_pct  result
    VDD         94      22.23       3.18        2.5  FAIL
    VSS         94      20.65       2.95        2.5  FAIL

The default activity put the logic at 43 mW, against 13 mW that the
workload gives, and the drop rose smoothly from 4 mV at the north and
south edges to 22 mV across the bank span. Two changes followed. The
workload of the bench is now run on the placed netlist and its activity
read into the power (100% of pins annotated), with a clock-tree
allowance of 0.40 uW a sink taken from a trial tree. M7 straps are
counted by region, so that the east column, which draws 0.27 mW, gives
straps to the bank span. Putting the channels' M5 at the columns'
density was tried and rejected, because bank 0's channel overflowed by
1,134 edges.

=========================  ==========  ==========  ========  ========
Run                        VDD (%)     VSS (%)     M7 (%)    M6 (%)
=========================  ==========  ==========  ========  ========
1, default activity        3.18        2.95        28.61     11.49
2, workload, M7 by region  2.42        2.40        29.22     11.48
=========================  ==========  ==========  ========  ========

Run 2 (``make place``, commit fc78e9d) drew 75.4 mW at TT: macros 57.9
(Liberty 29.9, specification 28.0), sequential 6.8, combinational 5.9,
clock 4.7 with the allowance. The figures rest on the typical-only
macro Liberty and are estimates. Not checked: the drop with the real
tree and extracted parasitics, which sign-off's ir check measures.
