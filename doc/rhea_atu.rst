.. ------------------------------------------------------------------
.. rhea_atu.rst  Block specification, floorplan and clocking
.. ------------------------------------------------------------------

============================
Rhea-ATU block specification
============================

1 Design
========

Rhea-ATU is the address translation and node-map unit of the router
chip. It translates a global address from one of two request ports into
a physical node, a route header and a 48-bit physical address, from a
node map that it caches from the chip's table walker. The chip carries
four copies, each serving two processor-facing ports.

The block is one flat hardened level, ``rhea_atu``, in ASAP7 on a
seven-layer metal stack (M1 to M7). Its main clock runs at 1.0625 GHz
(941 ps), the flit rate of a four-lane 106.25 Gb/s port on a 400-bit
datapath, and its APB port runs on an asynchronous 100 MHz clock. It
contains ten SRAM macros and about 50,000 standard cells (planned;
replaced by the first placed run). The sign-off limits allow up to
100,000 cells, twice this estimate, because synthesis settings alone
move the count by about half. The behaviour at the ports and
registers is given in the Rhea-ATU interface specification and is not
repeated here.

The seven-layer kit is derived from the installed ASAP7 kit at build
time. The derivation removes M8, M9 and every layer that can only be
reached through them (V7, V8, V9 and Pad) from the technology LEF, the
layer map and the RC tables. Nothing else changes, so the stock DRC and
LVS decks still apply. Signals route on M2 to M7, and the power grid
shares M6 and M7 with them.

2 Function
==========

2.1 Translation
---------------

A request names a job. The job's entry in a 64-entry table, held in
flops, gives the interleave granularity and the node count. The address
bits above the granularity are XOR-folded into a 20-bit virtual node and
masked to the node count, and the remaining bits form the offset. Job
and virtual node together are the 26-bit key. A hash of the key selects
one of two banks and one of 256 sets, and key bits 25 to 8 are stored
as the tag, from which bank and set give back the whole key. Each bank is four-way set associative, so the cache holds
2,048 mappings. A mapping gives the physical node, the route header, the
window base and the window size. On a hit the offset is added to the
base and checked against the window size. The formulas are in the
interface specification, section 4.

2.2 Request table and miss queue
--------------------------------

Each port has a 16-entry request table, which is also its response
queue. An accepted request holds one entry, first with its context and
then with its result, until its response leaves. A result therefore
always has a place to go, and the pipeline never waits for the response
port.

A miss, or a hit on an uncorrectable tag or data word, links its entry
to the miss-queue entry of its key. Where the key has none, it takes a
free miss-queue entry, which sends one walk request with the entry
number as its id. The miss queue holds one entry for each key with a
walk out, and keeps the fill data until the install is done. Its depth
is MISS_QUEUE_DEPTH, 16 entries planned and 8 to 24 allowed once
synthesis has given the area. A miss that finds the miss queue full
waits in its request-table entry and replays when an entry frees.

A fill is installed by a read-modify-write of the tag word, because the
macros have no write mask. The read also shows whether the key is
already present, and in that case nothing is written. The linked
requests then replay. A fill with its fault bit set installs nothing,
and its waiting requests end with status 3. An uncorrectable way is
invalidated and its key is fetched again.

Each miss-queue entry has a stale bit. Invalidate-all sets it in every
entry. An invalidation of a key, and a migration of a key at start and
at commit, set it in the entry of that key. A stale fill installs
nothing, whatever its fault bit, and its waiting requests replay and
walk again if they miss. Stale takes precedence over fault, because the
fault of an overtaken walk says nothing about the current mapping.

2.3 Migration and epochs
------------------------

The migration controller moves one key to a new mapping while elements
sent under the old mapping may still be in flight. Software runs a
migration as two APB commands and updates the walker's table between
them.

* Start holds the key, marks its miss-queue entry stale, invalidates it
  in the cache and advances the 2-bit epoch. From then on, a lookup of
  the key that has not given its result waits, held, in its
  request-table entry. No walk for the key is sent while it is held.
* Commit marks the miss-queue entry stale again and starts the drain.
  Once every epoch other than the current one counts zero, the mapping
  that MIGRATE_MAP and MIGRATE_BASE held at the commit is installed
  through the bank's maintenance engine, the hold clears and the held
  lookups replay. The start takes the key from MIGRATE_KEY.

Each epoch has a 16-bit counter. Every lookup counts in the current
epoch from its bank grant. A lookup that does not end with status 0 is
taken off its count at the end of the pipeline. A response with status
0 carries the epoch of its grant and counts until a completion of that
epoch arrives. Because counting starts at the grant, a result that waits
in the request table with the old mapping is already counted when the
drain looks at the counters. Acceptance stops on both ports while any
counter is 65,472 or more, because up to 32 accepted requests can still
add to it. One migration runs at a time, so two-bit epochs do not alias.
The phases and their registers are given in the interface
specification, section 7.

2.4 Maintenance and scrubbing
-----------------------------

All tag updates of one bank go through that bank's maintenance engine,
one read-modify-write at a time. These are fill installs, invalidations,
migration installs and scrub write-backs. A lookup that reads a set
with a write to it in flight is resolved by the engine's hazard check.

The scrubber reads one set in every cycle in which a bank is idle, in
set order, and forces a read SCRUB_INTERVAL cycles (1,024 after reset)
after its last read, later when an aged replay or maintenance access
takes the bank first. A forced read goes ahead of new requests. From
ECO 3 on the force is never raised in the cycle after a scrub grant, so
an interval of 1 acts as 2; in the earlier levels an interval of 1
keeps the force high in every cycle and the bank serves no new request.
It writes corrected words back and invalidates ways that it cannot
correct. It is there because latent upsets accumulate in memory
elements that are written and then not read for a long time, as shown in
the thesis "Nueva metodología para el endurecimiento óptimo de sistemas
digitales con distribución de la funcionalidad, trabajando en entornos
sometidos a la radiación ionizante" (Universidad Carlos III de Madrid,
2016), sections 2.1.2 and 3.2.

An error-injection register flips chosen bits of the next tag or data
word written by a fill or migration install, so that every correction
path can be exercised from the ports.

2.5 Configuration
-----------------

