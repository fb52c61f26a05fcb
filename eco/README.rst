.. ------------------------------------------------------------------
.. README.rst  ECOs 1 to 3 of rhea_atu
.. ------------------------------------------------------------------

======================================================================
Rhea-ATU functional ECO 1, metal-only ECO 2 and functional ECO 3
======================================================================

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

4 Metal-only ECO 2
==================

ECO 2 makes UNCORRECTABLE_LOCATION write-one-to-clear on the signed-off
layout of the spare-cell base (release 1.3.1), in the metal and via
masks alone, and makes release 1.4, level ``rhea_atu_eco2``. The change
is specified in "Rhea-ATU interface specification", section 8.1, and
planned in "Rhea-ATU metal-only ECO 2" (eco2.rst here). Its patches are
applied after ECO 1's, so the sources of the released levels stay as
they are. The files of the ECO are listed below.

==========================  ==============================================================
File                        Contents
==========================  ==============================================================
rhea_atu_eco2_rtl.patch     RTL change, after ECO 1's, for patch -p1
rhea_atu_eco2_model.patch   Reference model change, for patch -p1
rhea_atu_eco2_tb.patch      Testbench change, after ECO 1's, for patch -p1
rhea_atu_eco2.json          Design description, naming the patched copies
eco2.rst                    Plan: RTL difference, patch, mapping, slack screen, estimates
eco2_patch.py               Netlist patch in the reserve's gate types, with the comparison
                            of the patched cones against the resynthesized netlist
eco2_layout.tcl             Metal-only layout stage on the base's routed database
eco2_spef_filter.py         Base extraction without the changed nets, for the slack screen
eco2_new_paths.tcl          Slack of the paths into the changed registers
eco2_picture.py             Picture of the reconnections on the die
eco2_drc_windows.py         DRC runs that checked each window with a changed shape
eco2_mutants.py             Mutants of the new clear terms against the ECO 2 bench
eco2.mk                     Make rules of the ECO, included by the Makefile
==========================  ==============================================================

5 ECO 2 build
=============

make copies rtl/, tb/ and the reference model under build/eco2/src and
applies ECO 1's RTL and testbench patches and then ECO 2's RTL, model
and testbench patches. The patched RTL is synthesized with the base's
script and settings. ``eco2_patch.py`` finds the base nets that the
patch reads on the base's routed netlist and checks the patch against
the resynthesized cones, and make runs it once more with one patch
input broken, which must fail. The layout stage maps the patch onto
free spare gates, screens the slack, reconnects and routes the changed
nets, and the base's scripts finish the database and write the views.
The targets are given below.

=======================  ===================================================================
Target                   Result
=======================  ===================================================================
eco2                     The ECO's layout, its project checks, the metal-only checks and
                         its views (builds the base first)
eco2-bench               Lock, design and bench of the ECO in sign-off
eco2-design              Lock and design of the ECO in sign-off, run by make test
eco2-checks              Track share, clock tree, low-Vt share, GDS layers, scan shift,
                         four-state reset and routed equivalence on the ECO's layout
eco2-metal-checks        Clock and supply wiring, base masks, layer comparison with the
                         changed windows, reserve with the used spares, LEF view against
                         1.1's, the hand-off table of spares, each with its self-test
eco2-layer-selftest      The layer comparison on a base copy with one M1 box added
                         (must fail; five minutes)
eco2-path-classes        Worst setup at SS and hold at FF by path class
eco2-new-paths           Slack of the paths into the changed registers
eco2-mutants             Seven mutants of the new clear terms against the ECO 2 bench
eco2-signoff             Whole sign-off of the ECO, also run by make signoff
eco2-release             Sign-off of the ECO under the release bars, also run by make release
eco2-drc-draws           Ten further DRC draws and the table of the changed windows
=======================  ===================================================================

A layout run of the stage takes under a minute on ten threads and gives
the same database on four and on ten threads.

6 ECO 2 testbench
=================

The reference model holds a write-one-to-clear mode, off by default, so
the 1.0 and ECO 1 benches compile and behave as before. In that mode a
write applies its clears first and the finds after, a find never
clears lost, and the read-clear function of ECO 1 fails if called. The
testbench patch keeps the twelve runs and switches the mode on. Every
check that relied on a clearing read now reads the register and clears
it as software does: it writes back the value read and, if lost was
read as 1, reads until valid is 0 and writes 2. The phases are given
below.

