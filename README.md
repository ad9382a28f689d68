# echo_dpd

echo_dpd is the echo canceller and transmit-DAC predistorter of one port of a
four-port 10GBASE-T1 automotive PHY. It sits between the port's AFE and its
receive equalizer, takes five PAM4 symbols and five 10-bit ADC samples each
cycle of a 1.125 GHz core clock, and returns five predistorted 8-bit DAC codes
and five 12-bit echo-cancelled samples. A 64-entry pattern table gives each
symbol's code and its real DAC level, and a 26-tap canceller shared by the
five phases subtracts the echo. Taps and levels adapt by sign-error LMS. The
block is hardened flat on ASAP7 with seven two-port register files.

![Routed echo_dpd, 280.8 x 70.2 um, M6 and M7](runs/r06_routed.png)

The picture shows the two upper signal layers of the final database of run
r06 over the cell outlines, with the table's six macros and the ring on the
west side.

## Targets and results

The table below holds the specification's targets against the latest
measured figures, from the sign-off run of r06 on extracted parasitics
unless it says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 0.8889 ns, no setup violation | -19.7 ps worst setup slack, 25 endpoints | r06 |
| Hold at SS and FF | no violation | met in func mode; -6.0 ps in shift mode (scan_in[6]) | r06 |
| Size | about 50,000 cells | 50,474 logic cells at TAPS 26 | r06 |
| Starting utilization | 45% | 45.3% (final 51.0%) | r06 |
| Symbol to DAC code | at most 5 cycles | 4 cycles | bench workload |
| ADC sample to cancelled sample | at most 4 cycles | 4 cycles | bench workload |
| Throughput | 5 samples a cycle | 5.0 | bench workload |
| SLVT share | at most 35% of cells | 0.7% | r06 |
| Global-route usage over the reduction columns | at most 90% per layer | 77.7% on M2 (router's figure, adjustment counted), no overflow | r06 |
| Static IR drop | at most 3% per rail | 1.16% on VDD, 0.61% on VSS | r06 |
| Power on the workload | -- | 92.7 mW | r06 |

The block is not signed off. The sign-off run of r06 ends in SIGNOFF OPEN:
23 checks pass, and routing, DRC, LVS, slack and electrical fail on items
that are each listed with their cause in signoff/pending and in
runs/r06_full_pass.rst. One short is left from
routing, the grid's M5-to-M8 via stacks break two M6 and M7 rules, setup
misses by 19.7 ps, hold in shift mode by 6 ps, 17 pins exceed the slew
limit, and the scan outputs have no buffer. The clock skew (60.2 ps at SS)
misses the project's 44.4 ps limit.

RTL freeze is declared at commit 6fcdb88, the last change to rtl/. A later
change to the RTL needs a reason from a report, a review or a failing test.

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
| `make cts route route-eco final gds views` | clock tree, routing, routed repair, GDS and hand-off views |
| `make picture` | picture of the routed layout |
| `make own-checks` | the project's own checks on what is built |
| `make signoff` | every stage from a clean checkout, then `signoff run` and the project's own checks |

echo_dpd is a single flat level, so flat timing across a hierarchy does not
apply.

## Documents

- doc/specification.rst: function, formats, timing and memories
- doc/interface.rst: ports, registers, handshake, conflicts and resets
- doc/integration.rst: agreements with the neighbours, budgets, start-up
- doc/verification.rst: model, bench, vectors and cases
- doc/design_review.rst: review findings and what covers them
- runs/runs.rst: table of runs and their records
