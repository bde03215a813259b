Closure: macro clocks, hold padding, feed robustness and routing
================================================================

The base revision signed off at a9d55ee with +12.5 ps of setup at SS, with
the macros' clocks up to 96 ps behind their registers, 26,006 cells added
between placement and the routed layout, a VSS drop of 2.82% that depended
on where the chip's M8 straps fall, and 4 global-route edges over capacity.
This record takes each to its cause. The RTL stayed frozen at ae217bb and
the outline at 382.482 x 287.550 um; every change is in the layout flow.
The layouts compared are a9d55ee (before) and 2827922 (after), both built
by ``make signoff`` from a clean checkout.

Lock
----

The locked limits were copied again. They now hold the outline as a goal.
Sign-off's lock and goals checks, with the bench and placement groups that
give their figures, were run on the a9d55ee layout under their own output
folder:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 16 s
   PASS  placement    4 of 4 items passed, 103 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... die_area_um2=1.0998e+05 core_area_um2=1.0854e+05 ...

Cells by class
--------------

``make cell-classes`` counts the cells of each stage's DEF by the names
that the flow gives what it inserts and by master, with taps, fill and
macros apart (``build/melksham_attn/cell_classes.txt``). The counts equal
the flow's log lines at every stage.

=============================== ================= =================
Class (cells at route)          a9d55ee           2827922
=============================== ================= =================
synthesized logic               40,065            39,832
scan flops                      16,096            16,096
clock gates                     2,124             2,124
clock tree and macro drivers    4,821             4,760
hold buffers and delay cells    19,419            10,632
setup and slew repair           8,595             8,912
port buffers                    639               645
tie cells                       249               249
all, taps and fill apart        92,008            83,250
cell area                       13,482.7 um2      12,783.2 um2
=============================== ================= =================

At a9d55ee the 26,006 cells between placement (66,002) and the routed
layout came from hold repair (+19,407: 10,473 at the tree, 4,105 on the
global routes and 4,829 on the extracted routes), the clock tree (+4,821:
518 tree buffers, 4,257 clock-gate buffers and 46 macro clock drivers and
repeaters) and setup and slew repair (+2,134), while repair removed 355
synthesized cells. Three quarters of the growth was hold buffers.

Macro clocks and hold padding
-----------------------------

The tree builder clocked the macros from a tree of their own, so the flow
takes their clock pins off the clock nets, builds the register tree and
hangs each macro on the nearest leaf through a repeater at the leaf's
driver and a driver at the pin. A leaf already arrives at about the
registers' mean, and the two buffers and up to 156 um of trunk came on
top: the macros were clocked -3.6 to +96.0 ps from the registers' mean at
SS. Hold repair paid for it at every macro input. One write-data register
of each gather channel drives both banks of its pair, and those nets
carried 210 to 370 hold cells a bank, most of them in the K channels.

