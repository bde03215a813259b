First whole sign-off
====================

The four-lane layout of run 005 (commit 94ad0c8, routed before the repair on
extracted routes existed) went through one whole sign-off run. It read the
synthesized netlist, the final DEF and the merged GDS on 8 processors. After
two hours and ten minutes it had not ended: the audit of the shift mode's
constraints at SS had run for over 25 minutes, and the IR drop, clocks,
routing, sdc, constrained, exceptions, macros, goals and record checks had
not reported. The console output up to then is kept in
``runs/signoff/console.txt``, and no verdict line exists for this run.

Layout and logic passed: placement, grid, macros' supply pins, routing, DRC
on 227 of the 1,131 windows (128,750 markers in the 13 rules that stock
blocks break too are not judged), LVS by metal tracing with the macros as
black boxes, equivalence with the synthesized netlist, the RTL comparison
(983 of 53,394 points on random cycles), gate simulation of both netlists,
crossings and structure. Setup met in every mode and corner (+88.8 ps at SS
in the functional mode).

Hold failed into the V banks' write data, whose clocks arrive about 100 ps
after their registers through the channel repeaters of run 002:

.. code-block:: text

   fail hold/func/FF: -0.037082 ns (at least 0), u_engine.u_gather.g_channel[6].u_channel.write_data_q[232]$_DFFE_PP_/QN
        to u_engine.u_gather.g_vbank[6].u_bank.u_macro/wd_in[232]; 84 of 57093 endpoints miss, by 0.4523 ns in all
   fail hold/func/SS: -0.024762 ns (at least 0), ... 3 of 57093 endpoints miss
   fail slew/func/SS: 2 pins over; worst hold23931/A 0.3712 ns (at most 0.32), hold23859/A 0.337 ns (at most 0.32)

The layout tool's own extraction had read the same misses as 32 ends down to
-23.8 ps at the fast corner, so sign-off's hold is 13 ps worse than the flow's
there. The slew misses sit on hold buffers that the hold repair on global
routes strung behind a weak driver, and no slew repair ran after it.

The mutant check could not start, because the workload run fails on the RTL
as Yosys reads it with no mutant in. That belongs to the testbench and RTL,
not to the layout.

Power passed with the workload run's activity (the macros' power is the
specification's estimate, and glitches are not counted).

=========================== =================== ================
Check                        Figure              Result
=========================== =================== ================
setup, func SS               +88.8 ps            pass
hold, func FF                -37.1 ps, 84 ends   fail
hold, func SS                -24.8 ps, 3 ends    fail
slew, func SS                0.371 ns of 0.32    fail
DRC                          0 judged markers    pass
LVS                          7 of 7 items        pass
equivalence, RTL             6 and 7 items       pass
gate simulation              24 of 24            pass
crossings                    5 of 5              pass
mutants                      cannot start        error
IR drop, clocks, routing     not reported        unchecked
=========================== =================== ================

The run was then stopped before it ended, so it has no verdict. The mutant
error was traced afterwards to slice writes at computed offsets, which the
mutant analysis read wrongly, and was fixed in a4a9e2a. The function checks
pass at 57a663e.
