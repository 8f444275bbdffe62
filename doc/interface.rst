Carnelian-IRU interface
=======================

Carnelian-IRU takes MSI writes from one I/O root complex, looks each one up
in a shadow cache of composed remapping entries and sends the result as a
posted interrupt for the host. Entries that miss are built from the guest and
host remapping tables in memory, which the block reads over an AXI4 read
port. Software sends invalidations, waits and configuration on a command
stream and receives fault records, parity reports and completions on an
event stream. This document gives everything that is seen at the ports and
in memory, enough to verify the block from. The specification gives the
internal structure.

Ports
-----

All ports of the core clock are sampled and driven on the rising edge of
``clk``, and those of the intake on the rising edge of ``fab_clk``. Every
stream uses valid/ready: a transfer happens in a cycle in which both are
high, and a source holds its valid and data until the transfer.
``fab_clk`` may stop, low, between transfers: an MSI already taken
completes with it stopped, since the FIFO word and the write pointer are
written at the transfer's own edge. Both clocks must run during a reset.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.15 GHz (1.25 GHz in the faster grade)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low; also the AXI reset
   * - ``fab_clk``
     - in
     - 1
     -
     - fabric clock, 800 MHz, asynchronous to ``clk``
   * - ``fab_rst_n``
     - in
     - 1
     - async
     - fabric reset, active low
   * - ``msi_valid``, ``msi_ready``
     - in, out
     - 1, 1
     - ``fab_clk``
     - intake handshake
   * - ``msi_addr``
     - in
     - 64
     - ``fab_clk``
     - MSI address
   * - ``msi_data``
     - in
     - 32
     - ``fab_clk``
     - MSI data
   * - ``msi_rid``
     - in
     - 16
     - ``fab_clk``
     - requester ID of the writer (bus, device, function)
   * - ``msi_did``
     - in
     - 16
     - ``fab_clk``
     - domain ID that the root complex assigned to the writer
   * - ``irq_valid``, ``irq_ready``
     - out, in
     - 1, 1
     - ``clk``
     - interrupt handshake
   * - ``irq_addr``
     - out
     - 48
     - ``clk``
     - host physical address of the posted-interrupt descriptor, bits 5:0 zero
   * - ``irq_gvec``
     - out
     - 8
     - ``clk``
     - guest vector, to be posted in the descriptor
   * - ``irq_nvec``
     - out
     - 8
     - ``clk``
     - notification vector
   * - ``irq_dest``
     - out
     - 32
     - ``clk``
     - physical destination of the notification
   * - ``irq_flags``
     - out
     - 8
     - ``clk``
     - bit 0 urgent; bits 7:1 zero
   * - ``irq_did``
     - out
     - 16
     - ``clk``
     - domain ID of the MSI
   * - ``evt_valid``, ``evt_ready``
     - out, in
     - 1, 1
     - ``clk``
     - event handshake
   * - ``evt_data``
     - out
     - 64
     - ``clk``
     - event record
   * - ``axi_arvalid``, ``axi_arready``
     - out, in
     - 1, 1
     - ``clk``
     - AXI4 read address handshake
   * - ``axi_araddr``
     - out
     - 48
     - ``clk``
     - read address, 16-byte aligned
   * - ``axi_arid``
     - out
     - 7
     - ``clk``
     - walk number (tracker entry index)
   * - ``axi_arlen``, ``axi_arsize``, ``axi_arburst``
     - out
     - 8, 3, 2
     - ``clk``
     - constant 0, 4 and 1: one beat of 16 bytes, INCR
   * - ``axi_arcache``, ``axi_arprot``
     - out
     - 4, 3
     - ``clk``
     - constant 4'b0010 (normal, non-cacheable, non-bufferable) and 3'b010
       (unprivileged, non-secure, data)
   * - ``axi_rvalid``, ``axi_rready``
     - in, out
     - 1, 1
     - ``clk``
     - AXI4 read data handshake
   * - ``axi_rdata``
     - in
     - 128
     - ``clk``
     - read data
   * - ``axi_rid``
     - in
     - 7
     - ``clk``
     - read ID
   * - ``axi_rresp``
     - in
     - 2
     - ``clk``
     - read response; SLVERR and DECERR end the walk with a fault
   * - ``axi_rlast``
     - in
     - 1
     - ``clk``
     - must be high on every beat; a beat without it is taken as an error
       response
   * - ``cmd_valid``, ``cmd_ready``
     - in, out
     - 1, 1
     - ``clk``
     - command handshake
   * - ``cmd_data``
     - in
     - 128
     - ``clk``
     - command descriptor or configuration packet
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable; 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - both
     - scan chains; chain 15 is the fabric-clock chain

