# Release 1.3: each cross-domain reset copy registered once more in its destination
# clock, as an ECO on the routed release 1.2 top. The partition is release 1.2's.

release_1_3 := build/release_1_3
release_1_3_src := $(release_1_3)/src
release_1_3_patches := eco/ring_reset_rtl.patch

# Patched copy: release 1.1's copy with the ring reset patch, synced by content
.PHONY: eco-source-1.3
eco-source-1.3: eco-source
	rm -rf $(release_1_3)/scratch
	mkdir -p $(release_1_3)/scratch $(release_1_3_src)
	cp -r $(release_1_1_src)/rtl $(release_1_1_src)/tb $(release_1_3)/scratch/
	for patch in $(release_1_3_patches); do patch -s -p1 -N --batch -d $(release_1_3)/scratch <$$patch || exit 1; done
	python3 eco/design_json.py design.json $(release_1_3_src) $(release_1_3)/scratch/design.json $(release_1_1_runs)
	rsync -rc --delete --exclude design.json $(release_1_3)/scratch/ $(release_1_3_src)/
	rsync -c $(release_1_3)/scratch/design.json $(release_1_3)/
	rm -rf $(release_1_3)/scratch

# A planted flush fault over the release 1.3 copy, for the faults check
.PHONY: fault-source-1.3
fault-source-1.3: eco-source-1.3
	patch -s -p1 -N --batch -d $(release_1_3_src) <$(FAULT)

# Synthesis of the patched RTL by the top's own flow settings, as for release 1.1.
# equiv proves the ECO's netlist against it, and the ECO checks that each new register
# is a plain flop in it.
release_1_3_synth := $(release_1_3)/synth
release_1_3_synth_work := $(release_1_3)/synth_work
release_1_3_orfs := $(subst $(release_1_1_synth_work),$(release_1_3_synth_work),$(subst FLOW_VARIANT=flush,FLOW_VARIANT=ring,$(release_1_1_orfs)))
release_1_3_top_rtl = python3 -c 'import json, os, sys; print(" ".join(os.path.abspath(name) for name in \
	json.load(open(sys.argv[1]))["files"] if "/rtl/corr/" not in name))' $(release_1_3)/design.json
$(eval $(call content_stamp,$(release_1_3)/stamps/synth.sha,cat $$$$($(release_1_3_top_rtl)) flow/braille_acq/keep_engines.tcl \
	$(braille_acq_constraints) $(acq_corr_views)/acq_corr_slow.lib && $$(call section,$(braille_acq_config),Design) && \
	$$(call section,$(braille_acq_config),Synthesis) && echo '$(DONT_USE_CELLS)',eco-source-1.3 $(acq_corr_views)/acq_corr_slow.lib $(braille_acq_lef)))
$(release_1_3_synth)/1_2_yosys.v: $(release_1_3)/stamps/synth.sha
	rm -rf $(release_1_3_synth_work)
	$(release_1_3_orfs) VERILOG_FILES="$$($(release_1_3_top_rtl))" do-yosys-canonicalize do-yosys
	mkdir -p $(@D)
	cp $(release_1_3_synth_work)/results/asap7/braille_acq/ring/1_2_yosys.v $@
.PHONY: synth-1.3
synth-1.3: $(release_1_3_synth)/1_2_yosys.v

# The ECO, in the top's variant ring, on the release 1.2 top and sign-off's extraction
# of it, in three sessions as the spare stage: edit (the spare cells taken, written to
# 6_0_ring_used.txt), route, and a last session that checks the placement. Eight threads.
RING_ECO_CORES ?= 8
RING_SETUP_MARGIN ?= 15
RING_HOLD_MARGIN ?= 15
release_1_3_top := $(braille_acq_variants)/ring
braille_acq_ring_input := build/signoff/braille_acq_ring_input
release_1_3_top_orfs := $(subst ECO_SPEF_DIR=$(abspath $(braille_acq_spare_input))/parasitics,ECO_SPEF_DIR=$(abspath $(braille_acq_ring_input))/parasitics,\
	$(subst NUM_CORES=$(TOP_SPARE_CORES),NUM_CORES=$(RING_ECO_CORES),\
	$(subst FLOW_VARIANT=spare,FLOW_VARIANT=ring,$(braille_acq_spare_orfs)))) \
	ECO_SYNTH_NETLIST=$(abspath $(release_1_3_synth))/1_2_yosys.v RING_SETUP_MARGIN=$(RING_SETUP_MARGIN) RING_HOLD_MARGIN=$(RING_HOLD_MARGIN)
$(eval $(call content_stamp,$(braille_acq_work)/stamps/ring/ring.sha,cat eco/ring_reset_eco.tcl eco/spare_procs.tcl \
	$(release_1_3_synth)/1_2_yosys.v $(addprefix $(braille_acq_spare)/,6_final.odb 6_final.sdc 6_final.spef) && \
	echo $(RING_SETUP_MARGIN) $(RING_HOLD_MARGIN) && $$(call section,$(braille_acq_config),ECO),\
	$(release_1_3_synth)/1_2_yosys.v $(braille_acq_spare)/6_final.gds))
