Melksham-ATTN integration notes
===============================

Melksham-ATTN is delivered as one hard block, ``melksham_attn``, that the
chip places once in every tile. It comes in two revisions. The base
revision is the layout of the frozen RTL. The ECO revision,
``melksham_attn_eco``, is made from the routed base database by an ECO
stage and changes how the selection slots are filled. Both have the same
outline, pins, macros, power grid and clock trees, so you can place and
connect either one in the same way. This document gives what you need to
place, connect, time and test the block. The ports and their protocols are
in the Melksham-ATTN interface document.

Changes after release 1.1
-------------------------

The base layout now holds spare cells, and the ECO revision is a
metal-only change on them. The views of both revisions gain timing models
of shift mode. For chip integration:

* The ECO revision has the base revision's cells in the same places, fill
  included, so its cell masks are those of the base. Its wiring differs on
  M1 to M6 and the vias V1 to V5 alone (section "ECO revision").

* Each revision has timing models of shift mode at SS, TT and FF beside
  the functional ones, which keep their names (section "Timing views").
  You can time the chip's scan shift with them instead of the block's
  netlist.
* ``spares.csv`` lists the spare cells with their places and whether the
  ECO revision uses them (section "Spare cells").
* The spare flops are stitched into the scan chains, so each chain is
  longer than in release 1.1. Take the lengths and the order from the
  ``scan_chains.txt`` of the same hand-off.
* The layout was rebuilt around the spares, so every view is new. Take
  all the views of a revision from the same hand-off.

Release 1.1: changes since release 1.0
--------------------------------------

Release 1.1 (commit 0b63faa) recovers hold and repair cells and is timed on
sign-off's extraction (run records *Recovery of hold and repair cells* and
*Release 1.1*). Both of its revisions signed off with the release bars
from one clean checkout of that commit, and their views were written
there. For chip integration:

* The outline, the pins and their order, the macro places, the power grid
  and its feed points are those of release 1.0, and the RTL and the ECO
  patch are unchanged. The LEF abstract differs only in its obstructions.
* The scan chains hold the same flops in the same chains, with the same
  lengths, clocks and ends, but the order of the flops within each chain
  is new. Take it from the ``scan_chains.txt`` of the new views, and build
  no pattern from release 1.0's order.
* The SPEF is now written by sign-off's extractor, and the timing models
  are made from it. Release 1.0's SPEF came from the layout tool's own
  extraction, which reads long macro clock trunks up to 22 ps faster.
* The netlists differ: 70,919 cells in place of 83,250, with about 7,000
  fewer hold buffers, no buffer behind the clock gates and a new clock
  tree. The GDS, the LEF's obstructions, the timing models, the SPEF and
  the standalone SDC files are new, so take every view of a revision from
  the same release.
* Timing at the pins moves with the new tree: the core_clk insertion delay
  at SS is 285.0 ps in place of 301.7 ps, and the port budgets, which count
  from that mean, are unchanged.

Hand-off views
--------------

