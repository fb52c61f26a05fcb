.. ------------------------------------------------------------------
.. 2026-12-25-presetn-bound.rst  First access after presetn
.. ------------------------------------------------------------------

=====================================================================
Runs 56 to 58: the first access after presetn, and ECO 2's tool row
=====================================================================

1 Summary
=========

The interface specification, section 9, said that the first access to
a main-domain register after presetn rises ends by the 15th rising edge
of pclk, the 17th at most. That is false when presetn abandons a write
that waits in the main domain for earlier maintenance work. The
configuration unit of the main domain carries out a command whose
request is withdrawn while it waits (its comment says so, and the
unit's handshake states show it): it sends no acknowledge, but it takes
the next request only once the command has been taken. The first access
after presetn then waits for that command. Nothing is lost and no APB
rule is broken, so the RTL stays and the sentence changes.

The probe of run 56 showed that the same holds for a migration start,
which waits in the same way behind the invalidation of an earlier key,
and that the waits themselves were stated too narrowly: a write to
INVALIDATE_KEY also waits behind a start's invalidation and behind a
migration install, and a start waits behind the invalidation of an
earlier key. Section 9 now states the waits and the exception to the
bound once each. Section 10 ("presetn alone") already says that an
abandoned access took effect or did not, and is unchanged. No other
document gives the bound. The run record of release 1.5 (run 51) keeps
what that probe saw: the first access ended at the 15th edge in the 40
phases it tried, none of which had a write waiting.

=====  =======  ====================================================================
Run    Commit   What
=====  =======  ====================================================================
56     a4bb1fa  Probe simulation of the ECO 3 RTL: the first access after presetn
                that abandoned a waiting write, and the waits of such writes
                (section 2)
57     a4bb1fa  ``signoff run --only frozen`` of ``rhea_atu_eco2`` on the rebuilt
                release 1.4 layout, to try its ``tool:`` row again (section 3)
58     9961544  ``.ci/run`` on a clean clone (section 4)
=====  =======  ====================================================================

2 Probe (run 56)
================

A probe bench around the ECO 3 RTL, as make builds it from a4bb1fa's
sources, ran in the simulator; it is not kept in the repository. clk ran
at 0.941 ns and pclk at 10 ns. For each case, 40 runs varied presetn's
low time (two to five pclk cycles), the time of its release within the
pclk cycle and the access cycle in which it fell (the first to the
third of the access phase). The first access after presetn is a read of
STATUS whose setup phase starts at the first rising edge of pclk after
the release, and its end is counted in rising edges of pclk from the
release, the first edge after it counting 1. Each case ran three times:
without request traffic, with traffic of random keys on both ports (most
of them misses, answered by a walker model 6 cycles later) and with
traffic of 16 keys (mostly hits). Completions of every epoch arrived
each cycle while traffic ran, so that migrations drained.

======  =======================================  =============  =============  =============
Case    Steps; presetn abandons the last write   Quiet          Random keys    16 keys
======  =======================================  =============  =============  =============
A       COMMAND = 1, INVALIDATE_KEY = K1,        15             15 to 17       15 to 17
        INVALIDATE_KEY = K2
B       COMMAND = 1, INVALIDATE_KEY = K1,        15             15 to 17       15 to 20 (1)
        MIGRATE_CONTROL start
D       COMMAND = 1, MIGRATE_CONTROL start,      15             15 to 17       15 to 21 (1)
        INVALIDATE_KEY = K2
E       COMMAND = 1 twice, INVALIDATE_KEY = K1,  26 to 33 (40)  29 to 39 (40)  29 to 38 (40)
        INVALIDATE_KEY = K2
H       COMMAND = 1 twice, INVALIDATE_KEY = K1,  26 to 33 (40)  28 to 40 (40)  32 to 41 (40)
        MIGRATE_CONTROL start
J       Start, COMMAND = 1, commit,              15             15             15
        INVALIDATE_KEY = K2
C       INVALIDATE_KEY = K1,                     15             15             15
        INVALIDATE_KEY = K2, no tag clear first
======  =======================================  =============  =============  =============

Each figure is the edge at which the first access ended, lowest to
highest over the 40 runs, with the number of runs beyond the 17th edge
in brackets. Every first access ended without PSLVERR. In cases A, D,
E and J the migration unit took the abandoned invalidation of K2 once
in every run before the first access ended; in cases B and H,
MIGRATE_CONTROL read phase 1 (held) after the first access in every
run, so the abandoned start had taken effect. How long the first access
waits depends on how much of the earlier work is left when presetn
rises. With one invalidate-all (cases A, B, D) the probe's traffic kept
it within the 21st edge; a second invalidate-all restarts the tag clear
(cases E and H) and took it to the 41st. The report that led to this
correction saw the 24th to the 43rd edge with one invalidate-all and
its own request traffic; that traffic was not repeated here. A trace of
the first run of case A with 16 keys showed the configuration unit
entering its command state for K2 as presetn fell and staying there
until the tag clear and K1's invalidation were done, 132 ns after
presetn rose. It then returned to idle as K2's invalidation started,
took the first access, and the access ended at the 17th edge.

The waits of the writes themselves, with no presetn (PREADY low, in
pclk cycles of the access phase; the bound for other accesses is six):

======  =======================================  =============  =============  =============
Case    Steps; the wait of the last write        Quiet          Random keys    16 keys
======  =======================================  =============  =============  =============
F       COMMAND = 1, INVALIDATE_KEY = K1,        16             17 to 20       17 to 18
        MIGRATE_CONTROL start
G       COMMAND = 1, MIGRATE_CONTROL start,      16             17 to 20       17 to 19
        INVALIDATE_KEY = K2
I       Start, COMMAND = 1, commit,              10             3              3 to 10
        INVALIDATE_KEY = K2
======  =======================================  =============  =============  =============

In case I without traffic, STATUS before the write read phase 3
(installing) with the tag clear running: the install waited behind the
clear and the key write behind the install. With traffic the phase was
mostly still 2 (draining) at the write, which then did not wait. That a
start in phase idle waits only for an invalidation, and that a start in
another phase ends at once with PSLVERR, was read from the migration
unit's command-ready terms and not simulated on its own.

3 ECO 2's tool row (run 57)
===========================

The frozen item layer/M1 of ``rhea_atu_eco2`` is a ``tool:`` row of
signoff/pending. ``signoff run --only frozen`` with signoff 1.6d on the
release 1.4 layout as make rebuilds it (equal to run 46's) gave the
same result as runs 45 and 46:

::

    OPEN  frozen       6 of 7 items passed, 110 s
            fail layer/M1: 20 changes: _05617_ (VIA12 new at 133.839 25.299), ...
    SIGNOFF PARTIAL rhea_atu_eco2 (not signed off): 0 passed; open: frozen

The row stays.

4 CI (run 58)
=============

``.ci/run`` on a clean clone of 9961544, run with ``env -i``, an empty
HOME and eight threads on cores 0 to 7, passed in 805 s.

5 Not done
==========

No new test was added to the bench for the exception: the probe is not
kept, and the bench's reset_apb run abandons no write that waits. The
RTL is unchanged, so no layout, equivalence or sign-off run was made
for this correction.
