.. ============================================================================
.. pool.rst
.. Pool registers, window 0x6000 + k x 0x400
.. ============================================================================

Pool k answers at 0x6000 + k x 0x400. Software programs the rule table indirectly
through RULE_INDEX and RULE_DATA, seeds the jitter generator through POOL_CTRL, sets the
reorder timeout through TIMEOUT_LIMIT and reads timed-out packets from the exception log.
The registers are listed below.

======  =================  =======  ======  ===========  ==============================================
Offset  Name               Bits     Access  Reset        Description
======  =================  =======  ======  ===========  ==============================================
0x000   RULE_INDEX         [7:0]    RW      0            Rule entry reached by RULE_DATA
0x004   RULE_DATA          [7:0]    RW      0x00         jitter_mask of entry RULE_INDEX
\       \                  [19:8]   RW      16           service_cycles of entry RULE_INDEX
\       \                  [21:20]  RW      0            verdict of entry RULE_INDEX
\       \                  [22]     RW      0            hang: the engine of entry RULE_INDEX never answers
0x008   POOL_CTRL          [15:0]   RW      0x0001       LFSR seed, loaded into the LFSR on write
0x010   DISPATCHED         [31:0]   RO      0            Descriptors taken by a slot
0x014   RETURNED           [31:0]   RO      0            Descriptors moved to the return buffer
0x018   VERDICT_DROP       [31:0]   RO      0            Returns with verdict 1
0x01C   VERDICT_EXCEPTION  [31:0]   RO      0            Returns with verdict 2 or 3
0x020   POOL_STATUS        [3:0]    RO      0            Slot k busy
\       \                  [7:4]    RO      0            Return head of pass r holds a descriptor
\       \                  [8]      RO      1            Power-on sweep of the rule table running
\       \                  [13:9]   RO      0            Descriptors in the input queue, 0 to 16
\       \                  [17:14]  RO      0            Slot k timed out or aborted, awaiting its engine
0x024   TIMEOUT_LIMIT      [15:0]   RW      4,353        Reorder timeout in clk_core cycles, 0 disables
0x028   TIMEOUTS           [31:0]   RO      0            Forced skips returned for timed-out slots
0x02C   LATE_ANSWERS       [31:0]   RO      0            Answers of timed-out slots discarded
0x030   EXC_LOG_STATUS     [4:0]    RO      0            Records in the exception log, 0 to 16
0x034   EXC_LOG_LOST       [31:0]   RO      0            Timeouts not logged because the log was full
0x038   EXC_LOG_DATA0      [15:0]   RO      0            Oldest record: sequence number
\       \                  [24:16]  RO      0            Oldest record: tag
\       \                  [26:25]  RO      0            Oldest record: pass
\       \                  [28:27]  RO      0            Oldest record: slot
\       \                  [30:29]  RO      0            Oldest record: record number, modulo 4
\       \                  [31]     RO      0            The log holds a record
0x03C   EXC_LOG_DATA1      [11:0]   RO      0            Oldest record: flow
\       \                  [13:12]  RO      0            Oldest record: record number, modulo 4
\       \                  [31:16]  RO      0            Oldest record: ingress timestamp of the packet
0x040   EXC_LOG_POP        [1:0]    WO      0            Removes the oldest record if its number is written
======  =================  =======  ======  ===========  ==============================================

RULE_INDEX, POOL_CTRL, TIMEOUT_LIMIT and the rule table are configuration. Only power-on
clears them, and the reset values of RULE_DATA are those that the power-on sweep writes
into all 256 entries ({0, pass, 16, 0}, read as 0x0000_1000). A core reset clears the
counters, empties the input queue, the slots, the return buffer and the exception log and
reloads the LFSR from POOL_CTRL.
Counters saturate at 0xFFFF_FFFF. RETURNED, VERDICT_DROP, VERDICT_EXCEPTION, TIMEOUTS,
LATE_ANSWERS and EXC_LOG_LOST count at the return write, and a read of one of them
includes every return write made before the clk_core cycle in which the pool takes the
read, and none made in that cycle or later.

A write of RULE_DATA stores the whole entry at RULE_INDEX, and a read returns it. Both
share the table port with the slots, so a read waits for a cycle without a rule lookup
and a write made during the power-on sweep waits for the sweep to end. A slot that looks
up the entry in the cycle of the write gets the old entry or the new one, never a mix.

The hold time of a descriptor is ``service_cycles + (lfsr[7:0] & jitter_mask)``. The
LFSR is a 16-bit Fibonacci register with taps 16, 14, 13 and 11. It shifts left with
bit 15 XOR bit 13 XOR bit 12 XOR bit 10 entering bit 0, once per rule lookup. A lookup
uses the current state and then steps it, so the first lookup after a write of POOL_CTRL
or a core reset uses the seed. A seed of zero holds it at zero and removes the jitter.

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

A slot whose answer is not ready within TIMEOUT_LIMIT cycles of its take times out, and
the pool returns a forced skip for its packet in place of the answer (Specification,
section 4.5.3). TIMEOUTS counts these returns and event 0x48+k marks each of them. An
engine with ``hang`` set is aborted at the timeout and its slot is idle from the next
cycle. Any other engine keeps its slot until it answers, and its late answer is discarded,
counted in LATE_ANSWERS and marked with event 0x4C+k. Neither the forced skip nor the
discarded answer counts in RETURNED, VERDICT_DROP or VERDICT_EXCEPTION. The limit should
be at least ``service_cycles + jitter_mask + 3`` of every rule in use, or slow answers
time out, and limits 1 and 2 time out every descriptor. The power-on value 4,353 lets every
answer of the stand-in win.

Each timeout writes one record into the exception log of 16 records. EXC_LOG_DATA0 and
EXC_LOG_DATA1 show the oldest record and reads have no side effect. Software reads both
words, checks the valid bit and that the two record numbers agree, and then writes the
number to EXC_LOG_POP, which removes the record. A write whose number does not match the
oldest record, or made while the log is empty, removes nothing, so a pop repeated after a
lost response is harmless. An empty log reads 0 in both data registers. A timeout that
finds the log full is counted in EXC_LOG_LOST, and its forced skip is returned as usual. A
pop and a timeout in one cycle both act, the pop first. The record number counts the
records written since the last core reset, modulo 4, starting at 0.
