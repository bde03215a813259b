# Melksham-ATTN

Melksham-ATTN is the dynamic top-k block attention engine of one tile of a
long-context LLM inference accelerator. It keeps 1,024 tokens of one KV head
in 16 K and V banks, scores the 64 blocks of 16 tokens against the
group-summed query of an eight-head group, selects the best eight blocks and
returns, for each head, an unnormalized attention result (max, sum and 64
FP32 accumulators) that the chip merges across its 256 tiles. It is one flat
block, `melksham_attn`, in ASAP7 with 20 SRAM macros, at 850 MHz on its core
clock and 1.0 GHz on its NoC clock, with `LANES` = 4.

![Floorplan of the routed block](runs/melksham_attn.png)

The picture shows the routed block with its spare cells, from the whole
run at 9489e80 (section "Toward release 1.2"), with its wires left out
(`make picture` in that run's checkout, which also draws the signal routes
in runs/melksham_attn_routed.png). The K banks stand along the north edge and
the V banks along the south edge, each pair facing across the channel that
holds its pins. The query buffers are placed on the west edge, the NoC FIFO
in the north-west corner and the pooled-key macro on the east edge, and the
keep-out for the chip's monitor lies in the centre band. The placed cells are
drawn in grey, in the centre band, and the channels stay free of them. The
block pins are drawn just outside the die, with the tensor-core streams on
the west edge, the NoC pins at the north-west corner and the scan pins at the
south-west corner.

**Release 1.1 is commit 0b63faa; release 1.0 is commit cfec6f9.** From a
clean checkout of 0b63faa, `make signoff SIGNOFF_ARGS=--release` rebuilt
both revisions, ran every own check of the project, and ended SIGNOFF PASS
under the release bars for `melksham_attn` (29 checks, its figures within
2% of those recorded in `runs/signoff.csv`). The ECO revision's whole
sign-off run in that command was ended by the out-of-memory killer when a
strap-tolerance run was started beside it, so `make eco-signoff
SIGNOFF_ARGS=--release` ran it again, alone, in the same checkout: its own steps passed again (scan shift, frozen check, both equivalence
steps) and `melksham_attn_eco` ended SIGNOFF PASS under the release bars
(30 checks).
`make handoff` then wrote both revisions' views there
(runs/014-release.rst). Release 1.0 passed the same way from cfec6f9, in
one command (runs/012-release.rst).

## Toward release 1.2: spare cells and a metal-only ECO

Release 1.2 takes the ECO revision as a metal-only change, so that the
next tape-out can reuse the base revision's cell masks. The base layout
now holds 182 groups of spare cells (2,366 spares, 3.3% of the routed
cells), and the ECO stage maps its logic onto them and rewires them
without adding, removing, moving or resizing a cell (runs/015-spares.rst;
specification, section "Spare cells"). The RTL, ECO patch, testbench,
cases and reference model are those of release 1.1. Release 1.2 has not
been made yet: the whole run of both revisions at 9489e80 is its record
run (section "Targets and results of the spare layout"), in which both
revisions ended SIGNOFF PASS, and `make boundary-compare` found the
boundary of both revisions identical to release 1.1's. The release run
and `make handoff` are still to come. The changes are:

- `flow/spares.tcl` places the groups after the first global placement, by
  query: a 22 um grid, a 12 um grid over the selector and the gather
  sequencer where the known ECO lands, and more groups wherever a sample
  of the rows lies further than 22 um from one. A group holds two
  inverters, NAND2 and NOR2, a buffer, AO21, OA21, AO22 (the multiplexer,
  since the kit has none), XOR2, a hold delay cell and a scan flop, with a
  tie cell for their inputs. `make check-spares` holds the routed layout
  to the plan and to the 30 um reach, and `make cell-classes` counts the
  spares apart.
- The spare flops are sinks of the clock tree, in the scan chains of their
  clock, and never at a chain's end. The scan-out buffers are kept through
  repair.
