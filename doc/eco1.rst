.. ------------------------------------------------------------------
.. eco1.rst  Plan of functional ECO 1, uncorrectable word location
.. ------------------------------------------------------------------

==================================================
Rhea-ATU functional ECO 1: uncorrectable locations
==================================================

1 Change
========

COUNT_UNCORRECTABLE tells software that an uncorrectable word was found
but not where. ECO 1 adds the read-only register UNCORRECTABLE_LOCATION
at 0x164 in the main domain's map, which holds bank, set, way, word kind
and source of the first uncorrectable word found since it was last
cleared, with a valid bit and a lost bit. Its behaviour is stated in
"Rhea-ATU interface specification", sections 8.1, 9 and 11. Ports, pins,
clocks, modes and every other register are unchanged. The change ships
as release 1.1, made on the signed-off layout of release 1.0.

The 1.0 RTL, testbench, scripts and database stay as they are. The RTL
and testbench changes are patches in eco/ that make applies to copies
under build/eco1/src, and the layout change is a script that starts from
the routed 1.0 database.

2 RTL change
============

Each bank's read unit already registers the count of uncorrectable words
of a lookup or scrub read at stage 7. Beside that count it now registers
the place of the first such word, chosen in the order that the
specification gives (a way field of the tag word before a data word, the
lower way first). The place is read only while the count is not zero, so
these registers have no reset and no enable, and they are clocked by the
ungated clock as the count is. The configuration unit keeps the register
itself, takes bank 0's place over bank 1's, and compares a find with the
held place, so that the held word found again does not set lost.

The new registers are listed below.

=============================================  ====  ==================================
Register                                       Bits  Reset
=============================================  ====  ==================================
u_bank0/u_read/uncorrectable_place             12    none (read only with a count)
u_bank1/u_read/uncorrectable_place             12    none (read only with a count)
u_config/location                              15    rst_n, synchronous
=============================================  ====  ==================================

The read data of 0x164 joins the configuration unit's read multiplexer,
and 0x164 no longer ends with PSLVERR. No register of 1.0 changes its
next state except the read data (cfg_read_data) and the error flag
(cfg_error) of the APB handshake.

3 Netlist change
================

The patched RTL is synthesized again with the 1.0 script and settings.
That netlist is the ECO's design for the equivalence checks. It is not
placed, because a new synthesis maps the unchanged logic differently.
Instead the layout of 1.0 is patched:

* The new registers are added under the names they have in the new
  netlist, as scan flip-flops of the kind that their neighbours use.
* Their input logic is copied from the new netlist, back to registers
  that exist in both netlists, and joined to the outputs of those
  registers in the 1.0 layout.
* The read data and error flag of the handshake keep their 1.0 logic.
  In front of each read data flop, the register's field is ORed in,
  gated by the load strobe of a read of 0x164 (execute, no write,
  address 0x164). The error flag is cleared for any access to 0x164.
  At 0x164 the 1.0 logic gives read data 0 and error 1 in that cycle,
  so this is exact. Without the gate, the held read data would take up
  finds that arrive after the read. The equivalence checks prove it
  against the new netlist.
* The new flops take the clock net of the nearest 1.0 register on the
  ungated clock, never a gated branch, since a gated branch would miss
  scrub reads.
* Each new flop joins a clk scan chain ahead of a nearby 1.0 scan flop,
  spread so that the fifteen clk chains stay within one flop of each
  other (677 and 678 flops). The flop ahead of the insertion must have
  100 ps of setup slack, because its QN takes the new SI load. The
  chains near the configuration unit have room for only a few new
  flops, so some links are long. Both wires of a link longer than 30 um
  are driven by a buffer at their source. A trial without these buffers
  put a 100 um scan wire on the QN of a response register and took
  137 ps from its output path, and one with the first buffer alone left
  two 1.0 scan pins over the slew limit behind a new flop's QN.

The estimate of the change is given below. It was first made from the
RTL, and revised after the review and after trial runs of the layout
script, before the sign-off run. It sets the goals of the ECO's
sign-off configuration.