``make handoff`` writes the views of both revisions from their final
databases, the base revision into ``build/handoff/melksham_attn`` and the
ECO revision into ``build/handoff/melksham_attn_eco``. The two folders hold
the same files under the same names, and the ECO folder also holds the ECO
lists and scripts.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Contents
   * - ``melksham_attn.gds``, ``melksham_attn.lef``
     - Layout and abstract. The macros are empty cells in the GDS, because
       the kit has no layouts for them.
   * - ``melksham_attn_SS_0p63V_100C.lib``, ``melksham_attn_TT_0p7V_25C.lib``,
       ``melksham_attn_FF_0p77V_0C.lib``
     - Timing models of functional mode, one for each corner, named by the
       conditions of the kit's Liberty for that corner.
   * - ``melksham_attn_shift_SS_0p63V_100C.lib``,
       ``melksham_attn_shift_TT_0p7V_25C.lib``,
       ``melksham_attn_shift_FF_0p77V_0C.lib``
     - Timing models of shift mode, named in the same way.
   * - ``melksham_attn.v``
     - Logical netlist, flat, with escaped names, without fill and taps.
   * - ``melksham_attn_physical.v``
     - The same netlist with fill, taps and the VDD and VSS connections.
       This is the netlist that LVS reads.
   * - ``melksham_attn.spef``
     - Parasitics. ASAP7 has one set of extraction rules for all corners, so
       one SPEF serves SS, TT and FF.
   * - ``melksham_attn.func.sdc``, ``melksham_attn.shift.sdc``
     - Standalone constraints of the two modes, written from the final
       database. Read them after the netlist and the SPEF.
   * - ``pin_order.tcl``, ``pins.csv``
     - Pin placement as ``place_pin`` commands and as a table (edge,
       position, pin, layer, x and y in um).
   * - ``scan_chains.txt``
     - The scan chains and the order of their flops (section "Scan").
   * - ``spares.csv``
     - The spare cells with their type, place, orientation and use (section
       "Spare cells").
   * - ``eco_changes.txt``, ``eco/`` (ECO revision only)
     - The cells added, removed, moved and resized and the nets new,
       removed, reconnected and rerouted, found by comparing the final DEF
       files of the two revisions. ``eco/`` holds the ECO stage's scripts
       and the RTL patch.
   * - ``manifest.txt``
     - The commit, the checksum of the final database, the sign-off status
       of the run that judged it, the spare counts with the verdict of the
       spare check, and a sha256 line for every other file.

Checking a delivery
~~~~~~~~~~~~~~~~~~~

Check the files of a revision against its manifest, in the revision's
folder::

    grep -E '^[0-9a-f]{64}  ' manifest.txt | sha256sum -c

Use a delivery only when the manifest's ``sign-off`` line gives the verdict
SIGNOFF PASS and says that the GDS and DEF it judged are the ones handed
off. A line that reads "not judged" means that no sign-off report was in
the build when the views were written, and such views are not signed off.
The ``commit`` line lists any uncommitted files that the views were made
with.

Layout, abstract and netlists
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The GDS holds the block's cells and wiring. The 20 macro instances
(``fakeram7_256x256``, ``fakeram_256x128``, ``fakeregfile_128x64`` and
``fakeregfile_64x64``) are empty cells in it, so the GDS is complete only
outside the macros.

The LEF abstract gives the outline, the signal pins, the VDD and VSS pins on
M7 and obstructions on M1 to M7. The obstructions also cover the keep-out
(section "Keep-out for the monitor").

The logical netlist serves timing and simulation. The physical netlist adds
fill, taps and supply connections, and ``make handoff`` refuses it unless
its other instances are exactly those of the logical netlist. The kit has no
LVS deck. The physical netlist has been compared with the layout only by
sign-off's tracing of the metal, which found no open or short in the whole
sign-off runs of release 1.0 (commit cfec6f9) and release 1.1 (commit
0b63faa), and a full LVS of it has not been run.

Outline and pins
----------------

The die is 382.482 x 287.550 um (109,983 um2), with the core inset by
1.08 um on every side. The outline follows from the synthesized cell area
of the frozen RTL at 52% starting utilization and an aspect of 4:3
(specification, section "RTL freeze"), and it stays fixed for both
revisions.

Signal pins are placed on M4 on the west edge and on M5 on the north and
south edges, 0.24 um apart. The east edge has no pins. The pins are grouped
by interface and kept in data-flow order, with the bits of a bus in
ascending order from the south or west end. The extents below are pin
centres from the die's south-west corner, as ``pins.csv`` of releases 1.0
and 1.1 gives them for both revisions; the two releases' pins are the same
(section "Release 1.1: changes since release 1.0").

.. list-table::
   :header-rows: 1
   :widths: 56 12 32

   * - Pins, in order
     - Edge
     - Extent (um)
   * - tc_out_valid, tc_out_ready, tc_out_data
     - west
     - y = 44.412 to 106.092
   * - core_clk, core_rst_n
     - west
     - y = 181.452 and 181.692
   * - tc_in_valid, tc_in_ready, tc_in_data
     - west
     - y = 187.452 to 249.132
   * - noc_clk, noc_rst_n, noc_kv_valid, noc_kv_ready, noc_kv_data
     - north
     - x = 11.532 to 27.612
   * - scan_en, then scan_in[k] and scan_out[k] in pairs for k = 0 to 19
     - south
     - x = 29.292 to 38.892

