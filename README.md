# Meissa-RSJ: RDMA read splitter and response joiner

`rsj` cuts RDMA read descriptors into 4 KB sub-requests, spreads them over
four 200 Gb/s network planes, and writes the returning 32-byte beats straight
to host memory on four host write ports, with no reorder buffer. A completion
leaves when every host write of a read has been accepted. When a plane is
lost, its outstanding sub-requests are reissued on the planes in service
under a new generation. The block is one flat ASAP7 partition clocked by
`core_clk` at 900 MHz, with an AHB-Lite register port on `fabric_clk` at
500 MHz and eight `fakeregfile_128x64` macros (four scoreboards and a
four-macro parent store).

![Routed rsj, run R09: macros grey, pins black, M6 to M9 straps red (VDD) and blue (VSS), cells coloured by unit](runs/images/r09_layout.png)

**Status: not signed off.** Run R09 (record `runs/r09_closure_pass.rst`) took the RTL fixes
and the 54% outline from synthesis through a clean detailed route, fill and
GDS, and the full `signoff run` read it in both modes, before the ECO
stage. It passes equiv, rtl (every register proved), gatesim (24 of 24
runs, the BIST run among them), structure, crossings, ir (VDD 1.91%, VSS
1.44%), DRC, LVS, routing, placement, macros, grid, power, parasitics,
corners, bench, coverage and mutants. Misses, each in `signoff/pending` or
below: setup -3.5 ps at SS (3 endpoints) and hold -3.8 ps at FF (skid to J0
paths of plane 2); 6 slew pins at SS; utilization 54.2% against the own
check's 54.0%; clock skew 96.6 ps at SS in `func` against 80 ps (own
`check_clock_tree.tcl`), because the skid registers are now clocked early
on purpose. The ECO stage that is to repair the timing and slew misses is
written and part of `make signoff`, but has not yet run on a routed
layout, so the committed `signoff/rsj.toml` reads results that this
session did not produce. The sign-off run's timing audits had not finished at this landing, so its verdict and `runs/signoff.csv` (still R08's) were not renewed; the slack and slew figures come from its timing reports.

**RTL changes after the freeze.** The RTL was frozen at commit cb19d14.
Three changes followed, each with its report as the reason (record
`runs/r09_closure_pass.rst`, section 2): the walker registers its offer
plane one-hot, one register per tag table (R08's worst setup path ran from
`plane_q` through a fanout of 94); strobe 0 of a beat is a constant without
a register (sign-off's rtl check read the reset-less register as a
constant); the AHB bridge's state register is kept out of Yosys's FSM
re-encoding (the rtl check could not pair the 61 bridge registers that
depend on it). The bench, coverage and mutants were rerun on the changed
RTL. The outline for 54% is frozen from R09 on: core 249.48 x 124.74 um in
a die of 253.80 x 126.90 um.

## Targets and measured results

