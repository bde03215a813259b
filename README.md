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

**Status: not signed off.** The design is routed to GDS. One whole sign-off
run was made on an earlier routed layout and stopped before its verdict,
with hold and slew misses (runs/004-signoff.rst). The layout of the frozen
RTL has been checked with sign-off's timing and layout groups only: it
meets setup and hold in both modes at every corner, and misses the slew
limit on two pins and the IR-drop limit on both rails. Open
items are listed below and in `signoff/pending`.

## Targets and results

Figures come from the frozen RTL (commit ae217bb, outline fixed at
c1b50ab) unless the row names another run.

| Target | Limit | Result | Source |
|---|---|---|---|
| Group interval x lanes | at most 147,200 | 32,768 x 4 = 131,072 | bench `+test=workload`, CI at 502b7d0 |
| Bench runs, bit-exact | all | 12 of 12 pass | sign-off `--only bench`, CI at 502b7d0 |
| Line and branch coverage | 90% each | 99.2% and 99.0% | sign-off `--only coverage`, CI at 502b7d0 |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 17 of 20 | sign-off `--only mutants`, CI at 502b7d0 |
| Cells, synthesis and placed | near 50,000 (estimate) | 59,504 and 65,766 | `make final` at 0b24db4, RTL ae217bb (lane choice: runs/000-lane-count.rst) |
| Starting utilization | 52% | 52.0% (54.4% placed) | `make final` at 0b24db4 |
| Die | about 4:3 | 382.482 x 287.550 um | floorplan at c1b50ab |
| SLVT share | at most 25% | 14.3% placed, 8.4% routed | placement log and `make check-slvt` at 0b24db4 |
| Setup, every corner, functional mode | 0 or more | +83.5 ps worst (SS) | sign-off `--only` timing on the frozen layout (runs/005-frozen-layout.rst) |
| noc_clk setup, SS | 0 or more | +115.8 ps (flow's extraction) | `make final` at 0b24db4 |
| Hold, functional mode | 0 or more | +25.1 ps SS, +14.0 ps TT, +0.0 ps FF | sign-off `--only` timing on the frozen layout |
| Slew, capacitance, fanout | within limits | **2 pins over the slew limit at SS** (0.345 ns against 0.32) | sign-off `--only` electrical on the frozen layout |
| Router markers | 0 | 0 | `make final` at 0b24db4 |
| Selector compare-and-insert reserve | 10% (117.6 ps) | 241.7 ps | `make check-topk` on the frozen layout |
| Shift-mode timing | 0 or more | setup +877 ps, hold +25.1 / +14.0 / +0.0 ps at SS / TT / FF | sign-off `--only` timing on the frozen layout |
| IR drop per rail | at most 3% | **VDD 6.44%** (45 mV), **VSS 8.96%** (63 mV) | sign-off `--only` ir on the frozen layout (estimate: macro power from the limits) |
| DRC (kit deck, stock rules aside) | no marker | pass | whole run on 94ad0c8 (runs/004-signoff.rst) |
| LVS by metal tracing | no open or short | pass | whole run on 94ad0c8 |
| Equivalence with synthesis and RTL | proved | pass (RTL check: 983 of 53,394 points by random cycles) | whole run on 94ad0c8; `make eqcheck` (stitched netlist) in CI |
| Scan shift, 20 chains | every chain | 20 of 20 | `make scan-shift` on the stitched and routed netlists |
| No unknown control output after reset | four-state run | pass, self-test catches 3 of 3 | `make fourstate` at 57a663e |
| Floorplan and scan targets | all | pass, self-test fails as it must | `make ci-flow`, CI at 502b7d0 |

## Open items

Each is listed with its figure in `signoff/pending` where sign-off judges it.

- No whole sign-off run has reached its verdict. The one on the layout of
  94ad0c8 was stopped after about two hours, before the IR, clock and
  constraint checks reported (runs/004-signoff.rst). A whole run on the
  frozen layout has not been made. `make signoff` has not been run end to
  end from a clean checkout; `make final` has (CI clone at 0b24db4).
- Hold into the V banks' write data missed by up to 37 ps at FF on the
  94ad0c8 layout, and two pins missed the slew limit. The routing stage
  now repairs on extracted routes; the result on the frozen layout is in
  the table above.
- Global routing leaves 3 gcell edges one track over the adjusted
  capacity, each with real tracks free (runs/003-routing.rst). Detailed
  routing ends with no marker.
- Static IR drop is 6.44% on VDD and 8.96% on VSS against 3%. The worst
  nodes are the supply pins of the register-file macros on the west edge,
  which the grid reaches only through M1 rails. The macro power in the
  analysis comes from the limits, so the figures are estimates.
- Two pins miss the slew limit at SS on hold-buffer chains (both modes).
- The macro clocks arrive 33 to 129 ps after their registers' mean, which
  hold buffers pay for at the macro inputs.
- The design is larger than the planned 50,000 cells at every lane count
  (runs/000-lane-count.rst), so 4 lanes was chosen as the nearest.
- Testbench weaknesses: no NoC reset with a group in flight, no tc_in
  packet cut by a reset, no check of scan capture or of the macro enables
  during shift. Three control mutants survive that no input is believed to
  reach (a bank-7 write enable below 896 tokens, a query reload after head
  7, a sticky-bit case of the FP32 adder), and seven reachable branches are
  not covered (FIFO flush handshake branches, FP overflow in two units, a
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
    make signoff                  # everything to GDS, the project's own checks, the whole sign-off run
