# Braille-ACQ layout flow: OpenROAD-flow-scripts for each level, from the committed files

FLOW_HOME ?= /opt/orfs/flow
FLOW_VARIANT ?= base
NUM_CORES := 8
export TMPDIR := /tmp

# DFFHQx4 has no scan twin, so flops map to DFFHQN and become SDFH in the layout.
# The platform overwrites this list unless make's command line sets it.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

.PHONY: FORCE
FORCE:

# Stage stamps
# A stamp holds the hash of a stage's inputs and is rewritten only when that hash changes,
# so each stage reruns from the first one whose inputs changed by content.
section = awk -v want=$(2) '/^\# (Design|Synthesis|Floorplan|Placement|CTS|Route|ECO|Spare)$$/ { name = $$2 } name == want' $(1)

define stamp_rule
$$($(1)_stamps)/$(2).sha: FORCE
	@mkdir -p $$(@D)
	@{ cat /dev/null $$($(1)_$(2)_files); $(foreach part,$(3),$$(call section,$$($(1)_config),$(part));) echo '$$(DONT_USE_CELLS)'; } | sha256sum >$$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): $(2) inputs changed"; fi
endef

# One ORFS step: level, stamp, output, previous output, ORFS targets
define step_rule
$$($(1)_results)/$(3): $$($(1)_stamps)/$(2).sha $(if $(4),$$($(1)_results)/$(4))
	$$($(1)_orfs) $(5)
endef

