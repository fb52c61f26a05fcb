.. ------------------------------------------------------------------
.. integration.rst  What chip integration needs from the block
.. ------------------------------------------------------------------

==========================
Rhea-ATU integration notes
==========================

1 Design
========

Rhea-ATU is delivered as one hard block, ``rhea_atu``, in ASAP7 on the
seven-layer stack (M1 to M7). The router chip carries four instances.
The die is 191.646 x 159.570 um (30,581 um2) and holds a core of
189.486 x 157.410 um with a margin of 1.08 um on every side. The
outline was frozen with the RTL. The port behaviour is given in the
Rhea-ATU interface specification and the implementation in the Rhea-ATU
block specification.

This is release 1.2. Its block ``rhea_atu`` is that of release 1.1,
made from release 1.0 by functional ECO 1, which adds the register
UNCORRECTABLE_LOCATION (interface specification, section 8.1). Release
1.2 adds the 1.12 GHz grade ``rhea_atu_1120``, which section 9
describes; sections 1 to 8 are those of release 1.1. Release 1.3.1
adds the spare-cell base ``rhea_atu_spare`` (section 10), and release
1.4 the metal-only ECO 2 on it, ``rhea_atu_eco2`` (section 11), and
release 1.5 the functional ECO 3 on that, ``rhea_atu_eco3`` (section
12). Every measured
figure in sections 1 to 8 comes from run 11, the release run of 1.1 on
a clean checkout at commit 3a04fc0, or from the
project's own checks in the same build, unless the table names run 8,
the release run of 1.0 at commit c71e5bf. Each table of figures names
its run in its last column.

1.1 Changes from release 1.0
----------------------------

The ECO was made on the signed-off 1.0 layout. Every 1.0 cell kept its
place, size and pins' nets except for 16 pins rewired to new cells, and
the outline, pins and clock tree cells are those of 1.0. What this
means for the chip is given below. The view comparison is
``eco/eco1_view_diff.py`` on the views of runs 8 and 11.

=======================  ==========================================================  ===
Item                     Release 1.1 against 1.0                                     Run
=======================  ==========================================================  ===
Register map             UNCORRECTABLE_LOCATION at 0x164, which ended with PSLVERR   \-
                         in 1.0. Every other register is unchanged.
Ports and pins           Unchanged: the LEF view is identical line for line, and     11
                         the netlist has the same port declarations.
Port budgets, SDC        Unchanged constraints. The written SDC views differ only    11
                         in the register chosen as the reference pin of the port
                         delays, nearest the mean clock arrival of the new tree.
Timing model             New Liberty from the ECO's layout, with the same pins and   11
                         tables. The largest change of a table is +13.4 ps at SS,
                         on the clock-to-output of scan_out[10]. Section 8.2
                         gives the minimum periods, and section 1.2 the margins
                         inside the block.
Clock insertion          39 new sinks on the clk tree, no tree cell changed.         11
                         Insertion moves by 1.1 ps at most, skew by 0.2 ps
                         (section 3).
Scan chains              The 39 new flops join the clk chains, 677 or 678 flops      11
                         each (section 2.4).
Supply current           109.56 mA a rail at TT against 109.35 mA (section 5.2).     11
Outline, orientation,    Unchanged.                                                  \-
keep-out, resets, modes
=======================  ==========================================================  ===

1.2 Timing margin inside the block
----------------------------------

Flat timing at the chip level reads hold inside a block a few
picoseconds worse than the block alone, and takes that from the margins
below. The block's own worst slacks at sign-off are as follows, with
the new paths of the ECO apart.

==============================  ========  =========================================================  ===
Check                           Slack     Path                                                       Run
==============================  ========  =========================================================  ===
Setup at SS, whole block        +27.8 ps  fill_rsp_vnode[19] (input, port budget) to the clock       11
                                          gate enable of miss-queue entry 12
Hold at FF, whole block         +6.2 ps   miss-queue entry 3 to entry 4, stored_mapping[55], a       11
                                          scan link timed in the func mode
Setup at SS, new paths          +67.5 ps  access_word[2] through the read multiplexer and the        11
                                          location merge into cfg_read_data[12]
Hold at FF, new paths           +10.8 ps  a scan link into u_bank0/u_read/uncorrectable_place[7]     11
==============================  ========  =========================================================  ===

The hold margin of 6.2 ps at FF is that of 1.0, on the same scan link,
which the func mode times too, because the flop's hold check on SI
does not depend on scan_en. Flat
timing that reads 4 to 6 ps worse inside a block leaves it 0.2 to
2.2 ps, so the chip's clock tree must not deliver clk to an instance
later at FF than the timing model's clock tree path tables say.

2 Pins
======

2.1 Interfaces
--------------

Each interface sits on one edge, next to the logic that serves it.
Signal pins are on M4 on the west and east edges and on M5 on the north
and south edges, because M7 on the north and south edges carries the
supply pins. Positions are pin centres in um from the lower-left corner
of the block in R0, read from the LEF of run 8. The budget is the
external delay that the chip may use on each side of the boundary,
counted from the mean clock arrival at the registers of the block
(section 3). The pins are placed as follows.