The west edge beside the query buffers and the NoC FIFO carries no pins,
because pins there could not be routed past the macros. In ``pins.csv``
position 1 is the southernmost pin of the west edge and the westernmost
pin of the north and south edges.

Keep-out for the monitor
------------------------

A 24 x 24 um region is kept free for the chip's process and thermal
monitor. It spans x = 243.000 to 267.000 um and y = 131.760 to 155.760 um
from the die's south-west corner, as the floorplan log of the current
layout reports it. This places it about two thirds of the way from the west
edge and at mid-height, snapped to the site and row grid.

No cell, tap or rail of the block lies inside the region, and the rows are
cut 1 um beyond it on every side. Routing on M1 to M4 is blocked over it, so
the monitor and its own wiring there must stay on M1 to M4. Above the
region, M5 to M7 carry the block's power straps and signal wires as over the
rest of the block, and the block reserves no tracks on them for the
monitor's connections. M8 and M9 over the region belong to the chip.

Because the LEF abstract obstructs the region on every layer, a placer that
reads the abstract sees no hole there. Place the monitor by the coordinates
above.

Clocks and resets
-----------------

============ =========== ====================================================
Clock        Period      Registers and tree
============ =========== ====================================================
core_clk     1.176 ns    all logic but the NoC side of the FIFO. One tree from
                         the west pin, with the macros on the register tree
                         through their own drivers.
noc_clk      1.000 ns    NoC port registers, FIFO write side and beat count.
                         A small tree at the north-west corner.
============ =========== ====================================================

The clocks are asynchronous, and the block assumes no phase relation
between them. noc_clk must run at no less than one third of the core_clk
frequency, because a flush request that the core side raises while the
acknowledge is still high (after a NoC reset, or again after its 32-cycle
wait) lasts four core_clk cycles and must be sampled on noc_clk.
There is no bound in the other direction beyond noc_clk's rated period.
Either clock may stop outside its own reset; the block goes on when it
restarts. The only paths between the clocks are these:

* the NoC FIFO's Gray write pointer into the core domain and its Gray read
  pointer into the NoC domain,
* the FIFO flush request and its acknowledge,
* the two reset inputs, each into its own domain,
* ``scan_en``, which reaches registers of both clocks.

Each of the first three enters a two-stage synchronizer and is bounded in
the constraints by a maximum delay of 1.0 ns, one NoC period, without clock
latency and without a hold check. ``scan_en`` is bounded the same way into
the other clock's registers, which holds only because it changes while both
clocks are stopped (section "Scan"). Sign-off's crossing check found every
crossing declared in the release runs at cfec6f9 and 0b63faa.

The constraints carry a setup uncertainty of 35 ps on core_clk and 30 ps on
noc_clk and a hold uncertainty of 8 ps on both. Clock jitter beyond these
margins is not covered by the block's timing. The timing models carry the
insertion delay of each tree, which you add to the chip's clock balancing,
because the port budgets count from the clock's arrival at the port
registers.

============ ========== ====== =====================
Reset        Clock      Active Synchronizer
============ ========== ====== =====================
core_rst_n   core_clk   low    ``u_core_reset_sync``
noc_rst_n    noc_clk    low    ``u_noc_reset_sync``
============ ========== ====== =====================

The reset pins may change at any time. Each is sampled directly by the
two-stage synchronizer of its own domain, with no gate ahead of the first
stage, so both assertion and release are synchronous. The specification
requires this because no scan flip-flop of the kit has an asynchronous
reset (specification, section "Clocks and resets"). The block therefore
enters and leaves reset on edges of its own clock, and that clock must run
while the reset is low. Hold each reset low for at least four cycles of its
own clock. Either reset may be asserted alone while the other clock keeps
running. The interface document, section "Resets", gives when the ports
close and reopen around a reset.

Inside the block the wire from each reset pin to its synchronizer is
bounded to 1.0 ns and has no hold check, so the chip's reset wiring needs no
timing relation to either clock.

Port budgets
------------

Every data port is registered directly behind its pin. An input delay is
the time after the clock edge by which the chip must present the input at
the pin. An output delay is the time that the chip's path from the pin
needs before the next edge, the setup of its register included. Both count
from the mean clock arrival at the block's port registers, and both are given
below with their share of the period. The minimum input and output delays
are 0 ps on every port.