==============================  ========  ==============================================
Figure                          Estimate  Basis
==============================  ========  ==============================================
Flip-flops added                39        the registers of section 2
Logic cells added               220       cones of the new netlist (about 180, a third
                                          of them inverters at QN outputs), decode,
                                          merge and gate cells (38)
Hold buffers                    15        short new scan links and paths in the banks
Scan link buffers               42        two for each of 21 links over 30 um
Cells added (goal, at most)     330       the rows above (312) with a margin
Cells removed, resized, moved   0         1.0 cells are locked; fillers excepted
Nets rerouted (goal, at most)   1050      about 310 new nets, 210 1.0 nets with new
                                          pins, and about 450 neighbours that the
                                          detailed router rips up and routes again
                                          beside them (977 in the last trial)
==============================  ========  ==============================================

4 Layout
========

The script reads the routed database of 1.0 and the parasitics that
the 1.0 flow extracted for it, and works as follows.

1. Fillers are removed. Every 1.0 cell is locked.
2. The new cells are created, connected and set at the centre of the
   pins they join. A load on a 1.0 output takes the nearest copy of it
   behind buffers or inverter pairs, so no repaired tree is loaded at
   its root. A cell that drives a 1.0 flop is set at that flop.
   Detailed placement then legalizes them into the free sites nearest to
   that point.
3. The new flops join the scan chains by their placed positions, the
   shortest links first, with two buffers on each link over 30 um.
4. Hold of each end that the patch made or changed is padded with a
   buffer where it has under 10 ps on global routes, at the end's own
   pin or, for a 1.0 flop, on the new input of its merge cell. No 1.0
   cell is sized or moved.
5. Global routing runs in an incremental session. The wires of the new
   nets and of every net whose pins changed are removed, and only those
   nets are routed again, first globally and then in detail.
6. Fillers are placed in the gaps, and the database is written.

The finish (DEF, netlist, GDS and picture) and the hand-off views use the
1.0 scripts on the ECO's database.

5 Timing of the new paths
=========================

The new paths and their expected margins at the slow corner are listed
below, against the 941 ps period. The figures of the 1.0 layout were
measured on its extraction before the change.

==========================================  ===========================================
Path                                        Expected
==========================================  ===========================================
Stage 6 registers to the place registers    as the 1.0 count path beside them, which
                                            has over 300 ps of slack
Place and count registers to the location   55 to 90 um from the banks' stage 7 to the
register                                    configuration unit, 4 to 6 gates; the
                                            count path there has over 500 ps
Address and state to the location register  local to the configuration unit
Location field to the read data             the one path that is near its limit: the
                                            1.0 read path has about 75 ps at the
                                            read data flops, and a low-Vt OR2 in
                                            front of each takes 25 to 40 ps of it
==========================================  ===========================================

Hold is the other risk: the place registers sit a few gates after
stage 6, and each new scan link is short. Step 3 pads those ends only.
A 1.0 path can also move by a few picoseconds, where a clock leaf takes
a new flop or the detailed router moves a neighbouring wire, so the
ECO's sign-off times the whole layout again in both modes.

6 Scan
======

The 39 new flops are scan flops. They are spread over the fifteen clk
chains, one to three to a chain, each ahead of a nearby 1.0 scan flop,
so that the chains grow from 675 and 676 flops to 677 and 678 and stay
within one flop of each other, as the floorplan check demands. The
pclk chain is unchanged. The scan shift simulation covers every chain,
and the integration notes give the new lengths.

7 Verification
==============

The changes are checked as follows.

* Testbench: the ECO's patch to the testbench adds phases for the
  register to existing runs, and the reference model holds the
  register from ECO 1 on.
* Equivalence: sign-off proves the ECO's layout netlist against the new
  netlist and against the patched RTL. The project's own proof of the
  routed netlist runs on the ECO's layout too.
* The ECO's sign-off configuration keeps ports, pins, pin order, outline
  and placement of 1.0 frozen, with fillers excepted, and holds the
  frozen figures to the goals of section 3.
* Scan shift, four-state reset, floorplan, track share, low-Vt share,
  layers and clock tree run on both layouts.
