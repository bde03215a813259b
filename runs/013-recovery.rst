Recovery of hold and repair cells
=================================

The layout of release 1.0 carried 10,632 hold buffers and delay cells and
8,912 setup and slew repair cells in its 83,250 routed cells. This record
counts them by cause on that layout, compares the flow's parasitics with
sign-off's extraction net by net, and then changes the flow at the causes.
The RTL stays frozen at ae217bb, and the outline, pins, pin order, macro
places, power grid and ECO patch are those of release 1.0.

The 1.0 layout was rebuilt from 2c32f9b, whose flow is that of cfec6f9, in
an empty build folder. Its final DEF has the checksum of the release run
(847c23fcf391b864), so every count below is of the released layout. Sign-off
judged that rebuild with ``--only slack,electrical,power,parasitics``: setup
+51.5 ps, hold +8.9 ps at FF and 159.94 mW, as in the release run.

Hold cells by cause
-------------------

``make repair-causes`` walks from every hold cell to the pins it protects,
times each pin in func and shift at FF and SS on the flow's extraction (one
corner in each session) and takes sign-off's power of each instance. A
pin's slack without its chain is its slack less the delay of the hold cells
on its worst path. On the 1.0 layout:

.. code-block:: text

   class                         cells   share   area um2   power mW
   scan input (SI)                5672   53.3%     347.86     0.1002
   macro wd_in                    2200   20.7%     147.88     0.0058
   functional data (D)            1066   10.0%      65.32     0.0400
   port register (D)              1010    9.5%      81.15     0.0012
   macro wdata_in                  345    3.2%      24.93     0.0053
   other macro inputs              241    2.3%      21.26     0.0022
   logic pins on the way to D      98    0.9%       6.08     0.0006
   total                         10632  100.0%     690.38     0.1549

   where launch and capture clocks part        cells
   other branch of the register tree            6808
   across a macro trunk                          2850
   launched from an input port                   1032
   same leaf or same clock gate                     4

   need                                         cells
   misses 0 ps without its chain                 3026
   misses only the 10 ps margin                  3986
   misses only the 35 ps margin at macros        2013
   over-repaired (meets the margin without)      1607

Half of the hold cells guard scan inputs, although a scan input is fed
straight from the previous flop's QN. The chains were stitched by location
after the first placement, before the tree existed, so most hops ran
between registers on different branches. There the SDC's 5% early and late
derates act on the whole uncommon clock path, up to 19 ps at FF, which
is more than a flop's clock-to-QN leaves. Shift-mode hold at FF needed
them, and func mode at FF needs the same cells, because the SI pin is timed
in both. The scan-input cells also take 65% of the hold cells' power,
because SI toggles with QN in functional operation.

The second class is the K and V banks' write data. The macro inputs were
repaired to 35 ps, 25 ps above the other ends, because sign-off's
extraction read the macro clocks later than the flow's. A fifth of all hold
cells served only that extra margin, and another 3,986 served only the
10 ps margin elsewhere. 1,607 cells (15%) would leave their pins above the
margin in every scenario if they were taken out, 1,174 of them added at
global routing where the estimate of the clock had changed since the tree.

Setup and slew repair cells by cause
------------------------------------

.. code-block:: text

   class        cells   share   area um2   power mW   median span um
   macro pin     3099   34.8%     287.09     0.0493        237.1
   fanout        1980   22.2%     225.49     0.2675         78.5
   long wire     1253   14.1%     129.41     0.0964        244.0
   port            43    0.5%       4.16     0.0032        262.8
   other         2537   28.5%     238.65     0.1937          1.4

Fanout means 16 loads or more before repair, and a long wire a span of
100 um or more. The macro pins are the long write-data and address nets
across the bank channels, and 7,232 of the 8,912 cells were added at
placement. Of the "other" class, 2,033 are logic rebuilt by setup repair on
short nets. No class points to a wire that a placement change would avoid
without moving the macros, which stay as they are, so these cells were left
to the repair.

Parasitics against sign-off's extraction
----------------------------------------

``make parasitics-correlation`` reads both SPEF files of one layout with
the routed DEF, and times both in the flow's timer, one corner a session.
On the 1.0 layout the two agree on wire resistance per layer to 0.1% and on
via resistance to 0.5 ohm a cut. Sign-off's capacitance is 5% to 12% lower
on M2 to M6 and 5% higher on M7. In the timer:

.. code-block:: text

   late arrival at FF, sign-off minus flow     ps
   g_kbank[7] clock                          12.4
   g_kbank[4], g_vbank[5], g_vbank[4]      9.7 to 10.0
   other macro clocks                     -0.1 to 9.4

   hold slack, sign-off minus flow            ps
   100 worst ends, FF                    -1.3 to 0
   100 worst ends, SS                    -2.3 to +1.9
   ends under 30 ps, FF                  64 of 20,017 differ by more than 5 (macro data, to -13.1)

   stage delay, sign-off over flow      mean, worst (FF)
   macro clock path nets                  1.044, 1.244
   register tree trunks                   1.000, 1.044
   signal nets on M2 to M6                0.99 to 1.01
   signal nets on M7                      1.047, 1.150

Sign-off's extractor keeps each straight piece of wire as one resistor,
480 to 1,170 ohm on the macro trunks (up to 93 um of M7), and hangs its
coupling capacitance on the far node: 242.3 fF against 3.4 fF on the near
nodes of the 87 clock resistors over 200 ohm. The flow's extraction cuts the
same wire into pieces under 50 ohm and spreads the capacitance along it. On
the kbank 4 trunk the Elmore delay to the load is 24.7 ps on sign-off's
network and 14.6 ps on the flow's, and the timer gives 20.0 and 12.4 ps.
The register tree branches, so its straight pieces are short and the two
agree. The gap is therefore neither layer nor via resistance, and no
per-layer factor removes it: scaling M6 and M7 resistance by 1.1 and 1.2
brought the macro clocks within 4.3 ps but moved the register tree by 5 ps
the other way and left 62 macro data inputs more than 5 ps apart. Coupling
factors overshot on the register tree.

The flow now runs sign-off's extractor itself, from the routed DEF
(``flow/extract.tcl``), and its file equals sign-off's except for the date
line. The route stage times the routes on it and puts a delay cell ahead of
each end under 5 ps of hold there, and the final SPEF, timing models, clock
figures, selector reserve and hand-off SPEF are that extraction, so the
flow's final figures and sign-off's are the same. The router's own
extraction still guides its repair loop on extracted routes, and its
margins cover the measured gap: 5 ps at every end, because the 100 worst
ends of the 1.0 layout agreed within 2.3 ps, and 15 ps more at the macro
inputs, where the worst gap was 13.1 ps.

On the new layout (J below) the router's extraction is further off at the
macros, because its clock tree has other trunks. The same comparison gives:

.. code-block:: text

   late arrival, sign-off minus router    FF          SS
   g_vbank[5] clock                      22.4        24.1
   g_kbank[7] clock                      18.4        19.4
   other macro clocks                   0.2 to 16.8  0.2 to 17.3

   hold slack, sign-off minus router
   100 worst ends, FF      -18.9 to +0.4 ps, 5 more than 5 ps apart (macro data)
   100 worst ends, SS      -3.4 to +1.7 ps
   ends under 30 ps, FF    654 of 20,926 more than 5 ps apart, to -23.8 ps

So the aim of every macro clock pin and the 100 worst hold ends within 5 ps
holds for the flow's final timing, which is sign-off's extraction, and not
for the router's own extraction inside its repair loop. The padding on
sign-off's extraction takes up what the margins leave: six ends on this
layout, five of them macro inputs.

The early macro clocks at SS come from the tree's estimate. The tree
balances each macro clock within 12 ps of the registers' mean on placement
estimates, which price the long trunks slower than the routed M6 and M7
wires. On the new layout the tree put the macros at -11.1 to +14.6 ps, and
the routed layout on sign-off's extraction at -32.7 to +10.4 ps at SS and
-14.1 to +27.3 ps at FF (``make clock-figures``). Sign-off's clock checks
pass with them, and the estimate was not changed.

Fixes and their effect
----------------------

Each fix was run to the routed layout from the same synthesis, with the
flow's figures on its own extraction at the route stage (setup is
``core_clk`` at SS). Power is an estimate from sign-off's activity of the
1.0 layout, applied to each layout in OpenROAD's power report with its flow
SPEF. It read 160.11 mW for the 1.0 layout, against sign-off's 159.94.

.. code-block:: text

   run                                            cells   hold cells  setup ps  hold FF ps  power mW
   1.0 layout                                     83250     10632       44.0      10.1      160.11
   A  no hold repair after the tree               82692     10500       30.8      10.1         -     dropped
   B  chains reordered by clock net               80447      7872       43.6      10.0         -
   C  B, margins 5 and 10 ps                      78328      5909       92.9       7.0         -
   D  C, clock groups by arrival in windows       78222      5850       47.9       5.7         -     dropped
   E  C, chains in clock-tree order               75930      4004       25.8       6.2      159.90    kept
   F  E, power recovery on global routes          75930      4004       24.0       6.1         -     dropped
   G  E, no buffer behind each clock gate         72884      4885       64.9       6.3      159.64
   H  G, tree clusters of 40 sinks in 80 um       70574      3306       46.1       6.9      159.31    kept
   I  H, margins 5 and 15 ps, setup margin 35     70913      3578      111.8       6.9      159.32    kept
   J  I, padding on sign-off's extraction         70919      3584      111.8       6.9         -     kept

