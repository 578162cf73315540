.. ============================================================================
.. trace.rst
.. Trace capture registers, window 0x9000
.. ============================================================================

The trace capture stores 72-bit trace words in a 4,096-word ring. Software sets a
pre-trigger depth, a post-trigger depth, two masked triggers and the way they combine,
then arms the capture. The
kept window is read back through READ_INDEX and READ_DATA, or streamed to the USB bridge
when offload is on. The registers are listed below. Offsets not listed read 0.

======  =============  =======  ======  ======  =======================================================
Offset  Name           Bits     Access  Reset   Description
======  =============  =======  ======  ======  =======================================================
0x000   TRACE_CTRL     [0]      W1, RO  0       arm: a 1 starts a new capture; reads 1 until done
0x000   TRACE_CTRL     [1]      RW      0       offload: stream the kept window to the USB bridge
0x000   TRACE_CTRL     [2]      W1      0       clear: stop the capture and empty the window
0x004   TRACE_STATUS   [0]      RO      0       triggered
0x004   TRACE_STATUS   [1]      RO      0       done: the post-trigger words are stored
0x004   TRACE_STATUS   [2]      RO      0       first step of the sequence mode seen
0x004   TRACE_STATUS   [3]      RO      0       the trigger word matched trigger 1
0x004   TRACE_STATUS   [4]      RO      0       the trigger word matched trigger 2
0x004   TRACE_STATUS   [28:16]  RO      0       count: words in the window, 0 to 4,096
0x008   PRE_DEPTH      [11:0]   RW      0       Words kept before the trigger
0x00C   POST_DEPTH     [11:0]   RW      0xFFF   Words kept after the trigger
0x010   TRIG_VALUE0    [31:0]   RW      0       Trigger value, word bits [31:0]
0x014   TRIG_VALUE1    [31:0]   RW      0       Trigger value, word bits [63:32]
0x018   TRIG_VALUE2    [7:0]    RW      0       Trigger value, word bits [71:64]
0x01C   TRIG_MASK0     [31:0]   RW      0       Trigger mask, word bits [31:0]
0x020   TRIG_MASK1     [31:0]   RW      0       Trigger mask, word bits [63:32]
0x024   TRIG_MASK2     [7:0]    RW      0       Trigger mask, word bits [71:64]
0x028   READ_INDEX     [11:0]   RW      0       Window index of the next register read
0x02C   READ_DATA0     [31:0]   RO      0       Fetches the word at READ_INDEX, returns bits [31:0]
0x030   READ_DATA1     [31:0]   RO      0       Bits [63:32] of the last fetched word
0x034   READ_DATA2     [7:0]    RO      0       Bits [71:64] of the last fetched word; steps READ_INDEX
0x038   LOST_EVENTS    [31:0]   RO      0       Events dropped because their source queue was full
0x03C   EVENT_ENABLE   [15:0]   RW      0xFFFF  Capture events of unit n when bit n is set
0x040   TRIGGER_INDEX  [11:0]   RO      0       Window index of the trigger word, once triggered
0x044   TRIG2_VALUE0   [31:0]   RW      0       Trigger 2 value, word bits [31:0]
0x048   TRIG2_VALUE1   [31:0]   RW      0       Trigger 2 value, word bits [63:32]
0x04C   TRIG2_VALUE2   [7:0]    RW      0       Trigger 2 value, word bits [71:64]
0x050   TRIG2_MASK0    [31:0]   RW      0       Trigger 2 mask, word bits [31:0]
0x054   TRIG2_MASK1    [31:0]   RW      0       Trigger 2 mask, word bits [63:32]
0x058   TRIG2_MASK2    [7:0]    RW      0       Trigger 2 mask, word bits [71:64]
0x05C   TRIG_MODE      [2:0]    RW      0       0 trigger 1, 1 trigger 2, 2 either, 3 both, 4 trigger 1 then 2
======  =============  =======  ======  ======  =======================================================

1. Capture
==========

