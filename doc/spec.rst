Melksham-ATTN specification
===========================

Melksham-ATTN is the dynamic top-k block attention engine of one tile of
a long-context LLM inference accelerator. The chip keeps its KV cache on
die across 256 tiles. Each tile holds 1,024 tokens of one KV head in
blocks of 16 tokens, scores its 64 blocks against the group-summed query
of an eight-head group, selects its best eight blocks, and returns for
each head an unnormalized partial result over those 128 tokens. The chip
merges the tiles' results.

The block is closed in ASAP7 at 850 MHz as one flat level,
``melksham_attn``, with 20 SRAM macros and about 50,000 cells. The ports,
packets and result beats are given in the Melksham-ATTN interface
document. This document gives the function, the arithmetic to the bit,
the schedule, and the physical and clocking plan.

Units
-----

============== ===================================================================
Module         Function
============== ===================================================================
attn_cmd       packet decoder, configuration registers and sticky flags, group
               sequencer, query writes into a free query buffer, group sum of the
               eight heads and its INT8 quantization
attn_append    NoC FIFO with Gray pointers, token packer, K and V bank writes,
               pooled-key sums of the newest block and their INT8 means
attn_scorer    16-wide INT8 dot product, one 128-bit pooled word a cycle
attn_topk      8-entry sorted list, one insertion a cycle
attn_gather    gather controller, one channel sequencer for each bank pair,
               read-data select tree into a 256-bit operand register
attn_lanes     LANES BF16 x FP8 multipliers, FP32 adder tree for q.k,
               FP32 accumulators for p.v
attn_softmax   online softmax in base 2, final rescale of each head
attn_result    result packer, nine beats a head
============== ===================================================================

``LANES`` is 4. It can be 8 or 16, which doubles or quadruples the lane
work rate.

Memories
~~~~~~~~

================ ==================== ============================================
Instance         Macro                Contents
================ ==================== ============================================
K bank b (0-7)   fakeram7_256x256     keys of tokens 128b to 128b+127
V bank b (0-7)   fakeram7_256x256     values of the same tokens
pooled keys      fakeram_256x128      block n at words 4n to 4n+3
query buffer 0,1 fakeregfile_128x64   one group each
NoC FIFO         fakeregfile_64x64    append beats, written on noc_clk
================ ==================== ============================================

Token ``t`` of a bank (``t`` = global token mod 128) is at word ``2t``
(dimensions 0 to 31) and ``2t+1`` (dimensions 32 to 63). Dimension
``32w + i`` of word parity ``w`` sits at bits ``[8i+7:8i]``. Pooled word
``4n + k`` holds INT8 dimensions ``16k`` to ``16k+15`` of block ``n``,
dimension ``16k + i`` at bits ``[8i+7:8i]``. Query word ``16h + w`` holds
BF16 dimensions ``4w`` to ``4w+3`` of head ``h``, dimension ``4w + i`` at
bits ``[16i+15:16i]``.

Every macro sits behind a wrapper, and every enable and write enable of a
macro is forced low while ``scan_en`` is high. The kit's Liberty for the
macros is typical only, so timing carries a 10% derate on them.

Number formats
--------------

============ =============================================================
Format       Definition
============ =============================================================
BF16         1 sign, 8 exponent (bias 127), 7 fraction bits
FP8 E4M3     1 sign, 4 exponent (bias 7), 3 fraction bits; no infinity;
             0x7F and 0xFF are NaN; exponent 0 is subnormal,
             value = fraction x 2^-9
FP32         IEEE 754 binary32
INT8         two's complement, limited to -127 to 127
============ =============================================================

FP32 operations round to nearest even and flush subnormals to zero:

* A subnormal FP32 or BF16 input is taken as zero of its sign. FP8
  subnormals are exact values and are never flushed.
* The exact result is rounded to 24 significant bits as if the exponent
  range were unbounded. A rounded magnitude of 2^128 or more becomes
  infinity of the result's sign, and a rounded magnitude below 2^-126
  becomes zero of the exact result's sign.
* An exact sum of zero is +0, except -0 + -0 = -0.
* NaN in, infinity minus infinity and zero times infinity give the
  canonical NaN 0x7FC00000. Infinity with a finite operand gives the
  usual infinity.

A BF16 x FP8 product is exact before these rules apply, since the
significands have 8 and 4 bits. An FP8 NaN makes the product NaN. A zero
product takes the exclusive OR of the operands' signs.

Conversion of FP32 to BF16 rounds the low 16 bits to nearest even.

Arithmetic
----------

Pooled keys
~~~~~~~~~~~

