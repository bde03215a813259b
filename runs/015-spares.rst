Spare cells and the metal-only ECO
==================================

The next tape-out takes the ECO revision as a metal-only change: the base
revision's cell layers are reused, so the ECO may change only routing metal
and vias, on spare cells that the base already holds. Release 1.1's base had
no spares, and its ECO added 38 cells and moved 2. This record gives the
spare plan as built, the flow changes that it took, the ECO redone on the
spares, and the figures against release 1.1. The RTL stays frozen at
ae217bb, and the ECO patch, testbench, cases and reference model are those
of release 1.1.

Spare plan
----------

The specification, section "Spare cells", gives the group, its derivation
and the rules of the spread. ``flow/spares.tcl`` places the groups after
the first global placement, by query of that placement, and the stitching
stage that follows legalizes them and puts the spare flops into the chains.
Its report in the run below:

.. code-block:: text

   spares: 85 groups on the 22.0 um grid
   spares: 4 more groups over selector
   spares: 14 more groups over gather_sequencer
   spares: 182 groups after the cover of 9039 row samples within 22.0 um of an anchor
   spares: 182 groups, 2366 spare cells and 182 tie cells

The first layout placed groups only where cells stood at the first global
placement (108 groups). The spare check found 739 cells of the routed
layout more than 30 um from every complete group, 632 of them hold buffers
that the later stages put into the bank channels and along the die's
edges, where no cell stood at global placement. The cover now samples the
rows themselves, which hold every cell that a later stage can add, and a
group for a sample stands beside the nearest cell, since some rows lie
under blockages (a group placed on such a sample spread over 32 um in
legalization). ``make check-spares`` then found every one of the 70,961
routed cells within 30 um of a complete group, the farthest at 24.6 um.

Flow changes
------------

The scan-out buffers of the chains are ``dont_touch`` from the stitching
on. With the spares in place, repair in the placement stage replaced the
buffer of chain 0 with a string of load buffers, and the buffer of chain 5
with a functional inverter on the last flop's output and a second inverter,
so that the stitching after the clock tree could not find the chain's end:

.. code-block:: text

   Error: cts.tcl, 216 restitch: chain 5 ends on no scan-out buffer
   scan_out[5]  <- output8745 (BUFx3) <- rebuffer9333 (INVx1) <- _069526_ (INVx1, functional) <- result_q[0] QN

The restitching now walks back from the port through buffers to the
chain's last flop as well.

The spare flops took three tries:

============================== ============== ============== ==============
Spare flop clock               port skew, GR  hold cells     result
============================== ============== ============== ==============
sinks of the tree (108 groups) 0 over         4,631          kept
leaf of the nearest ungated    76 over        not routed     dropped
register                       (191 um away)
leaf of the nearest register,  57 over        not routed     dropped
gated or not
sinks of the tree, none at a   0 over         3,700          kept
chain end (182 groups)
============================== ============== ============== ==============

