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

![Routed rsj, run R10: macros grey, pins black, M6 to M9 straps red (VDD) and blue (VSS), cells coloured by unit](runs/images/r10_layout.png)

**Status: not signed off.** The one sign-off miss is setup at SS: -0.8 ps
on 2 endpoints (`hw1_ready` into lane 1's `hw_data`), in `signoff/pending`.
The sign-off run did not finish: its timing audits (clocks, sdc,
constrained, exceptions) and its goals and record checks did not report,
so there is no verdict, and `runs/signoff.csv` is still R08's. The own
check `check_floorplan.py` fails on utilization, 54.2% against its bar of
54.0%. Every other check that ran passes.

Run R10 (record `runs/r10_eco_stage.rst`) is the first run of the ECO stage,
on R09's routed database (record `runs/r09_closure_pass.rst`: RTL fixes and
the 54% outline, synthesis to a clean route). The stage made plane 1's and
one of plane 2's early skid registers later by threshold voltage, added 136
hold buffers and resized 13 cells, and routed the changes clean. Sign-off
on its results: hold +0.7 ps at FF (R09 -3.8 ps), no slew or capacitance
miss (R09 6 slew pins), equiv, rtl, gatesim (24 of 24, the BIST run among
them), ir (VDD 1.91%, VSS 1.44%), DRC, LVS, rebuilt views and the other
checks pass. The own checks pass except utilization: clock skew 72.8 ps at
SS (R09 96.6 ps against 80), scan flush, four-state reset run, timing
models; both IR maps were made on the final database.