For the newest block the append path keeps, for each of the 64
dimensions, the exact sum ``S`` of its tokens' keys in units of 2^-9. A
normal FP8 value with exponent ``e`` and fraction ``f`` is
``±(8 + f) x 2^(e-1)`` units, a subnormal is ``±f`` units, and NaN counts
as 0. ``|S|`` is below 2^22. The sums are cleared when a token starts a
new block and by a KV clear.

After each token the block's four pooled words are rewritten with the
scaled mean over the ``c`` tokens present (1 to 16)::

    R[c] = ceil(65536 / c)
    P    = S * R[c]
    sh   = 25 - POOL_SHIFT
    v    = floor((P + 2^(sh-1)) / 2^sh)
    k    = min(max(v, -127), 127)

R for c = 1 to 16 is 65536, 32768, 21846, 16384, 13108, 10923, 9363,
8192, 7282, 6554, 5958, 5462, 5042, 4682, 4370, 4096.

Group sum
~~~~~~~~~

Each BF16 query value ``x`` is quantized with QUERY_SHIFT ``qs`` (signed,
-16 to 15)::

    a = 0                                 for NaN, zero or subnormal x
    a = 255                               for infinite x
    a = min(floor(|x| * 2^qs + 1/2), 255) otherwise
    r = a with the sign of x

The group sum of dimension ``d`` is ``G[d]`` = the sum of ``r`` over the
eight heads, and the INT8 query is ``g[d] = min(max(G[d], -127), 127)``.

Block score
~~~~~~~~~~~

The score of block ``n`` is the exact integer sum over the 64 dimensions
of ``g[d] x k[n][d]``. The selector keeps the eight highest scores of the
blocks below the snapshot, in order of falling score, and a tie goes to
the lower block number. Slot 0 holds the highest. With fewer than eight
blocks the remaining slots are empty.

Scores of one head
~~~~~~~~~~~~~~~~~~

The selected blocks are processed in slot order, and the tokens of a
block in token order. For each token that is not masked:

1. ``p_d = q_d x k_d`` for the 64 dimensions (BF16 x FP8, exact).
2. ``z`` is the sum of the 64 products as a balanced binary tree of FP32
   additions: dimensions ``2i`` and ``2i+1`` are added first, then pairs
   of those sums, and so on for six levels.
3. ``s = SCORE_SCALE x z`` (FP32 multiply).
4. ``y = s x LOG2E`` with LOG2E = 0x3FB8AA3B.
5. ``Y`` is ``y x 65536`` truncated toward zero to an integer, limited to
   ``[-2^31, 32767 x 65536]``. A NaN ``y`` gives ``-2^31``. A NaN ``y``,
   or a value beyond a limit, sets the head's SCORE_CLAMPED flag. Only token
   scores set the flag, never the end-of-head conversion below.
6. ``c = ceil(Y / 65536)``, a 16-bit signed integer.

The running max ``m`` starts at -infinity. A token replaces it when its
``s`` compares greater (IEEE compare, so -0 equals +0), and a NaN ``s``
makes ``m`` the canonical NaN for the rest of the head.

Online softmax
~~~~~~~~~~~~~~

Each head keeps an integer reference ``r`` (start -32768), the FP32 sum
``l`` (start +0) and 64 FP32 accumulators (start +0). After the scores of
a block are known:

1. ``r' = max(r, c of each unmasked token of the block)`` and
   ``δ = r' - r``. When ``δ > 0``, ``l`` and every accumulator are scaled
   by 2^-δ as an exponent decrement. Zero, infinity and NaN are kept as
   they are, and a value whose biased exponent would fall to 0 or below
   becomes zero of its sign.
2. For each unmasked token in order, ``u = r' x 65536 - Y`` and
   ``p = exp2neg(u)``, rounded to BF16. Then ``l = l + p`` and, for every
   dimension, ``acc_d = acc_d + p x v_d`` (BF16 x FP8, exact, then an FP32
   addition).

``exp2neg(u)`` for ``u`` from 0 to 2^32 - 1 approximates 2^(-u/65536)::

    n    = floor(u / 65536)
    f    = u mod 65536
    i    = floor(f / 1024)
    t    = f mod 1024
    mant = T[i] - floor(((T[i] - T[i+1]) * t + 512) / 1024)
    exp2neg(u) = mant x 2^(-23-n), or +0 below 2^-126

``mant`` lies in (2^22, 2^23], so the result is an exact FP32 value. T[i]
is ``round(2^(23 - i/64))``:

::

    8388608 8298246 8208857 8120432 8032959 7946428 7860829 7776152
    7692387 7609525 7527555 7446469 7366255 7286906 7208412 7130763
    7053950 6977965 6902799 6828442 6754886 6682122 6610143 6538938
    6468501 6398822 6329894 6261709 6194258 6127533 6061528 5996233
    5931642 5867746 5804539 5742012 5680159 5618973 5558445 5498570
    5439339 5380747 5322786 5265449 5208729 5152621 5097117 5042211
    4987896 4934167 4881016 4828438 4776426 4724974 4674077 4623728
    4573921 4524651 4475911 4427697 4380002 4332820 4286147 4239977
    4194304

End of a head
~~~~~~~~~~~~~

The result is scaled from base 2 to the FP32 max. With ``g = m x LOG2E``
and ``G`` formed from ``g`` as ``Y`` from ``y`` in step 5, ``u = r x 65536 -
G`` lies in 0 to 65535 and the factor is ``F = 2 x exp2neg(65536 - u)``,
which lies in [1, 2). When ``m`` is NaN, ``F = 1``. The head returns
``m``, ``l x F`` and ``acc_d x F`` (FP32 multiplies).

So ``l`` and ``acc`` are relative to ``e^m`` and tiles merge with weights
``e^(m_tile - M)``. A head with no unmasked token keeps ``r = -32768``
and returns ``m`` = -infinity, ``l = 0`` and ``acc = 0``.

Schedule
--------

Group flow
~~~~~~~~~~

1. The query payload is written into a free query buffer, 64 bits a cycle,
   and the group sum is formed as the words are written. ``tc_in_ready``
   is low while both buffers are in use. A buffer is free again when its
   group has made its last bank read and the group in the other buffer has
   been scored, so a new group's sum never replaces one that is still to
   be scored.
2. The group waits until the committed count reaches the count in its
   header. Its snapshot is the committed count in the cycle its scoring
   starts, which falls between two pooled-key rewrites. The
   scorer reads the pooled words of blocks below the snapshot, four
   cycles a block, and streams the scores into the selector. No token is
   committed while the scorer reads.
3. While the lanes hold an earlier group's work, the sequencer starts
   scoring from a countdown of the gather's remaining cycles, and the
   scorer advances only in cycles in which the gather advances. When the
   gather is idle the scorer runs freely. Either way the last score lands
   at most 8 cycles before the first bank read of the group: insertion,
   list ready, gather command, channel address register, bank read (5
   planned, 3 kept for the ECO revision).
4. For each head and each selected block the lanes run q.k over the 16
   tokens (16 x 64 / LANES cycles), the softmax unit forms the block's
   weights, and the lanes run p.v over the same tokens. The q.k of the
   next block runs while the weights are formed, so the lanes alternate
   q.k and p.v without a gap. The next head's query is loaded during the
   last p.v of a head, and results drain while the next head's first q.k
   runs.

Masked tokens and empty slots keep their place in the schedule, so a
group always takes the same number of lane cycles.

Cycle budget
~~~~~~~~~~~~

At 8 lanes a group keeps the lanes busy for 8 heads x 8 blocks x 2
passes x 16 tokens x 8 cycles = 16,384 cycles. The requirement is one
group every 18,400 cycles (147,200 / LANES), which leaves 2,016 cycles
for head changes, pipeline fill and result drain. One 256-bit bank word
feeds 256 / (8 x LANES) lane cycles, so each pass needs a bank read at
most every second cycle even at 16 lanes.

The selector inserts one score a cycle, and its compare and insert must
keep 10% of the period in reserve for the ECO revision's extra term.

Cache management
~~~~~~~~~~~~~~~~

The committed count has 11 bits. A KV clear holds the packets behind it
until every earlier group has made its last bank read, then takes effect
between two tokens. The decoder's queue takes at most two beats behind the
clear header before ``tc_in_ready`` falls. Appends past 1,024 tokens are dropped whole.

Clocks and resets
-----------------

============ ========== ============================================
Clock        Period     Domain
============ ========== ============================================
core_clk     1.176 ns   all logic but the NoC side of the FIFO
noc_clk      1.000 ns   NoC port registers, FIFO write side, beat count
============ ========== ============================================

The clocks are asynchronous. The only crossings are the FIFO's Gray
pointers, the FIFO flush request and acknowledge, and the two reset
inputs. Each crosses through a two-stage synchronizer, and each is
bounded in timing by a maximum delay of 1.0 ns, one NoC period.