# A level of the hierarchy, run by ORFS from flow/LEVEL/config.mk into build/flow/LEVEL
define level
$(1)_config := flow/$(1)/config.mk
$(1)_work := build/flow/$(1)
$(1)_results := $$($(1)_work)/results/asap7/$(1)/$(FLOW_VARIANT)
$(1)_stamps := $$($(1)_work)/stamps/$(FLOW_VARIANT)
$(1)_orfs := $$(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$$($(1)_config) WORK_HOME=$$($(1)_work) FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$$(DONT_USE_CELLS)'

$(call stamp_rule,$(1),yosys,Design Synthesis)
$(call stamp_rule,$(1),synth,Design Synthesis)
$(call stamp_rule,$(1),floorplan,Design Floorplan)
$(call stamp_rule,$(1),macro,Floorplan)
$(call stamp_rule,$(1),tapcell,Floorplan)
$(call stamp_rule,$(1),pdn,Floorplan)
$(call stamp_rule,$(1),global_skip_io,Placement)
$(call stamp_rule,$(1),pins,Placement)
$(call stamp_rule,$(1),global,Placement)
$(call stamp_rule,$(1),resize,Placement)
$(call stamp_rule,$(1),detail,Placement)

$(call step_rule,$(1),yosys,1_2_yosys.v,,do-yosys-canonicalize do-yosys)
$$($(1)_results)/1_synth.odb: $$($(1)_stamps)/synth.sha $$($(1)_results)/1_2_yosys.v
	cp $$($(1)_sdc) $$($(1)_results)/1_2_yosys.sdc
	$$($(1)_orfs) do-1_synth
$(call step_rule,$(1),floorplan,2_1_floorplan.odb,1_synth.odb,do-2_1_floorplan)
$(call step_rule,$(1),macro,2_2_floorplan_macro.odb,2_1_floorplan.odb,do-2_2_floorplan_macro)
$(call step_rule,$(1),tapcell,2_3_floorplan_tapcell.odb,2_2_floorplan_macro.odb,do-2_3_floorplan_tapcell)
$(call step_rule,$(1),pdn,2_floorplan.odb,2_3_floorplan_tapcell.odb,do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc)
$(call step_rule,$(1),global_skip_io,3_1_place_gp_skip_io.odb,2_floorplan.odb,do-3_1_place_gp_skip_io)
$(call step_rule,$(1),pins,3_2_place_iop.odb,3_1_place_gp_skip_io.odb,do-3_2_place_iop)
$(call step_rule,$(1),global,3_3_place_gp.odb,3_2_place_iop.odb,do-3_3_place_gp)
$(call step_rule,$(1),resize,3_4_place_resized.odb,3_3_place_gp.odb,do-3_4_place_resized)
$(call step_rule,$(1),detail,3_place.odb,3_4_place_resized.odb,do-3_5_place_dp do-3_place do-3_place.sdc)

.PHONY: synth-$(1) floorplan-$(1) place-$(1) clean-$(1)
synth-$(1): $$($(1)_results)/1_synth.odb
floorplan-$(1): $$($(1)_results)/2_floorplan.odb
place-$(1): $$($(1)_results)/3_place.odb
clean-$(1):
	rm -rf $$($(1)_work)/*/asap7/$(1)/$(FLOW_VARIANT) $$($(1)_stamps)
endef

# A level's stages after placement: clock tree, routes, fill and the final database with its GDS
define finish_level
$(call stamp_rule,$(1),cts,CTS)
$(call stamp_rule,$(1),grt,Route)
$(call stamp_rule,$(1),route,Route)
$(call stamp_rule,$(1),fill,Route)
$(call stamp_rule,$(1),final,Route)

$(call step_rule,$(1),cts,4_cts.odb,3_place.odb,do-4_1_cts do-4_cts)
$(call step_rule,$(1),grt,5_1_grt.odb,4_cts.odb,do-5_1_grt)
$(call step_rule,$(1),route,5_2_route.odb,5_1_grt.odb,do-5_2_route)
$(call step_rule,$(1),fill,5_route.odb,5_2_route.odb,do-5_3_fillcell do-5_route do-5_route.sdc)
$(call step_rule,$(1),final,6_final.gds,5_route.odb,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)

.PHONY: cts-$(1) grt-$(1) route-$(1) final-$(1)
cts-$(1): $$($(1)_results)/4_cts.odb
grt-$(1): $$($(1)_results)/5_1_grt.odb
route-$(1): $$($(1)_results)/5_route.odb
final-$(1): $$($(1)_results)/6_final.gds
endef

# Correlator partition
acq_corr_sdc := constraints/acq_corr/func.sdc
acq_corr_rtl := rtl/acq_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/corr/*.sv))
acq_corr_yosys_files := $(acq_corr_rtl) constraints/acq_corr/func.sdc
acq_corr_synth_files := constraints/acq_corr/func.sdc constraints/acq_corr/common.sdc flow/acq_corr/timing.tcl
acq_corr_floorplan_files := flow/acq_corr/floorplan.tcl flow/common/scan_swap.tcl
acq_corr_macro_files := flow/acq_corr/macro_place.tcl
acq_corr_tapcell_files :=
acq_corr_pdn_files := flow/acq_corr/pdn.tcl
acq_corr_global_skip_io_files := flow/common/scan_stitch.tcl
acq_corr_pins_files := flow/acq_corr/pins.tcl
acq_corr_global_files :=
acq_corr_resize_files :=
acq_corr_detail_files := flow/common/supplies.tcl
acq_corr_cts_files := flow/common/clock_rc.tcl flow/common/tree_macros_off.tcl flow/common/tree_repair.tcl \
	flow/common/tree_balance.tcl flow/acq_corr/tree_post.tcl \
	constraints/acq_corr/func.sdc constraints/acq_corr/common.sdc flow/acq_corr/timing.tcl flow/acq_corr/tree_timing.tcl
acq_corr_grt_files := flow/common/clock_rc.tcl flow/common/tree_balance.tcl flow/common/route_balance.tcl
acq_corr_route_files :=
acq_corr_fill_files :=
acq_corr_final_files := flow/common/final_corners.tcl

$(eval $(call level,acq_corr))
$(eval $(call finish_level,acq_corr))

# Checks and reports on the placed partition
acq_corr_modes := func shift bist
TIMING_MODE ?= func

# CI: the flow through placement, then every check on the placed database
.PHONY: ci-acq_corr check-acq_corr floorplan-check-acq_corr early-acq_corr timing-acq_corr
ci-acq_corr: check-acq_corr floorplan-check-acq_corr early-acq_corr

check-acq_corr: place-acq_corr
	for mode in $(acq_corr_modes); do \
		$(acq_corr_orfs) run RUN_SCRIPT=flow/common/check_placed.tcl RUN_LOG_NAME_STEM=check_$$mode \
			CHECK_ODB=$(acq_corr_results)/3_place.odb CHECK_MODE=$$mode CHECK_SDC=constraints/acq_corr/$$mode.sdc || exit 1; \
	done

floorplan-check-acq_corr: place-acq_corr
	CHECK_ODB=$(acq_corr_results)/3_place.odb CHECK_CONFIG=$(acq_corr_config) \
		openroad -no_init -exit tools/check_floorplan.tcl

# Timing of a stage, placement by default: make timing-acq_corr TIMING_STAGE=6_final TIMING_MODE=shift
TIMING_STAGE ?= 3_place
timing-acq_corr:
	$(acq_corr_orfs) run RUN_SCRIPT=flow/common/report_timing.tcl RUN_LOG_NAME_STEM=timing_$(TIMING_STAGE)_$(TIMING_MODE) \
		TIMING_ODB=$(acq_corr_results)/$(TIMING_STAGE).odb TIMING_SDC=constraints/acq_corr/$(TIMING_MODE).sdc \
		TIMING_SPEF=$(acq_corr_results)/$(TIMING_STAGE).spef

early-acq_corr: place-acq_corr
	signoff run signoff/acq_corr.toml --early $(acq_corr_results)/3_place.odb

# A stamp that holds the hash of what a command prints, for the stages after the flow,
# rewritten only when that changes: content_stamp, stamp, command, files made first
define content_stamp
$(1): FORCE $(3)
	@mkdir -p $$(@D)
	@{ $(2); } | sha256sum >$$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$$@: inputs changed"; fi
endef

# ECO on the routed partition against sign-off's extraction of its wires
# (flow/common/eco.tcl), in the variant eco. The flow's routed database in base
# stays as the flow wrote it, and the views, the top and sign-off read the ECO's.
# It runs again only when the script, its settings or the routed database change.
acq_corr_eco := $(acq_corr_work)/results/asap7/acq_corr/eco
acq_corr_eco_orfs = $(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=eco,$(acq_corr_orfs))
acq_corr_eco_spef := build/signoff/acq_corr_eco_input
acq_corr_eco_stamp := $(acq_corr_work)/stamps/eco/eco.sha
acq_corr_eco_inputs := flow/common/eco.tcl flow/common/tree_balance.tcl \
	$(addprefix $(acq_corr_results)/,1_2_yosys.v 6_final.odb 6_final.sdc 6_final.spef)
$(eval $(call content_stamp,$(acq_corr_eco_stamp),cat $(acq_corr_eco_inputs) && $$(call section,$(acq_corr_config),ECO),$(acq_corr_results)/6_final.gds))
$(acq_corr_eco)/6_final.gds: $(acq_corr_eco_stamp)
	mkdir -p $(acq_corr_eco) $(acq_corr_work)/logs/asap7/acq_corr/eco $(acq_corr_work)/reports/asap7/acq_corr/eco
	signoff run signoff/acq_corr.toml --only parasitics -j $(NUM_CORES) -D variant=base --out $(acq_corr_eco_spef)
	cp $(addprefix $(acq_corr_results)/,1_2_yosys.v 6_final.odb 6_final.sdc 6_final.spef) $(acq_corr_eco)/
	ECO_SPEF_DIR=$(abspath $(acq_corr_eco_spef))/parasitics $(acq_corr_eco_orfs) run RUN_SCRIPT=flow/common/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(acq_corr_eco_orfs) do-6_report do-gds

# Views of the routed partition for the top: LEF abstract and Liberty at each corner
# Each corner is written in a session of its own, since with several loaded the fast view
# takes the slow clock-to-output. The SDC leaves out set_driving_cell, which
# write_timing_model would count into every arc of the clock port.
acq_corr_views := $(acq_corr_work)/views
.PHONY: abstract-acq_corr
abstract-acq_corr: $(acq_corr_views)/acq_corr_slow.lib
$(acq_corr_views)/acq_corr_slow.lib: $(acq_corr_eco)/6_final.gds
	cp $(acq_corr_eco)/6_final.odb $(acq_corr_eco)/6_views.odb
	cp $(acq_corr_eco)/6_final.spef $(acq_corr_eco)/6_views.spef
	grep -v set_driving_cell $(acq_corr_eco)/6_final.sdc >$(acq_corr_eco)/6_views.sdc
	for corner in slow fast typ; do \
		$(acq_corr_eco_orfs) ABSTRACT_SOURCE=6_views CORNERS=$$corner \
			TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' do-generate_abstract || exit 1; \
	done
	mkdir -p $(acq_corr_views)
	cp $(acq_corr_eco)/acq_corr.lef $(acq_corr_eco)/acq_corr_fast.lib $(acq_corr_eco)/acq_corr_typ.lib \
		$(acq_corr_eco)/acq_corr_clock.txt $(acq_corr_views)/
	cp $(acq_corr_eco)/acq_corr_slow.lib $(acq_corr_views)/

# CI entry: model, bench and mutants at both levels, the release 1.1 and 1.3 benches, the ring
# handshake under skewed reset copies, the partition through placement with its checks, and
# the early sign-off checks of both levels. The checks of the sources and the flow share
# nothing, so they run in two lanes side by side: the function lane on seven threads and the
# flow lane on eight, whose placement repeats only at a fixed count.
ci_function_steps := ci-model ci-function-braille_acq ci-function-acq_corr ci-function-1.1 ci-function-1.3 ci-ring-reset
ci_flow_steps := ci-acq_corr ci-braille_acq
ci_steps := $(ci_function_steps) $(ci_flow_steps)
CI_FUNCTION_CORES ?= 7
.PHONY: ci ci-steps ci-lanes $(ci_steps)

# pytest runs each step as a test (.ci/test_steps.py), all of them whatever
# fails; its summary, each step's time and then the line "ci: N passed, N failed"
# close the output
ci:
	@mkdir -p build/ci
	@python3 -m pytest -s -v -p no:cacheprovider --durations=0 --junitxml=build/ci/steps.xml .ci/test_steps.py; \
	status=$$?; python3 .ci/ci_count.py build/ci/steps.xml && test $$status -eq 0

ci-steps:
	@echo $(ci_steps)

ci-lanes:
	@echo $(ci_function_steps)
	@echo $(ci_flow_steps)

ci-model:
	python3 model/check_model.py

ci-function-braille_acq:
	signoff run signoff/braille_acq.toml --only lock,design,bench,coverage,mutants -j $(CI_FUNCTION_CORES) --out build/ci/braille_acq_function

ci-function-acq_corr:
	signoff run signoff/acq_corr.toml --only lock,design,bench,coverage,mutants -j $(CI_FUNCTION_CORES) --out build/ci/acq_corr_function

ci-braille_acq: synth-braille_acq
	signoff run signoff/braille_acq.toml --early $(braille_acq_results)/1_2_yosys.v --out build/ci/braille_acq_early

# Top level
-include flow/braille_acq/braille_acq.mk

# Layout pictures for the documents, scaled from the final databases
PICTURE_STAGE ?= 6_final
PICTURE_CORR ?= $(acq_corr_eco)
.PHONY: pictures
pictures: picture-braille_acq
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(PICTURE_CORR)/$(PICTURE_STAGE).odb \
		PICTURE_STEM=$(abspath $(PICTURE_CORR))/$(PICTURE_STAGE) \
		openroad -no_init -exit flow/braille_acq/picture.tcl
	mkdir -p doc/pictures
	convert $(braille_acq_results)/$(PICTURE_STAGE)_routes.png -resize 800x -colors 32 doc/pictures/braille_acq_routed.png
	convert $(PICTURE_CORR)/$(PICTURE_STAGE)_routes.png -resize 400x -colors 32 doc/pictures/acq_corr_routed.png

# Own checks of the targets that sign-off does not measure
include tools/checks.mk

# Sign-off of every level from the committed files: the partition to GDS and its views,
# the top on those views to GDS, the command at each level, then the own checks on the
# final databases. It takes hours, so CI leaves it out. With make -j2 the partition's
# sign-off runs beside the top's flow; everything else runs one step at a time, since
# ORFS's own steps (each -j1 above) must run in order.
# make signoff builds release 1.0's partition and top and release 1.1's top only as far
# as release 1.2's ECOs start from them (eco/spare.mk), checks that they are the released
# ones, builds release 1.2's partition and top, and signs off release 1.3 (eco/ring_reset.mk):
# release 1.2's partition and the 1.3 top. With make -j2 the partition's stages and
# sign-off run beside the top's flow. make signoff-all signs off every release: 1.0, then
# 1.1 (eco/eco.mk), whose ECO runs beside the 1.0 top's sign-off, then 1.2 and 1.3.
.PHONY: signoff signoff-all signoff-acq_corr signoff-braille_acq own-checks-1.0
signoff: start-check checks-1.3
signoff-all: own-checks-1.0 checks-1.1 checks-1.2 checks-1.3

own-checks-1.0: signoff-acq_corr signoff-braille_acq
	$(MAKE) -j1 --no-print-directory own-checks CHECKS_STAGE=6_final TOP_VARIANT=eco CORR_VARIANT=eco
	$(MAKE) -j1 --no-print-directory flat-timing FLAT_STAGE=6_final TOP_VARIANT=eco CORR_VARIANT=eco
	$(MAKE) -j1 --no-print-directory total-drop

signoff-acq_corr: abstract-acq_corr
	signoff run signoff/acq_corr.toml -j $(NUM_CORES)

# The top is signed off after its ECO on the routed database, and after the partition's
# sign-off, whose verdict its levels check reads
.PHONY: top-eco
top-eco: abstract-acq_corr
	$(MAKE) -j1 --no-print-directory eco-braille_acq

signoff-braille_acq: signoff-acq_corr top-eco
	signoff run signoff/braille_acq.toml -j $(NUM_CORES) -D corr_views=$(acq_corr_views) -D top=$(braille_acq_eco)
-include tools/release.mk
include eco/eco.mk
include eco/spare.mk
include eco/ring_reset.mk