.. list-table::
   :header-rows: 1
   :widths: 46 14 20 20

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - tc_in_valid, tc_in_data, tc_out_ready
     - core_clk
     - 470 ps (40%)
     -
   * - tc_in_ready, tc_out_valid, tc_out_data
     - core_clk
     -
     - 530 ps (45%)
   * - noc_kv_valid, noc_kv_data
     - noc_clk
     - 550 ps (55%)
     -
   * - noc_kv_ready
     - noc_clk
     -
     - 550 ps (55%)
   * - scan_in[0], scan_out[0]
     - noc_clk
     - 25%
     - 25%
   * - scan_in[1] to scan_in[19], scan_out[1] to scan_out[19]
     - core_clk
     - 25%
     - 25%
   * - scan_en
     - both
     - 25% of each
     -

The scan budgets come to 294 ps on core_clk and 250 ps on noc_clk in
functional mode, and to 2.5 ns in shift mode. Every input, the clock and
reset pins included, is driven by a ``BUFx4_ASAP7_75t_R`` (the kit's RVT
buffer). Every output drives a load of 4 fF, except ``noc_kv_ready``, which
drives 8 fF.

Power
-----

The block has one supply, VDD, and one ground, VSS. Rails run on M1 and M2
along the rows. Straps of each net run over the core and the macros on M5
every 5.4 um, on M6 every 2.7 um and on M7 every 5.4 um, and over the west
strip one more M7 strap of each net lies between these, every 2.7 um. The
register files have M5 straps of their own every 2.16 um. The M7 straps are
the block's VDD and VSS pins in the LEF and run from y = 1.071 to
286.479 um. M8 and M9 belong to the chip.

The chip feeds the block through M8 straps that cross the block's M7
straps. Each rail must have one M8 strap every 50 um, with the two rails
offset by half a pitch, and each M8 strap must have a via to every M7 strap
of its net that it crosses. The IR figure of sign-off takes these contacts
as its feed points for both revisions, with the M8 straps at these heights
above the die's south edge:

==== ============================ ==========================================
Net  Rows                         Heights (um)
==== ============================ ==========================================
VDD  y = 26.071 + 50k, k = 0 to 5 26.071, 76.071, 126.071, 176.071,
                                  226.071, 276.071
VSS  y = 51.071 + 50k, k = 0 to 4 51.071, 101.071, 151.071, 201.071,
                                  251.071
==== ============================ ==========================================

These are 25 um and 50 um above the lower end of the M7 straps, and the
sign-off configuration of each revision lists every contact.

With these feeds the sign-off runs of release 1.1 found a static drop of
0.79% on VDD and 2.01% on VSS in both revisions, worst at the NoC FIFO in
the north-west corner (run record *Release 1.1*), against 0.79% and 2.00%
in release 1.0. The
limit of the specification is 3% of the supply on each rail (specification,
section "Test and power"). The figure covers the block's grid from the M8
contacts down, so the drop in the chip's own grid comes on top of it. With
fewer contacts the block's own drop grows. Fed only under 16 um bump pads at
the same 50 um pitch, the block's grid before the west strip's extra M7
straps would drop 3.22% on VDD and 5.16% on VSS (estimate in the run record
*Power grid and feed points*).

Strap position tolerance
~~~~~~~~~~~~~~~~~~~~~~~~

The chip's M8 straps need not fall at the heights above. The table gives the
drop with the whole pattern moved north by the shift shown, from sign-off's
IR check on the layout of release 1.1 (``make ir-offsets`` in the checkout
of its release run, run record *Release 1.1*) and, for comparison, on the
layout of 2827922, whose DEF is that of release 1.0 (run record
*Closure: macro clocks, hold padding, feed robustness and routing*). Each
rail stays within 3% at every position. The worst is 2.86% in release 1.1
(2.85% in 1.0), with a VDD row 50 um below the die's north edge.

