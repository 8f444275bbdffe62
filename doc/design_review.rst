Carnelian-IRU design review
===========================

The plan was reviewed five times, each time from the requirements and the
plan alone. The first round worked through the original plan (R1 to R12),
the second through the plan with its first fixes (C1 to C5), the third
through the specification as written here (S1 to S13, M1 to M7), the fourth
through the reverse map as redesigned after C5 (C6 to C15), and the fifth
through the third reverse map (D1 to D14). Every finding below was shown
with a failing case. The fix is now part of the specification or of the
interface, and the last column names the testbench run, model or layout run
that covers it. The redesigned reverse map of C5 and the fixes of C6 to C15
are built, and their runs pass in the release run release-b. Kills still
come slower than one a cycle where a chain holds other keys' slots, which
signoff/pending lists as kill_rate. The third reverse map and the fixes of
D1 to D14 were built at ff23883, and the testbench written for them found
four more faults in the design itself (B1 to B4, under First build of the
third reverse map). Their fixes, the dead lists in flops and the drain
behind walks of the same class, were reviewed a sixth time (E1 to E4 and
the minor findings after them). The fixes of B1 to B4 and E1 to E4 are
built at 545ae74, on which all twelve bench runs pass, with the merge of
B3 taken another way. Bench runs are named by their ``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A slot killed and reinstalled into its own chain links to itself, and
       a later invalidation of that chain never ends.
     - serious
     - Install counts in each reverse-map word and in each link; a count
       mismatch, a bucket mismatch or 64 steps send the walk to a sweep.
     - ``inval`` (kill, reinstall and invalidate one slot); pipeline model
       with one slot reused
   * - R2
     - A walk that holds a second-stage translation waits on the address
       channel while that translation is invalidated, and installs through
       the old page.
     - serious
     - Keys written when first obtained; the line is dropped under a held
       cache port before the broadcast; stale walks never fill.
     - ``order`` (``axi_arready`` held low across a second-stage
       invalidation); message model
   * - R3
     - An install composed before a broadcast is written after the chain
       head is read.
     - serious
     - The tracker entry stays allocated until the install is written, and
       the install checks the stale bit and a same-cycle broadcast in its
       write cycle.
     - ``inval`` (back-to-back installs against an invalidation of their
       page); pipeline model
   * - R4
     - A wait completes while interrupts composed from the old entry still
       wait at the interrupt port.
     - serious
     - The completion waits for every interrupt composed before the kills.
     - ``order`` (``irq_ready`` low across an invalidation and a wait)
   * - R5
     - A stale walk reissues with its own ID and takes the old beat as the
       new data.
     - serious
     - One read per walk outstanding; a stale walk reissues only after its
       beat has returned and been dropped.
     - ``order`` (walks made stale during each read, beats reordered)
   * - R6
     - After a core reset alone, valid entries survive that no chain
       reaches; the kit's RAM models OR each write into the old word.
     - serious
     - A clear sweep after each core reset; the project's own macro models
       with a plain overwrite.
     - ``reset_core`` (invalidation of a key installed before the reset, and
       of every page bucket within the time of a chain)
   * - R7
     - A table base changes while walks and entries built from the old
       table survive.
     - serious
     - A table-base write is a domain invalidation (all for the host table),
       written in its broadcast cycle.
     - ``inval`` (each table base changed with walks in flight)
   * - R8
     - The walk-context word cannot hold the MSI payload with walk state and
       parity.
     - serious
     - The key stays in the tracker; the context holds the requester ID and
       the guest fields, with parity per half.
     - specification, Walks (field map); ``parity`` (walk-context injection)
   * - R9
     - The reverse-map check in series with the next read misses one kill a
       cycle.
     - serious
     - The next read is issued from the raw link and discarded a cycle
       later if the checks fail.
     - placed timing of the reverse-map loop (run record)
   * - R10
     - The second-stage tag does not fit 46 bits with a 16-bit domain ID.
     - minor
     - The tag holds the 4-bit domain slot.
     - specification, Walks (field map)
   * - R11
     - 256 buckets per class make 9,216 head flops, past the area and scan
       budgets.
     - minor
     - 64 buckets per class.
     - cell count at synthesis and the scan chain report
   * - R12
     - A ready input that drives pipeline enables misses its port budget.
     - minor
     - Every ready input is registered at its port behind a skid buffer.
     - placed port timing (run record)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - A second-stage fill waiting for the cache port is written in the
       broadcast cycle, after the line was dropped, and a restarted walk hits
       the old line.
     - serious
     - The cache port is held from the first drop until the broadcast has
       set the stale bits; a fill carries its own stale flag, set by its
       walk's stale bit after the request and by any drop that covers it
       while it waits; a table-base change drops its lines before the
       broadcast.
     - ``order`` (second-stage invalidation with the address channel held);
       ``inval`` (table bases changed); ``s2fill`` (slot configurations
       across the descriptor beat); message model
   * - C2
     - A sweep clears the chain head after it ends, losing an entry
       installed into the bucket during the sweep.
     - serious
     - The head is cleared before the sweep's first read.
     - pipeline model; ``parity`` (an install into the bucket of a chain
       walk that a corrupt word sent to a flush, then an invalidation of it)
   * - C3
     - A narrow install count wraps, and a chain walk follows a reused slot
       into another bucket and misses live entries.
     - serious
     - Each slot records its own bucket, and a walk that reaches a slot of
       another bucket sweeps; counts of 4 bits, and 64 steps at most.
     - ``inval`` (kill, reinstall and invalidate one slot); pipeline model
   * - C4
     - A lookup that reads the tags just before the install of its key
       starts a second walk, and the two copies are merged by the way
       select.
     - serious
     - Lookups in cycles 2 to 5 with the installed key are marked and
       replayed.
     - ``inval`` (MSIs that read the tags around the install of their key)
   * - C5
     - Links to reused slots are never removed, so once the cache has
       turned over, most chain walks meet a reused slot and sweep 256
       rows, far from one kill a cycle.
     - serious
     - Built as doubly linked chains, in which each install unlinks its
       victim, so a walk never meets a reused slot and no sweep runs
       except after an error (fourth review, C6 to C15). Open in part:
       a killed slot stays in its chains until it is reused, and a chain
       holds every key of its bucket, so kills come at 3.96 cycles each
       in ``steady`` (release-b), listed as ``kill_rate``.
     - ``sweep`` (a chain that passed a reused slot: 17 cycles for 8 kills,
       273 before the doubly linked chains); ``steady`` (48 invalidations
       after every slot has been reused, each within 9 cycles, 12 for a
       second-stage page, and one a slot of its chain)

