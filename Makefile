# -----------------------------------------------------------------------------
# Makefile  Georgina-NFB build, checks and sign-off
# -----------------------------------------------------------------------------
THREADS ?= 8
export THREADS

.PHONY: all ci model signoff docs clean

all: bank-place top-place

# Landing checks (README: test command)
ci:
	bash scripts/ci.sh

# Protocol models, outside CI
model:
	command -v rumur >/dev/null || (apt-get update -qq && apt-get install -y -qq rumur)
	$(MAKE) -C model

include flow/Makefile.flow

# -----------------------------------------------------------------------------
# Floorplan and scan targets on the placed levels
# -----------------------------------------------------------------------------
CHECK_FLOORPLAN = env LEVEL=$(1) SETTINGS=flow/$(1).tcl STAGE=$(2) DB=build/$(1)/$(3).odb \
                  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

.PHONY: bank-floorplan-check top-floorplan-check floorplan-check-fault

bank-floorplan-check: build/nfb_bank/place.odb
	$(call CHECK_FLOORPLAN,nfb_bank,floorplan,floorplan)
	$(call CHECK_FLOORPLAN,nfb_bank,placed,place)

top-floorplan-check: build/nfb_top/place.odb
	$(call CHECK_FLOORPLAN,nfb_top,floorplan,floorplan)
	$(call CHECK_FLOORPLAN,nfb_top,placed,place)

# The check must fail on a bank whose west data SRAM faces the wrong way.
floorplan-check-fault: build/nfb_bank/place.odb
	env GOOD_DB=build/nfb_bank/place.odb BAD_DB=build/nfb_bank/fault_flip.odb \
	    openroad -no_init -no_splash -exit tests/faults/flip_data_sram.tcl
	if $(call CHECK_FLOORPLAN,nfb_bank,placed,fault_flip); then \
	    echo "floorplan check passed a flipped data SRAM"; exit 1; \
	else \
	    echo "floorplan check failed on the flipped data SRAM, as it must"; \
	fi

# -----------------------------------------------------------------------------
# RTL coverage over the bench runs
# -----------------------------------------------------------------------------
.PHONY: coverage coverage-fault

coverage:
	bash scripts/coverage.sh

# The check must fail on a failing run and on an exclusion that matches no code.
COVERAGE_FAULT = env COVERAGE_OUT=build/coverage_fault

coverage-fault:
	mkdir -p build/coverage_fault
	if $(COVERAGE_FAULT) bash scripts/coverage.sh +test=no_such_run > build/coverage_fault/failing_run.log 2>&1; then \
	    echo "coverage passed a failing run"; exit 1; \
	fi
	grep -q "run test=no_such_run failed" build/coverage_fault/failing_run.log
	echo "coverage failed on a failing run, as it must"
	if $(COVERAGE_FAULT) COVERAGE_EXCLUSIONS=tests/faults/coverage_stale_exclusion.txt \
	    bash scripts/coverage.sh +test=latency > build/coverage_fault/stale_exclusion.log 2>&1; then \
	    echo "coverage passed a stale exclusion"; exit 1; \
	fi
	grep -q "no longer holds" build/coverage_fault/stale_exclusion.log
	echo "coverage failed on a stale exclusion, as it must"

# -----------------------------------------------------------------------------
# Scan shift simulation of the stitched levels
# -----------------------------------------------------------------------------
SCAN_SHIFT     = $(PYTHON) scripts/scan_shift.py --flow-home $(FLOW_HOME) --threads $(THREADS)
SCAN_SHIFT_DIR = $(BUILD_DIR)/scan_shift

.PHONY: bank-scan-shift top-scan-shift scan-shift-fault

# The shift runs on the stitched netlists by default, and sign-off runs it on
# the netlists after the IR ECO.
BANK_SCAN_NETLIST ?= $(BANK_DIR)/stitch.v
TOP_SCAN_NETLIST  ?= $(TOP_DIR)/stitch.v