================================================ ======= =============== ===============
Pattern                                          Shift   1.1 VDD / VSS   1.0 VDD / VSS
================================================ ======= =============== ===============
as above                                         0       0.79% / 2.01%   0.79% / 2.00%
rails exchanged (half a pitch)                   +25 um  2.05% / 0.77%   2.04% / 0.77%
VSS row 50 um below the north edge               -13.52  0.99% / 2.65%   0.99% / 2.65%
VDD row 50 um below the north edge               +11.48  2.86% / 0.98%   2.85% / 0.98%
VSS row 50 um above the south edge               -1.07   0.77% / 2.14%   0.77% / 2.13%
VDD row 50 um above the south edge               +23.93  2.14% / 0.77%   2.14% / 0.77%
================================================ ======= =============== ===============

Timing views
------------

The timing models describe the block at its pins, one for each mode and
corner. Each one is written in a session that loads only its own corner's
libraries and its own mode's constraints, so that every corner carries its
own clock-to-output delays. The corners are those of the kit's Liberty
operating conditions:

.. list-table::
   :header-rows: 1
   :widths: 42 22 36

   * - Files, functional and shift mode
     - Kit conditions
     - Library names inside
   * - ``melksham_attn_SS_0p63V_100C.lib``,
       ``melksham_attn_shift_SS_0p63V_100C.lib``
     - PVT_0P63V_100C, 0.63 V, 100 C
     - ``melksham_attn_slow``, ``melksham_attn_shift_slow``
   * - ``melksham_attn_TT_0p7V_25C.lib``,
       ``melksham_attn_shift_TT_0p7V_25C.lib``
     - PVT_0P7V_25C, 0.7 V, 25 C
     - ``melksham_attn_typical``, ``melksham_attn_shift_typical``
   * - ``melksham_attn_FF_0p77V_0C.lib``,
       ``melksham_attn_shift_FF_0p77V_0C.lib``
     - PVT_0P77V_0C, 0.77 V, 0 C
     - ``melksham_attn_fast``, ``melksham_attn_shift_fast``

The shift models are made under the shift constraints, which hold
``scan_en`` at 1 (section "Shift mode"). A model carries the block's own
delays and checks at its pins, while the clock periods and port budgets
come from the chip's constraints. The shift models therefore differ from
the functional ones only where holding ``scan_en`` at 1 changes a path
inside the block. Chiefly, ``scan_en`` has a capacitance and no timing arc
in them, so hold it at 1 for the whole of shift and take its timing from
the functional models. ``make handoff`` refuses a model of either mode
unless every ``scan_in`` pin has a setup and a hold check and every
``scan_out`` pin a clock-to-output arc on the clock and edge of its chain.

To time the block's netlist itself, read ``melksham_attn.v``, then
``melksham_attn.spef``, then the mode's SDC. The SDC names registers and
pins of the netlist, so it cannot come first. Load the kit's LVT and SLVT
standard-cell Liberty of the corner, its RVT buffer Liberty for the driving
cell, and the Liberty of the four macros. The SDC names the driving cell
without a library, so a session with any one corner finds it. The clocks
are propagated.

``make handoff`` times the netlist with each standalone SDC and with the
project's constraints, at SS, TT and FF together and at each corner alone,
and refuses the SDC unless the worst and total slacks agree, endpoint by
endpoint when all corners are loaded. It also refuses an SDC that sources
another file, names a file or holds a command that is not SDC. In the
hand-offs of releases 1.0 and 1.1 both modes of both revisions passed this
check.

Limits of the views
~~~~~~~~~~~~~~~~~~~

* The shift models cover shift alone. A capture cycle is a functional
  cycle with ``scan_en`` at 0, which the functional models cover.
* When it writes the models, the layout tool warns that they leave out path
  exceptions with ``-through`` or ``-to``. In the block's constraints these
  are the bounds of ``scan_en`` into the other clock's registers and the
  bounds of the crossings into their synchronizers. The models can be
  pessimistic or optimistic on those paths.
* The library names inside the models stay those of the table above
  whatever the file is called.
* The kit's Liberty of the macros is typical only (operating conditions
  ``tt_1.0_25.0``, stated as 0.7 V and 25 C), and the models use it at every
  corner. Timing through the macros is therefore an estimate in every
  corner. The constraints derate the macros by 10% (0.90 early, 1.10 late)
  against 5% for cells and wires.
