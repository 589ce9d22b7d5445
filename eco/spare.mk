# Release 1.2: spare cells at both levels and the top's margins back, as an ECO on
# the databases that releases 1.0 (partition) and 1.1 (top) signed off

release_1_2 := build/release_1_2

# A spare stage in three sessions (orfs command, script, log stem, results folder): the
# edit, the route, and the fill. A route that stops on pins without access point writes
# them to 6_0_spare_no_access.txt and runs again in a new session, which also routes
# their nets again; it stops after four rounds, or when a round finds no new pin.
define spare_stages
$(1) run RUN_SCRIPT=$(2) RUN_LOG_NAME_STEM=$(3)_edit SPARE_STAGE=edit
	for round in 1 2 3 4; do \
		$(1) run RUN_SCRIPT=$(2) RUN_LOG_NAME_STEM=$(3)_route SPARE_STAGE=route && break; \
		cp $(subst /results/,/logs/,$(4))/$(3)_route.log $(subst /results/,/logs/,$(4))/$(3)_route_$$round.log; \
		test $$round -lt 4 && grep -q 'written to 6_0_spare_no_access.txt' $(subst /results/,/logs/,$(4))/$(3)_route_$$round.log || exit 1; \
	done
	$(1) run RUN_SCRIPT=$(2) RUN_LOG_NAME_STEM=$(3)_fill SPARE_STAGE=fill
endef

# The partition: the release 1.0 partition's ECO database, spares added in the variant
# spare by eco/spare_eco.tcl. It runs again when the script, its settings or the start
# database change in content. Six threads, beside the top's stages on seven or eight.
SPARE_CORES ?= 6
acq_corr_spare := $(acq_corr_work)/results/asap7/acq_corr/spare
acq_corr_spare_orfs = $(subst NUM_CORES=$(NUM_CORES),NUM_CORES=$(SPARE_CORES),\
	$(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=spare,$(acq_corr_orfs)))
acq_corr_spare_stamp := $(acq_corr_work)/stamps/spare/spare.sha
acq_corr_spare_inputs := eco/spare_eco.tcl eco/spare_procs.tcl $(addprefix $(acq_corr_eco)/,1_2_yosys.v 6_final.odb 6_final.sdc 6_final.spef)
$(eval $(call content_stamp,$(acq_corr_spare_stamp),cat $(acq_corr_spare_inputs) && \
	$$(call section,$(acq_corr_config),ECO) && $$(call section,$(acq_corr_config),Spare),$(acq_corr_eco)/6_final.gds))
$(acq_corr_spare)/6_final.gds: $(acq_corr_spare_stamp)
	rm -rf $(acq_corr_spare) $(acq_corr_work)/logs/asap7/acq_corr/spare $(acq_corr_work)/reports/asap7/acq_corr/spare
	mkdir -p $(acq_corr_spare) $(acq_corr_work)/logs/asap7/acq_corr/spare $(acq_corr_work)/reports/asap7/acq_corr/spare
	cp $(addprefix $(acq_corr_eco)/,1_2_yosys.v 6_final.odb 6_final.sdc 6_final.spef) $(acq_corr_spare)/
	$(call spare_stages,$(acq_corr_spare_orfs),eco/spare_eco.tcl,6_0_spare,$(acq_corr_spare))
	$(acq_corr_spare_orfs) do-6_report do-gds
.PHONY: spare-acq_corr
spare-acq_corr: $(acq_corr_spare)/6_final.gds

# Views of the 1.2 partition for the 1.2 top, each corner in a session of its own as
# for release 1.0. The top keeps release 1.0's LEF of the partition: the footprint
# and pins are the same, which lef-check-1.2 shows.
acq_corr_views_1_2 := $(acq_corr_work)/views_1_2
.PHONY: abstract-acq_corr-1.2
abstract-acq_corr-1.2: $(acq_corr_views_1_2)/acq_corr_slow.lib
$(acq_corr_views_1_2)/acq_corr_slow.lib: $(acq_corr_spare)/6_final.gds
	cp $(acq_corr_spare)/6_final.odb $(acq_corr_spare)/6_views.odb
	cp $(acq_corr_spare)/6_final.spef $(acq_corr_spare)/6_views.spef
	grep -v set_driving_cell $(acq_corr_spare)/6_final.sdc >$(acq_corr_spare)/6_views.sdc
	for corner in slow fast typ; do \
		$(acq_corr_spare_orfs) ABSTRACT_SOURCE=6_views CORNERS=$$corner \
			TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' do-generate_abstract || exit 1; \
	done
	mkdir -p $(acq_corr_views_1_2)
	cp $(acq_corr_spare)/acq_corr.lef $(acq_corr_spare)/acq_corr_fast.lib $(acq_corr_spare)/acq_corr_typ.lib \
		$(acq_corr_spare)/acq_corr_clock.txt $(acq_corr_views_1_2)/
	cp $(acq_corr_spare)/acq_corr_slow.lib $(acq_corr_views_1_2)/

