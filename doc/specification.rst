Carnelian-IRU specification
===========================

Carnelian-IRU is the nested interrupt remapping unit of one I/O root
complex. An MSI write arrives on the fabric clock, crosses into the core
clock through the intake FIFO and is looked up in a shadow cache of 2,048
composed entries. A hit leaves as a posted interrupt. A miss takes an entry
of the in-flight tracker, and the walker reads the guest and host remapping
entries over AXI, translating the guest table address through a
second-stage cache. The composer merges the two entries into a shadow entry,
installs it and sends the interrupt, or sends a fault record. Invalidations
and configuration packets arrive on the command stream; the invalidation
engine marks matching walks stale and kills matching shadow entries through
a reverse map.

The ports, the formats in memory and the outcomes seen from outside are
given in Carnelian-IRU interface. This document gives the structure that
produces them. The block is one flat level ``iru``.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - function
   * - ``iru_intake``
     - asynchronous FIFO of 8 entries of 128 bits with Gray pointers, the
       format check, key and set hash
   * - ``iru_lookup``
     - shadow cache pipeline with 8 tag and 8 entry macros, tag compare,
       way select, parity check, source validation, replacement state, the
       replay buffer, the interrupt queue and the single array port shared
       by lookups, installs and kills
   * - ``iru_tracker``
     - ``WALK_ENTRIES`` walk entries with their keys, stale bits and the
       miss merge
   * - ``iru_walker``
     - walk sequencer, second-stage cache (8 macros), walk context (2
       macros), AXI read master
   * - ``iru_composer``
     - entry checks, merge into a shadow entry or a fault record, install
       request
   * - ``iru_inval``
     - command decode, broadcast, reverse map (8 macros), chain heads and
       dead lists, link engine, chain walks, drains, kill sequencing, sweeps
       and wait completion
   * - ``iru_config``
     - domain slots, host table base, error injection
   * - ``iru_events``
     - arbitration of fault records, parity reports, completions and command
       errors onto the event stream
   * - ``iru_sram_*``, ``iru_clock_gate``, ``iru_sync``
     - wrappers of the macros, the clock-gating cell and synchronizers

``WALK_ENTRIES`` is the sizing parameter, 16 to 96, with 64 planned. It is
59. A walk holds its entry for the miss occupancy, about 636 cycles at 300
cycles of memory latency, so misses complete one every 636 /
``WALK_ENTRIES`` cycles (39.69 at 16 entries, 10.78 at 59), and the miss
goal (walk entries times that interval at most 640) was set for one about
every 10 cycles. The lookup takes one install at a time and holds its
install register about 7 cycles, from acceptance until the install reaches
cycle 4, so installs are taken at most one about every 7 cycles and the
occupancy holds up to about 88 entries. At 96 entries misses complete one
every 7.1 to 7.4 cycles (occupancy 680 to 710), depending on the keys. The
value is never lowered to save cells. It was taken shortly before the
RTL freeze as the one nearest the planned 85,000 cells (84,545), and the
cells added since are paid in the count, which the third reverse map with
its dead lists in flops brings to 103,284 with the macros (Carnelian-IRU
floorplan, clocking and power, section Cells since the freeze), within the
limit of 113,000. Only a count above that limit would lower it.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 869.5 ps (1.15 GHz), or 800 ps (1.25 GHz) in the faster grade
     - all logic except the write side of the intake FIFO
   * - ``fab_clk``
     - 1250 ps (800 MHz)
     - write side of the intake FIFO, asynchronous to ``clk``

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 10 ns,
``scan_en`` is 1 and both resets are held inactive. Setup uncertainty is 3%
of each period and hold uncertainty 8 ps.

The block is sold in two speed grades of one layout. The 1.15 GHz grade is
the one above. The 1.25 GHz grade runs ``clk`` at 800 ps and keeps every
other figure: the fabric and shift clocks, the port budgets in ps, the hold
uncertainty, and the setup uncertainty of 26.1 ps, which is 3.26% of
800 ps. Budgets given as half a core period (the scan ports, reset
assertion) and the crossings' bound of one core period follow the grade's
period. Function, latencies in cycles and pins are the same in both grades.

The RTL gates the clock of the SRAMs, the intake FIFO words, the
reverse-map head rows and the tracker's keys through ``iru_clock_gate``.
Synthesis puts a kit clock gate (ICGx2) in front of every other set of
8 or more register bits that share an enable, except registers that drive
SRAM pins, the port skid buffers and the invalidation key
``u_inval.fields``, which launches the compare that must set a stale bit
in the cycle of broadcast. The test enable of every gate is ``scan_en``,
so that each register takes the scan clock in ``shift``.

The only crossings are the intake FIFO (Gray pointers through two-stage
synchronizers, data words read under the synchronized write pointer) and
the resets.

Resets
------

``rst_n`` and ``fab_rst_n`` are each synchronized in their own domain by a
two-stage ``iru_sync`` whose flops are asserted asynchronously. All other
registers use a synchronous reset or none, because the kit's scan flops have
no asynchronous reset. Each domain's synchronized reset is passed through a
further two-stage synchronizer into the other domain. A FIFO side is held in
reset while its own reset or the other domain's copy is asserted.

The core-side copy of the fabric reset, which resets the read side of the
FIFO, is synchronized on both edges, because the rest of the core domain
keeps running and the read side must enter reset at an edge of ``clk``. The
fabric-side copy of the core reset is asserted asynchronously and released
through two stages. A core reset resets the core side too, so nothing that
reads the write side is running while that copy asserts. Every valid and
ready output of the core domain is forced low while the core reset is
asserted, from the moment that it is asserted at the pin, and ``msi_ready``
likewise while either reset pin is low or the fabric side is in reset.

A domain's synchronous logic needs its reset asserted for at least one
rising edge of its clock, and the cross-domain copy needs the same in the
other domain. The synchronizer releases two edges after the pin, so the
logic sees at least two edges in reset whatever the pin's length. The
minimum length of 4 cycles of each clock is set so that the pin is sampled
low at two consecutive edges of both clocks, which also tolerates a
synchronizer stage that resolves late. A FIFO side releases at the later of
two paths: two to three of its own cycles after its own pin, and two to
three cycles of the other clock and then two to three of its own after the
other domain's pin.

A core reset alone clears everything in the core domain, empties the FIFO
and forgets the AXI reads in flight. The AXI slave is reset with ``rst_n``,
so no beat of a read from before the reset returns. A fabric reset alone
empties the FIFO. Its core-side copy reaches the read side two to three
``clk`` cycles after ``fab_rst_n`` falls, and MSIs read from the FIFO before
then complete, as do those already in the pipeline. On release the write
side may leave reset first, so ``msi_ready`` can rise while the read side is
still in reset, and the write side keeps what it takes. No MSI is lost or
doubled other than those below. No port accepts a transfer while the logic
behind it is in reset. MSIs still in the FIFO when its read side enters
reset, and MSIs in the pipeline or replay buffer at a core reset, are lost
without an outcome.

Clear sweep
~~~~~~~~~~~