* The project's constraints count each port budget from the mean clock
  arrival at the port registers, which sign-off finds for each corner. The
  standalone SDC instead names one reference register for each clock,
  chosen with all three corners loaded: ``u_noc_port.port_data_q[43]`` for
  noc_clk and a ``probability_q`` register of the softmax unit for
  core_clk. In a session with one corner the budgets count from that
  register and can differ from sign-off's by the difference between its
  arrival and that corner's mean.
* The SPEF is sign-off's extraction of the final layout, written by the
  same extractor with the kit's rules and via resistances. In the hand-off
  of release 1.0 it came from the layout tool's own extraction instead.
* LVS of the physical netlist has not been run outside sign-off's tracing
  of the metal (section "Hand-off views").

Scan
----

Every register is a scan flip-flop. Chain ``k`` runs from ``scan_in[k]`` to
``scan_out[k]`` under the shared ``scan_en``, and every chain shifts on the
rising edge of its clock. Chain 0 holds the noc_clk registers and chains 1
to 19 the core_clk registers, cut in stripes from west to east and stitched
by location after placement. Once the clock tree is built, each chain is
ordered again along the tree, so that consecutive flops share as much of
their clock path as possible, which keeps hold buffers off the scan inputs.
The lengths below are those of ``scan_chains.txt`` in the hand-offs of
releases 1.0 and 1.1, the same in both revisions of each, since the
reordering keeps them. The
file delivered with the views is the reference.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Chains
     - Clock
     - Flops each
   * - 0
     - noc_clk
     - 114
   * - 3
     - core_clk
     - 849
   * - 4, 7, 10, 13, 16
     - core_clk
     - 840
   * - 1, 2, 5, 6, 8, 9, 11, 12, 14, 15, 17 to 19
     - core_clk
     - 841
   * - all 20
     -
     - 16,096 in all

``scan_chains.txt`` first gives one line for each chain with its clock,
edge, length, scan_in, scan_out and the number of inversions from scan_in to
scan_out. Then it gives one line for each flop with its chain, its position
(1 is next to scan_in), the instance, the cell and the output that carries
the scan data. The kit's scan flip-flops pass the scan data through their
inverting output, and inverters in the chain add to the count, so a chain
returns its data inverted when its inversion count is odd. ``make handoff``
traces the chains in the final database and refuses the views unless the
order equals the one that the layout wrote after the clock tree.

Shift mode
~~~~~~~~~~

Keep ``scan_en`` at 0 in functional operation. Change it only while both
clocks are stopped. With ``scan_en`` at 1 every flop takes its scan input,
every clock gate is open, and every enable and write enable of the 20 macros
is held low, so no memory is written or enabled during shift.

The shift constraints time both clocks at 10 ns with ``scan_en`` held at 1,
a setup uncertainty of 35 ps and a hold uncertainty of 8 ps on both clocks,
and the scan budgets of the section "Port budgets". In functional mode
``scan_en`` is left free, so that the paths of a capture cycle are timed as
well. The shift timing models are made under these constraints (section
"Timing views").

The shift simulation passed through 20 of 20 chains of the routed base
netlist (``make scan-shift-final``) and of the ECO netlist (``make
scan-shift-eco``) in the release runs at cfec6f9 and 0b63faa. The ECO run found every macro enable low
during shift, and so does the shift simulation of the stitched base netlist
that CI runs (``make scan-shift``). Scan capture has not been simulated.

Spare cells
-----------

The base layout holds groups of spare cells for metal-only ECOs, spread
over the core by the rules of the specification, section "Spare cells". A
group contains one tie cell, ``TIELOx1_ASAP7_75t_L``, and 13 spare cells of
the kit's LVT flavor: two each of ``INVx2``, ``NAND2x1`` and ``NOR2x1`` and
one each of ``BUFx2``, ``AO21x1``, ``OA21x2``, ``AO22x1``, ``XOR2x1``,
``HB1xp67`` and ``SDFHx1``. Group ``N`` names its tie cell
``spare_gN_tie`` and its spares ``spare_gN_TYPE_k``, for example
``spare_g12_NAND2x1_1``.