Arming and clearing both empty the window and clear LOST_EVENTS, the offload position and
the source queues, and they drop the words of the old window already fetched for the
stream. Arming then starts writing every enabled event into the ring. A trigger matches a
stored word for which (word & mask) == (value & mask), so a zero mask matches every word.
TRIG_VALUE and TRIG_MASK set trigger 1, and TRIG2_VALUE and TRIG2_MASK set trigger 2 with
the same rule.

TRIG_MODE decides which stored word fires the capture. Mode 0 fires on a word that
matches trigger 1 and mode 1 on a word that matches trigger 2. Mode 2 fires on a word that
matches either and mode 3 on a word that matches both. Mode 4 is a sequence: a stored word
that matches trigger 1 sets the first step (TRACE_STATUS[2]), and the capture then fires
on a later stored word that matches trigger 2. A word that matches both triggers while the
first step is clear sets the first step and does not fire, and one that matches both
once the first step is set fires. Values 5 to 7 read back as written and act as mode 0.
Only words stored while the capture is armed take part, and arm, clear and a core reset
clear the first step. TRACE_STATUS[3] and [4] give the matches of the word that fired and
hold until the next arm or clear. TRIG_MODE should be changed only while the capture is
not armed.

Up to PRE_DEPTH words from before the trigger are kept, fewer if fewer
were stored since arming. The capture is done when POST_DEPTH further words are stored, and
it then ignores events until it is armed again.

A window never exceeds the ring, so the post-trigger depth is cut to 4,095 minus the words
kept before the trigger. For example, PRE_DEPTH 4,000 and POST_DEPTH 4,000 keep 4,000
words, the trigger and 95 words after it, 4,096 in all. PRE_DEPTH and POST_DEPTH should be
changed only while the capture is not armed.

The capture adds the unit number of the source and the timestamp, which counts clk_core
cycles from the end of the last core reset, modulo 2^23. The timestamp is the cycle in which
the unit presented the event. Each source has a two-word queue, and the sources are merged
round robin into one word per cycle. An event that finds its queue full is lost and counted
in LOST_EVENTS, so under contention the words of different sources are stored out of
timestamp order, while those of one source stay in order. Events of a disabled unit are
neither stored nor counted.

2. Readout
==========

Window index 0 is the oldest kept word. Before the trigger it moves along with the ring.
A read of READ_DATA0 fetches the whole word at READ_INDEX and returns its low 32 bits.
READ_DATA1 and READ_DATA2 return the rest of that same word, so a word read while the
capture runs is never torn. Reading READ_DATA2 steps READ_INDEX by one, so a window is read
by writing READ_INDEX once and then reading the three data registers in order for each
word. An index at or beyond count reads as 0.

With offload set, the window is streamed to the USB bridge from index 0 once the capture
has triggered, each word once and in order, following the capture as post-trigger words
arrive. A register fetch takes the buffer read port first and delays the stream by one
cycle. Clearing offload stops further fetches, and the words already fetched still leave.
These are the words in the offload stage (3), the trace-stream FIFO (512) with its output
stage (3) and the frame being sent (1), so 519 words leave after offload is cleared on a
full stream. Setting offload again goes on from the next word, each word once and in
order.

Arm and clear restart the stream from index 0 of the new window. The offload stage is
emptied, and the trace-stream FIFO is flushed from both sides for 16 clk_core cycles, as
at a core reset, so the words of the old window already fetched are dropped. The Interface
Specification, section 2.3, gives the trace frames that can still leave before the response
to the TRACE_CTRL write.

3. Resets
=========

A core reset clears the capture state, the window, LOST_EVENTS, READ_INDEX and the
timestamp, and the capture is left disarmed. TRACE_CTRL.offload, the depths, the trigger
values, masks and mode and EVENT_ENABLE are configuration and are kept. Only power-on clears them.
While the core is in reset the window does not answer, so an access that has waited 16 bus
cycles is answered by the bus time-out with 0xDEAD_0009. No word is offered to the USB bridge while the core is in reset.
