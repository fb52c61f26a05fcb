.. ------------------------------------------------------------------
.. eco3.rst  Plan of functional ECO 3, scrub force and scan enable
.. ------------------------------------------------------------------

==========================================================================
Rhea-ATU functional ECO 3: forced scrub read and scan-enable timing
==========================================================================

1 Change
========

ECO 3 makes two repairs of release 1.4 and ships them as level
``rhea_atu_eco3``.

The scrubber of each bank raises its force register in the cycle after
a forced scrub read is granted whenever SCRUB_INTERVAL is 1. A forced
read goes ahead of new requests, and new requests never age, so in
release 1.4 and every earlier level the bank then serves no new request
again. From ECO 3 on, the force is never raised in the cycle after a
scrub grant, so a value of 1 acts as 2 and a forced read takes at most
every other cycle of a bank. Values of 0 and of 2 or more behave as
before. "Rhea-ATU interface specification", sections 5 and 9, states
the behaviour.

The scan mode of the earlier levels holds scan_en at 1 by case
analysis, so no path from scan_en to the SE pin of a scan flop or clock
gate is timed in any mode. From ECO 3 on, the scan mode leaves scan_en
free and times it against both shift clocks with the 4 ns budget of
every port in that mode ("Rhea-ATU integration notes", section 2.3).

Ports, pins, clocks, cycle counts and every register other than the
force register's next-state logic are those of release 1.4. The RTL and
testbench changes are patches in eco/ that make applies to copies after
ECO 2's, so the sources of the released levels stay as they are.

2 RTL difference
================

The change is confined to the next state of ``forced_hold`` in
``rhea_atu_scrubber`` (one flip-flop in each bank, name kept).

=============  ==============================================================
Release        Next state of forced_hold (reset aside)
=============  ==============================================================
1.4            enable and interval /= 0 and (grant ? interval = 1 : countdown <= 1)
ECO 3          enable and interval /= 0 and not grant and countdown <= 1
=============  ==============================================================

Without a grant both are equal. With a grant, ECO 3 gives 0, so the
new next state is the old one ANDed with the inverse of the grant. No
register or clock gate is added, removed or changed.

3 Choice of layout
==================

The change is made as a functional ECO on the routed database of
release 1.4. The choices weighed were the following.

* A metal-only change on the spare-cell base. The patch needs one
  inverter and one AND gate in each bank, which the reserve holds. Sign-off's
  frozen item layer/M1, however, counts each VIA12 that a metal-only
  change places on a cell's M1 pin as an M1 change, so no metal-only
  level on this base can be signed off by the command (the tool row of
  ECO 2 in signoff/pending). A level that must be signed off under the
  release bars cannot take that route.
* A new run of the flow on the patched RTL. Every mask and every
  placement changes, and timing closure of the whole block, which took
  several trials for the spare-cell base, starts again.
* A functional ECO on the release 1.4 database. Four cells are added in
  free sites beside the registers that they serve, every other cell
  keeps its place and size, and only the changed nets are routed
  again. Every mask can change, but the block's timing, clock tree and
  pins stay those of release 1.4 outside the new cells, and the
  reserve of spare cells is left as release 1.4 connects it for later
  metal-only changes.

The third is taken.

4 Netlist patch
===============

The patch is made on release 1.4's routed netlist by the layout script
(``eco/eco3_layout.tcl``). The scrub grant is no named net there. The D
pin of the stage 4 scrub flag, ``u_read/stage4_scrub``, carries the
grant ANDed with the inverse of the bank's reset, and the D logic of
``forced_hold`` is 0 during reset, so the patch below gives exactly the
ECO 3 next state in every state.

=====================  ====================  ===============================================
Cell (each bank b)     Type                  Connections
=====================  ====================  ===============================================
eco3_grant_invert_b    INVx1_ASAP7_75t_L     A: D net of stage4_scrub; Y: eco3_grant_n_b
eco3_force_gate_b      AND2x2_ASAP7_75t_L    A: former D net of forced_hold; B: eco3_grant_n_b;
                                             Y: eco3_force_b, to forced_hold D
=====================  ====================  ===============================================

The AND gate is placed at the flip-flop it drives and the inverter
halfway towards the grant's driver, with every release 1.4 cell locked,
and the changed nets are routed incrementally. The equivalence of the
routed netlist with the patched RTL is proved by the project's routed
equivalence check and by sign-off.

5 Estimates and goals
=====================

The estimates below were set before the layout run and are the goals of
``signoff/rhea_atu_eco3.toml``.

==============================  ========  ==============================================
Figure                          Goal      Basis
==============================  ========  ==============================================
Cells added                     <= 4      two a bank
Cells removed, resized, moved   0         every release 1.4 cell locked
Nets rerouted                   <= 16     eight changed by the patch, and as many again
                                          for neighbours that the router may rip up
Setup at SS, D of forced_hold   > 0       +237.6 and +240.2 ps in the spare-cell base
                                          before the patch, against about 25 ps for the
                                          two gates
Hold at FF, scan_en to SE       >= 0      +21.9 ps measured on the spare-cell base with
                                          scan_en free (run 49), so no hold buffer is
                                          planned
==============================  ========  ==============================================

6 Verification
==============

The testbench patch adds the case of a single hit at SCRUB_INTERVAL = 1
and a stream of hits into one bank to the existing runs, and must fail
on the release 1.4 RTL and pass on the ECO 3 RTL (``eco/README.rst``,
section 7). The layout is signed off as level ``rhea_atu_eco3`` under
the release bars, with the project's checks of ECO 2 that apply to a
functional change.
