# ==========================================================================
# ir.mk: IR drop maps of the virus and sustained workloads
# ==========================================================================

RSJ_IRMAP        = build/irmap
RSJ_SIGNOFF_OUT ?= build/signoff/full
RSJ_ODB         ?= build/flow/results/asap7/rsj/eco/6_final.odb
RSJ_SPEF        ?= $(RSJ_ODB:.odb=.spef)
RSJ_VCD         ?= $(RSJ_IRMAP)/sustained/sim/sustained.vcd
RSJ_BUMPS       ?= signoff/rsj_bumps.toml
RSJ_RUN         ?= R17

RSJ_SIM       = $(RSJ_IRMAP)/sustained/sim
RSJ_VIRUS_SIM = $(RSJ_IRMAP)/virus-sim

RSJ_DESIGN      = $(or $(PYTHON_EXE),python3) -c 'import json; d = json.load(open("design.json")); print($(1))'
RSJ_BENCH_FILES = $(shell $(call RSJ_DESIGN," ".join(d["files"] + d["bench"]["files"])))
RSJ_CORE_PERIOD = $(shell $(call RSJ_DESIGN,d["clocks"][0]["period_ns"]))

RSJ_MAP = openroad -no_splash -exit -threads 2 -python flow/scripts/ir_map.py

.PHONY: tools map-test ir-map-virus ir-map-sustained ir-sustained ir-virus ir-grid-study

# --------------------------------------------------------------------------
# Plotting library
# --------------------------------------------------------------------------

# The maps need matplotlib in the Python that openroad embeds, which a
# fresh machine lacks. It is installed there when missing, and make signoff
# asks for it before the flow, so that a host without the package index
# fails in its first minute rather than after the route.
RSJ_MATPLOTLIB = matplotlib==3.11.2

tools:
	@if ! $(RSJ_MAP) --check > /dev/null 2>&1; then \
		python=$$($(RSJ_MAP) --python | tail -n 1) && \
		echo "tools: installing $(RSJ_MATPLOTLIB) with $$python" && \
		$$python -m pip install --quiet --disable-pip-version-check --root-user-action=ignore \
			--break-system-packages $(RSJ_MATPLOTLIB); \
	fi
	@set -o pipefail; $(RSJ_MAP) --check | tail -n 1

# The map script under openroad on small inputs, good and bad
map-test: tools
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m pytest -q -p no:cacheprovider flow/tests

# --------------------------------------------------------------------------
# Maps
# --------------------------------------------------------------------------

# RSJ_RUN names the run in the map titles and moves on with each new run.
ir-map-virus: tools
	$(RSJ_MAP) --voltages $(RSJ_SIGNOFF_OUT)/ir --odb $(RSJ_ODB) --bumps $(RSJ_BUMPS) \
		--power-from $(RSJ_SIGNOFF_OUT)/report.json \
		--out '$(RSJ_IRMAP)/virus/ir_{rail}.png' --summary $(RSJ_IRMAP)/virus/summary.txt \
		--label "$(RSJ_RUN) sign-off run" --workload virus \
		--note "1.0 times the virus power that sign-off measured, voltages of $(RSJ_SIGNOFF_OUT)/ir"

# Redraws the sustained maps from what the last ir-sustained run left, without
# running the analysis again.
ir-map-sustained: tools
	$(RSJ_MAP) --voltages $(RSJ_IRMAP)/sustained/ir --odb $(RSJ_ODB) --bumps $(RSJ_BUMPS) \
		--power-from $(RSJ_IRMAP)/sustained/instances.tsv --note-file $(RSJ_IRMAP)/sustained/note.txt \
		--out '$(RSJ_IRMAP)/sustained/ir_{rail}.png' --summary $(RSJ_IRMAP)/sustained/summary.txt \
		--label "$(RSJ_RUN) own analysis on $(notdir $(RSJ_ODB))" --workload sustained

# --------------------------------------------------------------------------
# Bench runs on the RTL
# --------------------------------------------------------------------------

# Bound into the bench, so the bench itself stays free of file output. The
# window is the bench's own measurement of 1,000 cycles. Verilator ignores
# the scope of $dumpvars and $dumpoff, so the whole bench is dumped to the
# end and ir_sustained.tcl cuts the window out.
define RSJ_DUMP_MODULE
module rsj_dump;
  realtime start;
  string   file;

  initial begin
    $$timeformat(-12, 0, "", 0);
    if (!$$value$$plusargs("dump=%s", file)) file = "$(RSJ_SIM)/sustained.vcd";
    @(posedge rsj_tb.measure_on);
    start = $$realtime;
    $$dumpfile(file);
    $$dumpvars(0, rsj_tb.dut);
    @(negedge rsj_tb.measure_on);
    $$display("rsj_dump: window from %t ps to %t ps", start, $$realtime);
  end
endmodule

bind rsj_tb rsj_dump u_dump ();
endef
export RSJ_DUMP_MODULE

# The kit's Verilog model stands in for the clock gate cell that the RTL
# instantiates.
$(RSJ_SIM)/obj/Vrsj_tb: $(RSJ_BENCH_FILES) flow/ir.mk
	@mkdir -p $(RSJ_SIM)
	printf '%s\n' "$$RSJ_DUMP_MODULE" > $(RSJ_SIM)/rsj_dump.sv
	verilator --binary --timing --trace -Wno-fatal -Wno-lint -Wno-style -j 4 --timescale 1ns/1ps \
		--top-module rsj_tb --Mdir $(RSJ_SIM)/obj $(RSJ_BENCH_FILES) \
		$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
		$(RSJ_SIM)/rsj_dump.sv > $(RSJ_SIM)/build.log 2>&1

