Melksham-ATTN interface
=======================

Melksham-ATTN takes query groups and configuration from the tile's tensor
core, takes key and value appends from the NoC, and returns one partial
attention result for each of the eight heads of a group. This document
gives what you see at the ports, with every rule that a testbench needs.
The arithmetic behind the results is in the specification (Melksham-ATTN
specification, section "Arithmetic").

Ports
-----

============== ===== ======= ========== ============================================
Port           Dir   Width   Clock      Function
============== ===== ======= ========== ============================================
core_clk       in    1                  core clock, 850 MHz
core_rst_n     in    1       async      core domain reset, active low
noc_clk        in    1                  NoC clock, 1.0 GHz, asynchronous to core_clk,
                                        at least one third of the core_clk frequency
noc_rst_n      in    1       async      NoC domain reset, active low
tc_in_valid    in    1       core_clk   packet beat offered
tc_in_ready    out   1       core_clk   packet beat accepted when both are high
tc_in_data     in    256     core_clk   packet beat
tc_out_valid   out   1       core_clk   result beat offered
tc_out_ready   in    1       core_clk   result beat taken when both are high
tc_out_data    out   256     core_clk   result beat
noc_kv_valid   in    1       noc_clk    append beat offered
noc_kv_ready   out   1       noc_clk    append beat accepted when both are high
noc_kv_data    in    64      noc_clk    append beat
scan_en        in    1                  scan shift enable, 0 in functional mode
scan_in        in    20                 scan chain inputs (chain 0 on noc_clk)
scan_out       out   20                 scan chain outputs
============== ===== ======= ========== ============================================

The three streams use the usual valid and ready handshake. A sender must
hold valid and data stable until the beat is taken, and must not wait for
ready before it raises valid. Every data port is registered directly
behind its pin, and ``tc_in_ready`` and ``noc_kv_ready`` come from
registers.

Bit fields below are given as ``[high:low]`` of a beat. Fields that are
not listed are reserved: the block ignores them on input and drives 0 on
output. FP32, BF16 and FP8 values are packed in their usual bit order
(sign in the top bit).

Tensor-core packets
-------------------

Every packet on ``tc_in`` starts with a header beat, followed by as many
payload beats as the header's beats field gives.

============ =========== ==================================================
Field        Bits        Meaning
============ =========== ==================================================
opcode       [7:0]       0x01 configuration write, 0x02 query group,
                         0x03 KV clear
beats        [15:8]      number of payload beats that follow
tag          [31:16]     returned in every result header of the group
count        [42:32]     query group: token count that the group must see
cfg_addr     [39:32]     configuration write: register address
cfg_data     [95:64]     configuration write: register value
============ =========== ==================================================

============ ========= =============================================
Opcode       beats     Payload
============ ========= =============================================
0x01         0         none
0x02         32        the query group (below)
0x03         0         none
============ ========= =============================================

A packet with any other opcode, or with a known opcode and another beat
count, is malformed. The block skips it whole (the header and the number
of beats that its beats field gives) and sets the sticky flag
PACKET_ERROR. Packets are processed in arrival order.

Query group payload
~~~~~~~~~~~~~~~~~~~

The 32 payload beats hold eight heads of 64 BF16 values, head-major. Beat
``b`` holds head ``b / 4`` (integer division) and dimensions
``16 * (b % 4)`` to ``16 * (b % 4) + 15``. Dimension ``16 * (b % 4) + i`` is
at bits ``[16i+15:16i]``.

A count above 1,024 is taken as 1,024.

Configuration registers
~~~~~~~~~~~~~~~~~~~~~~~

====== ============ ======= ============ ======================================
Addr   Name         Bits    Reset value  Meaning
====== ============ ======= ============ ======================================
0x00   SCORE_SCALE  [31:0]  0x3E000000   FP32 factor applied to every q.k (1/8)
0x01   QUERY_SHIFT  [4:0]   3            signed power of two for the group sum
0x02   POOL_SHIFT   [3:0]   6            power of two for the pooled keys
0x03   FLAG_CLEAR   [2:0]   none         write 1 to clear sticky flags 0 to 2
====== ============ ======= ============ ======================================