=================  ====================  =====  =====  ====  =====================  =====  ===========  ===
Interface          Ports                 Edge   Layer  Pins  Position (um)          Clock  Budget (ps)  Run
=================  ====================  =====  =====  ====  =====================  =====  ===========  ===
Requests 0         ``req0_*``            West   M4     82    y 80.307 to 128.787    clk    380          8
Requests 1         ``req1_*``            West   M4     82    y 13.683 to 74.163     clk    380          8
Responses 0        ``rsp0_*``            East   M4     84    y 80.307 to 157.491    clk    425          8
Responses 1        ``rsp1_*``            East   M4     84    y 2.067 to 79.251      clk    425          8
Walk request       ``fill_req_*``        North  M5     33    x 102.864 to 178.704   clk    470          8
Fill               ``fill_rsp_*``        North  M5     91    x 100.944 to 181.008   clk    470          8
Completions        ``cpl0_*, cpl1_*``    South  M5     8     x 101.040 to 136.176   clk    330          8
APB                ``paddr`` to          South  M5     81    x 12.048 to 162.960    pclk   4,000        8
                   ``pslverr``
Scan data          ``scan_in``,          South  M5     32    x 12.240 to 189.552    both   330          8
                   ``scan_out``
Clocks, resets     clk, rst_n, pclk,     South  M5     4     Below                  \-     \-           8
                   presetn
Test controls      scan_en, test_mode    South  M5     2     Below                  \-     \-           8
=================  ====================  =====  =====  ====  =====================  =====  ===========  ===

The edges hold 164 pins west, 168 east, 124 north and 127 south, 583 in
all. Port 0 of the requests and responses takes the north half of its
edge and port 1 the south half, with 1 um between the halves. The APB
budget is 4,000 ps of the 10,000 ps pclk period. In the shift mode every
port has 4 ns each way. scan_en and test_mode are held constant in
functional operation, and ``scan_in[15]`` and ``scan_out[15]`` belong to
pclk.

The clock, reset and test pins stand alone on the south edge, at the
positions below (run 8).

=========  =====  =====  =============  ===
Pin        Edge   Layer  x (um)         Run
=========  =====  =====  =============  ===
clk        South  M5     3.984          8
rst_n      South  M5     6.000          8
test_mode  South  M5     46.416         8
presetn    South  M5     47.856         8
scan_en    South  M5     98.928         8
pclk       South  M5     147.216        8
=========  =====  =====  =============  ===

2.2 Pin shapes
--------------

Every signal pin is one rectangle 0.024 um wide on its layer's track,
reaching 0.084 um into the die from the edge. Pins stand at least
0.096 um apart, centre to centre, which is two tracks of M4 or M5. The
pins lie on the track pattern of the block, M4 at y = 0.051 + k x 0.048
um and M5 at x = 0.048 + k x 0.048 um from its origin. The chip wire
must end on the pin at the die edge, on the pin's layer.

2.3 Port timing
---------------

The block is timed with ``BUFx2_ASAP7_75t_R`` driving each data input,
``BUFx4_ASAP7_75t_R`` driving each clock and 10 fF on each output, and
with a minimum input and output delay of 0 ps. A weaker driver or a
larger load must be buffered at the boundary. The block keeps the rest
of each period for its own path between the pin and its first or last
register, at least 440 ps on every port (block specification,
section 10). Every path between clk and pclk is a handshake crossing
inside the block, so the chip needs no constraint between the two
clocks for this block.

2.4 Scan chains
---------------

The block has 16 scan chains. Chain i runs from ``scan_in[i]`` to
``scan_out[i]``. Shift runs at 100 MHz on both clocks with scan_en and
test_mode high. In the levels up to release 1.4 the scan mode holds
scan_en at 1 by case analysis, so its arrival at the scan flops is not
timed; from ECO 3 on it is timed (section 12.3). A chain that inverts delivers the complement of the bits
shifted in. The chains were traced in the routed netlist and shifted in
the simulator by ``make scan-shift``, as follows.

===============================  =====  =====  =======  ===
Chains                           Clock  Flops  Inverts  Run
===============================  =====  =====  =======  ===
0 to 10                          clk    678    no       11
11 to 14                         clk    677    yes      11
15                               pclk   89     yes      11
===============================  =====  =====  =======  ===

The chains hold 10,255 scan flops, 39 more than in release 1.0, where
the clk chains held 675 or 676 flops. The four synchronizer flops of the
two reset domains are the only registers without scan.

3 Clocks
========

clk comes from the clock generator of the router chip and enters on the south edge
at x = 3.984 um, 4 um from the southwest corner. pclk runs at 100 MHz,
asynchronous to clk, and enters on the south edge at x = 147.216 um.

The insertion delay is counted from the clock pin to every register and
macro clock pin (10,188 on clk, 91 on pclk), with the constraints'
driving cell and the 5% late derate. The skew is taken over the same
pins. The limits are 350 ps of insertion and 80 ps of skew on clk. The
project's clock tree check (``make route``) and the sign-off mean
arrival give the following.

======  =====  ========  ========  =========  =========  ===
Corner  Clock  Min (ps)  Max (ps)  Skew (ps)  Mean (ps)  Run
======  =====  ========  ========  =========  =========  ===
SS      clk    266.1     319.8     53.7       257.6      11
TT      clk    198.7     240.3     41.5       193.3      11
FF      clk    159.5     195.7     36.2       157.6      11
SS      pclk   73.2      75.4      2.2        66.8       11
TT      pclk   52.9      57.1      4.2        49.0       11
FF      pclk   42.1      47.1      5.0        39.5       11
======  =====  ========  ========  =========  =========  ===

The chip clock tree must deliver clk to each instance early by the
insertion delay of the block, so that its registers are balanced with
those of its neighbours. The Liberty model carries this delay as
``min_clock_tree_path`` and ``max_clock_tree_path`` tables on the clk
and pclk pins, by the slew at the pin, for the tree builder of the chip
to balance against. The port budgets count from the mean arrival, so a
chip tree that balances to it leaves each port its full budget.

4 Resets and start-up
=====================

