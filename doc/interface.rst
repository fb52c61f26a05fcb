.. ------------------------------------------------------------------
.. interface.rst  Rhea-ATU ports, registers and ordering rules
.. ------------------------------------------------------------------

===========================================
Rhea-ATU interface specification
===========================================

1 Design
========

Rhea-ATU translates global addresses from two request ports into a
physical node, a route and a 48-bit physical address. A request names a
job, whose entry in a 64-entry job table gives the interleave
granularity and the node count. The unit folds the address into a
virtual home node, looks the pair of job and virtual node up in a
two-bank, four-way node-map cache of 2,048 entries, and returns the
translation on the response port of the same number. Misses are fetched
from the chip's table walker. A migration controller moves one key to a
new mapping at a time and holds the traffic to it while elements sent
under the old mapping are still in flight. A scrubber corrects latent
upsets in the cache. Configuration is a 32-bit APB port on its own
clock.

This document states what is seen at the ports and registers. It is the
reference for the testbench and for the reference model.

2 Ports
=======

2.1 Clocks, reset and test
--------------------------

The ports below carry the clocks, resets and test controls.

=============  =====  ======  ==================================================
Port           Dir    Width   Description
=============  =====  ======  ==================================================
clk            in     1       Main clock, 1.0625 GHz (941 ps), 1.12 GHz (892 ps) in the grade of section 12
rst_n          in     1       Main reset, active low, asynchronous assertion
pclk           in     1       APB clock, 100 MHz, asynchronous to clk
presetn        in     1       APB reset, active low, asynchronous assertion
scan_en        in     1       Scan shift enable, 0 in functional operation
test_mode      in     1       Test mode, 0 in functional operation
scan_in        in     16      Scan chain inputs (chains 0 to 14 on clk, 15 on pclk)
scan_out       out    16      Scan chain outputs
=============  =====  ======  ==================================================

2.2 Request ports
-----------------

Each request port (prefix ``req0_`` and ``req1_``) accepts one request a
cycle on the rising edge of clk at which valid and ready are both high.

=============  =====  ======  ==================================================
Port           Dir    Width   Description
=============  =====  ======  ==================================================
reqN_valid     in     1       Request present
reqN_ready     out    1       Request can be accepted
reqN_addr      in     64      Global address
reqN_job       in     6       Job slot, index into the job table
reqN_tag       in     10      Requester's tag, returned with the response
=============  =====  ======  ==================================================

2.3 Response ports
------------------

Response port N (prefix ``rsp0_`` and ``rsp1_``) returns the answer to
every request accepted on request port N, exactly once.

=============  =====  ======  ==================================================
Port           Dir    Width   Description
=============  =====  ======  ==================================================
rspN_valid     out    1       Response present
rspN_ready     in     1       Response taken
rspN_tag       out    10      Tag of the request
rspN_status    out    2       0 translation, 1 job disabled, 2 bounds fault,
                              3 no mapping (fill reported a fault)
rspN_node      out    12      Physical node
rspN_route     out    8       Route header
rspN_paddr     out    48      Physical address
rspN_epoch     out    2       Epoch in which the mapping was read
=============  =====  ======  ==================================================

With a status other than 0, node, route, paddr and epoch are 0.

2.4 Walk request and fill ports
-------------------------------

The walk request port (prefix ``fill_req_``) asks the table walker for
the mapping of a key. The fill port (prefix ``fill_rsp_``) brings the
answer back.

===============  =====  ======  ================================================
Port             Dir    Width   Description
===============  =====  ======  ================================================
fill_req_valid   out    1       Walk request present
fill_req_ready   in     1       Walk request taken
fill_req_id      out    5       Walk identifier, to be returned with the fill
fill_req_job     out    6       Job of the key
fill_req_vnode   out    20      Virtual node of the key
fill_rsp_valid   in     1       Fill present
fill_rsp_ready   out    1       Fill taken
fill_rsp_id      in     5       Identifier of the walk request answered
fill_rsp_job     in     6       Job, equal to that of the walk request
fill_rsp_vnode   in     20      Virtual node, equal to that of the walk request
fill_rsp_fault   in     1       The walker's table holds no mapping for the key
fill_rsp_node    in     12      Physical node
fill_rsp_route   in     8       Route header
fill_rsp_base    in     32      Window base, physical address bits 47 to 16
fill_rsp_size    in     5       Window size, the window spans 2^(16+size) bytes
===============  =====  ======  ================================================