The APB port runs on pclk. ID and DOMAIN are answered in the pclk
domain. Every other register is in the main domain and is reached
through one request/acknowledge handshake, with the address and data
held stable while the request is open. PREADY stays low until the
acknowledge returns. While the main domain is in reset, such an access
ends at once with PSLVERR.

3 Pipeline and units
====================

3.1 Stages
----------

Stage k is loaded at the k-th rising edge after acceptance, with the
accepting edge counted as 0. The stages are as follows.

=====  ============================================================================
Stage  Work
=====  ============================================================================
0      Input register
1      Job table read (enable, granularity g, node count n)
2      Shift right by g, XOR-fold to 20 bits, mask to n bits, offset in parallel
3      Key, bank and set hash, stored tag, migration hold compare, issue queue
4      Bank arbitration, address and control straight to the macro pins
5      Macro read (218 ps typical), read data captured beside the macro pins
6      Tag correction on four ways, tag compare, data syndromes
7      Way select, data correction
8      Window add and bounds check into the response register
=====  ============================================================================

Stage 8 loads the response register, which the response queue bypasses
when it is empty. A hit without conflict is therefore first sampled
valid at the response port at edge 9 after acceptance, one cycle inside
the specification's limit of 10. A hit meets no conflict when no other
access is granted its bank ahead of it and its response port is ready
with no other response waiting.

Each port keeps one issue queue of 4 entries for each bank, so a request
for a free bank never waits behind one for a busy bank. A request that
finds its issue queue full stays in its request-table entry and is sent
later as a replay, so stage 3 never holds. Each bank serves one access a
cycle. New requests go first, and two new requests for one bank are
served in either order. A replay or a maintenance access takes the bank
in a cycle that no new request wants, and takes priority after it has
waited 16 cycles. A scrub read never ages: it takes the bank in a cycle
that no other access wants, or as a forced read, which goes ahead of new
requests and after aged replays and maintenance accesses (section 2.4). The response queue of each port accepts
two results a cycle, one from each bank.

3.2 Throughput
--------------

The throughput target is at least 1.4 translations a cycle over both
ports, on uniformly hashed addresses over 1,024 keys (half the cache)
after warm-up, with both response ports always ready. The two banks give
two accesses a cycle. A miss costs up to four bank accesses (lookup, tag
read, tag write and replay), and conflict misses alone give about 4%
misses on this working set. A translation then costs 1 + 3 x 0.04 = 1.12
accesses, which allows 1.79 translations a cycle at full bank use.
Queueing losses bring the expected figure to about 1.7.

3.3 Units
---------

The cell counts below are first estimates for both copies of a unit
together, to be replaced at the first synthesis.

==================================  =====================================================  =======
Unit                                Work                                                   Cells
==================================  =====================================================  =======
Request front end, x2               Stages 0 to 3                                            4,000
Job table                           64 x 12 bits, two read ports                             2,500
Issue and bank arbitration          Four issue queues, arbiters, maintenance engines         4,000
Cache bank, x2                      Read capture, correction, compare, way select,           7,000
                                    write encoders
Response path, x2                   Window add, bounds, 16-entry request table               8,000
Miss queue                          Key entries, merge compare, fill buffers, walk and       6,000
                                    fill ports (scales with depth)
Migration controller                Hold, epochs, counters                                   1,500
Scrubber                                                                                       500
APB, handshake and registers                                                                 2,500
Clock tree, hold and repair                                                                 14,000
Total                                                                                       50,000
==================================  =====================================================  =======

4 Memories
==========

4.1 Macros
----------

The cache uses two macro types from the ASAP7 platform.

===================  =======  =====  =============  =====  ======================
Macro                Use      Count  Size (um)      Pins   Specified power (mW)
===================  =======  =====  =============  =====  ======================
``fakeram_256x128``  Tag      2      16.72 x 84.00  267    4.0
``fakeram_256x64``   Data     8      16.72 x 42.00  139    2.5
===================  =======  =====  =============  =====  ======================

Each bank ``u_bank0`` and ``u_bank1`` holds one tag wrapper ``u_tag``
and four data wrappers ``u_data0`` to ``u_data3``, one a way, and each
wrapper holds its macro as ``u_sram``. All signal pins are on M4 along
the macro's west edge in R0. The macros give 868 input pins and 768
read-data bits in all.

4.2 Word formats
----------------

A tag word holds four way fields of 32 bits, way w in bits 32w + 31 to
32w. Each way field is laid out as follows.

=======  ==============================================================
Bits     Field
=======  ==============================================================
17:0     Stored tag, key bits 25 to 8
18       Valid
24:19    SEC-DED check (extended Hamming over bits 18 to 0)
31:25    Spare, written 0
=======  ==============================================================

A data word holds one mapping, laid out as follows.

=======  ==============================================================
Bits     Field
=======  ==============================================================
11:0     Physical node
19:12    Route header
51:20    Window base, physical address bits 47 to 16
56:52    Window size, the window spans 2^(16+size) bytes
63:57    SEC-DED check (extended Hamming over bits 56 to 0)
=======  ==============================================================

4.3 Models and caveats
----------------------

The kit ships typical Liberty only for these macros. Their paths are
timed at every corner from the typical tables with a 10% derate, and
every figure that rests on them is an estimate. This covers the macro
read, setup and hold times, the macro power and the IR drop. The kit's
behavioral model ORs write data into the array and drives X when ce_in
is low. The project uses its own model with plain writes, and keeps X
out of the control logic.

5 Clocks, resets and modes
==========================

5.1 Modes
---------

The constraints define two modes with the clock names ``clk`` and
``pclk``.

=========  ======  ======  ====================================
Mode       clk     pclk    Case analysis
=========  ======  ======  ====================================
``func``   941 ps  10 ns   scan_en = 0, test_mode = 0
``shift``  10 ns   10 ns   scan_en = 1, test_mode = 1
=========  ======  ======  ====================================

Setup uncertainty is 28 ps and hold uncertainty 8 ps on every clock in
both modes, with 5% OCV on cells and nets. Setup is signed off at SS
(0.63 V, 100 C) and hold at SS and FF. clk and pclk are asynchronous.
Every path between them belongs to a handshake crossing and is bounded
by ``set_max_delay -ignore_clock_latency``. No clock group is declared,
so that no crossing goes untimed.

5.2 Resets
----------

