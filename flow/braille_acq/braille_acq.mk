# braille_acq: the top level, run through the root Makefile's level rules

# Views of acq_corr: the partition's own once it has written them from its
# routed database, else preliminary ones that prelim-views-acq_corr below makes
braille_acq_final_views := build/flow/acq_corr/views
braille_acq_prelim_views := build/flow/braille_acq/acq_corr_views
braille_acq_views ?= $(if $(wildcard $(braille_acq_final_views)/acq_corr_slow.lib),$(braille_acq_final_views),$(braille_acq_prelim_views))
braille_acq_lef := build/flow/braille_acq/acq_corr_lef/acq_corr.lef
braille_acq_view_files := $(braille_acq_lef) $(addprefix $(braille_acq_views)/,acq_corr_slow.lib acq_corr_fast.lib)

braille_acq_sdc := flow/braille_acq/flow.sdc
braille_acq_rtl := $(shell python3 -c 'import json; print(" ".join(name for name in json.load(open("design.json"))["files"] if not name.startswith("rtl/corr/")))')
braille_acq_constraints := flow/braille_acq/flow.sdc constraints/braille_acq/interfaces.sdc
# Synthesis reads only the file list of design.json, and its bench settings change
# without changing the netlist, so the stamp hashes the listed files and not design.json
braille_acq_yosys_files := flow/braille_acq/keep_engines.tcl $(braille_acq_rtl) $(braille_acq_constraints) $(braille_acq_views)/acq_corr_slow.lib
braille_acq_synth_files := $(braille_acq_constraints) $(braille_acq_view_files)
braille_acq_floorplan_files := flow/braille_acq/outline.py flow/braille_acq/floorplan.tcl flow/braille_acq/pin_order.txt flow/braille_acq/scan_swap.tcl
braille_acq_macro_files :=
braille_acq_tapcell_files :=
braille_acq_pdn_files := flow/braille_acq/pdn.tcl flow/braille_acq/bumps.tcl
braille_acq_global_skip_io_files :=
braille_acq_pins_files :=
braille_acq_global_files := flow/braille_acq/scan_stitch.tcl
braille_acq_resize_files := flow/braille_acq/repair_setup.tcl
braille_acq_detail_files := flow/braille_acq/supplies.tcl
braille_acq_cts_files := flow/common/clock_rc.tcl flow/braille_acq/tree_trunk.tcl flow/braille_acq/tree_srams_off.tcl flow/common/tree_repair.tcl \
	flow/common/tree_balance.tcl flow/braille_acq/tree_post.tcl \
	$(braille_acq_constraints)
braille_acq_grt_files := flow/common/clock_rc.tcl flow/braille_acq/route_setup.tcl flow/common/tree_balance.tcl flow/common/route_balance.tcl
braille_acq_route_files :=
braille_acq_fill_files :=
# The routed partition's layout goes into the top's GDS; on preliminary views
# the partition is streamed as an empty cell
braille_acq_gds := $(if $(filter $(braille_acq_final_views),$(braille_acq_views)),build/flow/acq_corr/results/asap7/acq_corr/eco/6_final.gds)
braille_acq_final_files := flow/braille_acq/upper_layers.tcl flow/common/final_corners.tcl $(braille_acq_gds)

$(eval $(call level,braille_acq))
$(eval $(call finish_level,braille_acq))

# A first run without the partition's views writes preliminary ones
$(braille_acq_stamps)/yosys.sha $(braille_acq_stamps)/synth.sha: | $(braille_acq_views)/acq_corr_slow.lib $(braille_acq_lef)
$(braille_acq_prelim_views)/acq_corr_slow.lib:
	$(MAKE) --no-print-directory prelim-views-acq_corr

# The top's LEF of the partition, from the database that its views come from
braille_acq_lef_source = $(if $(filter $(braille_acq_final_views),$(braille_acq_views)),build/flow/acq_corr/results/asap7/acq_corr/eco/6_final.odb,$(braille_acq_corr_results)/$(braille_acq_corr_stem).odb)
$(braille_acq_lef): $(braille_acq_views)/acq_corr_slow.lib flow/braille_acq/partition_lef.tcl flow/braille_acq/abstract_lef.py
	mkdir -p $(@D)
	LEF_ODB=$(braille_acq_lef_source) LEF_OUT=$@ openroad -no_init -exit flow/braille_acq/partition_lef.tcl

