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

**Status: not signed off.** One whole sign-off run has reached its verdict:
`make signoff` from a clean checkout of 72c88bc ended SIGNOFF FAIL with 26
checks passed and two failed (runs/007-whole-run.rst). Hold missed by 6.0
ps at FF on six V-bank write-data pins, and one pin missed the slew limit
by 4 ps. Everything else passed, IR drop, DRC and LVS included. The flow
has since been changed to aim hold repair further at the macros' inputs
and to keep more slew in hand, and a whole run of that flow at e690450 had
not reached its verdict at this writing. Open items are listed below and in
`signoff/pending`.

## Targets and results

Figures come from the whole sign-off run at 72c88bc (RTL frozen at ae217bb,
outline fixed at c1b50ab, `runs/signoff.csv`) unless the row names another
run.

| Target | Limit | Result | Source |
|---|---|---|---|
| Group interval x lanes | at most 147,200 | 32,768 x 4 = 131,072 | whole run at 72c88bc (bench `+test=workload`) |
| Bench runs, bit-exact | all, 12 runs at most | 12 of 12 pass | whole run at 72c88bc; 36cacc6 adds two reset scenarios to reset_noc and config_packets (bench at 36cacc6) |
| Line and branch coverage | 90% each | 99.2% and 99.0% | whole run at 72c88bc |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 17 of 20 | whole run at 72c88bc |
| Cells, synthesis and placed | near 50,000 (estimate) | 59,484 and 66,002 (89,990 with tree and repair) | whole run at 72c88bc; placement log (lane choice: runs/000-lane-count.rst) |
| Starting utilization | 52% | 52.0% (54.5% placed) | `make signoff` at 72c88bc, floorplan check |
| Die | about 4:3 | 382.482 x 287.550 um (109,983 um2) | whole run at 72c88bc |
| SLVT share | at most 25% | 14.7% placed, 8.3% routed | placement log and `make check-slvt` at 72c88bc |
| Setup, every corner | 0 or more | +12.5 ps worst (func, SS); shift +831 ps | whole run at 72c88bc |
| Hold, every corner | 0 or more | **-6.0 ps at FF** (6 ends), +12.7 ps SS, +1.5 ps TT | whole run at 72c88bc |
| Slew, capacitance, fanout | within limits | **1 pin over the slew limit at SS** (0.324 ns against 0.32) | whole run at 72c88bc |
| Clock skew, latency, slew | sign-off's bars | 39.1 ps skew, 291.9 ps latency (SS), 26.0 ps clock slew, pass | whole run at 72c88bc; `make clock-figures` |
| Router markers | 0 | 0 | whole run at 72c88bc |
| Selector compare-and-insert reserve | 10% (117.6 ps) | 280.3 ps | `make check-topk` at 72c88bc |
| IR drop per rail | at most 3% | VDD 1.00%, VSS 2.82% (19.8 mV) | whole run at 72c88bc (macro power from the limits, so an estimate) |
| Power | none | 160.4 mW on the workload's activity | whole run at 72c88bc |
| DRC (kit deck, stock rules aside) | no marker | pass | whole run at 72c88bc |
| LVS by metal tracing | no open or short | pass | whole run at 72c88bc |
| Equivalence with synthesis and RTL | proved | pass (RTL check partly by random cycles) | whole run at 72c88bc; `make eqcheck` in CI |
| Clock-domain crossings | every crossing declared | pass, 18 crossings | whole run at 72c88bc |
| Scan shift, 20 chains | every chain | 20 of 20 on the routed netlist | `make scan-shift-final` at 72c88bc |
| No unknown control output after reset | four-state run | pass, self-test catches 3 of 3 | `make fourstate` at 72c88bc |
| Floorplan and scan targets | all | pass, self-test fails as it must | `make check-floorplan` at 72c88bc, CI |

## Open items

Each is listed with its figure in `signoff/pending` where sign-off judges it.

- Hold at FF misses by 6.0 ps on six V-bank write-data pins in both modes,
  where sign-off reads the macro clock 17 ps later than the flow. From
  c0c2d66 on, hold repair aims 25 ps further at the macros' inputs.
- One pin misses the slew limit at SS by 4 ps, a hold buffer on a
  write-data net of about 260 um. From c0c2d66 on, the repair on extracted
  routes keeps 20% of the slew limit in hand.
- Both fixes are judged by the whole run at e690450, which had not ended
  when this was written.
- Setup slack at SS fell from +83.5 ps on the frozen layout to +12.5 ps,
  because the denser M6 and M7 straps take routing tracks and the extra
  hold buffers add load (runs/006-power-grid.rst).
- The IR analysis is fed by the chip's M8 straps at a 50 um pitch for each
  rail, which the chip must provide (doc/integration.rst, Power). Fed only
  under 16 um bump pads, the block's grid would drop 3.22% on VDD and 5.16%
  on VSS (estimate in runs/006-power-grid.rst).
- The macro clocks arrive up to 91 ps after their registers' mean at SS
  (`make clock-figures`), which hold buffers pay for at the macro inputs.
- Global routing leaves 8 gcell edges over the adjusted capacity, each
  with real tracks free. Detailed routing ends with no marker.
- The design is larger than the planned 50,000 cells at every lane count
  (runs/000-lane-count.rst), so 4 lanes was chosen as the nearest.
- Testbench weaknesses: no check of scan capture or of the macro enables
  during shift. In the cut-packet scenario of config_packets a beat dropped
  at the reset would look like one fewer taken before it. Three control
  mutants survive that no input is believed to reach (a bank-7 write
  enable below 896 tokens, a query reload after head 7, a leading-zero
  constant of the FP32 adder), and seven reachable branches are not
  covered (FIFO flush handshake branches, FP overflow in two units, a
  rounding carry, a selector wait state, a result-register wait).
- The ECO revision (reserved slots for block 0 and the newest block) has
  not been started.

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
match the generator, runs the testbench's self-test, runs sign-off's lock,
design, bench, coverage and mutant checks, takes the design through
synthesis, floorplan, power grid, scan insertion and global placement with
the floorplan and scan checks (and their failure on a turned bank), proves
the stitched netlist equal to the RTL, and runs sign-off's early checks on
the placed design. It took 14 minutes at 502b7d0.

Other targets:

    tests/run_bench.sh            # all testbench runs in Verilator, about 10 s
    make place                    # synthesis to detailed placement
    make final                    # routed layout, GDS and hand-off views, about 15 minutes
    make scan-shift fourstate     # scan shift of the stitched netlist, four-state runs
    make signoff                  # everything to GDS, the project's own checks, the whole sign-off run (about 3 hours)
    make clock-figures            # clock insertion delay and skew per clock and corner