rst_n and presetn each have a synchronizer in their own domain. Two
flops with an asynchronous reset release the reset on the clock, and a
third flop retimes the assertion onto the next clock edge. Assertion and
release thus reach the ready gates and every synchronous reset just
after a clock edge, in both domains. The retimed reset is a normal
timed path. All other registers take a synchronous reset from it or
have none, because ASAP7 has no scan flop with an asynchronous reset.

Every ready output is gated by the retimed reset of its domain and, in
the main domain, by the flag that the tag clear after reset is done. No
port therefore accepts a transfer while the logic behind it is in reset.
The behaviour of each reset alone is given in the interface
specification, section 10. In test mode the reset ports drive the
domain resets directly.

6 Floorplan
===========

6.1 Core size
-------------

The core area follows from the macro and cell areas at the starting
utilization of 52%, counted as cells, taps and macros over the core. The
mean cell area is taken from a mix of about 9,000 scan flops (SDFHx1,
0.36 um2) and 41,000 gates and buffers at 0.07 um2.

=========================================================  ================
Item                                                       Value
=========================================================  ================
Macros, 2 x 16.72 x 84.00 + 8 x 16.72 x 42.00              8,427 um2
Scan flops, 9,000 x 0.36                                   3,280 um2
Other cells, 41,000 x 0.07                                 2,870 um2
Core area, (8,427 + 3,280 + 2,870) / 0.52                  28,030 um2
Outline at 1.2:1, snapped to 563 rows of 0.27 um           183.0 x 152.0 um
Utilization at that outline                                52.4%
Macro share of the core                                    30.3%
=========================================================  ================

The outline was frozen with the RTL at commit 38c89fd. The netlist of
that commit (6,949 um2 of cells, 8,427 um2 of macros and 136 um2 of
taps) was sized at 52% into a core of 583 rows of 0.27 um and 3,509
sites of 0.054 um, which is 189.486 x 157.410 um, and the die adds
1.08 um on every side, giving 191.646 x 159.570 um (30,581 um2, the
outline goal of the sign-off limits). From then on the flow takes the
die as a fixed setting and no longer sizes it from the synthesized
area, so the outline moves only by a decision.

The floorplan stops with an error when cells, taps and macros fill more
than 53% of the frozen core. The clock tree, timing repair and hold
buffers added 6.9 points between the floorplan and routing (52.0% to
58.9%), and global placement spreads the cells to a density of 60%,
so a start above 53% would leave the placer no room below its target.
The miss-queue depth moves the cell area most, by about 375 cells
(45 um2) an entry. Over the allowed 8 to 24 entries the utilization at
the frozen outline lies between 51% and 54%, so depths above 22 would
need a new outline. The long
sides face north and south, so that the grid feeds on those edges are as
close to the block center as the ratio allows. The die adds a margin of
1.08 um on every side of the core.

6.2 Macro columns and channels
------------------------------

The ten macros stand in four columns of 16.72 um width, two a bank, and
each bank's read pins face a logic channel between its two columns.
Column A of a bank holds the tag macro and data 0 and is mirrored (MY),
so its pins face east. Column B holds data 1 to 3 in R0, so its pins
face west. Both orientations keep the M4 pins escaping along M4's
preferred direction. Stacked macros stand 0.54 um apart (two blocked
rows), because the VDD stripe at the top of one macro and the VSS stripe
at the foot of the next would otherwise lie 0.048 um apart, under M4's
0.072 um spacing for wide wires. Column A is then 84.00 + 0.54 + 42.00 =
126.54 um high and column B 3 x 42.00 + 2 x 0.54 = 127.08 um. Both start
at about y = 12.5 um, on the nearest row boundary.

The regions across the core are as follows.

================  ==============================================================
x (um)            Region
================  ==============================================================
0 to 44.00        Request front ends (port 0 north, port 1 south), job table,
                  issue queues
44.00 to 60.72    Bank 0 column A, tag then data 0, pins east
60.72 to 82.72    Bank 0 channel: read capture, correction, compare, way select,
                  write encoders
82.72 to 99.44    Bank 0 column B, data 1 to 3, pins west
99.44 to 103.44   Gap, routing only
103.44 to 158.88  Bank 1, the same arrangement
158.88 to 183.00  Response paths and request tables (port 0 north, port 1 south)
================  ==============================================================

Across the full width, the strip below the columns (y 0 to 12.5)
holds the migration controller, the scrubber, the APB side, the
handshake and the clock entry. The strip above them (y 139.6 to 152)
holds the miss queue and the walk and fill ports.

The channels are sized for their wiring. The way select brings the four
ways' 64-bit words together, so 256 bits run up and down the column.
These run on M3, because M5 over the channel is mostly power grid
(section 8.3). At half of M3's tracks (pitch 0.036 um) they need
18.4 um, and the 1.0 um macro halos on both pin edges bring the channel
to 20.4 um. The channel is 22 um wide. Its cells (about 3,500 a bank,
planned) take about 420 um2, under a fifth of its area. The 768
read-data bits stay on M2 to M4 inside the channels, and only about 70
result bits a bank cross east over the macros, on M5 to M7.

The 4 um gap between the banks holds no rows. Row segments that short
beside a macro get no well taps, so cells placed there could not meet
the tap distance.

6.3 Pins
--------

Each interface sits on one edge, with its pins grouped next to the
region that uses them. The pin table is in the Rhea-ATU integration
notes, section 2. The pin placer packs each group at two tracks
(0.096 um) or more, so the mean pitch below, taken over the whole edge
of the frozen outline, only shows how much edge is left.

=====  ====  =====  ===========  ===============
Edge   Pins  Layer  Length (um)  Mean pitch (um)
=====  ====  =====  ===========  ===============
West   164   M4     159.6        0.97
East   168   M4     159.6        0.95
North  124   M5     191.6        1.55
South  127   M5     191.6        1.51
=====  ====  =====  ===========  ===============

6.4 Placement
-------------

Macros keep R0 or MY and a 1.0 um halo. Cells lie within the kit's well
tap distance of a tap. LVT is the main threshold flavour, and SLVT is
used on late paths only and held under 25% of cells (limit 28%). The
floorplan check in CI holds the placed design to the utilization, the
halos, the pin sides, the macro orientations, the scan chains and the
routing layers given here.

7 Clock tree
============

7.1 Structure
-------------