# The top runs on eight threads unless told otherwise, with the partition views chosen above.
# Detailed routing stops after eight passes: in t15 the last 46 markers, at the partitions'
# north pins, stayed from the fifth pass on, and each further pass took three minutes.
BRAILLE_ACQ_CORES ?= 8
braille_acq_orfs := $(subst NUM_CORES=$(NUM_CORES),NUM_CORES=$(BRAILLE_ACQ_CORES),$(braille_acq_orfs)) \
	DETAILED_ROUTE_END_ITERATION=8 \
	ACQ_CORR_VIEWS=$(abspath $(braille_acq_views)) ACQ_CORR_LEF=$(abspath $(braille_acq_lef)) \
	ADDITIONAL_GDS=$(abspath $(braille_acq_gds)) GDS_ALLOW_EMPTY='fakeram.*$(if $(braille_acq_gds),,|acq_corr)'

# The bump sources for sign-off, from the grid as built
.PHONY: bumps-braille_acq
bumps-braille_acq:
	cp $(braille_acq_results)/bump_sources.toml signoff/braille_acq.bumps.toml

# Timing of the placement in one mode at one corner: make timing-braille_acq TIMING_MODE=shift TIMING_CORNER=fast
TIMING_MODE ?= func
TIMING_CORNER ?= slow
braille_acq_libs_slow := $$(SLOW_LIB_FILES)
braille_acq_libs_fast := $$(FAST_LIB_FILES)
.PHONY: timing-braille_acq
timing-braille_acq:
	$(braille_acq_orfs) run RUN_SCRIPT=flow/braille_acq/report_timing.tcl RUN_LOG_NAME_STEM=timing_$(TIMING_MODE)_$(TIMING_CORNER) \
		TIMING_ODB=$(braille_acq_results)/3_place.odb TIMING_SDC=constraints/braille_acq/$(TIMING_MODE).sdc \
		TIMING_LIBS='$(braille_acq_libs_$(TIMING_CORNER))'

# Timing and clock arrivals of a stage from the clock tree on, at both corners in one mode:
# make tree-timing-braille_acq TIMING_STAGE=6_final TIMING_MODE=shift
TIMING_STAGE ?= 4_cts
.PHONY: tree-timing-braille_acq
tree-timing-braille_acq:
	$(braille_acq_orfs) run RUN_SCRIPT=flow/braille_acq/tree_timing.tcl RUN_LOG_NAME_STEM=tree_timing_$(TIMING_STAGE)_$(TIMING_MODE) \
		TIMING_ODB=$(braille_acq_results)/$(TIMING_STAGE).odb TIMING_SDC=constraints/braille_acq/$(TIMING_MODE).sdc \
		TIMING_SPEF=$(braille_acq_results)/$(TIMING_STAGE).spef


# Pictures of a stage: cells and pins, the supply grid, and the routes
.PHONY: picture-braille_acq
picture-braille_acq:
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(braille_acq_results)/$(PICTURE_STAGE).odb \
		PICTURE_STEM=$(abspath $(braille_acq_results))/$(PICTURE_STAGE) \
		openroad -no_init -exit flow/braille_acq/picture.tcl

.PHONY: early-braille_acq
early-braille_acq: place-braille_acq
	signoff run signoff/braille_acq.toml --early $(braille_acq_results)/3_place.odb

# Preliminary views of acq_corr, for a top that runs before the partition is
# routed: from its clock tree where it has one, else from its placement. A
# placed partition's clock pin drives every flop unbuffered, and the tree
# builder would take that view's insertion delay of several ns for real.
# Each corner is written in a session of its own, from the SDC less its
# set_driving_cell, which would count the clock port's driver into every arc.
braille_acq_corr_base := build/flow/acq_corr/results/asap7/acq_corr/base
braille_acq_corr_source ?= $(firstword $(basename $(wildcard $(braille_acq_corr_base)/4_cts.odb)) $(braille_acq_corr_base)/3_place)
braille_acq_corr_stem := $(notdir $(braille_acq_corr_source))_views
braille_acq_corr_work := build/flow/braille_acq/corr_views
braille_acq_corr_results := $(braille_acq_corr_work)/results/asap7/acq_corr/base
braille_acq_corr_orfs := $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/acq_corr/config.mk WORK_HOME=$(braille_acq_corr_work) FLOW_VARIANT=base \
	NUM_CORES=4 DONT_USE_CELLS='$(DONT_USE_CELLS)'