# The top's LEF of the partition written from the 1.2 database has release 1.0's header,
# pins and routing-layer obstructions (eco/lef_compare.py; the implant obstructions follow
# the spares in fill sites and are counted only). The comparison must fail on a copy with
# one pin shape moved.
.PHONY: lef-check-1.2
lef-check-1.2: $(acq_corr_views_1_2)/acq_corr_slow.lib $(braille_acq_lef)
	mkdir -p $(release_1_2)
	LEF_ODB=$(acq_corr_spare)/6_final.odb LEF_OUT=$(release_1_2)/acq_corr.lef openroad -no_init -exit flow/braille_acq/partition_lef.tcl
	python3 eco/lef_compare.py $(release_1_2)/acq_corr.lef $(braille_acq_lef)
	python3 -c "import re, sys; s = open(sys.argv[1]).read(); i = s.index('RECT', s.index('PIN ')); \
		open(sys.argv[2], 'w').write(s[:i] + 'RECT 0.5 0.5 0.6 0.6 ' + s[s.index(';', i):])" \
		$(release_1_2)/acq_corr.lef $(release_1_2)/acq_corr_bad_pin.lef
	! python3 eco/lef_compare.py $(release_1_2)/acq_corr_bad_pin.lef $(braille_acq_lef)
	@echo "lef-check-1.2: the comparison failed on the copy with a pin shape moved, as it must"


# The top: the release 1.1 flush database, a second repair round on sign-off's
# extraction of it, slew buffers and spares (eco/top_spare_eco.tcl), in the variant
# spare on the 1.2 partition's views. Eight threads.
TOP_SPARE_CORES ?= 8
braille_acq_spare := $(braille_acq_variants)/spare
braille_acq_spare_input := build/signoff/braille_acq_spare_input
braille_acq_spare_orfs := $(subst ADDITIONAL_GDS=$(abspath $(braille_acq_gds)),ADDITIONAL_GDS=$(abspath $(acq_corr_spare))/6_final.gds,\
	$(subst ACQ_CORR_VIEWS=$(abspath $(braille_acq_views)),ACQ_CORR_VIEWS=$(abspath $(acq_corr_views_1_2)),\
	$(subst NUM_CORES=$(BRAILLE_ACQ_CORES),NUM_CORES=$(TOP_SPARE_CORES),\
	$(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=spare,$(braille_acq_orfs))))) \
	ECO_SPEF_DIR=$(abspath $(braille_acq_spare_input))/parasitics
braille_acq_spare_stamp := $(braille_acq_work)/stamps/spare/spare.sha
$(eval $(call content_stamp,$(braille_acq_spare_stamp),cat eco/top_spare_eco.tcl eco/spare_procs.tcl \
	$(addprefix $(release_1_1_top)/,1_2_yosys.v 6_final.odb 6_final.sdc 6_final.spef) \
	$(addprefix $(acq_corr_views_1_2)/,acq_corr_slow.lib acq_corr_fast.lib) $(acq_corr_spare)/6_final.gds && \
	$$(call section,$(braille_acq_config),ECO) && $$(call section,$(braille_acq_config),Spare),\
	$(release_1_1_top)/6_final.gds $(acq_corr_views_1_2)/acq_corr_slow.lib))
