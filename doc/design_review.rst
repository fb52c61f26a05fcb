.. ------------------------------------------------------------------
.. design_review.rst  Review findings on the plan and their fixes
.. ------------------------------------------------------------------

======================
Rhea-ATU design review
======================

1 Design
========

The plan of Rhea-ATU, now the Rhea-ATU block specification, was
reviewed before design work began, from the requirements and the plan
alone. Every finding was shown with a concrete failing case worked by
hand, and the plan was corrected before any RTL was written. A second
review covered migration, reset, epoch counting, fill precedence and
the power grid once the interface specification had been written, and
a third review covered functional ECO 1, a fourth the 1.12 GHz
grade, a fifth the spare-cell base and a sixth the metal-only ECO 2. Each row below names the test
or run that keeps the fix in place. Severity
is serious where the case gives a wrong result, a loss or a missed
limit, and moderate where it costs performance or a margin.

2 First review
==============

The findings of the first review and their fixes are as follows.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With a separate response register after stage 8, a conflict-free
       hit was first sampled at edge 10, with no margin to the limit. A
       replay in the port's only issue slot pushed such a hit to 11 to 13
       cycles, and a full queue for the other bank held stage 3.
     - serious
     - Stage 8 loads the response register, which the queue bypasses when
       empty. New requests take each bank first, and replays and
       maintenance take free cycles, with priority after 16 cycles. A
       request whose issue queue is full waits in its request-table
       entry, so stage 3 never holds. The request table takes two results
       a cycle. A conflict is defined.
     - Bench figure hit_latency_cycles (limit 10) on isolated hits.
       Directed run in which merged waiters replay while the same port
       streams hits to the other bank.
   * - R2
     - After reset, 32 distinct keys all miss, against 16 miss-queue
       entries (8 at the low end of the range). The 17th miss found no
       entry and was lost, or it held stage 7 and the installs that free
       entries deadlocked behind it. A migrated hot key filled the queue
       the same way.
     - serious
     - The request table holds every accepted request until its response
       leaves. The miss queue holds one entry per key with a walk out. A
       miss that finds it full waits in its request-table entry and
       replays when an entry frees. Replays and maintenance wait a
       bounded time for a bank.
     - Directed run from a cold start after rst_n with 32 distinct keys
       on both ports, fills held back 1,000 cycles, at depths 8 and 16,
       every tag answered exactly once. The pipeline model at depth 2
       with three requests.
   * - R3
     - A walk sent before an invalidate-all or a migration returned
       afterwards with the old mapping, found the key absent and installed
       it. Every later request then got the old node with status 0.
     - serious
     - Each miss-queue entry has a stale bit, set by invalidate-all in
       every entry and by an invalidation or migration in the entry of
       its key. A stale fill installs nothing, and its waiters replay and
       walk again.
     - Bench runs in which the walker model holds one fill across an
       invalidate-all, and across a migration followed by four fills to
       the same set. A fill racing an invalidation in the message model.
   * - R4
     - Acceptance stopped only at a full epoch counter, while 32 accepted
       requests could still count in that epoch. The counter wrapped and
       a migration installed with old-mapping elements in flight.
     - serious
     - Acceptance stops while any counter is within 64 of full (65,472 or
       more).
     - Directed run that withholds completions until acceptance stops
       and then releases them. The migration installs only after the
       last completion.
   * - R5
     - After rst_n alone, completions and fills from before the reset
       arrived and were taken as current. Stale completions lowered the
       new epoch's count, and a stale fill could match a new walk with
       the same id, job and vnode.
     - serious
     - The walker and the completion sources must be reset with rst_n
       and drop what they hold. Fills that match no waiting entry and
       completions for an epoch that counts zero are dropped and counted.
     - rst_n alone in mid-traffic with walks and completions outstanding.
       The bench's walker and completion models keep the reset rule, and
       a late unmatched fill is shown dropped and counted.
   * - R6
     - Ready outputs came from registers that reset on the edge after the
       synchronizer fell. A request presented at that edge was counted as
       accepted by the sender and lost by the block.
     - moderate
     - Every ready output is gated by its domain's reset and, in the main
       domain, by the tag-clear-done flag.
     - Each reset asserted alone at several points within a cycle with
       every valid high. An assertion flags any transfer while the domain
       is in reset.
   * - R7
     - Clocking the macros 60 ps late to meet their 50 ps hold made hold
       worse (118 ps of delay at FF on 868 pins, about four cells each,
       costing about 110 ps of setup) and took the macro clock pins to
       360 ps, over the 350 ps insertion limit.
     - serious
     - Macro clock pins are balanced with the registers that feed them
       or up to 30 ps early, never late. About 22 ps of hold at FF
       remains, about two delay cells a pin. Macro clock pins count in
       the insertion and skew figures.
     - The project's insertion and skew script over every register and
       macro clock pin after the tree. Sign-off hold at FF.
   * - R8
     - The rail current left out the macros' own Liberty power (about
       3.0 mW a macro, 30 mW for ten), which sign-off adds to the
       specified 28 mW. With it the budget is 88 mW, about 126 mA a rail,
       and the planned grid dropped about 3.5% in the mesh alone.
     - serious
     - The budget is 126 mA a rail. M7 takes up to 29% of its tracks, M5
       is dense over the macros and M6 stays within its limit. Idle
       stages, entries and banks are clock-gated. A static IR figure over
       2.5% at placement sends the grid or floorplan back. The sheet
       figure was corrected again by S5.
     - Static IR at placement fed at the M7 edge pins, with the macro
       power added. Sign-off power and ir on every routed layout. The
       project's track-share script.
   * - R9
     - Stacked macros abutted, which put the VDD stripe at the top of one
       256x64 0.048 um from the VSS stripe at the foot of the next, under
       M4's 0.072 um for wide wires. Column B was also given 16 um for a
       16.72 um macro.
     - serious
     - Stacked macros stand 0.54 um apart (two blocked rows), and the
       floorplan coordinates were corrected.
     - The floorplan check in CI (macro spacing, orientation and region
       bounds). Sign-off routing and drc.
   * - R10
     - The 1.4 translations a cycle was shown for hits only. At up to
       four bank accesses a miss, a working set of 2,048 keys (about 20%
       conflict misses) gives about 1.2.
     - moderate
     - The workload is stated as uniformly hashed addresses over 1,024
       keys with the response ports ready. That gives about 4% misses
       and about 1.7 translations a cycle.
     - The workload run, which prints translations_per_cycle and its miss
       rate. The locked goal holds the figure at 1.4 or more.

