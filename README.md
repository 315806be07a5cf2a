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

![Routed rsj, run R08](runs/images/r08_routed.png)

**Status: not signed off.** Run R08 (record `runs/r08_routed_pass.rst`)
took the R07 placement through the clock tree, a clean detailed route (no
violations after six passes, no antenna violations), fill and GDS, and
the first full `signoff run` in both modes ran on it. Layout checks pass:
placement, macros, grid, routing, DRC and LVS on the GDS, parasitics,
corners and power, with lock, design, bench, coverage, mutants, size, sdc,
constrained, exceptions and goals.
Misses, each in `signoff/pending` or below: the final netlist differs from
the synthesized one in 9 registers of the plane 1 tag table, and every
gate-level bench run on it fails (a fault of the scan-reorder script,
found and fixed after the run); setup -38.3 ps at SS and hold
-0.8 ps at FF after routing; 154 slew and one capacitance violation; VSS
drop 2.68% against 2.4% at the parent store; unlisted structure items and
reset crossings, fixed in the configuration after the run. The floorplan
for the next run moves the parent store onto a VSS bump and reinforces M6
and M7 (commit 5c0d345).

**RTL freeze.** The RTL is frozen as of commit cb19d14 (`rtl/` and
`design.json` unchanged since). The runs after it (R04 to R06) called for no
RTL change: the hold-heavy structure was the scan order and the gate feeds,
fixed in the clock-tree stage, and the long tag-table paths seen at global
route were closed by sizing. From now on an RTL change needs a reason from
a report, a review or a failing test, recorded with the change. The outline
proposed for 54% on the final layout is a core of 249.48 x 124.74 um in a
die of 253.80 x 126.90 um (`doc/plan.rst`, section 4.1).

## Targets and measured results

