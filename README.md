# Melksham-ATTN

Melksham-ATTN is the dynamic top-k block attention engine of one tile of a
long-context LLM inference accelerator. It keeps 1,024 tokens of one KV head
in 16 K and V banks, scores the 64 blocks of 16 tokens against the
group-summed query of an eight-head group, selects the best eight blocks and
returns, for each head, an unnormalized attention result (max, sum and 64
FP32 accumulators) that the chip merges across its 256 tiles. It is one flat
block, `melksham_attn`, in ASAP7 with 20 SRAM macros, at 850 MHz on its core
clock and 1.0 GHz on its NoC clock, with `LANES` = 4.

![Routed block](runs/melksham_attn.png)

The picture shows the routed block: K banks along the north edge and V banks
along the south edge in facing pairs, the tensor-core pins and query buffers
on the west edge, the pooled-key macro on the east edge and the logic in the
centre band and the bank channels.

**Status: both revisions signed off.** `make signoff` from a clean
checkout of a9d55ee ended SIGNOFF PASS for the base revision with 28 checks
passed and the project's own checks passing (runs/008-signoff-pass.rst).
The ECO revision (reserved slots for block 0 and the newest block) is made
by the ECO stage on that routed base database, and `make eco-signoff` from
a clean checkout of 80c9a50 ended SIGNOFF PASS with 29 checks passed, 38
cells added and 1 moved (runs/009-eco.rst). Open items are listed below.

## Targets and results

Figures come from the whole sign-off run at a9d55ee (RTL frozen at ae217bb,
outline fixed at c1b50ab, `runs/signoff.csv`) unless the row names another
run.

| Target | Limit | Result | Source |
|---|---|---|---|
| Group interval x lanes | at most 147,200 | 32,768 x 4 = 131,072 | whole run at a9d55ee (bench `+test=workload`) |
| Bench runs, bit-exact | all, 12 runs at most | 12 of 12 pass | whole run at a9d55ee; the scenarios added at 4239e92 pass too (`tests/run_bench.sh`) |
| Line and branch coverage | 90% each | 99.2% and 99.0% | whole run at a9d55ee; 100% and 99.9% with the scenarios of 4239e92 (`--only coverage`) |
| Mutants caught | 85% of all, 70% of control | 30 of 30, 17 of 20 | whole run at a9d55ee; the three survivors are argued equivalent in `tests/README.rst` |
| Cells, synthesis and placed | near 50,000 (estimate) | 59,484 and 66,002 (92,008 with tree and repair) | whole run at a9d55ee; placement log (lane choice: runs/000-lane-count.rst) |
| Starting utilization | 52% | 52.0% (54.5% placed) | `make signoff` at a9d55ee, floorplan check |
| Die | about 4:3 | 382.482 x 287.550 um (109,983 um2) | whole run at a9d55ee |
| SLVT share | at most 25% | 14.7% placed, 7.9% routed | placement log and `make check-slvt` at a9d55ee |
| Setup, every corner | 0 or more | +12.5 ps worst (func, SS); shift +849.6 ps | whole run at a9d55ee |
| Hold, every corner | 0 or more | +29.6 ps SS, +16.7 ps TT, +11.5 ps FF | whole run at a9d55ee |
| Slew, capacitance, fanout | within limits | 0 pins over; worst slew 0.307 ns against 0.32 | whole run at a9d55ee |
| Clock skew, latency, slew | sign-off's bars | 40.5 ps skew, 291.2 ps latency (SS), 26.0 ps clock slew, pass | whole run at a9d55ee; `make clock-figures` |
| Router markers | 0 | 0 | whole run at a9d55ee |
| Selector compare-and-insert reserve | 10% (117.6 ps) | 261.1 ps | `make check-topk` at a9d55ee |
| IR drop per rail | at most 3% | VDD 1.00%, VSS 2.82% (19.8 mV) | whole run at a9d55ee (macro power from the limits, so an estimate) |
| Power | none | 160.4 mW on the workload's activity | whole run at a9d55ee |
| DRC (kit deck, stock rules aside) | no marker | pass | whole run at a9d55ee |
| LVS by metal tracing | no open or short | pass | whole run at a9d55ee |
| Equivalence with synthesis and RTL | proved | pass (RTL check: 512 of 53,394 points by random cycles) | whole run at a9d55ee; `make equivalence` in CI |
| Clock-domain crossings | every crossing declared | pass | whole run at a9d55ee |
| Scan shift, 20 chains | every chain | 20 of 20 on the routed netlist | `make scan-shift-final` at a9d55ee |
| Macro enables low during shift | every macro | 20 of 20 on the stitched and on the ECO netlist | `make scan-shift` (CI) and `make scan-shift-eco` at 80c9a50 |
| No unknown control output after reset | four-state run | pass, self-test catches 3 of 3 | `make fourstate` at a9d55ee |
| Floorplan and scan targets | all | pass, self-test fails as it must | `make check-floorplan` at a9d55ee, CI |
| ECO revision, whole sign-off run | SIGNOFF PASS | PASS, 29 checks; setup +11.9 ps (SS), hold +11.5 ps (FF), IR 1.00% and 2.82% | ECO whole run at 80c9a50 (`runs/signoff.csv`, rows `melksham_attn_eco`) |
| ECO cells added and moved | at most 150 and 400 | 38 and 1 (122 nets rerouted) | ECO whole run at 80c9a50 |
| ECO revision, frozen layout | ports, pins, pin order, outline, clock trees | no change | ECO whole run at 80c9a50 |
| ECO revision, frozen macros and supply grid | no change, no register added | 20 macros, VDD and VSS wiring with its vias, 16,096 registers and 2,124 clock gates as in the base | `make check-frozen` on the layouts of 13a141a |
| ECO revision, equivalence with its RTL | proved | layout against ECO synthesis in 33 s, ECO synthesis against ECO RTL in 28 s | `make eco-equivalence` on the layouts of 13a141a |
| ECO revision, bench runs | all | 12 of 12 pass on the ECO RTL; all 12 fail on the base RTL, as they must (tests/README.rst) | ECO whole run at 80c9a50; `make eco-bench` in CI |