2.5 Completion ports
--------------------

Each completion port (prefix ``cpl0_`` and ``cpl1_``) reports that one
element sent under a translation of the named epoch has arrived.
Completions are counted per epoch and are not matched to responses.

=============  =====  ======  ==================================================
Port           Dir    Width   Description
=============  =====  ======  ==================================================
cplN_valid     in     1       Completion present
cplN_ready     out    1       Completion taken
cplN_epoch     in     2       Epoch of the completed element
=============  =====  ======  ==================================================

2.6 APB port
------------

The APB port follows the AMBA APB protocol with PREADY and PSLVERR, on
pclk. Byte address bits 1 and 0 are ignored.

=============  =====  ======  ==================================================
Port           Dir    Width   Description
=============  =====  ======  ==================================================
paddr          in     12      Byte address
psel           in     1       Select
penable        in     1       Access phase
pwrite         in     1       Write
pwdata         in     32      Write data
prdata         out    32      Read data, valid while pready is high in a read
pready         out    1       Access ends
pslverr        out    1       Access failed, valid while pready is high
=============  =====  ======  ==================================================

3 Transfers
===========

Every valid/ready port follows the same rules. A transfer takes place on
the rising edge of clk at which valid and ready are both high. Once
valid is high it stays high, with its payload unchanged, until the
transfer. Valid never depends on ready. Ready may depend on the unit's
state but never on valid in the same cycle, and may fall without a
transfer. Every ready and valid output of the unit changes only just
after a rising edge of clk.

No port accepts a transfer while the logic behind it is in reset or
while the tag memories are cleared after reset (section 10).

4 Translation
=============

4.1 Job table
-------------

The job table holds 64 entries, one a job, written through the ``JOB``
registers. Each entry has an enable bit, the interleave granularity g
(0 to 63, the log2 of a byte count) and the node count n (0 to 20, the
log2 of the number of virtual nodes). A written n above 20 is stored as
20. Reset clears every entry, so that every job is disabled.

4.2 Virtual node and offset
---------------------------

For a request with address A of a job with granularity g and node count
n, all values unsigned:

* S = A >> g (64 bits, zeros shifted in)
* F = S[19:0] ^ S[39:20] ^ S[59:40] ^ S[63:60] (20 bits, S[63:60] zero-extended)
* vnode = F & (2^n - 1)
* offset = (A & (2^g - 1)) | ((A >> (g + n)) << g), where a shift by 64 or
  more gives 0

The key of the request is the pair {job, vnode}, 26 bits with job in
bits 25 to 20.

4.3 Cache placement
-------------------

The cache index is computed from the key K as follows.

* bank = K[0] ^ K[20]
* set = K[8:1] ^ K[16:9] ^ K[24:17]
* stored tag = K[25:8]

Bank, set and stored tag give back the key, so a key has one place in
the cache. A set holds up to four keys. The way that a fill replaces is
chosen by the unit, an invalid way first. A way that holds an
uncorrectable word (section 8) counts as invalid.

4.4 Result
----------

A request of a disabled job gets status 1 and reads no mapping. Otherwise
the mapping of its key gives node, route, base and size. The request gets
status 2 when offset >= 2^(16+size), and otherwise status 0 with

