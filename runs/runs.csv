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