4.1 Sequence
------------

rst_n resets the main domain on clk and presetn the APB side on pclk.
Each may be asserted at any time and alone. Inside the block both
assertion and release pass through a synchronizer and a retiming flop of
the reset's own clock, so every output changes only just after a rising
edge of its clock. In test mode the reset ports drive the domain resets
directly. The block starts up as follows.

1. Run clk and pclk. Hold rst_n low for at least two rising edges of
   clk and presetn for at least two of pclk.
2. Release rst_n and presetn, in either order. Each domain leaves reset
   at the third rising edge of its clock after the release, or the
   fourth when the release falls close to an edge.
3. The main domain clears both tag memories and then raises
   reqN_ready, fill_rsp_ready and cplN_ready at the edge that the
   interface specification, section 10, gives. A transfer at the first
   edge at which a ready is high is taken.
4. The APB side answers ID and DOMAIN at once. Accesses to the other
   registers end with PSLVERR until the main domain is out of reset and
   its handshake is ready, which DOMAIN bit 0 shows. Software polls
   DOMAIN bit 0 and then writes the job table, since reset disables
   every job.

The walker and the completion sources must be reset with rst_n and drop
whatever they hold. The block discards every walk and epoch count at
reset, so a fill or completion from before the reset would otherwise be
taken against the new state. Such late fills and completions are
dropped and counted, but only the reset rule keeps them from matching.
The rules for each reset alone are in the interface specification,
section 10.

4.2 Ports in reset
------------------

From the second rising edge of its clock after a reset falls, and until
the domain has left reset, the outputs of that domain are held as
follows. The four-state reset simulation of run 8 found every ready
and valid output and pready known and low while both resets were
asserted.

=================================================================  ======  ==========================================
Outputs                                                            Domain  State while the domain is in reset
=================================================================  ======  ==========================================
req0_ready, req1_ready, fill_rsp_ready, cpl0_ready, cpl1_ready     clk     Low, and low until the tag clear is done
rsp0_valid, rsp1_valid, fill_req_valid                             clk     Low, and low until new work is ready
Response payloads, fill_req_id, fill_req_job, fill_req_vnode       clk     Undefined, read only with their valid
pready, pslverr, prdata                                            pclk    Low (prdata all zero)
scan_out                                                           both    Last flop of each chain, for test only
=================================================================  ======  ==========================================

Inputs of a domain in reset are ignored, and senders may hold valid high
throughout. While only the main domain is in reset, the APB side keeps
working and its accesses to main-domain registers end at once with
PSLVERR. While only the APB side is in reset, translation continues and
an APB access in progress is abandoned.

5 Power
=======

5.1 Supply pins
---------------

VDD and VSS enter only as M7 pins at both ends of every M7 strap, on the
north and south edges. Each pin is 0.544 um wide and 1.08 um deep, from
the die edge to the core. The strap positions are as follows, with x the
left edge of the first pin in um (run 8).

===========  =======  =======  ==========  =====  ===
Region       VDD x    VSS x    Pitch (um)  Pairs  Run
===========  =======  =======  ==========  =====  ===
West         2.416    6.256    7.680       6      8
Bank span    46.768   48.240   2.944       41     8
East         171.312  183.856  \-          1      8
===========  =======  =======  ==========  =====  ===

Each net therefore has 48 pins on the north edge and 48 on the south
edge. The chip must connect every supply pin on both edges, with M7
straps that meet each pin at the die edge.

5.2 Rail current
----------------

The rail current is that of the sign-off power analysis with the
workload's activity at TT (0.7 V). It enters at the pins as below, as
``checks/pin_current.py`` sums the branch currents of the sign-off IR
analysis that leave each M7 pin. The regions split at the outer edges
of the macro columns (x = 46.6 and 165.6 um).

======  =====  ==========  ==========  ==========  ==========  ===
Rail    Edge   West (mA)   Banks (mA)  East (mA)   Total (mA)  Run
======  =====  ==========  ==========  ==========  ==========  ===
VDD     North  5.86        44.10       1.76        51.72       11
VDD     South  5.43        50.10       2.32        57.84       11
VSS     North  6.74        44.72       3.26        54.73       11
VSS     South  5.63        46.08       3.12        54.84       11
======  =====  ==========  ==========  ==========  ==========  ===

The total is 109.56 mA on each rail, 76.70 mW at 0.7 V, of which the
macros draw 57.94 mW (release 1.0: 109.35 mA, 76.54 mW). The largest current through one pin is 2.32 mA on
VDD and 1.79 mA on VSS. The macro power rests on the typical-only macro
Liberty and is an estimate. The block specification budgets 126 mA a
rail (section 8.2), about 15% above run 11, and the chip grid should
carry that budget, split between the edges as above.

5.3 IR budget
-------------

The grid of the block is analysed with every M7 pin held at the ideal
supply, so its drop counts from its pins. The drop in the chip grid up
to those pins comes on top, because drops add down a hierarchy.
Neither specification states a chip-level static IR budget. The block
therefore claims 3% of the supply on each rail for itself and leaves the
rest of the chip budget to the chip grid, as follows.

==========================================  ===================  ===================  ===
Item                                        VDD                  VSS                  Run
==========================================  ===================  ===================  ===
Limit of the block, from its M7 pins        3.0% (21.0 mV)       3.0% (21.0 mV)       \-
Static drop of the block, sign-off          1.76% (12.3 mV)      1.80% (12.6 mV)      11
Worst point, x and y in um                  157.2, 80.0          95.7, 79.6           11
Left to the chip grid, supply to pins       chip budget - 3.0%   chip budget - 3.0%   \-
==========================================  ===================  ===================  ===

