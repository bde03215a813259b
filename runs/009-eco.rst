ECO stage on the routed base
============================

The ECO revision reserves slots 6 and 7 for block 0 and the newest block
(specification, section *ECO revision*). Its RTL is the frozen RTL with
``eco/rtl.patch``, and its layout is made by ``make eco`` on the routed
base database of a9d55ee, which signed off (run record *Whole sign-off run
that passes*).

How the edit is made
--------------------

The change needs a new enable for the selector's list and new values for
the gather controller's slot 6 and 7 registers. ``eco/attn_eco_slots.sv``
holds that logic alone, and synthesis maps it to 26 cells. The script
``scripts/eco_points.py`` finds where it joins the base netlist: the OR2
that forms the selector's insert enable where it splits between the list
and the offer, the scorer's block and last-score registers, the gather
controller's count registers, and the AO32 capture mux in front of each
slot 6 and 7 register. It stops when a cell there is not the kind that it
expects. ``flow/eco.tcl`` then adds the cells, reconnects the pins, places
the new cells beside their pins and routes the changed nets.

First try and fix
-----------------

The first try fed the new values into the existing capture muxes. The
flow's extracted timing then missed setup by 184.2 ps:

.. code-block:: text

   Startpoint: u_cmd.score_buf_q$_DFFE_PP_
   Endpoint: clockgate$_535
      717.1 v _094117_/Y (INVx1)          snapshot count
     1057.0 v eco_slots_31_/Y (XOR2x2)    newest block, bit 3
     1113.2 v _091336_/Y (AO32x1)         capture mux of block_q[45]
     1509.6 ^ clockgate$_535/ENA (ICGx1)
     -184.2   slack (VIOLATED)

The capture muxes' outputs also select the block in the cycle that takes
the selection, and that selection reaches the bank read enables' clock
gates. In that cycle the gather controller reads slot 0 only, so the path
is false in function, but the count arrives late and the path is timed.
The fix gives each of the 14 registers a copy of its capture mux that
takes the new value, and leaves the original muxes to the block select.

============================== ============ ============
Figure                         first try    with copies
============================== ============ ============
cells added / moved            26 / 0       40 / 2
core_clk setup, flow, SS       -184.2 ps    +10.2 ps
hold, flow, FF                 +11.9 ps     +11.9 ps
router markers                 0            0
============================== ============ ============

The base layout had +14.5 ps of core_clk setup and +11.9 ps of hold at FF
on the flow's extraction, so the edit cost 4.3 ps of setup.

Checks of the first layout
--------------------------

``signoff run signoff/melksham_attn_eco.toml --only equiv,frozen,goals``
on the ECO layout from ``make eco`` passed: equivalence with the synthesis
of the ECO RTL, the frozen ports, pins, pin order, outline and clock trees,
and the goals of at most 150 cells added (40) and 400 moved (2). It
counted 126 nets rerouted. The twelve ECO cases pass on the ECO RTL and
fail on the base RTL. The scan shift test passes through 20 of 20 chains
of the ECO netlist, with every macro enable low.

A run of the project's equivalence checker on the ECO netlist against the
ECO RTL gave no answer. Without hints from a synthesis of the same netlist
it found no relation between the registers, and a run with both resets
named used up its time budget. That run is not part of the flow, and
sign-off's ``equiv`` and ``rtl`` checks judge the ECO layout instead.

First whole run and fix
-----------------------

``make eco-signoff SIGNOFF_ARGS=--record`` in a fresh clone of ab18e69
rebuilt the base layout (the same to the picosecond as that of a9d55ee),
made the ECO layout and ran the whole ECO sign-off run. It ended SIGNOFF
FAIL with 28 checks passed and one failed (console in
``signoff/ab18e69-eco.txt``):

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 3330 s
           fail slew/func/SS: 12 pins over; worst eco_capture_5/A3 0.345 ns
                (at most 0.32), eco_capture_5/A2 0.345 ns (at most 0.32)
   PASS  frozen       5 of 5 items passed, 404 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF FAIL melksham_attn_eco (not signed off): 28 passed; failed:
         electrical

The twelve pins were the zero inputs of slot 6's six mux copies, all on
one net from a tie cell and a buffer that the placer had put far from
them. Slot 6 always captures block 0, so its block registers need only
the mux's hold term. From 80c9a50 on, each takes an AND2 of that term,
and the ECO logic has no tie cell:

============================== ============ ============
Figure                         ab18e69      80c9a50
============================== ============ ============
cells added / moved            40 / 2       38 / 1
core_clk setup, flow, SS       +10.2 ps     +14.5 ps
worst slew at an ECO pin, SS   0.345 ns     0.154 ns (flow)
============================== ============ ============

In the run of ab18e69 everything else passed, with setup +12.2 ps at SS
(the base's path from ``scan_en`` to the NoC FIFO's write enable), hold
+11.5 ps at FF, IR drop 1.00% and 2.82%, the frozen ports, pins, pin
order, outline and clock trees, and the equivalence of the layout with
the ECO synthesis and with the ECO RTL.

Whole run that passes
---------------------

``make eco-signoff SIGNOFF_ARGS=--record`` in a fresh clone of 80c9a50
ended SIGNOFF PASS with 29 checks passed after 6,014 s of checks (console
in ``signoff/80c9a50-eco.txt``; the ``melksham_attn_eco`` rows of
``signoff.csv``). The scan shift test passed through 20 of 20 chains of
the ECO netlist with every macro enable low.

============================== ==================== ====================
Figure                         base, a9d55ee        ECO, 80c9a50
============================== ==================== ====================
setup, SS, functional mode     +12.5 ps             +11.9 ps
hold, SS / TT / FF             +29.6 / +16.7 /      +29.6 / +16.7 /
                               +11.5 ps             +11.5 ps
worst slew at SS               0.307 ns             0.307 ns
IR drop VDD / VSS              1.00% / 2.82%        1.00% / 2.82%
cell area                      13,483 um2           13,486 um2
power                          160.4 mW             160.4 mW
cells added / moved            -                    38 / 1 (limits 150, 400)
nets rerouted                  -                    122
frozen items                   -                    ports, pins, pin order,
                                                    outline, clock trees
verdict                        PASS (28 checks)     PASS (29 checks)
============================== ==================== ====================

The worst setup path is the base's path from ``scan_en`` to the NoC FIFO's
write enable in both revisions; the rerouted nets beside it cost 0.6 ps.