- The ECO stage synthesizes the changed logic onto the spare types alone,
  gives each gate the nearest free spare of its type, and routes only the
  changed nets on M2 to M5 while every other net keeps its wires. Its
  sign-off configuration keeps `base_layers` and the masks V6 to V9 and M7
  to M9; `make eco-masks` lists the masks that change.
- The ECO equivalence has a third step, the patch as the layout wires it
  against the patch logic, which refutes a spare of the wrong function and
  a swapped input (`make eco-equivalence-fails`).
- The hand-off adds timing models of the shift mode and the spare list.

## Targets and results of the spare layout

Figures come from the whole run `make signoff SIGNOFF_ARGS=--record` in a
fresh clone of 9489e80 (runs/015-spares.rst, section "Whole run at
9489e80") unless the row names another run. That run is not a release run,
so release 1.1 stays the signed-off release.

| Target | Limit | Result | Source |
|---|---|---|---|
| Base revision, whole sign-off run | SIGNOFF PASS | PASS, 27 checks | whole run at 9489e80 |
| Setup, func, SS | at least +35 ps | +88.3 ps (shift +851.4 ps) | whole run at 9489e80 |
| Hold, SS / TT / FF | 0 or more | +20.9 / +10.7 / +5.3 ps | whole run at 9489e80 |
| Hold buffers and delay cells | at most 5,300 | 3,700 (spares apart) | `make cell-classes` on the layout of 9489e80 |
| Routed cells, spares, taps and fill apart | at most 77,000 | 70,961 | `make check-spares` and `make cell-classes`, same layout |
| Spares | at least 1% of routed cells | 2,366 (3.3%) in 182 groups, with 182 tie cells | `make check-spares` in the whole run at 9489e80 |
| Reach of a complete group | every cell within 30 um | all 70,961, farthest 24.6 um | `make check-spares` in the whole run at 9489e80 |
| Power | within 0.5 mW of 159.3 mW | 160.6 mW, not met | whole run at 9489e80 |
| IR drop per rail | at most 3% | VDD 0.79%, VSS 2.01% | whole run at 9489e80 |
| Slew, DRC, LVS | as in release 1.1 | 0 pins over (worst 0.297 ns), DRC and LVS pass | whole run at 9489e80 |
| Scan shift, 20 chains with the spare flops | every chain | 20 of 20 on both revisions' routed netlists | `make scan-shift-final` and `make scan-shift-eco` in the whole run at 9489e80 |
| Four-state run | no unknown control output | pass | `make fourstate` in the whole run at 9489e80 |
| Outline, pins, supply nets, macro places | as in release 1.1 | identical in both revisions | `make boundary-compare` on that run's layouts against `make power` at 0b63faa |
| ECO revision, whole sign-off run | SIGNOFF PASS | PASS, 28 checks; setup +88.3 ps (SS), hold +20.9 / +10.7 / +5.3 ps, IR 0.79% and 2.01%, power 160.6 mW | whole run at 9489e80 |
| ECO cells added, removed, moved, resized | none (metal only) | 0, fill included | frozen check (`base_layers`) and `make eco-masks`, whole run at 9489e80 |
| ECO spares used | listed against those free | 52 of 2,366 (INVx2 11, NAND2x1 14, NOR2x1 10, AO21x1 7, AO22x1 7, XOR2x1 2, OA21x2 1) | `make check-spares-eco`, whole run at 9489e80 |
| ECO masks changed | aim: M6 and above kept | M1 to M6 and V1 to V5 changed; V6 to V9 and M7 to M9 kept | `make eco-masks`, whole run at 9489e80 |
| ECO nets rerouted | listed | 119 | `make eco-masks`, whole run at 9489e80 |
| ECO equivalence, three steps | proved | layout against synthesis 24 s, synthesis against RTL 19 s, patch as wired 0 s | `make eco-equivalence`, whole run at 9489e80 |
| ECO equivalence self-test | wrong function and swapped input refuted | refuted by the patch step; inverted output refuted by the layout step | `make eco-equivalence-fails` in the checkout of that run |

## Release 1.1: changes since release 1.0

Release 1.1 recovers hold and repair cells at their causes and times the
routed design on sign-off's own extraction (runs/013-recovery.rst for the
work, runs/014-release.rst for the release). The RTL, outline, pins, pin
order, macro places, power grid and ECO patch are those of release 1.0;
`scripts/boundary_compare.py` (`make boundary-compare`) found the outline, the 629 pins, both supply nets'
wiring and the 20 macro places of both 1.1 revisions identical to 1.0's.
The changes are:

- Each scan chain is ordered again once the clock tree is built, walking
  the tree depth first, so that consecutive flops share their clock path.
  The chains keep their flops, lengths, clocks and ends.
- Each clock gate drives its own registers, and the tree's clusters are
  larger.
- The flow runs sign-off's extractor on the routed DEF. The route stage
  times the routes on it, with the SDC read after the SPEF as sign-off
  reads it, and puts a delay cell ahead of every end under 5 ps of hold
  there. The final SPEF, timing models and hand-off SPEF come from it.
- Hold repair aims 5 ps past the hold uncertainty and 15 ps more at the
  macro inputs, set from the measured extraction gap, and repair on global
  and extracted routes keeps 35 ps of setup slack in hand.

Against the targets of release 1.1:

| Target | Limit | Release 1.0 | Release 1.1 | Source |
|---|---|---|---|---|
| Hold buffers and delay cells | at most 5,300 | 10,632 | 3,584 | `make cell-classes` in the release run at 0b63faa |
| Routed cells, taps and fill apart | at most 77,000 | 83,250 | 70,919 | `make cell-classes` in the release run at 0b63faa |
| Power on the workload | at most 155 mW | 159.9 mW | 159.3 mW, not met | release run at 0b63faa |
| Setup, func at SS | at least +35 ps | +51.5 ps | +119.8 ps | release run at 0b63faa |
| Hold at SS, TT and FF | 0 or more | +20.2, +15.5, +8.9 ps | +9.2, +10.3, +5.8 ps | release run at 0b63faa |
| IR drop per rail | at most 3% | 0.79%, 2.00% | 0.79%, 2.01% | release run at 0b63faa |
| ECO cells added and moved | at most 150 and 400 | 38 and 2 | 38 and 2 | ECO stage in the release run at 0b63faa |
| Base revision | SIGNOFF PASS | PASS, 29 checks | PASS, 29 checks | release run at 0b63faa |
| ECO revision | SIGNOFF PASS | PASS, 30 checks | PASS, 30 checks (159.3 mW, setup +119.8 ps, hold +5.8 ps) | ECO sign-off run in the release checkout of 0b63faa |

## Releases

Each release holds two revisions of the block, each with its hand-off views.

| Revision | Sign-off name | RTL | Layout |
|---|---|---|---|
| base | `melksham_attn` | frozen RTL (`rtl/`, frozen at ae217bb) | full flow from synthesis to GDS |
| ECO | `melksham_attn_eco` | frozen RTL with `eco/rtl.patch` | ECO stage on the routed base database |

Each revision's views are its GDS and LEF abstract, timing models at SS,
TT and FF, the logical and the physical netlist, the SPEF, standalone SDC
for the func and shift modes, the pin order, the scan chains and a manifest
with the checksum of every file, the commit and the sign-off verdict that
judged the database. The ECO revision adds its list of changed cells and
nets, the ECO scripts and the RTL patch. The views are described in
[doc/integration.rst](doc/integration.rst), section "Hand-off views". They
are built, not committed. To build a release, check out its commit and
run:

    git checkout 0b63faa                  # release 1.1; cfec6f9 for release 1.0
    make signoff SIGNOFF_ARGS=--release   # both revisions and both whole sign-off runs
    make handoff                          # views in build/handoff/melksham_attn and build/handoff/melksham_attn_eco

