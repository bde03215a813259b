Frozen layout
=============

The frozen RTL (ae217bb) was taken from an empty build folder in a fresh
clone through ``make final`` at 0b24db4, which has the repair on extracted
routes in its routing stage. The outline came out at the size that the
floorplan now holds fixed. The run took about 9 minutes to GDS on 8
threads. Sign-off's timing and layout groups then ran on it with ``--only``
(no whole run).

The repair on extracted routes cleared the hold misses into the V banks'
write data that the whole run on the 94ad0c8 layout had found. The flow's
own extraction read:

.. code-block:: text

   route: 0 router markers left
   route: extracted core_clk setup WNS 44.2 ps TNS 0.0 ps
   route: extracted noc_clk setup WNS 115.8 ps TNS 0.0 ps
   route: extracted hold slow WNS 18.6 ps, 0 ends below 0
   route: extracted hold fast WNS 9.3 ps, 0 ends below 0

Sign-off's own timing, on its own extraction, in the functional mode:

.. code-block:: text

   func/SS setup  0.0835   slack (MET)
   func/SS hold   0.0251   slack (MET)
   func/TT hold   0.0140   slack (MET)
   func/FF hold   0.0000   slack (MET)
   func/SS max slew  hold22409/A  0.320000  0.344651  -0.024651 (VIOLATED)

============================== ============ ============
Figure                          94ad0c8      frozen
                                (run 007)    (this run)
============================== ============ ============
setup WNS, SS, worst group      +88.8 ps     +83.5 ps
hold WNS, SS                    -24.8 ps     +25.1 ps
hold WNS, TT                    -32.5 ps     +14.0 ps
hold WNS, FF                    -37.1 ps     +0.0 ps (met)
hold, shift mode                not reported met at SS, TT, FF
pins over the slew limit, SS    2            2
router markers                  0            0
gcell edges over adjusted cap   16           36 (free tracks on all)
placed cells (no taps, fill)    66,265       65,766
routed cells                    82,156       83,567
SLVT share, routed              n/a          8.4%
selector reserve (10% = 117.6)  n/a          241.7 ps
static IR drop, VDD and VSS     n/a          6.44%, 8.96%
============================== ============ ============

The two slew misses sit again on hold buffers that a chain of them drives
from a weak cell, and no slew repair runs after the last hold repair. The
next step is a ``repair_design`` pass after the repair on extracted routes,
then one more detailed route.

Power passed at 160 mW on the workload's activity. Static IR drop failed
on both rails (limit 3%). The worst nodes are the supply pins of the
register-file macros on the west edge, which the grid reaches only through
M1 rails:

.. code-block:: text

   Worstcase IR drop: 4.51e-02 V   Percentage drop  : 6.44 %   (VDD)
   Worstcase IR drop: 6.27e-02 V   Percentage drop  : 8.96 %   (VSS)
   u_noc_fifo.u_macro, VDD, M1, 5.2600, 272.3520, 0.654894

The shift mode meets setup (+877 ps at SS) and hold with the same figures
as the functional mode, and shows the same two slew pins.

Not checked on this layout: DRC, LVS, equivalence and gate simulation, which only a whole run or a longer
``--only`` run gives. The scan shift of its routed netlist passed on all 20
chains, and the selector reserve check passed.