The fix takes each late macro off the tree one level higher a round, with
its repeater moved beside the buffer that fed it, and drops the repeater
where the tap is the root net (the NoC FIFO's write clock). Macros that end
early get delay buffers ahead of their driver, where the load is light. At
the tree the macros then lay within -10 to +18 ps of their registers at
SS.

The hold margin at the macros' inputs was then cut from 25 to 10 ps, which
took the routed layout to 80,747 cells. Sign-off's own extraction of that
kind of layout, read into the flow's timer, put kbank 6's clock 22.7 ps
later at FF than the flow's extraction did and left its write data 6.2 ps
short of hold:

.. code-block:: text

   flow:    u_engine.u_gather.g_kbank[6].u_bank.u_macro/clk fast 284.1 318.7
   signoff: u_engine.u_gather.g_kbank[6].u_bank.u_macro/clk fast 304.6 341.4
   flow:    macro hold 20.4 u_engine.u_gather.g_kbank[6].u_bank.u_macro/wd_in[3]
   signoff: macro hold -6.2 u_engine.u_gather.g_kbank[6].u_bank.u_macro/wd_in[3]

The gap is largest on the longest trunks, so the margin at the macros went
back to 25 ps, which the measured 26.6 ps gap on top of the 10 ps margin
of every endpoint needs. With balanced clocks the same margin now costs
far fewer cells.

Global routing at the channel mouths
------------------------------------

The congestion report of the trials put nearly every edge over capacity
at the mouths of the K channels, on the vertical edges at y = 202.4 um
where the K banks end, and most at the pair next to the keep-out (x =
235.3 to 249.3 um). Each channel carries the wiring of 1,046 bank pins, all
of which leave through its 14 um mouth. The placer had filled the channels
with the hold buffers of the write data and with gather registers (594
cells in the K4/K5 channel), whose own wiring took the vertical tracks at
the mouth.

Soft placement blockages now cover each channel and a 6 um band in front
of its mouth, so the global placer keeps logic out while repair can still
legalize a buffer there. Cutting the channels' rows instead kept every
cell out and left 4 edges over, but the tree builder then ran its trunks
around the channels and added 100 ps of insertion delay (445 against 308
ps at SS), and with the 25 ps macro margin that layout grew to 93,609
cells.

======================================= ========= ========= =========
Trial (flow, after global-route repair) edges     cells     latency
                                        over      at route  SS
======================================= ========= ========= =========
a9d55ee                                 4         92,008    291.6 ps
macro taps moved, margin 25 ps          33        87,570    295.4 ps
margin 10 ps                            19        80,747    295.0 ps
channel rows cut, mouths soft           4         82,466    398.0 ps
rows cut, margin 25 ps                  5         93,609    368.9 ps
soft channels and mouths, margin 25 ps  3         83,250    300.6 ps
======================================= ========= ========= =========

The last is the layout of 2827922. Its 3 remaining edges are one track
over on M4 at the K4/K5 channel's east wall (249.1 to 250.2, 204.6 um),
where the bank's obstruction leaves 6 tracks in the gcell, and one in the
centre band (168.2, 131.7 um). Every edge has real tracks free, and
detailed routing ends with no marker. They stay open.

Worst setup path
----------------

At a9d55ee the worst path was ``scan_en`` into the NoC FIFO's write enable,
bounded by the 1.0 ns crossing limit between the clocks:

============================================ =========
Part (func, SS, a9d55ee)                     delay
============================================ =========
core_clk tree to the reference register      315.3 ps
input budget (25% of the period)             294.0 ps
port and port buffer                         36.7 ps
scan-enable tree, 5 inverters                76.7 ps
hold buffer inside the tree (HB1)            58.4 ps
macro-enable gate (AND2)                     38.5 ps
hold buffers at the macro pin (3)            117.4 ps
wire to the pin                              0.5 ps
macro setup                                  50.0 ps
slack                                        +12.4 ps
============================================ =========

Four hold buffers, 176 ps, were the largest part. They were there because
the FIFO's write clock came 63 ps after the NoC registers at the tree and the macro
pins had 25 ps of extra hold margin. With the write clock taken straight
off the NoC tree's root net and balanced, the hold repair no longer pads
this path. A separate branch from the port to the macro enables was not
built, because the port buffer and the scan-enable tree take 113.5 ps and a faster
branch would only be padded again for hold.

Feed robustness
---------------

``make ir-offsets`` runs sign-off's IR check with the chip's M8 straps
moved: by half a pitch (rails exchanged), and with each rail's outermost
row 50 um from the die's north and south edges. ``scripts/power_sources.py
--shift`` gives the moved feed points. On the a9d55ee layout, run with
these feed points by hand before the script existed, two offsets failed,
both at the NoC FIFO in the north-west corner, 35 um from the nearest strap
row of the rail:

.. code-block:: text

   shift -13.52:  fail drop/VSS: 3.8309 % (at most 3), 26.8 mV at u_noc_fifo.u_macro (5.26, 272.352)
   shift +11.48:  fail drop/VDD: 3.7777 % (at most 3), 26.4 mV at u_noc_fifo.u_macro (5.26, 272.352)

======================================== ============== ============== ==============
M8 pattern, shift (rows of the rail      a9d55ee grid   2827922 grid   2827922 grid
nearest the FIFO)                        worst rail     VDD            VSS
======================================== ============== ============== ==============
as assumed, 0 (VDD 276.1, VSS 251.1 um)  2.82% VSS      0.79%          2.00%
half a pitch, +25 (rails exchanged)      2.74%          2.04%          0.77%
VSS row 50 um from north, -13.52         3.83% VSS      0.99%          2.65%
VDD row 50 um from north, +11.48         3.78% VDD      2.85%          0.98%
VSS row 50 um from south, -1.07          2.93%          0.77%          2.13%
VDD row 50 um from south, +23.93         2.87%          2.14%          0.77%
======================================== ============== ============== ==============

The worst node is the NoC FIFO at every offset. The a9d55ee column gives
only the worse rail, which is all that those runs kept, and its first row
comes from the whole run at a9d55ee. The 2827922 columns come from
``scripts/ir_offsets.py`` on the layout of the first clean build of
2827922, the same as the whole run's, and its first row equals the whole
run's IR figures.

The drop along the M1 rails of the west strip showed about half of the
20.9 mV between the strap row and the FIFO's lower edge and the rest
inside the macro's footprint, so the fix adds one M7 strap of each net
between the core's straps over the west strip (every 2.7 um, 0.64 um wide,
the deck's limit). The sign-off feed points follow the grid, so
``make check-sources`` and both sign-off files changed with it.

Before and after
----------------

Figures of the base revision's whole runs (run record *Closure: whole
sign-off run of both revisions* for 2827922):