bank-scan-shift: $(BANK_DIR)/stitch.odb $(BANK_SCAN_NETLIST)
	$(SCAN_SHIFT) --top nfb_bank --netlist $(BANK_SCAN_NETLIST) \
	    --chains $(BANK_DIR)/reports/scan_chains.txt --work $(SCAN_SHIFT_DIR)/nfb_bank

# The four partition copies share the partition's netlist.
top-scan-shift: $(TOP_DIR)/stitch.odb $(BANK_DIR)/stitch.odb $(TOP_SCAN_NETLIST) $(BANK_SCAN_NETLIST)
	$(SCAN_SHIFT) --top nfb_top --netlist $(TOP_SCAN_NETLIST) --netlist $(BANK_SCAN_NETLIST) \
	    --chains $(TOP_DIR)/reports/scan_chains.txt --work $(SCAN_SHIFT_DIR)/nfb_top

# The simulation must report a wrong shift, not fail to run, on a bank
# netlist with one scan link cut.
scan-shift-fault: $(BANK_DIR)/stitch.odb
	mkdir -p $(SCAN_SHIFT_DIR)/fault
	$(PYTHON) tests/faults/cut_scan_link.py $(BANK_DIR)/stitch.v \
	    $(BANK_DIR)/reports/scan_chains.txt $(SCAN_SHIFT_DIR)/fault/stitch.v
	$(SCAN_SHIFT) --top nfb_bank --netlist $(SCAN_SHIFT_DIR)/fault/stitch.v \
	    --chains $(BANK_DIR)/reports/scan_chains.txt --work $(SCAN_SHIFT_DIR)/fault; \
	status=$$?; \
	if [ $$status -ne 1 ]; then \
	    echo "scan shift gave status $$status on a cut chain, not 1"; exit 1; \
	fi
	echo "scan shift failed on the cut chain, as it must"

# -----------------------------------------------------------------------------
# Own checks on the final layouts
# -----------------------------------------------------------------------------
# signoff run writes each level's final netlist and parasitics under its
# output folder, and these checks read them there, from the runs on the
# databases after the IR ECO. No SDC limits the clock slew
# (set_max_transition -clock_path), so no clock-pin slew check is run.
STA          ?= sta
BANK_OUT     ?= $(BUILD_DIR)/signoff/nfb_bank.ir_eco
TOP_OUT      ?= $(BUILD_DIR)/signoff/nfb_top.ir_eco
BANK_DB      ?= $(BANK_DIR)/ir_eco.odb
TOP_DB       ?= $(TOP_DIR)/ir_eco.odb
CHECKS_DIR   ?= $(BUILD_DIR)/checks
CHECK_ENV     = FLOW_HOME=$(FLOW_HOME) VIEWS_DIR=$(VIEWS_DIR)
CLOCK_CORNERS = slow typical fast
FLAT_MODES    = func shift
FLAT_CORNERS  = slow fast

RESET_SIM = env $(CHECK_ENV) RESET_SIM_DIR=$(CHECKS_DIR)/reset_sim/$(1) scripts/reset_sim.sh $(1) $(2)

# clock check: level, corner, level's output folder, partition's output folder,
# report folder and any limit set apart
CLOCK_CHECK = env $(CHECK_ENV) $(6) LEVEL=$(1) CORNER=$(2) LAYOUT=$(3) BANK_LAYOUT=$(4) \
              REPORT=$(5)/$(1).$(2).txt $(STA) -no_init -no_splash -exit scripts/check_clock.tcl \
              > $(5)/$(1).$(2).log 2>&1

# flat timing: mode, corner, partition's output folder, report folder
FLAT_TIMING = env $(CHECK_ENV) MODE=$(1) CORNER=$(2) TOP_LAYOUT=$(TOP_OUT) BANK_LAYOUT=$(3) \
              REPORT=$(4)/$(1).$(2).txt $(STA) -no_init -no_splash -exit scripts/flat_timing.tcl \
              > $(4)/$(1).$(2).log 2>&1