The worst point lies under the middle data macro of bank 1 on VDD and
under that of bank 0 on VSS, where release 1.0 had bank 1 on both, with
the drop within 0.004 points of 1.0. The chip should plan against the 3% limit and not the measured
figure, because the measured drop rests on the estimated macro power.
The block assumes that every pin on both edges sits at the same
potential, and that the chip grid carries the currents of section 5.2
to each edge. Fed from one edge only, a sheet drops R x I x H / 2W
instead of R x I x H / 8W, four times the mesh drop, so every instance
must be fed from both edges. Only the static drop was analysed. No
dynamic drop and no electromigration limit were checked.

6 Placement
===========

6.1 Outline and keep-out
------------------------

The LEF obstructs M1 to M7 over the whole die, and the stack has no
layer above M7, so no chip wiring crosses the block. The grid and the
signals of the block use M7 and leave no tracks to share. The LEF also
obstructs the LVT and SLVT implant layers over the die. The keep-out is
the die outline itself. The core stands 1.08 um inside it, and no cell
of the block lies in that margin. The chip must keep the approach to the
pins free, which is M4 in front of the west and east pin spans, M5 in
front of the north and south pin spans, and M7 in front of every supply
pin.

6.2 Orientation
---------------

The floorplan of the router chip puts the requesters of each instance to its west,
its responders to its east, the walker to its north, and the clock, APB,
completion and test sources to its south. A mirror about the vertical
axis swaps west and east, and a rotation turns the M7 straps and the M4
pins across their preferred directions. The orientations are therefore
allowed as follows.

=========================  =========================  =========================================
Orientation                Edges after placement      Allowed
=========================  =========================  =========================================
R0 (N)                     As built                   Yes, as signed off
MX (FS)                    North and south swapped    Only with the walker south and the clock,
                                                      APB, completion and test sources north
                                                      of that instance
MY (FN)                    West and east swapped      No, the request pins would face east
R180 (S)                   All four swapped           No, for the same reason
R90, R270 and mirrors      Turned a quarter           No, M7 straps and M4 pins would run
                                                      across their preferred directions
=========================  =========================  =========================================

The instance origin must sit on the 0.048 um pitch of the chip M4 and
M5 tracks. Under MX the die height of 159.570 um is not a whole number
of M4 pitches, so the mirrored west and east pins fall 0.012 um off the
track pattern. Moving such an instance 0.036 um north puts them back on
it. MX keeps the supply pins valid, since both edges carry them, but it
moves the clk entry to the northwest corner.

6.3 Four instances
------------------

Every instance needs the chip M7 grid on both its north and south
edges, so no two instances may abut along those edges. The west and
east edges of an instance need routing room for 164 and 168 pins. The
block was signed off as a single instance, and timing and IR between
the instances belong to the chip analysis.

7 Walker, completions and software
==================================

The chip logic around the block must keep the following rules:

* The walker answers every walk request with exactly one fill, with the
  id, job and vnode of the request. Fills may return in any order.
* For every response with status 0, exactly one completion is sent, on
  either completion port, with the epoch that the response carried. No
  completion is sent for a response with another status. A migration
  installs only when the older epochs have counted down to zero, so a
  missing completion stalls it.
* Software changes a mapping in the walker's table only between the
  start and the commit of a migration of that key, or follows a change
  with an invalidation of the key (interface specification, sections 7
  and 8).

8 Hand-off views
================

8.1 Views and manifest
----------------------

The views of release 1.1 are those of functional ECO 1, which ``make``
builds under build/eco1/views from the ECO's routed database (7_eco in
build/eco1/flow), with the same scripts as the views of release 1.0
under build/views. The final stage writes that database unchanged into
the DEF and GDS that sign-off reads. Each corner's Liberty and SPEF is
written in a session of its own. The views are as follows.

================  ==========================  ==========================================
View              Files under build/eco1/     Made from
                  views
================  ==========================  ==========================================
GDS               rhea_atu.gds                The final GDS, the 7_eco database merged
                                              with the cells' GDS, with no shape above M7
LEF               rhea_atu.lef                7_eco database (outline, pins,
                                              obstructions on M1 to M7)
Netlist           rhea_atu.v                  7_eco database, scan chains included,
                                              fill and tap cells left out
Liberty           rhea_atu_SS.lib, _TT, _FF   7_eco database with that corner's
                                              libraries and extraction, func mode
SPEF              rhea_atu_SS.spef, _TT, _FF  7_eco database, one extraction a corner
SDC               rhea_atu_func.sdc,          The constraints of each mode
                  rhea_atu_shift.sdc          with the SS extraction
Kit derivation    kit/derive_kit.tcl,         Copies of the scripts that derive the
                  tests/kit/check_kit.tcl     seven-layer kit from the installed ASAP7
                                              kit and check it
================  ==========================  ==========================================

MANIFEST.txt in the same folder is generated by
``checks/views_manifest.py`` after the views are built. It lists every
view with the stage and corner it came from and its sha256, the commit
of the work tree (marked ``-dirty`` where the work tree differs from it,
untracked files included), and the sha256 of the 7_eco database and of
the final DEF. The manifest of the ECO's views also names the start
database, the signed-off final DEF of release 1.0, with its sha256. A
reader ties the views to the signed-off layout by matching the GDS and
DEF checksums with the inputs listed in the sign-off report. In run 11
the GDS view and the final GDS that sign-off read have the same
checksum, and so do the final DEF and its input, and the start DEF
equals the final DEF of release 1.0 that the same run signed off.