* paddr = ({base, 16'h0000} + offset) mod 2^48

node and route from the mapping, and the epoch in which the mapping was
read (section 7). A request whose key has no mapping in the walker's
table gets status 3 (section 6).

5 Responses, latency and throughput
===================================

Each port holds at most 16 requests between acceptance and the transfer
of their responses. reqN_ready is low while 16 are held. Responses of one
port may leave in any order and are matched to requests by the tag. Every
accepted request gets exactly one response, except for those discarded
by a reset of the main domain (section 10).

A hit without conflict gives its response 9 cycles after acceptance: if
the request is accepted at rising edge t, rspN_valid is first high at
edge t + 9. A hit meets no conflict when no other access is granted its
bank ahead of it and its response port is ready with no other response
of that port waiting. Each bank serves one access a cycle, so two
requests go on in one cycle when they use different banks.

Each bank gives new requests precedence. A replay or a maintenance
access (fill install, invalidation, migration install, scrub write-back)
takes the bank in a cycle that no new request wants, and takes
precedence after it has waited 16 cycles. A scrub read never ages: it
takes the bank only in a cycle that no other access wants, or as a
forced read. A forced read comes SCRUB_INTERVAL cycles after the bank's
last scrub read, or later when an aged replay or maintenance access
takes the bank first, and it goes ahead of new requests. From ECO 3 on,
a SCRUB_INTERVAL of 1 gives forced reads every second cycle, as 2 does.
At SCRUB_INTERVAL 0, a bank that never idles is not scrubbed.

On uniformly hashed addresses over a working set of 1,024 keys, after
warm-up and with both response ports always ready, the unit sustains at
least 1.4 translations a cycle over both ports together.

5.1 Replays of the two ports
----------------------------

A request that must look its key up again, or that found its bank busy
with earlier requests, waits in its request entry and is later sent to
the bank as a replay. The waiters of a fill, a miss that found the miss
queue full and the requests held by a migration all replay in this way.
Each port offers each bank one replay at a time, and the bank takes the
two ports' replays in turn. While a replay of one port waits for a bank,
the bank grants at most one replay of the other port ahead of it,
however many replays the other port keeps waiting. A replay that a port
offers is therefore granted at the first or second replay grant of its
bank.

Requests of both ports that wait on one fill are released at the same
edge. When a port has no other request outstanding and its response
port is ready, at most one of the other port's requests that waited on
the same fill is answered before it.

5.2 Installs of one bank
------------------------

Each bank installs the fills that it has taken in round-robin order of
their miss-queue entries. A taken fill is therefore installed after at
most 15 other fill installs of its bank (MISS_QUEUE_DEPTH minus one), however
many fills keep arriving for that bank. Its waiters then replay as
section 5.1 describes.

6 Misses, walks and fills
=========================

A request whose key is not in the cache, or whose cached word cannot be
corrected (section 8), waits for a walk. The miss queue holds one entry
for each key with a walk out, up to MISS_QUEUE_DEPTH (16) entries. A
request that misses joins the entry of its key if there is one, and
otherwise takes a free entry, which sends one walk request on the
``fill_req_`` port with the entry's number as its id. A request that
finds the miss queue full waits and tries again when an entry frees.
Walk requests leave in any order, and fills may return in any order.

A fill is taken when its id names an entry with a walk out and no fill
yet, and its job and vnode equal that entry's. Any other fill is
dropped and counted in COUNT_FILL_DROPPED. fill_rsp_ready is high
whenever the main domain is out of reset and the tag clear after reset
is done.

A fill without fault is installed in the cache, unless the key is
already present, and the requests that wait on its entry then look the
key up again. A fill with fault set installs nothing and its waiting
requests end with status 3.

An entry is stale when an invalidate-all, an invalidation of its key or
a migration of its key (at start and at commit) was issued after its
walk request, or in the cycle in which the entry was taken. The stale
bit is read when the fill is taken for installation, so that a fill
that arrived clean and went stale before the bank took it installs
nothing. A stale fill installs nothing, whatever its fault bit, and
its waiting requests look the key up again, and walk again if they miss.
Stale takes precedence over fault.

7 Migration and epochs
======================

7.1 Epochs
----------

The unit has a 2-bit current epoch, 0 after reset, and a 16-bit counter
for each of the four epochs. Every lookup that a bank grants counts in
the current epoch. A lookup that does not end with status 0 is taken off
its count again at the end of the pipeline. A response with status 0
carries the epoch of the grant that read its mapping, and counts there
until a completion of that epoch arrives on either completion port. A
completion for an epoch that counts zero is dropped and counted in
COUNT_COMPLETION_DROPPED. cplN_ready is high whenever the main domain is
out of reset and the tag clear after reset is done.

Request acceptance stops (reqN_ready low on both ports) while any epoch
counter is 65,472 or more, so that the lookups in flight cannot wrap it.

7.2 Migration
-------------

A migration moves one key K from its old mapping to the mapping in
MIGRATE_MAP and MIGRATE_BASE. Software runs it in two steps, so that the
walker's table can be changed while K is held.

1. Start (MIGRATE_CONTROL bit 0, phase idle). K is held, the miss-queue
   entry of K, if any, is marked stale, K is invalidated in the cache,
   and the current epoch advances by one. The phase becomes held (1).
   From the start, every lookup of K that has not yet given its result
   waits, held, in its request entry. Lookups of K that gave their
   result before the start keep it, with the old epoch.
2. Software writes the new mapping of K into the walker's table.
3. Commit (MIGRATE_CONTROL bit 1, phase held). The miss-queue entry of
   K, if any, is marked stale again, and the phase becomes draining (2).
   Once every epoch other than the current one counts zero, the phase
   becomes installing (3), the new mapping is written into the cache,
   the hold clears and the held requests look K up again. They get the
   new mapping with status 0 and the current epoch. The phase returns to
   idle (0).

A start in another phase than idle, or a commit in another phase than
held, ends its APB access with PSLVERR and changes nothing. A write to
MIGRATE_CONTROL with neither bit set changes nothing and ends without
error; one with both bits set ends with PSLVERR and changes nothing.
MIGRATE_KEY is taken at the start, and MIGRATE_MAP and MIGRATE_BASE at
the commit, so later writes to them change neither the running
migration nor its install. One migration runs at a time, so two-bit
epochs do not alias.

While K is held, no walk request for K is sent after the start, and no
fill for K is taken for installation after the start. A walk request
already presented on the ``fill_req_`` port at the start may still be
taken, but its fill is stale. A fill taken for installation just before
the start is written and then removed by the start's invalidation. The
new mapping is written only after that invalidation has been written.
A lookup of K that misses in the cycle of the start, or later, waits
held and sends no walk.

8 Invalidation, scrubbing and errors
====================================

Tag words carry four ways of an 18-bit stored tag and a valid bit, each
protected by a SEC-DED code of 6 bits. Data words carry node, route,
base and size, protected by a SEC-DED code of 7 bits. A single flipped
bit in a way field or data word is corrected on every read. A word with
two flipped bits is uncorrectable. A lookup that misses in a set that
holds an uncorrectable way field, whatever its key, or that meets an
uncorrectable data word of its key, treats its key as absent and fetches
it again, and every way of the set that holds an uncorrectable word is
invalidated. Every write of a bank's maintenance engine into a set (fill
install, an invalidation that finds its key, migration install, scrub
write-back) also rewrites the tag fields of the other valid ways
corrected, which corrects a single flipped bit there without a count,
and writes every way that holds an uncorrectable tag field or data word
as invalid.

INVALIDATE_KEY invalidates one key and marks its miss-queue entry
stale. COMMAND bit 0 (invalidate-all) marks every miss-queue entry stale
and clears every tag word of both banks. Both mark the miss queue before
their APB access ends, and clear the cache in the background while
STATUS bit 0 or 1 is high.

The scrubber reads one set a cycle whenever a bank is idle, in order of
set number, and forces a read as section 5 states (SCRUB_INTERVAL 0
turns the forced read off). It writes corrected words back and
invalidates ways that it cannot correct. CONTROL bit 0 turns it off.

Corrections and uncorrectable words found by lookups and scrub reads
are counted, one count for each word (a way field or a data word) and
read. A data word counts, as corrected or as uncorrectable, only while
its way's tag field is valid after correction.

The error-injection register flips the bits given in INJECT_MASK of the
next word written by a fill or migration install: when INJECT_CONTROL
bit 1 is 0, bits 31 to 0 of the mask are XORed into the 32-bit field of
the way written in the tag word (bits 17 to 0 stored tag, bit 18 valid,
bits 24 to 19 check, 31 to 25 spare); when it is 1, the 64-bit mask is
XORed into the data word (bits 11 to 0 node, 19 to 12 route, 51 to 20
base, 56 to 52 size, 63 to 57 check). The code of a way field covers
bits 18 to 0, so a flip of spare bits 31 to 25 is neither corrected nor
counted. INJECT_CONTROL bit 0 clears when
the flip is applied. If both banks write an install in the same cycle,
both words are flipped.

8.1 Location of uncorrectable words (from ECO 1 on)
---------------------------------------------------

This section and the register UNCORRECTABLE_LOCATION are present from
functional ECO 1 (release 1.1) on. In release 1.0 the address 0x164 is
not listed and an access to it ends with PSLVERR.

UNCORRECTABLE_LOCATION holds the place of the first uncorrectable word
found since the register was last cleared, so that software can log and
retire the failing location. In release 1.1 and in the levels built on
it up to the spare-cell base of release 1.3.1, a read or a write clears
it; from functional ECO 2 (release 1.4) on it is write-one-to-clear, as
stated below. A find is each word that counts
towards COUNT_UNCORRECTABLE, also once that counter has saturated: an
uncorrectable way field of a tag word, or an uncorrectable data word of
a way whose tag field is valid after correction, read by a lookup or by
a scrub read. Every read of a set checks all four ways, so a lookup of
one key can find the word of another way. Reads of the maintenance
engine (fill install, invalidation, migration install, scrub
write-back) find nothing, as they count nothing.

==========  ================================================================
Field       Meaning
==========  ================================================================
bit 0       valid: a location is held
bit 1       lost: another word was found while a location was held, or
            with it in the same cycle; its location is not kept
bit 4       word: 0 a way field of the tag word, 1 a data word
bit 5       source: 0 a lookup, 1 a scrub read
bits 9:8    way
bit 12      bank
bits 23:16  set
==========  ================================================================

A lookup accepted at edge t without conflict acts with its find on the
register at edge t + 8 and on COUNT_UNCORRECTABLE at edge t + 9, which
places its find against a write (the table below). The register holds
a find no later than COUNT_UNCORRECTABLE counts it,
so a read of the register that starts after a read of the counter has
returned a count shows a location or lost. While valid is 0, a find
writes bank, set, way, word and source, and sets valid. While valid is
1, a find of another word sets lost and changes nothing else. The held
word found again (the same bank, set, way and word, by either source)
changes nothing, because a bad word stays in the cache, and every read
of its set finds it, until one of the removals of section 8 writes its
way invalid. When several words are found in one cycle, one is
kept as section 11 states, and the others set lost.

**Release 1.1 to release 1.3.1 (ECO 1).** A read returns the register
and clears it; a write clears it too, reads nothing and ends without
error, as for the counters. The register changes at the rising edge of
clk at which the main domain takes the access (before the acknowledge
returns), so an access that presetn abandons (section 10) may have
cleared it. A find in the cycle in which an access clears the register
is not lost: the read returns the register as it was, and the find is
then held with valid set (and lost set only if several words were found
in that cycle). rst_n clears the register; presetn does not change it.

**From ECO 2 (release 1.4) on.** The register is write-one-to-clear. Its
value changes at the rising edge of clk at which the main domain takes
a write (before the acknowledge returns), as follows.

=============================  ================================================================
Event                          Effect
=============================  ================================================================
Read                           Returns the register and changes nothing. Two reads in a row
                               with no find between them return the same value.
Write, bit 0 = 1               Clears valid and the location fields (bank, set, way, word,
                               source). Lost is left as it is.
Write, bit 1 = 1               Clears lost, but only at an edge at which valid is 0 before the
                               write takes effect. Written while valid is 1, it leaves lost set.
Write, bits written 0          Change nothing. Every write to the register ends without error
                               and reads nothing.
Find while valid is 0          Writes bank, set, way, word and source and sets valid. Lost
                               becomes 1 if several words were found in that cycle, else keeps
                               its value: a find never clears lost.
Find while valid is 1          A find of another word sets lost and changes nothing else; the
                               held word found again changes nothing.
Find at the edge of a write    The write's clears act first on the register as it was, and the
                               find then acts on the result: the find is held with valid set,
                               or sets lost. Setting lost wins over clearing it.
rst_n / presetn                rst_n clears the register; presetn does not change it.
=============================  ================================================================

Valid is bit 0 and lost is bit 1 of the value read, so the value read,
written back, names exactly the bits that the read showed set. Software
clears the register as follows:

1. Read UNCORRECTABLE_LOCATION. If valid is 0, stop.
2. Log the location, and write 1 to bit 0 (or write back the value
   read, which may also have bit 1 set).
3. If lost was 1 in the read of step 1, read the register again until
   valid reads 0 (logging each location held meanwhile and clearing it
   with bit 0), and then write 1 to bit 1.

A word found after the read of step 1 while valid is 1 sets lost, and
lost cannot be cleared until valid has been cleared, so every find
after a read is either held or flagged. A bit-1 write while valid is 1
leaves lost set, which can only flag a loss that did not happen, never
hide one. A read that presetn abandons changes nothing, so the location
stays for the next read. A write that presetn abandons may or may not
have taken effect, so software reads the register again after presetn
(section 10).

9 Registers
===========

The registers are 32 bits wide. Addresses are byte addresses. Fields not
listed read 0 and ignore writes. An access to an address not listed ends
with PSLVERR, as does any write to a read-only register. The local
registers are answered in the first access cycle. The others live in the
main domain and are reached through a request/acknowledge handshake.
PREADY then stays low for three pclk cycles of the access phase, four
when the access follows the previous one with no idle cycle, and one
more for each of the two handshake synchronizers that resolves late,
six at most (a write to INVALIDATE_KEY or a migration start can wait
longer, as stated below). After presetn rises, the APB side waits seven
pclk cycles before it raises a request, so that an acknowledge of an
abandoned access has passed, and the first access to a main-domain
register ends by the 15th rising edge of pclk after presetn rises, the
17th at most, unless presetn abandoned a write to INVALIDATE_KEY or a
migration start while it was waiting as stated below. That write still
takes effect once what it waited for is done, and the first access
waits until then. While the main domain is in reset, an access to them
ends at once with PSLVERR.
DOMAIN bit 0 reaches the APB side through a synchronizer: after rst_n
falls, an access whose setup phase starts at the fourth rising edge of
pclk after the fall, or later, reads it 0.

The register map is as follows.

========  ==========================  =====  ==========  ============================================
Address   Name                        Type   Reset       Fields
========  ==========================  =====  ==========  ============================================
0x000     ID                          RO     0x41545501  Identification (local)
0x004     DOMAIN                      RO     0           bit 0: main domain out of reset (local)
0x100     CONTROL                     RW     0x1         bit 0: scrubber enable
0x104     SCRUB_INTERVAL              RW     0x400       bits 15:0: forced scrub read interval in cycles,
                                                         0 off; from ECO 3 on, 1 acts as 2; up to
                                                         ECO 2 (release 1.4), 1 stops new requests
0x108     STATUS                      RO     0           bit 0: tag clear running (reset or invalidate-all);
                                                         bit 1: invalidation of a key pending;
                                                         bits 3:2: migration phase; bit 4: hold active;
                                                         bits 9:8: current epoch
0x10C     COMMAND                     WO     \-          bit 0: invalidate-all
0x110     INVALIDATE_KEY              WO     \-          bits 19:0 vnode, bits 25:20 job
0x120     MIGRATE_KEY                 RW     0           bits 19:0 vnode, bits 25:20 job
0x124     MIGRATE_MAP                 RW     0           bits 11:0 node, bits 19:12 route, bits 24:20 size
0x128     MIGRATE_BASE                RW     0           bits 31:0 base
0x12C     MIGRATE_CONTROL             RW     0           write bit 0: start, bit 1: commit;
                                                         read bits 1:0: phase
0x130     EPOCH_COUNT0                RO     0           bits 15:0: count of epoch 0
0x134     EPOCH_COUNT1                RO     0           bits 15:0: count of epoch 1
0x138     EPOCH_COUNT2                RO     0           bits 15:0: count of epoch 2
0x13C     EPOCH_COUNT3                RO     0           bits 15:0: count of epoch 3
0x140     INJECT_CONTROL              RW     0           bit 0: armed; bit 1: target (0 tag, 1 data)
0x144     INJECT_MASK_LO              RW     0           bits 31:0 of the mask
0x148     INJECT_MASK_HI              RW     0           bits 63:32 of the mask
0x150     COUNT_TAG_CORRECTED         RC     0           bits 15:0, saturating
0x154     COUNT_DATA_CORRECTED        RC     0           bits 15:0, saturating
0x158     COUNT_UNCORRECTABLE         RC     0           bits 15:0, saturating
0x15C     COUNT_FILL_DROPPED          RC     0           bits 15:0, saturating
0x160     COUNT_COMPLETION_DROPPED    RC     0           bits 15:0, saturating
0x164     UNCORRECTABLE_LOCATION      RW1C   0           from ECO 1 on (section 8.1): bit 0 valid,
                                                         bit 1 lost, bit 4 word (1 data), bit 5 source
                                                         (1 scrub), bits 9:8 way, bit 12 bank,
                                                         bits 23:16 set; ECO 1: a read or a write
                                                         clears it; from ECO 2 on: RW1C, a
                                                         write of 1 to bit 0 clears valid and the
                                                         fields, to bit 1 clears lost while valid is 0
0x400     JOB0 to JOB63               RW     0           at 0x400 + 4j: bit 0 enable, bits 13:8
          (to 0x4FC)                                     granularity g, bits 20:16 node count n
========  ==========================  =====  ==========  ============================================

RC registers are read-only counters that any write clears. A read
leaves them unchanged, and a write ends without error. A read of
COMMAND or INVALIDATE_KEY returns 0 and ends without error. In ECO 1,
UNCORRECTABLE_LOCATION is cleared by a write in the same way, and by
its read as well. From ECO 2 on it is RW1C: a read changes nothing, and
a write clears the bits written 1 as section 8.1 states, and ends
without error. A write to INVALIDATE_KEY waits, with PREADY low, while
the invalidation of an earlier key, written to INVALIDATE_KEY or made
by a migration start, is still pending (STATUS bit 1), or while a
migration install is pending. A write to MIGRATE_CONTROL that starts a
migration waits in the same way while such an invalidation is pending.
An invalidation and an install wait for a tag clear that is running
(STATUS bit 0). All registers except ID and DOMAIN are
reset by rst_n and keep their values through presetn, except that an
access abandoned by presetn may have taken effect (section 10).

10 Resets
=========

Each reset is asserted asynchronously and is released and asserted
inside the unit through a synchronizer of its own clock, so that the
unit's outputs change only just after a rising edge of that clock. In
test mode the reset ports drive the reset directly.

**rst_n alone.** Within two rising edges of clk after rst_n falls, every
ready and valid output of the main domain is low. Every request, walk,
fill, migration, count and register of the main domain is discarded,
requests accepted before the reset get no response, and the job table is
cleared. The walker and the completion sources must be reset with rst_n
and drop what they hold. A fill or completion from before the reset that
arrives afterwards is dropped and counted. After rst_n rises, the unit
clears both tag memories. reqN_ready, fill_rsp_ready and cplN_ready are
first high at the 260th rising edge of clk after the release, counting
the first edge after it as 1, or at the 261st when the release falls
close to an edge. A transfer at the first edge at which a ready is high
is taken normally. The APB side keeps working, and its accesses to
main-domain registers end with PSLVERR while the main domain is in
reset. An access to a main-domain register that is open when rst_n
falls ends by the sixth rising edge of pclk after the fall, with
PSLVERR, or without it when the main domain had answered it already.
The reset discards whatever such an access wrote.

**presetn alone.** pready is low while the APB side is in reset. An
access in progress is abandoned: it either took effect in the main
domain or did not. Translation continues, and the main-domain registers
keep their values, apart from what an abandoned access did. In ECO 1
(release 1.1 to release 1.3.1), an abandoned read of
UNCORRECTABLE_LOCATION may have cleared it, and its location is then
lost to software. From ECO 2 (release 1.4) on, an abandoned read of it
changes nothing and the location stays for the next read; an abandoned
write of it may or may not have cleared the bits written 1, so software
reads the register again after presetn.

11 Where requests meet
======================

The outcome of each case below is part of the interface. Where a case
says the order is free, the testbench must accept either order.

=========================================  ================================================================
Case                                       Outcome
=========================================  ================================================================
Both ports on one key in one cycle         Both are answered with the same mapping. If both miss, one walk
                                           is sent. If the key's bank is the same, the order in which the
                                           bank serves them is free.
Lookup against a fill install of its set   The lookup sees the set before or after the write. Before, it
                                           joins the key's miss-queue entry or walks again. In both cases
                                           it gets the walker's mapping.
Lookup against an invalidation of its set  A lookup granted before the write may return the old mapping.
                                           A request accepted after STATUS bit 1 (key) or bit 0 (all)
                                           reads 0 never does.
Lookup against a scrub write-back          The lookup sees the corrected or the uncorrected word and gives
                                           the same result. An uncorrectable way is a miss either way.
Uncorrectable words found in one cycle     From ECO 1 on: UNCORRECTABLE_LOCATION keeps bank 0's word over
(both banks, or several words of one       bank 1's, whatever read found each (a lookup in one bank and a
read)                                      scrub read in the other included). Within one read it keeps a
                                           way field of the tag word over a data word, and the lower way
                                           over a higher one. Every other word found sets lost.