.PHONY: prelim-views-acq_corr
prelim-views-acq_corr:
	mkdir -p $(braille_acq_corr_results) $(braille_acq_prelim_views)
	cp $(braille_acq_corr_source).odb $(braille_acq_corr_results)/$(braille_acq_corr_stem).odb
	grep -v set_driving_cell $(braille_acq_corr_source).sdc >$(braille_acq_corr_results)/$(braille_acq_corr_stem).sdc
	for corner in slow fast typ; do \
		$(braille_acq_corr_orfs) ABSTRACT_SOURCE=$(braille_acq_corr_stem) CORNERS=$$corner \
			TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' do-generate_abstract || exit 1; \
	done
	cp $(braille_acq_corr_results)/acq_corr.lef $(braille_acq_corr_results)/acq_corr_*.lib $(braille_acq_prelim_views)/

# ECO on the routed top in two rounds, each in a variant of its own: repairs against
# sign-off's extraction of the database before it, an incremental route of the changed
# nets, then the final report and GDS. The first round's routes move paths that it saw
# met (t19: the first round left one path at -10.0 ps and four slews), so a second round
# repairs against the extraction of the first one's wires. A round runs again only when
# the script, its settings, the partition's views or the database before it change in
# content.
braille_acq_variants := build/flow/braille_acq/results/asap7/braille_acq
braille_acq_eco := $(braille_acq_variants)/eco
braille_acq_eco_settings := flow/common/eco.tcl flow/common/tree_balance.tcl $(braille_acq_lef) \
	$(addprefix $(braille_acq_views)/,acq_corr_slow.lib acq_corr_fast.lib acq_corr_typ.lib)
braille_acq_eco_inputs = $(braille_acq_eco_settings) $(addprefix $(braille_acq_variants)/$(1)/,1_2_yosys.v 6_final.odb 6_final.sdc 6_final.spef)
$(eval $(call content_stamp,$(braille_acq_work)/stamps/eco1/eco.sha,cat $(call braille_acq_eco_inputs,$(FLOW_VARIANT)) && $$(call section,$(braille_acq_config),ECO),$(braille_acq_results)/6_final.gds))
$(eval $(call content_stamp,$(braille_acq_work)/stamps/eco/eco.sha,cat $(call braille_acq_eco_inputs,eco1) && $$(call section,$(braille_acq_config),ECO),$(braille_acq_variants)/eco1/6_final.gds))
define braille_acq_eco_round
	mkdir -p $(braille_acq_variants)/$(2) build/flow/braille_acq/logs/asap7/braille_acq/$(2) build/flow/braille_acq/reports/asap7/braille_acq/$(2)
	signoff run signoff/braille_acq.toml --only parasitics -j $(NUM_CORES) -D corr_views=$(braille_acq_views) \
		-D top=$(braille_acq_variants)/$(1) --out build/signoff/braille_acq_$(2)_input
	cp $(addprefix $(braille_acq_variants)/$(1)/,1_2_yosys.v 6_final.odb 6_final.sdc 6_final.spef) $(braille_acq_variants)/$(2)/
	ECO_SPEF_DIR=$(abspath build/signoff/braille_acq_$(2)_input)/parasitics \
		$(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=$(2),$(braille_acq_orfs)) run RUN_SCRIPT=flow/common/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=$(2),$(braille_acq_orfs)) do-6_report do-gds
endef
$(braille_acq_variants)/eco1/6_final.gds: $(braille_acq_work)/stamps/eco1/eco.sha
	$(call braille_acq_eco_round,$(FLOW_VARIANT),eco1)
$(braille_acq_eco)/6_final.gds: $(braille_acq_work)/stamps/eco/eco.sha
	$(call braille_acq_eco_round,eco1,eco)
.PHONY: eco-braille_acq
eco-braille_acq: $(braille_acq_eco)/6_final.gds
