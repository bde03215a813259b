Whole sign-off run that passes
==============================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of a9d55ee with
an empty build folder. The flow is that of c0c2d66, which raises the hold
uncertainty at the macros' clock pins by 25 ps around each hold repair and
keeps 20% of the slew limit in hand on extracted routes. It rebuilt
synthesis and the layout to GDS, ran the project's own checks and then the
whole sign-off run, which ended SIGNOFF PASS after 5,408 s of checks.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 3285 s
   PASS  slack        36 of 36 items passed, 3288 s
   PASS  ir           2 of 2 items passed, 3486 s
   PASS  sdc          23 of 23 items passed, 4927 s
   PASS  routing      5 of 5 items passed, 5408 s
   SIGNOFF PASS melksham_attn: 28 passed; not applicable: frozen, antenna,
         rebuilt, levels, faults, record

The full console output is in ``signoff/a9d55ee.txt``, and the run wrote
``signoff.csv``. An earlier whole run of the same flow at e690450 had
passed every check that it reached (slack, electrical, DRC, LVS, power and
14 more) when the machine was restarted, before exceptions, clocks, sdc,
constrained, ir, macros and routing had reported. The layout of a9d55ee is
the same as that of e690450, since only tests and documents changed between
them; the flow's route log gives the same figures to the picosecond.

The own checks all passed: floorplan and scan targets, the feed points
against the grid, SLVT share 7.9% of the routed cells, selector reserve
261.1 ps against 117.6 ps, scan shift through 20 of 20 chains of the routed
netlist, the four-state runs and the clock figures.

============================== ================ ==================
Figure                         72c88bc          a9d55ee
                               (whole run)      (whole run)
============================== ================ ==================
setup, SS, functional mode     +12.5 ps         +12.5 ps
hold, SS / TT / FF             +12.7 / +1.5 /   +29.6 / +16.7 /
                               -6.0 ps          +11.5 ps
worst slew at SS               0.324 ns         0.307 ns
IR drop VDD / VSS              1.00% / 2.82%    1.00% / 2.82%
placed cells (with repair)     89,990           92,008
cell area                      13,282 um2       13,483 um2
clock latency (SS mean)        291.9 ps         291.2 ps
clock skew                     39.1 ps          40.5 ps
power                          160.4 mW         160.4 mW
DRC, LVS, router markers       pass, pass, 0    pass, pass, 0
verdict                        FAIL (2 checks)  PASS
============================== ================ ==================

The layout holds 2,018 more cells than that of 72c88bc, and lost no setup
slack at SS. The worst hold end moved
from the V banks' write data to a scan path in the append unit
(``u_append.beat_data_q[4]`` to ``beat_data_q[0]/SI``, +11.5 ps at FF).
The worst setup end is ``scan_en`` into the NoC FIFO's write enable
(+12.5 ps at SS), a port path whose budget is a quarter of the period.

The macro clocks still arrive up to 96.0 ps after their registers' mean
at SS (``make clock-figures``), which the hold buffers pay for. This
record does not cover the ECO revision, whose runs follow in
*ECO stage on the routed base*.