The setup miss comes from the stage, which kept the port budgets that the
constraints had picked before its clock swaps. Commit f368748 reads them
again after the swaps and raises the setup margin. Run R11 ran it on R09's
routed database: on its own extraction setup +13.8 ps at SS, hold +0.1 ps
at FF, no slew or capacitance pin over, routed clean (record R10, section
8). Its final report, views and sign-off had not run at this landing, so
R11 is not signed off. The committed
`flow/scripts/eco.tcl` is R11's, so a clean `make signoff` builds R11, not
R10. At the rate measured in R10, sign-off's audits would need about 5
hours at this size (R10 record, section 4).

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
inputs) on the RTL of commit 486bec8. R10 ran the ECO stage of commit
1ad3f82 on R09's routed database, and its sign-off run read the result
(audits unfinished, section 4 of its record).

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
| ECO stage routing | no violations | 0 after 4 passes (723, 248, 244, 0; 1 h 16 min at 8 threads, 41.8 GB), 0 antenna violations | R10 | 1ad3f82 |
| Setup at SS, `func`, routed (sign-off slack) | 0 ps | -0.8 ps, 2 endpoints from `hw1_ready` (R09 -3.5 ps, R08 -38.3 ps); open | R10 | 1ad3f82 |
| Hold at FF, routed (sign-off slack) | 0 ps | +0.7 ps in both modes (R09 -3.8 ps) | R10 | 1ad3f82 |
| Slew and capacitance (sign-off electrical) | Liberty and SDC limits | pass, worst slew 0.3166 ns against 0.32 ns (R09 6 pins over) | R10 | 1ad3f82 |
| Clock pin slew (sign-off clocks) | at most 60 ps | 40.9 ps at TT (own check; sign-off's clocks check did not report) | R10 | 1ad3f82 |
| Clock insertion / skew (own `check_clock_tree.tcl`) | < 350 ps / < 80 ps | pass: SS `func` 318.1 / 72.8 ps (R09 96.6), SS `shift` 318.1 / 44.7, FF `func` 235.6 / 67.7, FF `shift` 231.5 / 36.4, TT `func` 258.8 / 63.6 ps | R10 | 1ad3f82 |
| Hold buffers after the tree | (none) | 5,776 (R08 7,258); port paths 2,267 (R08 4,991); the ECO stage added 136 | R09, R10 | 117dcbe, 1ad3f82 |
| Final netlist against synthesis (sign-off equiv) | proved equal | pass, 6 of 6 | R10 | 1ad3f82 |
| Final netlist against the RTL (sign-off rtl) | proved equal | pass, 6 of 6 | R10 | 1ad3f82 |
| Gate-level bench, BIST run among them (sign-off gatesim) | every run passes | pass, 24 of 24 on the synthesized and final netlists; BIST register 0x2 (done, no fail) | R10 | 1ad3f82 |
| DRC and LVS (sign-off) | clean | DRC pass (3 of 3, 68 of 338 windows), LVS pass (7 of 7), routing 6 of 6 | R10 | 1ad3f82 |
| Static IR drop at virus power (sign-off ir) | 2.4% | VDD 1.91% (13.37 mV), VSS 1.44% (10.07 mV); map `runs/images/r10_ir_virus_signoff.png` | R10 | 1ad3f82 |
| Static IR drop, sustained workload (own, method matched to sign-off's) | map only | VDD 1.80%, VSS 1.32% at 103.73 mW on the routed, extracted database (TT); map `runs/images/r10_ir_sustained.png` | R10 | 1ad3f82 |
| Own IR method against sign-off | agree | 122.33 against 122.57 mW, VDD 2.33 / 2.34%, VSS 2.67 / 2.68% on R08's routed database | R08b | 85bd686 |
| Utilization (`check_floorplan.py`) | 54% | 54.2% routed (cells and taps 14,616 um2, macros 2,247 um2), over the check's bar of 54.0%; open | R10 | 1ad3f82 |
| Die area (goal) | at most 32,210 um2 | 32,207 um2 (253.80 x 126.90 um) | R09 | 117dcbe |
| SLVT share of instances | at most 28% | 8.0% of 102,121 routed | R10 | 1ad3f82 |
| Placed cells | about 48,000 (limit 96,000) | 93,249 placed at 96 slots (taps aside, R09); 107,414 routed (R10) | R09, R10 | 117dcbe, 1ad3f82 |
| Synthesized cells | | 91,792 at 96 slots | R09 | 486bec8 |
| RTL line / branch coverage | 90% / 90% | 98.7% / 97.8% | `signoff --only coverage` | 486bec8 |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 | `signoff --only mutants` | 486bec8 |
| Protocol models | no error, no deadlock | pass (538,356 and 85,782 states) | `make model` | e8371ad |
| Scan | 16 + 2 balanced chains | 16 of 1,156 flops, 2 of 41 (`check_floorplan.py`) | R09 | 117dcbe |
| Scan shift flush (own) | every chain bit-exact | 18 of 18 chains on the final netlist | R10, `make check-scan-flush` | 1ad3f82 |
| Control outputs known after reset (own, Icarus) | every one | 16 of 16 on the final netlist | R10, `make check-xprop` | 1ad3f82 |
| Timing models against flat timing (own) | within 2 ps | 9,568 arcs at each of SS, TT and FF, 0 over; sign-off's rebuilt check passes on the committed views | R10, `make check-timing-model` | 1ad3f82 |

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
minutes and synthesis, floorplan and global placement about 30; side by
side the target is bounded by the flow. CI's last run with this
arrangement took 2,524 s (42 minutes, installation included), so the aim
of 20 minutes is not met; which part took the rest was not measured.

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

- Setup -0.8 ps at SS on 2 endpoints from `hw1_ready` (R10 sign-off): the ECO stage kept the port budgets picked before its clock swaps. Fixed in commit f368748 (constraints read again after the swaps, 15 ps margin); R11's stage reads +13.8 ps setup and +0.1 ps hold, not yet read by sign-off.
- Sign-off's timing audits (clocks, sdc, constrained, exceptions) and its goals and record checks have not reported on R09 or R10: the audits' second port census ran at about 5 seconds a port (3,330 ports, about 4.6 hours), so both runs were stopped unfinished. The clocks check's bound on port registers (5% of the period from the mean arrival) is therefore not yet read by sign-off; the ECO stage's own figures put every skid register within 40 ps of the mean at SS.
- Utilization 54.2% on the routed layout (R10), against `check_floorplan.py`'s bar of 54.0%. The hold buffers (5,776 after the tree, 136 more in the ECO stage) are the main growth from placement (50.9%). Hold buffers with large hold slack (about 2,000 above 30 ps on R09's routed database) were counted but not removed.
- The ECO stage's detailed routing reads every net's guides and sweeps the whole die in its first two passes, so even a small change costs about 75 minutes and 42 GB at 8 threads.
- Detailed routing still takes about 2.5 hours at 8 threads (R09 2 h 27 min, R08 2 h 21 min). After the second pass the markers are spread over the tag tables and the counter file, where small gates crowd M2 pin access, not in the macro or port channels. One site of padding changed little.
- Static IR: R09 and R10 pass (VDD 1.91%, VSS 1.44%). An own study on R09's placement shows its worst VDD point at two intake clock gates at a row end west of the parent store, and proposes splitting the store's pairs and a 13.5 um edge gap (record R09, section 9); not adopted.
- Timing models: `write_timing_model` leaves out the SDC's derates (flat setup up to 34 ps and hold up to 26 ps above the model at SS) and keeps only the late clock-to-output. The integration guide states the margins a top must add.
- The virus draws the same power as the sustained workload in the parent store, the scoreboards, the clock tree, the registers and the AHB bridge, and less in the top-level glue (0.7 uW); the bench's virus run is unchanged (record R08b, section 8).
- DRC is judged by sign-off on its windows only; stock-block rule families are not judged.
- Mutants: 26 of 30 caught, exactly the bar; the four survivors are explained in `tb/README.rst`.
- The block is about twice the planned cell count (see `runs/r01_trial_synthesis.rst`).
- M8 and M9 carry 33% metal per rail, not the plan's 40% (`doc/design_review.rst`, row D1).
- Gate-level own checks are zero-delay: the scan flush covers shifting only, not capture, and the four-state run covers an idle start only (`scripts/gate/README.rst`).
- The bump reading (each rail at 50 um or a 50 um checkerboard) follows the stricter reading; R10 meets 2.4% under it.