Third review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A wait does not count the interrupt held in the output register.
     - serious
     - The wait counts the output register and the queue.
     - ``order`` (``irq_ready`` low across an invalidation and a wait)
   * - S2
     - A wait counts a lookup that later becomes a miss or a fault, and
       never completes.
     - serious
     - The wait marks the items from the tag compare to the output
       register, and a mark leaves with its item, interrupt or not.
     - pipeline model (wait marking); ``parity`` (a wait at 12 offsets
       across an entry parity error, faults and misses)
   * - S3
     - Lookups already in flight overfill the replay buffer.
     - serious
     - Admission by credit; a replay keeps its own entry.
     - ``stress`` (full tracker)
   * - S4
     - A fault record has no room at a held event port, and the pipeline
       cannot stop.
     - serious
     - Each item reserves event room when it enters.
     - ``order`` (events held at the port)
   * - S5
     - Followers of a faulting walk each start a walk of their own, and one
       faulting device starves the block.
     - serious
     - Followers get the walk's fault record with their own requester ID.
     - message model (follower faults); ``lookup`` (sixteen followers with
       their own requester IDs on each of four faulting walks)
   * - S6
     - Every free wakes every parked full-tracker miss, and replays take the
       array port.
     - serious
     - Each free wakes the oldest and reserves an entry for it.
     - ``stress`` (full tracker)
   * - S7
     - Unrelated host-entry invalidations stale every walk whose key is not
       yet written, a livelock.
     - serious
     - Broadcasts match written keys only.
     - message model (written-key matching, with its mutant); ``order`` (a
       host-entry invalidation of an entry's earlier key before its new walk
       has written its own)
   * - S8
     - A walk restarted after a slot is reconfigured keeps the old slot and
       page.
     - serious
     - A stale walk restarts from the slot lookup.
     - ``inval`` (table bases and a domain ID changed with walks in
       flight, and a slot configured while walks wait for the second-stage
       port); message model (slot configuration)
   * - S9
     - A domain ID in two slots leaves a second-stage line of the other
       slot after its invalidation.
     - serious
     - A second-stage invalidation drops the page in every slot; a slot
       change drops every slot with the old or new domain ID.
     - ``lookup`` (one domain ID in two slots, an invalidation, then the
       lower slot made invalid); the stale line itself cannot be made from
       the ports
   * - S10
     - Two walks fill one page into two ways, and the drop clears one.
     - serious
     - A fill overwrites the way that holds the page; a drop clears every
       matching way.
     - ``order`` (two walks of one page with both descriptor reads
       outstanding, then a remap and invalidation)
   * - S11
     - A bad-parity tag in another way turns a hit into a miss and makes a
       second copy.
     - serious
     - Ways with bad tag parity are ignored and killed.
     - ``parity`` (a bad tag written by an install and by a kill while
       another way of the set hits)
   * - S12
     - A beat of a read from before a core reset reaches the new walk of
       the same ID.
     - serious
     - The AXI slave is reset with ``rst_n`` (integration notes); beats with
       no read outstanding are dropped.
     - ``reset_core`` (beats of forgotten reads delivered after the
       release)
   * - S13
     - A transfer at the reset edge is taken while the logic resets; a
       fabric reset's copy leaks a credit in the core.
     - serious
     - Valid and ready outputs, ``msi_ready`` included, fall with the
       asynchronous reset; the fabric reset's copy into the core is
       synchronized on both edges.
     - ``reset_min``, ``reset_sweep``
   * - M1
     - ``axi_arprot`` value and its description disagree.
     - minor
     - 3'b010, unprivileged, non-secure, data.
     - Carnelian-IRU interface, Ports
   * - M2
     - The walk context holds a field that nothing uses.
     - minor
     - Removed; the report names the half.
     - specification, Walks
   * - M3
     - Two reverse-map chain classes hold the same key.
     - minor
     - Merged into one guest-page class; the bits went to 4-bit counts.
     - specification, Reverse map
   * - M4
     - Most invalidations end in a sweep under steady misses.
     - minor
     - Cost stated; sweeps read the reverse map only, not the array port.
     - specification, Reverse map; ``sweep`` and ``steady`` (chains that
       passed reused slots, walked one slot a cycle)
   * - M5
     - The miss rate assumes cached second-stage translations.
     - minor
     - Condition stated.
     - ``workload``
   * - M6
     - The release time of a FIFO side is wrong when the other pin releases
       last.
     - minor
     - Corrected.
     - ``reset_min``
   * - M7
     - A host table change drops second-stage lines needlessly.
     - minor
     - It no longer drops them.
     - ``inval`` (table bases changed)

Fourth review
-------------

