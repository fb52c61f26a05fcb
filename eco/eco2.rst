.. ------------------------------------------------------------------
.. eco2.rst  Plan of metal-only ECO 2, write-one-to-clear location
.. ------------------------------------------------------------------

=====================================================================
Rhea-ATU metal-only ECO 2: write-one-to-clear uncorrectable location
=====================================================================

1 Change
========

From ECO 1 on, a read of UNCORRECTABLE_LOCATION clears the register at
the clk edge at which the main domain takes the access, before the
acknowledge returns, so a read that presetn abandons can lose the
location to software. ECO 2 makes the register write-one-to-clear: a
read changes nothing, a write with bit 0 set clears valid and the
location fields, and a write with bit 1 set clears lost, but only at an
edge at which valid is 0. A find never clears lost, and at the edge of a
write the clears act first and the find acts on the result. The
behaviour and the software sequence are stated in "Rhea-ATU interface
specification", sections 8.1, 9, 10 and 11. Ports, pins, clocks, modes,
cycle counts and every other register are those of release 1.1.

The change is made on the signed-off layout of the spare-cell base of
release 1.3.1 in the metal and via masks alone, with gates of the
base's reserve of spare cells, and ships as release 1.4, level
``rhea_atu_eco2``. The RTL, reference model and testbench changes are
patches in eco/ that make applies to copies after ECO 1's, so the
sources of the four released levels stay as they are.

2 RTL difference
================

The change is confined to the location register of the configuration
unit, ``u_config/location`` (15 flip-flops, names kept). ECO 1 clears it
with one term, ``location_clear`` (execute and address 0x164, read or
write). ECO 2 splits that term in two:

=================  ===============================================================
Term               Function
=================  ===============================================================
``valid_clear``    write strobe, address 0x164, write data bit 0
``lost_clear``     write strobe, address 0x164, write data bit 1, valid low
=================  ===============================================================

``valid_clear`` takes the place of ``location_clear`` in the hold of a
find and in the clear of valid and the fields. The lost bit keeps its
value through a find that loads a location (it becomes 1 if several
words were found) and is cleared by ``lost_clear`` alone. No register
and no clock gate is added or changed.

3 Netlist patch
===============

