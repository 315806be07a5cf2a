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

![Routed rsj, run R17, the signed-off layout of the present RTL: macros grey, pins black, M6 to M9 straps red (VDD) and blue (VSS), cells coloured by unit](runs/images/r17_layout.png)

**Status: the present RTL is signed off (SIGNOFF PASS in both modes, `func` and `shift`).** Run R17 (run record R17) is the layout of the present RTL: R16's placement and clock tree (RTL of commit cd0f414, tree stage of commit a3f5cb8), the global-route stage with a fanout bound of 64 loads (commit 9fac466), one detailed route with no violation, and the ECO pass of commit 02f7e80, which changes threshold voltages only. Sign-off on it (`make signoff RSJ_SIGNOFF_FLAGS=--record`, 2026-12-29, tree of commit 02f7e80) ends SIGNOFF PASS: 30 checks passed, `[frozen]` and the eight goals among them, with antenna, levels, faults and record not applicable; it renewed `runs/signoff.csv`. Setup is +6.1 ps at SS and hold +2.0 ps at FF in both modes, no pin is over a slew limit (R16's one miss, a net of 111 loads, is gone with the fanout bound), cell area 13,905 um2 against the goal of 13,943, power 117.60 mW against 118.1, IR drop VDD 1.60% and VSS 1.83% against 2.4%; every own check passes, the clock-tree check (322.5 ps insertion, 70.8 ps skew at SS) among them. The committed views come from R17. A fresh clone with an empty build folder, on a machine without matplotlib, rebuilt R17 on 2026-12-29: `make eco` (tree of commit 66b6ef1, 2 h 35 min at 8 threads), then `make signoff` (tree of commit e7d4a53, whose changes touch no stage input, 47 min), which installed matplotlib itself, passed all ten steps and ended SIGNOFF PASS with every figure equal to R17's (run record R17, section 7). The earlier signed-off layouts are of the RTL before commit 97bf201, which has the two data faults that commit mends (section "RTL change after sign-off (run R15)"): release 1.1's R12 (builds from commit 66ce523) and release 1.2's former candidate R14b. Release 1.2 has not been given; `make release` has not run on this flow (section "Open items").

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
RTL. Commit 97bf201 then mended the two data faults of section "RTL change
after sign-off (run R15)", and the bench, coverage and mutants were rerun
on it. The outline for 54% is frozen from R09 on: core 249.48 x 124.74 um in
a die of 253.80 x 126.90 um.

## RTL change after sign-off (run R15)

Two faults of the signed-off RTL could write wrong data (run record R15,
section 2). A plane's 8-bit generation rose at every fence and wrapped, so
a beat held back since the first of 256 fences was written into another
read's host buffer; the generation now rises only at a drain in which tags
become pending and never wraps, and a plane whose generation 255 is spent
stays fenced until a core reset. A fabric reset cleared the bridge's held
request word while the core half could still take it, so a cut write of
BEAT_LIMIT_1 could land in CONTROL; a fabric reset alone now leaves the
word and its toggle unchanged. Commit 97bf201 holds both mends, the bench
cases that fail before them (planeloss run) and the new own check `make
check-bridge-reset` (Icarus, crossing reads skewed within 1,111 ps). The
mends were reviewed in the way the design review asks (RSJ Design Review,
rows L1 to L3). The build cache of R14b was gone, so no routed database
was left for an ECO, and run R15 laid the block out again from synthesis
with the flow of commit 6b35c23 (04:00 to 06:29, 2 h 29 min through the
first ECO pass at 8 threads). The ECO pass then gained a slew step
(commit 1e63205) for ten pins over the slew limit, and the views were
rebuilt from R15. Setup and hold pass at +8.4 ps and +1.9 ps on the
ECO pass's extraction. One branch of the tree in the west hangs three
leaf buffers 38 um from their driver, which puts the walker's and the
intake's registers up to 118 ps after the earliest register at SS, and
the cell area is over release 1.2's goal (record R15, sections 4.4 and
6). Run R16 mends both (record R16): its tree keeps branches off the
register files, and its cell area is 13,823 um2. The bridge's request
registers now load on an enable written from the state and the
synchronized signals alone (commit cd0f414), which took sign-off's
excepted endpoints from R15's 408 back to 300.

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
extraction, and reroutes nothing. R14b's stage (88.6 min at 8 threads)
ended at setup +15.3 ps and hold +8.0 ps on its parasitics; its detailed
route (2 h 11 min) ended with no violation. The extraction read setup
+1.4 ps and hold -4.6 ps (its clock tree 30 ps faster at SS than global
route's estimate, and the spread of that between registers a few ps of
skew), and threshold voltages on the data paths mended none of the 11
short endpoints, so the ECO pass gained a clock step (commit 6b35c23):
the clock buffer at the endpoint one step faster, or at the launching
register one step slower, where every register that the buffer clocks
keeps its setup and hold margins. Seven clock buffers took hold to
+2.1 ps. Sign-off (2026-12-27, 17:46 to 18:45, `make signoff
RSJ_SIGNOFF_FLAGS=--record`) ended SIGNOFF PASS with 30 checks passed,
`[frozen]` (logic, placement, pins and outline of the routed database)
and the eight goals among them, and every own check passed; the views
and `runs/signoff.csv` were renewed from it. A release run on the same
cached build (`signoff run signoff/rsj.toml --release`, 18:54 to 19:55,
commit f62d4ed) ended SIGNOFF PASS with 32 checks passed, the eight
planted faults (10.0 min, R13 23.0) and the comparison with the new
`runs/signoff.csv` (27 of 27) among them; it is not the clean build R14.