The view check confirms the following. Every file exists. The LEF and
every Liberty hold every port of the netlist with its direction. Every
signal pin lies on its edge, layer and span of section 2.1. The supply
pins lie on M7 at the north and south edges only, with as many pins on
each edge. M1 to M7 are obstructed over the die, and no layer above M7
is.
The GDS has one top cell, no shape on V7, M8, V8, M9 or V9, and a layout
for every cell but the two black-box macros. The kit scripts equal the
committed ones, and the manifest lists every view with its present
checksum. The clock-to-output and minimum period fall from SS to TT to
FF on every arc. Run 11 built the views, the kit copies and the
manifest of both releases and ran every part of the check on each, with
no failure.

Antennas are not checked at any level of the block. The kit's
technology and cell LEFs carry no antenna rules, so the router's antenna
check cannot find a violation, and sign-off marks its antenna check not
applicable. No net of the block has been held to an antenna ratio, so
the chip must check the block's nets for antennas at the top level.

8.2 Timing model
----------------

Each Liberty model holds the pins of the block with their capacitance,
the setup and hold of every input against its clock, the clock-to-output
of every output, the minimum period and pulse width of clk and pclk, and
the clock tree path tables of section 3. Its minimum periods are as
follows.

======  ==============  ==================  ===================  ===
Corner  Conditions      clk minimum (ps)    pclk minimum (ps)    Run
======  ==============  ==================  ===================  ===
SS      0.63 V, 100 C   922.5               633.6                11
TT      0.70 V, 25 C    675.7               453.3                11
FF      0.77 V, 0 C     546.5               352.2                11
======  ==============  ==================  ===================  ===

The model leaves out the following, and the chip must allow for it:

* The macros have typical Liberty only. Their paths are timed at SS and
  FF from the typical tables with a 10% derate, so every arc that passes
  through a macro is an estimate.
* The derived kit gives one set of RC rules, so the slow and fast
  corners share it. The three SPEF files come from the same extraction
  and differ only in rounding, and the corners differ in their cells
  alone.
* The SPEF and the timing models come from the project's extraction,
  which gives about 12% more wire capacitance than the sign-off
  command's. Inside the block this reads about 10 ps worse at SS (worst
  setup +18.5 ps against +27.5 ps in run 11), so the views err on
  the safe side.
* The model has no power data. The rail current of section 5.2 stands in
  for it.
* The handshake bounds between clk and pclk, which the constraints write
  with ``-to``, are not in the model, so its arcs on those paths are
  tighter than the block.
* The model is of the func mode. Shift timing is given by the SDC of the
  shift mode.

The Liberty is written without the driving cells of the block
constraints, so that a top-level design sees the true clock-to-output at
every corner.

8.3 Simulation models
---------------------

The kit's behavioral model of the macros ORs write data into the array
and drives X when ce_in is low. Simulations of the block must use the
project's own macro models, which write plainly, and not the kit's.

9 The 1.12 GHz grade
====================

9.1 What the chip sees
----------------------

The grade ``rhea_atu_1120`` (block specification, section 12) is the
design of release 1.1 laid out afresh for clk at 1.12 GHz (892 ps). Its
RTL is that of release 1.1 with no change, so the register map, the
reset sequence, the modes and the cycle behaviour at every port are
those of release 1.1, and sections 2 to 7 hold for it unless this
section says otherwise. Its figures come from run 22, the release run
of release 1.2 on a clean checkout at commit 511a4d4; run 26, the
release run of release 1.2.1 at commit 6e7fba7, rebuilt the same
layout (sha256 of the final DEF) and gave the same sign-off figures
where they were compared (slacks, IR, power, clock latency and skews).
Its views lie under build/g1120/views. The view comparison is
``eco/eco1_view_diff.py`` on the views of release 1.1 and of the grade,
both from run 22.

=======================  ==========================================================  ===
Item                     Grade against release 1.1                                   Run
=======================  ==========================================================  ===
Outline, pins            Unchanged: the LEF view is identical line for line (5,478   22
                         lines), and the netlist has the same 63 port declarations.
                         Sign-off's frozen check holds the ports, pins, pin order
                         and outline of the grade to the routed DEF of release 1.1.
Supply pins, grid        Unchanged pins. The M5 straps of the east region run at     22
                         half density (block specification, section 12.4); M6 and
                         M7 are those of release 1.1.
Clock and port budgets   clk at 892 ps, port budgets as the interface                \-
                         specification, section 12, gives them. pclk, the APB
                         budget and the shift mode are unchanged.
SDC views                Same commands with the grade's period and budgets. The      22
                         reference register of the port delays is chosen anew
                         from the grade's tree.
Timing model             Same pins and tables. The largest changes are faster        22
                         output transitions (up to 212 ps at SS on req0_ready),
                         because the grade's port buffers are larger.
Orientation, keep-out,   As sections 4 and 6.                                        \-
resets, modes
=======================  ==========================================================  ===

9.2 Timing model
----------------

The minimum periods of the grade's Liberty models, beside those of
release 1.1 from the same run, are as follows.

======  ==================  ==================  ==================  ==================  ===
Corner  clk, grade (ps)     clk, 1.1 (ps)       pclk, grade (ps)    pclk, 1.1 (ps)      Run
======  ==================  ==================  ==================  ==================  ===
SS      870.4               922.5               672.5               633.6               22
TT      631.7               675.7               492.2               453.3               22
FF      521.5               546.5               389.4               352.2               22
======  ==================  ==================  ==================  ==================  ===

The clk minimum at SS leaves 21.6 ps below the period of 892 ps. The
pclk minimum rose by 39 ps, far inside its period of 10 ns. The
remarks of section 8.2 on the macros' typical-only views, the shared
RC rules, the project's extraction and the handshake bounds hold for
the grade's models too.