Reset and first access
----------------------

``rst_n`` resets the core domain and the AXI interface, ``fab_rst_n`` the
fabric domain. Each is asserted asynchronously and released synchronously to
its own clock. Either reset empties the intake FIFO. A core reset holds
both of its sides until both domains have seen the release. The fabric
reset reaches the FIFO's read side two to three ``clk`` cycles after
``fab_rst_n`` falls, and MSIs read from the FIFO before then complete.
After a fabric reset alone the write side may leave reset first, and keeps
what it takes while the read side is still in reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``rst_n``
     - 4 cycles of ``clk`` and 4 cycles of ``fab_clk``, with both clocks
       running
     - clears every pipeline, walk, queue, configuration register and chain
       head, and empties the intake FIFO; AXI reads in flight are forgotten,
       and the AXI slave must be reset with it
   * - ``fab_rst_n``
     - 4 cycles of ``fab_clk`` and 4 cycles of ``clk``, with both clocks
       running
     - empties the intake FIFO; MSIs already read from it are processed
       normally; nothing else in the core domain changes
   * - both
     - the longer of the two
     - as ``rst_n``

The lengths are derived in the specification, section Resets. While the
fabric side of the FIFO is in reset ``msi_ready`` is low. While the core
domain is in reset ``cmd_ready``, ``axi_rready``, ``irq_valid``,
``evt_valid`` and ``axi_arvalid`` are low.

After every release of ``rst_n`` the block runs a clear sweep of 256 cycles
that invalidates every shadow tag, reverse-map and second-stage tag word.
Until the sweep ends ``cmd_ready`` stays low and no MSI is read from the
intake FIFO. ``msi_ready`` may be high during the sweep, so that up to eight
MSIs are taken and held. The first command is accepted, and the first MSI
read, at most 300 ``clk`` cycles after the release of ``rst_n``. After a
reset the configuration is empty: no domain slot is valid and the host table
base is 0, so every MSI ends in a fault record until software configures the
domains.

A reset is asserted asynchronously at the pin. Every valid and ready output
of the core domain falls while ``rst_n`` is low, and ``msi_ready`` while
either reset pin is low and until the fabric side has left reset. MSIs that
are in the intake FIFO when its read side enters reset (at once for a core
reset, two to three ``clk`` cycles after the pin for a fabric reset), and
MSIs in the core pipeline at a core reset, are lost without an outcome.
These are the only MSIs that end without one.

MSI intake
----------

An MSI is one transfer on the intake of 128 bits. The block accepts only the
remappable format. The address is checked as follows; any other value is a
malformed MSI, which produces a fault record with reason 1 and nothing else.

.. list-table::
   :header-rows: 1

   * - bits of ``msi_addr``
     - value
   * - 63:32
     - 0
   * - 31:20
     - 12'hFEE
   * - 19:5
     - handle, bits 14:0
   * - 4
     - 1 (remappable format)
   * - 3
     - SHV, subhandle valid
   * - 2
     - handle, bit 15
   * - 1:0
     - 0

The interrupt index is the 16-bit handle ``{msi_addr[2], msi_addr[19:5]}``,
plus ``msi_data[15:0]`` when SHV is 1, modulo 65,536. ``msi_data[31:16]``
is ignored; when SHV is 0 all of ``msi_data`` is ignored. The lookup key is
``{msi_did, index}``, 32 bits. The set of the shadow cache is the XOR of the
four bytes of the key.

