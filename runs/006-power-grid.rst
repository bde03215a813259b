Power grid and feed points
==========================

The frozen layout failed static IR drop at 6.44% on VDD and 8.96% on VSS
(sign-off, run 008). Two causes showed in the solver's node voltages and
segment currents. The general level, 10 to 20 mV over most of the core,
came from the M6 and M7 straps carrying current sideways to the M7 straps
under each bump pad. The west strip, 32 to 63 mV, lies more than 40 um
from the first ground pad, and each register file there reached the grid
through a single M5 strap a rail, so its 1.5 mW entered M5 through one
row of vias.

The deck caps M6 and M7 at 0.64 um (M6.W.2, M7.W.2), so wider straps gain
little. The grid now has twice the straps instead, M6 every 2.7 um and M7
every 5.4 um with the shapes and via arrays of the signed-off grid, and
the register files get M5 straps every 2.16 um in a grid of their own,
joined to M4 below and M6 above.

The feed points were also taken back to what the integration notes states.
The chip's M8 straps, one each rail every 50 um, land on every M7 strap of
their net that they cross. The sign-off file had fed the M7 straps under
16 um bump pads only, which charged the block's M7 with the sideways
spreading that the chip's M8 does.

These figures are estimates made outside sign-off. The solver that
sign-off uses was run on a copy of the frozen layout with only the grid
rebuilt, with the instance powers and layer resistances of sign-off's own
power run on that layout (160 mW). The first row matches sign-off's result
on VSS exactly.

================================== ============ ============ ============= =============
grid                               pads, VDD    pads, VSS    M8 straps,    M8 straps,
                                                             VDD           VSS
================================== ============ ============ ============= =============
frozen (M6 5.4 um, M7 10.8 um)     6.44%        8.96%        2.33%         4.69%
M6 0.608 um wide, M7 5.4 um,       3.57%        5.35%        1.23%         3.02%
register-file M5
M6 2.7 um, M7 5.4 um,              3.22%        5.16%        1.00%         2.82%
register-file M5 (taken)
================================== ============ ============ ============= =============

With M8 straps as the feed the worst node is the NoC FIFO's register file
in the north-west corner (19.7 mV on VSS), 36 um above the last ground
strap of the chip. Fed under the pads alone, the block would still exceed
3% on both rails with this grid, which the integration notes now states
as a requirement on the chip's M8.

The denser straps cost routing. On the same placement the worst setup
slack after detailed routing fell from 44 ps to 3 ps in the flow's own
extraction. The worst path is an FP32 accumulator adder in the lanes,
launched 46 ps late by the tree and padded by two hold buffers. Global
routing still left no overflow that blocked the router, and the router
ended with 0 markers.

The whole sign-off run on the rebuilt layout gives the signed-off figures
(see the run on the power grid's layout in ``runs.csv``).
