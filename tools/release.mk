# Release: IR drop maps, the drop of both levels together, and the hand-off views

# Static drop maps from the sign-off runs
IR_RUNS ?= build/signoff/acq_corr build/signoff/braille_acq
.PHONY: ir-maps
ir-maps:
	python3 tools/ir_maps.py --out doc/pictures --work build/ir_maps $(IR_RUNS)

# Static drop of both levels added per rail, at 1.25 times virus power against 3%
TOTAL_DROP_REPORTS ?= build/signoff/acq_corr/report.json build/signoff/braille_acq/report.json
.PHONY: total-drop
total-drop:
	python3 tools/total_drop.py $(TOTAL_DROP_REPORTS)
