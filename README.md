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

![Routed rsj, run R15, the layout of the present RTL: macros grey, pins black, M6 to M9 straps red (VDD) and blue (VSS), cells coloured by unit](runs/images/r15_layout.png)

**Status: the present RTL is not signed off.** Run R16 (run record R16) lays out the present RTL (commit cd0f414, the bridge's request load written from the state and the synchronized signals alone) with a tree stage that keeps branches off the register files (commit a3f5cb8) and an ECO pass with a clock skew step; it reached its detailed route, and has no routed result or sign-off yet, so the figures below stay R15's. Commit 97bf201 mends two data faults of the signed-off RTL (RSJ Design Review, rows L1 to L3), and run R15 laid it out from synthesis to sign-off in one session (run record R15). Sign-off on R15 ends SIGNOFF FAIL on three checks: `clocks` (one intake register clocked 71.3 ps after the mean at SS, against 55.6 ps), `goals` (cell area 14,013 um2 against release 1.2's goal of 13,943 um2) and `record` (wire length and excepted endpoints moved from R14b's recorded figures). The own clock-tree check fails on skew and insertion (117.6 ps and 369.1 ps at SS against 80 and 350 ps). Every other check passes, setup and hold among them, and every other own check. The misses come from one branch of the clock tree, which needs the flow again from the clock tree (record R15, section 4.4). The layouts signed off before, release 1.1's R12 (builds from commit 66ce523) and release 1.2's candidate R14b, are of the RTL before commit 97bf201, which has both faults. Earlier status: Sign-off's run on run R12 ended SIGNOFF PASS in both modes (`func` and `shift`), and every own check passes. The release run of release 1.1 (run R13, commit 66ce523) rebuilt the block from a fresh clone and ended SIGNOFF PASS with the same figures. Release 1.2 (area and power recovery at the global-route stage, ahead of the one detailed route) has a signed-off candidate layout, run R14b: SIGNOFF PASS with `--record` at 116.69 mW, 13,907.8 um2, setup +7.1 ps and hold +2.1 ps, every own check passing (section "Release 1.2 (in progress)"). Release 1.2 is not given until the clean build R14 has run; the flow on this commit is release 1.2's, and release 1.1 builds from its own commit.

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
6). Both are open in `signoff/pending`.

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

Release 1.2 was not given, and its candidate R14b is of the RTL before
commit 97bf201. On R15, the layout of the mended RTL with this flow
(the spare-buffer global-route stage included), sign-off reads 117.52 mW
(goal met), 14,013.5 um2 (goal missed by 70.5 um2), hold +1.9 ps and
setup +8.3 ps (goals met), with no routed ECO pass (record R15, section 5).

| Figure | Release 1.1 (R12) | Goal | Release 1.2 candidate (R14b) | Run |
|---|---|---|---|---|
| Power at the virus window (`power_mw`) | 121.793 mW | at most 118.1 | 116.691 mW (sign-off) | R14b, 6b35c23 |
| Cell area (`cell_area_um2`) | 14,374.4 um2 | at most 13,943 | 13,907.8 um2 (sign-off) | R14b, 6b35c23 |
| Hold at FF, both modes (`hold_slack_ns`) | +0.128 ps | at least +1 ps | +2.123 ps (sign-off) | R14b, 6b35c23 |
| Setup at SS (`setup_slack_ns`) | +15.464 ps | at least 0 | +7.058 ps (sign-off) | R14b, 6b35c23 |
| ECO passes with a detailed route | 2 | 1 | 0: the flow's one detailed route, then an ECO pass by threshold voltage that reroutes nothing (sign-off's `[frozen]` passed) | R14b, 6b35c23 |
| Clean `make release`, fresh clone, alone, 8 threads | 8 h 31 min (R13) | at most 6 h | not run (R14). Estimated about 5 h 15 min with commit 6b35c23's global-route stage, and 5 h 50 min with R14b's (record R14, section 7) | R14b stage times |
| Sustained power and IR maps (own) | 103.38 mW, VDD 1.79%, VSS 1.32% | reported before and after | 99.57 mW, VDD 1.61%, VSS 1.29%; virus (sign-off) VDD 1.70%, VSS 1.39% at 116.69 mW | R14b, 6b35c23 |
| Hold cells | 5,437 BUFx2 | (none) | 3,024 HB cells (`make hold-causes`: 1,463 on port paths, 381 at the register files, 590 on scan links, 369 on skid registers, 221 for skew) | R14b, 6b35c23 |

## Targets and measured results