UTILIZATION_CHECK = env LEVEL=$(1) DB=$(2) REPORT=$(3)/$(1).txt \
                    $(OPENROAD) -no_init -no_splash -exit scripts/check_utilization.tcl

.PHONY: checks check-faults bank-reset-sim top-reset-sim reset-sim-fault \
        bank-clock-check top-clock-check clock-check-fault flat-timing flat-timing-fault \
        bank-utilization-check top-utilization-check utilization-check-fault

# -----------------------------------------------------------------------------
# Sign-off of both levels
# -----------------------------------------------------------------------------
# Rebuilds both levels, their IR ECOs and their hand-off views, then runs the
# sign-off command on each level's ECO database and the project's own checks
# on the same databases. The partition's
# sign-off runs while the top is built, and the top's stages before its tree
# while the partition is routed. Every step runs, each leaves its verdict in
# SIGNOFF_STEPS_DIR and its time in the stage table, and the target fails
# when any of them did.
SIGNOFF_JOBS      ?= 2
SIGNOFF_STEPS_DIR := $(BUILD_DIR)/signoff_steps

# signoff_step: step name, command, and any line its log must hold to pass.
# The time file's last line holds the figures, since time writes the
# command's exit status ahead of them when it fails.
define signoff_step
	@mkdir -p $(SIGNOFF_STEPS_DIR)
	@echo "signoff step: $(1)"
	@start=$$(date +%s); \
	if /usr/bin/time -f "%e %M" -o $(SIGNOFF_STEPS_DIR)/$(1).time $(2) > $(SIGNOFF_STEPS_DIR)/$(1).log 2>&1 \
	   && { [ -z "$(3)" ] || grep -q "$(3)" $(SIGNOFF_STEPS_DIR)/$(1).log; }; \
	then verdict=pass; else verdict=fail; fi; \
	set -- $$(tail -n 1 $(SIGNOFF_STEPS_DIR)/$(1).time); wall=$$1; peak=$$2; \
	echo "signoff,$(1),$$(date -u -d @$$start +%FT%TZ),$$wall,$$(( peak / 1024 )),$(THREADS)" >> $(STAGE_TABLE); \
	echo $$verdict > $(SIGNOFF_STEPS_DIR)/$(1); \
	tail -n 3 $(SIGNOFF_STEPS_DIR)/$(1).log; \
	echo "signoff step $(1): $$verdict in $$wall s"
endef

SIGNOFF_STEP_NAMES = bank_run bank_scan bank_checks top_run top_scan top_checks

.PHONY: bank-signoff top-signoff

bank-signoff: $(HANDOFF_DIR)/nfb_bank/.done
	$(call signoff_step,bank_run,signoff run signoff/nfb_bank.ir_eco.toml -j $(THREADS) --out $(BANK_OUT),^SIGNOFF PASS)
	$(call signoff_step,bank_scan,$(MAKE) bank-scan-shift BANK_SCAN_NETLIST=$(BANK_DIR)/ir_eco.v)
	$(call signoff_step,bank_checks,$(MAKE) -k bank-reset-sim bank-clock-check bank-utilization-check)

top-signoff: $(HANDOFF_DIR)/nfb_top/.done bank-signoff
	$(call signoff_step,top_run,signoff run signoff/nfb_top.ir_eco.toml -j $(THREADS) --out $(TOP_OUT),^SIGNOFF PASS)
	$(call signoff_step,top_scan,$(MAKE) top-scan-shift BANK_SCAN_NETLIST=$(BANK_DIR)/ir_eco.v TOP_SCAN_NETLIST=$(TOP_DIR)/ir_eco.v)
	$(call signoff_step,top_checks,$(MAKE) -k top-reset-sim top-clock-check flat-timing top-utilization-check)