The macros are not reset. After each release of the core reset a sweep
writes row 0 to 255 of all 8 shadow tag macros and all 8 reverse-map macros,
and rows 0 to 31 of the 4 second-stage tag macros, with valid 0 in the
tags, linked 0 in the reverse map and correct parity, all ways in parallel,
one row a cycle, and every chain head and both dead lists are cleared. The
core reset also empties the write registers beside the reverse-map macros,
the walk's spare write registers, the link queue and the walk's kill queue,
so that no write from before the reset reaches a swept word. The FIFO is not
read and
``cmd_ready`` is low until the sweep ends. A core reset therefore leaves no
entry that an invalidation could not reach, and no lookup reads an
unwritten word.

Hit pipeline
------------

Cycle 0 is the cycle in which an MSI leaves the intake FIFO.

.. list-table::
   :header-rows: 1

   * - cycle
     - work
   * - 0
     - FIFO read or replay, format check, index add, key and set hash,
       registered
   * - 1
     - set address to the 16 macros; the macro read happens at the end of
       the cycle
   * - 2
     - macro data out; tag compare and tag parity on the raw macro outputs;
       all outputs registered beside their macros
   * - 3
     - way select inside each pair of entry macros, 4 words of 128 bits
       registered
   * - 4
     - final OR of the 4 words, entry parity, source validation, registered
   * - 5
     - interrupt composed into the output register
   * - 6
     - ``irq_valid`` high

The limit is ``irq_valid`` high at most 7 cycles after cycle 0. The pipeline
reaches it in cycle 6, which leaves one cycle for a register stage on the
set address if placement needs one.

The input of cycle 0 selects, in priority order, the clear sweep, a kill,
an install, the oldest ready replay and the FIFO head. Every item that can
produce an interrupt or an event, which is a lookup, an install or a
follower's fault, enters cycle 0 only if three resources have room for it
and for every such item already in the pipeline: the interrupt queue of 8
entries behind the output register, the lookup's own event queue (one fault
record and one parity report for each item), and the replay buffer (for
items that are not replays). The pipeline therefore never stops once an
item has entered. Installs travel down the same pipeline and compose the
leader's interrupt in cycle 5 from the entry that they write, so every
interrupt leaves through the same register.

Array port
~~~~~~~~~~

The tag and entry macros of one way are written only in the
array write cycle of an install, a kill or the clear sweep, which takes
cycle 1 of the pipeline in place of a lookup. A kill writes valid 0 to the
tag of any subset of the 8 ways of one set in one cycle. Kills are written
at once; an install waits behind kills, and lookups wait behind both.

Replay buffer
~~~~~~~~~~~~~

The replay buffer holds up to 16 lookups that must be looked up again:
followers that wait for a walk of their key, misses that found the tracker
full, and lookups of a key that an install wrote after they read the tags.
A replayed lookup keeps its entry until it resolves, so replays never wait
for room, and the room rule applies to FIFO lookups only. An install never
waits for the replay buffer, since followers in it may wait for that very
install. Ready entries go into cycle 0 oldest first, ahead of the FIFO head.

A follower becomes ready when the walk that it waits for frees its tracker
entry, at once if that happens in the cycle in which it is parked. If the
walk ended with a fault of reason 2 to 6, 8 or 9, the follower enters the
pipeline as a fault item and produces the same fault record with its own
requester ID, domain and index, with no walk of its own. After reason 10 it
is looked up again.

A miss that finds the tracker full is parked until an entry is freed. While
free entries exceed reservations, the oldest such entry is woken, one a
cycle, and a tracker entry is reserved for it:
a miss that holds no reservation allocates only while the free entries
exceed the reserved ones. The woken lookup gives its reservation back at
its tracker cycle whatever its outcome.

The miss consults the tracker in cycle 5. An allocation is seen by the
merge compare of the next cycle. The tracker reports a free one cycle after
it releases the entry, so a miss compared in the cycle of the release finds
the entry still allocated, parks against it and is woken by the report.
New walks wait for the walker in a queue as deep as the tracker. At every array write of an install, each
lookup in cycles 2 to 5 whose key equals the installed key is marked for
replay. A marked lookup that misses is replayed and does not allocate. At
most one valid copy of a key is therefore ever in the shadow cache.

Shadow cache words
~~~~~~~~~~~~~~~~~~

Parity is odd over the whole word, so a word with correct parity has an odd
number of ones. Odd parity is chosen because a failing memory most often
reads as all zeros or all ones, and with an even number of bits in every
word both fail an odd check (Adapting Semiconductor Memory to Small Machine
Applications, Chapter V, Parity). The same rule holds for every macro word
below.

.. list-table:: Tag word, 34 bits
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - key (domain ID 31:16, interrupt index 15:0)
   * - 32
     - valid
   * - 33
     - parity

.. list-table:: Entry word, 128 bits
   :header-rows: 1

   * - bits
     - field
   * - 41:0
     - posted-descriptor address 47:6
   * - 49:42
     - guest vector
   * - 57:50
     - notification vector
   * - 89:58
     - destination
   * - 90
     - urgent
   * - 106:91
     - source ID
   * - 108:107
     - source-validation type
   * - 126:109
     - 0
   * - 127
     - parity

Replacement is round robin per set, with a 3-bit pointer for each of the 256
sets. The victim is chosen, and the pointer advanced, in the cycle before the
install's array write, so back-to-back installs into a set take different
ways.

A tag compare ignores ways with bad parity. The lookup hits if a way with
good parity matches and is a miss otherwise, and every way with bad tag
parity is killed in one kill. A lookup that meets several bad tags gives
one report, for the lowest bad way, as a sweep does. An entry word with bad
parity makes the hit a miss and kills its slot. Each detection gives one
parity report, so a bad word that several lookups read before its kill can
be reported more than once. When the armed injection meets a kill of several ways, the lowest of
them takes the inverted parity.

Walks
-----

A miss that is not marked for replay goes to the tracker. If its key equals
the key of an allocated entry it becomes a follower and is parked in the
replay buffer against that entry. Otherwise it takes a free entry, which
becomes the walk's leader, or is parked for a full tracker.

A walk first finds the domain's slot, the lowest valid slot holding its
domain ID. With no valid slot it ends with fault reason 2. It computes the guest page ``P`` of its guest entry, and reads the
second-stage cache. At that read it writes the guest-page and second-stage
keys, ``{did, P}``, into its tracker entry. On a hit it issues the guest
entry read, on a miss the descriptor read, and fills the cache when the
descriptor returns. When the guest entry returns, a guest entry that is not
present ends the walk with fault reason 4, and one with a reserved bit set
or source-validation type 3 with reason 5, and no host entry is read.
Otherwise the walk writes its host-entry key ``h`` into the tracker entry,
stores the guest fields in the walk context and issues the host entry read.
When the host entry returns, the composer checks both entries and either
requests an install or produces a fault record.