A free spare has every input on its group's tie net, which holds it low,
and its output open. The spare flop is the exception. Its clock pin is on
the clock tree of the registers nearest to it, its scan enable on
``scan_en``, and it is stitched into the scan chain of its stripe, so it
shifts like every other flop while its D input stays tied. The spares are
in both netlists, the GDS and the timing models like any other cell.

``spares.csv`` lists every spare cell of the revision, its tie cell apart:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Column
     - Contents
   * - ``instance``
     - Instance name.
   * - ``type``
     - Kit cell without its ``_ASAP7_75t_L`` suffix, for example ``AO21x1``.
   * - ``x_um``, ``y_um``
     - Placement origin in um from the die's south-west corner, as the DEF
       gives it.
   * - ``orientation``
     - Orientation in the row, ``N`` or ``FS``.
   * - ``state``
     - ``used`` or ``free``.

A spare is used once an input has left its group's tie net or its output
drives a net. A spare flop is used once its D input has left the tie net,
and in the ECO revision also when its scan enable moves or its output gains
a load against the base. Every spare of the base revision is free, and the
ECO revision's table marks the spares that the ECO uses. The table comes
from the spare check of the final DEF, whose verdict the manifest's
``spares`` line gives.

ECO revision
------------

In the ECO revision slots 6 and 7 of every selection are reserved for
block 0 and the newest block, and the ranking fills slots 0 to 5 from the
other blocks, so no block is gathered twice (specification, section "ECO
revision"). The result beats keep their format. A head's result header
reports the two reserved blocks in the block and valid fields of slots 6
and 7, after the ranked blocks in slot order. The schedule and the cycle
count of a group are those of the base revision. The RTL of the revision is
the frozen RTL with the patch in ``eco/`` applied.

In the layout toward release 1.2 (whole run at 9489e80), the ECO is a
metal-only change on the routed base database. Its logic is mapped onto the base's spare cells, which it rewires
together with the selector's list enable pin and the inputs of the 14 slot
6 and 7 registers, and only the changed nets are routed, on M2 to M5, with
every other wire kept as it was. No cell is added, removed, moved or
resized, fill included. The ECO uses 52 of the 2,366 spares and routes 119
nets, and its masks differ from the base's on M1 to M6 and V1 to V5 (run
record *Spare cells and the metal-only ECO*). ``eco_changes.txt`` lists
each added, removed, moved and resized cell, none in the metal-only ECO,
then the new, removed, reconnected and rerouted nets. Fill cells are left
out, and the header says whether the supply nets changed. The ECO stages
of releases 1.0 and 1.1 added 38 cells and moved 2.

Compatibility with the base
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Kept as in the base
     - Checked by
   * - ports, pin placement, pin order, outline, clock trees
     - the frozen table of sign-off, in the ECO sign-off runs of releases
       1.0 and 1.1 and of the whole run of the spare layout
   * - every cell, its place and orientation, fill included, and the wiring
       of M7 to M9 and V6 to V9
     - the frozen table of sign-off (``base_layers`` and ``layers``) and
       ``make eco-masks``, in the whole run of the spare layout
   * - macros and their placement, VDD and VSS wiring with its vias,
       16,096 registers and 2,124 clock gates
     - ``make check-frozen`` in the release runs at cfec6f9 and 0b63faa
   * - order of the scan chains
     - ``make handoff``, which refuses an ECO chain whose order differs from
       the base's stitch

Both revisions are timed with the same project constraints. In the
hand-offs of releases 1.0 and 1.1 the two revisions' ``pin_order.tcl``,
``pins.csv``, standalone SDC files and scan chain order are identical, and
their LEF abstracts differ only in the obstructions.

The timing differences are small. In the sign-off runs of release 1.1 the
worst setup slack at SS in functional mode was +119.8 ps in both
revisions, and the hold slacks were +9.2 ps at SS, +10.3 ps (ECO +10.6 ps)
at TT and +5.8 ps at FF (run record *Release 1.1*). In release 1.0 they
were +51.5 ps (ECO +51.3 ps) and +20.2, +15.5 and +8.9 ps in both (run
record *Release 1.0*). The wiring of the two revisions differs, so time each one with
its own timing models, netlist, SPEF and SDC.