Every flop is a port register of ``scan_en``, so a spare flop must arrive
within the port skew bar like any other. 58 of the 182 spare flops stand
more than 30 um from every register (on the die's edges, in the east strip
and at the channels' ends), and hung on a leaf they arrived up to 221 ps
late. As sinks of the tree they are balanced with the registers, at the
cost of a longer tree (a mean insertion of 316 ps against 272 ps at SS).
They are freed from ``dont_touch`` only for the tree builder and the hold
repair, which must reach their clock and scan inputs, and the restitching
keeps them off both ends of every chain.

ECO on the spares
-----------------

``scripts/eco_points.py`` finds the patch's points in the base netlist as
before, and now writes the changed logic as one module: the ECO logic and
a copy of each slot 6 and 7 capture mux's function over the base nets.
Synthesis maps it onto the spare types alone (every other cell barred),
and ``scripts/eco_spares.py`` gives each gate the nearest free spare of its
type, gates with base pins first, the others pulled to the spares already
given. ``flow/eco.tcl`` moves the spares' inputs from their tie nets to the
patch's nets, moves the selector's list enable pin and the 14 register
inputs, and takes the wires off every net that lost a pin. No cell lost
all its loads, so none was left tied.

The changed nets are routed in a scratch layout in which every other net is
a special net with its wires drawn as special wires of the same shapes
(``scripts/eco_wires.py hold``), on M2 to M5 only, and their wiring is then
spliced into the patched DEF (``eco_wires.py splice``), so that every other
net keeps its wiring text exactly. The router reports about 5,900 markers
between held nets, which are artifacts of the special wires (the same
shapes as regular wires raise none) and are not counted; it stops early on
them, so a marker on a routed net sends its gate to another spare. In the
run below the first try left two routed nets with a marker at the pins of
one AO22, and the second, with four spares avoided, left none.

.. code-block:: text

   eco_spares: 52 spares used, by type AO21x1 7, AO22x1 7, INVx2 11, NAND2x1 14, NOR2x1 10, OA21x2 1, XOR2x1 2
   eco: 1 enable pins and 14 register inputs moved to the patch
   eco: 119 nets changed, 119 to route
   route: 0 routed nets with router markers

``make eco-masks`` compares the wiring of the two layouts layer by layer
(whole run at 9489e80):

.. code-block:: text

   layer  shapes added  shapes removed  mask
   M1              322             265  changed
   V1              322             265  changed
   M2             1294            1041  changed
   V2              452             282  changed
   M3             1534             585  changed
   V3              487              51  changed
   M4             1866             119  changed
   V4              678              18  changed
   M5             1041              49  changed
   V5                0               8  changed
   M6                0              12  changed
   V6 to V9, M7 to M9, Pad      0     unchanged
   supply nets: unchanged
   components (cells, places, fill): unchanged
   nets with changed wiring: 119

The aim of M6 and above unchanged is missed on M6 alone, by removal: two
nets that lose pins to the patch, the selector's insert enable and a
buffered copy of it, had M6 segments, and their old wires go with the pins.
The router redraws a net whole once its pins change, so a net that only
gains a pin is redrawn too. The ECO's ``[frozen]`` table lists V6 to V9 and
M7 to M9 as unchanged, with ``base_layers`` for the cells.

Equivalence
-----------

The ECO equivalence has a third step: ``scripts/eco_extract.py`` takes the
spares that the layout netlist wires for the patch, as a module with the
patch's ports, and the checker compares it with the patch logic, which is
combinational. It proved the patch in under a second, and refuted both
faulty copies of ``make eco-equivalence-fails`` in a second each: a NOR2
spare in the fan-in of the new list enable given a NAND2 in its place, and
an AO21 spare there with A1 and B exchanged. The whole design's layout step
proved the ECO netlist equal to the ECO synthesis in 24 s. Run by hand on
the same two kinds of faulty copy of the first layout's ECO netlist (108
groups, before the row cover), it ended undecided on both: without a reset
it found no relation between the registers (45 s), and with both resets
named it used its search budget (577 s), although it named 166 differing
points. The fault
shows only once a score has passed the scorer, far deeper than the search
goes. The inverted ``tc_in_ready`` is refuted by the layout step as before.

