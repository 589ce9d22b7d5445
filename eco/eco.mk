# Release 1.1: the candidate flush, as an ECO on the routed release 1.0 top

# Patched copy of the RTL and bench
# The copy is written to a scratch folder and synced by content, so that its
# files keep their dates, and the stages after it their results, while the
# patches and the 1.0 sources stay the same.
release_1_1 := build/release_1_1
release_1_1_src := $(release_1_1)/src
release_1_1_patches := eco/flush_rtl.patch $(wildcard eco/flush_tb.patch)
release_1_1_runs := $(shell cat eco/flush_runs.txt 2>/dev/null)

.PHONY: eco-source
eco-source:
	rm -rf $(release_1_1)/scratch
	mkdir -p $(release_1_1)/scratch $(release_1_1_src)
	cp -r rtl tb $(release_1_1)/scratch/
	for patch in $(release_1_1_patches); do patch -s -p1 -N --batch -d $(release_1_1)/scratch <$$patch || exit 1; done
	python3 eco/design_json.py design.json $(release_1_1_src) $(release_1_1)/scratch/design.json $(release_1_1_runs)
	python3 eco/design_json.py designs/acq_corr.json $(release_1_1_src) $(release_1_1)/scratch/acq_corr.json $(release_1_1_runs)
	rsync -rc --delete --exclude design.json --exclude acq_corr.json $(release_1_1)/scratch/ $(release_1_1_src)/
	rsync -c $(release_1_1)/scratch/design.json $(release_1_1)/scratch/acq_corr.json $(release_1_1)/
	rm -rf $(release_1_1)/scratch

# A planted flush fault over the patched copy, for the faults check:
# make fault-source FAULT=tests/faults/NAME.patch
.PHONY: fault-source
fault-source: eco-source
	patch -s -p1 -N --batch -d $(release_1_1_src) <$(FAULT)

# Synthesis of the patched RTL by the top's own flow settings. equiv proves the ECO's
# netlist against it, and the ECO names its new registers after it.
release_1_1_synth := $(release_1_1)/synth
release_1_1_synth_work := $(release_1_1)/synth_work
release_1_1_orfs := $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/braille_acq/config.mk WORK_HOME=$(release_1_1_synth_work) FLOW_VARIANT=flush \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	ACQ_CORR_VIEWS=$(abspath $(acq_corr_views)) ACQ_CORR_LEF=$(abspath $(braille_acq_lef))
release_1_1_top_rtl = python3 -c 'import json, os, sys; print(" ".join(os.path.abspath(name) for name in \
	json.load(open(sys.argv[1]))["files"] if "/rtl/corr/" not in name))' $(release_1_1)/design.json
$(eval $(call content_stamp,$(release_1_1)/stamps/synth.sha,cat $$$$($(release_1_1_top_rtl)) flow/braille_acq/keep_engines.tcl \
	$(braille_acq_constraints) $(acq_corr_views)/acq_corr_slow.lib && $$(call section,$(braille_acq_config),Design) && \
	$$(call section,$(braille_acq_config),Synthesis) && echo '$(DONT_USE_CELLS)',eco-source $(acq_corr_views)/acq_corr_slow.lib $(braille_acq_lef)))
$(release_1_1_synth)/1_2_yosys.v: $(release_1_1)/stamps/synth.sha
	rm -rf $(release_1_1_synth_work)
	$(release_1_1_orfs) VERILOG_FILES="$$($(release_1_1_top_rtl))" do-yosys-canonicalize do-yosys
	mkdir -p $(@D)
	cp $(release_1_1_synth_work)/results/asap7/braille_acq/flush/1_2_yosys.v $@

# The flush logic that joins the release 1.0 netlist, mapped by ABC on the slow RVT cells
release_1_1_libs := $(foreach group,AO INVBUF OA SIMPLE,$(release_1_1)/lib/$(group)_RVT_SS.lib)
$(release_1_1_libs): $(release_1_1)/lib/%_RVT_SS.lib:
	mkdir -p $(@D)
	zcat $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$*_RVT_SS_nldm_2*.lib.gz >$@
$(release_1_1)/flush_patch.json: eco/flush_patch.v $(release_1_1_libs)
	yosys -q -l $(release_1_1)/flush_patch.log -p "read_verilog -sv eco/flush_patch.v; synth -flatten -top flush_patch; \
		abc $(addprefix -liberty ,$(release_1_1_libs)) $(foreach cell,$(DONT_USE_CELLS),-dont_use '$(cell)'); \
		opt_clean -purge; stat; write_json $@"

# The ECO, in the top's variant flush, on the release 1.0 top's ECO database and
# sign-off's extraction of it. It starts once the release 1.0 ECO has ended (top-eco),
# in a make of its own, so that the two never build the release 1.0 database side by
# side, and takes seven threads, since the 1.0 top's sign-off runs beside it on eight.
release_1_1_top := $(braille_acq_variants)/flush
FLUSH_ECO_CORES ?= 7
release_1_1_top_orfs := $(subst NUM_CORES=$(BRAILLE_ACQ_CORES),NUM_CORES=$(FLUSH_ECO_CORES),\
	$(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=flush,$(braille_acq_orfs)))
