Clock tree and macro clocks
===========================

The first tree was built on the placed database with the macro clock pins
taken off the clock nets and hung afterwards on the nearest net of the tree
that buffers alone drive from the port. Nearly every register near the banks
sits behind a clock gate, so the nearest such net was 80 to 160 um from a bank
clock pin, and each 25 fF macro pin loaded a leaf buffer at the end of a long
wire. The banks were then clocked up to 300 ps after their registers' mean
arrival, and hold repair with a 15 ps margin ran into its buffer limit:

.. code-block:: text

   cts: u_engine.u_gather.g_kbank\[7\].u_bank.u_macro/clk on clknet_leaf_407_core_clk, 161.0 um from its driver
   [INFO RSZ-0032] Inserted 17504 hold buffers.
   [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 17504 buffers
   cts: repaired hold fast WNS -140.2 ps, 1323 ends below 0

The second run took three changes together. Every clock gate gets a buffer of
its own before the tree is built (the first run added them after it), so the
builder balances the gated groups with them. Each macro clock pin gets its
own BUFx12f driver at the pin. Hold is repaired with the HB delay cells freed
for that step alone and a margin of 5 ps over the 8 ps hold uncertainty. The
third run adds one more step: a macro driver that arrives more than 20 ps
after the registers' mean moves up the tree to the net that feeds its leaf
buffer.

============================== ============ ============= ===========
Figure (slow setup, fast hold)  First run    Second run     Third run
============================== ============ ============= ===========
core_clk setup WNS              +15.3 ps     +24.9 ps      +34.2 ps
noc_clk setup WNS               +36.4 ps     +44.7 ps      +11.8 ps
hold WNS, fast corner           -140.2 ps    +6.0 ps       +6.0 ps
hold misses before repair       4,548        2,540         787
latest macro clock vs. mean     +302 ps      +170 ps       +18 ps
port registers off the mean     263 ps       136 ps        29.6 ps
cells after repair              98,026       84,923        81,502
============================== ============ ============= ===========

The port figures of the first two runs count the macros, which sign-off leaves out of
the mean; the later reports leave them out too. The registers of core_clk lie
between 331 and 377 ps at the slow corner and those of noc_clk within 4 ps, so
every port register is inside the 5% window (58.8 ps and 50 ps).

What was not checked here: the timing is the layout tool's estimate on placed
wires, not sign-off's extracted figure, and the window of 20 ps for the macro
clocks was chosen once and not varied.