=================  ================================================================
Run                Phases
=================  ================================================================
ecc                Two reads in a row with (valid, lost) of (1,0), (1,1) and (0,1);
                   writes of 0, 1, 2 and 3 from each state that they act on; a
                   find while (0,1) keeps lost; the software sequence of section 8.1
                   with lost read as 0 and another word or the held word found
                   between the read and the write-back, and with lost read as 1 and
                   words found before and after the write-back; a read sweep of 13
                   steps that fixes the edge at which the main domain takes an
                   access, and six write sweeps of 8 steps (writes of 1, 2 and 3,
                   each with valid 0 and 1), each step checked exactly against the
                   model at that edge
reset_main         valid and lost set before rst_n; the first access answered after
                   it reads 0; a find after it is held with lost 0
reset_apb          18 reads abandoned by presetn at 2 to 53 ns leave the location for
                   the next read; 18 abandoned writes of 1, each taken or not; 9
                   abandoned accesses to other registers; a write of 3 as the first
                   access after presetn
registers          Reset value, a write of ones, 0x164 listed
Every other run    The register reads 0 at the end of a run without injected errors
=================  ================================================================

The read sweep measured the edge at -5 from the lookups' offset, with 4
of 13 steps at it. Each write sweep put finds 0 to 3 at the write's
edge once each (4 of 8 steps). Of the abandoned reads, 15 had been
taken in the main domain and 3 had not, and all left the register as
it was; each sweep and each presetn group fails if no step reaches its
case. The twelve runs take 14.9 s of CPU in sign-off's Verilator build.
Sign-off compiles the bench's main process, 12.5 MB of C++ in one file,
in about 2,200 s, so the ECO 2 bench is not part of make test; its
lock and design check is (``make eco2-design``, 29 s on two threads).

Seen once each, on builds with sign-off's Verilator flags: the ECO 1
bench fails on the ECO 2 RTL (ecc, first message "invalidate-all:
UNCORRECTABLE_LOCATION reads 00421303, expected 00000000", the check
after a read that was to clear, and reset_apb), and the ECO 2 bench
fails on the release 1.1 RTL (ecc, "first find of the ecc run, read
after the write-back: reads 00000000, expected 00000002", and reset_apb,
"first access after presetn 2.0 ns into a read: reads 00000000,
expected 00d31113").

The mutants of ``make eco2-mutants`` and the run that caught each are
given below; the unmutated RTL passes every run, and none survives.

==================  ===============================================  ===========
Mutant              Change                                           Caught by
==================  ===============================================  ===========
valid_any_write     valid clear without write data bit 0             ecc
lost_any_valid      lost clear without valid low                     ecc
lost_any_bit        lost clear without write data bit 1              ecc
find_clears_lost    a find with valid 0 clears lost                  ecc
read_clears         a read clears the register again                 ecc
bit0_clears_lost    bit 0 clears lost too                            ecc
find_before_clear   a find at a write's edge acts before the clears  ecc
==================  ===============================================  ===========

The race sweeps use one bank and no find of several words in one
cycle, so "setting lost wins over clearing it" is checked only where a
write of 2 or 3 meets a find of another word while valid is 1, and
through the valid-0 sweeps with single finds. Reads and writes are taken
to be taken at the same edge, the one the read sweep measures.

7 Functional ECO 3
==================

ECO 3 clears the forced scrub read in the cycle after each scrub grant,
so that a SCRUB_INTERVAL of 1 acts as 2, and times scan_en in the scan
mode, on the routed database of release 1.4. It makes level
``rhea_atu_eco3``. The change is specified in "Rhea-ATU interface
specification", sections 5 and 9, and planned in "Rhea-ATU functional
ECO 3" (eco3.rst here). Its patches are applied after ECO 2's. The
files of the ECO are listed below.

==============================  ==============================================================
File                            Contents
==============================  ==============================================================
rhea_atu_eco3_rtl.patch         RTL change, after ECO 2's, for patch -p1
rhea_atu_eco3_tb.patch          Testbench change, after ECO 2's, for patch -p1
rhea_atu_eco3.json              Design description, naming the patched copies and the scan
                                mode constraints of the ECO
eco3.rst                        Plan: RTL difference, choice of layout, patch, estimates
eco3_layout.tcl                 Layout stage on release 1.4's routed database
eco3.mk                         Make rules of the ECO, included by the Makefile
==============================  ==============================================================

The scan mode constraints of the ECO are
``constraints/rhea_atu_eco3_shift.sdc``; the earlier levels keep
``constraints/rhea_atu_shift.sdc``.

8 ECO 3 build
=============

make copies rtl/, tb/ and the reference model under build/eco3/src and
applies the patches of ECO 1 and ECO 2 and then ECO 3's RTL and
testbench patches. The patched RTL is synthesized with the base's script
and settings. The layout stage reads release 1.4's routed database,
adds an inverter and an AND gate in front of the force register of each
bank with every other cell locked, routes the changed nets
incrementally, fills and extracts, and the block's scripts finish the
database and write the views. The targets are given below.

=======================  ===================================================================
Target                   Result
=======================  ===================================================================
eco3                     The ECO's layout, its project checks and its views (builds the
                         base and ECO 2 first)