Find against a clearing access             ECO 1: a read returns the register as it was before the cycle, a
                                           write returns nothing, and in both cases the find is held
                                           afterwards (section 8.1). From ECO 2 on, only a write clears: its
                                           clears act first, then the find acts on the result (held, or lost
                                           set), and setting lost wins over clearing it (section 8.1).
Migration against a walk out for its key   The walk's fill installs nothing (stale). Its requests wait on
                                           the hold and get the new mapping after the commit.
Job-table write against requests of its    Requests accepted after the APB access ends use the new entry.
job                                        Earlier requests may use either.
Completions against a waiting migration    The new mapping is installed once the last completion of an
                                           older epoch has been counted, never earlier.
Fill for an entry that is not waiting      Dropped and counted. The entry's requests are unaffected.
rst_n in mid-traffic                       As section 10. The first request after the ready rises is
                                           translated normally.
presetn in mid-traffic                     As section 10. The first APB access after presetn rises is
                                           answered normally.
=========================================  ================================================================

12 Speed grades
===============

The block comes in two grades with the same ports, pins and cycle
behaviour: ``rhea_atu`` at 1.0625 GHz and ``rhea_atu_1120`` at 1.12 GHz.
Every rule and cycle count of sections 3 to 11 holds in both. The
grades differ only in the clock and in the port budgets below, each the
external delay allowed on either side of the boundary, counted from the
mean clock arrival at the block's registers. The minimum delay is 0 ps
on every port in both grades.

==============================  ==========  ==========
Item                            rhea_atu    rhea_atu_1120
==============================  ==========  ==========
clk period                      941 ps      892 ps
req0, req1                      380 ps      361 ps
rsp0, rsp1                      425 ps      404 ps
fill_req, fill_rsp              470 ps      446 ps
cpl0, cpl1                      330 ps      314 ps
scan_in, scan_out, in func      330 ps      330 ps
APB, on pclk                    4 ns        4 ns
Every port in shift mode        4 ns        4 ns
==============================  ==========  ==========
