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
these registers have no reset and no enable. The configuration unit
keeps the register itself and takes bank 0's place over bank 1's.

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
  The register's fields are ORed into the read data in front of each
  flop, and the error flag is cleared for an access to 0x164. At 0x164
  the 1.0 logic gives read data 0 and error 1, so this is exact, and
  the equivalence checks prove it against the new netlist.
* The new flops take the clock of a 1.0 register of the same clock
  branch beside them, and join the scan chain of that register.

The estimate of the change, made before the layout run, is given below.
It sets the goals of the ECO's sign-off configuration.

==============================  ========  ==============================================
Figure                          Estimate  Basis
==============================  ========  ==============================================
Flip-flops added                39        the registers of section 2
Logic cells added               150       ECC flags, way order, capture, decode, OR gates
Hold and repair buffers         30        new short paths into the banks' flops
Cells added (goal, at most)     250       the three rows above with a margin
Cells removed, resized, moved   0         1.0 cells are locked; fillers excepted
Nets rerouted (goal, at most)   600       about 250 new nets and 150 1.0 nets with new
                                          pins, and neighbours that the router disturbs
==============================  ========  ==============================================

4 Layout
========

The script reads the routed database of 1.0 and the parasitics that
sign-off extracted for it, and works as follows.

1. Fillers are removed. Every 1.0 cell is locked.
2. The new cells are created, connected and set at the centre of the
   pins they join. Detailed placement then legalizes them into the free
   sites nearest to that point.
3. Setup and hold of the new paths are repaired with buffers and sizing
   of new cells only.
4. Global routing runs in an incremental session. The wires of the new
   nets and of every net whose pins changed are removed, and only those
   nets are routed again, first globally and then in detail.
5. Fillers are placed in the gaps, and the database is written.

The finish (DEF, netlist, GDS and picture) and the hand-off views use the
1.0 scripts on the ECO's database.

5 Timing of the new paths
=========================

The new paths and their expected margins at the slow corner are listed
below, against the 941 ps period.

==========================================  ===========================================
Path                                        Expected
==========================================  ===========================================
Stage 6 registers to the place registers    as the 1.0 count path beside them, which
                                            closes with over 200 ps to spare
Place and count registers to the location   about 120 um from the banks' stage 7 to the
register                                    configuration unit, 4 to 6 gates
Address and state to the location register  local to the configuration unit
Location register to the read data          one OR gate in front of each flop
==========================================  ===========================================

Hold is the risk: the place registers sit one or two gates after stage 6
on the same clock branch. The repair of step 3 adds delay on those
paths only.

6 Scan
======

The 39 new flops are scan flops. Each group joins the chain of the
register beside which it is placed, so three chains grow by 12, 12 and
15 flops. The scan shift simulation covers the changed chains, and the
integration notes give their new lengths.

7 Verification
==============

The changes are checked as follows.

* Testbench: the ECO's patch to the testbench adds phases for the
  register to existing runs (see eco/README.rst).
* Equivalence: sign-off proves the ECO's layout netlist against the new
  netlist and against the patched RTL. The project's own proof of the
  routed netlist runs on the ECO's layout too.
* The ECO's sign-off configuration keeps ports, pins, pin order, outline
  and placement of 1.0 frozen, with fillers excepted, and holds the
  frozen figures to the goals of section 3.
* Scan shift, four-state reset, floorplan, track share, low-Vt share,
  layers and clock tree run on both layouts.