A moved the whole hold repair to global routing and cost as many cells.
Reordering each chain by clock net (B) took the scan-input cells from 5,552
to 2,522, and the reorder in clock-tree order (E), which walks the tree
depth first and keeps every branch together, took them to 420: 10,944 hops
now stay on one clock net and 4,738 of the other 5,123 need no cell. The
chains keep their flops, their balance (114 flops in chain 0, 840 to 849 in
the others), their clocks and each synchronizer's second stage behind its
first. D sorted clock groups by arrival inside windows of eight and gained
little, since the derates act on the uncommon path whatever the arrivals.
F's power recovery found no spare slack to give. G let every clock gate
drive its registers, and H grew the tree's clusters, which together took
0.6 mW off the clock network and 5,400 cells. I set the margins from the
correlation and kept 35 ps of setup slack on global and extracted routes.

I's route stage found five ends under 5 ps on sign-off's extraction, all
inputs of g_vbank[5] (wd_in[22] at +2.1 ps), whose trunk reads 22 ps later
there than on the router's extraction. J puts one HB1xp67 ahead of each end
under 5 ps there and routes them in an edit session on the routed design.

The first version of J (d8fec51) read the SDC before the SPEF in that
check. The port budgets count from the registers' mean arrival, which the
SDC takes from the timing at hand when it is read, so they came from the
router's extraction, and the hop from ``scan_in`` into the first flop of a
chain read +14.7 ps where sign-off, which reads its SDC after the SPEF,
reads +4.4 ps. Its SS hold read +18.2 ps for +8.8 ps. The flow now reads
the SDC again after every SPEF (fcf8ba9), and the padding took six ends:

.. code-block:: text

   route: signoff-extracted hold fast WNS 2.1 ps, 0 ends below 0
   route: signoff-extracted hold slow WNS 8.8 ps, 0 ends below 0
   route: 6 hold ends under 5 ps on sign-off's extraction
   route: round 1, 6 delay cells put ahead of the short ends
   route: 0 router markers left after the padding
   route: signoff-padded-1 hold fast WNS 6.4 ps, 0 ends below 0
   route: signoff-padded-1 core_clk setup WNS 119.7 ps TNS 0.0 ps

The same order applies to the timing models, the clock figures and the
selector reserve. The release 1.0 flow read its SDC before its parasitics
as well, in its route stage and in its timing models.

J at d8fec51 passed its own checks: floorplan and scan targets on the
routed design, feed points, SLVT 9.5%, selector reserve 248.3 ps against
117.6 ps, scan shift 20 of 20 on both routed netlists with every macro
enable low, and the ECO stage on the new base with 38 cells added and 2
moved, its frozen check and both equivalence steps. ``make handoff`` wrote
both revisions' views (not judged, since no whole run had been made), and
its SDC check found the standalone SDC equal to the project constraints at
every corner.

Causes on the new layout
------------------------

``make repair-causes`` on the layout of fcf8ba9, with the power of the
whole run below (the margins are now 5 ps and 20 ps at macro inputs):

.. code-block:: text

   class                         cells   share   area um2   power mW
   macro wd_in                    1193   33.3%      74.82     0.0040
   functional data (D)             797   22.2%      47.06     0.0271
   port register (D)               577   16.1%      46.39     0.0010
   output port                     337    9.4%      21.46     0.0004
   scan input (SI)                 235    6.6%      13.98     0.0023
   macro wdata_in                  235    6.6%      17.07     0.0049
   other macro inputs and logic    210    5.9%      13.84     0.0023
   total                          3584  100.0%     234.62     0.0420

   where launch and capture clocks part        cells
   other branch of the register tree            1382
   across a macro trunk                          1620
   launched from an input port                    582

   need                                         cells
   misses 0 ps without its chain                  911
   misses only the 5 ps margin                    249
   misses only the 20 ps margin at macros         830
   over-repaired                                 1594

The scan inputs are no longer a large class. The largest are now the
macro write data across the macro trunks and the port registers, whose
input budgets the specification fixes. Of the 1,594 over-repaired cells,
1,071 came from the repair on global routes, 337 of them ahead of output
ports, which sign-off's extraction finds with hold to spare. The global
route stage reads the SDC before its estimate of the wires, so its port
budgets count from arrivals without wires, as the route stage's did before
fcf8ba9. A trial on fcf8ba9 that reads the SDC again after that estimate
left no hold cell ahead of an output port, but 147 more at functional data
inputs: 3,422 hold cells and 70,750 cells in all, setup +116.1 ps and hold
+5.7 ps at FF on sign-off's extraction. It is not in the layout of the
whole run below.

