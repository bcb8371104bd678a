# keep the including Makefile's default goal
tests_default_goal := $(.DEFAULT_GOAL)

TESTS_WORK ?= build/tests
TESTS_FLOW ?= $(or $(BUILD),build/tfi)
TESTS_FINAL_DATABASE = $(wildcard $(TESTS_FLOW)/final.odb)

SCAN_DATABASE ?= $(or $(TESTS_FINAL_DATABASE),$(TESTS_FLOW)/placed.odb)
SCAN_REPORT ?= $(TESTS_FLOW)/reports/scan_chains.txt
SCAN_WORK = $(TESTS_WORK)/scan
SCAN_NETLIST = $(SCAN_WORK)/tfi.v
SCAN_BROKEN_NETLIST = $(SCAN_WORK)/tfi_broken.v
SCAN_BREAK_CHAIN ?= 3
SCAN_BREAK_FLOP ?= 374

XPROP_NETLISTS ?= $(TESTS_FLOW)/synth.v
XPROP_DATABASES ?= $(TESTS_FINAL_DATABASE)
XPROP_WORK = $(TESTS_WORK)/xprop
XPROP_ALL = $(XPROP_NETLISTS) $(foreach database,$(XPROP_DATABASES),$(XPROP_WORK)/$(notdir $(database:.odb=.v)))

