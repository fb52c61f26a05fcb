.. ------------------------------------------------------------------
.. 2026-12-23-eco1-release-1.1.rst  Functional ECO 1 and release 1.1
.. ------------------------------------------------------------------

===============================================
Runs 10 to 12: functional ECO 1 and release 1.1
===============================================

1 Summary
=========

Functional ECO 1 adds UNCORRECTABLE_LOCATION at 0x164 (interface
specification, section 8.1) to the signed-off layout of release 1.0.
Run 10 is the series of trial layouts of the ECO script and partial
sign-off runs on them, which decided the method. Run 11 is ``make
release`` on a clean checkout at commit 3a04fc0, which rebuilt
release 1.0 and then the ECO from an empty build folder and gave
SIGNOFF PASS under the release bars for both rhea_atu and rhea_atu_eco1.
Run 12 is ``.ci/run`` on a clean clone after the release.

2 Run 10: trials of the ECO script
==================================

Every trial started from the routed 1.0 database and took under a
minute to the routed ECO database. The findings that changed the script
are as follows.

=====================================  =====================================  ==========================================
Trial                                  What failed                            Cause and fix
=====================================  =====================================  ==========================================
First netlist patch                    Sign-off equiv: 15 read data           The gate of the read-data merge used the
                                       registers differ from the new          QN of access_write as if it were the write
                                       netlist                                flag. It is now NAND(access, QN) and the
                                                                              equivalence passes.
Chains grown by one group each         Review: floorplan check scan/balance   The 39 flops are spread over the fifteen
                                       would fail (chains 15 flops apart)     clk chains to 677 and 678 flops.
New SI loads on the nearest flops      rsp0_paddr[6] lost 137 ps on the       Only flops with 100 ps of slack take a new
                                       flow's extraction; its clock-to-       SI load, links are chosen by placed
                                       output in the model grew by 146 ps     position, and a link over 30 um is driven
                                       (a 100 um scan wire on its QN)         by a buffer at its source.
Buffer at the 1.0 end only             Sign-off slew: two 1.0 SI pins at      The new flop's end of a long link gets a
                                       0.343 and 0.330 ns (limit 0.32)        buffer too.
Load on the root of the reset tree     rsp0_valid lost 10 ps (flow's          A load on a 1.0 output takes the nearest
                                       extraction)                            copy behind buffers or inverter pairs.
=====================================  =====================================  ==========================================

The last trial gave the database that run 11 rebuilt, byte for byte in
its DEF (the script gives the same result from the same inputs, seen
twice).

3 Run 11: release 1.1
=====================

``make release`` ran on a clean clone at commit 3a04fc0 with an
empty build folder and HOME, with two jobs of 7 threads on 15 cores
(59 min 24 s). It rebuilt release 1.0 to GDS, ran the protocol models
and every project check on the 1.0 layout, and signed it off under the
release bars. It then patched and resynthesized the RTL, patched the
1.0 routed database, finished the ECO's layout, ran the same project
checks on it, built its views and signed it off under the release bars.

.. code-block:: text

   SIGNOFF PASS rhea_atu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rhea_atu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   release/report.json: PASS, 34 checks, 0 listed in signoff/pending, 0 not passed
   eco1_release/report.json: PASS, 34 checks, 0 listed in signoff/pending, 0 not passed

The 1.0 layout of this run equals that of run 8 byte for byte in
final.def and final.v (compared with cmp), and its sign-off figures
are those of run 8. The ECO's layout equals, byte for byte in its DEF
and netlist, the last trial of run 10, whose GDS KLayout's comparison
finds equal in content (only the header dates differ).

3.1 What the ECO changed
------------------------

The cells that the ECO added are listed below. No 1.0 cell was moved,
resized or removed, and 16 pins of 1.0 cells were moved to new nets (15
read data flops and the error flag of the APB handshake).

==============================  =====  ==============================================
Cells added                     Count  Where
==============================  =====  ==============================================
Scan flip-flops (SDFHx1)        39     the 24 place flops of both banks at x 76 to
                                       85 um, y 48 to 66 um, between the bank
                                       columns, and the 15 of the location register
                                       below them at y 34 to 45 um
Logic of the new cones          178    around those flops and beside the banks'
                                       stage 6 registers
Decode, merge and gate cells    38     at the read data flops and the handshake
Hold buffers                    15     new scan links and short paths
Scan link buffers               42     both ends of the 21 links over 30 um
Total                           312
==============================  =====  ==============================================

The picture below shows the ECO's cells (red) on the die, with the
macro columns in blue and the 1.0 cells in grey. It is drawn by
``eco/eco1_picture.py`` from the ECO's final DEF.

.. image:: ../doc/images/rhea_atu_eco1_cells.png

Sign-off's frozen figures against the signed-off 1.0 DEF, and the goals
of the ECO plan, are as follows.

===============  =====  =========  =============================================
Figure           Run    Goal       Note
===============  =====  =========  =============================================
cells_added      312    <= 330     as the layout script counts them
cells_removed    0      0
cells_resized    0      0
cells_moved      0      0
nets_rerouted    977    <= 1050    312 new, 196 1.0 nets with new
                                       pins, 469 neighbours moved by the
                                       detailed router
