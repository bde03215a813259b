Release 1.1
===========

Release 1.1 is commit 0b63faa. It is layout work on release 1.0
(cfec6f9): fewer hold and repair cells, recovered at their causes, and the
routed design timed on sign-off's own extraction. The RTL stays frozen at
ae217bb, and the outline, pins, pin order, macro places, power grid and
ECO patch are those of release 1.0. The run record *Recovery of hold and
repair cells* gives the work in full: the cause tables of the 1.0 layout,
the comparison of the flow's parasitics with sign-off's, and each fix that
was tried. This record gives the release run, the hand-off, the comparison
with release 1.0 and a summary of that work.

Release run
-----------

``make signoff SIGNOFF_ARGS=--release`` ran in a fresh clone of 0b63faa
with an empty build folder, on a machine with 15 cores and 47 GB. It
started at 14:16. It rebuilt synthesis, the base layout and the ECO stage,
ran the project's own checks, and the whole sign-off run of the base
revision, which ended SIGNOFF PASS at 15:49 with the release bars. It then
ran the ECO revision's own steps (ECO synthesis, scan shift of the ECO
netlist, the frozen check and both equivalence steps), which passed, and
started the ECO revision's whole sign-off run at 15:51.

That run did not finish. At 17:08 the kernel's out-of-memory killer ended
its process (about 12 GiB), after its ir check had passed, because ``make
ir-offsets``, which starts five sign-off IR runs at once (about 7.5 GB
each), had been started beside it on the same machine at 17:02. The
command ended with exit 2. The strap runs were stopped, and ``make
eco-signoff SIGNOFF_ARGS=--release`` ran again, alone, in the same
checkout, from 17:23 to 18:59. It found the ECO layout up to date by
the content of its inputs, ran the ECO revision's own steps again and then
its whole sign-off run, which ended SIGNOFF PASS with 30 checks at 18:59 (1 hour 36 minutes). So both revisions were
signed off with the release bars from the same clean checkout of 0b63faa,
in two commands and not in one.