Commit 6b35c23 also changes the global-route stage for the clean build:
it removes only the tree stage's hold buffers that global-route
parasitics read as spare by 8 ps and turns the rest into HB1xp67 cells,
which took the stage from 88.6 to about 52 minutes in a trial without
routing (cell area 13,928.7 um2 there, against R14b's 13,907.8). That
stage has not been routed, so R14 builds a layout other than R14b's.

Release 1.2 was not given, and its former candidate R14b is of the RTL
before commit 97bf201. R17, the layout of the present RTL, meets every
goal below that it measures and is signed off (section "Status"; record
R17, section 5); the release run itself has not been made.

| Figure | Release 1.1 (R12) | Goal | Release 1.2 candidate (R14b) | Present RTL (R17, signed off) |
|---|---|---|---|---|
| Power at the virus window (`power_mw`) | 121.793 mW | at most 118.1 | 116.691 mW (sign-off, 6b35c23) | 117.60 mW (sign-off, 02f7e80) |
| Cell area (`cell_area_um2`) | 14,374.4 um2 | at most 13,943 | 13,907.8 um2 (sign-off, 6b35c23) | 13,905 um2 (sign-off, 02f7e80; R16 13,823 before the fanout bound) |
| Hold at FF, both modes (`hold_slack_ns`) | +0.128 ps | at least +1 ps | +2.123 ps (sign-off, 6b35c23) | +2.02 ps (sign-off, 02f7e80) |
| Setup at SS (`setup_slack_ns`) | +15.464 ps | at least 0 | +7.058 ps (sign-off, 6b35c23) | +6.132 ps (sign-off, 02f7e80) |
| ECO passes with a detailed route | 2 | 1 | 0: the flow's one detailed route, then an ECO pass by threshold voltage that reroutes nothing (sign-off's `[frozen]` passed) | 0, as R14b (`[frozen]` passed); R16's split stage, a routed ECO, was tried and not used (record R16, section 6.3) |
| Clean `make release`, fresh clone, alone, 8 threads | 8 h 31 min (R13) | at most 6 h | not run (R14). Estimated about 5 h 15 min with commit 6b35c23's global-route stage, and 5 h 50 min with R14b's (record R14, section 7) | not run as `make release`; `make eco` and `make signoff` from a fresh clone, without the release bars and planted faults, took 3 h 22 min at 8 threads (2 h 35 min and 47 min, commit e7d4a53, record R17, section 7) |
| Sustained power and IR maps (own) | 103.38 mW, VDD 1.79%, VSS 1.32% | reported before and after | 99.57 mW, VDD 1.61%, VSS 1.29%; virus (sign-off) VDD 1.70%, VSS 1.39% at 116.69 mW | 100.01 mW, VDD 1.53%, VSS 1.73%; virus (sign-off) VDD 1.60%, VSS 1.83% at 117.60 mW (R17) |
| Hold cells | 5,437 BUFx2 | (none) | 3,024 HB cells (`make hold-causes`: 1,463 on port paths, 381 at the register files, 590 on scan links, 369 on skid registers, 221 for skew) | 4,464 HB cells (2,783 HB1xp67, 1,681 HB4xp67, R17); `make hold-causes` not run |