Rows of the routed layout give R15, the layout of the present RTL
(record R15, section 5; not signed off), where it was measured, with the
figures of R14b (the RTL before commit 97bf201, signed off) beside it;
rows that R15 did not measure keep the run that did. A bridge row was
added for the new own check. Each figure names the run and the
commit that produced it. Run records are
in `runs/`. R09 ran the whole flow from synthesis at commit 117dcbe (flow
inputs) on the RTL of commit 486bec8. R12 ran the two ECO passes of commit
cd2f6ce on R09's routed database, and the sign-off run of commit
6c81157 read the second pass (run record R12, section 4).

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Response beats per cycle | 4 | 4.000 | bench `+test=virus` and `+test=sustained`, R15's sign-off run | 1535b26 |
| Issues per cycle | 1 | 1.000 | bench `+test=virus` and `+test=sustained`, R15's sign-off run | 1535b26 |
| Completions per cycle | 1 | 1.000 | bench `+test=virus` and `+test=sustained`, R15's sign-off run | 1535b26 |
| Beat to host write port | within 6 cycles | presented 4 cycles after the plane handshake at most (FIGURE rsp_to_host_latency_max); the bench does not time beats from a fence until the walker is quiet, where a walker read of the scoreboard stalls the lane and up to 6 are allowed | bench `+test=sustained`, `virus` and `backpressure` | 97bf201 |
| Setup at SS, `func`, placed | 0 at sign-off | +16.2 ps, TNS 0 (ideal clocks; R09 +3.2) | R15 | 97bf201 |
| Global route | no overflow | 0 overflow, 34.5% usage, 983,875 um (R09 32.0%, 916,579 um) | R15 | 97bf201 |
| Detailed routing | no violations | 0 after 7 passes (1 h 05 min at 8 threads, beside a study flow at 4 threads; R14b 2 h 11 min), 0 antenna violations | R15 | 97bf201 |
| ECO routing, both passes | no violations | 0 markers, 0 antenna violations; 1 h 07 min with no other run beside it in the build logs and 1 h 04 min with short runs beside its first 12 minutes, at 8 threads, 40.3 GB (R12); the same markers in 1 h 13 min and 1 h 05 min alone on the machine (R13) | R12, R13 | cd2f6ce, 66ce523 |
| Setup at SS, `func`, routed (sign-off slack) | 0 ps | +8.3 ps (R14b +7.1, R12 +15.5, R10 -0.8, R09 -3.5, R08 -38.3) | R15 | 1e63205 |
| Hold at FF, routed (sign-off slack) | 0 ps | +1.9 ps in both modes (R14b +2.1, R12 +0.1, R10 +0.7, R09 -3.8) | R15 | 1e63205 |
| Slew and capacitance (sign-off electrical) | Liberty and SDC limits | pass, 13 of 13, after the ECO pass's slew step (10 pins over 320 ps before it) | R15 | 1e63205 |
| Clock pin slew (own `check_clock_tree.tcl`) | at most 60 ps | 57.2 ps at TT (R14b 45.7) | R15 | 1e63205 |
| Clock insertion / skew (own `check_clock_tree.tcl`) | < 350 ps / < 80 ps | **fail**: SS `func` 369.1 / 117.6 ps, SS `shift` 369.1 / 92.7, FF `func` 279.7 / 106.8, FF `shift` 279.7 / 84.6, TT `func` 309.1 / 110.2 (R14b 326.4 / 77.3 at SS `func`); one branch in the west (record R15, section 4.4); sign-off's port skew fails on the same branch (71.3 ps against 55.6 ps) | R15 | 1e63205 |
| Hold buffers | (none) | 4,983 HB delay cells in the final netlist (R14b 3,024, R12 5,437 BUFx2) | R15 | 1e63205 |
| Final netlist against synthesis (sign-off equiv) | proved equal | pass, 6 of 6 | R15 | 1e63205 |
| Final netlist against the RTL (sign-off rtl) | proved equal | pass, 6 of 6 | R15 | 1e63205 |
| Gate-level bench, BIST run among them (sign-off gatesim) | every run passes | pass, 24 of 24 on the synthesized and final netlists (R15); BIST register 0x2 (done, no fail), planted stuck bit 0x4006 read on R12 | R15, R12 | 1e63205, cd2f6ce |
| DRC and LVS (sign-off) | clean | DRC pass (3 of 3, on 68 of 338 windows), routing 6 of 6; LVS pass (7 of 7) | R15 | 1e63205 |
| Static IR drop at virus power (sign-off ir) | 2.4% | VDD 1.82% (12.77 mV), VSS 1.56% (10.95 mV) at 117.52 mW (R14b 1.70% and 1.39% at 116.69 mW); maps `runs/images/r15_ir_virus_vdd.png` and `r15_ir_virus_vss.png` | R15 | 1e63205 |
| Static IR drop, sustained workload (own, method matched to sign-off's) | map only | VDD 1.77%, VSS 1.49% at 99.92 mW (TT, extracted; R14b 1.61% and 1.29% at 99.57 mW); maps `runs/images/r15_ir_sustained_vdd.png` and `r15_ir_sustained_vss.png` | R15 | 1e63205 |
| Own IR method against sign-off | agree | 122.33 against 122.57 mW, VDD 2.33 / 2.34%, VSS 2.67 / 2.68% on R08's routed database | R08b | 85bd686 |
| Virus above sustained, by unit (own, `scripts/power_units.py`) | every unit | not run on R15; on R14b 116.69 against 99.57 mW (sign-off's per-instance power and the sustained run), higher in every data-path unit, lower by a few uW in the clock tree, the ports, the top level and both reset synchronizers (R12 alike); open | R14b | 6b35c23 |
| Utilization (`check_floorplan.py`) | 54% | 52.7% routed (cells and taps 14,153 um2, macros 2,247 um2; R14b 52.4%), bar 54.0% | R15 | 1e63205 |
| Die area (goal) | at most 32,210 um2 | 32,207 um2 (253.80 x 126.90 um) | R09 | 117dcbe |
| SLVT share of instances | at most 28% | 14.0% of 101,909 cells (`check_floorplan.py`) | R15 | 1e63205 |
| Placed cells | about 48,000 (limit 96,000) | 94,692 placed at 96 slots (taps aside); 107,202 routed (R14b 103,688) | R15 | 97bf201 |
| Synthesized cells | | 93,354 at 96 slots (R09 91,792) | R15 | 97bf201 |
| RTL line / branch coverage | 90% / 90% | 99.0% / 98.4% | R15's sign-off run | 1535b26 |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20; the three survivors (7, 17, 28) change only what no port or register can show (RSJ Top-Level Testbench, section 6) | `signoff --only lock,design,bench,mutants` | 1535b26 |
| Protocol models | no error, no deadlock | pass (538,356 and 85,782 states) on the rule before the generation mend; not run since (record R15, section 7) | `make model` | e8371ad |
| Scan | 16 + 2 balanced chains | 16 of 1,156 to 1,157 flops, 2 of 41 (`check_floorplan.py`) | R15 | 1e63205 |
| Scan shift flush (own) | every chain bit-exact | 18 of 18 chains on the final netlist (18,582 registers) | R15, `make check-scan-flush` | 1e63205 |
| Control outputs known after reset (own, Icarus) | every one | pass on the final netlist | R15, `make check-xprop` | 1e63205 |
| Timing models against flat timing (own) | within 2 ps | late and early model, 9,568 arcs each at SS, TT and FF, pass; early clock to output up to 294.9 ps below the late one at SS; sign-off's rebuilt check passes on the committed views (7 of 7) | R15, `make check-timing-model` | 1e63205 |
| Register write cut by a fabric reset (own `make check-bridge-reset`) | whole or not at all | pass, 756 trials (22 fail on the bridge before commit 97bf201) | R15's make signoff | 1535b26 |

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
| `make cts`, `make global-route`, `make route` | clock tree, global and detailed routing and fill, with each stage's slack and area in `build/flow/reports/`. The global-route stage makes the power and area recovery on global-route parasitics (`flow/scripts/grt_recover.tcl`, the flow's own repairs there off): leaf clock buffers from SLVT to LVT, skid clock cells later by threshold voltage where the skid registers lead the mean clock arrival by over 40 ps at SS, registers from LVT to RVT where setup allows (and back where their output net would come within 10% of the slew limit), logic cells to their smaller `*xp*` twin where setup keeps 60 ps, the tree stage's hold buffers that global route reads as spare by 8 ps removed and the rest swapped to HB1xp67; then two rounds of design-rule repair, setup repair in `func` (15 ps margin) and hold repair with the HB delay cells (8 ps margin; the last round may spend the setup margin), each closed by legalization and an incremental global route; `route_gate.tcl` then stops the run if functional setup is under -25 ps. `make finish` adds the routed variant's own ORFS final report and GDS, which nothing after it reads (the ECO pass reads `5_route.odb`) |
| `make eco` | the ECO stage on the routed layout (`flow/scripts/eco.tcl`, variant `eco`, which sign-off reads), threshold voltages only, with no cell moved or added and nothing rerouted: it extracts the routed `5_route.odb` in a session of its own, makes skid clock cells later where the extraction still reads a lead over 40 ps, mends setup under 3 ps (`func`) with faster cells where hold keeps 3 ps, slew over the limit by a faster driver where hold keeps 3 ps, and hold under 2 ps (scan free) with slower cells where setup keeps 5 ps, then what is still short of hold by the clock buffers at the path's ends, faster at the capture end and slower at the launch end, where every register that the buffer clocks keeps its margins (`flow/scripts/eco_vt.tcl`), fails if any net changed, and writes the final database, DEF, netlist and extraction; the ORFS GDS step follows |
| `make eco-dry` | the same pass without its results, in `RSJ_DRY_VARIANT` (default `eco_dry`), on the routed database that `RSJ_ECO_SOURCE` names |
| `make hold-causes` | hold buffers of the final layout by cause (`scripts/hold_causes.tcl` and `.py`), in `build/hold_causes` |
| `make views` | hand-off views from the database that sign-off reads, under `build/views/`: GDS, LEF abstract, Liberty models at SS, TT and FF, netlist, SPEF, mode SDCs; `make views-update` copies the LEF and Liberty into `views/` |
| `make check-timing-model` | the committed Liberty models against flat timing of the routed block, every port arc within 2 ps |
| `make layout-picture RSJ_RUN=Rnn` | a small picture of the routed block, cells coloured by unit (`build/picture/`) |
| `make ir-virus` | the own IR map of the bench's virus run on the final database, for comparison with sign-off's ir |
| `scripts/power_units.py NETLIST LABEL=FILE ...` | power by unit and class from per-instance power files (`instances.tsv` of sign-off's power or of the own IR runs); `--more-than A B` fails where run A does not draw more than run B in a unit |
| `make signoff` | the ECO pass, then the views, then three lanes side by side: the full sign-off run (`build/signoff/full`, its log `build/signoff/full.log`) and the virus IR map from its ir output; the timing-model check; the other own checks on the final layout: `check_floorplan.py` (utilization, SLVT share, chains), `check_clock_tree.tcl` (insertion, skew, clock slew at every corner and mode), the scan flush and four-state reset simulations (RSJ Gate-Level Checks), the bridge's fabric-reset check, the sustained IR map. It fails unless every step passes and sign-off says SIGNOFF PASS; `build/signoff/make_signoff.log` lists the steps |
| `make check-scan-flush`, `make check-xprop` | the gate-level checks alone, on `RSJ_NETLIST` (default the final netlist) |
| `make check-bridge-reset` | the AHB bridge alone in Icarus, with the core half's reads of the fabric domain skewed within the 1,111 ps bound and a register write cut by a fabric reset around its request edge (`tb/bridge/`); `RSJ_BRIDGE_SOURCE` names another bridge source |
| `make model` | the Murphi models (outside CI, about 10 minutes; the run in the build cache took 8 minutes beside a placement run, grid trials and a bench run) |
| `make model-test`, `make vectors` | reference-model tests, directed vectors for the bench |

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

- Run R16 is unfinished: its detailed route started on the global-route stage of record R16, section 4, and its ECO pass (with the new skew step), views, `make signoff` with `RSJ_SIGNOFF_FLAGS=--record` and own checks are still to run. On the judge of record R16, section 3, its tree spreads 249.3 to 338.7 ps at SS (R15 249.0 to 368.6), over the own check's 80 ps before the skew step.
- The present RTL is not signed off. R15's sign-off fails on `clocks` (port skew of `u_intake.skid_write_q`, 71.3 ps against 55.6 ps at SS), `goals` (cell area 14,013.5 against 13,943 um2) and `record` (R14b's figures in `runs/signoff.csv`), and the own clock-tree check fails on skew and insertion. The cause is one branch of the tree in the west, whose three leaf buffers hang 38 um from their driver on a net with a dummy load; the tree stage must change and the flow run again from the clock tree, about 3 hours (record R15, sections 4.4 and 6). The rows stand in `signoff/pending`.
- The bridge's request registers had a logically redundant timed path from `held_error_q` in the `core_clk` domain through their load enable (27 registers, the rise of the excepted endpoints from 300 to 408, record R15, section 4.5). Commit cd0f414 writes that enable from the state register and the synchronized signals alone; the probe of record R16, section 2 reads no such path on R16's placement. Sign-off's count of excepted endpoints has not yet read a layout of it.
- R15's `make signoff` ran in the working tree from an empty build folder in 3 h 01 min to its first sign-off result (04:00 to 07:01, beside bench, mutant and trial runs), not as `make release` from a fresh clone, so the six-hour goal of a clean release is still not measured.
- Hold at FF passes by +1.9 ps in both modes on R15 (R14b +2.1, R12 +0.1 ps). A top that times the block flat, with its own clock tree and extraction around it, can read the block's inner hold paths a few ps worse than the block alone; that was not measured here, and the margin may not cover it.
- The whole clean `make release` takes 8 h 31 min at 8 threads alone on the machine (R13), longer than one eight-hour machine session, so a clean build needs two sessions with the build folder kept between them; every stage is stamped by the hash of its inputs, so the second `make release` goes on where the first stopped.
- The global-route parasitics read the clock tree 30 ps later at SS than the extraction (R14b), and the spread of that between registers costs a few ps of skew after the route; the ECO pass's clock step mended the 11 endpoints it left short, and the cause was not examined (record R14, section 4.6.5).
- Release 1.1's first ECO pass read hold +1.0 ps where the extraction read -24.8 ps because its session had no estimate source: the nets merged by hold-buffer removal kept a stale half of their SPEF network (record R14, section 2.3). The new pass estimates every changed net from placement; on R12's merged nets such estimates arrived at most 2.2 ps late.
- OpenRCX's `extract_parasitics` rewrites the routed wires of the database in the session (record R14, section 4.3): nothing may route after it in the same session. `repair_timing -recover_power` stopped with a segmentation fault on this design (record R14, section 3, trial B).
- The virus run does not draw more than the sustained run in every unit: a few uW less in the clock tree (same clock-gate duty), the ports, the top-level glue and both reset synchronizers (`scripts/power_units.py --more-than virus sustained` fails on 5 of 27 units, R14b as R12). The virus run was strengthened in the registers, the AHB bridge and the retire pulses (commit cd64a25); making the lanes' tail registers load would need a second window with host ready dropped, not done.
- CI: 491 s for `.ci/run` in a fresh clone of commit 9c114d8 with an empty HOME and build folder, alone on the machine (earlier 886 s alone and 1,153 s under load), against the aim of 20 minutes. CI no longer runs the flow's timing-driven global placement; the early check and `check_floorplan.py` read a stitched copy of the pin-placed database, on which utilization reads 49.5% against the flow's 50.9% (R09).
- Detailed routing takes 2 h 01 min for the full route and 1 h 13 min and 1 h 05 min for the routes of release 1.1's two ECO passes, alone on the machine (R13), however small the change, since the router's first two passes sweep the whole die; each ECO pass peaks at 40 GB. R13's ECO passes ran up to 9% slower than R12's (88.3 and 80.6 against 81.0 and 76.5 minutes); the cause was not examined (record R13, section 2).
- DRC is judged by sign-off on 68 of 338 windows; 240,827 markers in 16 rule families that stock blocks also break are not judged (R15; R14b 241,328, R12 241,995 in 15).
- Timing models: `write_timing_model` leaves out the SDC's derates (flat setup up to 36.1 ps and hold up to 31.1 ps above the model at SS, R15). The early models take the late tables' load dependence, moved by the early-late gap at the bare port, and `check_timing_model.tcl` compares each output at the bare port only, so the early tables at other loads are not compared.
- Mutants: 27 of 30 and 20 of 20 caught. Survivors 7, 17 and 28 are answered by argument, not by a check (RSJ Top-Level Testbench, section 6). The kill of mutant 91 runs `fabric_clk` at 4 ns, slower than the 2 ns of the specification.
- The Murphi models were not run on the new generation rule; they model a fence as dropping every beat on its plane for good, which the RTL now makes true, and leave out the spent generation. No register shows a spent plane as such (RSJ Interface Description, section 6.5), and the check of the stored generation bits 4:0 can no longer fail for a legal plane (record R15, section 2.3).
- The block is about twice the planned cell count (run record R01).
- M8 and M9 carry 33% metal per rail, not the plan's 40% (RSJ Design Review, row D1).
- Gate-level own checks are zero-delay: the scan flush covers shifting only, not capture, and the four-state run covers an idle start only (RSJ Gate-Level Checks).
- The bump reading (each rail at 50 um or a 50 um checkerboard) follows the stricter reading; R12 and R14b meet 2.4% under it, and so does R15.