A fill waits in the walker's one fill register for the cache port, and a
descriptor beat waits while that register is taken. The fill carries its
own stale flag, because its walk can end, and its tracker entry pass to
another walk, before the fill is written. The walk's stale bit sets the flag
in the cycle after the request, while the walk waits for its guest entry.
A second-stage drop that covers the fill (a slot's drop for the fill's slot,
a page's drop for its page) sets it while the fill waits, a drop under way
at the request included. A fill with the flag set is discarded. The fill
overwrites the way that already holds the page for the slot if there is
one, else a free way (not valid, or with bad tag parity), else the set's
round-robin victim.

A walk has at most one read outstanding, counted from the cycle in which the
walker queues the request until its beat returns. Beats whose ID has no
read outstanding are taken and dropped. The walk context holds one word of
128 bits for each tracker entry, split over the two macros. Half 0 is
written whole when the walk starts, and half 1 when the guest entry returns.
A fault before that reads half 0 alone, and the composer reads both.

.. list-table:: Walk-context word, 128 bits (bits 63:0 in macro 0, 127:64 in macro 1)
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - requester ID of the leader
   * - 62:16
     - 0
   * - 63
     - parity of bits 63:0
   * - 71:64
     - guest vector
   * - 87:72
     - virtual CPU
   * - 103:88
     - source ID
   * - 105:104
     - source-validation type
   * - 126:106
     - 0
   * - 127
     - parity of bits 127:64

The second-stage cache has 4 ways of 32 sets. The set is ``P[4:0]``, and
replacement is round robin per set. A way with bad tag parity is dropped
and ignored, as in the shadow cache.

.. list-table:: Second-stage tag word, 46 bits
   :header-rows: 1

   * - bits
     - field
   * - 14:0
     - ``P[19:5]``
   * - 18:15
     - domain slot
   * - 19
     - valid
   * - 44:20
     - 0
   * - 45
     - parity

.. list-table:: Second-stage data word, 46 bits
   :header-rows: 1

   * - bits
     - field
   * - 35:0
     - host page number
   * - 44:36
     - 0
   * - 45
     - parity

Stale walks
~~~~~~~~~~~

A broadcast that matches a tracker entry sets its stale bit at the end of
the broadcast cycle. A stale walk that has a read outstanding drops the beat
when it returns, clears its stale bit and restarts at the slot lookup, so
that it finds the slot and computes ``P`` again. A stale walk with no read outstanding restarts at once. A stale walk
never fills the second-stage cache.

The tracker entry stays allocated until its install is written. The install
checks the stale bit in its array write cycle, and compares its keys against
a broadcast in that same cycle. Either match drops the install and restarts
the walk.

Invalidation
------------

An invalidation is decoded and its key registered, then broadcast. A
command that broadcasts without a second-stage drop waits one more cycle
before its broadcast, so that the key is stable two cycles ahead of the
install write that it is compared with. In the
broadcast cycle the key is compared with every tracker entry. A key that
the walk has not yet written does not match, because the read that it
governs is issued after the key is written and so sees the new table.

.. list-table::
   :header-rows: 1

   * - class
     - matches a tracker entry whose
   * - guest page ``{did, P}``
     - guest-page key is written and equals it
   * - host entry ``h``
     - host-entry key is written and equals it
   * - second-stage ``{did, P}``
     - guest-page key is written and equals it
   * - domain ``did``
     - lookup key holds ``did``
   * - all
     - every entry

A second-stage invalidation first drops every line of set ``P[4:0]`` whose
page bits equal ``P[19:5]``, whatever its slot. It holds the walker's cache
port from its first read of the set until the broadcast has set the stale
bits, so that no fill can be written between the drop and the broadcast.

A domain slot configuration first takes the cache port and drops every
line of each slot that holds the slot's old or new domain ID, and of the
slot itself (32 sets, two cycles each). It then writes the slot in the
broadcast cycle, with a domain broadcast of the old and the new domain ID,
and releases the port. Last, it sweeps the shadow tags, one set a cycle
through the array port, killing every way whose key holds either domain ID.
A host table configuration drops no second-stage line, because the host
table plays no part in the translation. It writes the base in an all
broadcast and sweeps the shadow tags, killing every valid way.

Reverse map
~~~~~~~~~~~

Every shadow slot (way, set) has one reverse-map word, in the reverse-map
macro of its way at its set. The slot number is ``{way, set}``, 11 bits.
Each valid slot is a member of two doubly linked chains, one for each key
class. Guest-page and second-stage invalidations name the same key
``{did, P}`` and share the page chains, and host-entry invalidations use the
host chains. A chain holds the linked slots whose key falls in its bucket,
so an invalidation finds every entry built from its key by following its
chain alone. A walk takes each slot that it kills out of the chain that it
walks and records it on the dead list of that class, and the drain takes
the slot out of its other chain before any later job, or walk of the other
class, runs.

.. list-table:: Reverse-map word, 64 bits
   :header-rows: 1

   * - bits
     - field
   * - 0
     - linked
   * - 1
     - page chain, first
   * - 12:2
     - page chain, previous slot, or when first the bucket in bits 9:2
   * - 13
     - page chain, next valid
   * - 24:14
     - page chain, next slot
   * - 31:25
     - page signature
   * - 32
     - host chain, first
   * - 43:33
     - host chain, previous slot, or when first the bucket in bits 39:33
   * - 44
     - host chain, next valid
   * - 55:45
     - host chain, next slot
   * - 62:56
     - host signature
   * - 63
     - parity

.. list-table:: States of a reverse-map word
   :header-rows: 1

   * - state
     - linked
     - page fields
     - host fields
   * - free
     - 0
     - 0
     - 0
   * - in its chains
     - 1
     - in the chain of its page bucket
     - in the chain of its host bucket
   * - killed, left linked
     - 1
     - in the chain of its page bucket
     - in the chain of its host bucket
   * - on the page dead list
     - 1
     - stale, out of every page chain
     - in the chain of its host bucket
   * - on the host dead list
     - 1
     - in the chain of its page bucket
     - stale, out of every host chain

A slot killed, left linked has no valid entry and is unlinked by the job of
the install that reuses it (section Drain). A slot on a dead
list leaves it when the drain writes its word free.
A free word is zero but for its parity bit, which is 1. The clear sweep,
the flush and the drain write words free, and nothing else does. A slot that
a walk has put on a dead list keeps the word that the walk read, so its
fields in the walked class are stale. They name neighbours that the walk
has since linked to each other, and nothing reads them before the drain
writes the word free.

The page class has 256 buckets and the host class 128. A key is split into
8-bit groups ``g0``, ``g1`` and so on from bit 0, five for a page key of 36
bits and two for a host entry ``h`` of 16 bits, the top group padded with
zeros. The hash is the XOR of the products ``gi * x^(3i)`` in GF(2^8)
modulo ``x^8 + x^6 + x^3 + x^2 + 1``. A page key's bucket is the whole hash,
and a host entry's bucket is its bits 6:0. The signature splits the key into
7-bit groups and is the XOR of the products ``gi * x^i`` in GF(2^7) modulo
``x^7 + x + 1``, so ``g0`` enters as it is and ``g1`` is multiplied by
``x``. A rotation in place of the product would keep each group's parity,
so that the signature would repeat part of the bucket.

The weights ``x^(3i)`` make the 8-bit hash and the signature independent
over host entries. With the weights ``x^i``, each pair of hash and signature
is shared by 4 values of ``h`` for every primitive polynomial of degree 8.
With ``x^(2i)`` it is shared by 32, or by 64 for ``x^8 + x^7 + x^2 + x +
1``. With ``x^(3i)``, nine of the sixteen polynomials give exactly 2, and
the lowest of them is used. The two values are ``h`` and ``h`` XOR 0x31C5.
Since the host class drops bit 7 of the hash, each of its pairs of bucket
and signature is shared by exactly 4 values, ``h`` and ``h`` XOR 0x31C5,
0x5DF2 and 0x6C37. For example ``h`` = 0x1234 has hash 164, host bucket 36
and signature 124, and ``h`` = 0x0100 has hash 8, host bucket 8 and
signature 4.

Each bucket has a head in flops, holding valid and the first slot, 12 bits,
so 3,072 flops for the page class and 1,536 for the host class.
Carnelian-IRU floorplan, clocking and power derives the bucket counts from
the cell limit, the scan chains and the starting utilization in its section
Chain heads. Each class also has a dead list in flops, a first-in first-out
queue of 16 slot numbers of 11 bits with its read and write pointers, which
holds the slots that walks of the class have killed and taken out of their
chains, until the drain unlinks them from the other class. Each class has
one read port and one write port on its heads. A read takes a whole cycle
from a registered bucket to a registered head, since the select of one of
256 page heads fills that cycle. The heads, the dead lists and the words are
changed only by the link engine, one operation at a time.

The chip enable, write enable, address and write data of each reverse-map
macro come from registers placed beside the macro, loaded a cycle ahead.
The one exception is the read that a walk issues from the word that it has
just read. Its address and chip enable, and the write enable of the macro
that it takes from a waiting write, pass from the read data through the
way select, the select of the walk's class and a two-way select beside each
macro, because a chain is followed one link at a time, and a register in
that loop would make every step take two cycles. Every other path into a
macro is one register and at most one select. In release 1.0 every macro
input was selected in the engine from all of its sources, and the worst
setup path of the block ran from the engine's state through 15 levels to a
macro address, at +20.75 ps at SS. A macro takes one access a cycle, and a
walk's read takes it ahead of any write.

Link engine
^^^^^^^^^^^

The engine runs four kinds of operation, one at a time and each whole: the
link job of an install, the walk of an invalidation, the drain step of one
slot on a dead list, and the flush after an error (section Flush).

The array write of an install queues a link job of the slot, its two buckets
and its two signatures, in the order of the array writes. An install that is
dropped in its write cycle (stale, or matching the broadcast of that cycle)
writes nothing and queues no job. The queue holds 16 jobs, and a job keeps
its place until it has ended. An install is accepted only while the queue
has room for it and for every install already accepted and not dropped. The
depth covers a page invalidation of 16 entries under the ``workload`` run's
misses (section Expected walks), so that installs do not wait for room
behind a walk and its drain. A walk takes no place in the queue. At its
broadcast it records how many jobs are queued, those of installs written in
the broadcast cycle included. It starts when they have finished, the walk
before it has made its last write and the dead list of the other class is
empty. A job queued after a broadcast starts only once that broadcast's walk
has made its last write and both dead lists are empty, so jobs queued after
a broadcast wait for the walk and for the drain behind it. A job queued
before a broadcast also waits for both dead lists to be empty. Commands run
in order, so at most one walk is pending, and since a walk waits for the
other class's dead list, at most one class has slots on its dead list at a
time.

The drain runs after a walk that has put slots on its dead list, one step a
slot, until the list is empty. It waits only while no job is queued and the
earliest of these is an invalidation of the dead list's class: the walk
pending, or else the command being decoded, or else the command registered
after the command port. A walk of the other class that is pending, or a
command of the other class ahead, therefore lets the drain run, so the drain
never waits on a walk that waits for it. A walk of the same class that falls
due while the drain runs waits for the step under way and then goes ahead
of the remaining steps. Back-to-back invalidations of one class therefore run
walk after walk, and one drain follows the last of them. Their kills that
find the dead list full leave their slots linked (section Chain walk), as
release 1.0 left every killed slot. The command stream does not wait for a
drain, since an invalidation is complete once its last kill is written.

Jobs, walks and drain steps therefore see the chains as a single sequence
of whole operations. A walk never meets a slot on the dead list of its own
class, which an earlier walk has taken out of the chains of that class, and
the dead list of the other class is empty when it starts.

A job first reads the slot's own word. If it is linked, the job unlinks the
slot from both of its chains. In each class the previous slot's next field
takes the slot's next field, or, when the slot is first, the bucket's head
takes it. The next slot's previous field and first bit take the slot's own.
The job then links the slot first in both new buckets. The old head's
previous field takes the slot and its first bit is cleared, the slot's next
field takes the old head, and the head takes the slot. The head used is the
one left after the unlink, so that a slot reinstalled into its own bucket is
not linked to itself. Last, the slot's word is written with linked 1, first
1 in both classes, the two buckets and the two signatures. A slot that a
walk put on a dead list has been drained before its job runs, so its word
is free and the job only links it.

These are up to six field updates on up to six other slots. Updates of one
slot are merged and applied by one read and one write of its word, whole
with new parity, since the macros have no write mask. A word is read,
registered beside its macro as it leaves it, then merged and checked into
the write register beside the macro, and written three cycles after its
read, so that other words of the same macro can be read in the cycles
between. The registers at
the macro inputs add two cycles to a job, from its own read to the reads of
its neighbours. To keep them out of the engine's time, the own word of the
job or drain step that runs next is read early, during the operation just
before it, in a cycle in which its macro is free. Every later write of that
slot, by any operation, replaces the early copy, and the copy is discarded
when the operation that runs next changes, as when a walk puts slots on a
dead list or a walk falls due during a drain. Its parity and role checks are
made when its own operation starts, so a bad early copy flushes in that
operation. Every other word of the next job or step is read after the last
write of the operation before it.

Every word that a job reads is checked for parity and against its role, with
the job's earlier updates to the same word merged first. The previous slot's
next field and the next slot's previous field must name the job's slot, an
old head must be first in its bucket, and when the job's slot is first in a
class, the head of its old bucket must name it. Every neighbour must also be
linked and must not be the job's slot. No field of a word may take two
updates in one job, except the next slot's previous field when the slot is
reinstalled first into its own bucket. In that case the unlink and the link
cancel, the head is left as it is, and the next slot's word is read, checked
and written back unchanged.

.. list-table:: Engine time of each operation, from the cycle in which its addresses are loaded to its last write, with the slots' ways at random
   :header-rows: 1

   * - operation
     - accesses
     - mean
     - most
   * - install job, victim linked
     - own word written, up to 4 neighbours and 2 old heads read and written
     - 5.8 cycles
     - 14 cycles
   * - install job, victim free
     - own word written, 2 old heads read and written
     - 4.4 cycles
     - 6 cycles
   * - drain of one slot
     - own word written, up to 2 neighbours in the other class read and
       written
     - 4.3 cycles
     - 6 cycles
   * - walk of a chain of L slots with k kept slots
     - L reads, one write for each kept slot beside a slot taken out
     - L plus under 0.01%
     - L + k cycles, at most 2L

The most is reached when every word of the operation lies in one macro. An
operation that starts on an idle engine takes 2 cycles more for its own
read. The own word of the next operation may be read early in the last
cycle of the operation before it.

The figures of the table were derived for a merge of each word as it
leaves its macro, which writes a neighbour two cycles after its read and
ends a job 4 cycles after its own word. The RTL of this release registers
each word first, which adds a cycle to each neighbour and about 2 cycles
to a job. On the ``workload`` run at 869.5 ps jobs take 7.1 cycles under
misses alone and 7.8 under page invalidations, and a drain about 5.1
cycles a slot, which section Expected walks weighs against the misses. A
merge on the raw
word was built and left out: it took drain steps from 4.2 to 2.8 cycles
and jobs from 5.9 to 5.6 and saved 600 flops, and its path from the macro's clock through the merge and the
parity to the write register met the period by 58.8 ps in synthesis, but
the ``steady`` run then failed on the walk of host entry 0x0123 (section
Expected walks).

Chain walk
^^^^^^^^^^

An invalidation of a guest page, host entry or second-stage page walks the
chain of its bucket in its class. From its broadcast until the walk starts,
the head of that bucket is read into a register in every cycle in which no
job uses the class's head port. The walk starts once the operations ahead
of it have ended and the register holds a read made after their last head
write. In its first cycle the
walk loads the head's slot into the address register of its macro, and
from the next cycle it reads one word a cycle. Its first read is therefore
in the same cycle as in release 1.0, and an invalidation takes at most 9
cycles besides its walk (12 for a second-stage page, for its drop), from
its acceptance to the acceptance of a wait behind it on a quiet engine.

The next read is issued from the raw next field of the word that has just
been read, and is discarded a cycle later if that word fails its checks. The
word must have good parity and linked 1, and its previous field must name
the slot that the walk came from (first 1 with the bucket, for the first
slot). A free word fails the check on linked alone. A word on the dead list
of the walk's class cannot be told from its word, since the walk that put
it there did not write it. No link of that class names it once that walk
has passed, which is what keeps later walks of the class away from it. The
walk ends at a slot with next valid 0, and takes at most 2,048 steps.

Each visited slot is decided in the cycle after its read. It is killed when
its signature in the class equals the invalidation's, unless an install has
written the slot since the broadcast, which the walk sees as a job of the
slot that is queued or being queued in that cycle. Such a slot's word still
names its earlier key, while its tags hold an entry written after the
broadcast, which is fresh for this invalidation. The walk treats it as a
kept slot, and its job later moves it to its new chains.

A killed slot whose class has room on its dead list is taken out of the
chain and its number is pushed on the dead list. Its own word is not
written. The walk holds the last kept slot with its word as read, or the
bucket before the first kept slot. When the next kept slot is found after
one or more slots taken out, the last kept slot's next field takes it, and
its previous field takes the last kept slot (first 1 and the bucket, with
the head written, when there is none). When the chain ends after slots
taken out, the last kept slot's next valid becomes 0, or the head is
cleared. A kept slot whose fields change is written once, when the walk has
decided its successor among the kept slots or has ended.

A killed slot that finds its dead list full has its tags killed all the
same but stays linked in both chains, as a slot killed by a parity kill or
a tag sweep does, and counts as a kept slot for the splice. The install that
reuses it unlinks it as its victim, and until then every walk of its
buckets visits it.

Every write of a walk is made from a word that passed its parity and role
checks, and only kept slots are written. Each write waits in the write
register beside its macro, the register that drives the macro's inputs,
until a cycle in which the walk reads another macro. A write that finds the
register of its macro full waits in one of the engine's two spare write
registers, each a word, its slot and a valid bit, and moves into its
macro's register in the first cycle in which that is free. The stall is
decided from registers, so that nothing but the selects lies in the walk's
loop: in the cycle in which a slot is decided, the walk issues no read when
the last kept slot has a change pending, the register of its macro is full
and both spare registers are full, whatever the decision. Every register is
written in that cycle. When the chain ends, every write still
waiting is made in the cycles that follow, all macros in parallel, and the
walk ends with its last write. The command stream does not wait for these
writes, since the invalidation is complete once its last kill is written.
A walk writes a kept slot only where a slot was taken out beside it, so a
chain of L slots with k kept slots takes at most L + k cycles of walk, and
at most 2L, its last writes included.

A chain whose walk kills every slot that it visits, with every kill taken
out onto the dead list, writes no word at all, only the head in flops, and
never stalls, whatever its ways. When its kills overflow the dead list, the
walk also writes the first slot left linked, and still never stalls. That is the
case of a page's entries in a bucket of their own, and of a chain of kills
in one macro, which took about 2L cycles while each killed slot's word was
written beside the one macro that the walk reads. A stall needs two kept
slots of one macro written in turn while every read between the two writes
is of that macro. The first of them is the kept slot before a run of kills
and is written when the kept slot after the run has been decided. That slot
is written in turn when its own successor among the kept slots has been
decided. The shortest case is therefore a kept slot, one or more kills, a
kept slot in the same macro, a kept slot right after it, and a next read
again in that macro. With the ways at random this needs a spare register
once in 64 such places, and each kill between the second and third kept
slots makes it 8 times rarer. A stall delays every kill after it by a cycle.

In the ``steady`` run 96 of the 112 page buckets in use hold one page, so
three quarters of the page walks kill every slot that they visit and write
nothing. A walk of a bucket of two pages visits 32 slots with 16 kills
among them. With the order of the two pages and the ways at random, and the
stall decided from registers as above, such a walk stalls about once in 6
walks with no spare register, once in 570 with one and 3 times in 100,000
with two. Decided on the word as it leaves the macro, which would put the
signature compare into the loop, the figures would be once in 17, once in
1,900 and never. A host walk of one kill stalls once in about 90 walks with
no spare register and was not seen to stall with one. These figures come
from ``model/walk_writes.py``, which applies the rule above to 100,000
random walks of each kind, a page in a bucket of its own, two pages in one
bucket, and a host entry of one kill among 17 slots. The two spare
registers cost about 150 flops.

The timed invalidations' bound of 9 + L holds for a walk without a stall.
Of the run's 32 timed page and second-stage walks about 8 are of buckets of
two pages, so with two spare registers a stall in a run is expected about
once in 4,000 runs. The fill's ways are not at random either. Every set
takes one install a round, and the churned keys add installs to four sets
only, so in most sets the round robin puts the install of each round into
the same way, and a bucket of two pages holds its slots in runs of 4 of one
way, each run in a different way. No count of the fill's actual ways has
been made.

Kills from the pipeline (tag and entry parity) take cycle 0 ahead of the
walk's, and never wait. The walk's kills wait in a queue of 4, and the walk
issues a read only while the queue has room for the kill of that read and
of the read already in flight, so it loses one cycle for each parity kill
and none otherwise. A kill leaves the queue without effect when an install
writes its slot after the walk has read that slot's word, and the lookup
likewise drops from a kill in cycle 0 the way that the install in cycle 1
writes. No kill of a walk therefore reaches an entry written after its
broadcast. A kill from the pipeline likewise leaves out every way that an
install has written in its set since the lookup read the tags, because the
parity error belonged to the word that the install replaced. A wait counts
a queued kill as unwritten.

A walk kills an entry that is not built from its key only when that entry's
bucket and signature both match the key's. For a host entry ``h`` these are
exactly the entries of the three other host entries that share its pair
(``h`` XOR 0x31C5, 0x5DF2 and 0x6C37), so a host walk makes an extra kill
only when one of them is cached. With 2,048 entries of distinct host entries
spread over all 65,536, that is about 3 x 2,048 / 65,536 = 0.09 extra kills
an invalidation. The ``steady`` fill holds its host entries among 32,768
values, one in 16 of them cached, which gives 3 / 16 = 0.19. No two pages of
the fill share a pair, so its page walks make no extra kill. Killing every
slot of the chain instead would cost about 16 refetches, or 170 cycles of
miss throughput, for every host invalidation.

Drain
^^^^^

The drain empties a dead list in the order in which its slots were pushed,
one slot a step. For each slot it reads the word and checks its parity and
that it is linked. It does not check the fields of the walked class, which
are stale. It then unlinks the slot from its chain in the other class as a
job unlinks its victim, with the same role checks, and writes the word
free. A neighbour in the other class may itself wait on the dead list, as
when two killed entries of one key lie next to each other in both chains.
Only its fields in the other class are updated, its stale fields in the
walked class stay as they are, and its own step reads the word as the
earlier step left it. The drain of K slots takes about 4.3 K cycles of the
engine, and at most 6 K.

A slot that a walk puts on a dead list is therefore out of the walked chain
once the walk has passed it, and out of its other chain when its drain step
has run, before any job or walk of the other class. A slot is linked again
only by the job of the install that reuses it, which finds its word free.
Between that install's array write and its job the slot stays in the chains
of its earlier key, and every walk treats it as kept. No chain links a slot
that was killed and reused.

Slots killed in other ways stay linked until they are reused, and are
unlinked then by the reusing job as its victim. These are the kills of the
pipeline after a tag or entry parity error, the tag sweeps of a domain slot
or host table configuration, and the kills of a walk that found its dead
list full. A walk that visits such a slot decides it like any other, so a
walk of the same key kills it again, and takes it out of the chain when its
dead list has room. After a host table configuration every slot is of this
kind, and walks visit killed slots, as in release 1.0, until the cache has
turned over (about 2,048 installs).

Flush
^^^^^

A parity error in a word read by a job, a walk or a drain, a word that
fails its role check, or a walk longer than 2,048 steps means that the
chains can no longer be trusted. The engine then flushes. It reports the
first bad slot once, discards the jobs queued when it starts and the writes
waiting beside the macros, clears every head and both dead lists, and writes
every reverse-map word free, all 8 macros a row a cycle, while a tag sweep
kills every shadow way through the array port. No word is written from a
read whose check failed. The discarded jobs' slots were written before the
tag sweep started, so the sweep kills them. Jobs queued during the flush run
after it, on free words. The tag sweep takes cycle 0 one set a cycle, behind
the clear sweep and the pipeline's parity kills, which have nowhere to wait,
and ahead of the engine's kills, installs, other sweeps, replays and the
FIFO. A failed role check or the step limit is reported like a parity
error, as a reverse-map parity report of the slot last read. The flush runs
whole, like every operation of the engine. Jobs, walks and drains wait
until it ends, and so does every later command that needs the engine. It
ends when every reverse-map word has been written free, the tag sweep has
passed every set and its report has left the engine, so that a second flush
cannot overwrite the report. The flush completes the invalidation whose
walk met the error and the walk pending when it starts, since every shadow
entry has been killed, and their kills count as written at its end, for a
wait. Apart from the clear sweep after reset, a flush is the only sweep of
the reverse map, and follows only an error.

Expected walks
^^^^^^^^^^^^^^

The figures below are derived for the ``steady`` run of the testbench,
which the testbench's description sets out. After its fill the shadow cache
holds 2,048 valid entries, the last 8 of the 16 installs of every set. They
belong to 128 pages of 16 entries (8 domains of 16 pages) and to 2,048 host
entries of one entry each. Each figure is the mean over every valid entry
taken in turn as the one whose key is invalidated, on a quiet engine,
without parity kills, with the ways of the slots at random. The walk is
taken as one read a cycle, since its stalls add less than 0.1% to it
(section Chain walk). The 48 timed invalidations of the run draw 16 keys of
each class, so their figures scatter about these means.

The same count with release 1.0's 128 buckets comes within 10% of release
1.0's measured figures for slots walked (2% under), guest pages (8% under)
and all classes (10% under). It is 11% over for host entries, and 15% and
19% under for second-stage pages and extra kills. The count leaves out two
things that the measurement contains, and the gaps have not been shared out
between them. The measured figures rest on 16 invalidations of each class
and on about 2 extra kills in all. In release 1.0 the slots that a timed
invalidation killed also stayed linked, and a later walk of their bucket
visited them. Neither touches the fixed cycles of one invalidation, which
release 1.0 measured at 12 at most for a second-stage page and 9 for the
others, as its bounds assume. In this design killed slots leave the chains
while their dead list has room, which it always has on a quiet engine in
this run, and the 5% rule below compares each walk with its own chain, so
the draw of keys does not enter it.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0, measured (release-b)
     - 1.0, derived
     - this design, derived
   * - slots walked a chain, all classes
     - 30.1
     - 29.5
     - 19.1
   * - slots walked, guest page, host entry, second-stage page
     -
     - 36.0, 16.6, 36.0
     - 20.0, 17.4, 20.0
   * - kills an invalidation, same order
     -
     - 16, 1.10, 16
     - 16, 1.19, 16
   * - walk cycles a kill, all classes
     -
     - 2.68
     - 1.73
   * - walk cycles a kill, same order
     -
     - 2.25, 15.07, 2.25
     - 1.25, 14.65, 1.25
   * - all cycles a kill, all classes
     - 3.96
     - 3.58
     - 2.63
   * - all cycles a kill, same order
     - 3.05, 20.94, 3.53
     - 2.81, 23.24, 3.00
     - 1.81, 22.2, 2.00
   * - all cycles a kill back to back, the classes in turn
     - at most 3.96
     -
     - 4.5
   * - all cycles a kill back to back, each class alone
     - at most 3.05, 20.94, 3.53
     -
     - 1.81, 22.2, 2.00
   * - extra kills an invalidation
     - 0.042
     - 0.034
     - 0.064

The page chains shrink because the 128 pages take 112 of the 256 page
buckets, where they took 64 of 128. The host class keeps 128 buckets, and
its chains keep about the length of release 1.0's, so an invalidation of a
host entry still walks about 17 slots for one or two kills. For keys
without the run's structure a chain holds its own entries and about 8
slots of other keys in the page class (2,048 over 256) and 16 in the host
class, 24 slots for a page of 16 entries and 17 for a host entry of one.

On a quiet engine the drain adds nothing to an invalidation, since it runs
after the last kill is written, and no walk visits a killed slot.
Invalidations of one class back to back do not wait for the drain either.
Each walk runs ahead of the drain of the walks before it, so each
invalidation takes its quiet time of 9 + L cycles (12 + L for a
second-stage page), and one drain follows the last. Guest-page and
second-stage invalidations back to back then take 1.81 and 2.00 cycles a
kill, as on a quiet engine, against at most 3.05 and 3.53 in release 1.0,
whose figures on a quiet engine bound its figures back to back since it had
no drain. Host invalidations take 22.2 cycles a kill either way, about as
long as in release 1.0.

The first walks of such a run fill the dead list of the class, and the
later kills leave their slots linked in both chains until installs reuse
them, as release 1.0 left every killed slot. The ``steady`` run's 16 page
invalidations of 16 entries back to back fill the page dead list with the
first walk's kills, and the other 15 walks leave up to 240 killed slots
linked. A later walk of one of their page buckets, or of the host bucket of
any of those slots, visits them until they are reused, and kills them
again when its signature matches, which takes them out of the chain when
its dead list has room. Until the cache has turned over, the host chains
are longer by up to 240 / 128 = 1.9 slots on average.

Invalidations of changing classes still wait for the drain, since a walk of
the other class waits until the dead list is empty. With the three classes
in turn back to back (guest page, host entry, second-stage page), the page
walk ends about 26 cycles after its acceptance and its drain of 16 slots
takes 68.8 cycles more, so the host walk starts about 96 cycles after the
page acceptance, about 61 cycles later than the 35 of a quiet engine. The
host walk kills 1.19 slots on average, whose drain of about 5 cycles
delays the second-stage walk by about 2 cycles beyond its drop. The next
page invalidation follows a walk of its own class, whose 16 kills fill the
dead list, so its own kills stay linked. The three take about 29 + 87 + 34
= 150 cycles for 33.2 kills, 4.5 cycles a kill, slower than the 3.96 at
most of release 1.0, and every second page-class walk of such a stream
leaves its kills linked.

During the fill four keys of one host entry are invalidated and missed
again every 1,000 cycles. Under release 1.0 their killed slots stayed in
the host bucket, and walks grew to about 65 steps (review case C15). Here
each walk visits the 4 entries of the key and the N valid entries of other
keys in the bucket at its broadcast. The host entry that the run takes with
this hash is ``h`` = 0x0800 (the first from 0x0800 that shares its bucket
and signature with no key of the fill), in host bucket 64, where N grows
from 0 to at most 17 over the fill and ends at 14, so no such walk visits
more than 21 slots. On a quiet engine such an invalidation takes at most
9 + 2(4 + N) cycles. Under the fill's misses it may also wait for the jobs
queued at its broadcast, at most 16 since a running job keeps its place in
the queue, of at most 14 cycles each, with 2 cycles for the first job's own
read and 1 for the head read after the last job's head write, 227 cycles in
all.

Under misses alone at a fixed memory latency the walks complete in rounds.
Every tracker entry is taken again as soon as it frees, and installs pass
the lookup's install register at most one every 7 cycles, so the 59
installs of a round come 7 cycles apart and are followed by about 224
cycles with none (the ``workload`` run: a round every 637 cycles, 10.80
cycles a miss). A link job takes 7.1 cycles, so during a round the jobs
alone keep the engine busy, and the queue of 16 holds the backlog. A page
invalidation of 16 entries holds the engine for about 21 cycles of walk and
80 to 87 of drain. The engine therefore does not sustain a page
invalidation of 16 entries every 240 cycles without slowing the misses. On
the ``workload`` run's stimulus the misses run 2.5% slower with such
invalidations (11.07 cycles a miss over whole rounds), and on pages that
each hold the 16 entries installed since their last invalidation (the
``inval_load`` run) 19.4% slower (12.89 cycles). Installs that arrive
evenly, one every 10.8 cycles, would leave the engine 39% of its cycles,
at a job of 5.8 cycles, but a fixed-latency stream does not give them. In
the ``steady`` fill the churned invalidations take at most about 40 cycles
of walk and drain in every 1,000, 4% of the engine.

An invalidation accepted while earlier work is pending takes at most its
quiet time of 9 + 2L cycles (12 + 2L for a second-stage page), plus the rest
of the walk ahead of it, 14 cycles for each job queued at its broadcast, 6
for each slot of a dead list that is drained before its walk, and 3. L
counts every slot of its chain at its broadcast, killed slots that are
still linked included. A dead list is drained before the walk when it
belongs to the other class or a job is queued at the broadcast. Otherwise
the walk waits at most for the drain step under way, 6 cycles.

A run of n invalidations of one class accepted back to back on an idle
engine, with no install among them and a wait behind the last, is
therefore accepted in full, wait included, within (9 + 2 L1) + ... + (9 + 2
Ln) cycles of the first acceptance, with 3 more for each second-stage page
among them. No drain step starts while the next invalidation waits at the
command port, so each invalidation of the run is followed by the next
acceptance within its quiet time, 9 + Li cycles when its walk does not
stall, where Li counts every linked slot of the chain, killed slots left
linked included. A walk whose kills all fit on its dead list, or all find
it full, writes no word; when they overflow it, the walk writes the head
and the first slot left linked. Neither can stall. In ``reset_core`` every
one of the 128 invalidations of 1 or 2 entries is of that kind, so each is
held to 9 + 2 cycles as in release 1.0, and in ``steady`` every walk of the
back-to-back run once the first has filled the dead list.

The ``steady`` run times each invalidation from its acceptance to the
acceptance of a wait queued behind it. A timed invalidation must find the
engine idle, with no job, walk, drain or flush pending. The testbench cannot
see the engine, so before each timed invalidation it waits until every MSI
has its outcome and then 240 cycles, the time of a full queue of 16 jobs of
14 cycles with 16 to spare. The drain of the timed invalidation before has
ended by then, since it starts when that walk ends and the refetches that
the walk causes take two memory reads each. After its 48 timed
invalidations the run gives
16 guest-page invalidations of pages with 16 valid entries back to back,
then one wait. It fails when:

* a timed invalidation takes more than 9 + L cycles (12 + L for a
  second-stage page), L being the entries of its bucket in its class that
  are valid at its broadcast, which holds each walk to one read a cycle as
  in release 1.0;
* the walk cycles of all the timed invalidations together exceed their
  slots by more than 5%;
* a churned invalidation takes more than 9 + 2(4 + N) + 227 cycles;
* the back-to-back invalidations and their wait take longer than the bound
  above for a run of n invalidations.

.. list-table::
   :header-rows: 1

   * - figure
     - derived
     - meaning
   * - ``inval_walk_cycles_per_kill``
     - 1.73
     - walk cycles over kills of the timed invalidations, the walk cycles
       of each being its cycles less 9 (12 for a second-stage page)
   * - ``inval_page_walk_cycles_per_kill``
     - 1.25
     - the same for guest pages
   * - ``inval_host_walk_cycles_per_kill``
     - 14.65
     - the same for host entries
   * - ``inval_s2_walk_cycles_per_kill``
     - 1.25
     - the same for second-stage pages
   * - ``inval_chain_slots``
     - 19.1
     - mean valid entries of the bucket of a timed invalidation in its
       class, the slots that its walk visits
   * - ``inval_backtoback_cycles_per_kill``
     - 1.8
     - cycles from the first acceptance of the back-to-back invalidations
       to the acceptance of their wait, over their kills
   * - ``churn_walk_slots``
     - at most 21
     - most slots that a churned invalidation walks, 4 + N

Wait descriptors
~~~~~~~~~~~~~~~~

Commands are executed in order. A wait starts once every earlier command's
kills are written. It then marks every item that has been composed or may
still compose an interrupt: lookups and installs in cycles 2 to 6 of the
pipeline, the output register included, and every entry of the interrupt
queue. A mark leaves with its item, when the interrupt is taken at the port
or when the item ends without an interrupt (a miss or a fault). When no
marked item remains, the completion record is queued to the event stream.
Later commands wait until then. On an idle block with ``evt_ready`` high the
completion record is taken 7 cycles after the wait is accepted.

Parity and error injection
--------------------------

Every macro word carries odd parity. An error in a tag or entry word is
handled as the hit pipeline describes. An error in a second-stage word
drops the line. An error in a reverse-map word flushes the reverse map, as its section
describes. An error in a walk-context word ends the walk with fault reason
10; half 1 is checked only when the host entry has returned, and each bad
half is reported before the fault record. Each detection gives a parity
report, and a sweep reports only the lowest bad way of a set.

An injection packet arms the named array. Its next write stores the word
with the parity bit inverted and disarms it. In the reverse map that is the
next word that an install's link job writes for its own slot. Walks, drains,
the flush and the clear sweep never take it.

Protocol models
---------------

The protocol among lookups, walks, installs, link jobs, kills and
completions was checked in two Murphi models before the tracker, composer
and invalidation engine were written, and checked again after each earlier
redesign of the reverse map (``make model``; Protocol models, in the model
folder's notes, gives the sizes and run times). The message model has one rule for
each message among lookup, slot lookup, second-stage lookup and fill, guest
and host fetch, install, kill, broadcast, slot configuration and wait, with
2 keys, 2 walks and 2 shadow slots, and treats a message that a state does
not expect as an error. The pipeline model steps the tracker, the two-cycle
install, the broadcast, the link engine with its queue of jobs and walks,
the chain walk and the shared array port one cycle at a time. It has 2
shadow slots and 2 keys whose host entries share a bucket, with equal
signatures in one start state and different ones in the other. Both models
check that a key has at most one valid copy, that no entry, line or
interrupt holds data older than the last completion covers, and that each
MSI gets one outcome. The pipeline model also checks the chains after every
job: no chain has a cycle, no link names a slot whose word was rewritten
since the link was recorded, each linked slot is in exactly the chain of its
bucket in each class, and links are mutual. It requires every role check of
a job or a walk to pass, since without errors a flush is never justified.
Neither model checks liveness or parity errors, so the flush is not
modelled. The pipeline model has one domain, no third slot or key and no
third MSI in flight.

The pipeline model showed that a wait which counted only interrupts already
composed could complete while a hit that had read the tags before the kill
was still being composed. The wait therefore marks every item from the tag
compare to the output register, as the section on waits states.

It also showed that a walk can kill an entry outside its bucket. An install
written after the broadcast writes its tag at once, but its job waits
behind the walk, so the slot's word still names the key that the slot held
before. When that key has the walk's bucket and signature, the walk kills
the new entry, which is then refetched. With the job of an install written
in the broadcast cycle ahead of the walk, the install's same-cycle compare
decides nothing at the model's size. With that job behind the walk, the
compare is what keeps an install of old data written in that cycle out of
the shadow cache, and both orders pass.

The reverse map of this section needs 3 shadow slots for a splice with kept
slots on both sides, for two adjacent kills with a kept slot after them and
for a drain step whose neighbour waits on the same dead list. At that size
with 3 keys the pipeline model does not finish within five minutes, so the
reverse map is checked in two parts. The pipeline model keeps 2 shadow
slots and 2 keys and takes the splice of killed slots, the dead lists, the
drain, the walk's treatment of a slot whose job is queued, the drop of a
queued kill by an install of its slot and the early read of the next job's
word, with one parity kill on a quiet engine so that a splice can meet a
link job. Its software waits for each completion, so in ``make model`` no
walk meets a pending drain there. A variant that queues a second
invalidation before the wait reaches a walk ahead of a drain and a walk
waiting for one, and passed in 1,761 s, too long for ``make model``. A
third model, of the chains alone, has 3 shadow slots and 3 keys without
timing or data. Two of its keys fall in one page bucket with the same
signature, and the host entries fall in two host buckets. Jobs, walk steps,
drain steps and kills interleave in it with installs and invalidations of
both classes, so that walks of one class follow each other ahead of their
drain. It has no parity kill, which took it past five minutes, and a kill
that finds its dead list full leaves the same state, a linked slot with no
entry. The pipeline model gives a dead list 1 place and the chain model 2,
so that kills that find it full are reached. Besides the checks above,
these models check that:

* a slot on a dead list is in no chain of the class of that list, and no
  walk writes its word;
* no job, and no walk of the other class, starts while a dead list is not
  empty, while a walk of the same class may start before the drain;
* a kill that finds its dead list full leaves its slot linked in both
  chains, and later walks decide it like any other slot;
* no job, walk or drain step reads a free word as a neighbour, and no walk
  reaches a slot on the dead list of its own class;
* when an invalidation completes, no valid entry written before its
  broadcast holds its key;
* after every operation the links are mutual and acyclic and name no free
  word, leaving aside the stale fields of slots on a dead list, and exactly
  one slot of each chain that is not empty has first 1.

That a slot which a walk keeps has a job queued or a signature that differs
is the walk's own decision rule in the models, not a separate check. The
head read after the last head write and the walk's last writes before the
next operation are single steps in the models, so removing them cannot be
shown there. The link queue's room rule, the flush and the walk's kill
queue are not modelled, nor is the command port, so the hang of the sixth
review's E4 lies outside them, and neither model checks liveness. Each
other new rule is removed once, and the check that then fails is recorded
in the model folder's notes. The models found no counterexample, before the
dead lists moved into flops or after, with the rules of the sixth review
(``make model``: 1,197,551 states of the pipeline model in 264 s and
4,454,428 of the chain model in 71 s). The models' jobs and drain steps take
5 cycles, and were not checked again against the registered merge of the
link engine. Their covered cases become testbench
cases of the invalidation engine: an install that takes a killed slot in
the cycle the walk decides it, and one a cycle later while the kill waits;
two entries of one host bucket and signature killed together with one
refetched before the drain; two installs into one slot back to back; kills
of the head, the tail and the middle of a chain; two entries of one page
killed together; an install written before the broadcast whose job is
still queued when the walk is due; and walks of one class back to back
that fill the dead list, followed by a walk of one of their buckets and one
of the other class.

Each rule that the models guard was also removed once, and a check then
failed: the second-stage port hold, keys written when first obtained, the
install's stale check, the replay after an install, written-key matching,
the restart from the slot lookup, the faults given to followers, the walk's
wait for earlier jobs, the head left after the unlink, the unlink from both
chains, each neighbour update and the role checks' exception for a slot
reinstalled first into its own bucket. The wait of later jobs for a walk is
not guarded at 2 slots and 2 keys, because no chain of the model then holds
two keys in a class where a slot can move to another bucket. The model of 3
slots and 3 keys must guard it.