Every accepted, well-formed MSI ends in exactly one of these outcomes:

* one interrupt on the interrupt port, with the fields of the shadow entry
  for its key and ``irq_did`` equal to its domain ID, or
* one fault record on the event stream.

Order between MSIs is free: an MSI that misses can be overtaken by later
MSIs that hit, and two MSIs of the same key need not leave in their order of
arrival. The only ordering guarantee is the one that wait descriptors give.

Remapping tables in memory
--------------------------

All addresses below are byte addresses. All words are little-endian; a
16-byte entry is one AXI beat, bit 0 of ``axi_rdata`` being bit 0 of the
entry.

Each domain that software configures sits in one of 16 domain slots and has
a guest remapping table and a second-stage table. The guest table is an
array of 16-byte guest entries, indexed by the interrupt index, at the guest
physical address ``GTB * 4096``. Guest physical addresses are 32 bits. The
guest entry of index ``i`` lies at guest physical address ``A = GTB * 4096 +
16 * i`` (modulo 2\ :sup:`32`), in guest page ``P = A[31:12]``.

The second-stage table of the domain is a flat array of 8-byte descriptors
at host physical address ``S2B * 4096``, one for each guest page. The
descriptor of page ``P`` lies at ``S2B * 4096 + 8 * P``; the block reads the
16-byte beat that contains it and uses half ``P[0]``. Host physical
addresses are 48 bits, and this address, like the host entry's below, wraps
modulo 2\ :sup:`48`.

.. list-table:: Second-stage descriptor
   :header-rows: 1

   * - bits
     - field
   * - 0
     - present
   * - 11:1
     - ignored
   * - 47:12
     - host page number
   * - 63:48
     - ignored

The guest entry is then read at host physical address ``{host page,
A[11:0]}``.

.. list-table:: Guest entry
   :header-rows: 1

   * - bits
     - field
   * - 0
     - present
   * - 7:1
     - reserved, must be 0
   * - 15:8
     - guest vector
   * - 31:16
     - virtual CPU; bits 31:28 reserved, must be 0
   * - 47:32
     - source ID for source validation
   * - 49:48
     - source-validation type: 0 none, 1 whole requester ID, 2 bus number
       (bits 15:8) only, 3 reserved
   * - 127:50
     - reserved, must be 0

The host table is one array of 16-byte host entries at host physical address
``HTB * 4096``, shared by all domains. The host entry of a guest entry lies
at index ``h = {slot, vcpu[11:0]}``, where ``slot`` is the domain's slot
number, at address ``HTB * 4096 + 16 * h``.

.. list-table:: Host entry
   :header-rows: 1

   * - bits
     - field
   * - 0
     - present
   * - 1
     - urgent
   * - 7:2
     - reserved, must be 0
   * - 15:8
     - notification vector
   * - 47:16
     - destination
   * - 69:48
     - reserved, must be 0
   * - 111:70
     - posted-descriptor address, bits 47:6
   * - 127:112
     - reserved, must be 0

