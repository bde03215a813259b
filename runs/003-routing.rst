Routing
=======

Signals are routed on M2 to M7 and clocks on M4 to M7. Global routing keeps
30% of M2 and 20% of M3 and M4 back for pin access, because the bank pins
and the cells of the 14 um channels sit on M4 and below, and 10% of M5 to
M7. The stage is meant to stop on overflow. At eight lanes the first routes
overflowed 840,417 tracks and 18 rounds of rerouting brought it to zero. At
four lanes three gcell edges stayed one track over the adjusted capacity,
and the incremental route after repair left sixteen, each with real tracks
free, so the router passed the stage:

.. code-block:: text

   Total         12928975       2839383           21.96%             1 /  1 /  3
   [INFO GRT-9011] Tightest area (250.8, 207.5) (253.1, 209.8) um: 120% of what detailed routing can fill; 3.0% of the die is above 100%.
   [INFO GRT-9010] 16 gcell edges exceed the adjusted capacity by 16 tracks; all have free tracks.

The tightest spot lies at the lower edge of the K-bank row above the
keep-out, where the channel between pairs 3 and 4 opens into the centre band.
Detailed routing cleared 27,210 markers of its first pass in four rounds, and
the router's check left none. Timing on the extracted routes met setup with
more slack than on the global routes, but 32 ends missed hold at the fast
corner by up to 24 ps, because the global-route estimate read those short
paths slower than extraction.

A trial on a copy of the global routes then ran one round of repair on the
extracted routes, which added 77 hold buffers and rerouted them with no
marker left. The step is now in the routing stage (the tools' own repair
command sits in a hook), but the signed-off layout was routed before it.

========================== ========== =========== ============ ============
Figure                      8 lanes    4 lanes      4 lanes,     4 lanes,
                            routed     global      routed       repair trial
========================== ========== =========== ============ ============
core_clk setup WNS          +37.9 ps   +46.8 ps    +61.7 ps     +61.7 ps
noc_clk setup WNS           +87.1 ps   +62.1 ps    +107.2 ps    +107.2 ps
hold WNS, fast corner       +1.8 ps    +6.2 ps     -23.8 ps     +5.4 ps
hold ends below 0, fast     0          0           32           0
router markers              0          n/a         0            0
cells                       85,162     82,156      82,156       82,236
signal wire                 1,643,583  1,836,727   1,619,320    n/a
========================== ========== =========== ============ ============

Wire lengths are in um (global routes count the guide length). The timing is
the layout tool's extraction with the platform's rules, not sign-off's. The
channel mouths were not given soft blockages, and the layer adjustments were
not varied.