Whole run at 9489e80
--------------------

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of 9489e80 with
an empty build folder, on a machine with 15 cores and 47 GB, from 23:29.
It rebuilt both revisions, ran the project's own checks, which all passed,
and the base revision's whole sign-off run, which ended SIGNOFF PASS at
01:07 (console excerpt in ``signoff/9489e80-record.txt``). The ECO
revision's own steps then passed: the scan shift through 20 of 20 chains,
``make check-frozen`` (20 macros, both supply nets with their vias, 16,278
registers and 2,124 clock gates as in the base), ``make eco-masks``,
``make check-spares-eco`` (52 spares used, 2,314 free, none added, removed,
moved or resized) and the three equivalence steps (24 s, 19 s and 0 s).
The ECO revision's whole sign-off run then ended SIGNOFF PASS with 28
checks at 02:37 (``signoff/9489e80-record-eco.txt``), 3 hours 8 minutes
after the start. Its frozen check passed 13 of 13 items: ports, pins, pin
order, outline, clock trees, ``base_layers`` (no cell added, removed,
moved or resized, fill included) and the layers V6, M7, V7, M8, V8, M9 and
V9. Its goals counted 0 cells added and 0 moved, and its figures equal the
base's but for power (160.62 mW against 160.6 mW).
In the same checkout ``make eco-equivalence-fails`` refuted all three
faulty copies (the inverted ``tc_in_ready`` by the layout step in 33 s,
``spare_g35_NOR2x1_1`` made a NAND2 and ``spare_g36_AO21x1_0`` with A1 and
B exchanged by the patch step in 1 s each), and ``make check-spares-fails``
refused all four bad copies of the base layout. ``make boundary-compare``
against the power-grid DEF of release 1.1 (``make power`` in a clone of
0b63faa) found the outline, the 629 pins, both supply nets' wiring and the
20 macro places of both revisions identical, and its self-test found a
moved pin and a moved macro.

================================== ============== ==============
Figure                             release 1.1    9489e80
================================== ============== ==============
spares (with tie cells)            none           2,366 (2,548)
routed cells, spares apart         70,919         70,961
hold buffers and delay cells       3,584          3,700
setup, func, SS                    +119.8 ps      +88.3 ps
hold, SS / TT / FF                 +9.2 / +10.3 / +20.9 / +10.7 /
                                   +5.8 ps        +5.3 ps
IR drop, VDD / VSS                 0.79% / 2.01%  0.79% / 2.01%
worst slew, SS                     0.291 ns       0.297 ns
SLVT share (spares counted)        9.5%           14.3%
power                              159.3 mW       160.6 mW
ECO cells added / moved            38 / 2         0 / 0
ECO spares used                    none           52 of 2,366
ECO nets rerouted                  122            119
ECO masks changed                  all            M1 to M6, V1 to V5
================================== ============== ==============

Power misses its bar of 159.8 mW (release 1.1's 159.3 mW and 0.5 mW) by
0.8 mW. The standard cells draw 17.4 mW against 16.1 mW in release 1.1
(sign-off's power table of the same layout): the clock tree 6.6 mW, which
balances the 182 spare flops with the registers, the flops and clock gates
7.2 mW, and the spare flops themselves 0.2 mW. The two tries that hung the
spare flops on leaves instead of the tree failed the port skew bar, as the
table in "Flow changes" shows. The release run and ``make handoff`` have
not been run on this layout.

Power trial
-----------

A fourth layout, not committed, hung the 104 spare flops that stand within
15 um of a register of their clock on that register's leaf, gated or not,
after the tree was built, and left the tree builder only the 78 far from
every register. The tree's mean insertion at SS fell from 323 to 299 ps
after the tree, and no port register left the skew bar. Sign-off's power
check alone gave 159.82 mW, within 0.02 mW of the bar of 159.8 mW, but
the layout moved enough to cost setup and the spare check:

============================== ================ ================
Figure                         spares as sinks  near spares on
                               (this record)    registers' leaves
============================== ================ ================
power, sign-off                160.6 mW         159.82 mW
setup, core_clk, SS            +88.0 ps         +46.0 ps
hold, SS / FF                  +20.9 / +6.0 ps  +12.5 / +6.2 ps
hold buffers and delay cells   3,700            4,846
routed cells, spares apart     70,961           72,334
cells beyond 30 um of a group  0                6 (30.05 to 30.62 um)
============================== ================ ================

The spare check also refused four spare flops whose scan enable the hold
repair had moved behind a delay cell of the ``scan_en`` tree. A second
trial, also not committed, took the cover reach to 21 um: 202 groups
(2,626 spares), every cell within 30 um and the spare check passed, but
power read 160.2 mW, with setup +49.9 ps at SS, hold +7.6 / +6.4 ps at
SS / FF and 4,862 hold cells. The power of these layouts moves by some
0.4 mW with the placement alone, so the bar of 159.8 mW needs a saving in
the clock tree itself rather than in the spare flops' share of it.
