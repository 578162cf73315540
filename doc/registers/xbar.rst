.. ============================================================================
.. xbar.rst
.. Crossbar registers, window 0xA000
.. ============================================================================

The crossbar window holds one transfer counter per path. Every register below is a 32-bit
read-only counter that saturates, and a core reset clears it.

======  ===========  ======  ======  =====  ===============================================
Offset  Name         Bits    Access  Reset  Description
======  ===========  ======  ======  =====  ===============================================
0x000   POOL_IN0     [31:0]  RO      0      Descriptors into pool 0
0x004   POOL_IN1     [31:0]  RO      0      Descriptors into pool 1
0x008   POOL_IN2     [31:0]  RO      0      Descriptors into pool 2
0x00C   POOL_IN3     [31:0]  RO      0      Descriptors into pool 3
0x010   DIRECT0      [31:0]  RO      0      Descriptors sent direct to reorder point 0
0x014   DIRECT1      [31:0]  RO      0      Descriptors sent direct to reorder point 1
0x018   DIRECT2      [31:0]  RO      0      Descriptors sent direct to reorder point 2
0x01C   DIRECT3      [31:0]  RO      0      Descriptors sent direct to reorder point 3
0x020   FROM_POOLS0  [31:0]  RO      0      Pool returns into reorder point 0
0x024   FROM_POOLS1  [31:0]  RO      0      Pool returns into reorder point 1
0x028   FROM_POOLS2  [31:0]  RO      0      Pool returns into reorder point 2
0x02C   FROM_POOLS3  [31:0]  RO      0      Pool returns into reorder point 3
======  ===========  ======  ======  =====  ===============================================

A descriptor of pass p goes to a pool when it is not a skip and entry p of its pass-list
is enabled, and direct to reorder point p otherwise. Summed over the four reorder points,
DIRECT and FROM_POOLS count every descriptor of every pass, so with the traffic stopped
DIRECTr + FROM_POOLSr equals ISSUED of the flow table for each r. A counter rises in the
cycle after its transfer. DIRECT and FROM_POOLS count at the entry of the two-descriptor
queue in front of each reorder point, so they can lead the arrivals of that reorder point
by two. Writes to the window complete without effect.
