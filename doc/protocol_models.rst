.. ------------------------------------------------------------------
.. protocol_models.rst  Murphi models of the miss and migration protocol
.. ------------------------------------------------------------------

===============================
Rhea-ATU protocol models
===============================

1 Design
========

The walk, fill, invalidation, migration and completion protocol of the
unit is checked with two explicit-state models written in Murphi and run
with the Rumur model checker. The messages model treats every port
transfer and every maintenance write as one atomic step, so that all
orders of the messages are explored. The pipeline model steps the lookup
pipeline one clock edge at a time with its tables, so that events which
meet at one edge are explored as well. Both models are small enough to
be checked exhaustively, and each check explores every reachable state.

Both models check the same properties:

* Every accepted request is answered exactly once, and a state with no
  request in flight stays reachable from every reachable state.
* No request gets a mapping older than a migration that has started.
  The new mapping is never written while an element sent under the old
  mapping is in flight, and no fill of a held key is taken for install.
* Every epoch counter equals the lookups of that epoch in the pipeline
  plus its answered elements not yet completed, and no completion
  arrives for an epoch that counts zero.
* Every request waiting on a miss-queue entry waits on a busy entry of
  its own key, and the miss queue holds at most one entry a key.

A message that the receiving state does not expect (a fill for an entry
without a walk out, a second answer, a completion for an empty epoch)
is an error. Each model also names the cases that it must reach as
cover properties, and a cover that is never reached fails the run.

2 Running the checks
====================

``make model`` generates each verifier, compiles it with
``cc -O2 -mcx16`` and runs it on 4 threads under a limit of 300 s. A
model that reports an error, misses a cover, or runs past the limit makes
the target fail. The check runs outside CI. The generated C, the verifier, its log with any
counterexample trace, and a pass file with the state count are written
to ``build/model/``.

``make model`` at commit 4799630 (the models are unchanged since they
were added) gave the figures below, on 4 cores of a machine shared with
other work.

==========  =========  ==========  ===========  ========
Model       Start      States      Rules fired  Time (s)
            states
==========  =========  ==========  ===========  ========
messages    3          1,409,189   5,532,621    29
pipeline    3          701,613     1,610,457    87
==========  =========  ==========  ===========  ========

Most of the pipeline time is spent in the liveness pass that follows the
search.

3 Messages model
================

3.1 Content
-----------

The model holds the miss queue with its stale bits, the walker with its
table and outstanding walks, the cache contents of each key, the
maintenance engine, the hold register and migration phases, the current
epoch and its counters, the requesters and the completion sources.
Software can issue an invalidate-key, an invalidate-all, a table change,
and the migration start, table write and commit, each at most once. The
walker answers its walks in any order, with a fault when its table holds
no mapping for the key.

A lookup is two steps, the grant (which reads the cache and counts in
the current epoch) and the result (hold compare, response or miss). A
maintenance operation is also two steps, the read that takes the engine
and the write. The write waits until every lookup granted before the
read has given its result. Section 6.4 gives the reason and the pipeline
model checks that the unit meets it.

3.2 Sizes
---------

The model runs three scenarios from reset, each with two keys and three
requests.

========  ==========================================  =======================
Scenario  Requests                                    Software
========  ==========================================  =======================
0         two on the migrated key, one on the other   migration, invalidations
1         one on the migrated key, two on the other,  table change,
          whose table goes from mapped to unmapped    invalidations
2         as 1, table from unmapped to mapped         as 1
========  ==========================================  =======================

The miss queue has two entries, the table two versions of each key, and
two epochs are visible.

3.3 Left out
------------

The walker reads its table when the walk request is sent, which is the
oldest value it can return. A walk request that waits on the walk port
while a migration starts is therefore not modelled (section 6.8). The
invalidate-all sweep clears both keys in one operation. Ways, sets,
scrubbing, ECC errors and reset are not in the model, and a table change
during a migration is not combined with the migration in one scenario.

4 Pipeline model
================

4.1 Content
-----------