ECO_SLEW_MARGIN ?= 20
$(eval $(call content_stamp,$(braille_acq_work)/stamps/flush/eco.sha,cat eco/flush_eco.tcl $(release_1_1)/flush_patch.json \
	$(release_1_1_synth)/1_2_yosys.v $(addprefix $(braille_acq_eco)/,6_final.odb 6_final.sdc 6_final.spef) && \
	$$(call section,$(braille_acq_config),ECO) && echo $(ECO_SLEW_MARGIN),$(release_1_1)/flush_patch.json \
	$(release_1_1_synth)/1_2_yosys.v))
$(release_1_1_top)/6_final.gds: $(braille_acq_work)/stamps/flush/eco.sha
	mkdir -p $(release_1_1_top) build/flow/braille_acq/logs/asap7/braille_acq/flush build/flow/braille_acq/reports/asap7/braille_acq/flush
	signoff run signoff/braille_acq.toml --only parasitics -j $(FLUSH_ECO_CORES) -D corr_views=$(acq_corr_views) \
		-D top=$(braille_acq_eco) --out build/signoff/braille_acq_flush_input
	cp $(addprefix $(braille_acq_eco)/,6_final.odb 6_final.sdc 6_final.spef) $(release_1_1_top)/
	cp $(release_1_1_synth)/1_2_yosys.v $(release_1_1_top)/1_2_yosys.v
	ECO_SPEF_DIR=$(abspath build/signoff/braille_acq_flush_input)/parasitics ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
		ECO_PATCH_JSON=$(abspath $(release_1_1)/flush_patch.json) ECO_SYNTH_NETLIST=$(abspath $(release_1_1_synth)/1_2_yosys.v) \
		$(release_1_1_top_orfs) run RUN_SCRIPT=eco/flush_eco.tcl RUN_LOG_NAME_STEM=6_0_flush_eco
	$(release_1_1_top_orfs) do-6_report do-gds
.PHONY: eco-flush
eco-flush: top-eco eco-source
	$(MAKE) -j1 --no-print-directory $(release_1_1_top)/6_final.gds

# Sign-off of release 1.1: the partition's release 1.0 layout under the patched bench,
# then the ECO's top, whose levels check reads that partition report
.PHONY: signoff-1.1 signoff-acq_corr_1_1 signoff-braille_acq_1_1
signoff-1.1: signoff-acq_corr_1_1 signoff-braille_acq_1_1

signoff-acq_corr_1_1: eco-source abstract-acq_corr
	signoff run signoff/acq_corr_1_1.toml -j $(NUM_CORES)

signoff-braille_acq_1_1: signoff-acq_corr_1_1 eco-flush
	signoff run signoff/braille_acq_1_1.toml -j $(NUM_CORES)

# Own checks on the release 1.1 top: the RTL checks on the patched copy and the layout
# checks on the ECO's database once it is routed, then flat timing, which takes the
# sign-off run's port references, and the drop of both levels
.PHONY: own-checks-1.1 checks-1.1
own-checks-1.1: eco-flush
	$(MAKE) -j1 --no-print-directory own-checks CHECKS_STAGE=6_final TOP_VARIANT=flush CORR_VARIANT=eco \
		CHECKS_DESIGN=$(release_1_1)/design.json CHECKS_OUT=build/checks_1_1

checks-1.1: signoff-braille_acq_1_1 own-checks-1.1
	$(MAKE) -j1 --no-print-directory flat-timing FLAT_STAGE=6_final TOP_VARIANT=flush CORR_VARIANT=eco \
		FLAT_REFERENCE=build/signoff/braille_acq_1_1/timing FLAT_OUT=build/checks/flat_1_1
	$(MAKE) -j1 --no-print-directory total-drop \
		TOTAL_DROP_REPORTS='build/signoff/acq_corr_1_1/report.json build/signoff/braille_acq_1_1/report.json'

# CI: the release 1.1 bench on the patched copy, at both levels
.PHONY: ci-function-1.1
ci-function-1.1: eco-source
	signoff run signoff/braille_acq_1_1.toml --only lock,design,bench -j $(CI_FUNCTION_CORES) --out build/ci/braille_acq_1_1_function
	signoff run signoff/acq_corr_1_1.toml --only lock,design,bench -j $(CI_FUNCTION_CORES) --out build/ci/acq_corr_1_1_function

# Pictures of the ECO's cells on the routed top, for the run record
.PHONY: picture-flush
picture-flush:
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(release_1_1_top)/6_final.odb PICTURE_STEM=$(abspath $(release_1_1_top))/flush \
		openroad -gui -no_init eco/picture.tcl
	mkdir -p doc/pictures
	convert $(release_1_1_top)/flush_die.png -resize 800x -colors 32 doc/pictures/flush_eco_die.png
	convert $(release_1_1_top)/flush_cells.png -resize 800x -colors 32 doc/pictures/flush_eco_cells.png