eco3-bench               Lock, design and bench of the ECO in sign-off
eco3-design              Lock and design of the ECO in sign-off, run by make test
eco3-checks              Track share, clock tree, low-Vt share, GDS layers, scan shift,
                         four-state reset and routed equivalence on the ECO's layout
eco3-path-classes        Worst setup at SS and hold at FF by path class
eco3-signoff             Whole sign-off of the ECO, also run by make signoff
eco3-release             Sign-off of the ECO under the release bars, also run by make release
eco3-drc-draws           Ten further DRC draws on the ECO's layout
=======================  ===================================================================

The layout stage takes about half a minute on eight threads.

9 ECO 3 testbench
=================

The testbench patch places two phases for a SCRUB_INTERVAL of 1 at the
end of the registers run, after its own end-of-run checks, which are
then made a second time. Both domains are reset, JOB0 is written with
0x00140C01 (g = 12, n = 20) and CONTROL keeps its reset value. The
registers run loses nothing that it still checks through that reset,
and it injects no errors, so the second end-of-run check also shows
that the forced reads counted nothing. SCRUB_INTERVAL is written back to
0x400 after each case, also when the case fails, so that the held
requests are answered and the run reaches its end. The phases add 1,837
cycles to the run.

A hit without conflict is answered at edge t + 9 when accepted at edge
t, and a forced read may delay its bank access by one cycle, which gives
the bound of case 1. When the stream of case 2 stops at edge s, each
port holds at most 16 requests and presents one more. A forced read
takes at most every other cycle of the bank, so the 34 hits are granted
within 68 cycles and answered 9 cycles after that. Case 2 also fails
unless both ports held 16 requests during the stream, which fills the
four issue-queue entries of each port. The cases are listed below, with
the figures of builds with sign-off's Verilator flags (run 50).

====  ==========================================  ======  ================  ==================================================
Case  Phase                                       Bound   ECO 3 RTL         Release 1.4 RTL, first message
====  ==========================================  ======  ================  ==================================================
1     K cached, SCRUB_INTERVAL written to 1, and  t + 10  t + 9             case 1: no response within 10 cycles of the hit
      100 cycles later one request of K accepted                            accepted at edge 21756
      on req0 at edge t, with req1 idle,
      rsp0_ready high and no walk or fill out
2     Hits of eight cached keys of bank 1 on      s + 77  16 held on each   case 2: 29 requests held and 0 presented 77 cycles
      both ports at one a cycle for 100 cycles,           port, last        after the stream stopped at edge 22183
      then none from edge s on                            answer at s + 63
====  ==========================================  ======  ================  ==================================================

Every other run passes on the release 1.4 RTL with the ECO 3 bench, and
the ECO 2 bench passes every run on the ECO 3 RTL. The preconditions of
both cases were seen failing on a copy of the bench with a stray req1
request and with a stream 70 % idle ("case 1: requests, walks or a low
rsp0_ready before the lone hit", "case 2: port 0 held at most 9
requests in the stream, expected 16").

Case 1 saw t + 9 at each of the clk periods tried (0.85, 0.892, 0.941
and 1.0 ns), so the one-cycle delay by a forced read that the bound
allows was not reached. Case 2's bound rests on a waiting replay
keeping the bank from idle scrub reads (interface specification,
section 5); the measured s + 63 leaves 14 cycles.