3 Second review
===============

The cases of the second review and how the design answers them are as
follows.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A migration installed its mapping in one command, with no moment
       at which software could safely change the walker's table. If the
       table changed after the install, a later miss could walk and
       install the old mapping again.
     - serious
     - The command is split in two. Start holds the key, invalidates it,
       marks its walk stale and advances the epoch. Commit marks the walk
       stale again, drains, installs and releases the hold. Software
       writes the walker's table between them (interface specification,
       section 7.2).
     - The migration bench run.
   * - S2
     - The asynchronous assertion of a reset reached the ready gates at
       once, so a ready output fell between clock edges, in front of a
       neighbour that was still running.
     - serious
     - A retiming flop follows each reset synchronizer. Assertion and
       release both reach the ready gates and every synchronous reset
       just after a clock edge, in both domains.
     - The reset bench runs, with the assertion that flags any transfer
       in reset. Sign-off timing of the retimed reset.
   * - S3
     - Results with the old mapping that waited in the response queue
       were not counted as in flight, so a migration could install while
       they were still to leave.
     - serious
     - Every lookup counts in its epoch from its bank grant, and is taken
       off at the end of the pipeline unless it gives status 0 (interface
       specification, section 7.1).
     - The migration run with the response port held not ready.
   * - S4
     - A stale walk that reported a fault ended its waiters with status 3,
       although the key had a mapping.
     - serious
     - Stale takes precedence over fault. A stale fill installs nothing
       and its waiters look the key up again (interface specification,
       section 6).
     - The invalidate run with a stale faulting fill.
   * - S5
     - The grid exceeded the 3% IR limit by its own figures. A sheet of
       1.35 ohm/sq gives 2.5% in the mesh alone, and the macros draw
       about 89 mA across the bank span, which needs about 0.9 ohm/sq
       there.
     - serious
     - M5 is sized by local current, to about 0.9 ohm/sq a rail across
       the bank span, channels included. Global routing at placement
       checks that the channels still route. Static IR at placement must
       read 2.5% or less (block specification, section 8).
     - IR analysis at placement (2.41% VDD, 2.39% VSS in run 5). Sign-off
       ir on the routed layout (1.76% VDD, 1.80% VSS in run 5).