## Open items

- Setup slack at SS is only +12.5 ps in the base revision and +11.9 ps in
  the ECO revision, on the path from `scan_en` to the NoC FIFO's write
  enable. The denser M6 and M7 straps that IR drop needed took routing
  tracks (runs/006-power-grid.rst).
- `make signoff` runs both revisions one after the other, which takes
  about three hours here. Each revision's whole run was made from its own
  clean checkout (a9d55ee and 80c9a50); the two have not yet run in one
  `make signoff` call.
- The IR analysis is fed by the chip's M8 straps at a 50 um pitch for each
  rail, which the chip must provide (doc/integration.rst, Power). Fed only
  under 16 um bump pads, the block's grid would drop 3.22% on VDD and 5.16%
  on VSS (estimate in runs/006-power-grid.rst).
- The macro clocks arrive up to 96.0 ps after their registers' mean at SS
  (`make clock-figures`), which hold buffers pay for at the macro inputs.
- Global routing leaves 4 gcell edges over the adjusted capacity, each
  with real tracks free. Detailed routing ends with no marker.
- The design is larger than the planned 50,000 cells at every lane count
  (runs/000-lane-count.rst), so 4 lanes was chosen as the nearest.
- Testbench weaknesses: scan capture is not simulated. Three control
  mutants survive, argued equivalent in `tests/README.rst` (a bank-7
  write enable below 896 tokens, a query reload after head 7, a
  leading-zero constant of the FP32 adder), and one branch of the FIFO
  flush handshake is unreachable with legal stimulus.
- The equivalence checker proves the ECO layout only through the ECO
  synthesis (`make eco-equivalence`). Run directly against the ECO RTL, it
  gives no answer (runs/009-eco.rst). On a copy of the ECO netlist with one
  capture gate changed it gives no answer either, rather than a trace, so
  `make eco-equivalence-fails` shows only that such a copy is not proved.
- The ECO revision's runs leave out `reset_noc` and `config_packets`,
  which drive the NoC side and the packet decoder that the ECO does not
  change, to stay within twelve runs.

## Documents

| Document | Contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | specification: units, arithmetic to the bit, schedule, clocks, floorplan, RTL freeze |
| [doc/interface.rst](doc/interface.rst) | ports, packets, registers, result beats, resets, outcomes where requests meet |
| [doc/design_review.rst](doc/design_review.rst) | review findings of the plan and the runs that cover them |
| [doc/integration.rst](doc/integration.rst) | outline, pin order, scan chains, constraints, power and hand-off views |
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
runs sign-off's early checks on the placed design. It took about 9
minutes at 4bfd460.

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
