.. ------------------------------------------------------------------
.. 2026-12-22-first-route.rst  First pass through clock tree and routing
.. ------------------------------------------------------------------

===========================================
First pass through clock tree and routing
===========================================

``make place final route`` at commit fc78e9d (8 threads) took the
placed design through the clock tree, routing, the ECO stage and the
GDS merge in 22 minutes. The stage reports read:

::

    SS       setup WNS     5.6 ps  TNS      0.0 ps  hold WNS    11.5 ps
    FF       setup WNS   194.9 ps  TNS      0.0 ps  hold WNS     3.8 ps
    SS_shift setup WNS   685.7 ps  TNS      0.0 ps  hold WNS    11.5 ps
    antenna_violations  0
    drc_markers         0
    gds layer check: PASS
    slvt share 15.3% (target under 25%, limit 28%)  PASS

The clock check over every register and macro clock pin gave:

======  ==============  ==========
Corner  Insertion (ps)  Skew (ps)
======  ==============  ==========
SS      255.4 to 318.1  62.8
TT      188.2 to 234.8  46.7
FF      150.3 to 187.4  37.1
======  ==============  ==========

On the first trial of the tree, macros hung on the leaf of most of their
feeders came out 66 to 108 ps late, with hold at -100 ps at FF and 9,779
hold buffers. Feeding each macro from the parent of its nearest leaf
brought them 3 to 13 ps early, as the plan asks. Setup misses of 11 to
14 ps from the ``rsp*_ready`` and ``fill_rsp_*`` inputs were mended by
delaying the clocks of their first registers by one buffer a leaf.

Not run: the whole sign-off command on this layout, the scan shift
simulation, the four-state reset simulation and equivalence of the
routed netlist. Global route ended with 553 edges above the derated
capacity but none short of real tracks, and detailed routing was clean.
