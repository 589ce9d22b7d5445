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

# Hand-off of each level into build/handoff/LEVEL: GDS, LEF abstract, netlist, Liberty and
# SPEF at the slow, typical and fast corner, and the SDC of each mode. The recipes read the
# routed databases as they stand and never start the flow.
HANDOFF_CORES ?= 4
handoff := build/handoff
handoff_corners := slow typ fast
handoff_modes := func shift bist
handoff_orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/$(1)/config.mk \
	WORK_HOME=$(handoff)/work/$(1) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(HANDOFF_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	ACQ_CORR_VIEWS=$(abspath $(handoff_views_acq_corr)) ACQ_CORR_LEF=$(abspath $(braille_acq_lef))
handoff_results = $(handoff)/work/$(1)/results/asap7/$(1)/$(FLOW_VARIANT)
# The databases handed off are the signed-off ones. Release 1.2 (make handoff) hands off
# both levels' spare stages; RELEASE=1.3 the ring reset ECO's top with the 1.2 partition;
# RELEASE=1.1 the flush ECO's top and RELEASE=1.0 the release 1.0 top, each with the
# release 1.0 partition (its ECO variant) and its views.
RELEASE ?= 1.2
handoff_db_acq_corr = $(if $(filter 1.2 1.3,$(RELEASE)),$(acq_corr_spare),$(acq_corr_eco))
handoff_db_braille_acq = $(if $(filter 1.0,$(RELEASE)),$(braille_acq_eco),$(if $(filter 1.1,$(RELEASE)),$(release_1_1_top),\
	$(if $(filter 1.3,$(RELEASE)),$(release_1_3_top),$(braille_acq_spare))))

# The SRAMs' Liberty views are typical only, and every view above them says so
handoff_note_acq_corr := fakeram7_256x32 has a typical Liberty view only, and its arcs are typical\n   at every corner.
handoff_note_braille_acq := fakeram7_256x256 and fakeram7_128x64 have typical Liberty views only, and their\n   arcs are typical at every corner, as are those of fakeram7_256x32 in the acq_corr views.
handoff_kit_slow := slow corner (WC kit libraries)
handoff_kit_typ := typical corner (TC kit libraries)
handoff_kit_fast := fast corner (BC kit libraries)

# The top's timing views, made as abstract-acq_corr makes the partition's: one session per
# corner, since with several loaded the fast view takes the slow delays, and an SDC without
# set_driving_cell, which write_timing_model would count into every arc of the clock port.
.PHONY: handoff-views-braille_acq
handoff-views-braille_acq:
	test -s $(handoff_db_braille_acq)/6_final.odb -a -s $(handoff_db_braille_acq)/6_final.spef -a -s $(handoff_db_braille_acq)/6_final.sdc
	test ! $(handoff_views_acq_corr)/acq_corr_slow.lib -nt $(handoff_db_braille_acq)/6_final.odb || \
		{ echo "handoff-braille_acq: the acq_corr views are newer than the top's 6_final.odb"; exit 1; }
	mkdir -p $(call handoff_results,braille_acq)
	ln -sf $(abspath $(handoff_db_braille_acq))/6_final.odb $(call handoff_results,braille_acq)/6_views.odb
	ln -sf $(abspath $(handoff_db_braille_acq))/6_final.spef $(call handoff_results,braille_acq)/6_views.spef
	grep -v set_driving_cell $(handoff_db_braille_acq)/6_final.sdc >$(call handoff_results,braille_acq)/6_views.sdc
	rm -f $(addprefix $(call handoff_results,braille_acq)/braille_acq,.lef _slow.lib _typ.lib _fast.lib)
	for corner in $(handoff_corners); do \
		$(call handoff_orfs,braille_acq) ABSTRACT_SOURCE=6_views CORNERS=$$corner \
			TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(SRAM_LIBS) $$(ACQ_CORR_VIEWS)/acq_corr_typ.lib' do-generate_abstract || exit 1; \
	done

# The partition's views are the ones that the release's top was built on: abstract-acq_corr's,
# or for release 1.2 abstract-acq_corr-1.2's
handoff_views_acq_corr = $(if $(filter 1.2 1.3,$(RELEASE)),$(acq_corr_views_1_2),$(acq_corr_views))
handoff_views_braille_acq = $(call handoff_results,braille_acq)

# The mode SDCs are written out whole by OpenSTA from the final database with its
# parasitics. Each port budget then names its reference register as a pin of the netlist,
# and the files source nothing. HANDOFF_SDC_DIR reads the modes from another folder.
# The session's make line is expanded when the recipe runs ($$(call ...)), since the release
# 1.2 partition views' folder is set in eco/spare.mk, which is read after this file.
handoff_sdc_dir = $(or $(HANDOFF_SDC_DIR),constraints/$(1))
define handoff_level
.PHONY: handoff-$(1)
handoff-$(1): $(if $(filter braille_acq,$(1)),handoff-views-braille_acq)
	for file in 6_final.odb 6_final.gds 6_final.v 6_final.spef 6_final.sdc; do \
		test -s $$(handoff_db_$(1))/$$$$file || { echo "handoff-$(1): no $$(handoff_db_$(1))/$$$$file"; exit 1; }; done
	for file in $(1).lef $(foreach corner,$(handoff_corners),$(1)_$(corner).lib); do \
		test $$(handoff_views_$(1))/$$$$file -nt $$(handoff_db_$(1))/6_final.odb || \
			{ echo "handoff-$(1): $$(handoff_views_$(1))/$$$$file is missing or older than 6_final.odb"; exit 1; }; done
	rm -rf $(handoff)/$(1).new
	mkdir -p $(handoff)/$(1).new/sdc $(handoff)/work/$(1)
	cp $$(handoff_db_$(1))/6_final.gds $(handoff)/$(1).new/$(1).gds
	cp $$(handoff_db_$(1))/6_final.v $(handoff)/$(1).new/$(1).v
	cp $$(handoff_views_$(1))/$(1).lef $(handoff)/$(1).new/$(1).lef
	cp $$(handoff_db_$(1))/6_final.spef $(handoff)/$(1).new/$(1)_slow.spef
	ln -f $(handoff)/$(1).new/$(1)_slow.spef $(handoff)/$(1).new/$(1)_typ.spef
	ln -f $(handoff)/$(1).new/$(1)_slow.spef $(handoff)/$(1).new/$(1)_fast.spef
	$(foreach corner,$(handoff_corners),{ \
		printf '/* $(1) at the $(handoff_kit_$(corner)), written by write_timing_model\n'; \
		printf '   from 6_final.odb with 6_final.spef and the flow SDC less set_driving_cell.\n'; \
		printf '   $(handoff_note_$(1)) Timing through the SRAMs is an estimate. */\n'; \
		cat $$(handoff_views_$(1))/$(1)_$(corner).lib; } >$(handoff)/$(1).new/$(1)_$(corner).lib
	)
	printf '%s\n' 'source $$$$::env(SCRIPTS_DIR)/util.tcl' 'source $$$$::env(PLATFORM_TCL)' \
		'source $$$$::env(SCRIPTS_DIR)/read_liberty.tcl' 'read_db $$$$::env(HANDOFF_ODB)' \
		'foreach corner $$$$::env(CORNERS) { read_spef -corner $$$$corner $$$$::env(HANDOFF_SPEF) }' \
		'set ::clock_tree_built 1' 'puts "handoff: reading the mode SDC"' 'read_sdc $$$$::env(HANDOFF_SDC)' \
		'puts "handoff: mode SDC read"' 'set_propagated_clock [all_clocks]' \
		'write_sdc -no_timestamp $$$$::env(HANDOFF_OUT)' >$(handoff)/work/$(1)/write_sdc.tcl
	for mode in $(handoff_modes); do \
		$$(call handoff_orfs,$(1)) run RUN_SCRIPT=$(handoff)/work/$(1)/write_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$$$$mode \
			HANDOFF_ODB=$$(handoff_db_$(1))/6_final.odb HANDOFF_SPEF=$$(handoff_db_$(1))/6_final.spef \
			HANDOFF_SDC=$(call handoff_sdc_dir,$(1))/$$$$mode.sdc HANDOFF_OUT=$(handoff)/$(1).new/sdc/$$$$mode.sdc || exit 1; \
		test -s $(handoff)/$(1).new/sdc/$$$$mode.sdc || { echo "handoff-$(1): no $$$$mode.sdc written"; exit 1; }; \
		awk '/^handoff: reading/ { on = 1 } /^handoff: mode SDC read/ { on = 0; done = 1 } on && /WARNING|ERROR/ { print; bad = 1 } \
			END { exit bad || !done }' $(handoff)/work/$(1)/logs/asap7/$(1)/$(FLOW_VARIANT)/handoff_sdc_$$$$mode.log || \
			{ echo "handoff-$(1): $(call handoff_sdc_dir,$(1))/$$$$mode.sdc does not read cleanly"; exit 1; }; \
	done
	cd $(handoff)/$(1).new && sha256sum $(1).gds $(1).lef $(1).v $(foreach corner,$(handoff_corners),$(1)_$(corner).lib $(1)_$(corner).spef) \
		$(addprefix sdc/,$(addsuffix .sdc,$(handoff_modes))) >SHA256SUMS
	{ echo "$(1) hand-off of release $(RELEASE) from $$(handoff_db_$(1)) at commit $$$$(git rev-parse --short HEAD)"; echo; \
	  printf '%-22s %s\n' $(1).gds 6_final.gds $(1).v 6_final.v $(1).lef 'write_abstract_lef of 6_final.odb' \
		$(1)_CORNER.lib 'write_timing_model at slow, typ and fast, one session each' \
		$(1)_CORNER.spef '6_final.spef, the same at every corner since the kit has one OpenRCX rule set' \
		sdc/MODE.sdc '$(call handoff_sdc_dir,$(1))/MODE.sdc of func, shift and bist, written out by OpenSTA' \
		'' 'on 6_final.odb with its parasitics at slow and fast'; } >$(handoff)/$(1).new/manifest.txt
	rm -rf $(handoff)/$(1)
	mv $(handoff)/$(1).new $(handoff)/$(1)
endef
$(eval $(call handoff_level,acq_corr))
$(eval $(call handoff_level,braille_acq))

.PHONY: handoff
handoff: handoff-acq_corr handoff-braille_acq