One port and one bank are modelled cycle by cycle. Each edge the
environment can bring a request, a fill, a completion and an APB
command (migration start or commit), in any combination. The request
passes stages 0 to 2, enters the issue queue at stage 3 or is marked for
replay when the queue is full, and is granted by the bank at stage 4.
The macro read is captured at stage 5, the stage-7 register holds the
outcome with the hold compare, and stage 8 answers, marks the request
held, or links it to the miss queue. Only the stalls and bypasses of the
interface specification and the architecture plan (section 4) are
present.

The bank grants an aged replay or maintenance access first, then a new
lookup, then replays and maintenance in turn. The maintenance engine
reads the set at stage 4, decides at stage 7 and writes the set when it
is granted again, so at least four edges after the read, while lookups
continue. Installs skip a present key and otherwise take an invalid way
or the victim of a rotating pointer. The migration invalidation and the
migration install go through the same engine.

4.2 Sizes
---------

The model has the sizes below.

===================  =======  =====================================
Item                 Model    Unit
===================  =======  =====================================
Request table        3        16 a port
Uses of each entry   2        unbounded
Issue queue          1        4 a port and bank
Ageing limit         1        16 cycles
Miss queue           2        MISS_QUEUE_DEPTH (16)
Ways of the set      2        4
Keys                 3        2\ :sup:`26`
Epochs visible       2        4
===================  =======  =====================================

The ageing limit and the issue queue are cut down so that a full issue
queue is reached with three requests. Scenario 0 is three distinct keys
with fills held back by the walker, scenario 1 is the same with the last
key unmapped, and scenario 2 is two requests of the migrated key and one
of another key, with one migration.

4.3 Left out
------------

There is one port, one bank and one set. The walker takes every walk
request at once, the response port is always ready, and the software
writes the walker's table at the commit. Invalidate-key, invalidate-all,
scrubbing, ECC errors, the job table, the window and bounds check, and
reset are not in the model.

The liveness check asks that a state with no request in flight stays
reachable. New requests on a reused entry could rescue a stuck waiter,
so the waiter invariant of section 1 is what catches a request linked to
a freed entry. Starvation under an unfair order of events is not
checked.

5 Results
=========

Both models pass with the rules of section 6. Each rule was removed once
and its counterexample seen, and the table below lists the property that
then fails.

=====================================  ========  =====================================
Rule removed                           Model     Failing property
=====================================  ========  =====================================
Stale takes precedence over fault      messages  response older than an invalidation
Stale bit checked when install taken   messages  fill for a held key taken for install
Write after older lookups' results     messages  new mapping installed with an old
                                                 lookup in flight
Migration install after invalidation   messages  new mapping installed with an old
                                                 lookup in flight
Drain waits for older epochs           both      new mapping installed with an old
                                                 element in flight
Invalidate-all marks entries stale     messages  fill older than an ended invalidation
Held results taken off the count       messages  epoch count matches
Stage-7 hold compare                   pipeline  old mapping given after the start
Stage-8 hold compare for misses        pipeline  walk requested for a held key
Start marks an entry of the same edge  pipeline  fill for a held key taken for install
Link at a release edge replays         pipeline  waiter linked to a busy entry
Install skips a present key            pipeline  no key in two ways
Full misses replay                     pipeline  liveness
Lost waiter of a fault fill            messages  liveness
=====================================  ========  =====================================

Removing the stale marking at commit leaves both models passing, because
no walk of a held key starts after the start's marking once the rules of
sections 6.6 and 6.7 hold. The marking is kept as specified.

6 Rules and counterexamples
===========================

Each rule below was needed for the models to pass, or was chosen where
the specification leaves the behaviour open. The trace is the one the
checker gave with the rule removed, and every trace is a directed
testbench case.

6.1 Stale takes precedence over fault
-------------------------------------

Trace (messages, scenario 2): request 1 misses and walks while the
table has no mapping. Software writes a mapping and invalidates the key,
and the invalidation ends. Request 2 is accepted, misses and joins the
stale entry. The fill arrives with fault set. Ending the waiters with
status 3 would give request 2 a result older than an invalidation that
ended before it was accepted. This confirms section 6 of the interface
specification.