4 Review of functional ECO 1
============================

Functional ECO 1 (UNCORRECTABLE_LOCATION, release 1.1) was reviewed by
an engineer with no part in it, from the requirements, the block
specification, the ECO plan and the interface specification, with the
RTL patch read to confirm each case. The cases and how the ECO answers
them are as follows.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The 1.0 testbench reads and writes 0x164 as an unlisted address and
       expects PSLVERR, so it fails on the patched RTL, and nothing tested
       the new register.
     - serious
     - The ECO's testbench patch takes 0x164 off the unlisted addresses
       and adds the register's phases to existing runs. The reference
       model holds the register from ECO 1 on.
     - The ECO's bench, coverage and mutants in sign-off (run 11: every
       run passes, 96.8 % of lines, 29 of 30 and 19 of 20 mutants).
   * - E2
     - Three chains grown by 12, 12 and 15 flops leave the clk chains
       15 flops apart, and the floorplan check allows one.
     - serious
     - The 39 flops are spread over the fifteen clk chains, one to three
       each, to 677 and 678 flops (ECO plan, section 6).
     - Floorplan check on the ECO's layout (scan/balance, chains,
       coverage). Scan shift simulation of every chain.
   * - E3
     - A location field ORed into the read data flop's D input by address
       alone is taken into the held read data after the access, so a
       later find corrupts the value that software reads.
     - serious
     - The OR is gated by the load strobe of a read of 0x164 (execute,
       no write, address 0x164), where the 1.0 logic gives 0 (ECO plan,
       section 3). The first trial layout had the gate with the wrong
       polarity of the write flag, and sign-off's equivalence check
       failed 15 read data registers on it.
     - Equivalence of the ECO's layout with the resynthesized RTL, in
       sign-off and in the project's own proof.
   * - E4
     - A place register clocked from a gated branch of its neighbours
       (stage 6 or the result register) misses a scrub read that no
       access follows, and the wrong set is logged.
     - serious
     - Every new flop takes the clock net of the nearest 1.0 register on
       the ungated clock, chosen from the registers whose clock is clk
       itself in the new netlist.
     - Equivalence (clocks and next states). The frozen clock tree shows
       the 39 new sinks and no other change.
   * - E5
     - A read of 0x164 that presetn abandons after the main domain took
       it clears the register, and the location is lost. Sections 9 and
       10 said that main-domain registers keep their values through
       presetn.
     - serious
     - Kept as specified by the change, which asks for a read that
       clears. Sections 8.1, 9 and 10 now state the case, so that
       software knows an abandoned read may have cleared the register.
     - The reset_apb run of the ECO's bench, which sweeps presetn
       across a clearing access and accepts the register cleared only
       where that access was abandoned.
   * - E6
     - A bad data word in a valid way is found again by every lookup of
       its set until its own key or the scrubber removes it, so lost was
       set by the same word and told software nothing.
     - moderate
     - The held word found again alone in its bank (same bank, set, way
       and word) leaves lost clear. Any other word sets it (interface
       specification, section 8.1).
     - The ecc run of the ECO's bench (the held word found again, then
       another word).
   * - E7
     - The read data path is the one new path near its limit: the 1.0
       path at the read data flops has about 75 ps, and an OR2 costs 48
       to 63 ps there.
     - moderate
     - Low-Vt OR2 placed at each flop. The worst new path at SS has
       +67.5 ps on sign-off's parasitics in run 11 and +42.1 ps on the
       project's extraction.
     - Sign-off slack on the ECO's layout, and ``make eco1-new-paths``.
   * - E8
     - New sinks on 1.0 clock leaves and wires moved by the router shift
       1.0 paths with little hold, such as stage 6 to the result
       register (20.8 ps) and the count to the counters (23.7 ps).
     - moderate
     - The ECO's sign-off times the whole layout in both modes at every
       corner. Only new ends are padded by the script.
     - Sign-off slack, clocks and electrical on the ECO's layout.
   * - E9
     - "One rising edge before COUNT_UNCORRECTABLE" cannot be seen over
       the asynchronous APB handshake.
     - minor
     - Reworded as a rule that a port test can check: a read of the
       register that starts after a count was read shows a location or
       lost.
     - The ecc run of the ECO's bench.
   * - E10
     - Wording: a tag field with a corrected single-bit error counts; the
       counter saturates while finds still count; RC now has two
       behaviours; a write returns no register.
     - minor
     - Sections 8.1, 9 and 11 reworded.
     - Reading of the interface specification.

