Carnelian-IRU design review
===========================

The plan was reviewed three times, each time from the requirements and the
plan alone. The first round worked through the original plan (R1 to R12),
the second through the plan with its first fixes (C1 to C5), and the third
through the specification as written here (S1 to S13, M1 to M7). Every
finding below was shown with a failing case. Except for C5, which is open,
the fix is now part of the specification or of the interface, and the last
column names the testbench run, model or layout run that covers it. Bench
runs are named by their ``+test`` argument.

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
       set the stale bits; a fill checks the stale bit in its write cycle and
       is cancelled by a drop; a table-base change drops its lines before
       the broadcast.
     - ``order`` (second-stage invalidation with the address channel held);
       ``inval`` (table bases changed); message model
   * - C2
     - A sweep clears the chain head after it ends, losing an entry
       installed into the bucket during the sweep.
     - serious
     - The head is cleared before the sweep's first read.
     - pipeline model; ``parity`` (an install into the bucket during a
       forced sweep, then an invalidation of it)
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
     - Open. Guest-page and second-stage keys already share one chain
       class. Doubly linked chains, in which each install unlinks its
       victim, would need no counts, but are not built.
     - ``sweep`` (a chain through a reused slot: 273 cycles for 8 kills),
       which fails and is listed as a miss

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
     - specification, Reverse map; ``sweep`` (a chain through a reused slot,
       which fails against one kill a cycle)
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