Each domain has a two-stage reset synchronizer with synchronous assertion
and release, because every register is a scan flip-flop and no scan
flip-flop of the kit has an asynchronous reset. One more register follows
it. The port valid and ready registers take their reset from the
synchronizer and all other logic from the register after it, so no port
accepts or offers a transfer from one cycle before its logic enters reset
until one cycle after it leaves. Every clock-gate enable is ORed with its
domain's reset, so that gated registers take their reset values.

Either reset empties the NoC FIFO in both domains through a flush request
and acknowledge. ``noc_kv_ready`` stays low until both domains are out of
reset and the flush is done. The NoC side keeps its beat count through a
core reset and discards beats up to the next token boundary after a
flush.

Test and power
--------------

Every register is a scan flip-flop (``SDFH*``, inverting output). Chains
hold one clock each: chain 0 the noc_clk registers, chains 1 to 19 the
core_clk registers, about 1,000 registers at most each, stitched by
location after placement and ordered along the clock tree once it is
built. Clock gates are integrated cells (``ICGx*``)
inferred on every register group with an enable, and their test enable
is ``scan_en``.

The power grid has M1 and M2 rails and straps on M5 to M7 over the macros
and the core. M8 and M9 belong to the chip, whose M8 straps (one each rail
every 50 um) land on the block's M7 straps and are the feed points of the
IR analysis. For static IR drop each
256x256 bank counts 5 mW, the pooled-key macro 3 mW and each two-clock
macro 1.5 mW, and the drop must stay within 3% of the supply on each
rail.

Spare cells
-----------

The base layout holds groups of spare cells so that a later logic change
can be made in metal alone. Every group has the same make-up, listed
below, with a tie cell (``TIELOx1``) whose net holds every spare input
low. The outputs are left open. The kit has no 2-input multiplexer, so
the AO22 with the group's inverter on its select serves as one.

=============== ===== ===============================================
Cell            Count Use
=============== ===== ===============================================
INVx2           2     inverter, mux select
BUFx2           1     buffer, repeater
NAND2x1         2     NAND2
NOR2x1          2     NOR2
AO21x1          1     AND-OR
OA21x2          1     OR-AND
AO22x1          1     2-input multiplexer with an inverter
XOR2x1          1     XOR2, compare
HB1xp67         1     hold delay
SDFHx1          1     register
TIELOx1         1     tie of the group's inputs
=============== ===== ===============================================

A group takes 1.50 um2 and 5.6 um of row. Its make-up follows from the
ECO that is known and from what a control fix usually needs. Mapped onto
these types alone, the known ECO (section "ECO revision") takes about 55
gates: inverters, NAND2 and NOR2 are about two thirds of them, the rest
AND-OR gates and one XOR2, so a group holds two of each of the first
three. A fix that is not yet known is assumed to be a few gates and a
register near its logic, so every group holds one of each other type and
a scan flip-flop.

At least 1% of the routed standard cells (taps and fill apart) must be
spares, and every placed standard cell must lie within 30 um (Manhattan)
of a complete group, measured to the group's farthest cell. The groups
are placed after the first global placement, by query of that placement:

- on a 22 um grid over the core, where a standard cell stands within
  10 um of the grid point, so that no group lands on a macro;
- on a 12 um grid over the middle 80% of the registers of the selector
  (``u_topk``) and of the gather sequencer (``u_engine.u_gather``
  without its channels and operand registers), where the known ECO
  lands;
- wherever a sample of the rows (every eighth row, every 3 um) still
  lies more than 22 um from a group, so that the cells that the clock
  tree and the repairs add later in the bank channels are covered too.

The 8 um between the 22 um reach and the 30 um bar are left for the
legalization, which spreads a group over a few microns, and a group that
covers a row sample stands beside the nearest cell within 6 um of it,
since a row can lie under a blockage. The grid groups stand at least
8 um apart. The spare check (``make check-spares``) holds the routed
layout to the bar and to the plan.

================================ ==========================================
Figure                           Base layout
================================ ==========================================
Groups                           182 (85 grid, 18 over the selector and
                                 gather sequencer, 79 for the row cover)
Spare cells                      2,366, with 182 tie cells
Share of the routed cells        3.3% of 70,961 (taps, fill, macros and
                                 spares apart)
Farthest cell from a group       24.6 um, every cell within 30 um
================================ ==========================================

A spare flip-flop has its data input tied, its scan enable on
``scan_en`` and its clock on the clock port of the nearest scan
flip-flop's domain (one group takes noc_clk), so that the tree builder
gives it a leaf of that clock and balances it with the registers. The
chains are stitched by place as for every other register, so each spare
flip-flop sits in a chain of its own domain and the 20 chains stay
balanced. Once the tree is built, the chains are ordered again with no
spare flip-flop at either end. Spares are ``dont_touch``, so repair and
sizing leave them alone. The flip-flops are set so after the stitching
and freed only for the tree builder and the hold repair, which must reach
their clock and scan inputs. The figures above are from the layout that
the release run builds (runs/015-spares.rst).