9.3 Clock tree
--------------

The project's clock tree check on the grade's routed database gives
the following (limits as section 3: 350 ps of insertion and 80 ps of
skew on clk).

======  =====  ========  ========  =========  ===
Corner  Clock  Min (ps)  Max (ps)  Skew (ps)  Run
======  =====  ========  ========  =========  ===
SS      clk    253.8     326.6     72.7       22
TT      clk    191.3     244.1     52.8       22
FF      clk    156.0     198.5     42.5       22
SS      pclk   96.3      98.1      1.8        22
TT      pclk   70.0      73.5      3.5        22
FF      pclk   55.8      60.1      4.3        22
======  =====  ========  ========  =========  ===

Every macro clock pin arrives before the mean of the registers that
drive it, at SS by 17.0 to 33.9 ps and at FF by 7.5 to 15.5 ps
(block specification, section 12.4). The Liberty models carry the
tree as in section 3, so the chip tree balances to the grade's own
tables.

9.4 Supply current and IR
-------------------------

The grade's rail current from its sign-off power analysis (workload at
TT, with the activity of the workload run at 892 ps) enters at the same
M7 pins as in section 5.1, as ``checks/pin_current.py`` sums it from the
sign-off IR analysis.

======  =====  ==========  ==========  ==========  ==========  ===
Rail    Edge   West (mA)   Banks (mA)  East (mA)   Total (mA)  Run
======  =====  ==========  ==========  ==========  ==========  ===
VDD     North  6.38        46.50       1.64        54.52       22
VDD     South  5.93        53.43       2.04        61.39       22
VSS     North  7.29        47.26       3.06        57.61       22
VSS     South  6.14        49.14       3.02        58.30       22
======  =====  ==========  ==========  ==========  ==========  ===

The total is 115.91 mA on each rail, 81.14 mW at 0.7 V, of which the
macros draw 61.11 mW on the grade's macro estimates (2.64 and 4.22 mW),
6.0 % above release 1.1 (109.35 mA in the same run). The largest
current through one pin is 2.04 mA on VDD and 1.78 mA on VSS. The
budget of 126 mA a rail (block specification, section 8.2) holds for
the grade with 8 % to spare. The static drop of the grade's grid, from
its M7 pins, is 1.91 % (13.4 mV) on VDD and 1.94 % (13.6 mV) on VSS
against the block's 3 % (section 5.3); the worst points lie at
(167.0, 62.9) um on VDD and under the data macro of bank 1 at
(157.2, 79.6) um on VSS. The remarks of section 5.3 hold for the grade.

9.5 Timing margin inside the grade
----------------------------------

The grade's own worst slacks are as follows: sign-off's figures from
the release run, and the project's path classes on the routed database
with its own extraction, whose figures read a few picoseconds worse.

==============================  ========  =========================================================  ===
Check                           Slack     Path                                                       Run
==============================  ========  =========================================================  ===
Setup at SS, sign-off           +11.6 ps  fill_rsp_job[2] (input, port budget of 446 ps) to the      22
                                          stale flag of miss-queue entry 13
Hold at FF, sign-off            +12.0 ps  a scan link in the maintenance data buffer of bank 0,      22
                                          data_buffer[191] to data_buffer[182], timed in func
Setup at SS, project            +3.8 ps   fill_rsp_vnode[8] to the stale flag of miss-queue          22
                                          entry 0 (north class)
Hold at FF, project             +12.0 ps  a scan link into u_bank0/u_read/stage5_tag_word[8]         22
Hold at FF at a macro input     +15.9 ps  u_bank1/u_data1/u_sram/wd_in[39] (project, an estimate     22
                                          on the typical-only macro view)
==============================  ========  =========================================================  ===

The hold margin at FF of 12.0 ps is above the plan of 10 ps, so flat
chip timing that reads 4 to 6 ps worse inside a block leaves 6 to 8 ps.
The setup margin at SS lies on the fill ports, whose budget is 446 ps,
so the walker's fill responses must meet their budget of the interface
specification, section 12, exactly.

9.6 State of the grade
----------------------

The grade is signed off in release 1.2.1. Release 1.2 (run 22) left it
unsigned, because the start-edge test of the testbench's migration run
never placed a request at stage 7 at 892 ps (design review G6). With
that test mended, the release run of release 1.2.1 (run 26) gave
SIGNOFF PASS under the release bars with nothing listed, on the layout
of run 22 unchanged byte for byte, so every figure of this section
holds for release 1.2.1. Its views are built from its signed-off
database as for release 1.1 (section 8.1), under build/g1120/views,
with their manifest.

10 The spare-cell base
======================

10.1 Drop-in for release 1.1
----------------------------

The spare-cell base ``rhea_atu_spare`` (block specification, section
13) is the design of release 1.1 laid out afresh at 941 ps with a
reserve of spare cells, so that a fix found on the chip can be made in
the metal and via masks alone. Its RTL, constraints, clock, register
map, reset sequence, modes and cycle behaviour at every port are those
of release 1.1, and sections 2 to 8 hold for it unless this section
says otherwise. Its figures come from run 42, the release run of
release 1.3.1 on a clean checkout, unless the table names another run,
and its views lie under build/spare/views.

=======================  ==========================================================  ===
Item                     Base against release 1.1                                    Run
=======================  ==========================================================  ===
Outline, pins            Unchanged: the LEF view is identical byte for byte          42
                         (``make spare-checks`` compares it with 1.1's and fails on
                         a copy with one pin moved), and sign-off's frozen check
                         holds the ports, pins, pin order and outline of the base
                         to the routed DEF of release 1.1.
