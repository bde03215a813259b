Closure: whole sign-off run of both revisions
=============================================

``make signoff SIGNOFF_ARGS=--record`` ran once in a fresh clone of 2827922
with an empty build folder. It rebuilt synthesis, the base layout, the ECO
stage on the routed base database and both revisions' views, ran the
project's own checks, and then the whole sign-off run of each revision in
turn. It started at 09:22 and ended at 12:56, 3 hours and 34 minutes. Both revisions signed off.
The layout changes behind it are in the run record *Closure: macro clocks,
hold padding, feed robustness and routing*.

A first clean run of 2827922 was stopped after 40 minutes, because a build
for the pictures was pointed at its build folder and rewrote its stage
sums. Its flow had given the same layout as this run, stage by stage.

Base revision
-------------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 3278 s
   PASS  ir           2 of 2 items passed, 5398 s
   PASS  routing      5 of 5 items passed, 5767 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS melksham_attn: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The console output is in ``signoff/2827922.txt``. The own checks before it
all passed: floorplan and scan targets, the feed points against the grid,
SLVT share 5.9%, selector reserve 231.3 ps against 117.6 ps, scan shift
through 20 of 20 chains of the routed netlist, the four-state runs and the
clock figures.

ECO revision
------------

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 414 s
   PASS  slack        36 of 36 items passed, 3212 s
   PASS  ir           2 of 2 items passed, 6053 s
   PASS  routing      5 of 5 items passed, 6412 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS melksham_attn_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen table found no change in the ports, pins, pin order, outline and
clock trees, and the goals hold 38 cells added (at most 150) and 2 moved
(at most 400).

The console output is in ``signoff/2827922-eco.txt``. Before it, the ECO
stage added 38 cells and moved 2, the scan shift passed through 20 of 20
chains of the ECO netlist with every macro enable low, and the frozen
check found the 20 macros, both supply nets' 114,596 and 114,483 wires and
vias and their pins unchanged. The ECO adds no register: both layouts hold
16,096 registers and 2,124 clock gates, so no new flop had to join a clock
leaf or a scan chain. The equivalence checker proved the ECO layout netlist
equal to the ECO synthesis and that synthesis equal to the ECO RTL:

.. code-block:: text

   equivalence: ECO layout against ECO synthesis: proved equivalent in 32 s
   equivalence: ECO synthesis against ECO RTL: proved equivalent in 21 s

``make check-frozen-fails`` refused a copy of the ECO DEF with the
pooled-key macro moved by 1.08 um and a copy with one M7 strap widened, and
``make eco-equivalence-fails`` left a copy with one capture gate turned
from AND to OR unproved (undecided after 122 s, not a counterexample),
both run in this checkout after the whole run.

Against the earlier runs
------------------------

=============================== =========== =========== =========== ===========
Figure                          base        base        ECO         ECO
                                a9d55ee     2827922     80c9a50     2827922
=============================== =========== =========== =========== ===========
verdict, checks passed          PASS, 28    PASS, 28    PASS, 29    PASS, 29
setup, func, SS                 +12.5 ps    +51.5 ps    +11.9 ps    +51.3 ps
hold, SS                        +29.6 ps    +20.2 ps    +29.6 ps    +20.2 ps
hold, TT                        +16.7 ps    +15.5 ps    +16.7 ps    +15.5 ps
hold, FF                        +11.5 ps    +8.9 ps     +11.5 ps    +8.9 ps
worst slew (limit 0.32 ns)      0.307 ns    0.295 ns    0.307 ns    0.295 ns
IR drop, VDD                    1.00%       0.79%       1.00%       0.79%
IR drop, VSS                    2.82%       2.00%       2.82%       2.00%
power                           160.4 mW    159.9 mW    160.4 mW    160.0 mW
clock skew (SS)                 40.5 ps     48.2 ps     -           48.1 ps
clock latency (SS)              291.2 ps    301.7 ps    -           301.7 ps
cells, routed                   92,008      83,250      92,046      83,288
cell area, um2                  13,482.7    12,783.2    13,486.3    12,786.9
cells added / moved             -           -           38 / 1      38 / 2
=============================== =========== =========== =========== ===========

The ECO revision's clock figures were not recorded at 80c9a50.

Not run
-------

The release bars (``--release``) were not applied. A release run compares
its figures with ``runs/signoff.csv``, so it can only follow the commit of
this run's record.

``make handoff`` then ran in the same checkout and wrote both revisions'
views in about 4 minutes. Each manifest gives the verdict of its revision's
run and finds that the GDS and DEF it judged are the ones handed off; the
commit reads ``2827922-dirty`` only because this run had rewritten
``runs/signoff.csv``:

.. code-block:: text

   sign-off     verdict SIGNOFF PASS in build/signoff/melksham_attn/report.json, ... the GDS it judged
                is the one handed off (sha256 1a895bee77d4e9e8) ...
   sign-off     verdict SIGNOFF PASS in build/signoff/melksham_attn_eco/report.json, ... the GDS it judged
                is the one handed off (sha256 9a929f2ed6c5bed4) ...