Release 1.1's base layout and whole sign-off run took 1 hour 33 minutes
here and the ECO revision's own steps and whole run 1 hour 36 minutes; `make
handoff` took about 2 minutes more. Release 1.0's run took 3 hours 29 minutes on
an earlier machine. A whole sign-off run holds about 13 GB at its peak, so
run nothing large beside it. `make handoff` alone also builds both layouts
and their views, but its manifests then read "not judged", and such views
are not signed off. The flow changed after cfec6f9, so build release 1.0
from its own commit. The commits after 0b63faa add `make
boundary-compare`, and from 937114e on they build the spare layout and the
metal-only ECO toward release 1.2. Build release 1.1, whose ECO adds and
places cells, from its own commit.

## Targets and results of release 1.1

Figures come from the release run at 0b63faa (runs/014-release.rst, RTL
frozen at ae217bb, outline fixed at c1b50ab) unless the row names another
run. Its layouts are the same as those of the whole run at fcf8ba9
(`runs/signoff.csv`), with the same DEF checksums. Release 1.0's figures
are in runs/012-release.rst and in the before-and-after table of
runs/014-release.rst.

| Target | Limit | Result | Source |
|---|---|---|---|
| Group interval x lanes | at most 147,200 | 32,768 x 4 = 131,072 | release run at 0b63faa (bench `+test=workload`) |
| Bench runs, bit-exact | all, 12 runs at most | 12 of 12 pass | release run at 0b63faa |
| Line and branch coverage | 90% each | 100% and 99.9% (one FIFO-flush branch) | release run at 0b63faa |
| Mutants caught | 85% of all, 70% of control | 30 of 30, 17 of 20 | release run at 0b63faa; the three survivors are argued equivalent in `tests/README.rst` |
| Cells, synthesis and placed | near 50,000 (estimate) | 59,484 and 67,026 (70,919 with tree and repair) | release run at 0b63faa; `make cell-classes` (lane choice: runs/000-lane-count.rst) |
| Starting utilization | 52% | 52.0% (54.5% routed) | floorplan check and release run at 0b63faa |
| Die | about 4:3, goal 109,982 to 109,984 um2 | 382.482 x 287.550 um (109,983 um2) | release run at 0b63faa |
| SLVT share | at most 25% | 9.5% routed | `make check-slvt` in the release run at 0b63faa |
| Setup, every corner | 0 or more | +119.8 ps worst (func, SS); shift +871.5 ps | release run at 0b63faa |
| Hold, every corner | 0 or more | +9.2 ps SS, +10.3 ps TT, +5.8 ps FF | release run at 0b63faa |
| Slew, capacitance, fanout | within limits | 0 pins over; worst slew 0.291 ns against 0.32 | release run at 0b63faa |
| Clock skew, latency, slew | sign-off's bars | 51.2 ps skew, 285.0 ps latency (SS), 25.6 ps clock slew, pass | release run at 0b63faa |
| Macro clocks against their registers | balanced | -14.1 to +27.3 ps at FF, -32.7 to +10.4 ps at SS | `make clock-figures` in the release run at 0b63faa |
| Router markers | 0 | 0 | release run at 0b63faa |
| Selector compare-and-insert reserve | 10% (117.6 ps) | 251.7 ps | `make check-topk` in the release run at 0b63faa |
| IR drop per rail | at most 3% | VDD 0.79%, VSS 2.01% (14.1 mV) | release run at 0b63faa (macro power from the limits, so an estimate) |
| IR drop with the chip's M8 straps moved | at most 3% | 2.86% worst (VDD row 50 um below the north edge) | `make ir-offsets` in the release checkout of 0b63faa |
| Power | at most 155 mW (release 1.1) | 159.3 mW on the workload's activity, not met | release run at 0b63faa |
| DRC (kit deck, stock rules aside) | no marker | pass | release run at 0b63faa |
| LVS by metal tracing | no open or short | pass | release run at 0b63faa |
| Equivalence with synthesis and RTL | proved | pass | release run at 0b63faa; `make equivalence` in CI |
| Clock-domain crossings | every crossing declared | pass | release run at 0b63faa |
| Scan shift, 20 chains | every chain | 20 of 20 on the routed netlists of both revisions | `make scan-shift-final` and `make scan-shift-eco` in the release checkout of 0b63faa |
| No unknown control output after reset | four-state run | pass; the self-test's three reset-less copies each fail both runs | `make fourstate` in the release run at 0b63faa; `tests/run_fourstate.sh --selftest` in its checkout |
| Floorplan and scan targets | all | pass, self-test fails as it must | `make check-floorplan` in the release run at 0b63faa, CI |
| Outline, pins, supply nets, macro places | as in release 1.0 | identical in both revisions | `scripts/boundary_compare.py` (`make boundary-compare`) on the release run's layouts, against `make power` at cfec6f9 |
| ECO revision, whole sign-off run | SIGNOFF PASS | PASS, 30 checks; setup +119.8 ps (SS), hold +5.8 ps (FF), IR 0.79% and 2.01% | ECO sign-off run in the release checkout of 0b63faa |
| ECO cells added and moved | at most 150 and 400 | 38 and 2 | ECO stage in the release run at 0b63faa |
| ECO revision, frozen layout | ports, pins, pin order, outline, clock trees | no change | ECO sign-off run in the release checkout of 0b63faa |
| ECO revision, frozen macros and supply grid | no change, no register added | 20 macros, VDD and VSS wiring with its vias, 16,096 registers and 2,124 clock gates as in the base | `make check-frozen` in the release checkout of 0b63faa |
| ECO revision, equivalence with its RTL | proved | ECO layout against ECO synthesis in 30 s, ECO synthesis against ECO RTL in 21 s | `make eco-equivalence` in the release checkout of 0b63faa |
| ECO revision, bench runs | all | 12 of 12 pass on the ECO RTL; all 12 fail on the base RTL, as they must (tests/README.rst) | `make eco-bench` in CI |

## Closed since release 1.0

- Hold cells fell from 10,632 to 3,584 and routed cells from 83,250 to
  70,919, with setup at SS from +51.5 to +119.8 ps, in the whole run at
  fcf8ba9 (runs/013-recovery.rst).
- The cause of the gap between the flow's extraction and sign-off's is
  known: sign-off's extractor keeps each straight wire as one resistor and
  hangs its coupling on the far node, which reads long unbroken macro clock
  trunks slower. The flow's final timing now uses that same extractor.
- Release 1.1: the release run of both revisions under the release bars and `make
  handoff` passed from a clean checkout of 0b63faa, with 3,584 hold cells,
  70,919 routed cells and setup +119.8 ps at SS, against 10,632, 83,250
  and +51.5 ps in release 1.0 (runs/014-release.rst).

## Closed since a9d55ee

- The macros' clocks arrived up to 96 ps after their registers at SS. They
  are now taken off the tree at the depth that matches the registers, and
  hold repair adds 10,632 buffers in place of 19,419 (runs/010-closure.rst).
- Setup at SS rose from +12.5 to +51.5 ps. The old worst path, `scan_en`
  into the NoC FIFO's write enable, carried 176 ps of hold buffers that the
  FIFO's late write clock had caused.
- The IR drop now stays within 3% wherever the chip's M8 straps fall, after
  the west strip got twice the M7 straps.
- The global-route overflow at the K channels' mouths is gone, since the
  placer keeps logic out of the channels.
- The ECO revision's own equivalence run now decides, its frozen macros and
  supply grid are checked, and both revisions ran in one `make signoff`.
- `make handoff` builds both revisions' views with a manifest
  (doc/integration.rst, section "Hand-off views"). It ran in the clean
  checkout of 2827922 after the whole run, and both manifests find the
  judged GDS and DEF handed off.
- Release 1.0: the release run of both revisions and `make handoff` passed
  from a clean checkout of cfec6f9 (runs/012-release.rst).

## Open items

- Release 1.2 is not made. The whole run at 9489e80 signed off the spare
  layout, but the release run (`make signoff SIGNOFF_ARGS=--release` from
  a clean checkout), `make handoff` on it and the release record are still
  to come.
- Power of the spare layout is 160.6 mW in the whole run at 9489e80,
  against the bar of 159.8 mW (release 1.1's 159.3 mW and 0.5 mW). The
  clock tree balances the 182 spare flops with the registers, which costs
  about 0.6 mW on the tree and 0.2 mW on the spare flops. Two tries that
  hung the spare flops on leaves failed the port skew bar; a third, with
  the spare flops near a register on that register's leaf, read 159.82 mW
  but cost setup and left six cells just beyond 30 um of a group, and the
  same with more groups read 160.2 mW (runs/015-spares.rst, section
  "Power trial").
- Power on the workload is 159.3 mW in the release run at 0b63faa,
  against release 1.1's target of 155 mW, which is left open after three
  attempts. Of it, 143.2 mW is the macros' (Liberty and the limits' stated
  power). Of the 16.1 mW of standard cells, sign-off gives 7.2 mW to the
  clock network and 5.6 mW to the flops, most of it at clock pins under
  the frozen RTL's enables. Fewer hold cells, the leaner clock network and
  power recovery by sizing took 0.6 mW in all against release 1.0
  (runs/013-recovery.rst, section "Power").
- 1,594 of the 3,584 hold cells are over-repaired on sign-off's
  extraction, 1,071 of them from the repair on global routes, which reads
  the SDC before its wire estimate. A trial that reads it again is in
  runs/013-recovery.rst and not in release 1.1.
- Release 1.1's release run was two commands in one clean checkout, not
  one: the ECO revision's whole sign-off run was ended by the out-of-memory
  killer and ran again with `make eco-signoff SIGNOFF_ARGS=--release`
  (runs/014-release.rst, section "Release run").
- The router's own extraction, which guides its repair on extracted
  routes, reads macro clock pins up to 22.4 ps at FF and 24.1 ps at SS
  earlier than sign-off's on the layout of release 1.1, and 5 of the 100
  worst hold ends at FF more than 5 ps apart (`make
  parasitics-correlation` in the release checkout).
  The margins and the padding on sign-off's extraction take it up, but the
  aim of 5 ps for the router's extraction is not met.
- Global routing leaves 3 gcell edges one track over the adjusted capacity
  at its end, and the route stage starts from 7 tracks over, each edge with
  real tracks free. Detailed routing ends with no marker.
- At SS the routed macros' clocks lie -32.7 to +10.4 ps from their
  registers' mean on sign-off's extraction, because the tree's estimate
  prices the long trunks slower than they route.
- The design is larger than the planned 50,000 cells at every lane count
  (runs/000-lane-count.rst), so 4 lanes was chosen as the nearest.
- Testbench weaknesses: scan capture is not simulated. A capture cycle is
  a functional cycle with `scan_en` low, the case that the equivalence
  proofs hold `scan_en` at, but no pattern has been shifted in, captured
  and shifted out in simulation. Three control
  mutants survive, argued equivalent in `tests/README.rst` (a bank-7
  write enable below 896 tokens, a query reload after head 7, a
  leading-zero constant of the FP32 adder), and one branch of the FIFO
  flush handshake is unreachable with legal stimulus.
- The equivalence checker proves the ECO layout only through the ECO
  synthesis (`make eco-equivalence`). Run directly against the ECO RTL, it
  gives no answer (runs/009-eco.rst). On the spare layout the layout step
  still refutes a copy whose `tc_in_ready` output buffer is an inverter,
  but ends undecided on a copy with one spare of the wrong function (a
  NAND2 for a NOR2) and on one with two inputs of an AO21 spare exchanged,
  in the fan-in of the selector's new list enable: without a reset it
  finds no relation between the registers, and with the resets named it
  uses its search budget, since the fault shows only once a score has
  passed the scorer. The patch step catches both, as a combinational check
  of the spares that the layout wires against the patch logic
  (runs/015-spares.rst, section "Equivalence"), and the layout step proves
  the patch logic itself.
- The hand-off's timing models leave out exceptions with `-through` or
  `-to`, and time the macros with their typical views at every corner
  (doc/integration.rst, section "Timing views"). The shift models differ
  from the func ones only where `scan_en` held at 1 changes a path, and
  give `scan_en` no arc.
- The metal-only ECO changes M6 as well as M1 to M5 and V1 to V5, against
  the aim of M6 and above unchanged: two nets that lose pins to the patch
  had M6 segments, and a net whose pins change is routed again whole
  (runs/015-spares.rst, section "ECO on the spares").
- In the ECO's scratch layout the router reports about 5,900 markers
  between held nets, which stand in as special wires of the same shapes;
  they are not counted, and it stops early on them, so a marker on a
  routed net sends its gate to another spare. The ECO layout's own
  routing and DRC are judged by sign-off.
- The ECO revision's runs leave out `reset_noc` and `config_packets`,
  which drive the NoC side and the packet decoder that the ECO does not
  change, to stay within twelve runs.

## Documents

| Document | Contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | specification: units, arithmetic to the bit, schedule, clocks, floorplan, RTL freeze |
| [doc/interface.rst](doc/interface.rst) | ports, packets, registers, result beats, resets, outcomes where requests meet |
| [doc/design_review.rst](doc/design_review.rst) | review findings of the plan and the runs that cover them |
| [doc/integration.rst](doc/integration.rst) | hand-off views of both revisions, outline, pins, keep-out, clocks, port budgets, power feed, timing views, scan, ECO compatibility |
| [runs/](runs/) | table of layout runs (`runs.csv`) and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | the synthesis, layout, simulation and equivalence tools, their versions and steps |

## Building and testing

You need the installed ASAP7 platform (`$FLOW_HOME/platforms/asap7`), the
tools listed in [tools/README.rst](tools/README.rst), Verilator, Python 3 and
the installed `signoff` command, which is the project's sign-off and which
the project needs. `build/` holds every result and is never committed.

The test command, which CI runs, is:

    scripts/ci.sh

It runs the reference model's self-tests, checks that the committed cases
of both revisions match the generator, runs the testbench's self-test and
the ECO revision's runs on its patched RTL, runs sign-off's lock, design,
bench, coverage and mutant checks, takes the design through synthesis,
floorplan, power grid, scan insertion and global placement with the
floorplan and scan checks (and their failure on a turned bank), runs the
scan shift test on the stitched netlist (and its failure on a broken
chain and macro enable), proves the stitched netlist equal to the RTL, and
runs sign-off's early checks on the placed design. It took 8.5 minutes
at af9bb1c, with the spare stage in the flow (12 of 12 steps), in a fresh
clone with an empty HOME.

Other targets:

    tests/run_bench.sh            # all testbench runs in Verilator, about 10 s
    make place                    # synthesis to detailed placement
    make final                    # routed layout, GDS and hand-off views, about 15 minutes
    make scan-shift fourstate     # scan shift of the stitched netlist, four-state runs
    make signoff                  # both revisions to GDS, the project's own checks, both whole sign-off runs
    make clock-figures            # clock insertion delay and skew per clock and corner
    make eco-rtl eco-bench        # ECO revision's RTL (patched copy) and its testbench runs
    make eco                      # ECO stage on the routed base database, ECO views and GDS
    make eco-signoff              # ECO revision's whole sign-off run
    make check-frozen             # ECO layout's macros, supply grid and registers against the base
    make eco-equivalence          # ECO layout against the ECO synthesis, and that against the ECO RTL
    make eco-equivalence-fails    # the ECO layout step on two changed copies of the ECO netlist
    make handoff                  # both revisions' hand-off views with their manifests, in build/handoff
    make cell-classes             # cells of each layout stage by class
    make repair-causes            # hold and repair cells of the routed layout by cause
    make parasitics-correlation   # the router's extraction against sign-off's, net by net and in the timer
    make ir-offsets               # sign-off's IR check with the chip's M8 straps moved, about an hour; five runs of about 7.5 GB at once
    make boundary-compare REFERENCE_DEF=...  # outline, pins, supply nets and macro places against an earlier release's DEF