clk enters on the south edge within 10 um of the west corner. A root
buffer drives a trunk on M6 and M7, with double width and double
spacing, to a central tap near the block center. From the tap, six
balanced subtrees serve the front end, the two channels, the response
region and the north and south strips. Clock gates are wrapped
``ICGx*_ASAP7_75t_*`` cells with SE tied to scan_en, and stand at the
heads of the leaf clusters. pclk serves only the APB side in the south
strip and has a small tree of its own.

7.2 Budget
----------

The insertion delay is counted from the clk pin to every register and
macro clock pin, at SS. The plan is 300 ps against the specification's
limit of 350 ps, split as follows.

==============================================================  =====
Segment                                                         ps
==============================================================  =====
Port net and root buffer                                           25
Trunk to the central tap, about 170 um in five repeaters          110
Subtree to its region, up to 170 um                                90
Clock gate                                                         35
Leaf buffer and net                                                40
Total                                                             300
==============================================================  =====

The skew is counted over the same pins. The plan is 60 ps against the
specification's limit of 80 ps, split as follows.

==============================================================  =====
Part                                                            ps
==============================================================  =====
Leaves within one subtree                                          20
Between subtrees                                                   10
Macro clock pins early, 0 to 30 ps                                 30
Total                                                              60
==============================================================  =====

The slew at every register clock pin must stay within 60 ps at the
typical corner. The registers at the ports sit on balanced leaves, so
that they see the mean clock arrival from which the port budgets are
counted (section 10).

7.3 Macro clock pins
--------------------

The macro clock pins are left out of the tree while it is built and are
then joined to it, balanced with the registers that drive the macro
inputs or up to 30 ps early, never late. A late macro clock adds to the
50 ps hold time that every macro input needs. Against that hold plus the
8 ps uncertainty, the launching flop's clock-to-output time and wire
give about 26 ps at FF and the early macro clock about 10 ps. About
22 ps remains, which is met by about two delay cells a pin on the 868
macro inputs. These 1,700 cells are part of the 14,000 planned for the
clock tree, hold and repair.

8 Power grid
============

8.1 Layers
----------

VDD and VSS enter only as M7 pins at both ends of every M7 strap, on the
north and south edges. The layers are used as follows.

======  ==========  =======================================================  ======  =====
Layer   Direction   Use                                                      Tracks  Limit
======  ==========  =======================================================  ======  =====
M1, M2  Horizontal  Cell rails along the rows
M5      Vertical    Straps sized by local current (section 8.3), over the
                    macros too, where they reach the macros' M4 supply pins
M6      Horizontal  Straps joining M5 to M7                                  10%     12%
M7      Vertical    Straps ending in the edge pins                           29%     30%
======  ==========  =======================================================  ======  =====

The track share of a layer is the share of its track length inside the
core that grid shapes cover, each shape widened by the layer's minimum
spacing on both sides. The project's own script measures it.

8.2 Rail current
----------------

The rail current is set by the block's power at TT (0.7 V), estimated
as follows.

===================================================================  ====
Part                                                                 mW
===================================================================  ====
Specified macro power, 8 x 2.5 + 2 x 4.0                               28
Macro Liberty power, 10 x (2 x 1.345 pJ x 1.0625 GHz + 0.13 mW)        30
Logic at TT                                                            30
Total                                                                  88
===================================================================  ====

The macro Liberty charges 1.345 pJ on each clock edge, two a cycle. The
sign-off power adds the specified macro power to it. The rail current
is 88 mW / 0.7 V = 126 mA. All three parts are estimates, and the first
two rest on the typical-only macro Liberty. The sign-off power of the routed
layout with the workload's activity (run 5 of the run table) is
76.5 mW at TT, 57.9 mW of it in the macros, so the estimate above holds
about 15% of margin.

8.3 Sheet resistance
--------------------

A sheet of height H and width W, fed along its north and south edges and
drawing a current I spread evenly over it, drops R x I x H / 8W at its
center, where R is its sheet resistance. With j = I / W and H = 152 um
the mesh drop is R x j x 19 mV, for j in mA/um. The mesh share of the IR
budget is 13.3 mV (section 8.4), so the sheet resistance of each span
must stay at or below 0.70 / j.

The layer sheet resistances are 0.463 ohm/sq on M5 and 0.401 ohm/sq on
M7, the platform's resistance per unit length at minimum width. A rail
that covers a share c of a layer has R / c. The M7 straps cover 29% of
the tracks. With straps of 0.544 um that is 26% of the area once the
spacing is taken off, so each rail has 13% and 3.1 ohm/sq. M5 makes up
the rest. A single figure for the whole block is not enough, because
the macros concentrate their current in the bank span. The spans are
sized as follows.

===============  ============  ====  =====  ========  =========  ====  ====
Span             x (um)        mA    mA/um  R needed  M5 a rail  R     Drop
===============  ============  ====  =====  ========  =========  ====  ====
Front end        0 to 44       12.5  0.28   2.46      10%        1.85  1.4%
Banks            44 to 158.9   89    0.77   0.90      36%        0.91  1.9%
Response region  158.9 to 183  9.5   0.40   1.77      12%        1.72  1.8%
===============  ============  ====  =====  ========  =========  ====  ====

Sheet resistances are in ohm/sq, and the drop is that of the mesh at
the span's center.

The drops in the table are the plan's and rest on the estimates of
section 8.2. The static analysis at placement (run 5, ``make place``)
reads 2.41% on VDD and 2.39% on VSS, and the sign-off analysis of the
routed layout (run 5) reads 1.76% and 1.80%, both worst under bank 1's
data macros at x = 157 um. The bank span carries the macros'
58 mW and the channels' 4.2 mW (the 7,000 bank cells at 0.6 uW each),
or 62 mW and 89 mA. The logic spans
carry their own cells and a proportional share of the clock and repair
buffers. M5 across the bank span, channels included, is therefore
grid on about 72% of its area. Over the macros M5 carries no pins and
few signals. Over the channels the vertical buses move to M3 (section
6.2), and global routing at placement checks that the channels still
route. The remaining 15 mA is drawn mostly in the north and south
strips, close to the feeds, and adds little at the center.

8.4 IR budget
-------------

The specification allows a static drop of 3% of the supply on each
rail. It is divided as follows.