signoff:
	@rm -rf $(SIGNOFF_STEPS_DIR)
	@start=$$(date +%s); \
	$(MAKE) -j $(SIGNOFF_JOBS) top-signoff; status=$$?; \
	echo "signoff: $$(( $$(date +%s) - start )) s, build and steps"; \
	for step in $(SIGNOFF_STEP_NAMES); do \
	    verdict=$$(cat $(SIGNOFF_STEPS_DIR)/$$step 2>/dev/null || echo "not run"); \
	    echo "signoff step $$step: $$verdict"; \
	    [ "$$verdict" = pass ] || status=1; \
	done; exit $$status

checks: bank-reset-sim top-reset-sim bank-clock-check top-clock-check flat-timing \
        bank-utilization-check top-utilization-check

check-faults: reset-sim-fault clock-check-fault flat-timing-fault utilization-check-fault

# Four-state reset simulation
bank-reset-sim:
	$(call RESET_SIM,nfb_bank,$(BANK_OUT)/layout/final.v)

top-reset-sim:
	$(call RESET_SIM,nfb_top,$(TOP_OUT)/layout/final.v $(BANK_OUT)/layout/final.v)

# The simulation must fail on a bank whose miss_valid register has no reset.
RESET_FAULT_NETLIST ?= $(BANK_OUT)/layout/final.v

reset-sim-fault:
	mkdir -p $(CHECKS_DIR)/faults
	env $(CHECK_ENV) GOOD_NETLIST=$(RESET_FAULT_NETLIST) PORT=miss_valid \
	    BAD_NETLIST=$(CHECKS_DIR)/faults/unreset_miss_valid.v \
	    $(OPENROAD) -no_init -no_splash -exit tests/faults/cut_output_reset.tcl
	@if env $(CHECK_ENV) RESET_SIM_DIR=$(CHECKS_DIR)/faults/reset_sim scripts/reset_sim.sh nfb_bank \
	        $(CHECKS_DIR)/faults/unreset_miss_valid.v > $(CHECKS_DIR)/faults/reset_sim.log 2>&1; then \
	    cat $(CHECKS_DIR)/faults/reset_sim.log; \
	    echo "reset simulation passed a bank with an unreset miss_valid"; exit 1; \
	fi
	@grep -q "output miss_valid is" $(CHECKS_DIR)/faults/reset_sim.log || \
	    { cat $(CHECKS_DIR)/faults/reset_sim.log; echo "reset simulation failed, but not on miss_valid"; exit 1; }
	@echo "reset simulation failed on the unreset miss_valid, as it must"

# Clock insertion delay and skew, one session a corner
bank-clock-check: $(SRAM_VIEWS)
	@mkdir -p $(CHECKS_DIR)/clock
	@status=0; for corner in $(CLOCK_CORNERS); do \
	    $(call CLOCK_CHECK,nfb_bank,$$corner,$(BANK_OUT),$(BANK_OUT),$(CHECKS_DIR)/clock) || status=1; \
	    grep '^check_clock' $(CHECKS_DIR)/clock/nfb_bank.$$corner.log; \
	done; exit $$status

top-clock-check: $(SRAM_VIEWS)
	@mkdir -p $(CHECKS_DIR)/clock
	@status=0; for corner in $(CLOCK_CORNERS); do \
	    $(call CLOCK_CHECK,nfb_top,$$corner,$(TOP_OUT),$(BANK_OUT),$(CHECKS_DIR)/clock) || status=1; \
	    grep '^check_clock' $(CHECKS_DIR)/clock/nfb_top.$$corner.log; \
	done; exit $$status

