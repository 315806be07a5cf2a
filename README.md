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

![Globally routed rsj, run R06](runs/images/r06_global_route.png)

**Status: not signed off.** The RTL, testbench, models, constraints and the
flow exist at full size. R06's detailed routing stopped on macro pins that
lay off their M4 tracks (DRT-0255); the macros are now placed on the tracks
and run R07 took the flow again from the floorplan (record
`runs/r07_first_full_pass.rst`). R07's clock tree and global route match
R06's (setup +0.8 ps and hold +3.9 ps after the tree, no routing overflow).
Its detailed routing came down to 137 markers by the sixth pass, all but one
on the clock trunk and H-tree, whose wide-wire rule used widths outside the
kit's width table; the rule is corrected for the next run, which has not
run. There is therefore no routed database, GDS or full sign-off run yet:
routed timing in both modes, DRC, LVS and sign-off's IR drop are open. The
own IR study at the virus power reads 3.16% VSS rise against 2.4% on the
present grid and bump plan, and 2.67% with a reinforced M6 and M7, so the
floorplan does not yet meet static IR drop (see Open items).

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
| Hold at FF | 0 ps | +1.3 ps placed; +3.9 ps after the tree with 5,575 hold buffers (placement parasitics) | R04, R07 | cb19d14, 7145480 |
| Setup at SS, `func`, after the tree | 0 ps | +0.8 ps (flow, placement parasitics; R06 +2.0 ps) | R07 | 7145480 |
| Global route | no overflow | 0 overflow, 26.13% usage, 876,223 um; flow's setup -22.5 ps functional, -50.0 ps on scan enable pins | R07 | 7145480 |
| Clock insertion / skew at SS | < 350 ps / < 80 ps | 311.1 ps / 63.6 ps (placement parasitics; FF 49.4 ps, TT 53.2 ps) | R07 CTS, `check_clock_tree.tcl` | 7145480 |
| Clock pin slew at TT | at most 60 ps (sign-off's ASAP7 bar) | 40.3 ps | R07 CTS, `check_clock_tree.tcl` | 7145480 |
| Utilization | 54% | 48.0% placed, 50.9% after global route (16,821 um2 with macros); 54.05% proposed with the outline above | R04, R06 | cb19d14, dc2d42c |
| SLVT share of instances | at most 28% | 7.4% placed | R04 | cb19d14 |
| Placed cells | about 48,000 (limit 96,000) | 93,750 at 96 slots | R04 | cb19d14 |
| Synthesized cells | | 92,561 at 96 slots (92,623 at 128 before the fixes) | R04, R01 | cb19d14, 4ea5bf7 |
| Static IR drop at virus power | 2.4% (3% at 1.25 times) | 1.71% with an estimated load on the floorplan grid; not yet run by sign-off | R02 | cb19d14 |
| Static IR drop at virus power (own, estimate) | 2.4% | VDD 2.15%, VSS 3.16% at 78.61 mW on the clock-tree database (estimated wires, TT); 2.67% VSS with M6 and M7 reinforced; 1.22% with each rail's bumps at 50 um | R07, `make ir-grid-study` | 0f77dc6 |
| Static IR drop, sustained workload (own, estimate) | map only | VDD 2.33%, VSS 3.17% at 61.56 mW on the clock-tree database (estimated wires, TT) | R06, `make ir-sustained` | cff78a6 |
| RTL line / branch coverage | 90% / 90% | 98.7% / 97.8% | `signoff --only coverage` | c41bef1 |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 | `signoff --only mutants` | c41bef1 |
| Protocol models | no error, no deadlock | pass (538,356 and 85,782 states) | `make model` | e8371ad |
| Scan | 16 + 2 balanced chains | 16 of 1,155 to 1,156 flops, 2 of 44 | R04, `check_floorplan.py` | cb19d14 |
| Scan shift flush (own) | every chain bit-exact | 18 of 18 chains on the clock-tree netlists of R06 and R07 | R07 CTS, `make check-scan-flush` | c1b2181 |
| Control outputs known after reset (own, Icarus) | every one | 16 of 16, on the synthesized netlist and the clock-tree netlists of R05 to R07 | R07 CTS, `make check-xprop` | c1b2181 |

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
| `make cts`, `make route`, `make finish` | clock tree, routing, fill and GDS, with each stage's slack and area in `build/flow/reports/` |
| `make signoff` | the full sign-off run (`build/signoff/full`) and every own check on the final layout: `check_floorplan.py` (utilization, SLVT share, chains), `check_clock_tree.tcl` (insertion, skew, clock slew at every corner and mode), the scan flush and four-state reset simulations (`scripts/gate/README.rst`), and the IR maps of the virus and sustained workloads |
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
| `scripts/` | own checks |
| `signoff/` | sign-off configuration, the specification's limits, pending items |
| `doc/` | interface specification, design plan, review table |
| `runs/` | run table and records |
| `tests/cases/` | test inputs that the project writes |

## Open items

- Detailed routing, the GDS and the full sign-off run in both modes: not reached. R07's detailed routing kept 137 markers on the clock tree nets (widths outside the kit's width table) and was still iterating at the end of this record; the wide-wire rule and the global-route layer adjustments are changed for the next run (commit 80a9fcc), not yet run. Partial sign-off runs on R07 passed: lock, design, size, bench, coverage, mutants, and the early run's sdc, constrained, exceptions and taps on the global-route database.
- Static IR drop: the own run at the virus power on R07's clock-tree database reads 3.16% VSS rise against 2.4%, at the parent store's clock buffers and its word 0 macro in the north-west corner. In the sustained run on R06 split the same way, 70 to 80% of the drop at those points was the spread through M8 and M9 from VSS bumps 50 to 65 um away (runs/r07_first_full_pass.rst, section 3). M6 and M7 reinforced within the kit's width table give 2.67%; each rail's bumps at 50 um (the other reading of the requirement, not the plan's) give 1.22%. The next full run needs the reinforced grid, the parent store's clock buffers out of the channel's top row, and the parent store off the north-west corner, or the bump reading settled.
- The virus IR map script (`make ir-map-virus`) reads sign-off's voltage files, whose header is assumed from OpenROAD's own format until a sign-off run has written one; it fails if the header differs.
- The proposed outline (54.05%) is not yet built; the current core reads 51% after R07's global route.
- R07's setup repair at global route took 1,253 s and ended at -22.5 ps on a functional path (R06: 512 s, scan enable pins only); not analysed.
- Mutants: 26 of 30 caught, exactly the bar; the four survivors are explained in `tb/README.rst`.
- The block is about twice the planned cell count (see `runs/r01_trial_synthesis.rst`).
- M8 and M9 carry 33% metal per rail, not the plan's 40% (`doc/design_review.rst`, row D1).
- Gate-level checks are zero-delay: the scan flush covers shifting only, not capture, and the four-state run covers an idle start only (`scripts/gate/README.rst`).