============================================================  =====  ====
Part                                                          %      mV
============================================================  =====  ====
North-south mesh on M5 and M7                                 1.9    13.3
Vias M1 to M7, cell rails and macro supply pins               0.6    4.2
Figure allowed at placement                                   2.5    17.5
Reserve for routing and extraction                            0.5    3.5
Limit                                                         3.0    21.0
============================================================  =====  ====

Static IR is the tightest budget of the block. Its first analysis runs
at placement, fed at the M7 edge pins with the macro power added. A
figure over 2.5% sends the grid or the floorplan back before routing.
The drop in the chip's grid up to the block's pins is not part of this
budget.

Power is reduced by gating the clocks of idle stages, queue entries and
banks.

9 Test and scan
===============

The block has full scan in 16 chains. Chains 0 to 14 are clocked by clk
and balanced by length, at about 600 flops each (planned; replaced by
the first placed run). Chain 15 holds the pclk flops. Flops are swapped
for ``SDFH*`` scan flops after the floorplan and stitched by location
after a first global placement. The chains invert through the QN
outputs. The two synchronizer flops of each reset domain are the only
unscanned registers. The retiming flop after them is scanned, and in
test mode the domain reset comes straight from the reset port. Shift runs at 100 MHz
on both clocks. scan_en and test_mode fan out to every scan flop and
clock gate through buffer trees.

10 Port timing budgets
======================

Each port budget is the external delay on each side of the boundary,
counted from the mean clock arrival at the block's registers. The block
keeps the rest of the period, less the 28 ps setup uncertainty, for its
own path between the pin and the first or last register. The minimum
input and output delay is 0 ps on every port.

==================  =====  ================  ===========  ===================
Interface           Edge   External (ps)     Inside (ps)  Registers placed in
==================  =====  ================  ===========  ===================
req0, req1          West   380               533          Front end
rsp0, rsp1          East   425               488          Response region
fill_req, fill_rsp  North  470               443          North strip
cpl0, cpl1          South  330               583          South strip
APB                 South  4,000 of 10,000   5,972        South strip
Test, func mode     South  330               583          South strip
==================  =====  ================  ===========  ===================

Every port leaves at least 440 ps inside the block. Data inputs are
driven by ``BUFx2_ASAP7_75t_R`` and clocks by ``BUFx4_ASAP7_75t_R``, and
every output drives 10 fF. In shift mode every port has 4 ns each way.

The two macro paths inside the block are budgeted the same way.

=============================================  =================================
Path                                           Budget (ps)
=============================================  =================================
Stage 4 to the macro input pins                941 - 28 - 50 setup - 30 early
                                               clock = 833 for logic and wire
Stage 5 macro read to the capture flops        941 - 28 - 240 read (218 + 10%)
                                               - 30 early clock = 643 for wire
                                               and setup
=============================================  =================================

11 Sign-off plan
================

The block is signed off by ``signoff`` on ``signoff/rhea_atu.toml``
with the locked limits, and by the project's own scripts for the
targets that it does not measure. The targets and their planned figures
are as follows.

============================  ============  ==========  ==================  ===================================
Target                        Limit         Planned     Run 8               Measured by
============================  ============  ==========  ==================  ===================================
Setup slack, func             >= 0          >= 0        +28.4 ps (SS)       sign-off slack, both modes
Hold slack, func              >= 0          >= 0        +6.2 ps (FF)        sign-off slack, both modes
Hit latency                   <= 10 cycles  9 cycles    9 cycles            bench figure hit_latency_cycles
Throughput                    >= 1.4        about 1.7   1.765               bench figure translations_per_cycle
Insertion delay               <= 350 ps     300 ps      318.7 ps (SS)       own script, after the tree
Skew                          <= 80 ps      60 ps       53.5 ps (SS)        own script, after the tree
Static IR drop, each rail     <= 3%         <= 2.5% at  2.41% placed,       own run at placement, sign-off ir
                                            placement   1.80% routed
M7 track share                <= 30%        29%         29.18%              own script
M6 track share                <= 12%        10%         11.50%              own script
SLVT share of cells           <= 28%        < 25%       19.6%               own script
Die area (um2)                <= 30,581     30,581      30,581              sign-off goal, floorplan check
Utilization at the floorplan  <= 53%        52.4%       52.01%              floorplan stage, floorplan check
Shapes above M7 in the GDS    none          none        none                own script
============================  ============  ==========  ==================  ===================================

Run 8 of the run table is the release run at commit c71e5bf, with the
flow's own scripts run on the same layout.

The project's own scripts also run a scan shift simulation through every
chain, a four-state simulation of the reset in which no control output
is unknown, and a check that the derived kit differs from the installed
one only by the removed layers. The block is one flat level, so there is
no hierarchy to time flat. The two protocol models, one of the messages
and one of the pipeline, run outside CI with ``make model`` and in
every release run.

CI runs the sign-off groups lock, design, bench, coverage and mutants,
the flow through global placement with an equivalence proof of its last netlist against
the RTL, the sign-off early check on the placed design and the floorplan
check. ``make signoff`` rebuilds the block from a clean checkout to GDS
and runs every check, and ``make release`` does the same under the
sign-off command's release bars, with the protocol models. Figures that rest on the typical-only macro
Liberty are estimates (section 4.3).

The RTL is frozen at commit 38c89fd. A later RTL change needs a reason
from a sign-off report, a review or a failing test, and is recorded in
the run records.

12 The 1.12 GHz grade
=====================

12.1 Clock and budgets
----------------------

The grade ``rhea_atu_1120`` is a second hardened level of the same
design for a router whose four 112 Gb/s lanes share the 400-bit
datapath, so clk runs at 1.12 GHz (892 ps). It has the function of
release 1.1 and exactly its cycle behaviour at every port, so the
interface specification is unchanged apart from the clock and the port
budgets (its section 12). It drops into the place of the block on the
chip: the same outline of 191.646 x 159.570 um, the same pins in the
same order and positions, the same supply pins and the same grid plan.
Its sign-off configuration is ``signoff/rhea_atu_1120.toml`` with the
grade's own limits.

The grade differs from the block in the following items only.

