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
The core is about 183 x 152 um and the die adds 1.08 um on every side
(planned; replaced by the first placed run). The outline is frozen at
RTL freeze. The port behaviour is given in the Rhea-ATU interface
specification and the implementation in the Rhea-ATU block
specification. Until the block is signed off, the figures here are
planned values.

2 Pins and edges
================

Each interface sits on one edge, grouped next to the logic that serves
it. The port names and their prefixes are fixed. The pins are placed as
follows.

==============  ================================  ============  ====  ===============================
Interface       Ports                             Edge          Pins  Position
==============  ================================  ============  ====  ===============================
Requests 0      ``req0_*``                        West          82    North half
Requests 1      ``req1_*``                        West          82    South half
Responses 0     ``rsp0_*``                        East          84    North half
Responses 1     ``rsp1_*``                        East          84    South half
Walk request    ``fill_req_*``                    North         33
Fill            ``fill_rsp_*``                    North         91
Completions     ``cpl0_*``, ``cpl1_*``            South         8
APB             pclk, presetn, ``p*`` signals     South         83
Clock, reset    clk, rst_n                        South         2     Within 10 um of the west corner
Test            scan_en, test_mode, scan_in,      South         34
                scan_out
VDD, VSS        M7 strap ends                     North, south        Both ends of every M7 strap
==============  ================================  ============  ====  ===============================

Signal pins are planned on M4 on the west and east edges and on M5 on
the north and south edges, at 0.9 um pitch or wider. The LEF gives the
final layers and positions. The block uses every layer up to M7, and its
LEF obstructs M1 to M7 over the whole core, so chip wiring reaches the
block only at its pins.

3 Clocks
========

clk comes from the router's clock generator and enters at the southwest
corner. Inside the block the insertion delay from the clk pin is planned
at 300 ps (limit 350 ps) and the skew at 60 ps (limit 80 ps), at SS.
The chip's clock tree must deliver clk to the pin early enough that the
block's registers are balanced with those of its neighbours. pclk runs
at 100 MHz, asynchronous to clk, and every crossing between the two is
inside the block.

The port budgets are given in the block specification, section 10.
Each is the delay that the chip may use outside the block, counted from
the mean clock arrival at the block's registers, and the minimum is
0 ps. The block is timed with ``BUFx2_ASAP7_75t_R`` driving each data
input, ``BUFx4_ASAP7_75t_R`` driving each clock and 10 fF on each
output. A weaker driver or a larger load must be buffered at the
boundary.

4 Resets
========

rst_n resets the main domain and presetn the APB side. Each may be
asserted at any time and alone. Inside the block both assertion and
release pass through a synchronizer of the reset's own clock, so clk
must run while rst_n is low and pclk while presetn is low, for at least
two edges. The block's ready and valid outputs fall on clock edges
only. After rst_n rises, the block first clears its tag memories and
only then raises its ready outputs. Senders may hold valid high
throughout.

The walker and the completion sources must be reset with rst_n and drop
whatever they hold. The block discards every walk and epoch count at
reset, so a fill or completion from before the reset would otherwise be
taken against the new state. Such late fills and completions are
dropped and counted, but only the reset rule keeps them from matching.
The rules for each reset alone are in the interface specification,
section 10. In test mode the reset ports drive the resets directly.

5 Walker, completions and software
==================================

The chip's logic around the block must keep the following rules:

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

6 Power
=======

VDD and VSS enter only as M7 pins at both ends of every M7 strap, on the
north and south edges, where the chip grid ends. The chip must connect
every power pin on both edges. The block's grid is sized for feeds on
both edges. Fed from one edge only, a sheet drops R x I x H / 2W
instead of R x I x H / 8W, four times the mesh drop.

The block draws about 126 mA on each rail at 0.7 V, an estimate that
includes the macro power. Its own static drop is held to 3% of the
supply, counted from its M7 pins. The drop in the chip's grid up to
those pins comes on top and belongs to the chip's budget. Every instance
must therefore stand with its north and south edges on chip grid.

7 Scan
======

The block has 16 scan chains. Chains 0 to 14 are clocked by clk and
chain 15 by pclk, and each runs from ``scan_in[i]`` to ``scan_out[i]``.
Shift runs at 100 MHz on both clocks with scan_en and test_mode high.
The chains invert through the scan flops' QN outputs. The order and
the inversion of each chain are read from the netlist.

8 Hand-off views
================

``make views`` builds every view from a clean checkout, under
build/views/. Each corner's Liberty and SPEF is written in a session of
its own, and the Liberty is written without the driving cells of the
block's own constraints, so that a top-level design sees the block's
real clock-to-output at every corner. The views are as follows.

================  ===========================================================
View              Contents
================  ===========================================================
GDS               The merged layout, with no shape above M7
LEF               Outline, pins, power pins on M7, obstructions on M1 to M7
Liberty           Timing of the block at SS, TT and FF (func mode)
Netlist           Verilog of the routed block, scan chains included,
                  without fill and tap cells
SPEF              Extracted parasitics for SS, TT and FF
SDC               Constraints for the modes ``func`` and ``shift``
Kit derivation    The script that writes the seven-layer technology LEF,
                  layer map and RC tables from the installed ASAP7 kit
================  ===========================================================

The derived kit holds one set of RC rules, so the three SPEF files come
from the same extraction and differ only in rounding. The Liberty leaves
out the exceptions that the block's constraints write with ``-to`` (the
handshake bounds between clk and pclk), so its arcs on those paths are
tighter than the block. A check of the views confirms that every file
exists, that the LEF and every Liberty hold every port of the netlist,
and that the clock-to-output and minimum period fall from SS to TT to FF
on every arc.

9 SRAM models
=============

The macros' Liberty is typical only. Their paths are timed at SS and FF
from the typical tables with a 10% derate, and their power adds the
specified 2.5 mW a 256x64 and 4.0 mW a 256x128 to the Liberty figures.
Every figure that rests on the macro Liberty is an estimate. This covers
the macro path slack and hold, the block's power and rail current, its
IR drop, and the arcs of the block Liberty that pass through a macro.

The kit's behavioral model of these macros ORs write data into the array
and drives X when ce_in is low. Simulations of the block must use the
project's own macro models, which write plainly, and not the kit's.