TESTS_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
TESTS_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
TESTS_MODELS = $(TESTS_WORK)/sg13g2_stdcell.v $(TESTS_CELLS)/sg13g2_udp.v \
  $(TESTS_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(TESTS_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
TESTS_OPENROAD = openroad -threads 4 -no_init -no_splash -exit
tests_tools = for tool in $(1); do command -v $$tool >/dev/null 2>&1 || { echo "$@: $$tool is not installed"; exit 1; }; done

.PHONY: scan-sim scan-sim-broken scan-netlist xprop xprop-bad xprop-netlists

# kit models, edited for Icarus. Without specify support (Icarus 12) the delayed
# timing-check copies of the inputs stay undriven, so the cells read their pins directly.
# Flops and latches get 0.1 ns from clock to Q, because in zero delay a flop behind a
# clock gate or clock buffer sees its clock a delta late and takes its neighbour's new value.
$(TESTS_WORK)/sg13g2_stdcell.v: $(TESTS_CELLS)/sg13g2_stdcell.v
	@mkdir -p $(@D)
	sed -E -e '/^\s*specify/,/^\s*endspecify/d' -e '/^\s*wire delayed_/d' -e 's/delayed_//g' \
	  -e 's/^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);/\1buf #0.1 (\2, \3);/' $< > $@.tmp
	awk '/^module sg13g2_sdfrbp_1 /,/^endmodule/' $@.tmp | grep -q 'buf #0.1 (Q,'
	awk '/^module sg13g2_dllrq_1 /,/^endmodule/' $@.tmp | grep -q 'buf #0.1 (Q,'
	! grep -q 'delayed_\|specify' $@.tmp
	mv $@.tmp $@

# scan shift
scan-netlist:
	@$(call tests_tools,openroad)
	@mkdir -p $(SCAN_WORK)
	TESTS_DATABASE=$(SCAN_DATABASE) TESTS_NETLIST=$(SCAN_NETLIST) \
	  $(TESTS_OPENROAD) tests/scan/write_netlist.tcl > $(SCAN_WORK)/write_netlist.log 2>&1 \
	  || { tail -5 $(SCAN_WORK)/write_netlist.log; exit 1; }

scan-sim: scan-netlist $(TESTS_MODELS) $(SCAN_REPORT)
	@$(call tests_tools,python3 iverilog vvp)
	python3 tests/scan/chain_order.py $(SCAN_NETLIST) $(SCAN_REPORT)
	TESTS_MODELS="$(TESTS_MODELS)" bash tests/scan/run.sh $(SCAN_NETLIST) $(SCAN_REPORT) $(SCAN_WORK)

# one flop's scan input tied low must fail its chain, and only a finished simulation counts
scan-sim-broken: scan-netlist $(TESTS_MODELS) $(SCAN_REPORT)
	@$(call tests_tools,awk iverilog vvp)
	awk -v chain=$(SCAN_BREAK_CHAIN) -v flop=$(SCAN_BREAK_FLOP) -f tests/scan/break_chain.awk \
	  $(SCAN_REPORT) $(SCAN_NETLIST) > $(SCAN_BROKEN_NETLIST)
	@status=0; \
	TESTS_MODELS="$(TESTS_MODELS)" bash tests/scan/run.sh $(SCAN_BROKEN_NETLIST) $(SCAN_REPORT) $(SCAN_WORK) || status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^chain $(SCAN_BREAK_CHAIN) .* FAIL' $(SCAN_WORK)/tfi_broken.log; then \
	  echo "scan-sim-broken: chain $(SCAN_BREAK_CHAIN) fails on the broken copy, as it must"; \
	else \
	  echo "scan-sim-broken: the broken copy did not fail on chain $(SCAN_BREAK_CHAIN) (run.sh status $$status)"; exit 1; \
	fi

# four-state reset
xprop-netlists:
	@test -n "$(strip $(XPROP_ALL))" || { echo "$@: no netlist to check"; exit 1; }
	@$(if $(XPROP_DATABASES),$(call tests_tools,openroad))
	@mkdir -p $(XPROP_WORK)
	@for database in $(XPROP_DATABASES); do \
	  netlist=$(XPROP_WORK)/$$(basename $$database .odb).v; \
	  echo "writing $$netlist from $$database"; \
	  TESTS_DATABASE=$$database TESTS_NETLIST=$$netlist $(TESTS_OPENROAD) tests/scan/write_netlist.tcl \
	    > $$netlist.log 2>&1 || { tail -5 $$netlist.log; exit 1; }; \
	done

xprop: xprop-netlists $(TESTS_MODELS)
	@$(call tests_tools,iverilog vvp)
	@failed=0; \
	for netlist in $(XPROP_ALL); do \
	  TESTS_MODELS="$(TESTS_MODELS)" bash tests/xprop/run.sh $$netlist $(XPROP_WORK) $$(basename $$netlist .v) || failed=1; \
	done; \
	test $$failed -eq 0

# with the resets never asserted every netlist must fail, and only a finished simulation counts
xprop-bad: xprop-netlists $(TESTS_MODELS)
	@$(call tests_tools,iverilog vvp)
	@failed=0; \
	for netlist in $(XPROP_ALL); do \
	  status=0; \
	  TESTS_MODELS="$(TESTS_MODELS)" bash tests/xprop/run.sh $$netlist $(XPROP_WORK) $$(basename $$netlist .v)_no_reset +no_reset \
	    || status=$$?; \
	  if [ $$status -eq 1 ]; then \
	    echo "xprop-bad: $$netlist fails without reset, as it must"; \
	  else \
	    echo "xprop-bad: $$netlist did not fail without reset (run.sh status $$status)"; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0

# skew, insertion delay and utilization by domain, macro clock pins included
CLOCK_DATABASE ?= $(or $(TESTS_FINAL_DATABASE),$(TESTS_FLOW)/4_cts.odb)
CLOCK_SDC ?= constraints/tfi_func.sdc
CLOCK_SPEF ?= $(wildcard $(TESTS_FLOW)/final_slow.spef)
CLOCK_SPEF_FAST ?= $(wildcard $(TESTS_FLOW)/final_fast.spef)

# the targets are judged at slow with maximum RC; the fast figures (minimum RC) are the
# insertion delays that the chip's tree balances against at that corner
.PHONY: clock-report
clock-report:
	@$(call tests_tools,openroad)
	@test -f $(CLOCK_DATABASE) || { echo "$@: $(CLOCK_DATABASE) is missing"; exit 1; }
	@mkdir -p $(TESTS_WORK)
	CLOCK_DATABASE=$(CLOCK_DATABASE) CLOCK_SDC=$(CLOCK_SDC) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_CORNER=slow \
	  $(TESTS_OPENROAD) tests/clock/clock_report.tcl | tee $(TESTS_WORK)/clock_report.txt; \
	CLOCK_DATABASE=$(CLOCK_DATABASE) CLOCK_SDC=$(CLOCK_SDC) CLOCK_SPEF=$(CLOCK_SPEF_FAST) CLOCK_CORNER=fast \
	  $(TESTS_OPENROAD) tests/clock/clock_report.tcl | tee $(TESTS_WORK)/clock_report_fast.txt; \
	grep -q "CLOCK REPORT PASS" $(TESTS_WORK)/clock_report.txt && grep -q "CLOCK REPORT PASS" $(TESTS_WORK)/clock_report_fast.txt

# the floorplan check must fail on a placed database with one bank flipped
FLOORPLAN_BAD_DATABASE = $(TESTS_WORK)/floorplan/flipped.odb

.PHONY: floorplan-bad
floorplan-bad:
	@$(call tests_tools,openroad)
	@test -f $(TESTS_FLOW)/placed.odb || { echo "$@: $(TESTS_FLOW)/placed.odb is missing"; exit 1; }
	@mkdir -p $(TESTS_WORK)/floorplan
	SOURCE_DB=$(TESTS_FLOW)/placed.odb TARGET_DB=$(FLOORPLAN_BAD_DATABASE) $(TESTS_OPENROAD) tests/floorplan/flip_bank.tcl
	@if CHECK_DATABASE=$(FLOORPLAN_BAD_DATABASE) openroad -no_init -no_splash -exit flow/check_floorplan.tcl > $(TESTS_WORK)/floorplan/check.log 2>&1; then \
	  echo "$@: the check passed a flipped bank"; exit 1; \
	fi
	@grep '^FAIL' $(TESTS_WORK)/floorplan/check.log
	@echo "$@: the check rejects a flipped bank, as it must"

.DEFAULT_GOAL := $(tests_default_goal)

# the stop-restart figures must fail on a report that lacks one (here the frames cut)
.PHONY: stop-restart-bad
stop-restart-bad:
	@mkdir -p $(TESTS_WORK)
	@status=0; python3 flow/stop_restart.py tests/cases/stop_restart_missing.json > $(TESTS_WORK)/stop_restart_bad.txt 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && grep -q 'missing from .*bench_frames_cut' $(TESTS_WORK)/stop_restart_bad.txt; then \
	  echo "stop-restart-bad: a report without bench_frames_cut fails, as it must"; \
	else \
	  cat $(TESTS_WORK)/stop_restart_bad.txt; echo "stop-restart-bad: did not fail on the missing figure (status $$status)"; exit 1; \
	fi

# shift mode: SCE at logic 1 on every scan flop under the shift constraints' case analysis,
# the proof behind the shift mode's hold exception on functional D pins
SCE_DATABASE ?= $(or $(TESTS_FINAL_DATABASE),$(TESTS_FLOW)/placed.odb)
SCE_SDC ?= constraints/tfi_shift.sdc
SCE_BAD_SDC = tests/cases/shift_scan_en_low.sdc

.PHONY: shift-sce shift-sce-bad
shift-sce:
	@$(call tests_tools,openroad)
	@test -f $(SCE_DATABASE) || { echo "$@: $(SCE_DATABASE) is missing"; exit 1; }
	@mkdir -p $(TESTS_WORK)
	SCE_DATABASE=$(SCE_DATABASE) SCE_SDC=$(SCE_SDC) $(TESTS_OPENROAD) tests/shift/sce_check.tcl \
	  > $(TESTS_WORK)/sce_check.txt 2>&1; status=$$?; grep -v '^\[INFO' $(TESTS_WORK)/sce_check.txt | tail -3; \
	  test $$status -eq 0 && grep -q "SCE CHECK PASS" $(TESTS_WORK)/sce_check.txt

# with scan_en held low the check must fail, and only a finished run counts
shift-sce-bad:
	@$(call tests_tools,openroad)
	@test -f $(SCE_DATABASE) || { echo "$@: $(SCE_DATABASE) is missing"; exit 1; }
	@mkdir -p $(TESTS_WORK)
	@status=0; SCE_DATABASE=$(SCE_DATABASE) SCE_SDC=$(SCE_BAD_SDC) $(TESTS_OPENROAD) tests/shift/sce_check.tcl \
	  > $(TESTS_WORK)/sce_check_bad.txt 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && grep -q "SCE CHECK FAIL" $(TESTS_WORK)/sce_check_bad.txt && grep -q "^scan flops and clock gates [1-9]" $(TESTS_WORK)/sce_check_bad.txt; then \
	  echo "shift-sce-bad: the check fails with scan_en low, as it must"; \
	else \
	  echo "shift-sce-bad: the check did not fail with scan_en low (status $$status)"; tail -5 $(TESTS_WORK)/sce_check_bad.txt; exit 1; \
	fi

# synchronizers that resolve a cycle late: every bench run with the simulation model of
# tests/bench/tfi_sync_late.sv in place of tfi_sync, on the bench models of a sign-off run
LATE_SYNC_SIGNOFF ?= $(CI_OUT)/function
LATE_SYNC_SEEDS ?= 1 2 3

.PHONY: late-sync late-sync-bad
late-sync:
	SYNC_SEEDS="$(LATE_SYNC_SEEDS)" bash tests/bench/late_sync.sh $(LATE_SYNC_SIGNOFF) $(TESTS_WORK)/late_sync

# the mutant that sign-off's zero-delay runs leave alive (u_regs.request_history[2] stuck at 0)
# must fail once a synchronizer resolves late
late-sync-bad:
	@status=0; SYNC_SEEDS=1 bash tests/bench/late_sync.sh $(LATE_SYNC_SIGNOFF) $(TESTS_WORK)/late_sync_bad \
	  tests/cases/request_history_stuck.sed > $(TESTS_WORK)/late_sync_bad.txt 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && grep -q 'reset_reg seed 1: FAIL' $(TESTS_WORK)/late_sync_bad.txt; then \
	  echo "late-sync-bad: the stuck request_history[2] fails reset_reg, as it must"; \
	else \
	  cat $(TESTS_WORK)/late_sync_bad.txt; echo "late-sync-bad: the mutant was not caught (status $$status)"; exit 1; \
	fi

# PHASE_CYCLES held to 5,000 clk_core cycles must fail the workload run, which reads about 7,200
PHASE_LIMIT_SIGNOFF ?= $(CI_OUT)/function
PHASE_LIMIT_BAD ?= 5000

.PHONY: phase-limit-bad
phase-limit-bad:
	@mkdir -p $(TESTS_WORK)
	@status=0; bash tests/bench/phase_limit.sh $(PHASE_LIMIT_SIGNOFF) $(TESTS_WORK)/phase_limit_bad $(PHASE_LIMIT_BAD) \
	  > $(TESTS_WORK)/phase_limit_bad.txt 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && grep -q 'PHASE_CYCLES [0-9]* of frame [0-9]* above the limit of $(PHASE_LIMIT_BAD) cycles' $(TESTS_WORK)/phase_limit_bad.txt; then \
	  echo "phase-limit-bad: the workload run fails with PHASE_CYCLES held to $(PHASE_LIMIT_BAD), as it must"; \
	else \
	  cat $(TESTS_WORK)/phase_limit_bad.txt; echo "phase-limit-bad: the lowered limit was not caught (status $$status)"; exit 1; \
	fi