6.2 Stale bit checked when the install is taken
-----------------------------------------------

Trace (messages, scenario 0): a request of key K misses and walks. The
fill arrives without fault and waits for the maintenance engine. The
migration starts and marks the entry stale. If the install went ahead,
the old mapping would be written while K is held. An entry that turns
stale after its fill arrived, but before the bank takes the install,
must install nothing, and its waiters replay.

6.3 Install taken before a start is written
-------------------------------------------

An install that the bank took before a migration start is still written
after the start (cover reached). The start's invalidation, which the
same engine performs after it, removes it before the hold can clear.
"Fills for K are not installed" during the hold therefore holds from the
first install taken after the start.

6.4 Maintenance write after the results of older lookups
--------------------------------------------------------

Trace (messages, scenario 0): the cache holds the old mapping of K. The
migration starts. A lookup of K is granted before the start's
invalidation is written, reads the old mapping and counts in the new
epoch, so draining does not wait for it. If the migration install could
be written before that lookup's result, the hold would clear and the
lookup would return the old mapping with status 0. The unit meets the
rule by timing, because a maintenance write is granted at least four
edges after its read while a lookup loads its stage-7 result three edges
after its grant. The pipeline model confirms this. A change that
shortens the read-modify-write below the lookup's depth breaks the rule.

6.5 Migration install after the start's invalidation
-----------------------------------------------------

Trace (messages, scenario 0): the start's invalidation is still queued
when draining ends. The migration install reads the set with the old
mapping present, a lookup granted between that read and the write reads
the old mapping in the new epoch, and it gives its result after the hold
cleared. The migration controller must issue the install only after the
start's invalidation has been written or found the key absent.

6.6 Stage-8 hold compare for misses
-----------------------------------

Trace (pipeline, scenario 2): request 0 of K is accepted at edge 0 and
granted at edge 4, and the set is empty. Its stage-7 result (miss, not
held) is loaded at edge 7, the edge at which the start sets the hold. At
edge 8, stage 8 takes a miss-queue entry and sends a walk for K while K
is held. Stage 8 must compare a miss with the hold register, and a miss
of the held key waits as held. A hit in the same position keeps its
result and old epoch, as section 7.2 of the interface specification
allows.

6.7 A start marks an entry taken at the same edge
-------------------------------------------------

Trace (pipeline, scenario 2): request 0 of K misses, and its stage 8
takes entry 0 at edge 8, the edge at which the start takes effect. The
start's marking finds no entry of K, so entry 0 is not stale. The fill
with the old mapping arrives at edge 13 and is taken for install while
K is held. The stale marking must also cover an entry that stage 8
allocates for the key at the same edge. The same holds for
invalidate-key and invalidate-all, which the pipeline model does not
contain.

6.8 Walk request waiting at a start
-----------------------------------

A walk request for K that waits on the walk port when the migration
starts must stay valid until taken, because valid never falls without a
transfer. The walker then runs it while K is held. The start marked its entry
stale, so its fill installs nothing. "Walks for K never run while
K is held" in section 7.2 of the interface specification holds for walk
requests sent after the start.

6.9 Link at the release edge replays
------------------------------------

Trace (pipeline, scenario 2, both requests on key K): request 0 misses
and takes entry 0, its fill arrives at edge 9 and the install reads the
set at edge 10. Request 1 is granted at edge 11, before the install
writes, and misses. Its stage 8 at edge 15 finds entry 0 at the edge at
which the install write releases it. Linked there, request 1 would wait
on a free entry that no release reaches. A miss that meets the release
of its entry at one edge replays.

6.10 Waiting misses and held requests
-------------------------------------

A miss that finds the miss queue full replays at every edge at which an
entry is free, and a held request replays at every edge at which the
hold is clear. Both are level conditions. A wake on the release pulse
alone passed at this size, because no miss found the queue full at an
edge that released every entry, but three entries can be released at
one edge in the unit (two installs and a fill), and the level rule
needs no such bound.

6.11 Issue queue
----------------

Stage 3 enters a request into a full issue queue when the head is
granted at the same edge, and marks the request for replay otherwise.