=========================================  ======================  ======================
Item                                       Block (941 ps)          Grade (892 ps)
=========================================  ======================  ======================
clk period, func                           941 ps                  892 ps
Requests, responses, fill, completions     380, 425, 470, 330 ps   361, 404, 446, 314 ps
Test ports in func                         330 ps                  330 ps
Handshake and rst_n assertion bounds       941 ps                  892 ps
pclk, APB budget, shift mode               10 ns, 4 ns, 10 ns      the same
Specified macro power, 256x64 and 256x128  2.5, 4.0 mW             2.64, 4.22 mW
Conflict-free hit latency (limit)          10 cycles               9 cycles
Uncertainty, OCV                           28 / 8 ps, 5 %          the same
Insertion, skew                            350 ps, 80 ps           the same
IR drop, track shares, top layer           3 %, 30 / 12 %, M7      the same
=========================================  ======================  ======================

Each functional budget of clk keeps its share of the cycle, the clock
ratio 1.0625 / 1.12 = 0.9487 times the block's figure, rounded up to
the picosecond, because the neighbours close at the same clock. The
test ports keep the block's 330 ps in the functional mode, where they
carry no transfer, and chain 15 on pclk keeps its budget with its
clock. The uncertainty
stays in picoseconds, since jitter and margin do not scale with the
period. The macro power estimates scale with the clock (x 1.054, rounded
up). The latency limit is the 9 cycles of the block's pipeline, so that
a stage added to the hit pipeline fails sign-off. The testbench of
release 1.1 runs at 941 ps unless told otherwise. The grade's design
description gives clk as 0.892 ns, which the sign-off bench passes to
the testbench as ``+period_ns=0.892``, and the grade's own activity run
for the IR estimate passes the same, so the power analyses take the
workload at the grade's clock.

12.2 Margins
------------

With the same rules as section 10, the block keeps for its own paths
the following times at 892 ps.

==================  =====  =============  ===========  ===========
Interface           Edge   External (ps)  Inside (ps)  Block (ps)
==================  =====  =============  ===========  ===========
req0, req1          West   361            503          533
rsp0, rsp1          East   404            460          488
fill_req, fill_rsp  North  446            418          443
cpl0, cpl1          South  314            550          583
Test, func mode     South  330            534          583
==================  =====  =============  ===========  ===========

Each functional port path loses 25 to 33 ps against the block, and the
test ports and every internal path lose the full 49 ps. The two macro paths are budgeted as follows.

=============================================  =================================
Path                                           Budget (ps)
=============================================  =================================
Stage 4 to the macro input pins                892 - 28 - 50 setup - 30 early
                                               clock = 784 for logic and wire
Stage 5 macro read to the capture flops        892 - 28 - 240 read - 30 early
                                               clock = 594 for wire and setup
=============================================  =================================

Logic added behind the macro read must leave at least 150 ps of the
stage 5 slack at SS, because the macro paths rest on the typical-only
Liberty with its 10 % derate. The hold margin at FF on the block's own
paths is planned at 10 ps or more, above the 6.2 ps of release 1.0,
because flat chip timing can take 4 to 6 ps of it. Useful skew is
allowed only inside the insertion and skew limits and never makes a
macro clock pin late against the registers that drive it (section 7.3),
because the macro inputs have about 13 ps of hold at FF. The static IR
estimate at placement rises with the power by about 5 %, to the gate of
2.5 % of section 8.4. Above the gate, cell density at the block centre
is lowered first, and the grid changes only within the track shares
with the supply pins kept. The grade's first placement read 2.55 %, and
neither remedy met the gate without a cost in routing (section 12.4).

12.3 Worst paths by class
-------------------------

The plan moved each class of run 8 (routed, project extraction, setup
at SS) by its loss. The grade's first placement (run 13) replaced that
estimate with the placed figures, on the placement's parasitic estimate
with ideal clocks. Both are given below, in ps.

===================================================  =========  ====  ========  =======
Class                                                Run 8      Loss  Estimate  Run 13
===================================================  =========  ====  ========  =======
Stage 8 window add into the request-table entries    +18.6      49    -30       +60.8
Stage 8 window add into the response register        +25.4      49    -24       +41.3
Response ready into the response state               +22.1      28    -6        +26.8
Fill ports into the miss queue                       +21.6      25    -3        +23.9
Stage 4 into the macro address pins                  +58.2      49    +9        +60.6
Stage 6 tag correction and compare                   +88.8      49    +40       +70.7
Stage 7 way select                                   +132.8     49    +84       +130.4
Stage 5 macro read capture                           +617.7     49    +569      +594.0
Request inputs into stage 0                          \-         30    \-        +338.4
Response register to the response outputs            \-         28    \-        +84.8
Whole design                                         +18.6      49    -30       +23.9
===================================================  =========  ====  ========  =======

Synthesis at 892 ps sized the stage 8 logic for the shorter period, and
the placement's repair took SLVT to 15.1 % of cells (13.0 % in release
1.0 at the same stage). No class misses setup at placement. The placed
figures use ideal clocks and estimated wires, and release 1.0 gained
20 ps between its placement (run 2, +8.5 ps) and sign-off (run 5,
+28.4 ps),
so the placement figure is a guide and not a bound.

12.4 Fixes
----------

The fixes were to be taken in this order, as the paths show the cause:
placement and buffering of the port paths beside their pins, cell
choice with SLVT under 25 % of cells, rebalancing of the hit pipeline
without an added stage, and useful skew inside the limits. No class
missed at the first placement, so the grade was taken to the clock tree
and routing with the block's flow and settings. The grade needed no RTL
change, so its RTL is that of release 1.1. The misses found later and
the fix chosen for each are as follows.

=========================================  =====================================================
Miss                                       Fix
=========================================  =====================================================
Static IR at placement 2.55 %, gate 2.5 %  None that keeps routing: lower density over the banks
                                           gave nothing, and more M5 in the channels met the gate
                                           but overflowed their vertical routes. Listed as open,
                                           judged by sign-off against 3 %.
Global-route overflow, 2,323 gcell edges,  M5 in the east region at half density (it draws under
78 % vertical in the east region           1 % of the power), a routability aim of 0.80, density
                                           0.58, and a full global route after the repair.
Signal pins off their 1.1 places           Pins placed from a table of the 1.1 layout.
A macro clock 13 ps after its feeders      Macros left out of the useful skew step, and macro
                                           clock buffers chosen at SS and FF, 12 ps early.
