Release 1.0
===========

Release 1.0 is commit cfec6f9. ``make signoff SIGNOFF_ARGS=--release`` ran
once in a fresh clone of cfec6f9 with an empty build folder. It rebuilt
synthesis, the base layout, the ECO stage on the routed base database and
both revisions' views, ran the project's own checks, and then the whole
sign-off run of each revision with the release bars. It started at 13:12
and ended at 16:41, 3 hours and 29 minutes. Both revisions signed off. ``make handoff``
then wrote both revisions' views in the same checkout.

The release bars leave nothing pending and compare each recorded figure
with ``runs/signoff.csv``, which holds the figures of the whole run at
2827922 (run record *Closure: whole sign-off run of both revisions*). Every
figure came out the same. The layouts are the same as well: the final DEF
files of both revisions have the checksums of the run at 2827922
(847c23fcf391b864 for the base, 06a0c19ac9aea225 for the ECO revision),
and so has the ECO netlist. The GDS files differ only in their time stamps.

Base revision
-------------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 4593 s
   PASS  clocks       16 of 16 items passed, 6211 s
   PASS  routing      5 of 5 items passed, 6579 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... setup_slack_ns=0.051451 hold_slack_ns=0.0089 ... power_mw=159.94 ...
   SIGNOFF PASS melksham_attn: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The console output is in ``signoff/cfec6f9-release.txt``. The record check,
which a run without ``--release`` leaves out, passed 18 of 18 items, each
figure within 2% of its recorded value. The own checks before it all
passed, with the figures of the run at 2827922:

.. code-block:: text

   check: floorplan and scan targets met
   check-sources: the sign-off feed points of both revisions match the grid
   slvt: SLVT share 5.9% against a limit of 25%
   topk: 224 list registers, worst setup slack 231.3 ps at the slow corner
   topk: reserve needed 117.6 ps (10.0% of 1176 ps)
   40 passed, 0 failed                        (scan shift, 20 chains and 20 macro enables)
   2 passed, 0 failed                         (four-state runs)
   clock: core_clk slow 15982 registers, insertion 274.2 to 326.4 ps (mean 300.6), skew 52.2 ps,
          20 macros -40.1 to -1.6 ps from the register mean

ECO revision
------------

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 402 s
   PASS  slack        36 of 36 items passed, 2805 s
   PASS  ir           2 of 2 items passed, 4094 s
   PASS  routing      5 of 5 items passed, 5398 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS melksham_attn_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The console output is in ``signoff/cfec6f9-release-eco.txt``. Before it,
the ECO stage added 38 cells and moved 2, the scan shift passed through 20
of 20 chains of the ECO netlist with every macro enable low, and the frozen
check found the 20 macros, both supply nets' 114,596 and 114,483 wires and
vias and their pins, the 16,096 registers and the 2,124 clock gates as in
the base. The equivalence checker proved the ECO layout netlist equal to
the ECO synthesis and that synthesis equal to the ECO RTL:

.. code-block:: text

   equivalence: ECO layout against ECO synthesis: proved equivalent in 32 s
   equivalence: ECO synthesis against ECO RTL: proved equivalent in 20 s

============================== ========================= =========================
Figure                         base                      ECO
============================== ========================= =========================
verdict, checks passed         PASS, 29                  PASS, 30
setup, func, SS                +51.5 ps                  +51.3 ps
setup, shift, SS               +850.7 ps                 +850.7 ps
hold, SS / TT / FF             +20.2 / +15.5 / +8.9 ps   +20.2 / +15.5 / +8.9 ps
worst slew (limit 0.32 ns)     0.295 ns                  0.295 ns
IR drop, VDD / VSS             0.79% / 2.00%             0.79% / 2.00%
power                          159.9 mW                  160.0 mW
clock skew, latency (SS)       48.2 ps, 301.7 ps         48.1 ps, 301.7 ps
cells, routed                  83,250                    83,288
cell area, um2                 12,783.2                  12,786.9
cells added / moved            -                         38 / 2
============================== ========================= =========================

Hand-off
--------

``make handoff`` ran in the same checkout after the sign-off run and took
2 minutes 36 seconds. Each manifest gives its revision's verdict and finds
the judged GDS and DEF handed off, and the commit line reads cfec6f9 with
no uncommitted change:

.. code-block:: text

   commit       cfec6f99d64aaca4f455495b61fc02f9e56c7878 (cfec6f9)
   sign-off     verdict SIGNOFF PASS in build/signoff/melksham_attn/report.json, ...; the GDS it judged
                is the one handed off (sha256 99069d9c6808b39b); the DEF it judged is the one handed off
                (sha256 847c23fcf391b864)
   sign-off     verdict SIGNOFF PASS in build/signoff/melksham_attn_eco/report.json, ...; the GDS it judged
                is the one handed off (sha256 9473fade4a9b00fe); the DEF it judged is the one handed off
                (sha256 06a0c19ac9aea225)
   eco          eco_changes.txt: 38 cells added, 0 cells removed, 2 cells moved, 0 cells resized, 38 nets
                new, 0 nets removed, 49 nets reconnected, 11 nets rerouted; supply nets unchanged

Both standalone SDC files of each revision timed the netlist exactly as the
project constraints do (func, base: setup/hold worst slack at SS
44.00/20.80 ps, in the layout tool's own extraction). The two revisions'
``pin_order.tcl``, ``pins.csv``, standalone SDC files and scan chain order
are identical, and their LEF abstracts differ only in the obstructions.
The base folder holds 13 files and the ECO folder 19.

ECO equivalence self-test
-------------------------

``make eco-equivalence-fails`` left a copy of the ECO netlist with the first
slot 6 capture gate (``eco_capture_0``) turned from AND to OR undecided, not
refuted. The reason was studied on the ECO netlist of 2827922, which is the
release's. The gate drives the data pin of ``u_engine.u_gather.block_q[36]``,
which loads 0 at each accept in the ECO RTL. With the OR gate the register
keeps its power-up value instead, and no reset sets it. So the copy acts
exactly like the ECO synthesis whenever that register powers up at 0, and
differs only when it powers up at 1 and a whole query group has been
accepted. The difference then reaches a pin through the slot 6 KV read
address (read in pass 11, 2,816 core cycles after the accept with 4
lanes), the softmax mask or the result header. The checker's traces here
are 6 frames long, so it cannot reach such a difference, and its search for
a register relation fails instead.

Named resets do not change that. Both resets pass through two-flop
synchronizers, and a reset held for 24 ticks is the shortest that sets
every register the reset reaches (5,157 of the ECO synthesis). With both
resets named in the job and held for 24 ticks, the real proof still passed
in 22 s, but the OR copy ran out of its search budget after about 860 s. Its report then named the differing register and the
changed gate, but without a verdict.

================================== ============================ ======= ========
Copy of the ECO netlist            Job                          Exit    Time
================================== ============================ ======= ========
unchanged                          as ``make eco-equivalence``   0      50 s
``eco_capture_0`` AND to OR        as ``make eco-equivalence``   2      154 s
``eco_capture_12`` AO32 to AOI32   as ``make eco-equivalence``   2      83 s
``eco_capture_13`` AO32 to AOI32   as ``make eco-equivalence``   2      83 s
``eco_slots_36_`` AND4 to OR4      as ``make eco-equivalence``   2      88 s
``eco_slots_30_`` XOR2 to XNOR2    as ``make eco-equivalence``   2      83 s
``eco_slots_39_`` OR3 to AND3      as ``make eco-equivalence``   2      87 s
``eco_slots_19_`` AO21 to OA21     as ``make eco-equivalence``   2      87 s
``tc_in_ready`` buffer to inverter as ``make eco-equivalence``   1      48 s
unchanged                          resets named, 24 ticks       0       22 s
``eco_capture_0`` AND to OR        resets named, 24 ticks       2       863 s
================================== ============================ ======= ========

These runs used three threads on a machine shared with the release run.
Every ECO gate feeds the same gather registers or the selector's insert
enable, so every single-gate change to the ECO logic that was tried sits
behind the same depth. ``make eco-equivalence-fails`` therefore also
checks a copy whose ``tc_in_ready`` output buffer is an inverter, which
the unchanged layout job must refute with a trace (exit 1). With that
change (commit 83c5937, which alters only this target) it ran in the
release checkout after ``make handoff``, on the release's ECO netlist:

.. code-block:: text

   equivalence: ECO layout against ECO synthesis: FAIL, not equivalent (45 s, ...)
   equivalence: ECO layout against ECO synthesis: FAIL, undecided or out of time (162 s, ...)
   eco-equivalence-fails: the inverted output is refuted and the changed capture gate is not proved

Not run
-------

``make ir-offsets`` was not run on the release layout. It ran on the layout
of 2827922, whose DEF is the release's, and its figures stand in
doc/integration.rst (section "Strap position tolerance").