Supply pins, grid        Unchanged: the grid plan of section 5, the same M7 pins.     42
Clock and port budgets   Unchanged constraints, clk at 941 ps.                        \-
Register map, resets,    Unchanged: the RTL is that of release 1.1, and the locked    42
modes, cycle behaviour   1.1 testbench passes on the RTL and both gate netlists.
Timing model, SDC views  Same pins; new tables from the base's layout (section 10.4   42
                         gives its margins).
Scan chains              130 spare flops join the chains: 110 on clk spread over      42
                         chains 0 to 14, 20 on pclk in chain 15.
Orientation, keep-out,   As sections 4 and 6.                                        \-
four instances
=======================  ==========================================================  ===

10.2 The reserve
----------------

The reserve is 55 clusters on a grid over the standard-cell regions:
35 over the macros' height (two columns in the west region, one in
each bank channel and one in the east region, seven rows 18.2 um
apart) and ten in each of the north and south strips. A cluster holds
two INVx2, two BUFx4, two NAND2x1, two NOR2x1, one each of AND2x2,
OR2x2, AOI22x1, OAI22x1, AO22x1, XOR2x1 and XNOR2x1, two SDFHx1 scan
flops on clk, a TIELOx1 and a TIEHIx1, all LVT; the ten south-strip
clusters add two SDFHx1 on pclk. That is 1,065 cells and 141.2 um2.
Every point of a standard-cell row lies within 15.5 um in a straight
line and 21.5 um along the routing axes of a complete cluster, and
every point of the south strip as near to one with pclk flops; the
reserve check of run 42 measured 15.1 um straight and 21.1 um along
the axes for clk, and 12.3 um and 17.3 um for pclk.