$(braille_acq_spare)/6_final.gds: $(braille_acq_spare_stamp)
	rm -rf $(braille_acq_spare) $(braille_acq_work)/logs/asap7/braille_acq/spare $(braille_acq_work)/reports/asap7/braille_acq/spare
	mkdir -p $(braille_acq_spare) $(braille_acq_work)/logs/asap7/braille_acq/spare $(braille_acq_work)/reports/asap7/braille_acq/spare
	signoff run signoff/braille_acq_1_1.toml --only parasitics -j $(TOP_SPARE_CORES) --out $(braille_acq_spare_input)
	cp $(addprefix $(release_1_1_top)/,1_2_yosys.v 6_final.odb 6_final.sdc 6_final.spef) $(braille_acq_spare)/
	$(call spare_stages,$(braille_acq_spare_orfs),eco/top_spare_eco.tcl,6_0_top_spare,$(braille_acq_spare))
	$(braille_acq_spare_orfs) do-6_report do-gds
.PHONY: spare-braille_acq
spare-braille_acq: eco-flush abstract-acq_corr-1.2 start-check
	$(MAKE) -j1 --no-print-directory $(braille_acq_spare)/6_final.gds

# The databases that the ECOs start from are release 1.0's partition and release 1.1's
# top: start-check compares them with eco/release_starts.txt (ECO lines and content
# hashes, which the release records carry)
.PHONY: start-check
start-check: abstract-acq_corr eco-flush
	python3 eco/start_check.py

# Sign-off of release 1.2: the spare partition under the patched bench, then the top
.PHONY: signoff-1.2 signoff-acq_corr_1_2 signoff-braille_acq_1_2
signoff-1.2: signoff-acq_corr_1_2 signoff-braille_acq_1_2

signoff-acq_corr_1_2: eco-source abstract-acq_corr-1.2
	signoff run signoff/acq_corr_1_2.toml -j $(NUM_CORES)

signoff-braille_acq_1_2: signoff-acq_corr_1_2 spare-braille_acq
	signoff run signoff/braille_acq_1_2.toml -j $(NUM_CORES)

# Own checks on the release 1.2 top as on 1.1, the spare check on both levels with its
# bad copies, flat timing and scan shift on a spare clock cut from its tie, the
# partition's LEF against release 1.0's, then flat timing and the drop of both levels
.PHONY: own-checks-1.2 checks-1.2
own-checks-1.2: spare-braille_acq
	$(MAKE) -j1 --no-print-directory own-checks CHECKS_STAGE=6_final TOP_VARIANT=spare CORR_VARIANT=spare \
		CHECKS_DESIGN=$(release_1_1)/design.json CHECKS_OUT=build/checks_1_2
	$(MAKE) -j1 --no-print-directory spares-acq_corr spares-braille_acq spares-bad scan-shift-spare-cut \
		TOP_VARIANT=spare CORR_VARIANT=spare CHECKS_OUT=build/checks_1_2
	$(MAKE) -j1 --no-print-directory lef-check-1.2

checks-1.2: signoff-braille_acq_1_2 own-checks-1.2
	$(MAKE) -j1 --no-print-directory flat-timing FLAT_STAGE=6_final TOP_VARIANT=spare CORR_VARIANT=spare \
		FLAT_REFERENCE=build/signoff/braille_acq_1_2/timing FLAT_OUT=build/checks/flat_1_2
	$(MAKE) -j1 --no-print-directory flat-timing-spare-cut TOP_VARIANT=spare CORR_VARIANT=spare \
		FLAT_REFERENCE=build/signoff/braille_acq_1_2/timing CHECKS_OUT=build/checks_1_2
	$(MAKE) -j1 --no-print-directory total-drop \
		TOTAL_DROP_REPORTS='build/signoff/acq_corr_1_2/report.json build/signoff/braille_acq_1_2/report.json'

# Pictures of the spares on both routed levels, for the run record
.PHONY: picture-spares
picture-spares:
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(acq_corr_spare)/6_final.odb PICTURE_STEM=$(abspath $(acq_corr_spare))/acq_corr \
		openroad -gui -no_init eco/spare_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(braille_acq_spare)/6_final.odb PICTURE_STEM=$(abspath $(braille_acq_spare))/braille_acq \
		openroad -gui -no_init eco/spare_picture.tcl
	mkdir -p doc/pictures
	convert $(acq_corr_spare)/acq_corr_spares.png -resize 500x -colors 32 doc/pictures/acq_corr_spares.png
	convert $(braille_acq_spare)/braille_acq_spares.png -resize 800x -colors 32 doc/pictures/braille_acq_spares.png

