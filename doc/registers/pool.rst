.. ============================================================================
.. pool.rst
.. Pool registers, window 0x6000 + k x 0x400
.. ============================================================================

Pool k answers at 0x6000 + k x 0x400. Software programs the rule table indirectly
through RULE_INDEX and RULE_DATA and seeds the jitter generator through POOL_CTRL. The
registers are listed below.

======  =================  =======  ======  ===========  ==============================================
Offset  Name               Bits     Access  Reset        Description
======  =================  =======  ======  ===========  ==============================================
0x000   RULE_INDEX         [7:0]    RW      0            Rule entry reached by RULE_DATA
0x004   RULE_DATA          [7:0]    RW      0x00         jitter_mask of entry RULE_INDEX
\       \                  [19:8]   RW      16           service_cycles of entry RULE_INDEX
\       \                  [21:20]  RW      0            verdict of entry RULE_INDEX
0x008   POOL_CTRL          [15:0]   RW      0x0001       LFSR seed, loaded into the LFSR on write
0x010   DISPATCHED         [31:0]   RO      0            Descriptors taken by a slot
0x014   RETURNED           [31:0]   RO      0            Descriptors moved to the return buffer
0x018   VERDICT_DROP       [31:0]   RO      0            Returns with verdict 1
0x01C   VERDICT_EXCEPTION  [31:0]   RO      0            Returns with verdict 2 or 3
0x020   POOL_STATUS        [3:0]    RO      0            Slot k busy
\       \                  [7:4]    RO      0            Return head of pass r holds a descriptor
\       \                  [8]      RO      1            Power-on sweep of the rule table running
\       \                  [13:9]   RO      0            Descriptors in the input queue, 0 to 16
======  =================  =======  ======  ===========  ==============================================

RULE_INDEX, POOL_CTRL and the rule table are configuration. Only power-on clears them,
and the reset values of RULE_DATA are those that the power-on sweep writes into all 256
entries ({pass, 16, 0}, read as 0x0000_1000). A core reset clears the counters, empties
the input queue, the slots and the return buffer and reloads the LFSR from POOL_CTRL.
Counters saturate at 0xFFFF_FFFF.

A write of RULE_DATA stores the whole entry at RULE_INDEX, and a read returns it. Both
share the table port with the slots, so a read waits for a cycle without a rule lookup
and a write made during the power-on sweep waits for the sweep to end. A slot that looks
up the entry in the cycle of the write gets the old entry or the new one, never a mix.

The hold time of a descriptor is ``service_cycles + (lfsr[7:0] & jitter_mask)``. The
LFSR is a 16-bit Fibonacci register with taps 16, 14, 13 and 11. It shifts left with
bit 15 XOR bit 13 XOR bit 12 XOR bit 10 entering bit 0, once per rule lookup, so each
dispatched descriptor uses the next state. A seed of zero holds it at zero and removes
the jitter.

Besides the hold time, a slot is busy for a fixed overhead of four cycles: the cycle in
which it takes the descriptor from the input queue, the rule read, the cycle that loads
the hold timer from the rule data, and the cycle that writes the descriptor into the
return buffer. A descriptor written into the input queue at an edge is taken by a slot in
the next cycle at the earliest, so it spends at least one cycle in the queue, which is not
part of the occupancy. For line rate the mean occupancy
``service_cycles + mean(lfsr & jitter_mask) + 4`` must stay at or below 57 cycles
(Specification, section 9.2). The line-rate runs use service_cycles 46 with jitter_mask
0x0E, which gives 46 + 7 + 4 = 57 cycles.
The return write can be later than this when a lookup of a new descriptor takes the same
cycle, when other slots finish in the same cycle (round robin), or when the return buffer
of the pass is full.

The return buffer keeps one FIFO of four descriptors per pass, followed by one head
register per pass towards the crossbar, so a pass holds up to five finished descriptors.
The return write enters a stage register, and the FIFO is written from it in the next
cycle, so a descriptor returned into an empty FIFO is in its head three cycles after the
return write at the earliest. A head taken by the crossbar is loaded again in the next
cycle at the earliest. A slot whose pass has no room holds its descriptor until room appears. Events 0x40+k
(dispatch) and 0x44+k (return write) carry the flow, tag and sequence number of the
descriptor.