A port buffer folded into logic            Port buffers kept through the setup repair at
                                           placement.
Hold under 10 ps at FF                     Hold repaired to 14 ps, ECO stage below 12 ps.
=========================================  =====================================================

The grade's settings are ``grade/settings_1120.tcl``, and the runs that
called for each fix are runs 13 to 15 of the run table.

The release run of release 1.2 (run 22) passed every check of the
grade's sign-off under the release bars but the migration run of the
release 1.1 testbench at 892 ps, whose start-edge test never placed the
held key's request at stage 7 there, and the coverage, mutant and gate
runs that need it; release 1.2 held the grade unsigned. For release
1.2.1 the start-edge test times each trial from the clk edge that
samples the APB start (testbench README, section 5.1), and reaches
stages 7 and 8 at every clk period and pclk phase of its sweep. The
release run of release 1.2.1 (run 26) signed the grade off under the
release bars on the layout of run 22, unchanged byte for byte. Its
worst setup at SS is +11.6 ps and its worst hold at FF +12.0 ps, at
sign-off.

13 The spare-cell base
======================

13.1 Level
----------

Releases 1.0 to 1.2 hold no spare cells: every placed gate serves the
function and fill covers every gap, so a fix found on the router chip
would need a new set of base masks. Release 1.3 adds a third hardened
level of the same design, ``rhea_atu_spare``: a new base of the
1.0625 GHz block, laid out afresh from the RTL of release 1.1 with no
RTL change, which carries a reserve of spare cells so that later fixes
can be made in the metal and via masks alone. Its sign-off
configuration is ``signoff/rhea_atu_spare.toml`` with its own limits,
which are those of the block. It has the same constraints and clock
(941 ps), the same outline, pins, pin order and supply pins, the grid
plan of section 8 and the pin table of the 1.1 layout, so it drops
into the chip in place of release 1.1 with an identical LEF view, and
the locked 1.1 testbench judges it unchanged. The levels ``rhea_atu``,
``rhea_atu_eco1`` and ``rhea_atu_1120`` stay as released and rebuild
exactly.

The base is laid out with the flow of the 1.12 GHz grade at the
block's clock: pins from the table of the 1.1 layout, hold repaired to
14 ps at FF, macro clock buffers chosen at SS and FF. Its own settings,
``spare/settings_spare.tcl``, add the reserve, a setup aim of +35 ps
with up to 10 % of area spent for 1 % of the period, useful skew for
registers under +15 ps after the tree with the delayed arrival capped
20 ps above the mean, and the return of any port buffer that the
placement's setup repair folds into logic. They aim at a worst setup
slack at SS no lower than the +27.5 ps of release 1.1 in sign-off; the
base's flow hands the repair of the routed design to the router's own
repair of routed timing, which after its rounds routes late nets whose
wires went round a shorter way; the base reaches +34.0 ps, the
response-ready and fill port paths still being the tightest (section
13.5, and the records of runs 30 to 38 and 39 to 43).

13.2 The reserve
----------------

The reserve is built from clusters, one on each point of a grid over
the standard-cell regions of section 6.2. Over the macros' height
(y 16.2 to 143.4 um, 127.2 um) the grid has seven rows, 18.2 um
apart; the west region (44.5 um wide between the core edge and the
macro halo) has two columns, and each bank channel (22.0 um) and the
east region (24.0 um) one, at the centres of equal parts. The north
and south strips each have one row of ten points across the core,
18.9 um apart. This gives 5 x 7 + 2 x 10 = 55 clusters. Each cluster
is one abutted run of cells on the row nearest its grid point, inside
its band and clear of the macro halos, placed and fixed after the scan
swap and before global placement, so that the placer spreads the
logic around it.

===================  ============  ======================================================
Spare type (LVT)     Per cluster   Serves
===================  ============  ======================================================
INVx2, BUFx4         2 each        polarity, repeaters on a long fix wire
NAND2x1, NOR2x1      2 each        any small function
AND2x2, OR2x2,       1 each        enables, a two-way select, the hold multiplexer of a
AOI22x1, OAI22x1,                  spare flop
AO22x1
XOR2x1, XNOR2x1      1 each        compares, parity and check bits
SDFHx1 on clk        2             a state bit, a pipeline register
SDFHx1 on pclk       2, south      a register bit on the APB side
                     strip only
TIELOx1, TIEHIx1     1 each        the ties of the cluster's inputs
===================  ============  ======================================================

From the kit's LVT LEF, a cluster is 19 cells, 9.018 um of row and
2.435 um2; a south-strip cluster is 21 cells, 11.718 um and 3.164 um2.
The reserve is 45 x 19 + 10 x 21 = 1,065 cells and 141.2 um2: 2.0 % of
the synthesized netlist's cell area at the floorplan (6,940 um2) and
about 2 % of the instances, which moves the floorplan utilization from
51.97 % to 52.45 %. Spare gates are LVT at x1 drive or more, outside the flow's
dont_use list. The grid keeps every point of a standard-cell row within
15.5 um in a straight line and 21.5 um along the routing axes of the
centre of a complete cluster: the widest band with one column, the east
region, leaves 12.0 um across and 9.1 um along, and the strips 9.5 um
across. For pclk the same bounds hold over the rows of the south strip,
where the APB side and the pclk registers stand (section 6.2).

The spare cells are named ``spare_cNN_TYPE_K`` (``spare_c00_nand2x1_0``,
``spare_c35_ff_pclk_1``), the tie cells ``spare_cNN_tielo`` and
``spare_cNN_tiehi``, and their nets ``spare_cNN_lo`` and
``spare_cNN_hi``, so that the chip's ECO flow finds them by query under
the prefix ``spare_``.

13.3 Connection rule
--------------------

Each pin of a cluster is connected as follows.

======================================  ==============================================
Pin                                     Connection
======================================  ==============================================
Inputs of NAND2, AND2, AOI22, AO22      the cluster's TIEHI (14 pins)
Inputs of the other gates               the cluster's TIELO (18 pins)
D of each spare flop                    the cluster's TIELO (2 or 4 pins)
Output of each gate                     open
Output of each tie cell                 the pins above of its own cluster, nothing else
CLK of each spare flop                  a leaf net of its clock's tree: buffers and
                                        inverters back to the clk or pclk port, no
                                        clock gate
