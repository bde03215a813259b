Melksham-ATTN design review
===========================

The plan was reviewed against the requirements before design work began.
The review worked concrete cases through the plan and reported only
faults that it could show. Each finding below gives its failing case, the
fix now in the specification, and the testbench run (``+test=NAME``) or
flow run that covers it. Whether a run passes at a given commit is
recorded in the README and in runs/.

Serious
-------

.. list-table::
   :header-rows: 1
   :widths: 4 34 30 16

   * - No.
     - Failing case
     - Fix
     - Covered by
   * - 1
     - The scorer advanced only while the lanes advanced. On the first
       group after reset, or a query that arrives with 100 lane cycles
       of the previous group left, each waited for the other for ever.
     - The scorer follows the gather's countdown only while the gather
       holds an earlier group's work and runs freely otherwise
       (specification, "Group flow").
     - ``first_group``
   * - 2
     - A buffer freed when head 7's query was loaded let group g+2's
       sum replace group g+1's before g+1 was scored.
     - A buffer is free only after its group's last bank read and after
       the other buffer's group has been scored.
     - ``workload`` (five groups sent as early as ``tc_in_ready``
       allows, distinct queries, bit-exact results)
   * - 3
     - The returned max was the integer base-2 reference, so a merge
       written as e^(m - M) weighted tiles wrongly (0.949/0.051 against
       0.881/0.119 for scores 16 and 0).
     - Each head returns the exact FP32 running max, with l and acc
       scaled to it by one multiply per value at the end of the head.
     - reference model merge test; every run compares m, l and acc
       bit-exactly
   * - 4
     - Whether a query saw a token depended on NoC latency.
     - The query header carries the count that the group must see, the
       group waits for it and reports the snapshot it used.
     - ``snapshot``
   * - 5
     - A reset of one domain alone left stale FIFO entries (88 after a
       NoC reset with both pointers at 40), replayed 40 beats after a
       core reset, or framed every later token off by beats.
     - Either reset empties the FIFO in both domains by a flush
       handshake, ``noc_kv_ready`` stays low until both sides are out of
       reset, and the NoC side discards beats to its next token boundary.
     - ``reset_core``, ``reset_noc``
   * - 6
     - Ready registers stayed high for 2 to 3 edges after the reset pin
       fell, and registers behind write-strobe clock gates kept X
       through reset.
     - Port registers take the reset one register earlier than the
       rest, and every clock-gate enable is ORed with the reset.
     - bench assertion in every run; four-state simulation after reset
   * - 7
     - A KV clear or an append past 1,024 tokens rewrote blocks that a
       running group still read.
     - The clear waits for every earlier group's last bank read and acts
       between tokens. The count has 11 bits and tokens past 1,024 are
       dropped whole with a sticky flag.
     - ``kv_clear``, ``overflow``
   * - 8
     - A block that completed during scoring had its sums cleared by the
       next block's first token, so its pooled key stayed the mean of 8
       tokens.
     - No token is committed while the scorer reads, and a token is
       committed only after its bank and pooled words are written.
     - ``append_scoring``
   * - 9
     - The exponent-decrement rescale wrapped 2^-109 to 2^117, made a
       NaN finite, and an infinite score had no integer ceiling.
     - The decrement flushes to zero and keeps infinity and NaN, and the
       fixed-point score is limited with a sticky flag.
     - ``fp_extremes``
   * - 10
     - A configuration write changed a group in flight, and a pooled-key
       scale change left old blocks at the old scale.
     - Configuration is copied into each group's context at its header,
       and POOL_SHIFT changes only while the cache is empty.
     - ``config_packets``

Minor
-----

.. list-table::
   :header-rows: 1
   :widths: 4 34 30 16

   * - No.
     - Failing case
     - Fix
     - Covered by
   * - 11
     - V banks in ``R0`` put their read-data pins at the die's south
       edge, so 512 read bits per channel climbed past the write pins.
     - V banks are mirrored about x (``MX``, ``R180``).
     - floorplan check in CI, floorplan picture
   * - 12
     - Scoring could read a pooled key with two of its four words
       rewritten.
     - The snapshot and the commit hold fall between four-word rewrites.
     - ``append_scoring``
   * - 13
     - An unknown opcode dropped only the header, so the payload was
       decoded as packets.
     - Every header carries its beat count, and an unknown or malformed
       packet is skipped whole with a sticky flag.
     - ``config_packets``
   * - 14
     - In the ECO revision, with 1 to 16 tokens block 0 is also the
       newest block and would be gathered twice.
     - The newest block's slot is used only when it is not block 0, and
       no reserved slot is used at a count of 0.
     - ``first_blocks`` of the ECO revision's runs
   * - 15
     - The sizing rule did not say what was counted.
     - Synthesis logic cells, then placed cells without taps and fill,
       both recorded for each lane count tried.
     - first synthesis record in runs/
   * - 16
     - Blockages alone leave rows, taps and rails in the keep-out.
     - Rows are cut over it before taps and the grid, then M1 to M4 are
       blocked.
     - floorplan check in CI (no instance and no M1 to M4 shape inside)
