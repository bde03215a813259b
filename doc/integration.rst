Melksham-ATTN integration notes
===============================

Melksham-ATTN is delivered as one hard block, ``melksham_attn``, that the
chip places once in every tile. This document gives what you need to place,
connect, time and test it. The ports and their protocols are in the
Melksham-ATTN interface document.

Outline and pins
----------------

The die is 382.482 x 287.550 um (109,983 um2) with the core inset by
1.08 um on every side. The outline was derived from the synthesized cell area at
52% starting utilization and an aspect of 4:3, and it is fixed from the RTL
freeze on.

Signal pins sit on M4 (west and east edges) and M5 (north and south edges)
at a spacing of 0.24 um. They are grouped by interface and kept in
data-flow order:

============== ====== =====================================================
Group          Edge   Position
============== ====== =====================================================
core_clk,      west   just above the query buffers
core_rst_n
tc_in          west   above the query buffers, up to the NoC FIFO
tc_out         west   below the query buffers
noc_clk,       north  from the east side of the NoC FIFO eastward
noc_rst_n,
noc_kv
scan           south  south-west corner, scan_en first, then scan_in[k]
                      and scan_out[k] in pairs
============== ====== =====================================================

The west edge beside the query buffers and the NoC FIFO carries no pins,
because they could not be routed past the macros. The floorplan script
writes the exact pin placement (``pin_order.tcl``) next to the layout, and
the hand-off carries it.

Keep-out
--------

A 24 x 24 um region centred two thirds of the way from the west edge and at
mid-height is kept free for the chip's process and thermal monitor. No
cell, tap or rail lies inside it, and M1 to M4 are blocked over it. The
chip may route over it on M5 and above.

Clocks and resets
-----------------

============ =========== ==================================================
Clock        Period      Notes
============ =========== ==================================================
core_clk     1.176 ns    one tree from the west pin, macros on the register
                         tree through their own drivers
noc_clk      1.000 ns    a small tree at the north-west corner
============ =========== ==================================================

The clocks are asynchronous to each other and are never timed together
except through the bounded crossings. Port budgets count from the mean
clock arrival at the port registers, so the chip must add the block's
insertion delay, given in the timing views, to its own clock balancing.

Both resets are asynchronous inputs, active low, and must be asserted for
at least four cycles of their own clock. Each is synchronized inside the
block and bounded by a maximum delay of 1.0 ns from its pin.

Constraints
-----------

The constraints are in ``constraints/``, one file for each mode with shared
files for the ports and the crossings:

========================== ===================================================
File                       Contents
========================== ===================================================
melksham_attn.func.sdc     functional mode: core_clk and noc_clk, uncertainty
melksham_attn.shift.sdc    scan shift: both clocks at 10 ns, scan_en = 1
ports.sdc                  port budgets, drivers, loads and derates
crossings.sdc              the bounded crossings and reset inputs
========================== ===================================================

The port budgets are 470 ps in and 530 ps out on the tensor-core streams,
550 ps each way on the NoC port, and a quarter of the period on the scan
ports, each counted from the mean clock arrival at the port registers. Each
exception in the files carries its reason.

Scan
----

Every register is a scan flip-flop. Chain ``k`` runs from ``scan_in[k]`` to
``scan_out[k]`` under the shared ``scan_en``. Chain 0 holds the noc_clk
registers and chains 1 to 19 the core_clk registers, cut in stripes from
west to east. The kit's scan flip-flops have an inverting output, so a chain
returns its input inverted when its length is odd. The stitch writes the
order of every chain (``scan_chains.txt``) next to the layout, and the
hand-off carries it. A shift simulation of the stitched and of the routed
netlist (``make scan-shift``) checks every chain's length and inversion.

Power
-----

The block has one supply, VDD, and one ground, VSS. Rails run on M1 and M2,
straps on M5 and M6 every 2.7 um (M5 5.4 um) and on M7 every 5.4 um, over
the whole block. The register files get M5 straps every 2.16 um of their
own. M8 and M9 belong to the chip, which connects its grid to the block's M7
straps.

The block's static IR drop is analysed with the chip's M8 straps as the
feed. Each rail has one M8 strap every 50 um, VDD 25 um and VSS 50 um above
the lower end of the M7 straps, and each M8 strap has a via to every M7
strap of its net that it crosses. The chip must give the block at least
these connections. With fewer, the block's own drop grows: fed only under
16 um bump pads at the same 50 um pitch, the block's grid alone dropped
more than 3% (run record *Power grid and feed points*). The drop limit
of the requirements is 3% per rail in all, so the chip's grid above M7 must
stay within what the block leaves of it, as given in the README's table.

Hand-off views
--------------

``make final`` builds the views of the routed layout from a clean
checkout into ``build/melksham_attn/final/``:

==================== ========================================================
View                 File
==================== ========================================================
GDS                  ``final.gds``
LEF abstract         ``melksham_attn.lef``
Liberty              ``melksham_attn_slow.lib``, ``_typical.lib``, ``_fast.lib``
netlist              ``melksham_attn.v``
parasitics           ``melksham_attn.spef``
constraints          ``melksham_attn.sdc``
pin placement        ``pin_order.tcl``
scan chains          ``scan_chains.txt``
==================== ========================================================

The Liberty views are written one corner per session, so that the fast view
carries the fast clock-to-output delays.

``make eco`` builds the same views of the ECO revision into
``build/eco/melksham_attn/final/``, from the routed base database and the
ECO stage script ``flow/eco.tcl``. The ECO revision keeps the base
revision's outline, pins, pin order, scan chains, clock trees and power
grid, so the chip can take either revision's views in the same place. The
ECO stage records the cells that it added and moved in
``build/eco/melksham_attn/eco_cells.txt``.
