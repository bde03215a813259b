run,date,commit,stage,core_wns_ns,core_tns_ns,noc_wns_ns,hold_wns_ns,overflow,drc,cells,area_um2,note
000-place,2026-12-20,31b7033,place,0.0176,0.0,0.2507,,,,73895,,eight lanes; ideal clocks on placed wires
001a-clock-tree,2026-12-20,before c85897e,cts,0.0153,0.0,0.0364,-0.1402,,,98026,,macro clocks on far register leaves; hold repair at a 15 ps margin hit its buffer limit
001b-clock-tree,2026-12-20,before c85897e,cts,0.0249,0.0,0.0447,0.0060,,,84923,13609.3,gate buffers before the tree; own drivers for macro clocks; delay cells for hold at a 5 ps margin
001c-clock-tree,2026-12-20,c85897e,cts,0.0342,0.0,0.0118,0.0060,,,81502,13360.1,late macro drivers moved up the tree; macros within 20 ps of the registers' mean
002-global-route,2026-12-20,c85897e,global_route,0.0242,0.0,0.0458,0.0060,0,,85162,13575.1,repair on global routes; no overflow after 18 rounds
003-route-eight-lanes,2026-12-20,c85897e,route,0.0379,0.0,0.0871,0.0018,0,0,85162,13575.1,eight lanes; router clean in 4 rounds; timing on extracted routes
004a-four-lanes-tree,2026-12-20,c85897e,cts,-0.0710,-31.0244,-0.3058,0.0051,,,84355,13559.4,four lanes; late macro drivers moved up 110 times and slowed the whole tree
004b-four-lanes-tree,2026-12-20,94ad0c8,cts,0.0550,0.0,0.0208,0.0051,,,77707,12571.5,macro clocks through a repeater at the leaf and a driver at the pin
005-four-lanes-route,2026-12-20,94ad0c8,route,0.0617,0.0,0.1072,-0.0238,3,0,82156,12841.4,3 gcell edges over the adjusted capacity (free tracks left); 32 fast hold misses on extracted routes; the signed-off layout
006-route-repair,2026-12-20,94ad0c8 and a trial script,route,0.0617,0.0,0.1072,0.0054,3,0,82236,12846.4,trial: one round of repair on extracted routes added 77 hold buffers and rerouted clean
007-signoff,2026-12-20,94ad0c8,signoff,0.0888,0.0,,-0.0371,,0,82156,12841.4,whole sign-off of run 005: worst setup over all groups at SS; hold misses into V banks at all corners; 2 slew pins; run not ended after 130 min (IR and clocks unreported)
008-frozen-layout,2026-12-20,0b24db4 (RTL ae217bb),route and sign-off timing and layout groups,0.0835,0.0,0.1158,0.0000,3,0,83567,12796.4,"fresh clone through make final; sign-off func mode: setup worst group +83.5 ps at SS, hold met at SS TT FF, 2 slew pins at SS; noc WNS from the flow; DRC from the router only; IR drop 6.44% VDD and 8.96% VSS; shift mode and whole run not made"
009-power-grid,2026-12-20,83e9c56 (grid rebuilt on the 008 layout),power grid,,,,,,,83567,12796.4,"estimates outside sign-off with sign-off's instance powers: denser M6 and M7 straps and register-file M5 straps took VSS from 8.96% to 5.16% fed under bump pads and to 2.82% fed by the chip's M8 straps (VDD 1.00%); see 006-power-grid.rst"
010-denser-grid,2026-12-20,trial before 83e9c56 (hold margin 5 ps),route,0.0032,0.0,0.0772,0.0076,9,0,85325,13001.3,"denser grid, repair after hold with a 10% slew margin: 0 pins at limits in the flow; setup fell 41 ps against 008 on the flow's extraction"
011-clean-checkout,2026-12-20,72c88bc,route,0.0072,0.0,0.0531,0.0114,8,0,89990,13282.1,"make signoff from a clean clone, hold margin 10 ps; own checks all pass (floorplan, feed points, SLVT 8.3%, selector reserve 280.3 ps, scan shift 20/20, four-state, clock figures)"
012-whole-run,2026-12-20,72c88bc,signoff,0.0125,0.0,,-0.0060,8,0,89990,13282.1,"whole sign-off run from a clean checkout, 182 min: SIGNOFF FAIL, 26 checks passed; hold -6.0 ps at FF (6 V-bank write-data ends, both modes), slew 0.324 ns at 1 pin; IR 1.00% VDD and 2.82% VSS; DRC, LVS, equiv, rtl, gatesim, crossings, clocks, sdc, power, routing pass; see 007-whole-run.rst"
013-stopped-run,2026-12-20,e690450,signoff (partial),0.0124,0.0,,0.0115,4,0,92008,13482.7,"whole sign-off run from a clean checkout, stopped by a machine restart after 19 checks had passed (slack, electrical, drc, lvs and power among them); exceptions, clocks, sdc, constrained, ir, macros and routing did not report; see 008-signoff-pass.rst"
014-signoff-pass,2026-12-21,a9d55ee,signoff,0.0125,0.0,,0.0115,4,0,92008,13482.7,"whole sign-off run from a clean checkout: SIGNOFF PASS, 28 checks passed; hold +11.5 ps at FF, worst slew 0.307 ns, IR 1.00% VDD and 2.82% VSS; own checks pass; see 008-signoff-pass.rst"
015-eco-trial,2026-12-21,6b21483 (base a9d55ee),eco route,0.0102,0.0,0.0159,0.0119,,0,92048,13486.6,"ECO stage on the routed base database: 40 cells added, 2 moved, 0 removed, 126 nets rerouted, 0 router markers; timing from the flow's extraction; sign-off --only equiv, frozen and goals pass; see 009-eco.rst"
016-eco-whole-run,2026-12-21,ab18e69,eco signoff,0.0122,0.0,,0.0115,,0,92048,13486.6,"ECO revision's whole sign-off run from a clean checkout: SIGNOFF FAIL, 28 checks passed; 12 pins of slot 6's mux copies over the slew limit (0.345 ns, one tie-cell net); 40 cells added, 2 moved; see 009-eco.rst"
017-eco-signoff-pass,2026-12-21,80c9a50,eco signoff,0.0119,0.0,,0.0115,,0,92046,13486,"ECO revision's whole sign-off run from a clean checkout: SIGNOFF PASS, 29 checks passed; 38 cells added, 1 moved, 122 nets rerouted; frozen ports, pins, pin order, outline and clock trees; see 009-eco.rst"
018-macro-taps,2026-12-21,before 4ac5c59,route,0.0215,0.0,0.0308,0.0119,33,0,87570,13019.3,"macro clocks taken off the tree at the depth of their registers (-11 to +35 ps at the tree, SS); macro hold margin still 25 ps; global routing 33 edges over, at the K channels' mouths; see 010-closure.rst"
019-macro-margin-10,2026-12-21,before 4ac5c59,route,0.0226,0.0,0.0963,0.0100,19,0,80747,12664.6,"repeater dropped at the root, delay buffers ahead of the driver (-10 to +18 ps at the tree), macro hold margin 10 ps; hold cells on the bank write data from about 4600 to about 800; see 010-closure.rst"
020-channel-rows-cut,2026-12-21,4ac5c59,route,0.0655,0.0,0.0702,0.0101,4,0,82466,12818.8,"rows cut in the bank channels, mouths under soft blockages, west M7 straps doubled: channel-mouth overflow gone, but core_clk insertion 398 ps at SS (the tree ran around the channels); sign-off's extraction of this kind of layout read kbank 6's clock 22.7 ps later at FF; see 010-closure.rst"
021-rows-cut-margin-25,2026-12-21,before a6908f7,route,0.0338,0.0,0.0518,0.0111,5,0,93609,13663.5,"as 020 with the macro hold margin back at 25 ps: 93609 cells and 369 ps insertion; not kept"
022-soft-channels,2026-12-21,a6908f7,route,0.0440,0.0,0.1290,0.0101,3,0,83250,12783.2,"channels keep their rows under soft blockages, macro hold margin 25 ps, west M7 straps 0.64 um: insertion 300.6 ps, 3 edges over with free tracks; the layout of 2827922; see 010-closure.rst"
023-closure-signoff,2026-12-21,2827922,signoff,0.0515,0.0,0.1907,0.0089,3,0,83250,12783.2,"make signoff from a clean checkout, both revisions in one call, 3 h 34 min: base SIGNOFF PASS (28 checks), ECO SIGNOFF PASS (29 checks, 38 added, 2 moved, setup +51.3 ps); own checks, frozen check and both ECO equivalence steps pass; IR 0.79% and 2.00%; see 011-closure-signoff.rst"
024-release,2026-12-21,cfec6f9,signoff,0.0515,0.0,0.1907,0.0089,3,0,83250,12783.2,"release 1.0: make signoff --release from a clean checkout, both revisions in one call, 3 h 29 min: base SIGNOFF PASS (29 checks, record 18 of 18 within 2% of 2827922), ECO SIGNOFF PASS (30 checks, 83288 cells, setup +51.3 ps); own checks, frozen check and both ECO equivalence steps pass; make handoff in the same checkout; final DEF files as at 2827922; see 012-release.rst"
025-no-hold-after-tree,2026-12-21,before 99f9448,route,0.0308,0.0,0.1060,0.0101,5,0,82692,12714.4,"release 1.0 flow with no hold repair after the tree: global routing added the same hold cells (10500); not kept; see 013-recovery.rst"
026-chains-by-clock-net,2026-12-21,before 99f9448,route,0.0436,0.0,0.1307,0.0100,27,0,80447,12604.0,"scan chains reordered after the tree with each clock net's flops together: 7872 hold cells, scan-input cells 5552 to 2522; see 013-recovery.rst"
027-margins-5-10,2026-12-21,before 99f9448,route,0.0929,0.0,0.1561,0.0070,16,0,78328,12452.4,"026 with hold margin 5 ps and 10 ps more at the macros: 5909 hold cells"
028-arrival-windows,2026-12-21,before 99f9448,route,0.0479,0.0,0.1157,0.0057,13,0,78222,12448.9,"027 with clock groups sorted by arrival in windows of eight: 5850 hold cells; not kept"
029-tree-order,2026-12-21,before 99f9448,route,0.0258,0.0,0.1270,0.0062,2,0,75930,12335.7,"027 with each chain walked depth first down the clock tree: 4004 hold cells, 420 of them at scan inputs; kept"
030-power-recovery,2026-12-21,before 99f9448,route,0.0240,0.0,0.1269,0.0061,2,0,75930,12335.7,"029 with power recovery on global routes: no cell count changed; not kept"
031-no-gate-buffers,2026-12-21,before 99f9448,route,0.0649,0.0,0.0879,0.0063,7,0,72884,12183.4,"029 without the buffer behind each clock gate: 4885 hold cells, clock network 0.26 mW less (estimate)"
032-tree-clusters,2026-12-21,before 99f9448,route,0.0461,0.0,0.1237,0.0069,11,0,70574,11791.3,"031 with tree clusters of 40 sinks within 80 um: 3306 hold cells, 159.31 mW (estimate); kept"
033-signoff-padding,2026-12-22,d8fec51,route,0.1118,0.0,0.1505,0.0069,7,0,70918,11885.6,"032 with margins 5 and 15 ps, 35 ps setup margin on global and extracted routes, and padding of the ends under 5 ps on sign-off's extraction (5 cells): 3583 hold cells; on sign-off's extraction setup +119.7 ps, hold +6.4 ps at FF; see 013-recovery.rst"
034-record,2026-12-22,fcf8ba9,signoff,0.1198,0.0,0.1637,0.0058,7,0,70919,11885.6,"make signoff --record from a clean checkout of fcf8ba9: base SIGNOFF PASS (28 checks), power 159.32 mW, hold +9.2/+10.3/+5.8 ps at SS/TT/FF, IR 0.79% and 2.01%; noc_clk from the final timing report on the same extraction; see 013-recovery.rst"
035-record-eco,2026-12-22,fcf8ba9,signoff,0.1198,0.0,0.1637,0.0058,7,0,70957,11889.3,"ECO revision in the same make signoff --record run at fcf8ba9: SIGNOFF PASS (29 checks, frozen 5 of 5, 38 cells added and 2 moved), power 159.34 mW, IR 0.79% and 2.01%; 3 h 14 min for both revisions; see 013-recovery.rst"
036-release,2026-12-22,0b63faa,signoff,0.1198,0.0,0.1637,0.0058,7,0,70919,11885.6,"make signoff --release from a clean checkout of 0b63faa (release 1.1): base SIGNOFF PASS (29 checks, record 18 of 18), power 159.32 mW, hold +9.2/+10.3/+5.8 ps at SS/TT/FF, IR 0.79% and 2.01%, final DEF as in 034; noc_clk from the final timing report on the same extraction; see 014-release.rst"
037-release-eco,2026-12-22,0b63faa,signoff,0.1198,0.0,0.1637,0.0058,7,0,70957,11889.3,"ECO revision of release 1.1: make eco-signoff --release in the release checkout of 0b63faa, after the ECO run in 036 was ended by the out-of-memory killer: SIGNOFF PASS (30 checks, frozen 5 of 5, record 18 of 18, 38 cells added and 2 moved), power 159.34 mW, hold +9.2/+10.6/+5.8 ps, IR 0.79% and 2.01%; 1 h 36 min; see 014-release.rst"
038-spares-record,2026-12-23,9489e80,signoff,0.0883,0.0,0.0980,0.0053,5,0,70961,12188.8,"make signoff --record from a clean checkout of 9489e80, base revision with 182 spare groups (2,366 spares and 182 tie cells, apart from the cell count; area with spares): SIGNOFF PASS (27 checks), hold +20.9/+10.7/+5.3 ps at SS/TT/FF, 3,700 hold cells, power 160.6 mW, IR 0.79% and 2.01%; noc_clk from the final timing report on the same extraction; see 015-spares.rst"
039-spares-record-eco,2026-12-23,9489e80,signoff,0.0883,0.0,0.0980,0.0053,5,0,70961,12188.8,"ECO revision in the same make signoff --record run at 9489e80, a metal-only change on the spares: SIGNOFF PASS (28 checks, frozen 13 of 13 with base_layers and V6 to V9 and M7 to M9, 0 cells added and 0 moved), 52 spares used, 119 nets rerouted, power 160.62 mW, hold +20.9/+10.7/+5.3 ps, IR 0.79% and 2.01%; 3 h 8 min for both revisions; see 015-spares.rst"
