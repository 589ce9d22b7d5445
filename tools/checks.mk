# Own checks of what sign-off does not measure; each prints PASS or FAIL with its figure

FLOW_VARIANT ?= base
CHECKS_STAGE ?= 3_place
checks_odb = build/flow/$(1)/results/asap7/$(1)/$(FLOW_VARIANT)/$(CHECKS_STAGE).odb

.PHONY: own-checks four-state toggle-ratio scan-shift-acq_corr vt-share-acq_corr vt-share-braille_acq
own-checks: four-state toggle-ratio scan-shift-acq_corr vt-share-acq_corr vt-share-braille_acq
.PHONY: check-top-braille_acq utilization-acq_corr scan-shift-braille_acq
own-checks: check-top-braille_acq utilization-acq_corr scan-shift-braille_acq

# RTL
four-state:
	tools/four_state.sh

toggle-ratio:
	python3 tools/toggle_ratio.py

# Layout, from the placed databases unless CHECKS_STAGE names another step
scan-shift-acq_corr:
	python3 tools/scan_shift.py $(call checks_odb,acq_corr)

vt-share-acq_corr:
	python3 tools/vt_share.py $(call checks_odb,acq_corr)

vt-share-braille_acq:
	python3 tools/vt_share.py $(call checks_odb,braille_acq)

# The top's channels, outline, pin order and sides, and routing layers
TOP_PIN_ORDER ?= flow/braille_acq/pin_order.txt
check-top-braille_acq:
	CHECK_ODB=$(call checks_odb,braille_acq) CHECK_PIN_ORDER=$(TOP_PIN_ORDER) \
		openroad -no_init -exit -threads 1 tools/check_top.tcl

# The partition's utilization, on its final database unless CHECKS_STAGE is given
utilization-acq_corr: CHECKS_STAGE = 6_final
utilization-acq_corr:
	CHECK_ODB=$(call checks_odb,acq_corr) CHECK_CONFIG=flow/acq_corr/config.mk \
		openroad -no_init -exit -threads 1 tools/check_utilization.tcl

# Every chain of the top, through the partitions' own netlists; CORR_VARIANT names the
# partition's variant where the top runs in another
CORR_VARIANT ?= $(FLOW_VARIANT)
scan-shift-braille_acq:
	python3 tools/scan_shift.py $(call checks_odb,braille_acq) \
		build/flow/acq_corr/results/asap7/acq_corr/$(CORR_VARIANT)/$(CHECKS_STAGE).odb
