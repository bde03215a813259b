Whole sign-off run from a clean checkout
========================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of 72c88bc with
an empty build folder. It rebuilt synthesis and the layout to GDS (about 7
minutes), ran the project's own checks and then the whole sign-off run
(182 minutes in all, two modes and three corners). This is the first whole
run that reached its verdict.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 5006 s
           fail slew/func/SS: 1 pins over; worst hold29155/A 0.324 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst hold29155/A 0.324 ns (at most 0.32)
   FAIL  slack        34 of 36 items passed, 5021 s
           fail hold/func/FF: -0.006012 ns (at least 0), ...g_channel[5]...write_data_q[94] to
                g_vbank[5].u_bank.u_macro/wd_in[94]; 6 of 57093 endpoints miss, by 0.02014 ns in all
   PASS  ir           2 of 2 items passed, 10546 s
   SIGNOFF FAIL melksham_attn (not signed off): 26 passed; failed: slack, electrical;
         not applicable: frozen, antenna, rebuilt, levels, faults, record

The full console output is in ``signoff/72c88bc.txt``, and the run wrote
``signoff.csv``. The own checks all passed: floorplan and scan targets,
the feed points against the grid, SLVT share 8.3%, selector reserve 280.3
ps against 117.6 ps, scan shift through 20 of 20 chains of the routed
netlist, the four-state runs and the clock figures.

============================== ================ ==================
Figure                         frozen layout    72c88bc
                               (008, --only)    (whole run)
============================== ================ ==================
setup, SS, functional mode     +83.5 ps         +12.5 ps
hold, SS / TT / FF             +25.1 / +14.0 /  +12.7 / +1.5 /
                               +0.0 ps          -6.0 ps
slew pins over the limit       2                1
IR drop VDD / VSS              6.44% / 8.96%    1.00% / 2.82%
placed cells (with repair)     83,567           89,990
clock latency (SS mean)        287.4 ps         291.9 ps
clock skew                     not reported     39.1 ps
power                          160 mW           160.4 mW
DRC, LVS, router markers       not run, -, 0    pass, pass, 0
============================== ================ ==================

IR drop now passes, with the denser grid and the M8-strap feed (run record
*Power grid and feed points*). The denser M6 and M7 straps cost setup
slack, and the extra hold buffers cost some more.

The hold misses are the V banks' write data. Sign-off's extraction puts
the V bank 5 clock pin 17 ps later than the flow's (276.7 ps against
259.3 ps at FF), behind a driver that sits at the end of a long clock
wire. The flow therefore saw +15.6 ps where sign-off reads -6.0 ps. The
slew miss is a hold buffer at V bank 7's write data, which shares a BUFx4
with the one at K bank 7 over about 260 um of wire.

From c0c2d66 on, the flow raises the hold uncertainty at the macros' clock
pins by 25 ps around each hold repair, and keeps 20% of the slew limit in
hand on extracted routes. The whole run of that flow (e690450) is recorded
in ``runs.csv``.