$(release_1_3_top)/6_final.gds: $(braille_acq_work)/stamps/ring/ring.sha
	rm -rf $(release_1_3_top) $(braille_acq_work)/logs/asap7/braille_acq/ring $(braille_acq_work)/reports/asap7/braille_acq/ring
	mkdir -p $(release_1_3_top) $(braille_acq_work)/logs/asap7/braille_acq/ring $(braille_acq_work)/reports/asap7/braille_acq/ring
	signoff run signoff/braille_acq_1_2.toml --only parasitics -j $(RING_ECO_CORES) --out $(braille_acq_ring_input)
	cp $(addprefix $(braille_acq_spare)/,6_final.odb 6_final.sdc 6_final.spef) $(release_1_3_top)/
	cp $(release_1_3_synth)/1_2_yosys.v $(release_1_3_top)/1_2_yosys.v
	$(call spare_stages,$(release_1_3_top_orfs),eco/ring_reset_eco.tcl,6_0_ring,$(release_1_3_top))
	$(release_1_3_top_orfs) do-6_report do-gds

# The release 1.2 partition and top that the ECO starts from, against eco/release_starts.txt
.PHONY: start-check-1.3 eco-ring
start-check-1.3: spare-braille_acq
	python3 eco/start_check.py --for 1.3

eco-ring: start-check-1.3
	$(MAKE) -j1 --no-print-directory $(release_1_3_top)/6_final.gds

# Sign-off of release 1.3: the top on release 1.2's partition and its sign-off
.PHONY: signoff-braille_acq_1_3
signoff-braille_acq_1_3: signoff-acq_corr_1_2 eco-ring
	signoff run signoff/braille_acq_1_3.toml -j $(NUM_CORES)

# Own checks on the release 1.3 top as on 1.2, then flat timing and the drop of both levels
.PHONY: own-checks-1.3 checks-1.3
own-checks-1.3: eco-ring
	$(MAKE) -j1 --no-print-directory own-checks CHECKS_STAGE=6_final TOP_VARIANT=ring CORR_VARIANT=spare \
		CHECKS_DESIGN=$(release_1_3)/design.json CHECKS_OUT=build/checks_1_3
	$(MAKE) -j1 --no-print-directory spares-acq_corr spares-braille_acq spares-bad scan-shift-spare-cut \
		TOP_VARIANT=ring CORR_VARIANT=spare CHECKS_OUT=build/checks_1_3 SPARES_TOP_USED=$(release_1_3_top)/6_0_ring_used.txt
	$(MAKE) -j1 --no-print-directory lef-check-1.2

checks-1.3: signoff-braille_acq_1_3 own-checks-1.3
	$(MAKE) -j1 --no-print-directory flat-timing FLAT_STAGE=6_final TOP_VARIANT=ring CORR_VARIANT=spare \
		FLAT_REFERENCE=build/signoff/braille_acq_1_3/timing FLAT_OUT=build/checks/flat_1_3
	$(MAKE) -j1 --no-print-directory flat-timing-spare-cut TOP_VARIANT=ring CORR_VARIANT=spare \
		FLAT_REFERENCE=build/signoff/braille_acq_1_3/timing CHECKS_OUT=build/checks_1_3
	$(MAKE) -j1 --no-print-directory total-drop \
		TOTAL_DROP_REPORTS='build/signoff/acq_corr_1_2/report.json build/signoff/braille_acq_1_3/report.json'

# The ring handshake under a skewed reset copy: every skewed case fails on the sources of
# releases 1.1 and 1.2 (release 1.1's copy) and passes on release 1.3's
.PHONY: ring-reset
ring-reset: eco-source-1.3
	tests/units/run_ring_reset.sh --released $(release_1_1_src)
	tests/units/run_ring_reset.sh $(release_1_3_src)

# CI: the release 1.3 bench on the patched copy, and the ring handshake bench
.PHONY: ci-function-1.3 ci-ring-reset
ci-function-1.3: eco-source-1.3
	signoff run signoff/braille_acq_1_3.toml --only lock,design,bench -j $(CI_FUNCTION_CORES) --out build/ci/braille_acq_1_3_function

ci-ring-reset: ring-reset

# Picture of the ECO's spare cells and new nets on the routed 1.3 top, for the run record
.PHONY: picture-ring
picture-ring:
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(release_1_3_top)/6_final.odb PICTURE_USED=$(release_1_3_top)/6_0_ring_used.txt \
		PICTURE_STEM=$(abspath $(release_1_3_top))/ring openroad -gui -no_init eco/ring_picture.tcl
	mkdir -p doc/pictures
	convert $(release_1_3_top)/ring_cells.png -resize 800x -colors 32 doc/pictures/ring_eco_cells.png