===============  =====  =========  =============================================

Ports, pins, pin order, outline, placement and the clock tree are
unchanged, but for the 39 new sinks of the clock tree, which the frozen
table excepts with its reason.

3.2 New paths
-------------

The worst setup at SS and hold at FF of the paths that end on a pin
that a new cell drives, or on a new flop, are given below from
``make eco1-new-paths`` on sign-off's parasitics of this run (133 ends).

=====  ========  =============================================================
Check  Slack     Path
=====  ========  =============================================================
Setup  +67.5 ps  access_word[2] through the 1.0 read multiplexer and the
                 low-Vt merge into cfg_read_data[12]
Hold   +10.8 ps  write_way[2] of bank 0's maintenance engine to the SI of
                 u_bank0/u_read/uncorrectable_place[7], a new scan link
=====  ========  =============================================================

3.3 Figures before and after
----------------------------

Every figure of the README's target table is given there for both
releases, from runs 8 and 11. The figures that moved are these.

==========================================  ========================  ========================
Figure                                      Release 1.0 (run 8)       Release 1.1 (run 11)
==========================================  ========================  ========================
Setup WNS func, SS / TT / FF                +28.4 / +147.8 / +204.9   +27.5 / +148.7 / +204.7
Hold WNS func, SS / TT / FF                 +20.3 / +13.1 / +6.2      +15.8 / +11.5 / +6.2
Setup WNS shift, SS                         +707.9                    +707.6
Clock insertion at SS, clk (ps)             265.2 to 318.7            266.1 to 319.8
Clock skew, SS / TT / FF (ps)               53.5 / 41.7 / 36.3        53.7 / 41.5 / 36.2
Power at TT (mW)                            76.54                     76.70
Rail current, each rail (mA)                109.35                    109.56
SLVT share, routed                          19.6 %                    19.5 %
Lines / branches covered                    96.8 / 96.1 %             96.8 / 96.2 %
Synthesized cells                           45,072                    44,104 (ECO netlist)
Scan flops, clk chains                      675 and 676               677 and 678
==========================================  ========================  ========================

The worst hold at SS moved from a 1.0 path into the request table to
the scan link from stage2_job[4] into stage5_engine of bank 0 (+15.8
ps), whose clock leaf took a new sink. The worst setup and hold at FF
are the 1.0 paths of run 8. Throughput, latency, IR drop, the track
shares, the outline and mutants are unchanged.

3.4 DRC windows
---------------

The sign-off deck checks a draw of 64 of the die's 320 windows. The
windows that hold a cell of the ECO or a wire of a net whose routing
differs from 1.0 are listed by ``make eco1-drc-draws`` in
build/signoff/eco1_drc_windows.txt, with the runs on the ECO's layout
that checked each, copied into ``2026-12-23-eco1-drc-windows.txt``
beside this record. The runs are the ECO's release run and draws 1 to
10 (``--seed``), of which 1 to 5 ran on the last layout of run 10, equal
to that of run 11 in DEF and in GDS content, and 6 to 10 on the build
of run 11. Every draw passed.

=====================================  ========  =======  ===========
Windows that hold                      Windows   Checked  Not checked
=====================================  ========  =======  ===========
A cell of the ECO                      44        42       2
A cell or a rerouted wire of the ECO   216       144      72
=====================================  ========  =======  ===========

The two windows with ECO cells that no draw reached are (16,1), at x
153.3 to 162.9 um and y 10.0 to 19.9 um, with 4 cells, and (6,5), at x
57.5 to 67.1 um and y 49.9 to 59.8 um, with 1 cell. They and the 72
windows with rerouted wires alone were not checked by the deck.

3.5 Not run or not checked
--------------------------

* The ECO's bench never holds two bad words in one read, so the order
  within one read is not simulated, and an RTL copy that keeps a data
  word over a tag field of the same read passes the bench. The order
  rests on the equivalence checks.
* A lookup in one bank against a scrub read in the other at one edge is
  not placed by the bench, and no run makes COUNT_UNCORRECTABLE
  saturate.
* The global routes of the ECO are incremental and were not analysed
  for overflow; the routing check of sign-off passed.
* The 2 windows with ECO cells and the 72 with rerouted wires alone of
  section 3.4 were not checked by the deck.
* Slow and fast corners share one set of RC rules, and the SRAM Liberty
  is typical only, as for release 1.0.

4 Run 12: CI
============

``.ci/run`` on a clean clone of commit 3a04fc0, with an empty HOME and
``make test`` pinned to 7 cores, passed in 17 min 11 s, while the
other 8 cores ran DRC draws of section 3.4. It checked the kit, ran the
1.0 function run, the flow to global placement with its checks and the
floorplan self-test, equivalence and ``--early``, and the ECO's bench
on its patched sources (3 checks of lock, design and bench passed).
The run of 1.0 at commit 5228e76 took 13 min 41 s without the ECO's
bench and without other load.
