.. ------------------------------------------------------------------
.. README.rst  Functional ECO 1 of rhea_atu
.. ------------------------------------------------------------------

===========================
Rhea-ATU functional ECO 1
===========================

1 Design
========

ECO 1 adds the register UNCORRECTABLE_LOCATION at 0x164 to the signed-off
layout of release 1.0, and makes release 1.1. The register is specified
in "Rhea-ATU interface specification", section 8.1, and the change is
planned in "Rhea-ATU functional ECO 1". The 1.0 RTL, testbench, scripts
and database stay as they are, so make still rebuilds release 1.0
exactly, and then builds the ECO from it.

The files of the ECO are listed below.

==========================  ==============================================================
File                        Contents
==========================  ==============================================================
rhea_atu_eco1_rtl.patch     RTL change against rtl/, for patch -p1
rhea_atu_eco1_tb.patch      Testbench change against tb/, for patch -p1
rhea_atu_eco1.json          Design description of the ECO, naming the patched copies
eco1_cones.py               Netlist patch: new registers, their input cones and the merge
                            into the read data, as a list of cells and connections
eco1_layout.tcl             Layout patch on the routed 1.0 database
eco1_picture.py             Picture of the ECO's cells on the die
eco1_drc_windows.py         DRC windows that hold the ECO's cells and rerouted wires
eco1.mk                     Make rules of the ECO, included by the Makefile
==========================  ==============================================================

2 Build
=======

make applies both patches to copies of rtl/ and tb/ under
build/eco1/src, synthesizes the patched RTL with the 1.0 script and
settings, and writes the netlist patch from that netlist and the 1.0
routed netlist. The layout script then reads the 1.0 routed database,
adds the cells with every 1.0 cell locked, and routes the changed nets
incrementally. The 1.0 scripts finish the ECO's database (DEF, netlist,
GDS, picture) and write its views. The targets are given below.

=======================  ===================================================================
Target                   Result
=======================  ===================================================================
eco1                     The ECO's layout, its project checks and its views
eco1-bench               Lock, design and bench of the ECO in sign-off, run by make test
eco1-checks              Floorplan, track share, clock tree, low-Vt share, GDS layers, scan
                         shift, four-state reset and routed equivalence on the ECO's layout
eco1-path-classes        Worst setup at SS and hold at FF by path class
eco1-signoff             Whole sign-off of the ECO, also run by make signoff
eco1-release             Sign-off of the ECO under the release bars, also run by make release
eco1-drc-draws           Ten further DRC draws on the ECO's layout and the table of the
                         windows that hold its changes
=======================  ===================================================================

A layout run of the script takes under a minute on eight threads and
gives the same database each time from the same inputs.

3 Testbench
===========

The testbench patch adds the phases of UNCORRECTABLE_LOCATION to the
existing runs, since the bench already has the twelve runs that
sign-off allows. 0x164 leaves the unlisted addresses of the registers
run (0x168 takes its place), and the bench switches the register on in
the reference model, which holds it from ECO 1 on and leaves it off for
the 1.0 bench. The bench sees bad words only where it injects them, so
it tells the model which words each read found, and the model gives
what the next access of the register must return. The way of an install
is the unit's choice, so the first word placed in each set is found
with its way unchecked. That way is then left as the only invalid way
of the set, and every later word there is checked in every field. The
phases are listed below.

=================  ================================================================
Run                Phases
=================  ================================================================
ecc                First find of the run held and the double data flip lost; a data
                   word planted beside the readers of each bank, found by every reader
                   and then by the scrubber; tag fields and data words of fills, found
                   by their own lookups; planted tag fields and data words found by
                   the scrubber; a tag field found in the way of a held data word;
                   the held word found again, then another word; readers of both
                   banks accepted up to two edges apart and at one edge (bank 0 kept,
                   lost set); a clearing read and a clearing write swept over 40 steps
                   across finds at four consecutive edges; a clearing write without
                   PSLVERR
reset_main         A find, then rst_n alone in traffic; the first access that the main
                   domain answers after it reads the register cleared
reset_apb          A find held through presetn in traffic, read as the first access
                   after it, with presetn swept across a clearing access so that some
                   abandoned accesses took effect and some did not
registers          Reset value 0, a write of ones clears without PSLVERR, 0x164 listed
Every other run    The register reads 0 at the end of a run without injected errors
=================  ================================================================

The twelve runs take 8.1 s together in Verilator, as sign-off runs
them. The ecc run prints that the readers of both banks were accepted
at one edge in 1 of 5 steps, and that the clearing read and the clearing
write were taken at the edge of a later find in 3 and 2 of 40 steps. Each
sweep fails when no step reaches that edge. In the reset_apb run, 2 of
the 4 abandoned clearing accesses had cleared the register.

The checks were seen failing on copies of the patched RTL with one
change each, run by sign-off with the bench check alone. The table gives
the run that failed and its first message, with the register's name left
out.

====  ========================================  ===========  =================================================
Copy  Change                                    Run          First message
====  ========================================  ===========  =================================================
1     Bank 1's word kept over bank 0's          ecc          reader of bank 1 accepted 0 edges after that of
                                                             bank 0: reads 005a1213, expected 00a50013
2     Lost not set by another word              ecc          first find of the ecc run: reads 00421301,
                                                             expected 00421003 in any way (21 failures)
3     A clear wins over a find in its cycle     ecc          clearing read at step 15: read 00a50011,
                                                             00a50013 after it, as no edge of the access gives
4     presetn clears the register               reset_apb    first access after presetn abandoned access
                                                             kind 1: reads 00000000, expected 00d31111
5     A data word kept over a tag field         none         passes, see below
6     rst_n does not clear the register         reset_main   first access after rst_n: reads 00c50011,
                                                             expected 00000000
7     The held word found again sets lost       ecc          bank 0 set a5: held word found again by lookups
                                                             and the scrubber: reads 00a50013, expected
                                                             00a50011
8     A write does not clear the register       ecc          write to UNCORRECTABLE_LOCATION: reads 005a1211,
                                                             expected 00000000
====  ========================================  ===========  =================================================

Each install flips one word, and a later write to its set may clear it,
so no set holds two bad words at once. Several words of one read, and
so the order of tag field before data word and of the lower way within
one read, are therefore not tested by the bench, and copy 5 passes it.
They rest on the equivalence of the layout with the patched RTL, and on
the capture order recomputed in "Rhea-ATU design review", section 4.

The ecc run also relies on the following. Readers of the two banks
accepted at one edge are taken to find their words at one edge, because
both banks answer a conflict-free hit after 9 cycles. A lookup in one
bank and a scrub read in the other at one edge are not placed. The count
relation of section 8.1 of "Rhea-ATU interface specification" is not
checked at the level of a cycle, since two APB accesses lie tens of clk
cycles apart, and no run makes COUNT_UNCORRECTABLE saturate. The
registers run makes no find, so copy 8 passes it and fails the ecc run.
