# echo_dpd

echo_dpd is the echo canceller and transmit-DAC predistorter of one port of a
four-port 10GBASE-T1 automotive PHY. It sits between the port's AFE and its
receive equalizer, takes five PAM4 symbols and five 10-bit ADC samples each
cycle of a 1.125 GHz core clock, and returns five predistorted 8-bit DAC codes
and five 12-bit echo-cancelled samples. A 64-entry pattern table gives each
symbol's code and its real DAC level, and a 26-tap canceller shared by the
five phases subtracts the echo. Taps and levels adapt by sign-error LMS. The
block is hardened flat on ASAP7 with seven two-port register files.

![echo_dpd floorplan of r18, 280.8 x 70.2 um](runs/r18_floorplan.png)

The picture shows the final layout of run r18, release 1.4, with the cells
coloured by unit, the spare cells in blue, the register files outlined, the
pins on their edges and the clock trunk. Thin lines mark the planned regions
and the phase columns of the clock tree and the usage limit.

## Targets and results

Release 1.4 is the block as it now is, a new layout of RTL that mends three
defects of release 1.3 and carries INVERT_ERROR (CONTROL bit 2), which
release 1.3 made in metal. The table below holds the specification's
targets against the figures of run r18, with those of release 1.3 (run r15)
beside them, on extracted parasitics unless it says otherwise.
runs/r18_layout.rst records the run.

| Target | Specification | Release 1.4 (r18) | Release 1.3 (r15) |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 0.8889 ns, no setup violation | +25.4 ps worst setup slack | +18.1 ps |
| Hold at SS, TT and FF, both modes | no violation | +14.7 ps worst (FF) | +14.6 ps |
| Size | about 50,000 cells | 50,412 logic cells; 555 spares | 50,481; 548 spares |
| Starting utilization | 45% | 45.2% (final 52.0%) | 45.3% (final 52.4%) |
| Symbol to DAC code | at most 5 cycles | 4 cycles | 4 cycles |
| ADC sample to cancelled sample | at most 4 cycles | 4 cycles | 4 cycles |
| Throughput | 5 samples a cycle | 5.0 | 5.0 |
| SLVT share | at most 35% of cells | 0.7% | 2.8% |
| Global-route usage over the reduction columns (specification 7.1) | at most 90% per layer | 41.3% on M2 | 41.6% |
| Static IR drop | at most 3% per rail | 1.90% VDD, 1.59% VSS | 1.92% VDD, 1.62% VSS |
| Power on the workload | -- | 90.2 mW at TT | 93.8 mW |
| Clock skew of clk_core outside the reference history | at most 44.4 ps | 34.8 ps SS, 30.8 ps FF | 38.8 ps SS, 37.5 ps FF |
| Hand-off views against the block (`make check-views`) | within 8 ps | within 3.52 ps | within 3.95 ps |
| Transmit amplitude, ideal DAC (specification 8) | within 1% of nominal | 0.9978 to 0.9984 over 2,000,000 cycles at the reset steps | 0.978 after 1,000,000 cycles, 0.940 after 2,000,000 |
| Bit-exact netlist | equal to the model | gatesim, equiv and rtl pass | pass |

The size counts logic cells on the synthesized netlist (flow/count_cells.tcl):
every instance except buffers and tie cells, the seven register files
included, 50,412 at TAPS 26. Sign-off's logic_cells figure reads 50,405 on
the same netlist, since it counts standard cells only and leaves the seven
register files out. The block carries 555 spare cells (500 gates and 55
flops) and 50 tie cells for later metal-only changes, counted apart.

The transmit amplitude comes from the model check test_amplitude_reset_steps
of `make check-model` (doc/verification.rst, section 4.3), as printed by
CI on commit 27900d2. Release 1.3's figure is the same check on a model with
entry 63 alone fixed, which r18's sign-off planted as the fault
model_one_reference.

## Status

Release 1.4 is signed off. On the build of run r18, `signoff run
signoff/echo_dpd.toml --record` ends in `SIGNOFF PASS` (30 checks, among
them equiv and rtl, gatesim and the bench, crossings, slack at SS, TT and
FF in both modes, routing, DRC, LVS, IR, rebuilt and 13 faults), and the
project's own checks and `make check-views` pass. signoff/pending holds no
item. Release run r19, `make signoff` from a clean checkout of commit
dd98cb5 with build/ empty at 12 threads, repeated r18 exactly and ended in
`SIGNOFF PASS` (30 checks, the record among them) with every own check
passing, in 1 h 40 min (runs/r19_release.rst).

Release 1.3 (tag v1.3) made INVERT_ERROR in metal on release 1.2's
database, and release 1.2 is built from commit 4e83065 (doc/release_notes.rst).

## Using it

The project needs these tools on the PATH: `signoff` (the installed sign-off
command, which judges every result), Yosys with `read_slang`, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 and GNU make, with
OpenROAD-flow-scripts' ASAP7 platform at `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs on every landing, is

    make ci

It regenerates the model's vectors and compares them, runs the model
checks, runs the bench, coverage and mutants through `signoff run --only`,
takes the design through global placement, runs `signoff run --early` on
the placed database and holds it to the floorplan and scan targets.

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
| `make signoff` | everything from a clean checkout, then `signoff run` and the own checks |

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
- doc/release_notes.rst: what releases 1.4, 1.3, 1.2, 1.1 and 1.0 hold and what was open
- doc/verification.rst: model, bench, vectors and cases
- doc/design_review.rst: review findings and what covers them
- runs/runs.rst: table of runs and their records