SE of each spare flop                   the scan enable tree
SI of each spare flop                   a scan flop's QN or a scan input, through
                                        buffers (the chain stitch)
QN of each spare flop                   the next SI on its chain or a scan output,
                                        through buffers
======================================  ==============================================

The spare flops therefore have a clock in every mode, are timed, are
hold-repaired on their scan links, shift like every other flop and stay
scanned when a fix uses one. Clusters on clk join chains 0 to 14 and
the pclk pairs chain 15. A fix that needs an enabled state bit builds
the enable from the cluster's AO22 as a hold multiplexer (QN fed back
through the select), because a new clock gate added in metal would
change a timed clock tree. Spare gates, tie cells and tie nets are kept
from repair and resizing; the spare flops are left free for the scan
stitch, the clock tree and the hold buffers on their scan links, and
the reserve check after routing confirms that every spare cell keeps
its master, place and orientation.

13.4 The one exception
----------------------

The requirements say that every cell of the design serves the
function. That rule binds the RTL and its synthesis, where no logic is
added to reach a size, and the synthesized netlist of the base has no
spare cell. The spare cells are the one exception of the layout: like
taps, tie cells, hold buffers and fill they are physical additions of
the flow, outside the synthesized netlist and its cell count, and they
serve no function until a fix connects them. They are there because a
fix made in metal alone keeps the base masks of four chip instances,
which a fix needing new cells would not.

13.5 The cost of a fix
----------------------

A fix in metal costs more than the cells of the base. A spare NAND2x1
put into a path at 21 um of M3 routing from each end adds, from the SS
LVT Liberty and the kit's M3 values (``checks/fix_cost.py``, report
``fix_cost.txt`` of the base's build): 36.0 ps of gate delay into
3.83 fF at 30 ps input slew, 3.7 ps in the two wire legs, and 12.5 to
21.5 ps on the original driver (an INVx2 or a NAND2x1 going from 2.0 to
6.19 fF), 52 to 61 ps in all, before the slower edge that the gate
hands on. A class with less setup slack than that at SS cannot take a
one-gate fix in the same stage. The classes of the base and the margin
that each leaves to a fix follow (project extraction of the routed
database, the path-class check of run 41; sign-off reads the whole
design at +34.0 ps, run 40).

===================================================  ========  ==============  ============================
Class                                                Setup at  Left after      Fix in the same stage
                                                     SS (ps)   52 to 61 ps
===================================================  ========  ==============  ============================
Request inputs into stage 0                          +145.6    +85 to +94      yes
Request ready outputs                                +99.8     +39 to +48      yes
Stage 4 into the macro address pins                  +69.2     +8 to +17       one gate, next to the macro
Stage 5 macro read capture                           +618.9    +558 or more    yes
Stage 6 tag correction and compare                   +91.9     +31 to +40      yes
Stage 7 way select                                   +151.5    +91 to +100     yes
Stage 8 window add into the response register        +67.5     +7 to +16       one gate
Stage 8 window add into the request-table entries    +66.4     +5 to +14       one gate
Response register to the response outputs            +92.1     +31 to +40      yes
Response ready into the response state               +25.8     -35 to -26      no: the cycle before
Fill ports into the miss queue (north)               +23.7     -37 to -28      no: the cycle before
Completion ports                                     +89.5     +29 to +38      yes
Scan links (func)                                    +269.2    \-              \-
Whole design                                         +23.7     \-              \-
===================================================  ========  ==============  ============================

A fix on the response-ready or the fill paths cannot sit between the
port and its register, since the port budgets of 425 and 470 ps leave
that logic no room: it is made in the cycle before, on the registers
that the port logic already reads (stage 7 and the miss-queue state,
with +151 ps and more), so that the port signal meets only the
existing gates. Stage 8 takes one gate with no long wire (5 to 16 ps
left), and a fix needing more there moves to stage 7. The macro inputs
of stage 4 take at most one gate next to the macro column, and their
figure rests on the typical-only macro view (section 4.3). Hold at FF
is at least 10 ps over the whole base in sign-off (scan links and the
APB side are the tightest, +14.9 and +15.1 ps in the project's
extraction, +14.2 ps at FF in sign-off), and a fix that shortens a path
must keep it. In release 1.1 stage 8 was the tightest class (+18.6 and
+25.4 ps in run 8): the base's setup aim of +35 ps gave stage 8 the
room of a one-gate fix, and left the two port classes as the tight
ones, at +25.8 and +23.7 ps here and +34.0 ps in sign-off.

13.6 Base masks
---------------

The base masks are the front-end layers, V0 and M1. The cells also draw
shapes on V1 and M2 (clock pins and obstructions of the flops), which a
fix keeps because the cells, their masters and places stay unchanged.
A metal-only fix may alter the routed wires and vias on V1 to V6 and M2
to M7, outside the cells. The threshold implants of the fill cells are
base layers too, so fill is inserted once in the base and never
changed by a fix. The reference that a later fix is compared with is
written by ``checks/base_layers.py`` into the base's views: every
component of the final DEF (cells, taps, tie and spare cells, fill)
with master, place and orientation, and a sha256 of the merged shapes
of each base layer of the final GDS (every layer but M2 to M9 and V1 to
V8). Shapes are merged first, so a routed V1 whose M1 landing lies
inside a cell's M1 leaves M1 unchanged, and one that reaches past it
changes M1 and fails the comparison. The comparison passes on the base
itself and was seen to fail on a DEF with one cell moved by a site and
on a GDS with one cell moved by a site.

14 Metal-only ECO 2
===================

ECO 2 (release 1.4, level ``rhea_atu_eco2``) makes UNCORRECTABLE_LOCATION
write-one-to-clear on the signed-off layout of the base, in the metal
and via masks alone. Its RTL difference, netlist patch, mapping onto
spare cells, slack screen and estimates are given in "Rhea-ATU
metal-only ECO 2". The patch takes eight spare gates of clusters 21 and
22, moves two existing pins and changes the wiring of 24 nets; no cell
is added, removed, moved or resized, fill is untouched, and the clock
and supply wiring are those of the base. The base masks of section 13.6
are unchanged, and the changed masks are V1 to V6 and M2 to M7. The
levels of sections 1 to 13 are built and signed off unchanged, and their
final layouts equal those of release 1.3.1.
