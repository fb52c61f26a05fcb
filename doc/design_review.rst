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
the power grid once the interface specification had been written. Each
row below names the test or run that keeps the fix in place. Severity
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

4 Found sound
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