Bits of ``cfg_data`` above a register's width are ignored. A write to
any other address changes nothing and sets PACKET_ERROR.

SCORE_SCALE and QUERY_SHIFT are copied into a group's context when the
decoder processes the group's query header, in order with the packets
before it, so a write never changes a group that is already accepted. A group uses the values of the last writes that
came before its header on ``tc_in``.

POOL_SHIFT can change only while the KV cache is empty (committed token
count 0) at the cycle the write is processed. Otherwise the write is
dropped and the sticky flag POOL_SHIFT_DROPPED is set.

Sticky flags
~~~~~~~~~~~~

===== ==================== ================================================
Bit   Name                 Set when
===== ==================== ================================================
0     PACKET_ERROR         a malformed packet or an unknown register address
1     POOL_SHIFT_DROPPED   a POOL_SHIFT write arrives with tokens cached
2     KV_OVERFLOW          a token arrives with 1,024 tokens cached
===== ==================== ================================================

The flags are cleared by a core reset and by FLAG_CLEAR. They are copied
into a group's context when the decoder processes its query header and are
reported in each of its result headers. A flag set by an earlier packet
on ``tc_in`` is always seen by a later group. A KV_OVERFLOW is seen by a
group whose header is accepted 1,000 or more core cycles after the
dropped token's last beat was taken on ``noc_kv``. Whether a FLAG_CLEAR
clears the KV_OVERFLOW of a token whose last beat was taken less than
1,000 core cycles before the FLAG_CLEAR is processed is free.

Result beats
------------

Each head of a group returns nine beats on ``tc_out``: a header, then the
64 accumulators in dimension order. Heads come out in order 0 to 7, and
groups in the order of their query packets.

Header beat:

