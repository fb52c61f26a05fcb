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
run, and the bench switches the register on in the reference model,
which holds it from ECO 1 on and leaves it off for the 1.0 bench. The
phases are listed below.

=================  ================================================================
Run                Phases
=================  ================================================================
ecc                First find of the run held and the double data flip lost; a data
                   word planted beside the readers of each bank, found by every reader
                   and then by the scrubber; tag fields and data words of fills, found
                   by their own lookups; planted tag fields and data words found by
                   the scrubber; the held word found again, then another word; readers
                   of both banks accepted at one edge (bank 0 kept, lost set); a
                   clearing read and a clearing write swept across finds at four
                   consecutive edges; a clearing write without PSLVERR
reset_main         A find, then rst_n alone in traffic; the first access that the main
                   domain answers after it reads the register cleared
reset_apb          A find held through presetn in traffic, read as the first access
                   after it, with presetn swept across a clearing access so that some
                   abandoned accesses took effect and some did not
registers          0x164 listed and modelled
=================  ================================================================

Each install flips one word, and a later write to its set may clear it,
so no set holds two bad words at once. Several words of one read, and
so the order of tag field before data word and of the lower way within
one read, are therefore not tested by the bench. They rest on the
equivalence of the layout with the RTL, and on the review.
