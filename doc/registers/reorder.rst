.. ============================================================================
.. reorder.rst
.. Reorder-point registers, window 0x7000
.. ============================================================================

Reorder point r has its registers at 0x7000 + r x 0x400. They are listed below. A core
reset clears every one of them, and the counters saturate at 0xFFFF_FFFF. Writes to any
register but ECC_INJECT complete without effect.

======  ===============  =======  ======  =====  =================================================
Offset  Name             Bits     Access  Reset  Description
======  ===============  =======  ======  =====  =================================================
0x000   ARRIVALS         [31:0]   RO      0      Descriptors taken on ``arr``
0x004   RELEASES         [31:0]   RO      0      Descriptors given on ``rel``, skips included
0x008   STORED_NOW       [9:0]    RO      0      Descriptors stored and waiting for their turn
0x00C   DROPS            [31:0]   RO      0      Drop verdicts turned into skips, buffer freed
0x010   EXCEPTIONS       [31:0]   RO      0      Exception and reserved verdicts turned into skips
0x014   PORT_DOWN_DROPS  [31:0]   RO      0      Releases turned into skips because the egress
                                                 port was down, buffer freed
0x018   ECC_CORRECTED    [31:0]   RO      0      Single-bit errors corrected, expected table and
                                                 descriptor store
0x01C   ECC_DOUBLE       [31:0]   RO      0      Double-bit errors, both memories
0x020   RELEASE_WAITING  [9:0]    RO      0      Released tags waiting in the release FIFO
0x024   ECC_DROPS        [31:0]   RO      0      Releases turned into skips by a double-bit
                                                 error in the stored descriptor
0x028   ECC_UNFREED0     [31:0]   RO      0      ECC_DROPS releases whose word 0 was lost while
                                                 the packet still owned a buffer of device 0,
                                                 which stays allocated
0x02C   UNORDERED        [31:0]   RO      0      Releases made without the order check, of a
                                                 poisoned flow or an unordered descriptor
0x030   SEQ_LOST         [31:0]   RO      0      Double-bit errors in an expected entry that
                                                 poisoned its flow
0x034   ECC_INJECT       [7:0]    RW      0      mask: bits to flip in data bits [7:0]
\       \                [8]      RW      0      expected: flip in the next expected-table write
                                                 of the flow, self-clearing
\       \                [9]      RW      0      word0: flip in word 0 of the next descriptor
                                                 of the flow written to the store, self-clearing
\       \                [10]     RW      0      word1: flip in word 1 of that descriptor,
                                                 self-clearing
\       \                [23:12]  RW      0      flow: flow whose writes take the mask
0x038   ECC_UNFREED1     [31:0]   RO      0      As ECC_UNFREED0, for buffers of device 1
======  ===============  =======  ======  =====  =================================================

A release counts in at most one of DROPS, EXCEPTIONS, PORT_DOWN_DROPS and ECC_DROPS. The
point frees one buffer for each of the first three, and for each ECC_DROPS release whose
word 0 was intact and that was not a skip on arrival. An ECC_DROPS release whose word 0 was
lost frees nothing, and it counts in ECC_UNFREED0 or ECC_UNFREED1 exactly when the packet
was not a skip on arrival, after the ingress port kept in the stored state. A skip that
arrives is released as a skip and counts only in ARRIVALS and RELEASES, unless its stored
descriptor has an ECC error, which it counts as any other descriptor does. Once every
packet in flight has passed the point, RELEASES equals ARRIVALS and STORED_NOW and
RELEASE_WAITING are zero. Event 0x30+r is traced for
each store, and exactly one of 0x34+r, 0x38+r or 0x3C+r for each release, with the flow,
tag and sequence number of the descriptor. An ECC_DROPS release is traced as 0x38+r.

ECC_DOUBLE counts each double-bit error that the point acts on, once for each expected
entry that poisons its flow and once for each descriptor read, whether one or both of its
words have the error. With the traffic stopped it therefore equals SEQ_LOST + ECC_DROPS.
ECC_CORRECTED counts once for each expected-table read whose word is used and each
descriptor read that has a single-bit error. The expected table and the descriptor store
can each report an error in the same cycle, and both counters then step by two. UNORDERED counts every release without the order check:
the release that poisons a flow, every later release of that flow at the point, and every
release of a descriptor with ``unordered`` set, each once. The outcomes are those of the
Specification, section 4.9.

ECC_INJECT is a test aid. A write arms the targets whose bits are set, replacing the
whole register. Each armed target flips the mask bits in data bits [7:0] of its next write
for the named flow, after the check bits are computed, and its bit then clears. The init
sweep never takes the mask, so a target armed during the sweep is taken by the first
operation after it. The expected table takes the mask at the write-back of the next
operation of the flow, whatever that operation does (a release, a store, an unordered
release, or a pseudo-arrival that finds nothing), and the flipped bits reach value bits
[7:0]. The descriptor store takes it when the next arrival of the flow is written to the
store, which every arrival is, also one released at once. The flipped bits reach
``tag[7:0]`` in word 0, or ``verdict``, ``pass_index`` and ``pass_list[3:0]`` in word 1.
One bit set plants a single-bit error, two bits a double-bit error. An expected-table error
is seen by the next operation of the flow that reads the entry from the table, and it is
erased unseen if that operation takes the value from the bypass, that is, if it enters S0
no later than the S4 cycle of the operation that wrote the error.