The release bars leave nothing pending and compare each recorded figure
with ``runs/signoff.csv``, which holds the figures of the whole run at
fcf8ba9 (run record *Recovery of hold and repair cells*, section "Whole
run at fcf8ba9"). Every figure came out the same. The layouts are the same
as well: the final DEF of the base revision has the checksum of that run
(e7b4a14e927512b5), and so has the ECO revision's (ce7385c3db51185a). The
commits between fcf8ba9 and 0b63faa change the documents, the run
records, the pictures, ``runs/signoff.csv`` and the text of the hand-off
manifest, not the RTL, the constraints or the flow.

Base revision
-------------

.. code-block:: text

   PASS  power        4 of 4 items passed, 2402 s
   PASS  slack        36 of 36 items passed, 3080 s
   PASS  ir           2 of 2 items passed, 4012 s
   PASS  clocks       16 of 16 items passed, 4625 s
   PASS  routing      5 of 5 items passed, 5010 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... cell_area_um2=11886 ... power_mw=159.32 ... setup_slack_ns=0.11975 hold_slack_ns=0.005811 ...
   SIGNOFF PASS melksham_attn: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The console output is in ``signoff/0b63faa-release.txt``. The record
check, which a run without ``--release`` leaves out, passed 18 of 18
items, each figure within 2% of its recorded value. The own checks before
it all passed:

.. code-block:: text

   check: floorplan and scan targets met      (routed design, 20 chains: 114, 840 to 849 flops)
   check-sources: the sign-off feed points of both revisions match the grid
   slvt: SLVT share 9.5% against a limit of 25%
   topk: 224 list registers, worst setup slack 251.7 ps at the slow corner
   topk: reserve needed 117.6 ps (10.0% of 1176 ps)
   40 passed, 0 failed                        (scan shift, 20 chains and 20 macro enables)
   2 passed, 0 failed                         (four-state runs)
   clock: core_clk slow 15982 registers, insertion 261.3 to 312.6 ps (mean 285.0), skew 51.4 ps,
          20 macros -32.7 to +10.4 ps from the register mean
   clock: core_clk fast 15982 registers, insertion 160.4 to 207.0 ps (mean 179.4), skew 46.5 ps,
          20 macros -14.1 to +27.3 ps from the register mean

ECO revision
------------

The ECO stage on the routed base database, in the first command:

.. code-block:: text

   eco: 24 cells of ECO logic added
   eco: placed and routed the edits: overflow 0.0 edges 0 violations 0 setup 111.71478271484375 hold 6.9263458251953125 tns 0.0
   eco: 38 cells added (at most 150), 0 removed, 2 moved (at most 400), 0 resized

The rerun of the ECO revision's steps and whole sign-off run, in the
second command:

.. code-block:: text

   40 passed, 0 failed                        (scan shift of the ECO netlist, 20 chains and 20 macro enables)
   frozen: PASS                               (20 macros, VDD 114,596 and VSS 114,483 wires and vias,
                                               16,096 registers, 2,124 clock gates as in the base)
   equivalence: ECO layout against ECO synthesis: proved equivalent in 30 s
   equivalence: ECO synthesis against ECO RTL: proved equivalent in 21 s
   PASS  frozen       5 of 5 items passed, 475 s
   PASS  power        4 of 4 items passed, 2757 s
   PASS  slack        36 of 36 items passed, 3274 s
   PASS  ir           2 of 2 items passed, 4498 s
   PASS  clocks       16 of 16 items passed, 5432 s
   PASS  routing      5 of 5 items passed, 5682 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... cell_area_um2=11889 ... power_mw=159.34 ... setup_slack_ns=0.11975 hold_slack_ns=0.005811 ...
   SIGNOFF PASS melksham_attn_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The console output of the whole run is in ``signoff/0b63faa-release-eco.txt``.
In the first command the same steps had passed on the same ECO layout, with
the equivalence steps proved in 28 s and 23 s, and the whole run had passed
every check it reached, up to and including ir, before it was ended.

Both revisions
--------------

.. code-block:: text

   figure                         base                      ECO
   verdict, checks passed         PASS, 29                  PASS, 30
   setup, func, SS                +119.8 ps                 +119.8 ps
   setup, shift, SS               +871.5 ps                 +871.5 ps
   hold, SS / TT / FF             +9.2 / +10.3 / +5.8 ps    +9.2 / +10.6 / +5.8 ps
   worst slew (limit 0.32 ns)     0.291 ns                  0.291 ns
   IR drop, VDD / VSS             0.79% / 2.01%             0.79% / 2.01%
   power                          159.3 mW                  159.3 mW (159.34)
   clock skew, latency (SS)       51.2 ps, 285.0 ps         51.2 ps, 285.0 ps
   cells, routed                  70,919                    70,957
   cell area, um2                 11,885.6                  11,889.3
   cells added / moved            -                         38 / 2

Hand-off
--------

``make handoff`` ran in the same checkout after both runs and took 2
minutes 11 seconds. Each manifest gives its revision's verdict and finds
the judged GDS and DEF handed off, and the commit line reads 0b63faa:

.. code-block:: text

   commit       0b63faae5540ee24ca55256e5f313cbdfd51edbd (0b63faa)
   sign-off     verdict SIGNOFF PASS in build/signoff/melksham_attn/report.json, ...; the GDS it judged
                is the one handed off (sha256 ea2341765df7c42f); the DEF it judged is the one handed off
                (sha256 e7b4a14e927512b5)
   sign-off     verdict SIGNOFF PASS in build/signoff/melksham_attn_eco/report.json, ...; the GDS it judged
                is the one handed off (sha256 8a06f8e46c650789); the DEF it judged is the one handed off
                (sha256 ce7385c3db51185a)
   eco          eco_changes.txt: 38 cells added, 0 cells removed, 2 cells moved, 0 cells resized, 38 nets
                new, 0 nets removed, 49 nets reconnected, 26 nets rerouted; supply nets unchanged

Both standalone SDC files of each revision timed the netlist exactly as the
project constraints do, 53,751 of 53,751 figures with all corners loaded
and 4 of 4 at each corner alone (func, base: setup/hold worst slack at SS
119.70/8.87 ps, at FF 301.88/6.37 ps, on sign-off's extraction). The two
revisions' ``pin_order.tcl``, ``pins.csv`` and standalone SDC files are
identical, their ``scan_chains.txt`` differ only in the revision's name on
the first line, and their LEF abstracts differ only in the obstructions.
The chain lengths are those of release 1.0: 114 flops in chain 0, 849 in
chain 3, 840 in chains 4, 7, 10, 13 and 16 and 841 in the others, 16,096
in all. The base manifest lists 13 files and the ECO manifest 19 (with the
five ECO files in ``eco/``).

Release 1.0's ECO revision counted 11 nets rerouted; release 1.1's counts
26 on the new base, with the same 38 cells added and 2 moved.

Boundary against release 1.0
----------------------------

Chip integration takes release 1.1 in place of 1.0 only if what it sees of
the block is the same. A fresh clone of cfec6f9 was built to ``make power``
in its own build folder. Its floorplan DEF, power-grid DEF (sha256
911e2338baec5107) and ``pin_order.tcl`` (61d5500d4c250057) are byte for
byte those of the release 1.1 run. ``scripts/boundary_compare.py``
(``make boundary-compare``, added in 0cbb288 after the release commit and
run from it on the release run's files) then compared the 1.0 power-grid
DEF with the final DEF of each revision of release 1.1:

.. code-block:: text

   boundary: UNITS identical (UNITS DISTANCE MICRONS 1000 ;)
   boundary: DIEAREA identical (DIEAREA ( 0 0 ) ( 382482 287550 ) ;)
   boundary: PINS identical (2672 lines, 629 pins)
   boundary: SPECIALNETS identical (229079 lines)
   boundary: MACROS identical (20 macros)
   boundary: self-test, one pin moved: found
   boundary: self-test, one macro moved: found
   boundary: outline, pins, supply nets and macro places identical

The ECO revision's final DEF gave the same five lines. The self-test
compares two copies of the base DEF, one with a pin and one with a macro
moved by 54 nm, and each was found to differ.

Before and after
----------------

Release 1.0 figures are those of its release run (run record *Release
1.0*), and release 1.1's those of the run above. Cell counts are ``make
cell-classes`` on each run's layout.

.. code-block:: text

   figure                              release 1.0       release 1.1
   cells placed                             67,026            67,026
   cells routed, taps and fill apart        83,250            70,919
   hold buffers and delay cells             10,632             3,584
   setup and slew repair cells               8,912             8,347
   cell area, um2                         12,783.2          11,885.6
   wire length, um                       1,618,800         1,607,500
   SLVT share                                 5.9%              9.5%
   setup, func SS                         +51.5 ps         +119.8 ps
   setup, shift SS                       +850.7 ps         +871.5 ps
   hold SS / TT / FF, ps          +20.2 / +15.5 / +8.9   +9.2 / +10.3 / +5.8
   worst slew (limit 0.32 ns)             0.295 ns          0.291 ns
   clock skew, latency at SS        48.2, 301.7 ps    51.2, 285.0 ps
   clock slew                              26.3 ps           25.6 ps
   macro clocks from register mean, SS  -40.1 to -1.6    -32.7 to +10.4 ps
   selector reserve (needs 117.6 ps)      231.3 ps          251.7 ps
   IR drop VDD / VSS                  0.79% / 2.00%     0.79% / 2.01%
   power on the workload                  159.9 mW          159.3 mW
   ECO cells added / moved                  38 / 2            38 / 2
   checks passed, base / ECO               29 / 30         29 / 30

Hold and repair cells by cause
------------------------------

``make repair-causes`` on the release layout, with the power of the base
revision's sign-off run, against the same count on the 1.0 layout (run
record *Recovery of hold and repair cells*). The margins are 10 ps and
35 ps at macro inputs in 1.0 and 5 ps and 20 ps in 1.1:

.. code-block:: text

   hold cells by the pin they protect        1.0     1.1    1.1 area um2   1.1 power mW
   scan input (SI)                          5672     235        13.98         0.0023
   macro wd_in                              2200    1193        74.82         0.0040
   functional data (D)                      1066     797        47.06         0.0271
   port register (D)                        1010     577        46.39         0.0010
   output port                                 0     337        21.46         0.0004
   macro wdata_in                            345     235        17.07         0.0049
   other macro inputs and logic              339     210        13.84         0.0023
   total                                   10632    3584       234.62         0.0420

   where launch and capture clocks part      1.0     1.1
   other branch of the register tree        6808    1382
   across a macro trunk                     2850    1620
   launched from an input port              1032     582
   same leaf or same clock gate                4       0

   setup and slew repair cells               1.0     1.1
   macro pin                                3099    2751
   fanout (16 loads or more)                1980    1820
   long wire (100 um or more)               1253    1235
   port                                       43      47
   other                                    2537    2494
   total                                    8912    8347

Every hold cell was timed by mode and corner: in 1.1, 911 cells are needed
to meet 0 ps, 1,079 more only for the margins, and 1,594 meet the margin
without their chain on sign-off's extraction (over-repaired), 1,071 of
them added on global routes.

Parasitics against sign-off's extraction
----------------------------------------

On the 1.0 layout the flow's extraction and sign-off's agreed on wire
resistance per layer to 0.1% and via resistance to 0.5 ohm a cut. The gap
at the macro clocks (up to 12.4 ps at FF) came from the extractor's
network: sign-off keeps each straight piece of wire as one resistor with
its coupling on the far node, which reads long unbroken M7 trunks slower.
No per-layer factor removed it, so the flow now runs sign-off's extractor
on the routed DEF (``flow/extract.tcl``) and its final timing, SPEF,
timing models and clock figures come from it. The router's own extraction
still steers its repair loop. ``make parasitics-correlation`` on the
release layout (49 s) compares the two:

.. code-block:: text

   late arrival at macro clocks, sign-off minus router    FF: 0.2 to 22.4 ps (g_vbank[5])
                                                          SS: -0.7 to 24.1 ps (g_vbank[5])
   hold, 100 worst ends, FF      -18.9 to +0.4 ps, 5 more than 5 ps apart (macro data)
   hold, 100 worst ends, SS      -3.4 to +1.7 ps
   ends under 30 ps, FF          654 of 20,926 more than 5 ps apart, to -23.8 ps

So the aim of every macro clock pin and the 100 worst hold ends within 5 ps
is met by the flow's final timing, which is sign-off's own extraction, and
not by the router's extraction inside its repair loop. The macro inputs
keep 15 ps of hold margin above the 5 ps elsewhere for that gap (the worst
measured macro-data gap on the 1.0 layout was 13.1 ps), and the route
stage pads every end under 5 ps on sign-off's extraction (six on this
layout).

Fixes
-----

Each was run to the routed layout from the same synthesis (run record
*Recovery of hold and repair cells*, section "Fixes and their effect"):

.. code-block:: text

   fix                                                   cells   hold cells   kept
   A  no hold repair after the tree                      82692     10500      dropped: as many cells, 13 ps less setup
   B  chains reordered by clock net                      80447      7872      replaced by E
   C  B with margins 5 and 10 ps                         78328      5909      replaced by I
   D  C, clock groups by arrival in windows              78222      5850      dropped: little gain, setup 47.9 ps
   E  C, chains in clock-tree order                      75930      4004      kept
   F  E, power recovery on global routes                 75930      4004      dropped: no slack to give
   G  E, no buffer behind each clock gate                72884      4885      kept
   H  G, tree clusters of 40 sinks in 80 um              70574      3306      kept
   I  H, margins 5 and 15 ps, setup margin 35 ps         70913      3578      kept
   J  I, padding on sign-off's extraction                70919      3584      kept

A trial that reads the SDC again after the global-route wire estimate
removed the 337 hold cells ahead of output ports but added 147 at
functional data inputs (3,422 hold cells, 70,750 cells); it is not in
release 1.1.

Targets
-------

=============================================== ============== ============== =====================
Target                                          Limit          Release 1.1    Met
=============================================== ============== ============== =====================
hold buffers and delay cells                    5,300          3,584          yes
routed cells, taps and fill apart               77,000         70,919         yes
power on the workload                           155 mW         159.3 mW       no
setup, func at SS                               +35 ps         +119.8 ps      yes
ECO cells added and moved                       150 and 400    38 and 2       yes
both revisions                                  SIGNOFF PASS   base 29 checks, ECO 30   yes
=============================================== ============== ============== =====================

Power is left open after three attempts (fewer hold and repair cells, the
leaner clock network, power recovery by sizing; run record *Recovery of
hold and repair cells*, section "Power"). Of the 159.32 mW, the macros take
143.17 mW (their Liberty and the power that the limits state for them), and
the standard cells 16.15 mW: 7.15 mW in the clock network, 5.60 mW in
the flops and 3.39 mW in the combinational logic, as sign-off splits it.
The clock and flop power sits mostly at clock pins, under the enables
that the frozen RTL gives. 155 mW would need the standard cells 27%
lower.

Strap position tolerance
------------------------

``make ir-offsets`` was started on the release layout at 17:02 and
stopped at 17:21, so that the ECO revision's whole run could be repeated
alone (section "Release run"). It ran again, alone, in the release
checkout from 19:16 to 19:43 (26 minutes), with the chip's M8 pattern
moved to five positions:

.. code-block:: text

   ir_offsets: pass shift +25 um drop/VDD: 2.05% (14.3 mV) at u_noc_fifo.u_macro (5.26, 272.352)
   ir_offsets: pass shift +25 um drop/VSS: 0.77% (5.42 mV) at u_noc_fifo.u_macro (5.26, 272.352)
   ir_offsets: pass shift -13.52 um drop/VDD: 0.99% (6.93 mV) at u_noc_fifo.u_macro (5.26, 272.352)
   ir_offsets: pass shift -13.52 um drop/VSS: 2.65% (18.6 mV) at u_noc_fifo.u_macro (5.26, 272.352)
   ir_offsets: pass shift +11.48 um drop/VDD: 2.86% (20 mV) at u_noc_fifo.u_macro (5.26, 272.352)
   ir_offsets: pass shift +11.48 um drop/VSS: 0.98% (6.89 mV) at u_noc_fifo.u_macro (5.26, 272.352)
   ir_offsets: pass shift -1.07 um drop/VDD: 0.77% (5.39 mV) at u_noc_fifo.u_macro (5.26, 272.352)
   ir_offsets: pass shift -1.07 um drop/VSS: 2.14% (15 mV) at u_noc_fifo.u_macro (5.26, 272.352)
   ir_offsets: pass shift +23.93 um drop/VDD: 2.14% (15 mV) at u_noc_fifo.u_macro (5.26, 272.352)
   ir_offsets: pass shift +23.93 um drop/VSS: 0.77% (5.4 mV) at u_noc_fifo.u_macro (5.26, 272.352)
   ir_offsets: every rail within 3% at every offset

The worst, 2.86%, is 0.01% above release 1.0's figure at the same place.

Not checked
-----------

- The ECO revision was signed off in a second command in the release
  checkout, after the first was ended by the out-of-memory killer, as
  described above.
- Power is sign-off's estimate with the macros' stated power, and the
  activity comes from a run without cell delays.