# The check must fail when the insertion limit lies below any real tree.
clock-check-fault: $(SRAM_VIEWS)
	@mkdir -p $(CHECKS_DIR)/faults/clock
	@if $(call CLOCK_CHECK,nfb_bank,slow,$(BANK_OUT),$(BANK_OUT),$(CHECKS_DIR)/faults/clock,INSERTION_LIMIT_PS=10); then \
	    cat $(CHECKS_DIR)/faults/clock/nfb_bank.slow.log; \
	    echo "clock check passed an insertion limit of 10 ps"; exit 1; \
	fi
	@grep -q "insertion over 10" $(CHECKS_DIR)/faults/clock/nfb_bank.slow.log || \
	    { cat $(CHECKS_DIR)/faults/clock/nfb_bank.slow.log; echo "clock check failed, but not on the insertion limit"; exit 1; }
	@echo "clock check failed on the 10 ps insertion limit, as it must"

# Flat setup and hold of the top with its four partitions
flat-timing: $(SRAM_VIEWS)
	@mkdir -p $(CHECKS_DIR)/flat_timing
	@status=0; for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	    $(call FLAT_TIMING,$$mode,$$corner,$(BANK_OUT),$(CHECKS_DIR)/flat_timing) || status=1; \
	    grep '^flat_timing' $(CHECKS_DIR)/flat_timing/$$mode.$$corner.log; \
	done; done; exit $$status

# The check must fail on a partition netlist that names a cell no library holds.
flat-timing-fault: $(SRAM_VIEWS)
	@mkdir -p $(CHECKS_DIR)/faults/unlinked/layout
	sed -E '0,/^( *)INVx([0-9a-z]+)_ASAP7_75t_(L|R|SL) /s//\1INVx\2_ASAP7_75t_NONE /' \
	    $(BANK_OUT)/layout/final.v > $(CHECKS_DIR)/faults/unlinked/layout/final.v
	ln -sfn $(abspath $(BANK_OUT))/parasitics $(CHECKS_DIR)/faults/unlinked/parasitics
	@if $(call FLAT_TIMING,func,slow,$(CHECKS_DIR)/faults/unlinked,$(CHECKS_DIR)/faults/unlinked); then \
	    cat $(CHECKS_DIR)/faults/unlinked/func.slow.log; \
	    echo "flat timing passed a partition with an unknown cell"; exit 1; \
	fi
	@grep -q "instances without a cell or module" $(CHECKS_DIR)/faults/unlinked/func.slow.log || \
	    { cat $(CHECKS_DIR)/faults/unlinked/func.slow.log; echo "flat timing failed, but not on the unknown cell"; exit 1; }
	@echo "flat timing failed on the unknown cell, as it must"

# Utilization and SLVT share of the routed databases
bank-utilization-check:
	@mkdir -p $(CHECKS_DIR)/utilization
	$(call UTILIZATION_CHECK,nfb_bank,$(BANK_DB),$(CHECKS_DIR)/utilization)

top-utilization-check:
	@mkdir -p $(CHECKS_DIR)/utilization
	$(call UTILIZATION_CHECK,nfb_top,$(TOP_DB),$(CHECKS_DIR)/utilization)

# The check must fail on a bank with two cells in three swapped to SLVT.
utilization-check-fault:
	@mkdir -p $(CHECKS_DIR)/faults
	env GOOD_DB=$(BANK_DB) BAD_DB=$(CHECKS_DIR)/faults/slvt_swap.odb \
	    $(OPENROAD) -no_init -no_splash -exit tests/faults/slvt_swap.tcl
	@if $(call UTILIZATION_CHECK,nfb_bank,$(CHECKS_DIR)/faults/slvt_swap.odb,$(CHECKS_DIR)/faults) \
	        > $(CHECKS_DIR)/faults/utilization.log 2>&1; then \
	    cat $(CHECKS_DIR)/faults/utilization.log; \
	    echo "utilization check passed a bank swapped to SLVT"; exit 1; \
	fi
	@grep -q "SLVT share .* over" $(CHECKS_DIR)/faults/utilization.log || \
	    { cat $(CHECKS_DIR)/faults/utilization.log; echo "utilization check failed, but not on the SLVT share"; exit 1; }
	@echo "utilization check failed on the SLVT share, as it must"