The interrupt of a key carries ``irq_addr = {pda[47:6], 6'b0}``,
``irq_gvec`` from the guest entry, ``irq_nvec``, ``irq_dest`` and
``irq_flags = {7'b0, urgent}`` from the host entry.

Source validation compares the MSI's requester ID with the guest entry's
source ID, on every interrupt: type 0 always passes, type 1 compares all 16
bits, type 2 compares bits 15:8. A failure gives a fault record with reason
7 for that MSI, and the entry stays cached.

A walk reads at most three beats, in this order, one at a time: the
second-stage descriptor (only when the second-stage cache misses), the guest
entry and the host entry. Each read has ``axi_arid`` equal to the walk's
tracker entry index, which is below ``WALK_ENTRIES``. A walk has at most one
read outstanding. Reads of different walks may be outstanding together, up
to ``WALK_ENTRIES``, and their beats may return in any order between IDs.

Commands
--------

Every transfer on the command stream is one 128-bit command. Bits 3:0 hold
the opcode. Commands are executed in order, one at a time. Fields not named
are ignored.

.. list-table::
   :header-rows: 1

   * - opcode
     - command
     - fields
   * - 1
     - guest-page invalidation
     - did 31:16, guest page number 51:32
   * - 2
     - host-entry invalidation
     - host index 47:32
   * - 3
     - second-stage invalidation
     - did 31:16, guest page number 51:32
   * - 4
     - wait
     - tag 31:16
   * - 8
     - domain slot configuration
     - slot 11:8, valid 12, did 31:16, GTB 51:32, S2B 99:64
   * - 9
     - host table configuration
     - HTB 99:64
   * - 10
     - parity error injection
     - array 10:8
   * - others
     - unknown
     - a command-error record, nothing else

An invalidation removes every shadow entry and every walk result that was
built from the named data: a guest-page invalidation from any guest entry in
that guest page of that domain, a host-entry invalidation from that host
entry, a second-stage invalidation from the translation of that guest page
of that domain, and it also drops that translation from the second-stage
cache. The block may remove more than is named (an entry removed in error is
read again from memory on its next MSI); it never removes less.

The effect is defined against MSIs as follows. Software first changes the
table in memory and then sends the invalidation. An MSI whose interrupt
leaves after the completion of a later wait carries data read from memory
after the invalidation was accepted. Interrupts that leave before that
completion may carry the old or the new data. The block does not order an
invalidation against MSIs in any other way.

A wait completes after every earlier command has taken full effect and every
interrupt composed from data that an earlier invalidation removes has left
the interrupt port. Its completion record carries the tag. Commands after a
wait are not accepted until its completion record has been queued to the
event stream.

A domain slot configuration writes slot ``slot``: the domain ID, the guest
table base GTB and the second-stage table base S2B, and its valid bit. A
host table configuration writes HTB. Both take effect as an invalidation of
everything built from the old value: of the slot's old domain and of its new
domain for a slot, with their second-stage translations, and of every
shadow entry and walk for the host table. An MSI whose
domain ID matches no valid slot ends in a fault record with reason 2. If two
valid slots hold the same domain ID the lower slot is used.

A parity error injection arms a forced error for the next write to the
named array: 0 shadow tags, 1 shadow entries, 2 second-stage tags, 3
second-stage data, 4 walk context, 5 reverse map. That write stores the word
with its parity bit inverted, so the next read of it finds a parity error. A
second injection before that write replaces the first. An injection with
array code 6 or 7 arms nothing and cancels an armed injection.

Events
------

Every event is a 64-bit record. Bits 63:60 give the type. Records of
different causes may leave in any order: a fault record of an earlier MSI
can follow a later completion, and only the rule for waits orders a
completion against interrupts.

.. list-table:: Fault record, type 1
   :header-rows: 1

   * - bits
     - field
   * - 59:56
     - reason
   * - 55:40
     - domain ID
   * - 39:24
     - interrupt index (for reason 1, ``msi_addr[19:4]``)
   * - 23:8
     - requester ID
   * - 7:0
     - 0

.. list-table:: Fault reasons
   :header-rows: 1

   * - reason
     - cause
   * - 1
     - malformed MSI address
   * - 2
     - domain ID in no valid slot
   * - 3
     - second-stage descriptor not present
   * - 4
     - guest entry not present
   * - 5
     - guest entry reserved bit set, or source-validation type 3
   * - 6
     - host entry not present
   * - 7
     - source validation failed
   * - 8
     - host entry reserved bit set
   * - 9
     - AXI error response, or a beat without ``axi_rlast``
   * - 10
     - walk-context parity error

Where several reasons apply, reason 10 is given over every other, and
reason 9 over the content of its beat. Otherwise the first check in walk
order decides: 2, then 3, then 4 before 5 for the guest entry, then 6
before 8 for the host entry.

.. list-table:: Parity report, type 2
   :header-rows: 1

   * - bits
     - field
   * - 59:56
     - array, coded as for injection
   * - 55:48
     - way, or for the walk context the half (0 for bits 63:0, 1 for 127:64)
   * - 47:40
     - 0
   * - 39:32
     - row (for the walk context, the walk number)
   * - 31:0
     - 0

.. list-table:: Completion, type 3
   :header-rows: 1

   * - bits
     - field
   * - 59:32
     - 0
   * - 31:16
     - tag of the wait
   * - 15:0
     - 0

.. list-table:: Command error, type 4
   :header-rows: 1

   * - bits
     - field
   * - 59:4
     - 0
   * - 3:0
     - opcode

A parity error is handled where it is found and is always reported with one
parity report. A shadow tag or entry error makes the lookup a miss and kills
the slot, so the MSI is served by a walk. A second-stage error drops the
line and the walk reads the descriptor again. A reverse-map error flushes the
reverse map and kills every shadow entry, which are then refetched. A walk-context error ends the walk
with a fault record of reason 10 for the MSI that started it; MSIs that
waited on the walk are looked up again. A tag with bad parity never
matches, so an MSI can still hit another way of the same set. A bad word
read by several MSIs before it is killed can be reported more than once.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - two MSIs of one key, the first a miss
     - one walk; the second MSI waits for it and is then looked up again, so
       it gets an interrupt from the installed entry. If the walk ends in a
       fault, the second MSI gets a fault record of the same reason with its
       own requester ID, or, after a walk-context parity error, is looked up
       again. Both MSIs get an outcome, in either order.
   * - an MSI that reads the tags just before an install of its key
     - the MSI is looked up again; there is never a second copy of a key
   * - two keys in one set, both missing
     - two walks; installs replace ways round robin per set, so either may
       evict the other or an older entry
   * - a walk and an invalidation that covers data it has read or will read
     - the walk is marked stale; when its read in flight returns, it is
       dropped and the walk starts again from the slot lookup, so
       its install and its interrupts carry data read after the invalidation
   * - an install and an invalidation that covers it, in one cycle
     - the install is dropped and the walk starts again
   * - a second-stage fill and a second-stage invalidation of its page, or
       a domain slot configuration that drops its slot's lines
     - the fill is either written before the line is dropped or discarded,
       whether or not its walk has ended; the old translation is never in
       the cache after the invalidation
   * - two second-stage fills of one set
     - both are written, the second after the first, in two ways unless
       both hold one page for one slot
   * - an invalidation and MSIs in the hit pipeline
     - MSIs whose tags were read before the kill may leave with the old
       entry; a following wait completes only after they have left
   * - a wait and interrupts waiting at the interrupt port
     - the completion is queued only after those interrupts have been taken
   * - a domain slot configuration and walks of that domain
     - as an invalidation of the domain: the walks start again with the new
       bases
   * - a full tracker and a new miss
     - the MSI waits and is looked up again when an entry is freed
   * - ``irq_ready`` or ``evt_ready`` low
     - the pipelines stop behind the output, then the intake and the command
       stream stop taking transfers; nothing is dropped

Throughput
----------

The hit pipeline takes one lookup per core cycle, so it accepts MSIs at the
full fabric rate of one per ``fab_clk`` cycle while every output is ready.
With no contention, ``irq_valid`` of a hit is high in the sixth cycle after
the cycle in which the MSI is read from the intake FIFO. The limit is the
seventh cycle after it. Counted at the ports, ``irq_valid`` of such a hit
rises at the tenth rising edge of ``clk`` after the ``fab_clk`` edge of the
transfer, or the eleventh when a synchronizer resolves late (two
synchronizer stages and one more register on the write pointer, then the
six cycles of the pipeline).
With ``WALK_ENTRIES`` = 64 and 300 cycles of memory latency, misses complete
about one every 10 cycles while their second-stage translations are cached,
so that each walk makes two reads. The latency counts from the AR handshake
to the R handshake of the beat, and the figure holds for misses that keep
every walk entry busy. A walk that also reads a descriptor
takes about 300 cycles more.