=========== ============= ==================================================
Field       Bits          Meaning
=========== ============= ==================================================
tag         [15:0]        the group's tag
head        [18:16]       head index 0 to 7
count       [42:32]       token count used (the group's snapshot)
block_i     [53+6i:48+6i] block in selection slot i, i = 0 to 7 (0 if empty)
slot_valid  [103:96]      bit i set when slot i holds a block
flags       [111:104]     bits 0 to 2 the group's sticky flags, bit 3
                          SCORE_CLAMPED for this head
m           [159:128]     FP32 running max of the scaled score
l           [191:160]     FP32 sum of e^(s - m)
=========== ============= ==================================================

Accumulator beat ``k`` (k = 1 to 8) holds dimensions ``8(k-1)`` to
``8(k-1)+7``. Dimension ``8(k-1)+i`` is an FP32 value at bits
``[32i+31:32i]``.

With no tokens in any selected block, a head returns acc = 0, l = 0 and
m = -infinity (0xFF800000).

KV appends
----------

One token is 16 beats on ``noc_kv``: eight key beats, then eight value
beats. Key beat ``j`` (j = 0 to 7) holds key dimensions ``8j`` to
``8j+7``, and value beat ``8+j`` the same dimensions of the value.
Dimension ``8j+i`` is an FP8 E4M3 value at bits ``[8i+7:8i]``.

The append path takes a token at most every 17 core cycles, so a NoC
stream at the full 1.0 GHz rate is held back by ``noc_kv_ready``.

Tokens are numbered in arrival order from 0, and token ``t`` belongs to
block ``t / 16``. A token is committed (the token count rises) only after
its key, value and pooled-key words are written. At 1,024 committed tokens
every further token is dropped whole and sets KV_OVERFLOW, and
``noc_kv_ready`` stays high so that the NoC never blocks on a full cache.

Snapshots and masking
---------------------

A query group waits until the committed count reaches its header's count.
Its snapshot is the committed count in the cycle its scoring starts,
which can be later than the end of the wait while an earlier group still
holds the lanes, and can be higher than the header's count when appends
are still arriving. The
snapshot is reported in every result header of the group. The group sees
exactly the tokens below its snapshot: blocks ``0`` to
``ceil(snapshot / 16) - 1`` are scored, and tokens at or above the
snapshot in the newest block are masked.

Where requests meet
-------------------

============================================ =================================================
Case                                         Outcome
============================================ =================================================
Bank read for a group against append write   The read is served. The write waits for a free
                                             cycle of that bank. Results do not depend on it.
Pooled-key read against pooled-key rewrite   No token is committed while a group is scored,
                                             and the snapshot falls between two tokens'
                                             rewrites, so scoring sees whole tokens only.
Appends against a waiting group              The snapshot is the count in the cycle scoring
                                             starts. Which later tokens fall inside it is
                                             free.
KV clear against earlier groups              The clear waits until every earlier group has
                                             made its last bank read, then takes effect
                                             between two tokens. The decoder can take up to
                                             two more beats behind the clear header, then
                                             ``tc_in_ready`` is low until the clear has taken
                                             effect. Packets behind the clear act only after
                                             it. Earlier groups see the old cache.
KV clear against appends                     The clear falls between two tokens. Tokens
                                             committed before it are gone, and the next
                                             token committed is token 0. Which tokens that
                                             arrive during the wait fall before it is free.
Configuration write against groups           Takes effect for groups whose header comes later.
POOL_SHIFT write with tokens cached          Dropped, POOL_SHIFT_DROPPED set.
Query header with both query buffers in use  The decoder takes the header and at most one
                                             more beat, then ``tc_in_ready`` is low until a
                                             buffer is free, and the packets behind the
                                             header wait too. The header is processed, and
                                             the group's context copied, when the buffer is
                                             free.
NoC FIFO full                                ``noc_kv_ready`` is low. No beat is lost.
NoC FIFO empty                               The core side waits. A token is never committed
                                             from part of its beats.
Appends past 1,024 tokens                    Dropped whole, KV_OVERFLOW set, ready stays high.
Result backpressure                          ``tc_out_valid`` holds the beat. The lanes stop
                                             when the next head's results would be lost, and
                                             the next group's scoring stops with them.
============================================ =================================================

Resets
------

Each domain has its own reset. Either reset may be asserted at any time,
for at least four cycles of its own clock, and the other clock keeps
running.

A core reset returns the packet decoder to expect a header, so the rest
of a packet cut by the reset is decoded as new packets. It clears the KV
cache (committed count 0), the pooled-key
sums, the configuration registers to their reset values, the sticky
flags, both query buffers and every group in flight. Result beats of a
group that was in flight stop at a head boundary or at the reset, and
the group returns nothing more. A core reset also empties the NoC FIFO.

A NoC reset keeps the committed tokens and drops the token in flight. It
also empties the NoC FIFO.

After either reset the NoC FIFO is emptied in both domains, and
``noc_kv_ready`` stays low until both domains are out of reset and the
FIFO is empty. A NoC reset alone still commits a token whose 16 beats had
reached the core side before the flush, a few tens of cycles after
``noc_kv_ready`` fell. Every other beat taken before ``noc_kv_ready`` fell
is discarded, with its token. So a NoC reset loses at most the last four
tokens begun before ``noc_kv_ready`` fell, and the snapshot of a later
group shows how many were committed. When ``noc_kv_ready``
rises again, the NoC side discards further beats up to the next token
boundary of its own beat count, which a core reset does not clear. So a
sender that counts its beats from its own reset stays in step: the first
token whose first beat is taken after ``noc_kv_ready`` rises is appended
next.

No port accepts or offers a transfer from one cycle before its logic
enters reset until one cycle after it leaves. At the ports this means
that no transfer of a domain completes at any rising edge of its clock
from the fourth after its reset input falls to the fourth after it
rises. A beat can be taken at any later edge. The ``noc_kv`` port is also
closed while the FIFO is flushed after a core reset: ``noc_kv_ready``
falls within four ``core_clk`` and three ``noc_clk`` cycles after
``core_rst_n`` falls.

Scan
----

``scan_en`` high puts every register into shift. Chain 0 is clocked by
``noc_clk`` and chains 1 to 19 by ``core_clk``. The scan flip-flops of
the kit have an inverting output, so a chain inverts its data at every
other stage. The order and inversion of each chain are given in the
integration notes. While ``scan_en`` is high no memory is written or
enabled.
