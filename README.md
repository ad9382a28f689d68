# echo_dpd

echo_dpd is the echo canceller and transmit-DAC predistorter of one port of a
four-port 10GBASE-T1 automotive PHY. It sits between the port's AFE and its
receive equalizer, takes five PAM4 symbols and five 10-bit ADC samples each
cycle of a 1.125 GHz core clock, and returns five predistorted 8-bit DAC codes
and five 12-bit echo-cancelled samples. A 64-entry pattern table gives each
symbol's code and its real DAC level, and a 26-tap canceller shared by the
five phases subtracts the echo. Taps and levels adapt by sign-error LMS. The
block is hardened flat on ASAP7 with seven two-port register files.

![echo_dpd floorplan of r21, 280.8 x 70.2 um](runs/r21_floorplan.png)

The picture shows the final layout of run r21, release 1.5, with the cells
coloured by unit, the spare cells in blue, the register files outlined, the
pins on their edges and the clock trunk. Thin lines mark the planned regions
and the phase columns of the clock tree and the usage limit.

## Targets and results

Release 1.5 is the block as it now is, a new layout of RTL that holds every
table level in the band of its symbol, so that the table can no longer lock
mirrored with tap 0 after a sustained wrong error polarity. The table below
holds the specification's targets against the figures of run r21, with
those of release 1.4 (run r18) beside them, on extracted parasitics unless
it says otherwise. runs/r21_layout.rst records the run.

| Target | Specification | Release 1.5 (r21) | Release 1.4 (r18) |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 0.8889 ns, no setup violation | +27.0 ps worst setup slack | +25.4 ps |
| Hold at SS, TT and FF, both modes | no violation | +10.8 ps worst (FF) | +14.7 ps |
| Size | about 50,000 cells | 50,475 logic cells; 555 spares | 50,412; 555 spares |
| Starting utilization | 45% | 45.2% (final 52.1%) | 45.2% (final 52.0%) |
| Symbol to DAC code | at most 5 cycles | 4 cycles | 4 cycles |
| ADC sample to cancelled sample | at most 4 cycles | 4 cycles | 4 cycles |
| Throughput | 5 samples a cycle | 5.0 | 5.0 |
| SLVT share | at most 35% of cells | 0.8% | 0.7% |
| Global-route usage over the reduction columns (specification 7.1) | at most 90% per layer | 41.7% on M2 | 41.3% |
| Static IR drop | at most 3% per rail | 1.89% VDD, 1.59% VSS | 1.90% VDD, 1.59% VSS |
| Clock skew of clk_core outside the reference history | at most 44.4 ps | 43.5 ps SS, 35.3 ps FF | 34.8 ps SS, 30.8 ps FF |
| Hand-off views against the block (`make check-views`) | within 8 ps | within 4.00 ps | within 3.52 ps |
| Transmit amplitude, ideal DAC (specification 8) | within 1% of nominal | 0.9978 to 0.9984 over 2,000,000 cycles at the reset steps | the same |
| Recovery after 80,000 cycles of the wrong error polarity at TAP_STEP 6 / LEVEL_STEP 14 (specification 8) | within 50,000 cycles | 20,000 to 30,000 cycles, 14 model runs | seeds 4 and 11 lock mirrored (gain about 1.51), check fails |
| Bit-exact netlist | equal to the model | gatesim, equiv and rtl pass | pass |

The size counts logic cells on the synthesized netlist (flow/count_cells.tcl):
every instance except buffers and tie cells, the seven register files
included, 50,475 at TAPS 26. The block carries 555 spare cells (500 gates
and 55 flops) and 50 tie cells for later metal-only changes, counted apart.
The amplitude and recovery figures come from `make check-model`
(doc/verification.rst, section 4.3) on the release's model, and release
1.4's recovery figure from the same check with release 1.4's level rule,
which sign-off plants as the fault model_level_saturation. The clock skew
at SS is 0.9 ps inside its limit, the thinnest margin of the release.

## Status

Release 1.5 is signed off. Run r21 built commit 4b4aac9 from a clean
checkout with build/ empty at 12 threads, and on that build, with its views
copied into handoff/, `signoff run signoff/echo_dpd.toml --record` ends in
`SIGNOFF PASS` (29 checks, among them equiv and rtl, gatesim and the bench,
crossings, clocks, slack at SS, TT and FF in both modes, routing, DRC, LVS,
IR and 15 faults), and the project's own checks and `make check-views`
pass. signoff/pending holds no item. No second run repeated r21 from a
clean checkout of the release commit (runs/r21_layout.rst). The first
layout of the release, r20, failed only the clock slew at TT (68.7 ps
against 60 ps, runs/r20_clock_slew.rst).

Release 1.4 (tag v1.4) is the layout before the level bands. Release 1.3
(tag v1.3) made INVERT_ERROR in metal on release 1.2's database, and
release 1.2 is built from commit 4e83065 (doc/release_notes.rst). The
scripts, patches, make fragments and sign-off configuration of release
1.3's metal change stand in archive/release_1.3/ as they were at commit
aa7a211. They run from a checkout of commit aa7a211, and neither this
tree's make nor CI reads them.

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
- doc/release_notes.rst: what releases 1.5, 1.4, 1.3, 1.2, 1.1 and 1.0 hold and what was open
- doc/verification.rst: model, bench, vectors and cases
- doc/design_review.rst: review findings and what covers them
- runs/runs.rst: table of runs and their records
