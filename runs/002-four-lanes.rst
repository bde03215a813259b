Clock tree at four lanes
========================

``LANES`` became 4 while the clock tree stage was being closed, and the RTL of
every unit changed with it. The stage ran unchanged on the new netlist (66,265
placed cells, +81.9 ps and +225.7 ps on ideal clocks) and broke: the step that
moved late macro drivers up the tree kept moving them, because every move hung
another wire of up to 160 um on a net nearer the root and made the whole tree
later, so the macros never caught up with a mean that had been taken once.
After 110 moves the registers' mean had gone from 320 to 565 ps, and the NoC
side, whose tree is 89 ps deep, lost 476 ps on every timed path from core
registers:

.. code-block:: text

   cts: 110 moves up the tree and 1 delay buffers for the macro clocks
   cts: core_clk slow latency mean 565.5 ps, spread 512.5 to 603.6 ps
   cts: repaired core_clk setup WNS -71.0 ps TNS -31024.4 ps
   cts: repaired noc_clk setup WNS -305.8 ps TNS -25542.1 ps

The moves were dropped. Each macro clock pin now hangs on the nearest leaf net
through a BUFx12f repeater placed at the leaf's driver and a BUFx12f driver at
the pin, so the long wire down a bank channel loads neither the leaf nor the
tree. Delay buffers are added only to macros that come more than 20 ps before
the mean, which is measured again in each round.

=========================== ============ ============
Figure (slow setup)          Moving up    Repeaters
=========================== ============ ============
core_clk tree latency mean   565.5 ps     319.8 ps
core_clk setup WNS           -71.0 ps     +55.0 ps
noc_clk setup WNS            -305.8 ps    +20.8 ps
hold WNS, fast corner        +5.1 ps      +5.1 ps
port registers off the mean  53.4 ps      13.3 ps
macro clocks vs. the mean    up to +398   +33 to +129 ps
cells after repair           84,355       77,707
=========================== ============ ============

The macros now come 33 to 129 ps after their registers (the V banks 6 and 7
latest), which hold repair pays for at the macro inputs. That lateness was not
tuned further. The figures are the layout tool's, on placed wires.