The review found sound the field layout of the register and its read
data, the order of capture (lower way, tag field before data word, bank
0 before bank 1), the clear against a find in the same cycle in each of
its cases, the resets of both domains, the scan flops and the absence
of a new crossing, and the margins of the bank paths (stage 6 to the
place registers over 300 ps at SS, the count to the configuration unit
528 ps). It checked these with a small bench around the configuration
unit, 17 of 17 cases passing and one mutant of the clear caught, and
with timing queries on the 1.0 database.

5 Review of the 1.12 GHz grade
==============================

The plan of the 1.12 GHz grade (block specification, section 12) came
with five findings from the review of its limits, G1 to G5. Once the
grade's constraints, settings and first placement stood, an engineer
with no part in the grade read the requirements, the block and
interface specifications and the grade's plan, and worked each case
below by hand, by simulation of the locked testbench on the 1.1 RTL
and on three hand-made mutants of it, and by timing queries on the 1.0
and grade databases.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The grade promises the 9-cycle hit of release 1.1, but a latency
       goal of 10 cycles would pass a stage added at stage 8, which the
       first estimate put 30 ps short.
     - serious
     - The grade's latency goal is at most 9 cycles.
     - Sign-off bench of the grade, figure hit_latency_cycles (9).
   * - G2
     - At about 5 % more power the IR estimate at placement reaches the
       plan's gate of 2.5 %, and the macro power estimates still held
       the 1.0625 GHz figures.
     - minor
     - The macro estimates scale with the clock (2.64 and 4.22 mW), also
       in the estimate at placement. Above the gate, density at the
       centre is lowered first, and the grid changes only within the
       track shares with the supply pins kept.
     - Static IR at placement (run 13: 2.55 %, listed open after three
       trials); sign-off power and ir of the grade.
   * - G3
     - A tag macro clock 15 ps late stays within insertion and skew
       but turns the 13.4 ps macro-input hold at FF negative.
     - minor
     - Useful skew never makes a macro clock late against its feeders.
       The macro clock buffers of the grade are chosen at SS and FF,
       and the grade's clock check fails a macro clocked after the
       mean of its feeders at either corner.
     - The project's clock check on the grade (macro table, seen to
       fail on the 1.0 tree, where one macro is 7.1 ps late at SS);
       sign-off hold at FF.
   * - G4
     - The locked testbench runs at 941 ps unless told otherwise, so
       the grade's power would be judged on activity at the wrong clock.
     - minor
     - The grade's design description gives clk as 0.892 ns, which the
       sign-off bench passes as ``+period_ns``, and the activity run of
       the IR estimate passes the same.
     - Sign-off bench and power of the grade; the activity log reads
       clk 0.892 ns.
   * - G5
     - A ratio of 0.948 does not give two of the rounded budgets, and
       scaled test ports would have lost 16 ps of external delay.
     - minor
     - The ratio is 1.0625 / 1.12 = 0.9487, and the test ports keep
       330 ps in the functional mode.
     - Sign-off timing of the grade against its locked limits.
   * - G6
     - The locked testbench's migration run fails on the unchanged 1.1
       RTL at 892 ps: its sweep reaches the request 8 to 11 edges before
       the start edge, never 7, because the lead measured once in the
       first trial drifts over the APB crossing. It fails at 0.900 ns
       too and passes at 0.850, 0.880, 0.920 and 0.941 ns.
     - serious
     - Release 1.2 listed the run and the four items that need it and
       held the grade unsigned. For release 1.2.1 the testbench's
       start-edge test times each trial from the clk edge that samples
       the APB start, foreseen from the bench's own clock edges, and
       aims at 7, then 8 (testbench README, section 5.1); the pclk phase
       became the bench setting +pclk_phase_ns. The pending rows are
       gone.
     - make start-edge-sweep and its self-test, in make test: the run
       reaches 7 and 8 and passes at six periods from 850 to 941 ps, at
       eight pclk phases at 892 and 941 ps and with pclk on a clk edge,
       and three faults planted in the hold of a miss at stage 7 or 8
       fail it at 892 and 941 ps (run 24); the grade's release run 26
       passes the bench, coverage, mutants and both gate runs.
   * - G7
     - The pin placer put 554 of the grade's 583 signal pins elsewhere
       than in 1.1, because it places by wire length on the grade's
       netlist, so the grade was no drop-in and its port figures were
       read on the wrong pins.
     - serious
     - Every signal pin is placed from a table of the 1.1 layout,
       generated from its routed DEF and committed with its generator.
     - Sign-off frozen check of the grade (ports, pins, pin order and
       outline against the 1.1 DEF).
   * - G8
     - The locked bench does not prove the grade's cycle behaviour
       equal to 1.1: a mutant that answers corrected and bounds-fault
       hits one cycle late, and one that takes the migration hold
       compare a stage early, both pass it.
     - serious
     - The grade has no RTL change, so its RTL is that of release 1.1.
       An RTL change would need a lockstep comparison with 1.1 at
       every port.
     - The grade's patched sources equal the ECO's (same patches, no
       grade patch); routed equivalence of the grade to that RTL.
   * - G9
     - Lower cell density at the centre cannot meet the IR gate, since
       the bank span's cells draw under 7 % of its power.
     - moderate
     - Measured in run 13: density gave nothing, and the M5 changes that
       met the gate raised the global-route overflow fivefold. The gate
       stays missed and listed, and the grid of 1.1 is kept.
     - Run 13; sign-off ir of the grade against 3 %.
   * - G10
     - At FF, 9 of the 10 macro clocks of 1.1 arrive after some of the
       registers that drive them (up to 11.3 ps), and the flow chose
       the macro buffers against the mean at SS only.
     - moderate
     - As G3. Hold at every macro input is repaired and judged at FF by
       sign-off; the macro table gives the earliest feeder as well.
     - The project's clock check on the grade; sign-off hold at FF.
   * - G11
     - The flow repaired hold to 10, 8 and 5 ps, so a grade at +6 ps
       would pass while flat chip timing takes 4 to 6 ps of it.
     - moderate
     - The grade repairs hold to 14 ps after the tree and at global
       route, and the ECO stage repairs any hold under 12 ps.
     - Sign-off hold at FF of the grade; path classes at FF.
   * - G12
     - Preparing the window base and bounds per way in stage 7 needs
       the offset, which only the request table holds; carrying it
       takes 704 flops and most of the room under the 53 % ceiling.
     - moderate
     - No rebalancing: the paths by class at placement and after
       routing gave no cause for an RTL change.
     - Run 13 and the grade's path classes.
   * - G13
     - Useful skew at port registers could pass the sign-off port-skew
       bar (5 % of 892 ps, 44.6 ps) without notice.
     - moderate
     - The sign-off clocks check judges it on the grade.
     - Sign-off clocks of the grade.
   * - G14
     - The ratio was given as 892 / 941, the test ports' reason named
       only chain 15, the whole-design figure of run 8 was sign-off's
       in a column of project figures, and the IR text said "about
       2.5 %".
     - minor
     - Corrected in the block specification, section 12.
     - \-

