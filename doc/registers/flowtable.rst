.. ============================================================================
.. flowtable.rst
.. Flow-table registers, window 0x5000
.. ============================================================================

Software reaches the flow table indirectly. It selects an entry in FT_INDEX and starts a
read or a write in FT_COMMAND, which joins the read-modify-write pipeline as its fourth
requester. The registers are listed below, and a core reset clears every one of them.

======  ===============  =======  ======  =====  =================================================
Offset  Name             Bits     Access  Reset  Description
======  ===============  =======  ======  =====  =================================================
0x000   FT_INDEX         [11:0]   RW      0      Entry for the next command
0x004   FT_CONFIG        [0]      RW      0      valid
\       \                [12:1]   RW      0      pass_list, pass p in bits [3p+3:3p+1]
\       \                [13]     RW      0      egress_port
\       \                [17:14]  RW      0      profile
0x008   FT_COMMAND       [1:0]    WO      0      1 reads the entry, 2 merges FT_CONFIG into it
\       \                [31]     RO      0      busy, set from the command until it completes
0x00C   FT_STATE         [15:0]   RO      0      next_seq from the last read command
\       \                [24:16]  RO      0      tail_tag from the last read command
\       \                [25]     RO      0      tail_valid from the last read command
0x010   ISSUED           [31:0]   RO      0      Descriptors issued
0x014   NO_FLOW_DROPS0   [31:0]   RO      0      Frames of port 0 dropped for an invalid entry
0x018   NO_FLOW_DROPS1   [31:0]   RO      0      Frames of port 1 dropped for an invalid entry
0x01C   TAG_RELEASES     [31:0]   RO      0      Tags returned by the egress
0x020   TAG_FREE         [9:0]    RO      0      Tags in the free list, 512 after the sweep
0x024   ECC_CORRECTED    [31:0]   RO      0      Entries read with a single-bit error
0x028   ECC_DOUBLE       [31:0]   RO      0      Entries read with a double-bit error
0x02C   FT_ECC_INJECT    [7:0]    RW      0      Error mask for the next write command
0x030   TRACE_LOST       [31:0]   RO      0      Flow-table trace events lost
0x034   FT_FLAGS         [0]      RO      0      unordered from the last read command
0x038   ECC_DOUBLE_FLOW  [11:0]   RO      0      Entry of the last double-bit error counted
\       \                [31]     RO      0      Set once a double-bit error has been counted
======  ===============  =======  ======  =====  =================================================

A read command (1) copies the corrected entry, with every write granted before it
applied, into FT_CONFIG, FT_STATE and FT_FLAGS. A write command (2) merges FT_CONFIG into the entry
and recomputes its check bits. It never changes ``next_seq``, ``tail_tag``,
``tail_valid`` or ``unordered``. FT_INDEX and FT_CONFIG are sampled when the command is written, and busy
clears in the cycle after the request leaves the pipeline's modify stage. A command
written while busy is set, and any value other than 1 or 2, is ignored. A command written
during the init sweep is held with busy set until the sweep has ended, so a write is never
overwritten by the sweep and a read returns the swept entry. A command still pending when
a core reset is asserted is dropped with the other registers, and busy reads 0 after the
reset.

FT_ECC_INJECT is a test aid. A nonzero mask is taken by the next write command, when the
command is written, and clears itself. No other write takes it, the init sweep included.
Its bits are inverted in data bits [7:0] of the stored word (``valid``, ``next_seq[6:0]``)
after the check bits are computed, so one bit set plants a single-bit error and two bits a
double-bit error. The pipeline itself keeps the word without the error, so the error is
seen only by the next read of the entry from the memory whose word is used. A request of
the entry granted no more than four cycles after the write command takes the word from the
bypass, and its write-back then erases the error unseen.

A single-bit error is corrected, counted in ECC_CORRECTED and traced (0x71). A double-bit
error is counted in ECC_DOUBLE and traced (0x72), its entry is latched in
ECC_DOUBLE_FLOW, and the entry is replaced by zero, which is invalid. The entry then stays
invalid until software writes it. Outside the reset sweep the replacement also sets
``unordered``, which FT_FLAGS[0] shows after a read command. A valid entry with
``unordered`` set issues its descriptors with ``unordered`` set and no successor link,
until a core reset clears the bit (Specification, section 4.9).

Only a read whose word is used counts. A read whose word the pipeline bypass replaces
counts and traces nothing, and the entry keeps the bypassed word, so one error that
several requests read in a row counts once. The counters, ECC_DOUBLE_FLOW and the events
cover the reads of the reset sweep, which follow the clearing of the registers, so errors
found by the sweep after a core reset can be read once ``core_ready`` is high, also when
the trace capture, which that reset clears, misses their events. The power-on sweep writes
zero, ignores what it reads and counts nothing.

Counters saturate at 0xFFFF_FFFF. TAG_FREE reads 0 during the sweep and counts a tag as
taken from the grant of its frame record, so a tag that an invalid entry returns is absent
for the few cycles of the pipeline.