# Worst slews of the 1.1 and 1.2 tops on sign-off's extraction at the slow corner,
# partition pins included: make slew-check SLEW_VARIANT=flush (or spare)
SLEW_VARIANT ?= spare
slew_spef_flush := $(braille_acq_spare_input)/parasitics/SS.spef
slew_spef_spare := build/signoff/braille_acq_1_2/parasitics/SS.spef
slew_views_flush := $(acq_corr_views)
slew_views_spare := $(acq_corr_views_1_2)
.PHONY: slew-check
slew-check:
	SLEW_ODB=$(braille_acq_variants)/$(SLEW_VARIANT)/6_final.odb SLEW_SPEF=$(slew_spef_$(SLEW_VARIANT)) \
		SLEW_SDC=constraints/braille_acq/func.sdc \
		SLEW_LIBS='$(flat_liberty_slow) $(slew_views_$(SLEW_VARIANT))/acq_corr_slow.lib' \
		openroad -no_init -exit -threads 1 eco/slew_check.tcl 2>&1 | grep -A5 '^slew_check'

# Estimate of a split of the replay nets into a buffered branch for each pair of
# partitions (eco/replay_split_estimate.tcl), on placement estimates in a scratch session
REPLAY_BUFFER ?= BUFx6f_ASAP7_75t_R
.PHONY: replay-split-estimate
replay-split-estimate:
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 REPLAY_BUFFER=$(REPLAY_BUFFER) \
		SLEW_ODB=$(braille_acq_variants)/$(SLEW_VARIANT)/6_final.odb SLEW_SDC=constraints/braille_acq/func.sdc \
		SLEW_LIBS='$(flat_liberty_slow) $(slew_views_$(SLEW_VARIANT))/acq_corr_slow.lib' \
		openroad -no_init -exit -threads 1 eco/replay_split_estimate.tcl >build/replay_split_estimate.log 2>&1; \
		status=$$?; grep -A4 '^replay split' build/replay_split_estimate.log; exit $$status

# Trial, in no release: the replay nets split into a buffered branch for each pair of
# partitions as an ECO on the routed 1.2 top (eco/replay_split_eco.tcl), in the variant
# split, then the 1.2 top's sign-off on it into a folder of its own, and slew-check
# SLEW_VARIANT=split. Six threads.
REPLAY_SPLIT_CORES ?= 6
braille_acq_split := $(braille_acq_variants)/split
braille_acq_split_input := build/signoff/braille_acq_split_input
braille_acq_split_orfs := $(subst ECO_SPEF_DIR=$(abspath $(braille_acq_spare_input))/parasitics,ECO_SPEF_DIR=$(abspath $(braille_acq_split_input))/parasitics,\
	$(subst NUM_CORES=$(TOP_SPARE_CORES),NUM_CORES=$(REPLAY_SPLIT_CORES),\
	$(subst FLOW_VARIANT=spare,FLOW_VARIANT=split,$(braille_acq_spare_orfs)))) REPLAY_BUFFER=$(REPLAY_BUFFER)
slew_spef_split := build/signoff/braille_acq_split/parasitics/SS.spef
slew_views_split := $(acq_corr_views_1_2)
.PHONY: replay-split replay-split-signoff
replay-split:
	test -s $(braille_acq_spare)/6_final.gds
	rm -rf $(braille_acq_split) $(braille_acq_work)/logs/asap7/braille_acq/split $(braille_acq_work)/reports/asap7/braille_acq/split
	mkdir -p $(braille_acq_split) $(braille_acq_work)/logs/asap7/braille_acq/split $(braille_acq_work)/reports/asap7/braille_acq/split
	signoff run signoff/braille_acq_1_2.toml --only parasitics -j $(REPLAY_SPLIT_CORES) --out $(braille_acq_split_input)
	cp $(addprefix $(braille_acq_spare)/,1_2_yosys.v 6_final.odb 6_final.sdc 6_final.spef) $(braille_acq_split)/
	$(call spare_stages,$(braille_acq_split_orfs),eco/replay_split_eco.tcl,6_0_split,$(braille_acq_split))
	$(braille_acq_split_orfs) do-6_report do-gds
replay-split-signoff:
	signoff run signoff/braille_acq_1_2.toml -j $(REPLAY_SPLIT_CORES) -D top=$(braille_acq_split) --out build/signoff/braille_acq_split