The fourth review took the doubly linked chains, the link engine, the chain
walk and the flush of the specification's Reverse map section, with the
array port, installs, invalidation, parity and the clear sweep that they
depend on. Slots are written (way, set). The fixes below were taken into the
specification as proposed, except C15, for which the specification states
the cost and the victim choice is unchanged. The runs named in the last column
were written after the review and pass in the release run release-b.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C6
     - The link job's check rejects a legal old head. The old head of the
       new bucket holds first 1 and the bucket in the field that the job
       replaces, not the job's slot, so every install into an occupied
       bucket flushes the whole cache. Read as "the old head must be
       first", the check still fails on a legal reinstall. Slot (2,17) is
       the newest member of page bucket 40, with next (5,90). Seven
       installs of other buckets follow into set 17, and the eighth, with
       no install into bucket 40 in between, is another key of the same
       page and takes (2,17) again. After the unlink (5,90) is the head,
       but its word as read still shows previous (2,17) and first 0, and
       the job flushes.
     - serious
     - Check each word against its role, with the unlink's updates merged
       first. A previous slot's next and a next slot's previous must name
       the slot, an old head must be first in its bucket, and when the slot
       is first, its old bucket's head must name it. The walk also checks
       that each word's previous field names the slot that it came from
       (the bucket for the first), discarded a cycle later like parity.
     - ``sweep`` (a slot that heads its bucket with a next slot, reused by a
       key of another page of the bucket after seven installs into its set,
       and a victim whose next slot is the same in both classes, each without
       a reverse-map report, then invalidations after which exactly their
       keys refetch); ``steady`` (4,096 installs into occupied buckets with no
       flush); pipeline model, to be written, with 3 slots and 2 buckets of
       each class, checking every chain after every job
   * - C7
     - Two kills meet at cycle 0 and neither has a place to wait. A page
       walk kills (2,40) and (5,41) in consecutive steps while a lookup of
       key X finds bad entry parity in (1,9) and asks for its kill in the
       same cycle. Cycle 0 takes one kill, and the walk reads on. If the
       walk's kill is lost, (2,40) keeps the invalidated entry after the
       wait completes. If the parity kill is lost, X misses, walks and
       installs a second valid copy of X in set 9. A tag-parity kill in
       cycle 2 and an entry-parity kill in cycle 4 of two lookups collide
       in the same way.
     - serious
     - Kills from the pipeline wait in a queue with a place for every kill
       that the lookups in flight can still ask for, and take cycle 0 ahead
       of the walk. The walk's kill waits in a register, and the walk
       issues no read while it is full, so it loses one cycle for each
       parity kill and none otherwise. A wait counts held kills as
       unwritten, and a configuration's tag sweep starts only after every
       earlier walk has ended.
     - ``parity`` (entry and tag parity injections on keys of other sets,
       met by a walk that kills 8 entries in consecutive steps, the lookup
       moved over 12 cycles; every key of the page refetches, and the bad
       key refetches once and then hits)
   * - C8
     - The queue's room counts installs, but a walk also takes a place in
       it. Jobs J1 and J2 wait behind a running job, and installs I3 and I4
       are accepted into the last two places. An invalidation broadcasts and
       its walk takes the third place. I3 and I4 then write the array with
       unrelated keys and need places four and five. An accepted install
       cannot stop, so a job is lost, and its slot holds the new key while
       its word still links the old buckets. An invalidation of the new key
       walks its bucket, misses the slot and leaves the entry valid.
     - serious
     - The walk takes no place in the queue. At its broadcast it records
       how many jobs are ahead of it and starts when they have finished,
       while later jobs wait in the queue. A broadcast that needs a chain
       walk waits until the previous walk has ended, so at most one walk is
       pending.
     - ``sweep`` (four installs released into the link queue while a walk
       over 64 slots of one page holds the engine, a host-entry invalidation
       moved over 7 cycles behind them; every key installed is then
       invalidated by page or by host entry, and each refetches)
   * - C9
     - An install dropped at its array write still queues a job, since the
       Link engine section has every array write of an install queue one.
       Slot (3,17) holds key A, linked in page bucket 12. A walk of key B in
       set 17 is made stale by a broadcast, and its install reaches its
       array write with (3,17) as the victim and is dropped. Its job unlinks
       (3,17) from A's chains and links it into B's buckets while the tag
       still holds A. An invalidation of A's page walks bucket 12, misses
       the slot, and A survives.
     - serious
     - An install dropped in its array write cycle writes no macro, queues
       no job and gives back its place in the queue.
     - ``inval`` (key A with the round-robin pointer on its way after seven
       installs into its set, then a walk of key B in that set whose install
       meets a broadcast of B's page moved over 8 cycles; A's page or host
       entry is then invalidated, and A's next MSI must refetch)
   * - C10
     - Rotation keeps the number of ones, so a signature always has the
       parity of its bucket. Only 64 signatures occur in a bucket, and each
       pair of bucket and signature is shared by 8 values of a 16-bit host
       key, not 4 (h and h XOR 0x3FFF always share it). Extra kills are
       15/64 for each invalidation, about one refetch in four, not one in
       eight.
     - minor
     - Multiply group i by x to the power i in GF(2^7), with the polynomial
       x^7 + x + 1, before the XOR. This costs a few XOR gates for each
       group, and each pair is then shared by exactly 4 host keys.
     - ``steady`` (the bench's hash, as specified, gives each of the 16,384
       pairs of bucket and signature to exactly 4 of the 65,536 host keys,
       and extra kills are checked entry by entry against it)
   * - C11
     - The Array port section still has the reverse-map macros written only
       in the array write of an install, a kill or the clear sweep, while
       the link engine and the flush now write them in their own cycles.
       Taken literally, an install writes a reverse-map word in a cycle in
       which the engine may use the same single-port macro. The clear sweep
       writes reverse-map words with valid 0, a field that they do not
       have, and the Flush section calls the flush the only sweep of the
       reverse map.
     - minor
     - Array port names the tag and entry macros only. The reverse-map
       macros are written by the link engine, the flush and the clear
       sweep, which writes linked 0 with correct parity. The flush is the
       only sweep of the reverse map apart from the clear sweep.
     - specification text
   * - C12
     - A job takes 5 cycles only when all seven words lie in different ways,
       which is 2% of jobs with random ways. Counting one more cycle for each
       further access to one macro, in the reads after the own word and in
       the writes, the mean is 7.6 cycles and 19% of jobs take 9 or more. At
       one install every 10 cycles the engine is 76% busy before any walk,
       and walks of about 19 cycles back up installs once invalidations
       exceed about one every 80 cycles.
     - minor
     - State the mean job time and the share of the engine left for walks.
       The two old heads, known from the flops, can be read in the cycle of
       the own word when their ways differ from it.
     - ``workload`` with invalidations at one every 40, 80 and 160 cycles,
       to be written, measuring cycles per job and install stall cycles
   * - C13
     - The order of a job against a walk is given for jobs queued before and
       after the broadcast, not in its cycle. An engine that enters a job a
       cycle after its array write puts the job of an install of key A,
       written in the cycle before A's broadcast and so neither stale nor
       compared, beside the walk in the broadcast cycle. If the walk goes
       first it misses the slot.
     - minor
     - Order by the install's array write. A job written before the
       broadcast cycle is ahead of the walk. One written in that cycle or
       later may go either side, because a matching install is dropped.
     - ``inval`` (six installs of a page against the invalidation of the
       page, the broadcast moved a cycle at a time over 14 offsets, each
       followed by a wait and MSIs of the keys, which must carry the new
       data)
   * - C14
     - The flush completes "an invalidation that meets" it without saying
       which, and its tag sweep has no place in the order of cycle 0. If the
       sweep yields to installs and an invalidation broadcast during the
       flush is completed with it, an install of that key written into a
       set after the sweep had passed it, and before the broadcast,
       survives.
     - minor
     - The flush completes the invalidation that found the error and the
       walk pending when it starts. Later broadcasts walk after the flush.
       Its tag sweep takes cycle 0 after the clear sweep and ahead of every
       kill and install.
     - ``parity`` (a reverse-map injection that flushes with a second
       invalidation pending and a third broadcast during the flush after a
       walk of its key has read the old data; the second key refetches, and
       neither gives old data after the wait)
   * - C15
     - A killed slot stays in its chains until round robin reuses it, after
       4.5 installs into its set on average, or 11,500 cycles at one miss
       every 10 cycles. A host entry with 4 entries that is invalidated and
       missed again every 1,000 cycles collects about 45 dead slots in its
       bucket.
       Each of its walks then takes about 65 steps and 50 kills for 4
       entries, and the kills of dead slots keep lookups from the array
       port. Kills still come one a cycle, but entries are found far more
       slowly.
     - minor
     - Prefer a way that the leader's miss saw invalid over the round-robin
       victim, so that a killed slot usually takes its own key's refetch
       back into its bucket. Otherwise state this cost beside the chain
       length.
     - ``steady`` (4 keys of one host entry invalidated and missed again
       every 1,000 cycles under one miss every 10.9 cycles, each
       invalidation timed with the slots of its bucket: 17 cycles with 4
       slots at the first, 53 with about 39 at the last)

The following cases were worked through the reverse map without a fault:

* An install and a kill on one chain in one cycle. The array port takes the
  kill and the install waits, and the install's job waits for the walk.
* An install whose victim is the slot that a walk is reading. The walk may
  kill the new entry, which costs one refetch, and the job later moves the
  slot to its new buckets.
* A kill that empties a bucket. A kill unlinks nothing, and the unlink of a
  bucket's last member copies next valid 0 into the head.
* A parity error in the middle of a chain. The read issued from the bad
  word is discarded, the flush kills every way, and the jobs that it
  discards belong to slots written before its tag sweep.
* A core reset during a walk or a job. The reset clears the heads and the
  queue, and the clear sweep empties every word and tag.
* An install written in the broadcast cycle. A matching key is dropped, and
  the job of any other key is safe on either side of the walk (C13 gives the
  order to state).
* Neighbours shared across the classes, such as a victim whose page next is
  also its host previous. The updates touch different fields and merge into
  one write.
* A full link queue. Installs wait at acceptance, and nothing that a job or
  a walk waits for needs an install, so the wait cannot close a loop.
* The head flops (3,072, each valid and an 11-bit slot) and the word's
  fields (63 bits and parity).
* Completion of invalidations and waits after a walk or a flush, given C7's
  rule that held kills count as unwritten.

Fifth review
------------

The fifth review took the third reverse map of the specification, in which
a walk splices each slot that it kills onto a dead list and a drain unlinks
it from its other chain, with the floorplan's section Chain heads. It
worked the commonest cases first: installs, a walk with kills and kept
slots, the drain, and an invalidation under misses. Cases are written with
slots as (way, set). The serious findings are D1 to D4 and the minor ones
D5 to D14. Every fix below is in the specification or the floorplan. D8 is
taken in part, as its row says.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - Page bucket b holds A (2,10) and then K (2,40) as its tail, and a
       walk keeps A and kills K. The decision of K leaves two writes for
       macro 2, K's dead-list word and A's next valid 0, and the walk reads
       nothing more, so A's write has no cycle in which to be made. Either
       the engine hangs, or the drain takes the register and A's write is
       lost. A then still names K, which the drain writes free, and the next
       walk of b fails its role check on K and flushes the whole cache.
     - serious
     - When the chain ends, every write still waiting is made in the cycles
       that follow, one a macro a cycle and all macros in parallel. The walk
       ends with its last write, and the drain's and any job's accesses come
       after it. A chain of L slots still takes at most 2L cycles of walk.
     - ``inval`` (a page key whose only entry is the tail of a chain of two
       in one way, both first installs of fresh sets, is invalidated, then
       the host entry of the killed slot's host neighbour and the page
       bucket again; no reverse-map report, and exactly the matching entries
       refetch); pipeline model (links mutual and naming no free word after every
       walk and drain)
   * - D2
     - The timed bound of 9 + 2L leaves out the drain. A page invalidation
       that kills 16 of 20 slots is followed at once by a timed one, whose
       walk waits about 69 cycles for the drain and takes about 85 cycles
       against 49. The comparison with release 1.0 gave quiet figures only,
       while back to back each page invalidation holds the engine for about
       91 cycles, 5.7 a kill against at most 3.05 in release 1.0.
     - serious
     - A timed invalidation must find the engine idle, and the testbench
       waits 240 cycles after the last outcome to ensure it (a full queue of
       16 jobs of 14 cycles, and 16 more). The steady run's measurement and
       its earlier pass rules stay. Added are a bound for an invalidation
       accepted with work pending (the rest of the walk ahead, 6 cycles for
       each slot that walk killed, 14 for each job queued at the broadcast,
       and 3) and the bound that follows for a run of n back-to-back
       invalidations. The figures now include back-to-back rows (page 5.7,
       host 20.6, all classes 6.2 cycles a kill). They state that, back to
       back, guest-page and second-stage invalidations kill at most 54% and
       62% as fast as in release 1.0. A faster drain with overlapped steps
       was not taken, because it would change the order of operations that
       the model of D3 checks.
     - ``steady`` (16 guest-page invalidations of 16 entries each back to
       back, then one wait, within the bound for a run, and
       ``inval_backtoback_cycles_per_kill`` against its derived 5.5; timed
       invalidations after the 240-cycle spacing); ``reset_core`` (128 page
       invalidations back to back within the same bound)
   * - D3
     - The splice of killed slots, the dead lists, the drain, the walk's
       kept slot and the drop of a queued kill were not model-checked,
       though the requirements ask for the protocol to be checked before
       its RTL. The pipeline model's 2 shadow slots cannot reach any of
       them. A splice with kept slots on both sides, two adjacent kills
       with a kept slot after them, and a drain step whose neighbour waits
       on the same dead list each need 3.
     - serious
     - The specification (Protocol models) requires these rules to be
       model-checked with 3 shadow slots and 3 keys, two of them in one page
       bucket with one signature and host entries in two host buckets, with
       checks that dead lists are empty when a walk starts, that no job,
       walk or drain reads a free word or a word on its own class's dead
       list, that no entry older than the broadcast keeps the key at
       completion, and that links are mutual and acyclic and name no free
       word. The pipeline model at that size ran past five minutes, so it
       keeps 2 slots and 2 keys with the new rules and one parity kill, and
       a chain model without timing takes 3 slots and 3 keys. Each new rule
       that the models hold is removed once and the failing check recorded.
     - pipeline and chain models (``make model``), no counterexample; their
       covered cases are cases of ``inval``: an install over the slot of a
       killed entry moved over 12 offsets around the walk's decision, two
       entries of one host entry killed with one missed again during the
       drain and a page walk behind, nine installs into one set, kills of
       the head, middle and tail of a host chain, two entries of one page
       killed together, and an install whose job is queued at the broadcast
   * - D4
     - The rule that took ``WALK_ENTRIES`` nearest 85,000 cells turns
       against the miss goal once the engine adds its cells. Taken at the
       floorplan's 98,147 cells, it takes about 21 entries off 59, leaving
       38, at about 636 cells an entry. Misses then complete one every
       638.38 / 38 = 16.8 cycles, against the goal's one about every 10 and
       the workload's install every 10.8. The floorplan meanwhile counted
       59 entries, so the two documents disagreed.
     - serious
     - ``WALK_ENTRIES`` is fixed at 59, the value of release 1.0, and is
       never lowered to save cells. The interval is the miss occupancy over
       the entries, 10.82 cycles at 59, so fewer entries would lengthen it.
       The cells are paid in the count, about 96,200 with the heads chosen
       in D14, within the limit of 113,000. Only a count above that limit
       would lower it.
     - ``workload`` (``walk_entries`` 59 and the miss interval, against the
       goal of 640); the cell count of the first synthesis of the third
       reverse map at 59 walk entries
   * - D5
     - The jobs' share of the engine left out the 2 cycles of a job that
       starts on an idle engine. At one install every 10.8 cycles it is
       0.61, not 0.54. A page invalidation of 16 entries then holds the
       engine for about 93 cycles, in which 8.6 installs arrive with no job
       queued and 13 with 8, so the queue of 8 fills and installs wait,
       holding their walk entries.
     - minor
     - The share is derived with the idle start. The link queue holds 16
       jobs, so installs find room behind such an invalidation and its
       drain. That holds for installs that arrive evenly; the rounds of a
       fixed-latency stream overload the engine, and the misses then run
       slower than the 1% allows (specification, section Expected walks).
       The miss is listed in the pending list of both grades.
     - ``workload`` (a second miss phase with a page invalidation of 16
       cached entries every 240 cycles, miss interval within 1% of the first
       phase's: fails); ``inval_load`` (fails)
   * - D6
     - The extra kills of a host invalidation were taken as 8 slots with a
       chance of 1/128 each. The 8-bit hash and the signature fix ``h`` up
       to one alias, ``h`` XOR 0x31C5, so a host walk makes an extra kill
       only when an alias of ``h`` is cached.
     - minor
     - The alias rule is stated. With the host class at 128 buckets (D14)
       each pair is shared by 4 host entries, ``h`` and ``h`` XOR 0x31C5,
       0x5DF2 and 0x6C37, which gives about 0.09 extra kills a host
       invalidation for entries spread over all host entries and 0.19 for
       the steady fill.
     - ``steady`` (host entry 0x0123 and its three aliases installed, and a
       host invalidation of 0x0123 kills those four entries and no other;
       extra kills checked entry by entry)
   * - D7
     - The rationale said that each pair of bucket and signature is shared
       by 4 values of ``h`` with the weights ``x^(2i)``. Enumeration gives 32
       for 15 of the 16 primitive polynomials and 64 for ``x^8 + x^7 + x^2 +
       x + 1``. The claims about ``x^(3i)`` and the examples hold.
     - minor
     - Corrected.
     - ``steady`` (the bench's hash against the stated examples and
       sharing)
   * - D8
     - The specification said that its count reproduces release 1.0's
       measured figures within about 10%. It does for three figures, and
       is off by 11%, 15% and 19% for host entries, second-stage pages and
       extra kills. The finding took the second-stage gap as about 8.5
       cycles an invalidation that the count leaves out, which would break
       the 5% rule on 16 invalidations.
     - minor
     - The agreement is stated figure by figure, with what the count leaves
       out: the draw of 16 keys a class and about 2 extra kills in all, and
       the killed slots that stayed linked in release 1.0. The cause of the
       gap in the finding is not taken. Release 1.0 measured at most 12
       cycles beyond the chain for every second-stage invalidation,
       whatever its chain, so no fixed 8.5 cycles exist. The 5% rule
       compares each walk with its own chain, so the draw of keys does not
       enter it.
     - ``steady`` (walk cycles against slots printed for each class, and the
       5% rule over all timed walks)
   * - D9
     - The churned invalidation's bound of 9 + 2(4 + N) + 114 counted 8
       queued jobs. A running job that has left the queue makes 9 ahead,
       the first may start on an idle engine (2 cycles), and the walk needs
       a head read after the last job's head write (1 cycle).
     - minor
     - A job keeps its place in the queue until it has ended, so at most 16
       are ahead. The bound is 9 + 2(4 + N) + 16 x 14 + 2 + 1, that is
       9 + 2(4 + N) + 227.
     - ``steady`` (churn check against the restated bound); ``sweep`` (a
       host invalidation behind a walk of 64 kept slots, with 16 installs
       released during that walk, held to 9 + 2L + 16 x 14 + 3)
   * - D10
     - The job's link left the old head's first bit as it was, so the next
       walk of the bucket would find two first slots and flush. The walk's
       write of a killed slot left its next valid unstated.
     - minor
     - The old head's first bit is cleared, and a killed slot's next slot
       and next valid take the dead-list head and its valid bit.
     - pipeline model (exactly one slot of each chain that is not empty has
       first 1)
   * - D11
     - The walk checked only parity and the previous field, so a free word,
       or a word on the walk's own dead list, whose old fields happened to
       fit would pass. Free words had unused fields.
     - minor
     - The walk also requires linked 1 and chain fields in its class. A
       free word is zero but for its parity bit. The case needs an error
       that is not a parity error, so it cannot be made from the ports.
     - pipeline model (no walk reads a free word or a word on its own
       class's dead list)
   * - D12
     - The flush's place among the operations was unstated: whether a
       walk, job or command that arrives during it waits, which sweep ends
       it, and when the invalidations that it completes count as written
       for a wait. No failing case was found.
     - minor
     - The flush is a fourth operation of the engine and runs whole. Jobs,
       walks, drains and later commands that need the engine wait for it. It
       ends when every word is free, the tag sweep has passed every set and
       its report has left, and its kills count as written at its end.
     - ``parity`` (a reverse-map injection that a link job meets, then a
       host invalidation, a page invalidation and two waits sent during the
       flush at six offsets; completions in order, every entry missed once)
   * - D13
     - A lookup reads set s, finds bad tag parity in way w, and an install
       writes a new entry into (w, s) in the next cycle. The lookup's kill
       reaches cycle 0 after the install and kills the new entry, which is
       refetched. An entry parity kill does the same a few cycles later.
     - minor
     - A kill from the pipeline leaves out every way that an install has
       written in its set since the lookup read the tags, as the walk's
       kill queue does.
     - ``parity`` (a bad tag or entry in one way, then an install into
       that way moved over 12 offsets each around the reading lookup; the
       new entry must hit)
   * - D14
     - The floorplan's derivation left out four checks. The starting
       utilization is 63.84% in release 1.0 and 66.8% with 256 buckets a
       class, against 62%. The rows keep a margin of 0.6 points, about 200
       um2, below the 300 um2 estimate of the unsynthesized engine. The
       head placement had no coordinates to check. The walk's one-cycle
       loop had no timing derivation.
     - minor
     - Derived again at the frozen outline. The 62% is missed by every
       bucket count with 59 walk entries, release 1.0 included, and the
       rows are held to 62% after layout with the unsynthesized logic
       (now 450 um2 with the queue of D5) at twice its estimate. 256
       buckets a class pass by 35 um2 as estimated and fail at twice, so
       the page class keeps 256 and the host class takes 128: 96,192
       cells, 65.8% starting utilization, 61.0% of the rows at twice the
       estimate, 1,866 flops a chain. The head regions are given in
       coordinates. The loop's budget (553 ps after the macro's access) is
       set against release 1.0's measured loop, which met the period by
       37.5 ps.
     - the cell count and floorplan report of the first synthesis of the
       third reverse map; the layout check of the head regions; timing
       sign-off with the walk loop's slack named in its run record

The following cases were worked through the third reverse map without a
fault:

* An install whose victim is linked. The job reads its own word, unlinks
  the victim from both chains and links it first under the heads left by
  the unlink, and every other collision falls on different fields of one
  word and merges.
* A walk that kills a slot next to a kept slot whose job is queued behind
  the walk. The walk splices the killed slot out, and the job later unlinks
  the kept slot from the chain as the walk left it.
* Two adjacent kills, also adjacent in the other class. The drain's step of
  the later one rewrites the earlier one's fields, and the earlier one's
  step reads its word as left.
* The kill of a bucket's first slot, and of a chain's only slot. The next
  kept slot becomes first, or the head is cleared.
* An install that reuses a killed slot before the drain has unlinked it.
  Its job waits for the drain, finds the word free and only links it.
* A core reset during a walk, and an invalidation of a key with no entries.

The chain figures rest on the testbench's fill, which the review did not
read. They were recomputed from the fill for the fixes of D6, D8 and D14.
At 256 buckets a class the chain lengths, the kills and the churned host
entry's bucket came out as the specification had them.

First build of the third reverse map
------------------------------------

The RTL of the third reverse map (ff23883) was run against the testbench
written for it from the specification. Eight of the twelve runs pass. The
four that fail show faults of the design rather than of the RTL, since the
RTL does what the specification asks in each case. They are listed here as
the reviews' findings are. B1 to B3 fail release 1.0's own bounds, which
no later design may loosen.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - Eight keys of one page are each the first install of their set, so
       all eight slots lie in way 0. Their page's invalidation kills all
       eight, and each killed slot's word is written onto the dead list
       while the walk reads way 0 in every cycle. The write queue of three
       fills and the walk stalls, 21 cycles against release 1.0's 9 + 8.
       The specification's stall figure assumed the ways at random, which
       the round-robin fill does not give, and 7 of the 48 timed ``steady``
       invalidations miss 9 + L for the same reason.
     - serious
     - The dead lists are held in flops, 16 slots a class, and a walk
       writes no killed slot's word. Only kept slots beside a run of kills
       are written, so each macro needs one write register again, with one
       spare write register for a kept slot whose macro's register is
       still full. A kill that finds its dead list full leaves the slot
       linked, as a parity kill does.
     - ``sweep`` (two chains of eight kills in one way), ``steady``
       (9 + L for each timed invalidation)
   * - B2
     - 128 page invalidations of one or two entries each are sent back to
       back. Each walk waits for the drain of the walk before it, about 11
       cycles an invalidation against release 1.0's 9 + 2, and the 16
       page invalidations of 16 entries that ``steady`` sends back to back
       take 7.31 cycles a kill against release 1.0's 3.96 at most.
     - serious
     - A walk of the same class runs ahead of the drain of the walk before
       it, since the slots on the dead list are in no chain of that class.
       A walk of the other class and a job wait for every dead list to be
       empty.
     - ``reset_core`` (9 + 2 cycles for each of the 128), ``steady``
       (back-to-back bound)
   * - B3
     - Misses run at the workload's rate while a page invalidation of 16
       entries comes every 240 cycles. A job takes 6 cycles from its own
       word to its last write, because the RTL registers each word before
       it merges and checks it, against the 4 of the specification. The
       misses slow from 10.82 to 10.96 cycles, more than the 1% allowed.
     - minor
     - The early read of the next operation's own word may leave in the
       last cycle of the operation before it, so jobs follow one another
       with fewer idle cycles. A merge on the word as it leaves its macro
       was also built and left out, since ``steady`` then failed (run record
       Third reverse map with dead lists in flops). The misses stay slower
       than the 1% allows, as D5 records.
     - ``workload`` (second phase: fails)
   * - B4
     - The build has 30,570 registers, of which 30,082 are scanned on
       ``clk``, more than the 30,000 that 15 chains of 2,000 flops hold,
       and the placement flow stops at the scan stitch. Its 108,232 cells
       start at 68.40% of the frozen core against the 65.8% derived. The
       estimate of the engine beyond its heads (420 flops) left out the
       words held beside each macro.
     - serious
     - Removing the write queue (B1) saves about 1,170 flops, and the dead
       lists and the spare write register cost about 450. The sizes are
       derived again from the build in the floorplan: 29,414 scanned
       ``clk`` flops, at most 1,961 a chain, with the two spare write
       registers of E3.
     - the placement flow's scan stitch and floorplan report

Sixth review
------------

The sixth review took the specification with the fixes of B1 to B4: each
class's dead list in flops, a walk that writes only kept slots, one write
register a macro with a spare, and a walk of the same class ahead of the
drain. It worked an install with a linked victim, a walk that kills slots
between kept slots, its drain and a second walk of the same class first,
and found no fault in the chains themselves. Splices across a kill that
finds its dead list full, two walks of one class before one drain, jobs
queued between them, installs into slots on a dead list, a drain step
whose neighbour waits on the same list, parity errors in a word that a
drain or a splice reads, a flush while a drain is pending and a reset
during a walk all kept every chain mutual and acyclic. The faults are in
the order of operations and in the walk's stall rule.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A host invalidation is broadcast with no job queued. An install of a
       key of its bucket and signature is written a cycle later, and both
       dead lists are empty. No rule kept its job from running ahead of the
       walk, which then starts from a head that the job has changed and
       flushes, or reaches the new slot and kills an entry written after
       its broadcast.
     - serious
     - A job queued after a broadcast starts only once that broadcast's
       walk has made its last write and both dead lists are empty.
     - ``sweep`` (an install of the alias ``h`` XOR 0x31C5 released at 18
       offsets around the host command, kept by the walk from the cycle
       after the broadcast, no reverse-map report)
   * - E2
     - A job's own word is read early during a walk. The walk then puts
       two slots on its dead list, the first of which is the job's slot's
       host neighbour, and the drain step of that slot rewrites the job's
       word. Only a write by the operation just before the job replaced
       the early copy, so the job runs on a stale word and flushes.
     - serious
     - Every later write of the slot, by any operation, replaces the early
       copy, and the copy is discarded when the operation that runs next
       changes. Its checks are made when its own operation starts.
     - ``sweep`` (the sequence above, the install released at 12 offsets
       after the page command, no reverse-map report, the new key hits);
       chain model property that the early copy equals the word when its
       operation starts
   * - E3
     - The walk's stall was decided in the cycle in which a slot's word
       leaves its macro, from that slot's decision, which put the signature
       compare and the dead list's room into the loop from the read data to
       the next read's chip enable. Decided from registers instead, with
       one spare register, a walk of two pages in one bucket stalls about
       once in 570 walks.
     - serious
     - The stall is decided from registers, whatever the slot's decision,
       and the walk has two spare write registers with valid bits: 3
       stalls in 100,000 such walks (``model/walk_writes.py``).
     - the walk loop's slack in the layout's timing; ``steady`` (9 + L)
   * - E4
     - A page walk fills its dead list, a host invalidation is broadcast
       and waits for the drain, and a page invalidation waits at the
       command port. The drain waited for the page command, which waited
       for the host walk, which waited for the drain. With no install the
       engine hung.
     - serious
     - The drain waits only while the earliest of the pending walk, the
       command in decode and the registered command at the port is of its
       class, with no job queued.
     - ``sweep`` (a page invalidation of 16 entries, a host invalidation
       and a page invalidation back to back with no MSI traffic, each
       followed within the bound for pending work, then a wait)

The minor findings were these. The ordering sentences of the link engine
said "ahead of the remaining steps" without "of the same class" (M1,
reworded). The core reset did not name the write registers, the spare
registers, the link queue and the kill queue (M2, now named). The bound of
9 + L can be missed by a conforming design when a walk stalls (M3, made
rarer by E3, and the bench could count the stalls from the round robin,
not done). The ``steady`` run's back-to-back invalidations are not kept
free of installs (M4, open). The dead list's 16 places equal the run's page
size, so larger pages leave kills linked on a quiet engine (M5, open). The
sizes rest on 450 estimated flops, and the register before the merge is
still counted (M6, the valid bits added, the count left to synthesis). The
table of word states lacks the states on a dead list and killed but linked
(M7, both states added to the table). The models have not yet been run on this design and leave out
the command port (M8, models being changed). Invalidations of the classes
in turn back to back kill at 4.5 cycles a kill against release 1.0's 3.96
at most (M9, ``sweep`` now holds the three classes in turn, twice, to the
bound for pending work). Two derived delays are
loose by a few cycles (M10, the host walk's delay corrected to 61 cycles
and the drain of its kills counted against the second-stage walk, which
leaves the 4.5 cycles a kill as it was).

Review of synthesized clock gating
----------------------------------

This review took the change to synthesis that turns every enable shared by
8 or more register bits into a kit clock gate whose test enable the
floorplan script joins to ``scan_en``. It worked from the requirements, the
plan and the RTL, and checked its cases on the synthesized netlist (1,267
gates in front of 13,541 bits, 84,625 cells) and on a layout of that netlist
taken through the clock tree in the outline of 817 rows of 5,323 sites.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The install's entry register ``u_lookup.ins_entry`` (127 bits) now
       sits behind 11 inferred gates, on a branch of its own, while the
       entry macros stay behind their own gates. At the clock tree stage
       the block's worst setup path runs from ``ins_entry[124]`` to the
       parity bit ``wd_in[127]`` of way 0's entry macro and meets by only
       23.6 ps at SS (way 1 by 25.3 ps), inside the tree stage's margin of
       25 ps, where release-e's tree stage read +31.9 ps. The register's
       clock arrives at 388.0 ps through ``clockgate$_174`` and two
       buffers, the macro's at 343.7 ps, and the two branches share the tree
       only down to ``clkbuf_4_0__f_clk`` (27.8 ps of reconvergence
       credit). The plan balances each macro against the registers that
       drive its pins, which no longer holds for these registers nor for
       the reverse-map write registers ``g_way[].wd_q`` and ``addr_q``
       (576 bits).
     - minor
     - Registers that drive macro data, address or enable pins are left
       out of gate inference, so that they stay on the branch that their
       macro is balanced against. For ``wd_q`` and ``addr_q`` this costs no
       saving (G2). Synthesis now leaves out ``ins_entry``, ``c1_set``,
       ``wd_q``, ``addr_q``, ``r2_data``, ``eng_hpn`` and ``start_rid``.
     - the stage and sign-off setup reports of the release run of 1.3
       (runs/power-r13.rst)
   * - G2
     - 122 inferred gates (1,322 bits) have enables that are on in nearly
       every cycle, so they save nothing and add a gate's clock pin to a
       branch that runs anyway. In the four port skid buffers
       (``u_lookup.u_port``, ``u_events.u_port``, ``u_walker.u_rport`` and
       ``u_arport``, 746 bits behind 66 gates) ``skid_data`` loads whenever
       the skid is empty and ``main_data`` whenever the port is idle or its
       ready is high. An idle interrupt port with ``irq_ready`` high
       therefore opens all 20 gates of ``u_lookup.u_port`` in every cycle.
       The reverse-map write registers ``wd_q`` and ``addr_q`` (576 bits
       behind 56 gates) load in every cycle without a chain walk. The
       clock pin of ``ICGx2_ASAP7_75t_R`` is 2.19 fF against 0.47 fF for
       a flop in the kit's typical Liberty, and the tree stage sized 676
       of the inferred gates to ``ICGx4`` in SLVT.
     - minor
     - The enables are narrowed in the RTL: ``skid_data`` loads only when
       a word is stalled into it, ``main_data`` only when it takes a word,
       and ``wd_q`` and ``addr_q`` only when their macro is loaded. Outputs
       change only while their valid is low. Otherwise these registers are
       left out of inference. The RTL was left as it is, and synthesis
       leaves the four skid buffers, ``wd_q`` and ``addr_q`` out.
     - sign-off's power of the workload on the gated layouts
       (runs/power-r13.rst)

The following cases were worked and showed no fault:

* Fixed latencies. Gating adds no cycle anywhere. Each stale bit has an
  enable of its own and stays ungated, and the worst path into them, from
  the key of a domain broadcast, met by 87.6 ps at the tree stage. The set
  address register ``c1_set``, now behind a gate whose enable is the
  cycle-0 select, met the 16 macros by 118.6 ps, so the spare cycle of the
  hit pipeline is still unused.
* Enable timing. The tree reaches the gates up to 117.2 ps before their last
  register. Every inferred gate's enable met by at least 83.4 ps at SS and
  held by at least 31.0 ps at FF at the tree stage.
* Core reset. The enable of each inferred gate was evaluated on the
  synthesized netlist in three-valued logic with every other flop unknown
  and the reset synchronizers in reset. All 125 gates in front of registers
  with a synchronous reset are open, so the reset term is present. Of the
  gates in front of registers without reset, 74 are shut and 1,068 depend
  on state that is not reset, and those registers hold or load as the
  multiplexer had them do. No gate serves registers with and without reset.
* Fabric reset alone. Both pointer gates of the intake FIFO are open, and
  every other gate follows its functional enable while the core runs on.
* Intake crossing. The only ``fab_clk`` gate is in front of ``write_bin``
  and ``write_gray`` (enable ``fab_side_rst`` or push), and the read
  pointers have a ``clk`` gate. The four Gray bits share one gate, no
  synchronizer stage is behind a gate, and no gate's enable cone reaches a
  flop of the other clock. An asynchronous assertion of the reset copy can
  reach the gate's latch only at a rising edge, as it reached the flops'
  inputs before.
* Scan. All 1,267 test enables were joined to ``scan_en`` in the
  floorplan, and no chain holds more than 1,962 flops. In capture the gates
  follow their functional enables, which come from scanned flops.
* Macros. No inferred gate drives a macro or another gate, so the macros
  stay behind their own gates.
* Parity injection. The arm register (6 bits) is not gated, and the
  injected parity bit of the entry macros is the path of G1.
* Outline. 38,373.5 um2 of cells and macros in 817 rows of 5,323 sites
  give 62.04%. The north row's channels narrow from about 20.4 to 19.5 um.

Not run in this review: equivalence of the gated netlist, the four-state
reset and scan shift simulations on it, the layout beyond the clock tree,
timing in the ``shift`` mode and a power figure.