$(RSJ_SIM)/run.log $(RSJ_SIM)/sustained.vcd &: $(RSJ_SIM)/obj/Vrsj_tb
	rm -f $(RSJ_SIM)/run.log $(RSJ_SIM)/sustained.vcd
	$(RSJ_SIM)/obj/Vrsj_tb +test=sustained +period_ns=$(RSJ_CORE_PERIOD) > $(RSJ_SIM)/run.log.part
	mv $(RSJ_SIM)/run.log.part $(RSJ_SIM)/run.log

$(RSJ_VIRUS_SIM)/run.log $(RSJ_VIRUS_SIM)/virus.vcd &: $(RSJ_SIM)/obj/Vrsj_tb
	@mkdir -p $(RSJ_VIRUS_SIM)
	rm -f $(RSJ_VIRUS_SIM)/run.log $(RSJ_VIRUS_SIM)/virus.vcd
	$(RSJ_SIM)/obj/Vrsj_tb +test=virus +period_ns=$(RSJ_CORE_PERIOD) +dump=$(RSJ_VIRUS_SIM)/virus.vcd \
		> $(RSJ_VIRUS_SIM)/run.log.part
	mv $(RSJ_VIRUS_SIM)/run.log.part $(RSJ_VIRUS_SIM)/run.log

# --------------------------------------------------------------------------
# Sustained map
# --------------------------------------------------------------------------

ir-sustained: tools $(RSJ_SIM)/run.log $(RSJ_SIM)/sustained.vcd
	RSJ_ROOT=$(CURDIR) RSJ_RUN=$(RSJ_RUN) RSJ_ODB=$(RSJ_ODB) RSJ_SPEF=$(RSJ_SPEF) RSJ_VCD=$(RSJ_VCD) \
		RSJ_SIM_LOG=$(RSJ_SIM)/run.log RSJ_SOURCES=$(RSJ_BUMPS) \
		RSJ_OUT=$(RSJ_IRMAP)/sustained openroad -no_splash -exit -threads 4 \
		-log $(RSJ_IRMAP)/sustained/ir_sustained.log flow/scripts/ir_sustained.tcl

# --------------------------------------------------------------------------
# Own virus map
# --------------------------------------------------------------------------

# Not part of make signoff. The own method on the bench's virus run, for a
# comparison with sign-off's power and ir on the same database and bumps.
ir-virus: tools $(RSJ_VIRUS_SIM)/run.log $(RSJ_VIRUS_SIM)/virus.vcd
	@mkdir -p $(RSJ_IRMAP)/virus-own
	RSJ_ROOT=$(CURDIR) RSJ_RUN=$(RSJ_RUN) RSJ_ODB=$(RSJ_ODB) RSJ_SPEF=$(RSJ_SPEF) RSJ_VCD=$(RSJ_VIRUS_SIM)/virus.vcd \
		RSJ_SIM_LOG=$(RSJ_VIRUS_SIM)/run.log RSJ_SOURCES=$(RSJ_BUMPS) RSJ_WORKLOAD=virus \
		RSJ_OUT=$(RSJ_IRMAP)/virus-own openroad -no_splash -exit -threads 4 \
		-log $(RSJ_IRMAP)/virus-own/ir_sustained.log flow/scripts/ir_sustained.tcl

# --------------------------------------------------------------------------
# Grid study on the clock-tree database
# --------------------------------------------------------------------------

# Not part of make signoff. The own static IR run, at the power of the
# virus bench run on the clock-tree database, for two cases: the flow's
# bumps, and both rails' bumps at 50 um (a checkerboard of 25 um). The grid
# is the database's own, or the candidate script that RSJ_STUDY_PDN names
# (a copy of pdn.tcl with other straps).
RSJ_STUDY      = $(RSJ_IRMAP)/study
RSJ_STUDY_ODB ?= build/flow/results/asap7/rsj/base/4_cts.odb
RSJ_STUDY_PDN ?=

$(RSJ_STUDY)/bumps_25um.toml: $(RSJ_STUDY_ODB) flow/scripts/bumps.py
	@mkdir -p $(RSJ_STUDY)
	openroad -no_splash -exit -python flow/scripts/bumps.py $(RSJ_STUDY_ODB) $@ 25

RSJ_STUDY_RUN = RSJ_ROOT=$(CURDIR) RSJ_SCRIPTS=$(CURDIR)/flow/scripts RSJ_ODB=$(RSJ_STUDY_ODB) RSJ_SPEF= \
	RSJ_VCD=$(RSJ_VIRUS_SIM)/virus.vcd RSJ_SIM_LOG=$(RSJ_VIRUS_SIM)/run.log RSJ_WORKLOAD=virus \
	openroad -no_splash -exit -threads 2

ir-grid-study: tools $(RSJ_VIRUS_SIM)/run.log $(RSJ_STUDY)/bumps_25um.toml
	set -e; pids=""; \
	for case in flow_bumps bumps_25um; do \
		case $$case in \
			flow_bumps) sources=$(RSJ_BUMPS) ;; \
			bumps_25um) sources=$(RSJ_STUDY)/bumps_25um.toml ;; \
		esac; \
		mkdir -p $(RSJ_STUDY)/$$case; \
		RSJ_SOURCES=$$sources RSJ_PDN=$(RSJ_STUDY_PDN) RSJ_OUT=$(RSJ_STUDY)/$$case $(RSJ_STUDY_RUN) \
			-log $(RSJ_STUDY)/$$case/run.log flow/scripts/ir_sustained.tcl > $(RSJ_STUDY)/$$case/stdout.txt 2>&1 & \
		pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid; done
	head -n 1 $(RSJ_STUDY)/flow_bumps/summary.txt $(RSJ_STUDY)/bumps_25um/summary.txt