The patched RTL is synthesized with the base's script and settings.
That netlist is the ECO's design for the equivalence checks. A new
synthesis maps the unchanged logic differently (44,783 cells against
the base's 44,114), so the patch is made on the base's routed netlist,
written in the reserve's gate types (``eco/eco2_patch.py``):

* The valid clear replaces the address match of 0x164 at the one pin
  where the location logic reads it inverted, the B1 input of the OA22
  that holds or clears valid and the fields. The new signal is the
  inverted match of a write with data bit 0 set, so every use of the
  old clear in the 15 cones becomes the valid clear.
* The lost bit takes its own next state, built from the base's next
  state of lost and three more terms::

    lost_next = (lost_next_base & found) | (!reset & lost & !lost_clear)

The base nets that the patch reads are found by their function, from
random stimulus over the registers that both netlists share, biased so
that the address match, finds and finds of the held word occur. The
script applies the patch to a model of the base's cones of the 15
registers and compares each with the cone of the resynthesized netlist
over 131,072 vectors: before the patch each register differs in 557 to
1,940 of them, after it in none (run 44). With one input of the patch
tied to a constant the comparison fails (make's self-test). The proof
of the whole routed netlist against the resynthesized one is sign-off's
equiv check.

The patch gates are listed below. A pin that the table does not name
stays on its tie (A2 of the AOI22 on the cluster's TIEHI).

====  =========  ================================  ======================  ==================
Gate  Type       Inputs                            Output                  Spare cell
====  =========  ================================  ======================  ==================
g1    NOR2x1     write (QN), data bit 0 (QN)       write and data bit 0    spare_c21_nor2x1_0
g2    NAND2x1    address match, g1                 valid clear, inverted   spare_c21_nand2x1_0
g3    NOR2x1     write (QN), data bit 1 (QN)       write and data bit 1    spare_c22_nor2x1_0
g4    AND2x2     address match, g3                 lost write              spare_c22_and2x2_0
g5    NOR2x1     execute (inverted), valid         execute with valid 0    spare_c22_nor2x1_1
g6    AOI22x1    lost (QN); g4, g5                 lost kept               spare_c22_aoi22x1_0
g7    INVx2      find of either bank (inverted)    find                    spare_c22_invx2_0
g8    AO22x1     lost next of the base, g7;        next state of lost      spare_c22_ao22x1_0
                 reset (inverted), g6
====  =========  ================================  ======================  ==================

Two existing pins move: the B1 input of the OA22 ``_75807_`` to the
output of g2, and the D input of ``u_config/location[1]`` to the output
of g8.

4 Mapping onto spare cells
==========================

Gates joined by a new net are kept in one cluster. g3 to g8 form one
group, which needs both NOR2 gates of a cluster, so g1 and g2 form a
second group. Each group takes the nearest cluster to the mean of the
cells that it joins that still has the gates free: cluster 22, 8.6 um
from its cells, takes g3 to g8, and cluster 21, 13.3 um from its cells,
takes g1 and g2. Cluster 22 then has no free NOR2, AND2, AOI22 or AO22
left.

5 Slack screen
==============

Before the changed nets are routed, the setup slack at SS of the
changed registers through each input of the patch is timed with the
changed nets on their placement estimate (Steiner legs to the spare
pins, the spare gates' SS tables and the added pin loads) and every
other net on the base's extraction. Each must be at least the floor of
release 1.1's +27.5 ps. The base column is the slack through the input
in the base where the base has such a path, and the cost is the
difference. The measured slack is that of the routed ECO on the
project's extraction. The figures are from run 44.

=========  ==================================  ==========  ========  ==========  ==========
Input      Signal                              Base (ps)   Cost      Computed    Measured
=========  ==================================  ==========  ========  ==========  ==========
g1/A       write (QN)                          new         \-        347.4       345.2
g1/B       data bit 0 (QN)                     new         \-        445.7       444.1
g2/A       address match                       205.9       -24.9     230.8       227.6
g3/B       data bit 1 (QN)                     new         \-        653.9       653.4
g5/A       execute (inverted)                  379.8       1.9       377.9       376.8
g5/B       valid                               472.8       28.7      444.2       446.3
g6/A1      lost (QN)                           749.2       137.4     611.8       609.5
g7/A       find (inverted)                     240.3       60.6      179.7       176.0
g8/A1      lost next of the base               246.7       93.9      152.8       150.8
g8/B1      reset (inverted)                    434.9       39.6      395.3       392.8
=========  ==================================  ==========  ========  ==========  ==========

The worst input keeps 152.8 ps, so no input comes near the floor. The
match gains slack because g2 replaces the inverter that fed the moved
pin. The find and the base's next state of lost each take one or two
spare gates in series, 61 to 94 ps, within the one-gate cost of 52 to
61 ps of the base record per gate.

6 Estimates and goals
=====================

The goals of the ECO's sign-off configuration were set from the
estimate below before the layout run.

==============================  ========  ==============================================
Figure                          Estimate  Basis
==============================  ========  ==============================================
Cells added, removed, resized   0         spare cells are reconnected, no cell is
or moved (goal, at most)                  created, deleted, sized or placed; fill stays
Nets changed by the patch       23        8 new nets, 10 base nets that gain a spare
                                          input or lose a moved pin's load, the inverted
                                          match that loses its moved pin, and the four
                                          tie nets of clusters 21 and 22
Nets rerouted (goal, at most)   40        the 23 above and up to 17 neighbours that the
                                          detailed router routes again beside them
==============================  ========  ==============================================

Run 44 changed the wiring of 24 nets: the 23 and one neighbour.

7 Layers
========

The base masks are the front-end layers, V0 and M1 (block
specification, section 13.2). A metal-only change may touch the routed
vias V1 to V6 and the routing layers M2 to M7. Each spare pin is on M1
inside the cell, and a connection reaches it through a V1 via whose M1
enclosure lies inside the pin, so M1 itself is unchanged. Clock and
supply wiring stay as in the base. The layers that changed, and so the
masks that the chip must spin, are taken from a comparison of every GDS
layer with the base (run 44): V1 to V6 and M2 to M7, twelve masks, none
below V1. The changed shapes lie in 13 of the 320 DRC windows.

8 Verification
==============

* Testbench: the ECO's patches to the reference model and the testbench
  check every case of "Rhea-ATU interface specification", section 8.1,
  at the clk edge at which the main domain takes each access (eco/README.rst,
  section 6).
* Equivalence: sign-off proves the routed ECO netlist against the
  resynthesized netlist and against the patched RTL.
* Frozen: sign-off keeps ports, pins, pin order, outline, clock tree and
  the base layers against the base's final DEF, and holds the goals of
  section 6.
* The project's base-mask comparison of release 1.3 on the ECO's GDS
  and DEF, the per-layer GDS comparison, the clock and supply wiring
  comparison and the reserve check with the table of the used spares
  run on the ECO's layout, with scan shift, clock tree, low-Vt share,
  track shares, layers, four-state reset and the routed equivalence.
