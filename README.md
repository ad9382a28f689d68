# echo_dpd

echo_dpd is the echo canceller and transmit-DAC predistorter of one port of a
four-port 10GBASE-T1 automotive PHY. It sits between the port's AFE and its
receive equalizer, takes five PAM4 symbols and five 10-bit ADC samples each
cycle of a 1.125 GHz core clock, and returns five predistorted 8-bit DAC codes
and five 12-bit echo-cancelled samples. A 64-entry pattern table gives each
symbol's code and its real DAC level, and a 26-tap canceller shared by the
five phases subtracts the echo. Taps and levels adapt by sign-error LMS. The
block is hardened flat on ASAP7 with seven two-port register files.

![echo_dpd floorplan of r10, 280.8 x 70.2 um](runs/r10_floorplan.png)

The picture shows the final layout of run r10 with the cells coloured by
unit, the register files outlined, the pins on their edges and the clock
trunk. Thin lines mark the planned regions and phase columns.

## Targets and results

The table below holds the specification's targets against the measured
figures of run r10 (flow of commit 650f328), on extracted parasitics unless
it says otherwise. runs/r10_clock_tree.rst records the run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 0.8889 ns, no setup violation | +6.0 ps worst setup slack | r10 |
| Hold at SS, TT and FF, both modes | no violation | +14.2 ps worst (FF) | r10 |
| Size | about 50,000 cells | 50,474 logic cells at TAPS 26 | r10 |
| Starting utilization | 45% | 45.3% (final 51.9%) | r10 |
| Symbol to DAC code | at most 5 cycles | 4 cycles | r10, bench workload |
| ADC sample to cancelled sample | at most 4 cycles | 4 cycles | r10, bench workload |
| Throughput | 5 samples a cycle | 5.0 | r10, bench workload |
| SLVT share | at most 35% of cells | 0.7% | r10 |
| Global-route usage over the reduction columns (specification 7.1) | at most 90% per layer | 41.5% on M2, highest layer; no overflow | r10 |
| Static IR drop | at most 3% per rail | 1.92% on VDD, 1.62% on VSS | r10 |
| Power on the workload | -- | 93.3 mW at TT | r10 |
| Clock skew of clk_core outside the reference history | at most 44.4 ps | 37.1 ps at SS, 31.8 ps at FF | r10 |
| Hand-off views against the block (`make check-views`) | within 8 ps | within 3.62 ps | r10 |
| Bit-exact netlist | equal to the model | gatesim, equiv and rtl pass | r10 |

runs/r10_congestion.png is the global-route usage map of r10.

## Status

`make signoff` at commit 445f0a8, on the build of run r10, ends in
`SIGNOFF PASS` (29 checks, slack, electrical, DRC, LVS, routing, IR,
rebuilt and record among them) with every one of the project's own checks
passing, and `make check-views` passes on the views of r10. signoff/pending
holds no item, so the block is signed off at the specification's targets.
The reference history registers are clocked about 42 ps ahead of the rest
at SS by design (specification section 7.4).

Run r10 ran from a clean checkout through detailed routing and then, with
the routed clock trim added, continued in the same build from the routed
repair on (runs/r10_clock_tree.rst). Release 1.1 (tag v1.1) hands off the
views of r10 (doc/release_notes.rst). Its release run r11, a `make signoff`
from a clean checkout of commit 445f0a8, repeated r10 and ended in
`SIGNOFF PASS` with every own check passing (runs/r11_release.rst).
Release 1.0 (tag v1.0) handed off the views of r07, with the clock skew and
the SS model's hold at the equalizer inputs open.
RTL freeze is declared at commit 6fcdb88, the last change to rtl/.

## Using it

The project needs these tools on the PATH: `signoff` (the installed sign-off
command, which judges every result), Yosys with `read_slang`, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 and GNU make, with
OpenROAD-flow-scripts' ASAP7 platform at `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs on every landing, is

    make ci

It regenerates the model's vectors and compares them, runs the bench, coverage
and mutants through `signoff run --only`, takes the design through global
placement, runs `signoff run --early` on the placed database and holds it to
the floorplan and scan targets.

Other targets (`make help` lists them all):

| Target | Result |
|---|---|
| `make model` | test vectors from the reference model |
| `make synth` | synthesized netlist and cell count |
| `make place` | floorplan, grid, scan and placement |
| `make cts route route-eco final gds` | clock tree, routing, routed repair, GDS |
| `make views` | hand-off views: GDS, abstract LEF, netlist, SPEF, an SDC a mode, SS and FF Liberty |
| `make picture` | picture of the routed layout (M6 and M7) |
| `make floorplan-picture` | picture of the final layout by unit |
| `make congestion-picture` | global-route usage map, from the route-usage check |
| `make handoff` | copies the small views into handoff/ |
| `make check-views` | times a top made of the views against the block |
| `make own-checks` | the project's own checks on what is built |
| `make signoff` | every stage from a clean checkout, then `signoff run` and the project's own checks |

The hand-off views are built by `make views` from the final database, and
`make handoff` copies the LEF, the two Liberty models and the two SDC files
into handoff/, where sign-off holds them equal to a fresh build
(doc/integration.rst describes their use). Every stage runs at 12 threads
(`THREADS`), and a run repeats exactly only at the same count.

echo_dpd is a single flat level, so flat timing across a hierarchy does not
apply.

## Documents

- doc/specification.rst: function, formats, timing and memories
- doc/interface.rst: ports, registers, handshake, conflicts and resets
- doc/integration.rst: views, outline, supplies, clocks, budgets, neighbours, start-up
- doc/release_notes.rst: what releases 1.1 and 1.0 hold and what was open
- doc/verification.rst: model, bench, vectors and cases
- doc/design_review.rst: review findings and what covers them
- runs/runs.rst: table of runs and their records
