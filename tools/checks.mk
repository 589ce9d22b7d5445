# Own checks of what sign-off does not measure; each prints PASS or FAIL with its figure

FLOW_VARIANT ?= base
CHECKS_STAGE ?= 3_place
# Both levels are signed off on their ECO variants: make own-checks TOP_VARIANT=eco CORR_VARIANT=eco
TOP_VARIANT ?= $(FLOW_VARIANT)
CORR_VARIANT ?= $(FLOW_VARIANT)
checks_odb = build/flow/$(1)/results/asap7/$(1)/$(CORR_VARIANT)/$(CHECKS_STAGE).odb
checks_top_odb = build/flow/braille_acq/results/asap7/braille_acq/$(TOP_VARIANT)/$(CHECKS_STAGE).odb

.PHONY: own-checks four-state toggle-ratio scan-shift-acq_corr vt-share-acq_corr vt-share-braille_acq
own-checks: four-state toggle-ratio scan-shift-acq_corr vt-share-acq_corr vt-share-braille_acq
.PHONY: check-top-braille_acq utilization-acq_corr scan-shift-braille_acq
own-checks: check-top-braille_acq utilization-acq_corr scan-shift-braille_acq

# RTL, of release 1.0 unless CHECKS_DESIGN names another design file; the checks write
# their work under CHECKS_OUT
CHECKS_DESIGN ?= design.json
export CHECKS_OUT ?= build/checks
four-state:
	tools/four_state.sh $(CHECKS_DESIGN)

toggle-ratio:
	python3 tools/toggle_ratio.py $(CHECKS_DESIGN)

# Layout, from the placed databases unless CHECKS_STAGE names another step
scan-shift-acq_corr:
	python3 tools/scan_shift.py $(call checks_odb,acq_corr)

vt-share-acq_corr:
	python3 tools/vt_share.py $(call checks_odb,acq_corr)

vt-share-braille_acq:
	python3 tools/vt_share.py $(checks_top_odb)

# The top's channels, outline, pin order and sides, and routing layers
TOP_PIN_ORDER ?= flow/braille_acq/pin_order.txt
check-top-braille_acq:
	CHECK_ODB=$(checks_top_odb) CHECK_PIN_ORDER=$(TOP_PIN_ORDER) \
		openroad -no_init -exit -threads 1 tools/check_top.tcl

# The partition's utilization, on its final database unless CHECKS_STAGE is given
utilization-acq_corr: CHECKS_STAGE = 6_final
utilization-acq_corr:
	CHECK_ODB=$(call checks_odb,acq_corr) CHECK_CONFIG=flow/acq_corr/config.mk \
		openroad -no_init -exit -threads 1 tools/check_utilization.tcl

# Every chain of the top, through the partitions' own netlists
scan-shift-braille_acq:
	python3 tools/scan_shift.py $(checks_top_odb) \
		build/flow/acq_corr/results/asap7/acq_corr/$(CORR_VARIANT)/$(CHECKS_STAGE).odb

# Flat timing of the top with its four routed partitions, every mode at both corners:
# make flat-timing FLAT_STAGE=4_cts times that stage of the top, with a netlist written
# from its database if it has none. Without the top's SPEF it is a trial and never passes.
FLOW_HOME ?= /opt/orfs/flow
FLAT_STAGE ?= 6_final
FLAT_JOBS ?= 3
FLAT_SDC_DIR ?= constraints/braille_acq
# The top's sign-off run, whose effective SDCs name the port budgets' reference registers
FLAT_REFERENCE ?= build/signoff/braille_acq/timing
FLAT_OUT ?= build/checks/flat
flat_out := $(FLAT_OUT)/$(FLAT_STAGE)
flat_partition := build/flow/acq_corr/results/asap7/acq_corr/$(CORR_VARIANT)
flat_top := build/flow/braille_acq/results/asap7/braille_acq/$(TOP_VARIANT)
FLAT_PARTITION_NETLIST ?= $(flat_partition)/6_final.v
flat_logs := $(foreach mode,func shift bist,$(flat_out)/$(mode)_slow.log $(flat_out)/$(mode)_fast.log)

