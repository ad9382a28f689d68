# echo_dpd

echo_dpd is the echo canceller and transmit-DAC predistorter of one port of a
four-port 10GBASE-T1 automotive PHY. It sits between the port's AFE and its
receive equalizer, takes five PAM4 symbols and five 10-bit ADC samples each
cycle of a 1.125 GHz core clock, and returns five predistorted 8-bit DAC codes
and five 12-bit echo-cancelled samples. A 64-entry pattern table gives each
symbol's code and its real DAC level, and a 26-tap canceller shared by the
five phases subtracts the echo. Taps and levels adapt by sign-error LMS. The
block is hardened flat on ASAP7 with seven two-port register files.

![echo_dpd floorplan of r13, 280.8 x 70.2 um](runs/r13_floorplan.png)

The picture shows the final layout of run r13 with the cells coloured by
unit, the spare cells in blue, the register files outlined, the pins on
their edges and the clock trunk. Thin lines mark the planned regions and
the phase columns of the clock tree and the usage limit.

## Targets and results

The table below holds the specification's targets against the measured
figures of run r13 (flow of commit 8b51df6), on extracted parasitics unless
it says otherwise. runs/r13_base.rst records the run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 0.8889 ns, no setup violation | +26.3 ps worst setup slack | r13 |
| Setup margin for metal-only changes (section 7.6) | at least +15 ps at SS | +26.3 ps | r13 |
| Hold at SS, TT and FF, both modes | no violation | +14.6 ps worst (FF) | r13 |
| Size | about 50,000 cells | 50,474 logic cells at TAPS 26, and 555 spare cells | r13 |
| Starting utilization | 45% | 45.3% (final 52.4%) | r13 |
| Symbol to DAC code | at most 5 cycles | 4 cycles | r13, bench workload |
| ADC sample to cancelled sample | at most 4 cycles | 4 cycles | r13, bench workload |
| Throughput | 5 samples a cycle | 5.0 | r13, bench workload |
| SLVT share | at most 35% of cells | 2.8% | r13 |
| Global-route usage over the reduction columns (specification 7.1) | at most 90% per layer | 41.6% on M2, highest layer; no overflow | r13 |
| Global-route usage around each spare group (specification 7.6) | at most 90% per layer | 59.1% on M4, worst window | r13 |
| Static IR drop | at most 3% per rail | 1.92% on VDD, 1.62% on VSS | r13 |
| Power on the workload | -- | 93.8 mW at TT | r13 |
| Clock skew of clk_core outside the reference history | at most 44.4 ps | 38.8 ps at SS, 37.5 ps at FF | r13 |
| Hand-off views against the block (`make check-views`) | within 8 ps | within 3.95 ps | r13 |
| Bit-exact netlist | equal to the model | gatesim, equiv and rtl pass | r13 |

The size counts logic cells on the synthesized netlist (flow/count_cells.tcl):
every instance except buffers and tie cells, the seven register files
included, 50,474 at TAPS 26. Sign-off's logic_cells figure reads 50,467 on
the same netlist, since it counts standard cells only and leaves the seven
register files out. The 555 spare cells (500 gates and 55 flops) and their
50 tie cells are added after global placement and counted apart.

runs/r13_congestion.png is the global-route usage map of r13, and
runs/r12_placement.rst compares the unfenced placement with fenced ones.

## Status

`make signoff` at commit 4e83065, on the build of run r13, ends in
`SIGNOFF PASS` (30 checks: slack, electrical, DRC, LVS, routing, IR,
rebuilt, record and the nine faults of the project's own checks among them)
with every one of the project's own checks passing, the spare check
included, and `make check-views` passes on the views of r13. signoff/pending
holds no item, so the block is signed off at the specification's targets.
The reference history registers are clocked about 43 ps ahead of the rest
at SS by design (specification section 7.4).

Release 1.2 is built from commit 4e83065 (doc/release_notes.rst). Its
release run r14, a `make signoff` from a clean checkout of commit 4e83065
with build/ empty, repeated r13 exactly and ended in `SIGNOFF PASS`
(30 checks) with every own check passing (runs/r14_release.rst).

Open: the metal-only ECO stage (`make eco-metal`) has not yet completed a
routed change. Its trial on r13 was stopped after the router's first pass,
with 132 violations spread over the die (runs/r13_base.rst, section 8).

Release 1.1 (commit 048dc7c) handed off the views of r10 with +6.0 ps of
setup and no spare cells, and release 1.0 (commit 730c5a6) those of r07
(doc/release_notes.rst). RTL freeze is declared at commit 6fcdb88, the
last change to rtl/.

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
| `make power-breakdown` | workload power by unit and clock part, from the last sign-off run |
| `make path-groups` | setup and hold slack by path group, and the history's clock lead |
| `make eco-metal ECO_CHANGE=file` | metal-only change on the spare cells of a routed database |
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
- doc/release_notes.rst: what releases 1.2, 1.1 and 1.0 hold and what was open
- doc/verification.rst: model, bench, vectors and cases
- doc/design_review.rst: review findings and what covers them
- runs/runs.rst: table of runs and their records