The table of the spare cells, ``rhea_atu_spares.csv`` among the views,
gives for each cell its name, cluster, master, lower left corner and
orientation in um, width, and for a flop its clock. The cells are also
found by query under the prefix ``spare_``. Their pins stand as
follows: gate inputs on the cluster's tie nets ``spare_cNN_hi``
(NAND2, AND2, AOI22, AO22) and ``spare_cNN_lo`` (the others, and each
spare flop's D), gate outputs open, each spare flop's CLK on a leaf net
of its clock's tree, SE on the scan enable tree, and SI and QN on its
scan chain. The spare flops are part of chains 0 to 14 (clk) and 15
(pclk), so the chain lengths of section 2.4 change: 685 flops on
chains 0 to 6 and 8 to 14, 686 on chain 7, and 109 on chain 15.

10.3 Base masks and the chip's ECO flow
---------------------------------------

The base masks are the front-end layers, V0 and M1. A metal-only fix
may change the routed wires and vias on V1 to V6 and M2 to M7, outside
the cells; it keeps every cell, tap and fill cell with its master,
place and orientation, and so the cells' own V1 and M2 shapes. The
reference of the base is ``base/base_cells.txt`` (every component of
the final DEF with master, place and orientation) and
``base/base_layers.txt`` (a sha256 of the merged shapes of each base
layer of the final GDS) among the views, written by
``checks/base_layers.py``. A fix is made on the base's routed database:
disconnect the tie pins that the fix needs, connect the spare pins to
the nets of the fix, route the changed nets incrementally and stream
the GDS anew. It is a metal-only fix if

* ``python3 checks/base_layers.py compare build/spare/views/base
  FIX.def FIX.gds REPORT`` passes (run under the Python that has the
  KLayout module), and
* sign-off's frozen check of the fix's configuration, with the base's
  final DEF as ``start`` and ``keep = ["base_layers"]``, passes.

A routed V1 whose M1 landing reaches past a cell's own M1 changes the
M1 mask and fails the comparison, so a fix lands its V1 on the spare
pins' M1 shapes. The spare flops keep their clock, so a fix that needs
a register takes one whole; a fix that needs an enabled register builds
the enable from the cluster's AO22 as a hold multiplexer, since a new
clock gate in metal would change the timed clock tree.

10.4 What a fix costs
---------------------

From the SS Liberty, one spare NAND2x1 at 21 um of M3 from each end
adds 52 to 61 ps to a path (block specification, section 13.5), before
the slower edge that it hands on. The classes of the base with less
setup slack than that at SS cannot take a one-gate fix in the same
stage: the response-ready inputs into the response state (+25.8 ps)
and the fill ports into the miss queue (+23.7 ps), in the project's
extraction of run 41 (sign-off reads the whole base at +34.0 ps, run
40). A fix on those paths is made in the cycle
before, on the registers that the port logic already reads, so that
the port signal meets only the existing gates. Stage 8, the tightest
class of release 1.1, takes one gate with no long wire in the base
(+67.5 and +66.4 ps), and the stage 4 macro inputs one gate next to the
macro column (+69.2 ps). Hold at FF is at least 10 ps
over the whole base in sign-off, spare scan links included; a fix that
shortens a path must keep that margin, since flat chip timing can take
4 to 6 ps of it.

11 Metal-only ECO 2
===================

11.1 Drop-in for the spare-cell base
------------------------------------

``rhea_atu_eco2`` (release 1.4) is the spare-cell base of release 1.3.1
with one change made in the metal and via masks alone:
UNCORRECTABLE_LOCATION becomes write-one-to-clear ("Rhea-ATU metal-only
ECO 2" and interface specification, section 8.1). Every cell, tap, tie
and fill cell keeps its master, place and orientation, and the clock and
supply wiring is that of the base. Outline, pins, LEF view (identical
byte for byte to release 1.1's), constraints, clocks, modes, scan chains
and every other register are those of the base and of release 1.1, so
sections 2 to 10 hold unless this section says otherwise. Its views lie
under build/eco2/views. The sign-off command passes every check of this
level but one: its frozen item layer/M1 counts the VIA12 placed on or
taken off M1 pins as M1 changes, so the level fails the release bars
(run 46) although the M1 mask is unchanged; the project's base-mask and
per-layer comparisons stand in for that item.

11.2 Software
-------------

A read of UNCORRECTABLE_LOCATION no longer changes it. Software reads
the register and, if valid (bit 0) is 1, logs the location and writes 1
to bit 0, for instance by writing back the value read. If lost (bit 1)
was 1, it reads again until valid reads 0, logging and clearing each
location held meanwhile, and then writes 1 to bit 1. A write of bit 1
while valid is 1 leaves lost set. After presetn, software reads the
register again, because an abandoned write may or may not have taken
effect; an abandoned read changes nothing. Drivers written for release
1.1, which relied on the read to clear, see the same location again on
the next read until they write the clear, and lost stays set until it
is cleared with valid 0.

11.3 Masks to spin
------------------

The change touches twelve masks, the routed vias V1 to V6 and the
routing layers M2 to M7, as the per-layer comparison of the ECO's GDS
with the base's gives. The base masks (front-end layers, V0 and M1) are
unchanged: the base-mask comparison of section 10.3 passes on the ECO's
DEF and GDS, and M1 (19/0) holds no changed shape. The changed shapes
lie in 13 of the 320 DRC windows, around clusters 21 and 22 in the
south of the channel between the third and fourth macro columns and on
the rerouted nets up from there. The sign-off DRC deck checked all 13,
over the release run's sample and sixteen further draws (runs 45 and
46), and found nothing.

11.4 Spare cells used and left
------------------------------

The ECO connects eight spare gates, listed below; every other spare is
connected as section 10.2 states. The hand-off table of spares of the
ECO level (``rhea_atu_spares.csv`` under build/eco2/views) carries a
last column that names the role and gate of each used cell and marks
the others free.

=======================  =========  ========================================================
Cell                     Gate       Role
=======================  =========  ========================================================
spare_c21_nor2x1_0       g1         write with write data bit 0
spare_c21_nand2x1_0      g2         inverted valid clear, to the hold and clear of valid
spare_c22_nor2x1_0       g3         write with write data bit 1
spare_c22_and2x2_0       g4         lost write (address match and g3)
spare_c22_nor2x1_1       g5         execute with valid 0
spare_c22_aoi22x1_0      g6         lost kept (lost and no lost clear)
spare_c22_invx2_0        g7         find of either bank
spare_c22_ao22x1_0       g8         next state of lost
=======================  =========  ========================================================

Cluster 22 has no free NOR2, AND2, AOI22 or AO22 left. Measured again
by the reserve check of the ECO level, the largest distance from a
standard-cell row to a cluster with a free spare of each type is 15.1
um in a straight line and 21.1 um along the axes for the INVx2, BUFx4,
NAND2, OR2, OAI22, XOR2 and XNOR2 gates and the clk flops, as in the
base, and 21.2 um and 29.1 um for the NOR2, AND2, AOI22 and AO22 gates.
The pclk flops keep 12.3 um and 17.3 um. A later fix near the
configuration unit that needs those four types therefore pays a leg of
up to 29 um, against the 21 um that section 10.4 costs.

12 Functional ECO 3
===================

12.1 Drop-in for release 1.4
----------------------------

``rhea_atu_eco3`` (release 1.5) is release 1.4 with four cells added:
an inverter and an AND gate in front of the scrub force register of
each bank ("Rhea-ATU functional ECO 3"). Every other cell keeps its
master, place and orientation, and outline, pins, pin order and clock
tree are those of release 1.4, as sign-off's frozen check holds. Ports,
clocks, modes, scan chains and every register are those of release
1.4, so sections 2 to 11 hold unless this section says otherwise. Its
views lie under build/eco3/views, and its scan-mode constraints are
``constraints/rhea_atu_eco3_shift.sdc``. The new cells change the base
layers, so every mask is spun; the spare cells of section 10 are left
as release 1.4 connects them.

12.2 Software
-------------

From ECO 3 on, a SCRUB_INTERVAL of 1 acts as 2: the forced scrub reads
take every second cycle of a bank, and new requests keep the others. In
every earlier level, a SCRUB_INTERVAL of 1 keeps the forced read in
every cycle of both banks, so that no new request is answered until the
register is written again with another value or CONTROL bit 0 is
cleared; software for those levels must never write 1.

12.3 Scan enable
----------------

The ECO's scan mode leaves scan_en free and times it against clk with
the 4 ns budget of every port in shift mode (section 2.3). The 109 SE
pins of the pclk chain take scan_en as a crossing, bounded by one shift
period from the clk edge that launches it, with no hold check between
the clocks, as for every other crossing. The functional data paths stay
timed in that mode too, at the shift period. The figures below are the
project's timing of the ECO's layout on the parasitics of sign-off's
run 52.

==========================================  ===================  ===
Item                                        Value                Run
==========================================  ===================  ===
Delay from scan_en to the last SE pin, SS   1.82 ns              52
Setup slack at SS, clk registers            +4,046.8 ps          52
Slack at SS against the pclk chain's bound  +3,839.3 ps          52
Hold slack at FF, clk registers             +22.0 ps             52
==========================================  ===================  ===

The tester must therefore present scan_en within 4 ns of the shift
edge of clk, and may change it from that edge on (minimum delay 0 ps).