Each figure names the run and the commit that produced it. Run records are
in `runs/`. Placement figures use ideal clocks and placement parasitics.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Response beats per cycle | 4 | 4.000 | bench `+test=virus` and `+test=sustained` | c41bef1 |
| Issues per cycle | 1 | 1.000 | bench `+test=virus` and `+test=sustained` | c41bef1 |
| Completions per cycle | 1 | 1.000 | bench `+test=virus` and `+test=sustained` | c41bef1 |
| Beat to host write port | within 6 cycles | 4 cycles, every beat | bench, all runs | c41bef1 |
| Setup at SS, `func`, placed | WNS >= -55 ps (trial bound), 0 at sign-off | +10.6 ps, TNS 0 | R04 | cb19d14 |
| Hold at FF | 0 ps | -0.8 ps routed, 3 endpoints on scan inputs (sign-off); +1.3 ps placed, +2.8 ps after the tree with 7,258 hold buffers (placement parasitics) | R08, R04 | 4c03ce0, cb19d14 |
| Setup at SS, `func`, after the tree | 0 ps | -4.7 ps (flow, placement parasitics; R07's +0.8 ps credited wires that no legal route has) | R08 | 4c03ce0 |
| Setup at SS, `func`, routed | 0 ps | -38.3 ps, 13 of 37,847 endpoints, -201 ps in all (sign-off, both modes read) | R08 | 4c03ce0 |
| Global route | no overflow | 0 overflow, 26.96% usage, 885,537 um; flow's setup -11.0 ps functional, -21.2 ps on scan enable pins | R08 | 4c03ce0 |
| Detailed routing | no violations | 0 after 6 passes (2 h 21 min at 8 threads), 0 antenna violations | R08 | 4c03ce0 |
| DRC and LVS (sign-off) | clean | DRC pass (kit deck, 76 of 378 windows), LVS 7 of 7, routing 6 of 6 | R08 | 4c03ce0 |
| Final netlist against synthesis and RTL (sign-off equiv, rtl) | proved equal | 9 registers of the plane 1 tag table differ (scan-reorder fault, fixed after the run); rtl also hwN_strb[0] | R08 | 4c03ce0 |
| Gate-level bench (sign-off gatesim) | every run passes | 12 of 24 fail, every run on the final netlist | R08 | 4c03ce0 |
| Slew and capacitance (sign-off electrical) | Liberty and SDC limits | 154 pins over 0.32 ns at SS, 1 output over 23.04 fF | R08 | 4c03ce0 |
| Clock insertion / skew at SS | < 350 ps / < 80 ps | 322.3 ps / 66.0 ps routed and extracted (FF 234.4 / 54.0, TT 262.5 / 57.2) | R08, `check_clock_tree.tcl` | 4c03ce0 |
| Clock pin slew at TT | at most 60 ps (sign-off's ASAP7 bar) | 75.9 ps at u_splitter.gen_request[2].plane_head_q[1], 9 pins over (sign-off clocks and `check_clock_tree.tcl`, routed) | R08 | 4c03ce0 |
| Utilization | 54% | 51.3% routed (cells and taps 14,698 um2, macros 2,247 um2); 54.05% proposed with the outline above | R08, `check_floorplan.py` | 4c03ce0 |
| SLVT share of instances | at most 28% | 8.7% of 103,634 routed | R08, `check_floorplan.py` | 4c03ce0 |
| Placed cells | about 48,000 (limit 96,000) | 93,750 placed at 96 slots; 109,091 routed with the tree and repair | R04, R08 | cb19d14, 4c03ce0 |
| Synthesized cells | | 92,561 at 96 slots (92,623 at 128 before the fixes) | R04, R01 | cb19d14, 4ea5bf7 |
| Static IR drop at virus power (sign-off ir) | 2.4% (3% at 1.25 times) | VSS 2.68% (18.8 mV at parent store word 0), VDD 2.34%; map `runs/images/r08_ir_virus_signoff.png` | R08, `make ir-map-virus` | 4c03ce0 |
| Static IR drop at virus power (own, estimate) | 2.4% | placed databases: VSS 2.67% with the store at the top of the column, 2.04% centred on a VSS bump with M6 and M7 reinforced (adopted for the next run); R07 clock-tree database 3.16% | R08 study, R07 | 5c0d345, 0f77dc6 |
| Static IR drop, sustained workload (own) | map only | VDD 1.99%, VSS 3.05% at 62.40 mW on the routed, extracted database (TT) | R08, `make ir-sustained` | 4c03ce0 |
| RTL line / branch coverage | 90% / 90% | 98.7% / 97.8% | `signoff --only coverage` | c41bef1 |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 | `signoff --only mutants` | c41bef1 |
| Protocol models | no error, no deadlock | pass (538,356 and 85,782 states) | `make model` | e8371ad |
| Scan | 16 + 2 balanced chains | 16 of 1,155 to 1,156 flops, 2 of 44 | R04, `check_floorplan.py` | cb19d14 |
| Scan shift flush (own) | every chain bit-exact | 18 of 18 chains on the final netlist | R08, `make check-scan-flush` | 4c03ce0 |
| Control outputs known after reset (own, Icarus) | every one | 16 of 16 on the final netlist | R08, `make check-xprop` | 4c03ce0 |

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
`signoff run signoff/rsj.toml --only lock,design,bench,coverage,mutants`,
then the flow through global placement, `signoff run --early` on that
database, and `scripts/check_floorplan.py`, which holds the placed design to
the floorplan and scan targets. `.ci/run` installs what it needs and calls
it. From a clean checkout it took 35 minutes with four flow threads, of
which synthesis, floorplan and global placement took 25.

## Building

| Command | Result |
|---|---|
| `make synth`, `make floorplan`, `make place` | ORFS stages under `build/flow/`; a stage is redone when the content of its inputs changes |
| `make synth PARENT_SLOTS=128` | the same block at another slot count, in its own variant folder |
| `make ir-estimate` | estimated-load IR drop on the floorplan grid |
| `make ir-grid-study` | own static IR at the virus bench run's power on the clock-tree database, with the flow's bumps and with bumps of each rail at 50 um (`RSJ_STUDY_PDN` may name a candidate grid script); outside `make signoff` |
| `make check-floorplan` | floorplan, SLVT and scan check on the placed database |
| `make cts`, `make global-route`, `make route`, `make finish` | clock tree, routing, fill and GDS, with each stage's slack and area in `build/flow/reports/` |
| `make eco` | the ECO stage on the routed layout (`flow/scripts/eco.tcl`): repair_design, setup repair in `func`, hold repair, legalization of changed cells, incremental global and detailed routing, antenna check, fill, then the ORFS final report and GDS in the `eco` variant, which sign-off reads |
| `make views` | hand-off views from the database that sign-off reads, under `build/views/`: GDS, LEF abstract, Liberty models at SS, TT and FF, netlist, SPEF, mode SDCs; `make views-update` copies the LEF and Liberty into `views/` |
| `make check-timing-model` | the committed Liberty models against flat timing of the routed block, every port arc within 2 ps |
| `make layout-picture RSJ_RUN=Rnn` | a small picture of the routed block, cells coloured by unit (`build/picture/`) |
| `make ir-virus` | the own IR map of the bench's virus run on the final database, for comparison with sign-off's ir |
| `make signoff` | the ECO stage, the views, the full sign-off run (`build/signoff/full`) and every own check on the final layout: `check_floorplan.py` (utilization, SLVT share, chains), `check_clock_tree.tcl` (insertion, skew, clock slew at every corner and mode), the scan flush and four-state reset simulations (`scripts/gate/README.rst`), the IR maps of the virus and sustained workloads, and the timing-model check |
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

- Final netlist function: sign-off's equiv finds 9 registers of the plane 1 tag table whose next state differs from the synthesized netlist, and every gate-level bench run on the final netlist fails. Cause found: `scan_reorder.tcl` moved a repair buffer that fed both tag-table logic and a chain's scan-out path to the new last register. Fixed after R08 (a shared repeater keeps its input); the fixed script passes equiv on the placed database, the old one reproduces the fault (record r08, section 6). Not yet in a full run.
- Timing after routing: setup -38.3 ps at SS (13 endpoints), hold -0.8 ps at FF (3 scan inputs), 154 slew and one capacitance violation; the flow repairs at global route only. An ECO stage on the routed database (repair_design and repair_timing, then incremental routing) is next.
- Clock pin slew: 75.9 ps at TT against 60 ps on 9 pins behind one leaf (u_splitter.gen_request[2].plane_head_q[1] the worst), in sign-off's clocks check and `check_clock_tree.tcl`; the leaf was not yet examined.
- Static IR drop: sign-off reads VSS 2.68% at the parent store in the north-west corner. The next run's floorplan centres the store on a VSS bump and reinforces M6 and M7 (own estimate 2.04% on a placed database, without the clock tree's power).
- Structure and crossings: the first full run failed on unlisted constant strobe bits, unread inputs and reset crossings (the core domain's registered resets are merged by synthesis); the configuration lists them now with reasons, checked by an `--only` run after R08 (record, section 6).
- `rtl`: hwN_strb[0] is a register without reset and with a constant input in the RTL, which synthesis replaces by a constant; 61 registers unmatched and 5 undecided, not yet analysed.
- DRC ran on 76 of the die's 378 windows, as sign-off draws them; 82,063 markers in 17 rules that stock blocks also break are not judged by sign-off.
- The virus IR map (`make ir-map-virus`) read sign-off's voltage files of R08 as assumed; VDD 2.34% is within 0.06 points of the limit.
- The proposed outline (54.05%) is not yet built; the routed core reads 51.3%.
- Mutants: 26 of 30 caught, exactly the bar; the four survivors are explained in `tb/README.rst`.
- The block is about twice the planned cell count (see `runs/r01_trial_synthesis.rst`).
- M8 and M9 carry 33% metal per rail, not the plan's 40% (`doc/design_review.rst`, row D1).
- Gate-level own checks are zero-delay: the scan flush covers shifting only, not capture, and the four-state run covers an idle start only (`scripts/gate/README.rst`).