# Kit libraries of a corner as the platform lists them, and the SRAMs' typical views
flat_kit = $(wordlist 2,1000,$(shell MAKEFLAGS= $(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/acq_corr/config.mk print-$(1)_NLDM_LIB_FILES))
flat_srams := $(foreach macro,fakeram7_256x256 fakeram7_128x64 fakeram7_256x32,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
flat_liberty_slow = $(call flat_kit,WC) $(flat_srams)
flat_liberty_fast = $(call flat_kit,BC) $(flat_srams)

ifeq ($(FLAT_STAGE),6_final)
flat_top_netlist := $(flat_top)/6_final.v
flat_top_spef := $(flat_top)/6_final.spef
else
flat_top_netlist := $(or $(wildcard $(flat_top)/$(FLAT_STAGE).v),$(flat_out)/braille_acq.v)
flat_top_spef := $(wildcard $(flat_top)/$(FLAT_STAGE).spef)
endif

# The verdict reads the sessions' result lines: mode, corner, verdict, trial, setup,
# TNS, hold, failing setup and hold endpoints, skew, skew in a partition and where
.PHONY: flat-timing $(flat_logs)
flat-timing:
	@mkdir -p $(flat_out)
	@rm -f $(flat_out)/*.result
	$(if $(filter $(flat_out)/%,$(flat_top_netlist)),printf 'source %s\nread_db %s\nwrite_verilog -remove_cells [find_physical_only_masters] %s\n' \
		$(FLOW_HOME)/scripts/util.tcl $(flat_top)/$(FLAT_STAGE).odb $(flat_top_netlist) | REPORTS_DIR=$(flat_out) \
		openroad -no_init -exit -threads 1 /dev/stdin >$(flat_out)/braille_acq.log 2>&1 || rm -f $(flat_top_netlist))
	-@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j$(FLAT_JOBS) $(flat_logs)
	@cat $(flat_out)/*.result 2>/dev/null | awk -v stage=$(FLAT_STAGE) -v sessions=$(words $(flat_logs)) ' \
		function worst(key, value, at, lowest) { \
			if (!(key in figure) || (lowest ? value < figure[key] : value > figure[key])) { figure[key] = value; where[key] = at } } \
		{ runs++; at = $$1 " " $$2; failed += $$3 != "PASS"; trial += $$4; \
		  worst("setup", $$5, at, 1); worst("hold", $$7, at, 1); worst("skew", $$10, at, 0); worst("partition", $$11, $$12 ", " at, 0) } \
		END { \
			if (!runs) { printf "FLAT FAIL at %s: no session finished\n", stage; exit 1 } \
			verdict = failed || trial || runs < sessions ? "FAIL" : "PASS"; \
			printf "FLAT %s at %s%s: %d of %d sessions pass, setup %+.1f ps (%s), hold %+.1f ps (%s), skew %.1f ps (%s), in a partition %.1f ps (%s)\n", \
				verdict, stage, trial ? ", a trial without the top SPEF" : "", runs - failed, sessions, \
				figure["setup"], where["setup"], figure["hold"], where["hold"], figure["skew"], where["skew"], \
				figure["partition"], where["partition"]; \
			exit verdict == "FAIL" }'

$(flat_logs): $(flat_out)/%.log:
	@mkdir -p $(@D)
	@FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) FLAT_OUT=$(@D) \
		FLAT_LIBERTY='$(flat_liberty_$(word 2,$(subst _, ,$*)))' FLAT_SDC=$(FLAT_SDC_DIR)/$(word 1,$(subst _, ,$*)).sdc \
		FLAT_NETLISTS='$(FLAT_PARTITION_NETLIST) $(flat_top_netlist)' FLAT_TOP=braille_acq FLAT_TOP_SPEF='$(flat_top_spef)' \
		FLAT_PARTITION=acq_corr FLAT_INSTANCES='u_corr0 u_corr1 u_corr2 u_corr3' FLAT_PARTITION_SPEF=$(flat_partition)/6_final.spef \
		FLAT_REFERENCE=$(FLAT_REFERENCE) \
		sta -no_init -no_splash -threads 1 -exit tools/flat_timing.tcl >$@ 2>&1; \
		grep -E '^$(subst _, ,$*): (FAIL|PASS|TRIAL)' $@ || echo "$(subst _, ,$*): FAIL sta stopped, see $@"

# Spare cells (release 1.2) on the final databases: every cluster's full mix, inputs on tie
# nets, outputs open, and the reach derived in doc/plan.rst (Spare cells): in the partition
# every row point, at the top every cell of the top's logic (squares of the stage's pitch
# with at least its count of cells, as flow/braille_acq/config.mk sets them). An ECO's
# spares are listed in SPARES_TOP_USED (release 1.3: the ring reset ECO's list).
SPARES_CORR_REACH ?= 10.5
SPARES_TOP_REACH ?= 12
SPARES_TOP_PITCH ?= 12
SPARES_TOP_LOGIC ?= 40
.PHONY: spares-acq_corr spares-braille_acq spares-bad flat-timing-spare-cut scan-shift-spare-cut
spares-acq_corr: CHECKS_STAGE = 6_final
spares-acq_corr:
	SPARES_DB=$(call checks_odb,acq_corr) SPARES_DISTANCE=$(SPARES_CORR_REACH) \
		openroad -no_init -exit -threads 1 tools/check_spares.tcl

spares-braille_acq: CHECKS_STAGE = 6_final
spares-braille_acq:
	SPARES_DB=$(checks_top_odb) SPARES_DISTANCE=$(SPARES_TOP_REACH) SPARES_AREA=cells SPARES_USED=$(SPARES_TOP_USED) \
		SPARES_PITCH=$(SPARES_TOP_PITCH) SPARES_LOGIC=$(SPARES_TOP_LOGIC) \
		openroad -no_init -exit -threads 1 tools/check_spares.tcl

# The spare check on two bad copies of the partition's database, on which it must fail
# (SPARES FAIL, not a crash): one cluster removed, one spare's output used, and a free
# spare listed as used
spares-bad: CHECKS_STAGE = 6_final
spares-bad:
	@mkdir -p $(CHECKS_OUT)/spares_bad
	@rm -f $(CHECKS_OUT)/spares_bad/*.odb
	@for bad in cluster used; do \
		SPARES_DB=$(call checks_odb,acq_corr) SPARES_BAD=$$bad SPARES_OUT=$(CHECKS_OUT)/spares_bad/$$bad.odb \
			openroad -no_init -exit -threads 1 tests/own/spares_bad.tcl >$(CHECKS_OUT)/spares_bad/$$bad.log 2>&1; \
		grep '^spares_bad' $(CHECKS_OUT)/spares_bad/$$bad.log; \
		test -s $(CHECKS_OUT)/spares_bad/$$bad.odb || { echo "spares-bad: no bad copy ($$bad) written"; exit 1; }; \
		SPARES_DB=$(CHECKS_OUT)/spares_bad/$$bad.odb SPARES_DISTANCE=$(SPARES_CORR_REACH) \
			openroad -no_init -exit -threads 1 tools/check_spares.tcl >$(CHECKS_OUT)/spares_bad/$$bad.check 2>&1; \
		grep -E '^(spares|SPARES)' $(CHECKS_OUT)/spares_bad/$$bad.check; \
		grep -q '^SPARES FAIL' $(CHECKS_OUT)/spares_bad/$$bad.check || \
			{ echo "spares-bad: the check did not fail on the bad copy ($$bad)"; exit 1; }; \
	done
	@grep -m1 -o 'spare_x[0-9]*y[0-9]*_sdfh' $(basename $(call checks_odb,acq_corr)).def >$(CHECKS_OUT)/spares_bad/listed.txt
	@SPARES_DB=$(call checks_odb,acq_corr) SPARES_DISTANCE=$(SPARES_CORR_REACH) SPARES_USED=$(CHECKS_OUT)/spares_bad/listed.txt \
		openroad -no_init -exit -threads 1 tools/check_spares.tcl >$(CHECKS_OUT)/spares_bad/listed.check 2>&1; \
		grep -E '^(spares|SPARES)' $(CHECKS_OUT)/spares_bad/listed.check; \
		grep -q '^SPARES FAIL' $(CHECKS_OUT)/spares_bad/listed.check || \
			{ echo "spares-bad: the check did not fail with a free spare listed as used"; exit 1; }
	@echo "spares-bad: the check failed on all three bad inputs, as it must"

# Flat timing (func, slow) and scan shift on a partition netlist with one spare flop's
# clock cut from its tie: both must fail for that flop, not for another reason
spare_cut := $(CHECKS_OUT)/spare_cut
flat-timing-spare-cut:
	@mkdir -p $(spare_cut)
	python3 tests/own/spare_clock_cut.py $(flat_partition)/6_final.v $(spare_cut)/acq_corr.v
	-@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(spare_cut)/flat/$(FLAT_STAGE)/func_slow.log \
		FLAT_OUT=$(spare_cut)/flat FLAT_PARTITION_NETLIST=$(spare_cut)/acq_corr.v \
		flat_logs=$(spare_cut)/flat/$(FLAT_STAGE)/func_slow.log
	@grep -E 'spare flops with their clock|unclocked' $(spare_cut)/flat/$(FLAT_STAGE)/func_slow.log \
		$(spare_cut)/flat/$(FLAT_STAGE)/func_slow.arrivals | head -4
	@grep -q '^func slow: FAIL 4 register clock pins without a clock arrival' $(spare_cut)/flat/$(FLAT_STAGE)/func_slow.log || \
		{ echo "flat-timing-spare-cut: flat timing did not fail on the four cut spare clocks"; exit 1; }
	@echo "flat-timing-spare-cut: flat timing failed with a spare's clock cut, as it must"

scan-shift-spare-cut: CHECKS_STAGE = 6_final
scan-shift-spare-cut:
	@mkdir -p $(spare_cut)
	python3 tests/own/spare_clock_cut.py $(flat_partition)/6_final.v $(spare_cut)/acq_corr.v
	-@CHECKS_OUT=$(spare_cut) python3 tools/scan_shift.py $(checks_top_odb) $(spare_cut)/acq_corr.v >$(spare_cut)/scan.log 2>&1
	@tail -2 $(spare_cut)/scan.log
	@grep -q '^FAIL scan_shift: .* 4 flops outside the chains' $(spare_cut)/scan.log || \
		{ echo "scan-shift-spare-cut: scan shift did not fail on the four cut spare flops"; exit 1; }
	@echo "scan-shift-spare-cut: scan shift failed with a spare's clock cut, as it must"