=============================== ================== ==================
Figure                          a9d55ee            2827922
=============================== ================== ==================
setup, func, SS                 +12.5 ps           +51.5 ps
worst path groups, func, SS     core_clk +21.3,    core_clk +51.5,
                                noc_clk +186.1,    noc_clk +190.7,
                                crossing +12.4 ps  crossing +56.0 ps
hold, SS / TT / FF              +29.6 / +16.7 /    +20.2 / +15.5 /
                                +11.5 ps           +8.9 ps
hold buffers and delay cells    19,419             10,632
cells (routed, taps and fill    92,008             83,250
apart)
cell area                       13,482.7 um2       12,783.2 um2
power (workload, TT)            160.4 mW           159.9 mW
macro clocks from the           -3.6 to +96.0 ps   -40.1 to -1.6 ps
registers' mean, SS / FF        +0.7 to +65.8 ps   -12.0 to +7.6 ps
clock latency, skew (SS)        291.2, 40.5 ps     301.7, 48.2 ps
IR drop VDD / VSS, as assumed   1.00% / 2.82%      0.79% / 2.00%
IR drop, worst strap position   3.83%              2.85%
global-route edges over         4                  3
=============================== ================== ==================

The worst path of the crossing group is now ``scan_en`` into V bank 2's
write enable (+56.0 ps). There the port buffer and the scan-enable tree take
314 ps, the enable gate 103 ps on its long wire and one hold buffer 116 ps. The hold minimum moved
from the macro inputs to the NoC data inputs (``noc_kv_data[14]``, +8.9 ps
at FF).

Unchecked and open
------------------

- The macros' clocks lie -40.1 to -1.6 ps from their registers at SS and
  -12.0 to +7.6 ps at FF on the routed layout (``make clock-figures``),
  against -10 to +18 ps at the tree, because the flow's estimate at the
  tree prices the long trunks above what extraction finds at SS.
- The flow's extraction reads long macro clock trunks up to 27 ps faster
  than sign-off's at FF; the 25 ps margin at the macros covers it, but
  the cause in the extraction was not found.
- 3 global-route edges stay one track over, all with free tracks.
