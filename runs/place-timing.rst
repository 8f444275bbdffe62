Placed timing, place-a to place-b
=================================

At the first placements the worst setup paths were logic in series with a
macro output or a wide compare, in seven groups. Timing was read on the
placed DEF with placement parasitics, one path per endpoint.

.. list-table::
   :header-rows: 1

   * - path group
     - before ps
     - cause
     - fix
     - after ps
   * - tracker walk-start key to the walker
     - -73.8
     - a 64:1 key mux in the cycle of the start
     - a head register in front of the walk-start queue
     - +71.7
   * - install key to the reverse-map write data
     - -63.2
     - bucket hash and 64-bit parity in the write cycle
     - word built from registered buckets, heads and parities; the count
       read is used as it is
     - +85.9
   * - reverse-map output to the repair registers
     - -61.8
     - parity check of the raw macro output
     - detection registered before it queues a repair
     - +83.1
   * - final way-select OR to the kill and hit flags
     - -47.3
     - 128-bit parity after the OR
     - per-pair parity registered in cycle 3
     - +238.5
   * - engine fields to the entry macros
     - -47.1
     - install drop decision in front of the write data
     - decision taken from registers a cycle ahead
     - +27.2
   * - cycle-5 key to the tracker free count
     - -43.9
     - replay compare in series with allocation
     - compare a cycle early, free counts summed in parallel
     - +88.3
   * - intake read pointer to the set register
     - -37.8
     - FIFO word mux, index add and hash in one cycle
     - key and set computed on the fabric side of the FIFO
     - +260.3

The reverse-map loop (macro output to the next read address, design
review R9) had +3.1 ps at place-a. The port paths were met at place-a, the
tightest being the command stream at +36.7 ps (design review R12). One
command class now takes one more cycle in the invalidation engine, so that
the broadcast key is stable two cycles before the install write it is
checked against. Hold before the clock tree read -24.0 ps at place-b, on
the path from the install's entry register into the entry macros; the clock
tree stage's hold repair cleared it in route-a.