Each figure names the run and the commit that produced it. Run records are
in `runs/`. R09 ran the whole flow from synthesis at commit 117dcbe (flow
inputs) on the RTL of commit 486bec8; its sign-off run read the routed
database before the ECO stage, which has not run on it.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Response beats per cycle | 4 | 4.000 | bench `+test=virus` and `+test=sustained` | 486bec8 |
| Issues per cycle | 1 | 1.000 | bench `+test=virus` and `+test=sustained` | 486bec8 |
| Completions per cycle | 1 | 1.000 | bench `+test=virus` and `+test=sustained` | 486bec8 |
| Beat to host write port | within 6 cycles | 4 cycles, every beat | bench, all 16 runs | 486bec8 |
| Setup at SS, `func`, placed | 0 at sign-off | +3.2 ps, TNS 0 (ideal clocks) | R09 | 117dcbe |
| Setup at SS, `func`, after the tree | 0 ps | +0.7 ps (flow, placement parasitics) | R09 | 117dcbe |
| Global route | no overflow | 0 overflow, 32.0% usage, 916,579 um; flow's setup -8.7 ps functional, -6.7 ps on scan enable pins; hold +2.1 ps | R09 | 117dcbe |
| Detailed routing | no violations | 0 after 8 passes (2 h 27 min at 8 threads), 0 antenna violations | R09 | 117dcbe |
| Setup at SS, `func`, routed (sign-off slack) | 0 ps | -3.5 ps, 3 endpoints (R08 -38.3 ps, 13 endpoints); `shift` +589 ps | R09 | 117dcbe |
| Hold at FF, routed (sign-off slack) | 0 ps | -3.8 ps, plane 2 skid to J0 data paths (R08 -0.8 ps) | R09 | 117dcbe |
| Slew and capacitance (sign-off electrical) | Liberty and SDC limits | 6 pins over 0.32 ns at SS (worst 0.340 ns), none at TT or FF, no capacitance violation (R08 154 and 1) | R09 | 117dcbe |
| Clock pin slew (sign-off clocks) | at most 60 ps | 40.9 ps at TT (own check; R08 75.9 ps) | R09 | 117dcbe |
| Clock insertion / skew (own `check_clock_tree.tcl`) | < 350 ps / < 80 ps | SS `func` 317.9 / 96.6 ps (misses skew), SS `shift` 317.9 / 44.8, FF `func` 235.3 / 77.4, FF `shift` 231.2 / 36.4, TT `func` 258.4 / 79.7 ps with 40.9 ps of clock pin slew | R09 | 117dcbe |
| Hold buffers after the tree | (none) | 5,776 (R08 7,258); port paths 2,267 (R08 4,991) | R09 | 117dcbe |
| Final netlist against synthesis (sign-off equiv) | proved equal | pass, 6 of 6 | R09 | 117dcbe |
| Final netlist against the RTL (sign-off rtl) | proved equal | pass, every register and output proved, no unproved point | R09 | 117dcbe |
| Gate-level bench, BIST run among them (sign-off gatesim) | every run passes | pass, 24 of 24 on the synthesized and final netlists | R09 | 117dcbe |
| DRC and LVS (sign-off) | clean | DRC pass (3 of 3), LVS pass (7 of 7), routing 6 of 6 | R09 | 117dcbe |
| Static IR drop at virus power (sign-off ir) | 2.4% | VDD 1.91% (13.4 mV), VSS 1.44% (10.1 mV) | R09 | 117dcbe |
| Static IR drop, sustained workload (own, method matched to sign-off's) | map only | VDD 1.80%, VSS 1.32% at 103.72 mW on the routed, extracted database (TT) | R09 | 117dcbe |
| Own IR method against sign-off | agree | 122.33 against 122.57 mW, VDD 2.33 / 2.34%, VSS 2.67 / 2.68% on R08's routed database | R08b | 85bd686 |
| Utilization (`check_floorplan.py`) | 54% | 54.2% routed (cells and taps 14,606 um2, macros 2,247 um2), over the check's bar of 54.0% | R09 | 117dcbe |
| Die area (goal) | at most 32,210 um2 | 32,207 um2 (253.80 x 126.90 um) | R09 | 117dcbe |
| SLVT share of instances | at most 28% | 8.0% of 101,983 routed | R09 | 117dcbe |
| Placed cells | about 48,000 (limit 96,000) | 93,249 placed at 96 slots (taps aside); 107,268 routed | R09 | 117dcbe |
| Synthesized cells | | 91,792 at 96 slots | R09 | 486bec8 |
| RTL line / branch coverage | 90% / 90% | 98.7% / 97.8% | `signoff --only coverage` | 486bec8 |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 | `signoff --only mutants` | 486bec8 |
| Protocol models | no error, no deadlock | pass (538,356 and 85,782 states) | `make model` | e8371ad |
| Scan | 16 + 2 balanced chains | 16 of 1,156 flops, 2 of 41 (`check_floorplan.py`) | R09 | 117dcbe |
| Scan shift flush (own) | every chain bit-exact | 18 of 18 chains on the final netlist | R09, `make check-scan-flush` | 117dcbe |
| Control outputs known after reset (own, Icarus) | every one | 16 of 16 on the final netlist | R09, `make check-xprop` | 117dcbe |
| Timing models against flat timing (own) | within 2 ps | SS: 9,568 arcs, 0 over (TT and FF listed in the record) | R09, `make check-timing-model` | a456da8 |

## Tools

The project needs these installed tools: the `signoff` command (the
project's sign-off; only its SIGNOFF PASS counts as signed off),
OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator
5, Icarus Verilog, KLayout, Python 3 with pytest, and rumur (Debian package)
for the protocol models.

## Test command

```
make ci
```

It runs the reference model's tests, then
`signoff run signoff/rsj.toml --only lock,design,bench,coverage,mutants`
beside the flow through global placement, then `signoff run --early` on
that database, and `scripts/check_floorplan.py`, which holds the placed
design to the floorplan and scan targets. `.ci/run` installs what it needs
and calls it. Run one after the other, the function checks took about 10
minutes and synthesis, floorplan and global placement about 30 (35 minutes
in all at the last landing); side by side the target is bounded by the
flow. The new arrangement has not yet been timed in CI.

## Building

| Command | Result |
|---|---|
| `make synth`, `make floorplan`, `make place` | ORFS stages under `build/flow/`; a stage is redone when the content of its inputs changes |
| `make synth PARENT_SLOTS=128` | the same block at another slot count, in its own variant folder |
| `make ir-estimate` | estimated-load IR drop on the floorplan grid |
| `make ir-grid-study` | own static IR at the virus bench run's power on the clock-tree database, with the flow's bumps and with bumps of each rail at 50 um (`RSJ_STUDY_PDN` may name a candidate grid script); outside `make signoff` |
| `make check-floorplan` | floorplan, SLVT and scan check on the placed database |
| `make cts`, `make global-route`, `make route`, `make finish` | clock tree, routing, fill and GDS, with each stage's slack and area in `build/flow/reports/` |
| `make eco` | the ECO stage on the routed layout (`flow/scripts/eco.tcl`): skid clock cells made later by threshold voltage where the skid registers lead the mean clock arrival by over 40 ps at SS, repair_design, setup repair in `func`, hold repair, legalization of changed cells, incremental global and detailed routing, antenna check, fill, then the ORFS final report and GDS in the `eco` variant, which sign-off reads |
| `make views` | hand-off views from the database that sign-off reads, under `build/views/`: GDS, LEF abstract, Liberty models at SS, TT and FF, netlist, SPEF, mode SDCs; `make views-update` copies the LEF and Liberty into `views/` |
| `make check-timing-model` | the committed Liberty models against flat timing of the routed block, every port arc within 2 ps |
| `make layout-picture RSJ_RUN=Rnn` | a small picture of the routed block, cells coloured by unit (`build/picture/`) |
| `make ir-virus` | the own IR map of the bench's virus run on the final database, for comparison with sign-off's ir |
| `make signoff` | the ECO stage, then the views, then three lanes side by side: the full sign-off run (`build/signoff/full`, its log `build/signoff/full.log`) and the virus IR map from its ir output; the timing-model check; the other own checks on the final layout: `check_floorplan.py` (utilization, SLVT share, chains), `check_clock_tree.tcl` (insertion, skew, clock slew at every corner and mode), the scan flush and four-state reset simulations (`scripts/gate/README.rst`), the sustained IR map. It fails unless every step passes and sign-off says SIGNOFF PASS; `build/signoff/make_signoff.log` lists the steps |
| `make check-scan-flush`, `make check-xprop` | the gate-level checks alone, on `RSJ_NETLIST` (default the final netlist) |
| `make model` | the Murphi models (outside CI, about 10 minutes) |
| `make model-test`, `make vectors` | reference-model tests, directed vectors for the bench |

`build/` is a link to a cache folder on the development machine and is not
committed; a clean checkout rebuilds everything from committed files.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | top-level testbench and the macro model |
| `model/` | Python reference model, directed-vector generator, Murphi models |
| `constraints/` | SDC of the `func` and `shift` modes and of the flow |
| `flow/` | ORFS configuration and hook scripts |
| `scripts/` | own checks; `scripts/faults/` plants the faults that show each one failing (`signoff/rsj_faults.toml`) |
| `signoff/` | sign-off configuration, the specification's limits, pending items |
| `doc/` | interface specification, design plan, review table, integration guide |
| `runs/` | run table and records |
| `views/` | committed LEF abstract and Liberty models, written by `make views-update` |
| `tests/cases/` | test inputs that the project writes |

## Open items

- ECO stage: written (`flow/scripts/eco.tcl`, `make eco`) and the source of sign-off's files, but never finished on a layout. Its test on R08 reached detailed routing and was stopped at 17 GB in the first pass to keep memory for R09's routing. Its detailed route is expected to take about an hour at 8 threads and 30 GB or more.
- Setup -3.5 ps at SS (3 endpoints), hold -3.8 ps at FF (plane 2 skid to J0 data), 6 slew pins at SS, after R09's routing (sign-off timing reports). Left to the ECO stage.
- Clock skew: 96.6 ps at SS in `func` against 80 ps (`check_clock_tree.tcl`), from the skid registers that the tree now clocks early so that the input ports need fewer hold buffers (port paths 2,267 against 4,991). The skid registers' early launch also cost 824 hold buffers on the skid to J0 paths. A tree that clocks the skid and J0 registers alike, or the skid registers less early, is the next step.
- Utilization 54.2% on the routed layout, against `check_floorplan.py`'s bar of 54.0%. The hold buffers (5,776 after the tree) are the main growth from placement (50.9%).
- Detailed routing still takes about 2.5 hours at 8 threads (R09 2 h 27 min, R08 2 h 21 min). After the second pass the markers are spread over the tag tables and the counter file, where small gates crowd M2 pin access, not in the macro or port channels. One site of padding changed little.
- Static IR: R09 passes (VDD 1.91%, VSS 1.44%). An own study on R09's placement shows its worst VDD point at two intake clock gates at a row end west of the parent store, and proposes splitting the store's pairs and a 13.5 um edge gap (record R09, section 9); not adopted.
- Timing models: `write_timing_model` leaves out the SDC's derates (flat setup up to 34 ps and hold up to 26 ps above the model at SS) and keeps only the late clock-to-output. The integration guide states the margins a top must add.
- The virus draws the same power as the sustained workload in the parent store, the scoreboards, the clock tree, the registers and the AHB bridge, and less in the top-level glue (0.7 uW); the bench's virus run is unchanged (record R08b, section 8).
- DRC is judged by sign-off on its windows only; stock-block rule families are not judged.
- Mutants: 26 of 30 caught, exactly the bar; the four survivors are explained in `tb/README.rst`.
- The block is about twice the planned cell count (see `runs/r01_trial_synthesis.rst`).
- M8 and M9 carry 33% metal per rail, not the plan's 40% (`doc/design_review.rst`, row D1).
- Gate-level own checks are zero-delay: the scan flush covers shifting only, not capture, and the four-state run covers an idle start only (`scripts/gate/README.rst`).
- The bump reading (each rail at 50 um or a 50 um checkerboard) follows the stricter reading; R09 meets 2.4% under it.