6 Review of the spare-cell base
===============================

The plan of the spare-cell base (block specification, section 13) was
reviewed before the base was laid out, from the requirements, the plan
and the kit's LEF and SS Liberty. The findings S1 to S9 and their fixes
are as follows; each row names the check or run that keeps the fix in
place. The runs are those of the run table (runs 30 to 43).

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Spare flops behind a clock gate with its enable tied low have no
       clock in func: the chain sort by clock stops at global
       placement, sign-off's constrained check fails on about 100
       unclocked registers, and their scan links are never
       hold-repaired.
     - serious
     - Each spare flop is clocked from the root net of clk (or pclk)
       at insertion, which the tree builder puts on a leaf net, with D
       tied low, SE on scan_en and SI and QN on its chain. The reserve
       holds no clock gate; a fix builds an enable from the cluster's
       AO22 as a hold multiplexer.
     - Sign-off constrained, clocks and slack (shift at FF) of
       ``rhea_atu_spare`` in runs 36, 37, 40 and 42; the scan shift simulation
       through every chain with its 130 spare flops; the reserve
       check's flop pins and chains items.
   * - S2
     - A one-gate fix costs 55 to 75 ps at SS, not 25 ps, so four path
       classes of 1.1 (+18.6 to +25.4 ps) cannot take one in the same
       stage, and the plan let the base lose 19 ps more setup.
     - serious
     - The cost is stated from the SS Liberty (``checks/fix_cost.py``:
       52 to 61 ps before the slower edge); the specification lists the
       classes and the margin each gives to a fix; the base aims at a
       worst setup at SS no lower than 1.1's +27.5 ps. Three attempts
       in the placement and tree stages left it at +26.1 ps (runs 30 to
       37); the repair of the routed design by the router's own repair
       of routed timing reaches +34.0 ps in sign-off, with the
       response-ready and fill port paths still the tightest.
     - Sign-off slack of ``rhea_atu_spare`` in runs 31 to 37, 39, 40
       and 42; the path classes of the base (block specification,
       section 13.5, run 41).
   * - S3
     - A base at +2 ps hold at FF passed sign-off, but flat chip timing
       takes 4 to 6 ps, and about 100 new scan links into spare flops
       are the block's hold-binding class.
     - serious
     - Hold at FF is repaired to 14 ps in the flow and must be at least
       10 ps over the whole block, spare links included.
     - Sign-off hold at FF of ``rhea_atu_spare`` in runs 36 and 37
       (+14.1 ps) and runs 40 and 42 (+14.2 ps); the path classes at
       FF (scan links, +14.9 ps in the project's extraction, run 41).
   * - S4
     - With every layer that a cell draws taken as a base layer, the
       scan flops' V1 and M2 would make every reconnection fail the
       comparison.
     - moderate
     - The base masks are the front-end layers, V0 and M1; the cells'
       own V1 and M2 shapes are kept by unchanged cells and places;
       routed V1 to V6 and M2 to M7 may change.
     - The base-layer reference of the base and its self-test (a DEF
       and a GDS with one cell moved fail); a later fix's sign-off
       frozen check (base_layers) against it, not yet run.
   * - S5
     - The reused flow stops on spare flops: the scan swap stops on a
       flop without a scan twin, and dont_touch on flops stops the
       chain stitch and the tree builder.
     - moderate
     - The clusters are inserted after the scan swap and before global
       placement (``flow/spares.tcl``); only spare gates, tie cells and
       tie nets are kept from repair; the reserve check after routing
       confirms every spare cell's master, place and orientation.
     - The flow of ``rhea_atu_spare`` through routing (runs 30 to 37);
       the reserve check's places item.
   * - S6
     - A reserve check of "every input tied, every output open"
       contradicted the reserve: SI, SE and clock pins are not tied,
       and QN and tie outputs are connected.
     - moderate
     - The connection rule is stated pin by pin (block specification,
       section 13.3) and the check judges each pin by it.
     - The reserve check, seen to fail on a DEF with one spare input
       taken off its tie net and on one without cluster 27.
   * - S7
     - Six of the eleven spare gate types were ``*xp*`` cells, which
       the flow's dont_use list bars.
     - minor
     - Spare gates are LVT at x1 drive or more.
     - The reserve check's masters item.
   * - S8
     - Clusters with pclk flops alone in the south strip left the clk
       registers there 21 to 28 um from a clk spare flop.
     - minor
     - South-strip clusters carry a pclk pair in addition to the clk
       pair.
     - The reserve check's contents and distance items for clk and
       pclk.
   * - S9
     - The requirements say every cell serves the function, and about
       1,000 spare cells serve none.
     - minor
     - The rule binds the RTL and its synthesis; the spares are
       physical additions like taps, ties and fill, outside the
       synthesized netlist, and the specification states them as the
       layout's one exception, with the reason.
     - Sign-off size on the synthesized netlist without spares; block
       specification, section 13.4.

7 Review of the metal-only ECO 2
================================

The plan of ECO 2 ("Rhea-ATU metal-only ECO 2" and the interface
specification's section 8.1 from ECO 2 on) was reviewed before the
patch was made, by reading, for faults in ordinary operation, at resets
and races, and against the checks and budgets of a metal-only change.
The findings F1 to F7 and their fixes are as follows. The runs are
those of the run table (runs 44 to 47).

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Valid 1 and lost 1 are read, word B is found before the write-back
       (lost stays 1), and the write-back of 0x3 clears valid and lost,
       so B is neither held nor flagged. With lost cleared by a plain
       bit-1 term, a find at the edge of a 0x2 write is lost as well.
     - serious
     - A bit-1 write clears lost only at an edge at which valid is 0. At
       a find and a write at one edge the clears act first and the find
       acts on the result, and setting lost wins. Software clears valid
       first, then lost once valid reads 0.
     - ECO 2 bench: the software sequence with a find between the read
       and the write-back (lost read as 0 and as 1), and the race sweep
       around writes of 1, 2 and 3 with valid 0 and 1 (eco/README.rst,
       section 6); sign-off bench of ``rhea_atu_eco2`` in runs 44 and 46.
   * - F2
     - A clear path at +65 ps in the base passes a "52 to 61 ps" screen
       and ends at +4 to +13 ps, under the +27.5 ps floor. Two gates in
       series on the lost clear, longer legs once the nearest cluster's
       only AND2 or AO22 is taken, and 14 loads on the valid clear make
       it worse.
     - serious
     - Before routing, the setup slack at SS of the changed registers
       through each input of the patch is timed with the spares at their
       real legs and loads, against +27.5 ps; each group takes the
       nearest cluster with its gates free; computed and measured
       slack are recorded.
     - The slack screen and the table of used spares of the layout stage
       (worst input +152.8 ps computed, +150.8 ps measured, run 44);
       sign-off slack of ``rhea_atu_eco2`` in runs 44 and 46; the
       new-path report.
   * - F3
     - A spare BUFx4 used for a repair is not in the mapping table: the
       reserve check fails on its untied input, or, if waived, the
       hand-off shows it free and a later fix disconnects it. The
       distance "to a complete cluster" is wrong once a cluster gives up
       its only AND2.
     - serious
     - One table of every spare that the ECO connects, for the patch or
       a repair, with its role, drives the reserve check and the hand-off
       marks; the distance to a cluster with a free spare of each type is
       measured again.
     - The reserve check of the ECO level with ``--used`` (seen to fail
       on a row whose pin stays tied and on a used spare with no row);
       the hand-off table of spares with its used column; the distance
       figures of integration notes, section 11.
   * - F4
     - Changing the reference model in place changes what the benches of
       four released levels compile, so their verdicts rest on a new
       setting's default and the model lock fails.
     - serious
     - The model change is a patch in eco/, applied to a copy with the
       testbench patch; the shared model stays unchanged and locked.
     - Sign-off lock of every level and the earlier benches in the
       release run (run 46).
   * - F5
     - Writing back "the value read" clears the right bits only if valid
       and lost are bits 0 and 1 of the read value.
     - minor
     - The plan and the interface specification, section 8.1, state that
       they are.
     - ECO 2 bench: the write-back of the value read in the software
       sequence.
   * - F6
     - The router may move clock root and trunk wires near the patch
       while the clock tree is kept in cells only.
     - minor
     - Clock and supply wiring stay unchanged; the stage reports every
       clock or supply net whose wiring differs from the base, which
       must be none.
     - The wiring comparison of the ECO level (1,172 clock nets and both
       supply nets unchanged, 24 signal nets rerouted, run 44; seen to
       fail on one clock segment moved); sign-off frozen clock_tree and
       clocks.
   * - F7
     - Windows where only a tie connection was removed hold no "changed
       wire", and draws alone do not make sure that every changed window
       is checked.
     - minor
     - The windows are taken from the per-layer GDS comparison with the
       base, removed shapes included, and every one is checked by the
       deck; any left unchecked is listed.
     - The layer comparison (13 of 320 windows, run 44) and the DRC
       windows record of the ECO: all 13 checked by the deck over the
       release sample and sixteen draws (runs 45 and 46).

The bit positions of F5 were checked against the interface
specification of release 1.1: valid is bit 0 and lost bit 1 of the
value read.

8 Review of functional ECO 3
============================

The mend of the scrubber, the netlist patch and the scan-mode
constraints of ECO 3 ("Rhea-ATU functional ECO 3") were reviewed by
reading the RTL of the bank arbiter, the scrubber and the bank read
pipeline, and the constraints against sign-off's timing checks. The
findings H1 to H5 are as follows. The runs are those of the run table
(runs 49 to 54).

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - Any source that outranks new requests and can want its bank in
       every cycle stops the new requests of that bank, which never age.
       Besides the forced scrub read, these are the exclusive tag clear
       and aged replays and maintenance accesses.
     - serious
     - The force is never raised in the cycle after a scrub grant. The
       tag clear lasts 256 cycles, and an aged replay or maintenance
       access waits 16 cycles again after each grant, so neither can
       hold a bank for good; they are left as they are.
     - ECO 3 bench, case 2 (a stream into one bank with every request
       answered within s + 77); sign-off bench of ``rhea_atu_eco3``.
   * - H2
     - The scrub grant is no named net of the routed netlist, and a
       patch that gates the force with the wrong net passes every
       timing check.
     - serious
     - The patch takes the D net of the stage 4 scrub flag, the grant
       ANDed with the inverse of the bank's reset, which forced_hold's
       D logic already holds at 0 in reset.
     - Routed equivalence of the ECO's netlist with the ECO 3 RTL
       (proved; the same check on release 1.4's netlist fails); sign-off
       equiv.
   * - H3
     - A false path or bound through the scan_en port matches no path,
       since the port starts the path, and the scan_en delay of one
       clock leaves the pclk chain's SE pins under the 941 ps crossing
       bound, which 4 ns of budget cannot meet.
     - serious
     - scan_en is timed against clk, and a max delay of one shift period
       from the port to the pclk registers bounds the pclk chain as a
       crossing.
     - Sign-off sdc, constrained, exceptions and slack checks on the
       constraints (run 49, four forms, the last passing), and in the
       ECO's sign-off.
   * - H4
     - The hold of scan_en at the 109 SE pins of the pclk chain is not
       checked, as for every crossing between the clocks.
     - minor
     - None in the layout. The tester changes scan_en away from the
       shift edges; the integration notes state the bound.
     - Listed in the README's Open list.
   * - H5
     - Case 1 of the bench allows t + 10 for the lone hit, but every
       run gave t + 9, so the end of the bound with a forced read in the
       hit's cycle is not reached.
     - minor
     - None; the bound stays at t + 10 as the specification allows.
     - Listed in eco/README.rst, section 9.

The functional data paths are not set aside in the ECO's scan mode:
with scan_en free they are timed at the 10 ns shift period beside the
scan-enable network, and they pass, so no exception inside one clock is
needed.

9 Found sound
=============

The reviews also recomputed the following and found them correct:

* the pin counts per edge (164 west, 168 east, 124 north, 127 south),
  all at a mean of 0.9 um pitch or wider over the edge
* the macro area of 8,427 um2, 30% of the core
* the tag and data word formats (19 + 6 + 7 = 32 and 57 + 7 = 64 bits)
  and their SEC-DED codes
* the split of the 26-bit key into bank, set and an 18-bit stored tag
* the offset, which together with the virtual node gives back the whole
  address
* the 2-bit epoch, which cannot alias with one migration at a time
* the port budgets, each of which leaves at least 440 ps inside the
  block
* the stage 5 read path
* the sheet drop formula R x I x H / 8W
* for the spare-cell base: a cluster of 19 cells, 2.44 um2 and 9.0 um
  of row from the kit's LEF; 48 to 62 grid points in the frozen core,
  about 2 % of the instances and of the cell area, and a utilization
  moving from 52.0 % to about 52.5 %; a lower SLVT share; an identical
  LEF view, since the LEF blocks M1 to M7 over the die; the tie cells'
  fanout within the electrical limits