Power
-----

Sign-off's 159.94 mW on the 1.0 layout hold 143.17 mW of macros: 55.67 mW
from their Liberty and 87.5 mW that the limits state for them. The standard
cells take 16.77 mW. The flops and clock gates take 6.8 mW of it, most of
that at their clock pins, at the activity that the frozen RTL's enables
give, and the clock tree with the macros' clock drivers 6.6 mW. 155 mW would need the standard cells at 11.8 mW, 30%
less. Three attempts were made at it:

- Fewer hold and repair cells (E) saved 0.2 mW, since the hold cells drew
  0.15 mW in all.
- The leaner clock network (G and H), with the gates driving their
  registers and larger clusters, saved 0.6 mW.
- Power recovery by sizing on global routes (F) left the cell count as it
  was. Run on the database alone with no setup margin, it rebuilt 326 cones
  of logic for 0.2 mW less at the tool's default activity.

The target is left open at the figure of the whole run below. What limits
it is the macros' power and the clock pins of 2,043 ungated flops and 2,124
clock gates, which the frozen RTL fixes.

Whole run at fcf8ba9
--------------------

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of fcf8ba9 with
an empty build folder, from 00:56 to 04:10, 3 hours and 14 minutes. It
rebuilt both revisions, ran the own checks and the whole sign-off run of
each revision, and wrote their figures to ``runs/signoff.csv``. Both
revisions signed off. The base layout's final DEF is the one of the flow
run above (e7b4a14e927512b5), and the ECO layout's is ce7385c3db51185a.

.. code-block:: text

   PASS  power        4 of 4 items passed, 1935 s
   PASS  slack        36 of 36 items passed, 2995 s
   PASS  clocks       16 of 16 items passed, 4556 s
   PASS  routing      5 of 5 items passed, 5138 s
   figures: ... cell_area_um2=11886 ... power_mw=159.32 ... setup_slack_ns=0.11975 hold_slack_ns=0.005811 ...
   SIGNOFF PASS melksham_attn: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ECO revision's run:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 484 s
   PASS  goals        7 of 7 items passed, 0 s
   figures: ... cell_area_um2=11889 ... power_mw=159.34 ... setup_slack_ns=0.11975 hold_slack_ns=0.005811 ...
   SIGNOFF PASS melksham_attn_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its hold is +9.2, +10.6 and +5.8 ps at SS, TT and FF, its IR drop 0.79%
and 2.01%, and its goals give 38 cells added and 2 moved. The console
outputs are in ``signoff/fcf8ba9-record.txt`` and
``signoff/fcf8ba9-record-eco.txt``. The own checks
passed: floorplan and scan targets on the routed design, feed points, SLVT
9.5%, selector reserve 251.7 ps against 117.6 ps, scan shift 20 of 20 with
every macro enable low, the four-state runs and the clock figures. The ECO
stage added 38 cells and moved 2, its frozen check passed, and both
equivalence steps proved (31 s and 21 s).

.. code-block:: text

   figure                         release 1.0     fcf8ba9
   routed cells                       83,250       70,919
   hold buffers and delay cells       10,632        3,584
   setup and slew repair cells         8,912        8,347
   cell area, um2                     12,783       11,886
   wire length, um                 1,618,800    1,607,500
   setup, func SS, ps                  +51.5       +119.8
   hold SS / TT / FF, ps        +20.2 / +15.5 / +8.9    +9.2 / +10.3 / +5.8
   clock skew, ps                       48.2         51.2
   clock latency at SS, ps             301.7        285.0
   clock slew, ps                       26.3         25.6
   IR drop VDD / VSS                0.79% / 2.00%   0.79% / 2.01%
   power, mW                           159.9        159.3

The worst hold ends are the write data of g_kbank[7] at FF (+5.8 ps, where
the route stage read +6.4 ps on the same extraction) and the hop from
``scan_in[6]`` into its chain at SS (+9.2 ps).

Not checked
-----------

- The power estimates of the fixes use the 1.0 layout's activity, and the
  new scan inputs and cells take propagated activity. Only the whole run's
  figure is sign-off's.
- The cause tables take a pin's slack without its chain as its slack less
  the chain's delay. Taking the chain out of 60 sampled pins gave up to
  2 ps more slack than that estimate at flops and up to 13 ps more at
  macros, in a check that also dropped the parasitics of the nets it
  removed and so reads high itself.
- The tree's estimate of the macro trunks was measured but not changed.