Floorplan
---------

The outline is about 4:3 at 52% starting utilization. The 8 K banks form
the north row as four facing pairs: the west bank of a pair is mirrored
(``MY``) so that both pin edges face one channel of about 14 um, and the
pairs stand back to back. The 8 V banks form the south row, each pair
below its K pair, mirrored about the x axis (``MX``, and ``R180`` for the
west bank) so that their read-data pins face the centre band as the K
banks' do. Each channel holds its pair's channel sequencer, the first
stage of the read-data select and the write-data buffers.

The west strip holds the tensor-core pins, the decoder, the query buffers
and the result packer, with the NoC FIFO and its noc_clk logic at its
north end below the NoC pins. The centre band holds the gather
controller, the select tree, the lanes and the softmax unit under the
middle of the channels, and the scorer, selector and pooled-key macro
east of the keep-out.

A 24 x 24 um keep-out sits a third of the way in from the east edge at
mid-height. It holds the chip's process and thermal monitor and takes no
cells and no routing below M5. The rows over it are cut before taps and
the power grid, and M1 to M4 are blocked inside it.

Scan ports are on the south edge, the NoC port on the north edge and all
other ports on the west edge.

RTL freeze
----------

The RTL is frozen at commit ae217bb. Its synthesis gives 9,517.6 um2 of
cells, which with the 46,888.4 um2 of macros sets the core at 380.322 x
285.390 um for 52% starting utilization (aspect 0.75), and the die at
382.482 x 287.550 um (109,983 um2). The floorplan script holds this
outline fixed from the freeze on. A later RTL change needs a reason from a
report, a review finding or a failing test.

ECO revision
------------

In the ECO revision two of the eight slots are reserved for block 0 and
the newest block, the block of the snapshot's last token (``(snapshot -
1) / 16`` rounded down). Both leave the ranking. The selector keeps the
six highest scores of the other blocks below the snapshot in slots 0 to
5, in order of falling score with a tie to the lower block number, and
leaves slots 6 and 7 of the ranking unused. Slot 6 then holds block 0
whenever the snapshot is 1 or more, and slot 7 holds the newest block
whenever that is not block 0, which is a snapshot of 17 or more. A slot
without a block is empty, so no block is gathered twice and a snapshot of
0 selects nothing.

============ ================================== ======= =======
Snapshot     Slots 0 to 5                       Slot 6  Slot 7
============ ================================== ======= =======
0            empty                              empty   empty
1 to 16      empty                              0       empty
17 to 32     empty                              0       1
33 to 112    blocks 1 to n-2 by falling score   0       n-1
113 to 1024  best six of blocks 1 to n-2        0       n-1
============ ================================== ======= =======

Here ``n`` is the number of blocks below the snapshot (the snapshot
divided by 16, rounded up), and slots that the ranking does not fill are
empty. Slots are processed and reported in slot order as in the
base revision, so block 0 and the newest block come after the ranked
blocks, and a head's result header gives their block numbers and valid
bits in the fields of slots 6 and 7.

The change touches two places. The selector ranks a score only when its
block is not block 0 and it is not the group's last score, which is the
newest block because the scorer streams the blocks in ascending order. The
gather controller writes block 0 and the newest block, with their valid
bits, into slots 6 and 7 of the group context as it takes the selection.
The schedule, the masking of tokens at and above the snapshot and the
cycle count of a group are unchanged.

The slot logic alone, ``attn_eco_slots``, takes the selector's insert
valid, block and last-score signals inverted (``insert_valid_n``,
``insert_block_n``, ``insert_last_n``) and the snapshot (``count``), and
returns the rank enable inverted (``rank_n``) and ``block0_used``,
``newest_used`` and ``newest_block``.

The frozen RTL stays as it is. The ECO revision's RTL is the frozen RTL
with the patch ``eco/rtl.patch`` applied to a copy (``make eco-rtl``).

The ECO revision's layout is a metal-only change on the base layout. The
changed logic (the new list enable and the values of slots 6 and 7) is
synthesized onto the spare types alone, each gate takes the nearest free
spare of its type, and only the nets whose pins change are routed again,
on M2 to M5. A cell that loses every load stays in place with its inputs
tied. No cell is added, removed, moved or resized.