## Targets and measured results

Rows of the routed layout give R17, the signed-off layout of the present
RTL (run record R17, section 5), with earlier runs in brackets; rows that
R17 did not measure keep the run that did. Each figure names the run and
the commit of the tree that produced it: R17's placement and tree are
R16's (flow inputs of commits cd0f414 and a3f5cb8), its global and
detailed route ran on those of commit 9fac466, and its ECO pass and
sign-off on those of commit 02f7e80. Run records are in `runs/`. R12 ran the two ECO passes of commit cd2f6ce
on R09's routed database (run record R12, section 4).

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Response beats per cycle | 4 | 4.000 | bench `+test=virus` and `+test=sustained`, R17's sign-off run | 02f7e80 |
| Issues per cycle | 1 | 1.000 | bench `+test=virus` and `+test=sustained`, R17's sign-off run | 02f7e80 |
| Completions per cycle | 1 | 1.000 | bench `+test=virus` and `+test=sustained`, R17's sign-off run | 02f7e80 |
| Beat to host write port | within 6 cycles | presented 4 cycles after the plane handshake at most (FIGURE rsp_to_host_latency_max); the bench does not time beats from a fence until the walker is quiet, where a walker read of the scoreboard stalls the lane and up to 6 are allowed | bench `+test=sustained`, `virus` and `backpressure`, R17's sign-off run | 02f7e80 |
| Setup at SS, `func`, placed | 0 at sign-off | +32.4 ps, ideal clocks (R15 +16.2) | R16 | cd0f414 |
| Global route | no overflow | 0 overflow, 32.6% usage, 931,911 um before the stage's repairs (R15 34.5%, 983,875 um) | R16 | 7b74c0e |
| Detailed routing | no violations | 0 after 8 passes (1 h 04 min at 8 threads, alone on the machine, 37.6 GB; R16 1 h 07 min), 735,909 um (R16 732,593) | R17 | 9fac466 |
| ECO routing | no violations | no routed ECO in R17's layout; R16's split stage's incremental route (tried) ended with 213 markers (record R16, section 6.3). R12's two routed passes: 0 markers, 0 antenna violations, 1 h 07 and 1 h 04 min at 8 threads (R13 1 h 13 and 1 h 05 min alone) | R17, R16, R12, R13 | 02f7e80, edc7f30, cd2f6ce, 66ce523 |
| Setup at SS, `func`, routed (sign-off slack) | 0 ps | +6.1 ps (R16 +9.9, R15 +8.3, R14b +7.1, R12 +15.5) | R17 | 02f7e80 |
| Hold at FF, routed (sign-off slack) | 0 ps | +2.0 ps in both modes (R16 +1.9, R15 +1.9, R14b +2.1, R12 +0.1); the first ECO pass of R17 left +0.5 ps, under the goal of 1 ps (record R17, section 4.2) | R17 | 02f7e80 |
| Slew and capacitance (sign-off electrical) | Liberty and SDC limits | pass, 13 of 13, in both modes (R16 fail: 41 loads of one net of 111 loads up to 352.3 ps at FF against 320 ps) | R17 | 02f7e80 |
| Clock pin slew (own `check_clock_tree.tcl`) | at most 60 ps | 40.6 ps at TT (R16 45.0, R15 57.2) | R17 | 02f7e80 |
| Clock insertion / skew (own `check_clock_tree.tcl`) | < 350 ps / < 80 ps | pass: SS `func` 322.5 / 70.8 ps, SS `shift` 322.5 / 41.2, FF `func` 235.1 / 63.1, FF `shift` 235.1 / 36.6, TT `func` 263.5 / 63.6 (R16 322.4 / 70.0 at SS `func`; R15 fail, 369.1 / 117.6); sign-off's port skew of core_clk 33.5 ps against 55.6 ps (R16 34.4, R15 71.3) | R17 | 02f7e80 |
| Hold buffers | (none) | 4,464 HB delay cells in the final netlist (R16 4,454, R15 4,983, R14b 3,024, R12 5,437 BUFx2) | R17 | 02f7e80 |
| Final netlist against synthesis (sign-off equiv) | proved equal | pass, 6 of 6 | R17 | 02f7e80 |
| Final netlist against the RTL (sign-off rtl) | proved equal | pass, 6 of 6 | R17 | 02f7e80 |
| Gate-level bench, BIST run among them (sign-off gatesim) | every run passes | pass, 24 of 24 on the synthesized and final netlists (R17); BIST register 0x2 (done, no fail), planted stuck bit 0x4006 read on R12 | R17, R12 | 02f7e80, cd2f6ce |
| DRC and LVS (sign-off) | clean | DRC pass (3 of 3, on 68 of 338 windows), routing 6 of 6; LVS pass (7 of 7) | R17 | 02f7e80 |
| Static IR drop at virus power (sign-off ir) | 2.4% | VDD 1.60% (11.18 mV), VSS 1.83% (12.80 mV) at 117.60 mW (R16 1.60% and 1.84% at 117.41 mW); maps `runs/images/r17_ir_virus_vdd.png` and `r17_ir_virus_vss.png` | R17 | 02f7e80 |
| Static IR drop, sustained workload (own, method matched to sign-off's) | map only | VDD 1.53%, VSS 1.73% at 100.01 mW (TT, extracted; R16 1.53% and 1.74% at 99.93 mW); maps `runs/images/r17_ir_sustained_vdd.png` and `r17_ir_sustained_vss.png` | R17 | 02f7e80 |
| Own IR method against sign-off | agree | 122.33 against 122.57 mW, VDD 2.33 / 2.34%, VSS 2.67 / 2.68% on R08's routed database | R08b | 85bd686 |
| Virus above sustained, by unit (own, `scripts/power_units.py`) | every unit | fails on 3 of 27 units: the clock tree (14.890 against 14.893 mW) and both reset synchronizers, by under 3 uW; higher in every data-path unit (sign-off's per-instance power against the sustained run, 117.60 against 100.01 mW; R16 the same 3 units, R14b 5 of 27); open | R17 | 02f7e80 |
| Utilization (`check_floorplan.py`) | 54% | 52.4% routed (cells and taps 14,045 um2, macros 2,247 um2; R16 52.1%), bar 54.0% | R17 | 02f7e80 |
| Die area (goal) | at most 32,210 um2 | 32,207 um2 (253.80 x 126.90 um) | R09 | 117dcbe |
| SLVT share of instances | at most 28% | 17.5% of 101,051 cells (`check_floorplan.py`; R16 17.1%) | R17 | 02f7e80 |
| Placed cells | about 48,000 (limit 96,000) | 93,982 placed at 96 slots (R16's placement); 106,344 instances routed, fill aside, and 101,567 in sign-off's count (R16 105,967) | R17 | cd0f414, 02f7e80 |
| Synthesized cells | | 93,048 at 96 slots in sign-off's count (R15 93,354) | R16 | cd0f414 |
| RTL line / branch coverage | 90% / 90% | 99.0% / 98.4% | R17's sign-off run | 02f7e80 |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20; the three survivors (7, 17, 28) change only what no port or register can show (RSJ Top-Level Testbench, section 6) | R17's sign-off run | 02f7e80 |
| Protocol models | no error, no deadlock | pass, 9 of 9 configurations as expected (538,356 and 85,782 states), with the generation rule in the design; the models are unchanged since their commit | `make model`, 2026-12-28 | e8371ad |
| Scan | 16 + 2 balanced chains | 16 of 1,156 to 1,157 flops, 2 of 41 (`check_floorplan.py`) | R17 | 02f7e80 |
| Scan shift flush (own) | every chain bit-exact | 18 of 18 chains on the final netlist (18,582 registers) | R17, `make check-scan-flush` | 02f7e80 |
| Control outputs known after reset (own, Icarus) | every one | pass on the final netlist | R17, `make check-xprop` | 02f7e80 |
| Timing models against flat timing (own) | within 2 ps | late and early model at SS, TT and FF, pass on R17's views; sign-off's rebuilt check passes on the committed views (7 of 7, after `make views-update`) | R17, `make check-timing-model` | 02f7e80 |
| Register write cut by a fabric reset (own `make check-bridge-reset`) | whole or not at all | pass, 756 trials (22 fail on the bridge before commit 97bf201) | R17's make signoff | 02f7e80 |

## Tools

The project needs these installed tools: the `signoff` command (the
project's sign-off; only its SIGNOFF PASS counts as signed off),
OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator
5, Icarus Verilog, KLayout, Python 3 with pytest, and rumur (Debian package)
for the protocol models. The IR maps need matplotlib 3.11.2 in the Python
that `openroad -python` embeds (the system's Python 3.13). `make tools`
installs it there with that Python's pip when it is missing, and checks it
otherwise. `make signoff` runs it before the flow, and `.ci/run` runs it
among its installs, so a machine that cannot reach PyPI fails at the start.

## Test command

```
make ci
```

It runs the reference model's tests and the IR map script's tests
(`flow/tests`, which draw both rail maps from small inputs under `openroad
-python`, as `make signoff` does, and fail on a short voltage row), then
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
| `make cts`, `make global-route`, `make route` | clock tree, global and detailed routing and fill, with each stage's slack and area in `build/flow/reports/`. The global-route stage makes the power and area recovery on global-route parasitics (`flow/scripts/grt_recover.tcl`, the flow's own repairs there off): leaf clock buffers from SLVT to LVT, skid clock cells later by threshold voltage where the skid registers lead the mean clock arrival by over 40 ps at SS, registers from LVT to RVT where setup allows (and back where their output net would come within 10% of the slew limit), logic cells to their smaller `*xp*` twin where setup keeps 60 ps, the tree stage's hold buffers that global route reads as spare by 8 ps removed and the rest swapped to HB1xp67; then two rounds of design-rule repair (signal nets of more than 64 loads buffered, a bound that R16's flow did not have), setup repair in `func` (15 ps margin) and hold repair with the HB delay cells (8 ps margin; the last round may spend the setup margin), each closed by legalization and an incremental global route; `route_gate.tcl` then stops the run if functional setup is under -25 ps. `make finish` adds the routed variant's own ORFS final report and GDS, which nothing after it reads (the ECO pass reads `5_route.odb`) |
| `make eco` | the ECO stage on the routed layout (`flow/scripts/eco.tcl`, variant `eco`, which sign-off reads), threshold voltages only, with no cell moved or added and nothing rerouted: it extracts the routed `5_route.odb` in a session of its own, makes skid clock cells later where the extraction still reads a lead over 40 ps, mends setup under 3 ps (`func`) with faster cells where hold keeps 3 ps, slew over the limit by a faster driver where hold keeps 3 ps, and hold under 2 ps (scan free) with slower cells where setup keeps 5 ps, then what is still short of hold by the clock buffers at the path's ends, faster at the capture end and slower at the launch end of each of the endpoint's earliest paths in turn, where every register that the buffer clocks keeps its margins (`flow/scripts/eco_vt.tcl`), with a second such round for the endpoints that are under 2 ps once the step has ended, fails if any net changed, and writes the final database, DEF, netlist and extraction; the ORFS GDS step follows |
| `make eco-dry` | the same pass without its results, in `RSJ_DRY_VARIANT` (default `eco_dry`), on the routed database that `RSJ_ECO_SOURCE` names |
| `make route-split` | the split stage on the routed layout (`flow/scripts/route_split.tcl`, variant `split`): each signal net with more than 16 loads and a load over its slew limit on the extraction gets a copy of its driving buffer for its far half, and the changed nets are routed incrementally; tried on R16, where its route did not complete (record R16, section 6.3); neither `make eco` nor `make signoff` reads it |
| `make hold-causes` | hold buffers of the final layout by cause (`scripts/hold_causes.tcl` and `.py`), in `build/hold_causes` |
| `make views` | hand-off views from the database that sign-off reads, under `build/views/`: GDS, LEF abstract, Liberty models at SS, TT and FF, netlist, SPEF, mode SDCs; `make views-update` copies the LEF and Liberty into `views/` |
| `make check-timing-model` | the committed Liberty models against flat timing of the routed block, every port arc within 2 ps |
| `make layout-picture RSJ_RUN=Rnn` | a small picture of the routed block, cells coloured by unit (`build/picture/`) |
| `make ir-virus` | the own IR map of the bench's virus run on the final database, for comparison with sign-off's ir |
| `scripts/power_units.py NETLIST LABEL=FILE ...` | power by unit and class from per-instance power files (`instances.tsv` of sign-off's power or of the own IR runs); `--more-than A B` fails where run A does not draw more than run B in a unit |
| `make signoff` | `make tools`, the ECO pass, then the views, then three lanes side by side: the full sign-off run (`build/signoff/full`, its log `build/signoff/full.log`) and the virus IR map from its ir output; the timing-model check; the other own checks on the final layout: `check_floorplan.py` (utilization, SLVT share, chains), `check_clock_tree.tcl` (insertion, skew, clock slew at every corner and mode), the scan flush and four-state reset simulations (RSJ Gate-Level Checks), the bridge's fabric-reset check, the sustained IR map. It fails unless every step passes and sign-off says SIGNOFF PASS; `build/signoff/make_signoff.log` lists the steps |
| `make check-scan-flush`, `make check-xprop` | the gate-level checks alone, on `RSJ_NETLIST` (default the final netlist) |
| `make check-bridge-reset` | the AHB bridge alone in Icarus, with the core half's reads of the fabric domain skewed within the 1,111 ps bound and a register write cut by a fabric reset around its request edge (`tb/bridge/`); `RSJ_BRIDGE_SOURCE` names another bridge source |
| `make model` | the Murphi models (outside CI, about 10 minutes; the run in the build cache took 8 minutes beside a placement run, grid trials and a bench run) |
| `make model-test`, `make vectors` | reference-model tests, directed vectors for the bench |
| `make tools` | matplotlib for the IR maps in the Python that `openroad -python` embeds, installed when missing |
| `make map-test` | the IR map script's tests under `openroad -python` (after `make tools`) |

`build/` is a link to a cache folder on the development machine and is not
committed; a clean checkout rebuilds everything from committed files.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | top-level testbench, the macro model, and the bridge's fabric-reset bench (`tb/bridge/`) |
| `model/` | Python reference model, directed-vector generator, Murphi models |
| `constraints/` | SDC of the `func` and `shift` modes and of the flow |
| `flow/` | ORFS configuration and hook scripts |
| `scripts/` | own checks; `scripts/faults/` plants the faults that show each one failing (`signoff/rsj_faults.toml`); `scripts/study/` holds the one-off study scripts of run records R14, R15 and R16 and the intake depth and lifetime probes of the RSJ Design Plan, section 1 (`run_probes.sh`), not part of the flow |
| `signoff/` | sign-off configuration, the specification's limits, pending items |
| `doc/` | interface specification, design plan, review table, integration guide |
| `runs/` | run table and records |
| `views/` | committed LEF abstract and Liberty models, written by `make views-update` |
| `tests/cases/` | test inputs that the project writes |

## Open items

- R17's own build ran in the working tree from the build cache across sessions. A fresh clone rebuilt it with `make eco` and `make signoff` in 3 h 22 min at 8 threads, SIGNOFF PASS with R17's figures (record R17, section 7). `make release`, which adds the release bars and the eight planted faults, has not run on this flow, so the six-hour goal of a clean release is not measured as such and release 1.2 has not been given.
- R16's one sign-off miss, the slew of a net of 111 loads wired pin to pin by the detailed router, was mended at its source: the global-route stage bounds the fanout of its design-rule repair at 64 loads (commit 9fac466). The split stage (`make route-split`, `flow/scripts/route_split.tcl`), a routed ECO tried on R16 whose incremental detailed route ended with 213 spacing markers on clock nets, stays in the tree and runs at commit 086a9f2's flow on R16's routed database; neither `make eco`, `make signoff` nor CI reads it (record R16, section 6.3).
- Hold at FF passes by +2.0 ps in both modes on R17 (R16 +1.9, R15 +1.9, R14b +2.1, R12 +0.1 ps). A top that times the block flat, with its own clock tree and extraction around it, can read the block's inner hold paths a few ps worse than the block alone; that was not measured here, and the margin may not cover it.
- Release 1.1's clean `make release` took 8 h 31 min at 8 threads alone on the machine (R13), on its own flow. Every stage is stamped by the hash of its inputs, so a build stopped by the end of a machine session goes on where it stopped.
- The global-route parasitics read the clock tree 30 ps later at SS than the extraction (R14b), and the spread of that between registers costs a few ps of skew after the route; the ECO pass's clock step mended the 11 endpoints it left short, and the cause was not examined (record R14, section 4.6.5).
- Release 1.1's first ECO pass read hold +1.0 ps where the extraction read -24.8 ps because its session had no estimate source: the nets merged by hold-buffer removal kept a stale half of their SPEF network (record R14, section 2.3). The new pass estimates every changed net from placement; on R12's merged nets such estimates arrived at most 2.2 ps late.
- OpenRCX's `extract_parasitics` rewrites the routed wires of the database in the session (record R14, section 4.3): nothing may route after it in the same session. `repair_timing -recover_power` stopped with a segmentation fault on this design (record R14, section 3, trial B).
- The virus run does not draw more than the sustained run in every unit: a few uW less in the clock tree (same clock-gate duty) and both reset synchronizers (`scripts/power_units.py --more-than virus sustained` fails on 3 of 27 units on R17 and R16, 5 on R14b and R12). The virus run was strengthened in the registers, the AHB bridge and the retire pulses (commit cd64a25); making the lanes' tail registers load would need a second window with host ready dropped, not done.
- CI: 608 s for `.ci/run` in a fresh clone of commit e7d4a53 with an empty HOME and build folder, beside the clean rebuild's placement and clock tree (earlier 491 s alone at commit 9c114d8, 886 s alone and 1,153 s under load), against the aim of 20 minutes. CI no longer runs the flow's timing-driven global placement; the early check and `check_floorplan.py` read a stitched copy of the pin-placed database, on which utilization reads 49.5% against the flow's 50.9% (R09).
- Detailed routing takes 2 h 01 min for the full route and 1 h 13 min and 1 h 05 min for the routes of release 1.1's two ECO passes, alone on the machine (R13), however small the change, since the router's first two passes sweep the whole die; each ECO pass peaks at 40 GB. R13's ECO passes ran up to 9% slower than R12's (88.3 and 80.6 against 81.0 and 76.5 minutes); the cause was not examined (record R13, section 2).
- DRC is judged by sign-off on 68 of 338 windows; 244,225 markers in 17 rule families that stock blocks also break are not judged (R17; R16 243,493, R12 241,995 in 15).
- Timing models: `write_timing_model` leaves out the SDC's derates (flat setup up to 37.1 ps and hold up to 28.6 ps above the model at SS, R16). The early models take the late tables' load dependence, moved by the early-late gap at the bare port, and `check_timing_model.tcl` compares each output at the bare port only, so the early tables at other loads are not compared.
- Mutants: 27 of 30 and 20 of 20 caught. Survivors 7, 17 and 28 are answered by argument, not by a check (RSJ Top-Level Testbench, section 6). The walker fault of `rsj_walker.sv` line 156 (`plane_q - 2'd1` for `plane_q + 2'd1`), outside the draw, is caught by the planeloss run's walker visit order scenario (RSJ Top-Level Testbench, section 6.3); the walker's first visit after a return to service and its order after a dropped copy are not checked. The kill of mutant 91 runs `fabric_clk` at 4 ns, slower than the 2 ns of the specification.
- The Murphi models model a fence as dropping every beat on its plane for good, which the RTL now makes true, and leave out the generation's value; a spent plane is modelled only as a plane that stays down. They passed 9 of 9 on 2026-12-28. No register shows a spent plane as such (RSJ Interface Description, section 6.5), and the check of the stored generation bits 4:0 can no longer fail for a legal plane (record R15, section 2.3).
- The block is about twice the planned cell count (run record R01).
- M8 and M9 carry 33% metal per rail, not the plan's 40% (RSJ Design Review, row D1).
- Gate-level own checks are zero-delay: the scan flush covers shifting only, not capture, and the four-state run covers an idle start only (RSJ Gate-Level Checks).
- The bump reading (each rail at 50 um or a 50 um checkerboard) follows the stricter reading; R12 and R14b meet 2.4% under it, and so do R15, R16 and R17.
