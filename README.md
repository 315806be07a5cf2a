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

![Routed rsj, run R13 of release 1.1 (the layout of R12, rebuilt): macros grey, pins black, M6 to M9 straps red (VDD) and blue (VSS), cells coloured by unit](runs/images/r13_layout.png)

**Status: signed off, release 1.1.** Sign-off's run on run R12 ended SIGNOFF PASS in both modes (`func` and `shift`), and every own check passes. The release run of release 1.1 (run R13, commit 66ce523) rebuilt the block from a fresh clone and ended SIGNOFF PASS with the same figures. Release 1.2 (area and power recovery, made at the global-route stage ahead of the one detailed route) is in progress and not signed off (section "Release 1.2 (in progress)"); the flow on this commit is release 1.2's, and release 1.1 builds from its own commit.

Run R12 (run record R12) is the ECO stage in two
passes on R09's routed database (run record R09: RTL
fixes and the 54% outline, synthesis to a clean route). The first pass
makes early skid clocks later by threshold voltage, removes 1,508 hold
buffers that the extracted layout no longer needs, and repairs setup, slew
and hold. The second pass repairs the hold misses that the first pass's
merged nets showed on their extraction (77 buffers). Sign-off's run on the
second pass reads setup +15.5 ps at SS and hold +0.1 ps at FF in both
modes, and every own check passes on it, utilization at 53.9% among them.
The sign-off run (`signoff run signoff/rsj.toml -j 8 --record`, on the
tree of commit 6c81157, 22:10 to 23:01, beside the own checks and the
timing-model check for its first 20 minutes and the virus IR map) passed
29 checks, with frozen, antenna, levels, faults and record not applicable,
and renewed `runs/signoff.csv`. Release 1.0 is given (section "Release
1.0" below), and release 1.1 (section "Release 1.1").

**RTL changes after the freeze.** The RTL was frozen at commit cb19d14.
Three changes followed, each with its report as the reason (run record
R09, section 2): the walker registers its offer
plane one-hot, one register per tag table (R08's worst setup path ran from
`plane_q` through a fanout of 94); strobe 0 of a beat is a constant without
a register (sign-off's rtl check read the reset-less register as a
constant); the AHB bridge's state register is kept out of Yosys's FSM
re-encoding (the rtl check could not pair the 61 bridge registers that
depend on it). The bench, coverage and mutants were rerun on the changed
RTL. The outline for 54% is frozen from R09 on: core 249.48 x 124.74 um in
a die of 253.80 x 126.90 um.

## Release 1.0

Release 1.0 is run R12's layout (the `eco_hold` variant), with the views
committed at 6c81157, on the tree of commit 98a9e00. Its release run
(`signoff run signoff/rsj.toml -j 8 --release`, 00:18 to 01:37, beside
only the hand check of the planted fault until 00:26) ended
SIGNOFF PASS with 31 checks passed, the seven planted faults and the
comparison with `runs/signoff.csv` among them (record
Release 1.0 of rsj). The first release run had failed only on the
clock-tree fault, whose clean run read R09's clock-tree database; commit
98a9e00 moved it to the final database. The figures below are those of
R12's sign-off run.

## Release 1.1

Release 1.1 is given on commit 66ce523 with run R13 (run record
R13). It is release 1.0's layout with its
hand-off views and records corrected: early timing models beside the late
ones, one labelled IR map a rail and workload, a bench that answers every
surviving mutant, CI timed by part, and stage times that say what ran
beside them (record Release 1.1 of rsj). `make release` runs
`make signoff` with the sign-off run held to the release bars.

R13 is `make release` from a fresh clone of commit 66ce523, in an empty
build folder, at the pinned 8 threads, with no other run on the machine.
The whole target takes longer than one eight-hour session on the machine,
so it ran in two parts on 2026-12-26 with the build folder kept between
them: synthesis through the first ECO pass from 11:35 to 17:03, then the
second ECO pass, the views and the three lanes of `make signoff` from
17:24 to 20:27 (8 h 31 min in all). It rebuilt R09's flow results and
both of R12's ECO passes byte for byte (time stamps aside), and views
equal to the committed ones. Every step passed, and the release run ended
SIGNOFF PASS with 31 checks passed, eight planted faults and the
comparison with `runs/signoff.csv` (27 of 27) among them, with figures
equal to R12's.

## Release 1.2 (in progress)

Release 1.2 takes area and power out of the released layout with a hold
margin, with at most one ECO pass with a detailed route, and should build
clean within six hours; the RTL and the testbench are unchanged (run record
R14). Its goals stand in `signoff/rsj.toml` beside the locked limits.

Measured on the released layout (record R14, section 2): power by class
(clock 16.9, registers 27.3, macros 56.4, logic 21.2 mW at the virus
window), hold buffers by cause (`make hold-causes`: 2,046 on port paths,
976 at the register files' 50 ps hold time, 976 on scan links, 871 on skid
registers, 568 for skew between leaves, none otherwise), and the cause of
release 1.1's second ECO pass: the pass's session had no estimate source,
so the nets that hold-buffer removal merged kept a stale half of their
SPEF network and read up to 58 ps late, where placement estimates arrive
at most 2.2 ps late.

An ECO pass on R09's routed database with the whole recovery was routed
five times in run R14a (record R14, sections 4.1 to 4.5) and never ended
with a routed result: the first three attempts read the wires that
OpenRCX had rewritten in the session (the pass now extracts in a session
of its own), the fourth was stopped for landing, and the fifth, with the
smaller cells and HB delay cells, rerouted as much as a full route and
stopped twice in its third routing pass with DRT-1231 (a pin without
access point) on scan enable pins that it had not touched; the cause
inside the router was not found. A pass that reroutes that much after the
flow's own detailed route cannot bring the clean build under six hours
(record R14, section 7).

The recovery therefore moved ahead of the flow's one detailed route
(commit 799413b, run R14b, record R14, section 4.6): the global-route
stage (`flow/scripts/grt_recover.tcl`) makes every footprint change and
the threshold voltage swaps on global-route parasitics, and after the
route the ECO pass (`make eco`) changes threshold voltages only, on the
extraction, and reroutes nothing. The stage ran through on 2026-12-27
(10:34 to 12:03, 88.6 min at 8 threads) and ends with setup +15.3 ps and
hold +8.0 ps on its parasitics, 103,688 instances and 14,047 um2 of cells
and taps (about 13,907 um2 by sign-off's count). Its detailed route
started at 12:05 and was stopped for landing (its first two passes read 29,828 and 3,350 violations, R13's 30,261 and 3,194, with no DRT-1231). The ECO pass has
run only as a trial on R12's first-pass database. Release 1.2 is not
given: no routed result of the recovery has been signed off, and the
clean build R14 has not run.

| Figure | Release 1.1 (R12) | Goal | Release 1.2 candidate | Run |
|---|---|---|---|---|
| Power at the virus window (`power_mw`) | 121.793 mW | at most 118.1 | not measured on a routed layout; about 116.6 mW for the full recovery: sign-off's 121.8 less the difference that the own estimate read between the released layout (104.2 mW) and trial F2 (99.0), whose changes the global-route stage makes | R14a trial F2 |
| Cell area (`cell_area_um2`) | 14,374.4 um2 | at most 13,943 | not measured on a routed layout; 14,047 um2 of cells and taps at the end of the global-route stage, about 13,907 by sign-off's count (R12: 14,513 with taps, 14,374.4 by sign-off) | R14b global route (799413b) |
| Hold at FF, both modes (`hold_slack_ns`) | +0.128 ps | at least +1 ps | +8.0 ps on global-route parasitics (scan free), which read hold about 6 ps better than the extraction | R14b global route (799413b) |
| Setup at SS (`setup_slack_ns`) | +15.464 ps | at least 0 | +15.3 ps on global-route parasitics (`func`), which read setup about 5 ps worse than the extraction | R14b global route (799413b) |
| ECO passes with a detailed route | 2 | 1 | 0: the flow's one detailed route, and an ECO pass by threshold voltage that reroutes nothing (not yet run on a routed result of this flow) | commit 799413b |
| Clean `make release`, fresh clone, alone, 8 threads | 8 h 31 min (R13) | at most 6 h | not run (R14). Estimated about 6 h 10 min with the global-route stage's 88.6 minutes and R13's other stage times (two trials of a faster hold repair at that stage did not keep the area; record R14, section 7) | R14b, R13 stage times |
| Sustained power and IR maps (own) | 103.38 mW, VDD 1.79%, VSS 1.32% | reported before and after | not measured after | R13 |

## Targets and measured results

The table gives release 1.1's layout (R12, rebuilt as R13); release
1.2's figures stand in its own section until its layout is signed off.
Each figure names the run and the commit that produced it. Run records are
in `runs/`. R09 ran the whole flow from synthesis at commit 117dcbe (flow
inputs) on the RTL of commit 486bec8. R12 ran the two ECO passes of commit
cd2f6ce on R09's routed database, and the sign-off run of commit
6c81157 read the second pass (run record R12, section 4).

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Response beats per cycle | 4 | 4.000 | bench `+test=virus` and `+test=sustained` | cd64a25 |
| Issues per cycle | 1 | 1.000 | bench `+test=virus` and `+test=sustained` | cd64a25 |
| Completions per cycle | 1 | 1.000 | bench `+test=virus` and `+test=sustained` | cd64a25 |
| Beat to host write port | within 6 cycles | 4 cycles, every beat | bench, all 16 runs | cd64a25 |
| Setup at SS, `func`, placed | 0 at sign-off | +3.2 ps, TNS 0 (ideal clocks) | R09 | 117dcbe |
| Global route | no overflow | 0 overflow, 32.0% usage, 916,579 um | R09 | 117dcbe |
| Detailed routing | no violations | 0 after 8 passes (2 h 27 min at 8 threads, beside the own IR study on R09's placement and sign-off's early check for its first 70 minutes), 0 antenna violations | R09 | 117dcbe |
| ECO routing, both passes | no violations | 0 markers, 0 antenna violations; 1 h 07 min with no other run beside it in the build logs and 1 h 04 min with short runs beside its first 12 minutes, at 8 threads, 40.3 GB (R12); the same markers in 1 h 13 min and 1 h 05 min alone on the machine (R13) | R12, R13 | cd2f6ce, 66ce523 |
| Setup at SS, `func`, routed (sign-off slack) | 0 ps | +15.5 ps (R10 -0.8, R09 -3.5, R08 -38.3) | R12 | cd2f6ce |
| Hold at FF, routed (sign-off slack) | 0 ps | +0.1 ps in both modes (R10 +0.7, R09 -3.8) | R12 | cd2f6ce |
| Slew and capacitance (sign-off electrical) | Liberty and SDC limits | pass, 13 of 13 | R12 | cd2f6ce |
| Clock pin slew (own `check_clock_tree.tcl`) | at most 60 ps | 40.9 ps at TT | R12 | cd2f6ce |
| Clock insertion / skew (own `check_clock_tree.tcl`) | < 350 ps / < 80 ps | pass: SS `func` 317.9 / 72.7 ps, SS `shift` 317.9 / 44.8, FF `func` 235.4 / 67.5, FF `shift` 231.3 / 36.4, TT `func` 258.6 / 63.4 | R12 | cd2f6ce |
| Hold buffers | (none) | 5,437 in the final netlist (R11 6,841): 1,508 removed and 237 added by the ECO passes | R12 | cd2f6ce |
| Final netlist against synthesis (sign-off equiv) | proved equal | pass, 6 of 6 | R12 | cd2f6ce |
| Final netlist against the RTL (sign-off rtl) | proved equal | pass, 6 of 6 | R12 | cd2f6ce |
| Gate-level bench, BIST run among them (sign-off gatesim) | every run passes | pass, 24 of 24 on the synthesized and final netlists; BIST register 0x2 (done, no fail), planted stuck bit 0x4006 | R12 | cd2f6ce |
| DRC and LVS (sign-off) | clean | DRC pass (3 of 3, on 68 of 338 windows), routing 6 of 6; LVS pass (7 of 7) | R12 | cd2f6ce |
| Static IR drop at virus power (sign-off ir) | 2.4% | VDD 1.90% (13.31 mV), VSS 1.43% (10.03 mV) at 121.79 mW (R12, and R13 alike); maps of R13 `runs/images/r13_ir_virus_vdd.png` and `r13_ir_virus_vss.png` | R12, R13 | cd2f6ce, 66ce523 |
| Static IR drop, sustained workload (own, method matched to sign-off's) | map only | VDD 1.79%, VSS 1.32% at 103.38 mW (TT, extracted; R12, and R13 alike); maps of R13 `runs/images/r13_ir_sustained_vdd.png` and `r13_ir_sustained_vss.png` | R12, R13 | cd2f6ce, 66ce523 |
| Own IR method against sign-off | agree | 122.33 against 122.57 mW, VDD 2.33 / 2.34%, VSS 2.67 / 2.68% on R08's routed database | R08b | 85bd686 |
| Virus above sustained, by unit (own, `scripts/power_units.py`) | every unit | 121.22 against 103.38 mW; higher in every data-path unit, the registers and the AHB bridge; equal in the clock tree, parent store and synchronizers, lower in top-level glue (4.6 against 4.7 uW); open | R12 | cd64a25 |
| Utilization (`check_floorplan.py`) | 54% | 53.9% routed (cells and taps 14,513 um2, macros 2,247 um2), bar 54.0% | R12 | cd2f6ce |
| Die area (goal) | at most 32,210 um2 | 32,207 um2 (253.80 x 126.90 um) | R09 | 117dcbe |
| SLVT share of instances | at most 28% | 8.1% of 100,714 routed | R12 | cd2f6ce |
| Placed cells | about 48,000 (limit 96,000) | 93,249 placed at 96 slots (taps aside, R09); 105,999 routed (R12) | R09, R12 | 117dcbe, cd2f6ce |
| Synthesized cells | | 91,792 at 96 slots | R09 | 486bec8 |
| RTL line / branch coverage | 90% / 90% | 99.0% / 98.4% (780 of 788 lines, 311 of 316 branches) | `signoff --only lock,design,bench,coverage,mutants` | d496369 |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20; the three survivors (7, 28, 107) change only what the specification leaves free (RSJ Top-Level Testbench, section 6) | `signoff --only lock,design,bench,coverage,mutants` | d496369 |
| Protocol models | no error, no deadlock | pass (538,356 and 85,782 states) | `make model` | e8371ad |
| Scan | 16 + 2 balanced chains | 16 of 1,156 flops, 2 of 41 (`check_floorplan.py`) | R12 | cd2f6ce |
| Scan shift flush (own) | every chain bit-exact | 18 of 18 chains on the final netlist | R12, `make check-scan-flush` | cd2f6ce |
| Control outputs known after reset (own, Icarus) | every one | 16 of 16 on the final netlist | R12, `make check-xprop` | cd2f6ce |
| Timing models against flat timing (own) | within 2 ps | late and early model, 19,136 arcs at each of SS, TT and FF, 0 over; early clock to output up to 359.1 ps below the late one at SS; sign-off's rebuilt check passes on the committed views (7 of 7) | R12, `make check-timing-model` | aa26d9f |

## Tools

The project needs these installed tools: the `signoff` command (the
project's sign-off; only its SIGNOFF PASS counts as signed off),
OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator
5, Icarus Verilog, KLayout, Python 3 with pytest, matplotlib in the Python
that `openroad -python` runs (`/usr/bin/python3 -m pip install
--break-system-packages matplotlib`) for the IR maps, and rumur (Debian
package) for the protocol models.

## Test command

```
make ci
```

It runs the reference model's tests, then
`signoff run signoff/rsj.toml --only lock,design,bench,coverage,mutants`
beside the flow through pin placement (`3_2_place_iop`). On a copy of that
database, `scripts/ci_stitch.tcl` makes the netlist edits of global
placement (buffer removal and port buffers) and stitches the scan chains
with the flow's own hook, without placing again. `signoff run --early` and
`scripts/check_floorplan.py` then read the copy. `.ci/run` installs what it
needs and calls it. Each part prints a line `ci-time PART SECONDS`, and a
table of them ends the log.

The copy's cells stand where placement without ports left them, and it
lacks the buffers and sizes that timing-driven placement adds. On R09's
databases the copy and the flow's `3_3_place_gp.odb` gave the same result
in every early check and every rule of `check_floorplan.py`, with equal
figures except those below. Utilization and the SLVT share are judged
again on the final layout by `make signoff`.

| Figure | Flow's `3_3_place_gp.odb` | CI's copy |
|---|---|---|
| Utilization (at most 54%) | 50.9% | 49.5% |
| SLVT share (at most 28%) | 6.3% of 92,655 cells | 6.7% of 88,312 cells |
| Cells on a row, judged by the tap rule | 92,296 of 93,171 | 87,524 of 88,828 |

The wall times of CI's parts are compared in the next table. The former
figures come from R09's flow logs and from earlier CI logs. The present
ones are two runs of `.ci/run` in a fresh clone with an empty build folder:
one on the tree of commit afb2cea while other runs held the load average
between 4 and 12, and one on the tree of commit 8cdc27b (with the bench of
d496369) alone on the machine and with an empty HOME. The function checks
run beside synthesis, floorplan and pin placement, so they add nothing to
the total.

| Part | With global placement (s) | afb2cea, under load (s) | 8cdc27b, alone (s) |
|---|---|---|---|
| Packages (apt, pip) | not measured | 12 | 7 |
| Model tests | not measured | 4 | 3 |
| Function checks | 516 | 433 | 345 |
| Synthesis | 610 | 486 | 361 |
| Floorplan | 240 | 318 | 228 |
| Placement without ports, pin placement | 122 | 98 | 85 |
| Global placement | 979 | not run | not run |
| `ci_stitch.tcl` | not run | 39 | 36 |
| Early check | about 250 | 190 | 161 |
| `check_floorplan.py` | not measured | 5 | 5 |
| Total | 1,555 | 1,153 | 886 |

Synthesis, which uses one thread, is now the largest part. Alone on the
machine CI took 14 min 46 s against the aim of 20 minutes.

## Building

| Command | Result |
|---|---|
| `make synth`, `make floorplan`, `make place` | ORFS stages under `build/flow/`; a stage is redone when the content of its inputs changes |
| `make synth PARENT_SLOTS=128` | the same block at another slot count, in its own variant folder |
| `make ir-estimate` | estimated-load IR drop on the floorplan grid |
| `make ir-grid-study` | own static IR at the virus bench run's power on the clock-tree database, with the flow's bumps and with bumps of each rail at 50 um (`RSJ_STUDY_PDN` may name a candidate grid script); outside `make signoff` |
| `make check-floorplan` | floorplan, SLVT and scan check on the placed database |
| `make cts`, `make global-route`, `make route` | clock tree, global and detailed routing and fill, with each stage's slack and area in `build/flow/reports/`. The global-route stage makes the power and area recovery on global-route parasitics (`flow/scripts/grt_recover.tcl`, the flow's own repairs there off): leaf clock buffers from SLVT to LVT, skid clock cells later by threshold voltage where the skid registers lead the mean clock arrival by over 40 ps at SS, registers from LVT to RVT where setup allows (and back where their output net would come within 10% of the slew limit), logic cells to their smaller `*xp*` twin where setup keeps 60 ps, every hold buffer of the tree stage removed; then two rounds of design-rule repair, setup repair in `func` (15 ps margin) and hold repair with the HB delay cells (8 ps margin; the last round may spend the setup margin), each closed by legalization and an incremental global route; `route_gate.tcl` then stops the run if functional setup is under -25 ps. `make finish` adds the routed variant's own ORFS final report and GDS, which nothing after it reads (the ECO pass reads `5_route.odb`) |
| `make eco` | the ECO stage on the routed layout (`flow/scripts/eco.tcl`, variant `eco`, which sign-off reads), threshold voltages only, with no cell moved or added and nothing rerouted: it extracts the routed `5_route.odb` in a session of its own, makes skid clock cells later where the extraction still reads a lead over 40 ps, mends setup under 3 ps (`func`) with faster cells where hold keeps 3 ps and hold under 2 ps (scan free) with slower cells where setup keeps 5 ps (`flow/scripts/eco_vt.tcl`), fails if any net changed, and writes the final database, DEF, netlist and extraction; the ORFS GDS step follows |
| `make eco-dry` | the same pass without its results, in `RSJ_DRY_VARIANT` (default `eco_dry`), on the routed database that `RSJ_ECO_SOURCE` names |
| `make hold-causes` | hold buffers of the final layout by cause (`scripts/hold_causes.tcl` and `.py`), in `build/hold_causes` |
| `make views` | hand-off views from the database that sign-off reads, under `build/views/`: GDS, LEF abstract, Liberty models at SS, TT and FF, netlist, SPEF, mode SDCs; `make views-update` copies the LEF and Liberty into `views/` |
| `make check-timing-model` | the committed Liberty models against flat timing of the routed block, every port arc within 2 ps |
| `make layout-picture RSJ_RUN=Rnn` | a small picture of the routed block, cells coloured by unit (`build/picture/`) |
| `make ir-virus` | the own IR map of the bench's virus run on the final database, for comparison with sign-off's ir |
| `scripts/power_units.py NETLIST LABEL=FILE ...` | power by unit and class from per-instance power files (`instances.tsv` of sign-off's power or of the own IR runs); `--more-than A B` fails where run A does not draw more than run B in a unit |
| `make signoff` | the ECO pass, then the views, then three lanes side by side: the full sign-off run (`build/signoff/full`, its log `build/signoff/full.log`) and the virus IR map from its ir output; the timing-model check; the other own checks on the final layout: `check_floorplan.py` (utilization, SLVT share, chains), `check_clock_tree.tcl` (insertion, skew, clock slew at every corner and mode), the scan flush and four-state reset simulations (RSJ Gate-Level Checks), the sustained IR map. It fails unless every step passes and sign-off says SIGNOFF PASS; `build/signoff/make_signoff.log` lists the steps |
| `make check-scan-flush`, `make check-xprop` | the gate-level checks alone, on `RSJ_NETLIST` (default the final netlist) |
| `make model` | the Murphi models (outside CI, about 10 minutes; the run in the build cache took 8 minutes beside a placement run, grid trials and a bench run) |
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
| `scripts/` | own checks; `scripts/faults/` plants the faults that show each one failing (`signoff/rsj_faults.toml`); `scripts/study/` holds the one-off study scripts of run record R14, not part of the flow |
| `signoff/` | sign-off configuration, the specification's limits, pending items |
| `doc/` | interface specification, design plan, review table, integration guide |
| `runs/` | run table and records |
| `views/` | committed LEF abstract and Liberty models, written by `make views-update` |
| `tests/cases/` | test inputs that the project writes |

## Open items

- The whole clean `make release` takes 8 h 31 min at 8 threads alone on the machine (R13), longer than one eight-hour machine session, so a clean build needs two sessions with the build folder kept between them; every stage is stamped by the hash of its inputs, so the second `make release` goes on where the first stopped.
- Hold at FF passes by +0.1 ps in both modes (R12 sign-off). The ECO stage repairs hold to a 1 ps margin on its own session, which reads new nets without parasitics. A top that times the block flat, with its own clock tree and extraction around it, can read the block's inner hold paths a few ps worse than the block alone; that was not measured here, and the margin leaves no room for it.
- Release 1.2 is open: the one-pass ECO has not been routed to its end (four attempts in R14a, the first three lost to the extraction in the pass's session, record R14, section 4), so its power, area, hold and setup are known only from its session before routing and from trials without routing; the goals for power (118.1 mW) and cell area (13,943 um2) stand in `signoff/pending`, and the trials reach them only with the swaps to the platform's barred `*xp*` cells, which are not routed yet. The views, `runs/signoff.csv` and the IR maps are release 1.1's.
- Release 1.1's first ECO pass read hold +1.0 ps where the extraction read -24.8 ps because its session had no estimate source: the nets merged by hold-buffer removal kept a stale half of their SPEF network (record R14, section 2.3). The new pass estimates every changed net from placement; on R12's merged nets such estimates arrived at most 2.2 ps late.
- OpenRCX's `extract_parasitics` rewrites the routed wires of the database in the session (record R14, section 4.3): nothing may route after it in the same session. `repair_timing -recover_power` stopped with a segmentation fault on this design (record R14, section 3, trial B).
- The clean build of release 1.2 (R14) has not run, so the six-hour goal is not measured.
- The virus run does not draw more than the sustained run in every unit: equal in the clock tree (same clock-gate duty), the parent store (macro Liberty power) and the synchronizers, and 0.15 uW less in the top-level glue (`scripts/power_units.py --more-than virus sustained` fails on 5 of 27 units, R12). The virus run was strengthened in the registers, the AHB bridge and the retire pulses (commit cd64a25); making the lanes' tail registers load would need a second window with host ready dropped, not done.
- CI: 886 s alone on the machine and 1,153 s under load, against the aim of 20 minutes. CI no longer runs the flow's timing-driven global placement; the early check and `check_floorplan.py` read a stitched copy of the pin-placed database, on which utilization reads 49.5% against the flow's 50.9% (R09).
- Detailed routing takes 2 h 01 min for the full route and 1 h 13 min and 1 h 05 min for the routes of release 1.1's two ECO passes, alone on the machine (R13), however small the change, since the router's first two passes sweep the whole die; each ECO pass peaks at 40 GB. R13's ECO passes ran up to 9% slower than R12's (88.3 and 80.6 against 81.0 and 76.5 minutes); the cause was not examined (record R13, section 2).
- DRC is judged by sign-off on 68 of 338 windows; 241,995 markers in 15 rule families that stock blocks also break are not judged (R12).
- Timing models: `write_timing_model` leaves out the SDC's derates (flat setup up to 33.9 ps and hold up to 23.2 ps above the model at SS). The early models take the late tables' load dependence, moved by the early-late gap at the bare port, and `check_timing_model.tcl` compares each output at the bare port only, so the early tables at other loads are not compared.
- Mutants: 28 of 30 and 19 of 20 caught. Survivors 7, 28 and 107 are answered by argument, not by a check (RSJ Top-Level Testbench, section 6). The kill of mutant 91 runs `fabric_clk` at 4 ns, slower than the 2 ns of the specification.
- The block is about twice the planned cell count (run record R01).
- M8 and M9 carry 33% metal per rail, not the plan's 40% (RSJ Design Review, row D1).
- Gate-level own checks are zero-delay: the scan flush covers shifting only, not capture, and the four-state run covers an idle start only (RSJ Gate-Level Checks).
- The bump reading (each rail at 50 um or a 50 um checkerboard) follows the stricter reading; R12 meets 2.4% under it.
