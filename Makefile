# Mesarthim-ISM build

include tools/tools.mk
.DEFAULT_GOAL := all

DESIGN := mesarthim_ism
BUILD := build/$(DESIGN)
VIEWS := build/views/SS_aged
LANES ?=
THREADS ?= 8
SDC := constraints/$(DESIGN).sdc
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
RTL := rtl/ism_pkg.sv $(filter-out rtl/ism_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYNTH_LIBS = $(sort $(wildcard $(VIEWS)/*_LVT_SS_aged.lib)) $(sort $(wildcard $(VIEWS)/*_SLVT_SS_aged.lib))
MACRO_LIBS := $(KIT_LIB)/fakeram_256x64.lib $(KIT_LIB)/fakeram7_256x32.lib $(KIT_LIB)/fakeram7_64x256.lib
LAYOUT := flow/settings.tcl $(SDC)

export THREADS
export BUILD_DIR = $(BUILD)
export VIEWS_DIR = $(VIEWS)
export SDC_FILE = $(SDC)

.PHONY: all views synth floorplan place check check-bad gate gate-bad cts route eco final timing clocks picture picture-routed early xcheck \
	xcheck-bad xcheck-netlist scan scan-bad clocks-bad function ci clean FORCE

all: place

# Stage fingerprints
# A stage reruns when the content of its inputs changes, not their dates: each fingerprint is rewritten only when
# the checksums of its inputs, and of the settings given on the command line, differ from the last run's.
STAMPS := $(BUILD)/stamps
# Script of the timing models; release 1.3 writes its models with its own
HANDOFF_SCRIPT ?= flow/handoff.tcl
define fingerprint
$(STAMPS)/$(1).sum: FORCE $(2)
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo "$(3)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
FORCE:

$(eval $(call fingerprint,views,scripts/derive_views.tcl,))
$(eval $(call fingerprint,synth,$(RTL) $(SDC) $(SYNTH_SCRIPT) tools/tools.mk scripts/cell_counts.tcl $(VIEWS)/views.done,LANES=$(LANES)))
$(eval $(call fingerprint,floorplan,$(BUILD)/synth/synth.v flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl $(LAYOUT),))
$(eval $(call fingerprint,place,$(BUILD)/floorplan/floorplan.odb flow/place.tcl flow/scan_stitch.tcl $(LAYOUT),))
$(eval $(call fingerprint,cts,$(BUILD)/place/placed.odb flow/cts.tcl flow/scan_restitch.tcl $(LAYOUT),))
$(eval $(call fingerprint,route,$(BUILD)/cts/cts.odb flow/route.tcl flow/extract.tcl $(LAYOUT),))
$(eval $(call fingerprint,eco,$(BUILD)/route/route.odb flow/eco.tcl flow/extract.tcl $(LAYOUT),))
$(eval $(call fingerprint,final,$(BUILD)/eco/eco.odb flow/final.tcl flow/extract.tcl scripts/gds_merge.py $(LAYOUT),))
$(eval $(call fingerprint,handoff,$(BUILD)/final/final.gds $(sort flow/handoff.tcl $(HANDOFF_SCRIPT)) scripts/check_handoff_lef.tcl \
	scripts/check_handoff_lib.tcl $(LAYOUT),))

# Long-life views
views: $(VIEWS)/views.done
$(VIEWS)/views.done: $(STAMPS)/views.sum
	tclsh scripts/derive_views.tcl $(VIEWS)
	cp $< $@

# Synthesis
synth: $(BUILD)/synth/synth.v
$(BUILD)/synth/synth.v: $(STAMPS)/synth.sum
	mkdir -p $(BUILD)/synth $(BUILD)/logs
	SYNTH_DIR=$(BUILD)/synth TOP=$(DESIGN) LANES=$(LANES) ISM_MODE=func RTL_FILES="$(RTL)" \
	    SYNTH_LIBS="$(SYNTH_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" \
	    $(SYNTH_RUN) > $(BUILD)/logs/synth.log 2>&1 || (tail -20 $(BUILD)/logs/synth.log; exit 1)
	tclsh scripts/cell_counts.tcl $@ | tee $(BUILD)/synth/cells_by_unit.txt

# Floorplan, power grid and scan flops
floorplan: $(BUILD)/floorplan/floorplan.odb
$(BUILD)/floorplan/floorplan.odb: $(STAMPS)/floorplan.sum
	mkdir -p $(BUILD)/logs
	$(PNR_RUN) flow/floorplan.tcl > $(BUILD)/logs/floorplan.log 2>&1 || (tail -20 $(BUILD)/logs/floorplan.log; exit 1)
	grep -E "^(floorplan|scan_swap):" $(BUILD)/logs/floorplan.log

# Placement and scan chains
place: $(BUILD)/place/placed.odb
$(BUILD)/place/placed.odb: $(STAMPS)/place.sum
	$(PNR_RUN) flow/place.tcl > $(BUILD)/logs/place.log 2>&1 || (tail -20 $(BUILD)/logs/place.log; exit 1)
	grep -E "^scan_stitch:" $(BUILD)/logs/place.log
	cat $(BUILD)/place/summary.rpt

# Floorplan and scan targets on the placed design
check: $(BUILD)/place/placed.odb scripts/check_floorplan.tcl
	CHECK_DEF=$(BUILD)/place/placed.def START_DEF=$(BUILD)/floorplan/floorplan.def \
	    openroad -exit -no_splash scripts/check_floorplan.tcl > $(BUILD)/logs/check_floorplan.log 2>&1; \
	    status=$$?; grep "^check_floorplan:" $(BUILD)/logs/check_floorplan.log; exit $$status

# The same check on a placement with one macro turned upside down must fail
check-bad: $(BUILD)/place/placed.odb scripts/check_floorplan.tcl tests/cases/floorplan/turn_macro.sed
	sed -f tests/cases/floorplan/turn_macro.sed $(BUILD)/place/placed.def > $(BUILD)/place/turned.def
	if CHECK_DEF=$(BUILD)/place/turned.def openroad -exit -no_splash scripts/check_floorplan.tcl \
	    > $(BUILD)/logs/check_bad.log 2>&1; then echo "check-bad: the check passed a turned macro"; exit 1; fi
	grep "FAIL .* is R180" $(BUILD)/logs/check_bad.log
	@echo "check-bad: the check failed on the turned macro, as it must"

# Stage gates: negative slack fails unless signoff/pending lists it
gate: $(BUILD)/final/timing/done
	python3 scripts/stage_gate.py --stage place --report $(BUILD)/place/summary.rpt --figures setup_wns
	python3 scripts/stage_gate.py --stage route --report $(BUILD)/route/summary.rpt --figures drc
	python3 scripts/stage_gate.py --stage eco --report $(BUILD)/eco/summary.rpt --figures drc
	python3 scripts/stage_gate.py --stage final --report $(BUILD)/final/summary.rpt --figures unrouted
	@status=0; for run in $(TIMING_RUNS); do \
	    python3 scripts/stage_gate.py --stage final --report $(BUILD)/final/timing/summary_$$run.rpt \
	    --figures setup_wns hold_wns limits || status=1; \
	done; exit $$status
gate-bad:
	if python3 scripts/stage_gate.py --stage place --report tests/cases/gate/negative_slack.rpt --figures setup_wns; then \
	    echo "gate-bad: the gate passed negative slack"; exit 1; fi
	@echo "gate-bad: the gate failed on negative slack, as it must"

# Four-state reset check, and the same on a planted fault
xcheck:
	tools/xcheck.sh build/xcheck/rtl
xcheck-netlist: $(BUILD)/final/final.gds
	tools/xcheck.sh build/xcheck/netlist --netlist $(BUILD)/final/final.v
xcheck-bad:
	if tools/xcheck.sh build/xcheck/bad tests/cases/xcheck/unreset_tlast.patch; then \
	    echo "xcheck-bad: the check passed a planted fault"; exit 1; fi
	@echo "xcheck-bad: the check failed on the planted fault, as it must"

# Scan shift through every chain of the final netlist, and the same with one link cut
scan: $(BUILD)/final/final.gds
	tools/scanshift.sh $(BUILD)/final/final.v build/scan/good
scan-bad: $(BUILD)/final/final.gds tests/cases/scan/cut_link.sed
	mkdir -p build/scan
	sed -f tests/cases/scan/cut_link.sed $(BUILD)/final/final.v > build/scan/cut_link.v
	if cmp -s $(BUILD)/final/final.v build/scan/cut_link.v; then echo "scan-bad: the sed script cut no link"; exit 1; fi
	tools/scanshift.sh build/scan/cut_link.v build/scan/bad; \
	    status=$$?; if [ $$status -ne 1 ]; then echo "scan-bad: no chain failed (exit $$status)"; exit 1; fi
	@echo "scan-bad: the check failed on the cut link, as it must"

# Clock tree, then setup and hold repair against it
cts: $(BUILD)/cts/cts.odb
$(BUILD)/cts/cts.odb: $(STAMPS)/cts.sum
	$(PNR_RUN) flow/cts.tcl > $(BUILD)/logs/cts.log 2>&1 || (tail -20 $(BUILD)/logs/cts.log; exit 1)
	grep -E "^cts:" $(BUILD)/logs/cts.log
	cat $(BUILD)/cts/summary.rpt

# Parasitics of a routed DEF, extracted by OpenROAD as sign-off extracts them
EXTRACT = openroad -exit -no_splash flow/extract.tcl

# Global and detailed routing
route: $(BUILD)/route/route.odb
$(BUILD)/route/route.odb: $(STAMPS)/route.sum
	$(PNR_RUN) flow/route.tcl > $(BUILD)/logs/route.log 2>&1 || (tail -20 $(BUILD)/logs/route.log; exit 1)
	grep -E "^route:|GRT-9038" $(BUILD)/logs/route.log | tail -4
	cat $(BUILD)/route/summary.rpt
	EXTRACT_DEF=$(BUILD)/route/route.def $(EXTRACT) > $(BUILD)/logs/route_extract.log 2>&1 || (tail -20 $(BUILD)/logs/route_extract.log; exit 1)
	grep "^extract:" $(BUILD)/logs/route_extract.log

# Repair rounds on the routed design, each timed on sign-off's extraction of the round before, until one is clean
eco: $(BUILD)/eco/eco.odb
$(BUILD)/eco/eco.odb: $(STAMPS)/eco.sum
	rm -rf $(BUILD)/eco
	mkdir -p $(BUILD)/eco
	@last=$(BUILD)/route/route; \
	for round in 1 2 3 4 5 6; do \
	    log=$(BUILD)/logs/eco_$$round.log; \
	    ECO_ROUND=$$round $(PNR_RUN) flow/eco.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	    grep -E "^eco:" $$log; \
	    if grep -q "^eco: round $$round clean" $$log; then break; fi; \
	    if [ $$round -eq 6 ]; then echo "eco: the last round was not timed again, the final timing judges it"; fi; \
	    last=$(BUILD)/eco/eco_$$round; \
	    EXTRACT_DEF=$$last.def $(EXTRACT) > $(BUILD)/logs/eco_extract_$$round.log 2>&1 \
	        || { tail -20 $(BUILD)/logs/eco_extract_$$round.log; exit 1; }; \
	done; \
	echo "eco: keeping $$last.odb"; cp $$last.odb $@
	cat $(BUILD)/eco/summary.rpt

# Final database, DEF, netlist and GDS
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(sort $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef)) \
	$(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
KIT_GDS := $(sort $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds))
final: $(BUILD)/final/final.gds
$(BUILD)/final/final.gds: $(STAMPS)/final.sum
	$(PNR_RUN) flow/final.tcl > $(BUILD)/logs/final.log 2>&1 || (tail -20 $(BUILD)/logs/final.log; exit 1)
	klayout -zz -rd design=$(DESIGN) -rd def_file=$(BUILD)/final/final.def -rd lef_files="$(KIT_LEFS)" \
	    -rd gds_files="$(KIT_GDS)" -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd allow_empty='fakeram.*' \
	    -rd out_file=$(BUILD)/final/final_part.gds -r scripts/gds_merge.py > $(BUILD)/logs/gds.log 2>&1 || (tail -20 $(BUILD)/logs/gds.log; exit 1)
	mv $(BUILD)/final/final_part.gds $@
	grep "^gds_merge: wrote" $(BUILD)/logs/gds.log
	EXTRACT_DEF=$(BUILD)/final/final.def $(EXTRACT) > $(BUILD)/logs/final_extract.log 2>&1 || (tail -20 $(BUILD)/logs/final_extract.log; exit 1)
	grep "^extract:" $(BUILD)/logs/final_extract.log

# Timing of the final layout, one mode and corner a session as sign-off times it
TIMING_CORNERS := SS_aged SS TT FF
TIMING_MODES := func shift
TIMING_RUNS := $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(mode)_$(corner)))
timing: $(BUILD)/final/timing/done
$(BUILD)/final/timing/done: $(BUILD)/final/final.gds flow/timing.tcl
	rm -rf $(BUILD)/final/timing
	mkdir -p $(BUILD)/final/timing
	echo $(TIMING_RUNS) | tr ' ' '\n' | sed 's/_/ /' | xargs -P 4 -L 1 sh -c \
	    'ISM_MODE=$$0 TIMING_CORNER=$$1 THREADS=2 $(PNR_RUN) flow/timing.tcl > $(BUILD)/logs/timing_$$0_$$1.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/timing_$$0_$$1.log; exit 1; }'
	for run in $(TIMING_RUNS); do grep "^timing:" $(BUILD)/logs/timing_$$run.log || exit 1; done
	touch $@

# Clock reports at each corner, one corner a session
CLOCK_CORNERS := SS_aged SS TT FF
clocks: $(BUILD)/final/final.gds scripts/clock_report.tcl
	@status=0; for corner in $(CLOCK_CORNERS); do \
	    CLOCK_CORNER=$$corner $(PNR_RUN) scripts/clock_report.tcl > $(BUILD)/logs/clock_$$corner.log 2>&1 || status=1; \
	    grep "^clock_report:" $(BUILD)/logs/clock_$$corner.log; \
	done; exit $$status

# The same report on a copy with every cell swapped to SLVT must fail
clocks-bad: $(BUILD)/final/final.gds tests/cases/clocks/swap_to_slvt.tcl
	mkdir -p build/clocks_bad
	SWAP_IN=$(BUILD)/final/final.odb SWAP_OUT=build/clocks_bad/slvt.odb $(PNR_RUN) tests/cases/clocks/swap_to_slvt.tcl \
	    > build/clocks_bad/swap.log 2>&1
	if CLOCK_CORNER=TT CLOCK_DB=build/clocks_bad/slvt.odb CLOCK_REPORT=build/clocks_bad/clock_TT.rpt \
	    $(PNR_RUN) scripts/clock_report.tcl > build/clocks_bad/report.log 2>&1; then \
	    echo "clocks-bad: the report passed an all-SLVT design"; exit 1; fi
	grep "FAIL SLVT share" build/clocks_bad/report.log
	@echo "clocks-bad: the report failed on the all-SLVT copy, as it must"

# Hand-off views: abstract, GDS, netlist, parasitics, constraints by mode and one timing model a corner
# The parasitics come from OpenROAD's extraction, as sign-off's do. Each corner's model is written in a session of its
# own, because with several corners loaded every model takes the slow clock-to-output. The models' SDC drops the
# input driving cells, which the model writer would count into every arc from the pins.
.PHONY: handoff handoff-timing handoff-timing-bad signoff
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_CORNERS := SS_aged SS TT FF
HANDOFF_MODES := func shift
handoff: $(HANDOFF)/SHA256SUMS
$(HANDOFF)/SHA256SUMS: $(STAMPS)/handoff.sum
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF) $(HANDOFF_WORK) $(BUILD)/logs
	sed -E '/^\s*set_driving_cell/d' $(SDC) > $(HANDOFF_WORK)/model.sdc
	if grep -q set_driving_cell $(HANDOFF_WORK)/model.sdc; then echo "handoff: a driving cell is left in model.sdc"; exit 1; fi
	cp $(BUILD)/final/final.gds $(HANDOFF)/$(DESIGN).gds
	HANDOFF_STEP=parasitics HANDOFF_DIR=$(HANDOFF) openroad -exit -no_splash flow/handoff.tcl \
	    > $(BUILD)/logs/handoff_parasitics.log 2>&1 || { tail -20 $(BUILD)/logs/handoff_parasitics.log; exit 1; }
	grep "^handoff:" $(BUILD)/logs/handoff_parasitics.log
	@for corner in $(HANDOFF_CORNERS); do \
	    log=$(BUILD)/logs/handoff_$$corner.log; \
	    HANDOFF_STEP=model HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK) \
	        $(PNR_RUN) $(HANDOFF_SCRIPT) > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	    grep "^handoff:" $$log; \
	done
	@for mode in $(HANDOFF_MODES); do \
	    log=$(BUILD)/logs/handoff_$$mode.log; \
	    HANDOFF_STEP=constraints HANDOFF_MODE=$$mode HANDOFF_DIR=$(HANDOFF) $(PNR_RUN) flow/handoff.tcl > $$log 2>&1 \
	        || { tail -20 $$log; exit 1; }; \
	    grep "^handoff:" $$log; \
	done
	HANDOFF_LEF=$(HANDOFF)/$(DESIGN).lef FINAL_DEF=$(BUILD)/final/final.def \
	    openroad -exit -no_splash scripts/check_handoff_lef.tcl > $(BUILD)/logs/check_handoff_lef.log 2>&1; \
	    status=$$?; grep "^check_handoff_lef:" $(BUILD)/logs/check_handoff_lef.log; exit $$status
	HANDOFF_DIR=$(HANDOFF) sta -no_init -no_splash -exit scripts/check_handoff_lib.tcl \
	    > $(BUILD)/logs/check_handoff_lib.log 2>&1; \
	    status=$$?; grep "^check_handoff_lib:" $(BUILD)/logs/check_handoff_lib.log; exit $$status
	@for file in $(DESIGN).gds $(DESIGN).lef $(DESIGN).v $(HANDOFF_CORNERS:%=$(DESIGN)_%.lib) \
	    $(HANDOFF_CORNERS:%=$(DESIGN)_%.spef) $(HANDOFF_MODES:%=$(DESIGN)_%.sdc); do \
	    test -s $(HANDOFF)/$$file || { echo "handoff: $$file is missing or empty"; exit 1; }; \
	done
	cd $(HANDOFF) && sha256sum $(DESIGN).* $(DESIGN)_* > SHA256SUMS.new && mv SHA256SUMS.new SHA256SUMS
	ls -l $(HANDOFF)

# Each model against the block's own timing at its corner, one session a side
# The early views of the aged corner: aged, or the kit's SS views that release 1.3's models take
HANDOFF_EARLY_VIEWS ?= aged
HANDOFF_TIMING = HANDOFF_DIR=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_EARLY_VIEWS=$(HANDOFF_EARLY_VIEWS) \
	sta -no_init -no_splash -threads $(THREADS) -exit scripts/check_handoff_timing.tcl
$(HANDOFF_WORK)/block_%.txt: $(HANDOFF)/SHA256SUMS scripts/check_handoff_timing.tcl flow/settings.tcl
	HANDOFF_SIDE=block HANDOFF_CORNER=$* HANDOFF_FIGURES=$@.new $(HANDOFF_TIMING) \
	    > $(BUILD)/logs/handoff_timing_block_$*.log 2>&1 || { tail -20 $(BUILD)/logs/handoff_timing_block_$*.log; exit 1; }
	mv $@.new $@
handoff-timing: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/block_$(corner).txt)
	@status=0; for corner in $(HANDOFF_CORNERS); do \
	    log=$(BUILD)/logs/handoff_timing_$$corner.log; \
	    HANDOFF_SIDE=model HANDOFF_CORNER=$$corner HANDOFF_FIGURES=$(HANDOFF_WORK)/block_$$corner.txt \
	        $(HANDOFF_TIMING) > $$log 2>&1 || status=1; \
	    grep "^check_handoff_timing:" $$log; \
	done; exit $$status

# The same comparison on a model with one clock-to-output arc scaled by 1.1 must fail
handoff-timing-bad: $(HANDOFF_WORK)/block_SS_aged.txt tests/cases/handoff/scale_arc.tcl
	tclsh tests/cases/handoff/scale_arc.tcl $(HANDOFF)/$(DESIGN)_SS_aged.lib $(HANDOFF_WORK)/scaled_SS_aged.lib
	if HANDOFF_SIDE=model HANDOFF_CORNER=SS_aged HANDOFF_FIGURES=$(HANDOFF_WORK)/block_SS_aged.txt \
	    HANDOFF_MODEL=$(HANDOFF_WORK)/scaled_SS_aged.lib $(HANDOFF_TIMING) > $(BUILD)/logs/handoff_timing_bad.log 2>&1; then \
	    echo "handoff-timing-bad: the comparison passed a scaled arc"; exit 1; fi
	grep "FAIL" $(BUILD)/logs/handoff_timing_bad.log
	@echo "handoff-timing-bad: the comparison failed on the scaled arc, as it must"

# Layout picture
picture: build/$(DESIGN)_placed.png
build/$(DESIGN)_placed.png: $(BUILD)/place/placed.odb flow/picture.tcl scripts/shrink_picture.py
	PICTURE_DEF=$(BUILD)/place/placed.def PICTURE_PNG=$(BUILD)/place/placed_full.png QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_splash flow/picture.tcl > $(BUILD)/logs/picture.log 2>&1
	python3 scripts/shrink_picture.py $(BUILD)/place/placed_full.png $@ 600

# Global route of the placement with ideal clocks, and its congestion map, to judge a floorplan
.PHONY: trial
# Picture of the routed layout
picture-routed: build/$(DESIGN)_routed.png
build/$(DESIGN)_routed.png: $(BUILD)/final/final.gds flow/picture.tcl scripts/shrink_picture.py
	PICTURE_DEF=$(BUILD)/final/final.def PICTURE_PNG=$(BUILD)/final/routed_full.png PICTURE_WIRES=1 \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl > $(BUILD)/logs/picture_routed.log 2>&1
	python3 scripts/shrink_picture.py $(BUILD)/final/routed_full.png $@ 600

trial: $(BUILD)/place/placed.odb flow/trial_route.tcl flow/picture.tcl scripts/shrink_picture.py
	$(PNR_RUN) flow/trial_route.tcl > $(BUILD)/logs/trial_route.log 2>&1 || (tail -20 $(BUILD)/logs/trial_route.log; exit 1)
	grep -E "GRT-9038|GRT-9011|GRT-0018" $(BUILD)/logs/trial_route.log | tail -4
	head -2 $(BUILD)/trial_route/summary.rpt
	PICTURE_DEF=$(BUILD)/place/placed.def PICTURE_PNG=$(BUILD)/trial_route/placed_full.png \
	    CONGESTION_PNG=$(BUILD)/trial_route/congestion_full.png QT_QPA_PLATFORM=offscreen \
	    openroad -threads $(THREADS) -exit -no_splash flow/picture.tcl > $(BUILD)/logs/trial_picture.log 2>&1
	python3 scripts/shrink_picture.py $(BUILD)/trial_route/placed_full.png $(BUILD)/trial_route/placed.png 600
	python3 scripts/shrink_picture.py $(BUILD)/trial_route/congestion_full.png $(BUILD)/trial_route/congestion.png 600

# Sign-off checks before routing
early: $(BUILD)/synth/synth.v $(BUILD)/place/placed.odb
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --early $(BUILD)/synth/synth.v --out build/signoff/early_synth
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --early $(BUILD)/place/placed.def --out build/signoff/early_placed

# Equivalence of the last netlist with the RTL, in two proofs
# The placed netlist is proven equal to the RTL, and the final netlist to the placed one register by register. The
# clock tree's gate copies leave the first proof without an answer when it is run on the final netlist itself.
EQUIV_PLACED = $(BUILD)/place/placed.odb
EQUIV_DB = $(BUILD)/final/final.odb
EQUIV_RTL = LANES=$(LANES) RTL_FILES="$(RTL)" SYNTH_LIBS="$(SYNTH_LIBS)" MACRO_LIBS="$(MACRO_LIBS)"
equiv: $(EQUIV_DB)
	$(EQUIV_RTL) tools/equiv.sh $(EQUIV_PLACED) build/equiv/placed
	tools/equiv_layout.sh $(EQUIV_PLACED) $(EQUIV_DB) build/equiv/final

# Each proof on a changed netlist must find the difference
equiv-bad: $(EQUIV_DB)
	$(EQUIV_RTL) tools/equiv.sh $(EQUIV_PLACED) build/equiv/bad_placed tests/cases/equiv/swap_outputs.sed; \
	    status=$$?; if [ $$status -ne 1 ]; then echo "equiv-bad: no difference was proven (exit $$status)"; exit 1; fi
	$(EQUIV_RTL) tools/equiv.sh $(EQUIV_PLACED) build/equiv/bad_gate tests/cases/equiv/and_to_or.sed; \
	    status=$$?; if [ $$status -ne 1 ]; then echo "equiv-bad: no difference was proven (exit $$status)"; exit 1; fi
	tools/equiv_layout.sh $(EQUIV_PLACED) $(EQUIV_DB) build/equiv/bad_final tests/cases/equiv/and_to_or.sed; \
	    status=$$?; if [ $$status -ne 1 ]; then echo "equiv-bad: no difference was proven (exit $$status)"; exit 1; fi
	@echo "equiv-bad: every proof found the changed netlists, as it must"

# Proofs that the mutants which survive the testbench change no output, and the same checks on planted faults
# Each proof must pass and each planted fault must be found. The proofs take seconds, the planted fault of the queue
# and the moving column about a minute each, about three minutes in all.
MUTANT_CASES := tests/cases/mutants
MUTANT_OUT ?= build/mutants
MUTANT_RTL ?= rtl
MUTANT_PROOFS := ended left own
MUTANT_FAULTS := ended:index_kept:ism_context left:left_inverted:ism_consolidate left:column_moving:ism_window \
  own:own_late:ism_window
.PHONY: mutant-proofs
mutant-proofs:
	@export RTL_DIR=$(MUTANT_RTL); status=0; for task in $(MUTANT_PROOFS); do \
	    scripts/mutant_props.sh $(MUTANT_OUT)/$$task $$task || status=1; \
	done; \
	for fault in $(MUTANT_FAULTS); do \
	    set -- $$(echo $$fault | tr ':' ' '); \
	    scripts/mutant_props.sh $(MUTANT_OUT)/$$2 $$1 $(MUTANT_CASES)/$$2.sed $$3; \
	    if [ $$? -ne 1 ]; then echo "mutant-proofs: the proof of $$1 missed $$2.sed"; status=1; fi; \
	done; \
	tools/mutant_equiv.sh ism_consolidate $(MUTANT_CASES)/left_valid.sed $(MUTANT_OUT)/left_valid unit; \
	if [ $$? -ne 1 ]; then echo "mutant-proofs: the equivalence check missed left_valid.sed"; status=1; fi; \
	exit $$status

# Testbench, mutants and the design's description
# The sign-off configuration names the long-life views, so they come first
function: $(VIEWS)/views.done
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/function

# What CI runs on every landing
# The testbench, coverage and mutants run for the release under work, 1.4, which has the release 1.3 RTL and bench.
# The flow builds the release 1.4 layout from synthesis to GDS, and both equivalence proofs take its final netlist
# back to the RTL. Earlier releases' targets ('function', 'eco-function', 'r12-function', 'eco-final', 'r13-final' and
# their checks) passed at their releases and stay out of CI.
ci:
	$(MAKE) xcheck-bad gate-bad
	$(MAKE) r14-final
	$(MAKE) r14-check r14-gate r14-clocks r14-scan r14-xcheck r14-early
	$(MAKE) r14-equiv r14-equiv-bad
	$(MAKE) r14-function r14-mutant-proofs r13-stall-proof

# Whole sign-off on the design rebuilt to GDS, with the project's own checks
# The own checks keep going past a failure, and the sign-off command runs after them all, so that one run shows
# everything still open. The command takes about 25 minutes and must run alone.
# SIGNOFF_ARGS passes options to it, such as --record after a change that moves the recorded figures.
# Release 1.0 alone: make signoff-1.0; release 1.1 alone: make signoff-1.1; release 1.2 alone: make signoff-1.2
OWN_CHECKS := check gate clocks xcheck-netlist scan equiv handoff-timing
.PHONY: signoff-1.0
signoff-1.0: $(BUILD)/final/final.gds $(HANDOFF)/SHA256SUMS
	rm -f $(BUILD)/own_checks.failed
	$(MAKE) -k $(OWN_CHECKS) || touch $(BUILD)/own_checks.failed
	signoff run signoff/$(DESIGN).toml -j $(THREADS) $(SIGNOFF_ARGS) --out build/signoff/whole
	@if [ -f $(BUILD)/own_checks.failed ]; then echo "signoff: one of $(OWN_CHECKS) failed"; exit 1; fi

# Release 1.1 alone: the release 1.0 layout, the ECO on it, the own checks on the ECO layout and the whole sign-off
ECO_BUILD := build/release_1_1
ECO_OWN_CHECKS := eco-check eco-gate eco-clocks eco-xcheck eco-scan eco-equiv eco-handoff
.PHONY: signoff-1.1
signoff-1.1: $(ECO_BUILD)/final/final.gds
	rm -f $(ECO_BUILD)/own_checks.failed
	$(MAKE) -k $(ECO_OWN_CHECKS) || touch $(ECO_BUILD)/own_checks.failed
	signoff run signoff/$(DESIGN)_1_1.toml -j $(THREADS) $(SIGNOFF_ARGS) --out build/signoff/whole_1_1
	@if [ -f $(ECO_BUILD)/own_checks.failed ]; then echo "signoff: one of $(ECO_OWN_CHECKS) failed"; exit 1; fi

clean:
	rm -rf $(BUILD)

# Release 1.1: the picture cost, as a functional ECO on the release 1.0 layout
# The release 1.0 sources, constraints and flow stay as they are. The ECO's RTL, model and bench changes are patches
# in eco/, applied to a copy of the sources in build/release_1_1, where the patched model also writes the test cases.
ECO_SRC := build/release_1_1
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCE_STAMP := $(ECO_SRC)/eco_stamps/source.sum
$(ECO_SOURCE_STAMP): FORCE $(ECO_PATCHES) $(RTL) $(wildcard model/*.py) $(wildcard tb/*.sv)
	@mkdir -p $(@D)
	@sha256sum $(ECO_PATCHES) $(RTL) $(wildcard model/*.py) $(wildcard tb/*.sv) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
.PHONY: eco-source
eco-source: $(ECO_SRC)/source.done
$(ECO_SRC)/source.done: $(ECO_SOURCE_STAMP)
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(ECO_SRC)/tests
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl model tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 < $$patch || exit 1; done
	python3 $(ECO_SRC)/model/gen_cases.py > $(ECO_SRC)/cases.log
	cp $< $@

# The patched RTL, synthesized alone with the release 1.0 script and settings
ECO_BUILD := build/release_1_1
ECO_RTL := $(RTL:rtl/%=$(ECO_SRC)/rtl/%)
ECO_STAMPS := $(ECO_BUILD)/eco_stamps
define eco_fingerprint
$(ECO_STAMPS)/$(1).sum: FORCE $(2)
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo "$(3)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
# The release 1.0 synthesis runs again first and records how it built each operator. The patched RTL is then built
# with the same operators wherever they are unchanged, so that the netlist keeps the structure of the release 1.0
# layout outside the changed cones, as the equivalence of the ECO layout with it needs.
ECO_SYNTH_SDC := constraints/$(DESIGN)_1_1_synth.sdc
ECO_ROUTE_FILES := flow/eco_nets.tcl flow/eco_route.tcl flow/eco_load.tcl scripts/eco_splice.py
$(eval $(call eco_fingerprint,synth_ref,$(BUILD)/synth/synth.v $(RTL) $(SDC) $(SYNTH_SCRIPT_1_1) tools/tools.mk $(VIEWS)/views.done,LANES=$(LANES)))
$(eval $(call eco_fingerprint,synth,$(ECO_SRC)/source.done $(ECO_BUILD)/synth_ref/choices.txt $(SDC) $(ECO_SYNTH_SDC) $(SYNTH_SCRIPT_1_1) tools/tools.mk $(VIEWS)/views.done,LANES=$(LANES)))
$(eval $(call eco_fingerprint,patch,$(BUILD)/final/final.gds $(BUILD)/synth/synth.v $(ECO_BUILD)/synth/synth.v \
	scripts/eco_cones.py flow/eco_patch.tcl tests/cases/scan/chains_1_1.txt flow/extract.tcl $(ECO_ROUTE_FILES) $(LAYOUT),))
$(eval $(call eco_fingerprint,timing,$(ECO_BUILD)/eco_patch/eco_patch.odb flow/eco_timing.tcl flow/eco_clear.tcl flow/extract.tcl $(ECO_ROUTE_FILES) $(LAYOUT),))

# Route the nets that an ECO stage changed, with every other wire held, splice them into the stage's DEF and load it
# Arguments: the stage's DEF without those wires, the output path without extension, the stage's summary
define eco_route
ECO_ROUTE_IN=$(1) ECO_ROUTE_OUT=$(2) ECO_ROUTE_LOG=$(2).route.log $(PNR_RUN) flow/eco_route.tcl > $(2).route.log 2>&1 || { tail -20 $(2).route.log; exit 1; }; \
	grep "^eco_route:" $(2).route.log | grep -v " unrouted$$"; \
	python3 scripts/eco_splice.py $(1) $(2).routed.def $(2).def > $(2).splice.log 2>&1 || { tail -20 $(2).splice.log; exit 1; }; \
	rm $(2).routed.def; \
	ECO_LOAD_DEF=$(2).def ECO_LOAD_ODB=$(2).odb ECO_LOAD_DRC=$(2).drc.rpt ECO_LOAD_SUMMARY=$(3) \
	    $(PNR_RUN) flow/eco_load.tcl > $(2).load.log 2>&1 || { tail -20 $(2).load.log; exit 1; }; \
	grep "^eco_load:" $(2).load.log
endef
$(eval $(call eco_fingerprint,final,$(ECO_BUILD)/eco/eco.odb flow/final.tcl flow/extract.tcl scripts/gds_merge.py $(LAYOUT),))

.PHONY: eco-synth eco-patch eco-timing eco-final
$(ECO_BUILD)/synth_ref/choices.txt: $(ECO_STAMPS)/synth_ref.sum
	mkdir -p $(ECO_BUILD)/synth_ref $(ECO_BUILD)/logs
	SYNTH_DIR=$(ECO_BUILD)/synth_ref SYNTH_CHOICES=$@.new TOP=$(DESIGN) LANES=$(LANES) ISM_MODE=func RTL_FILES="$(RTL)" \
	    SYNTH_LIBS="$(SYNTH_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" \
	    $(SYNTH_RUN_1_1) > $(ECO_BUILD)/logs/synth_ref.log 2>&1 || (tail -20 $(ECO_BUILD)/logs/synth_ref.log; exit 1)
	cmp $(ECO_BUILD)/synth_ref/synth.v $(BUILD)/synth/synth.v \
	    || (echo "eco-synth: the release 1.0 synthesis did not repeat its netlist, so its record does not fit the layout"; exit 1)
	mv $@.new $@
eco-synth: $(ECO_BUILD)/synth/synth.v
$(ECO_BUILD)/synth/synth.v: $(ECO_STAMPS)/synth.sum
	mkdir -p $(ECO_BUILD)/synth $(ECO_BUILD)/logs
	SYNTH_DIR=$(ECO_BUILD)/synth TOP=$(DESIGN) LANES=$(LANES) ISM_MODE=func RTL_FILES="$(ECO_RTL)" \
	    SYNTH_LIKE=$(ECO_BUILD)/synth_ref/choices.txt SDC_FILE=$(ECO_SYNTH_SDC) \
	    SYNTH_LIBS="$(SYNTH_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" \
	    $(SYNTH_RUN_1_1) > $(ECO_BUILD)/logs/synth.log 2>&1 || (tail -20 $(ECO_BUILD)/logs/synth.log; exit 1)
	grep "FLOW-063" $(ECO_BUILD)/logs/synth.log
	tclsh scripts/cell_counts.tcl $@ | tee $(ECO_BUILD)/synth/cells_by_unit.txt

# Changed cones copied into the routed release 1.0 layout, placed, stitched and routed
eco-patch: $(ECO_BUILD)/eco_patch/eco_patch.odb
$(ECO_BUILD)/eco_patch/eco_patch.odb: $(ECO_STAMPS)/patch.sum
	rm -rf $(ECO_BUILD)/eco_patch
	mkdir -p $(ECO_BUILD)/eco_patch $(ECO_BUILD)/logs
	python3 scripts/eco_cones.py $(BUILD)/synth/synth.v $(ECO_BUILD)/synth/synth.v --liberty $(VIEWS) \
	    --layout-def $(BUILD)/final/final.def --tcl $(ECO_BUILD)/eco_patch/edits.tcl > $(ECO_BUILD)/logs/eco_cones.log \
	    || (tail -20 $(ECO_BUILD)/logs/eco_cones.log; exit 1)
	grep -v "^eco_cones: changed" $(ECO_BUILD)/logs/eco_cones.log
	ECO_START_DB=$(BUILD)/final/final.odb BUILD_DIR=$(ECO_BUILD) $(PNR_RUN) flow/eco_patch.tcl \
	    > $(ECO_BUILD)/logs/eco_patch.log 2>&1 || (tail -20 $(ECO_BUILD)/logs/eco_patch.log; exit 1)
	grep -E "^(eco_patch|scan_stitch):" $(ECO_BUILD)/logs/eco_patch.log
	@$(call eco_route,$(ECO_BUILD)/eco_patch/eco_patch_placed.def,$(ECO_BUILD)/eco_patch/eco_patch,$(ECO_BUILD)/eco_patch/summary.rpt)
	cat $(ECO_BUILD)/eco_patch/summary.rpt
	EXTRACT_DEF=$(ECO_BUILD)/eco_patch/eco_patch.def $(EXTRACT) > $(ECO_BUILD)/logs/eco_patch_extract.log 2>&1 \
	    || (tail -20 $(ECO_BUILD)/logs/eco_patch_extract.log; exit 1)
	grep "^extract:" $(ECO_BUILD)/logs/eco_patch_extract.log

# Timing rounds on the patched layout, each on sign-off's extraction of the round before, until one is clean
# Once a round is clean, or changes nothing, the clearance stage takes the wires off the nets that lie closer to the
# clock trunk than its rule's spacing, but for those that lay so in the release 1.0 layout and keep its wire. They
# are routed again in the corridors of their old wires, with the trunk held at its rule's spacing, as are the nets
# of every later round. The next round times the cleared layout, and the rounds go on until one is clean, or
# changes nothing, after the clearance. The cleared nets had wires before, so their route frees the held wires over
# a pin only where no track is left. Where no round before it is clean or changes nothing, the clearance comes in
# place of round ECO_CLEAR_ROUND, so that every layout gets it and is timed after it.
ECO_TIMING_ROUNDS := 1 2 3 4 5 6 7 8 9 10 11 12 13 14
ECO_CLEAR_ROUND := 10
eco-timing: $(ECO_BUILD)/eco/eco.odb
$(ECO_BUILD)/eco/eco.odb: $(ECO_STAMPS)/timing.sum
	rm -rf $(ECO_BUILD)/eco
	mkdir -p $(ECO_BUILD)/eco
	ECO_CLEAR_LIST_ONLY=1 ECO_CLEAR_IN=$(BUILD)/final/final ECO_CLEAR_OUT=$(ECO_BUILD)/eco/start \
	    $(PNR_RUN) flow/eco_clear.tcl > $(ECO_BUILD)/logs/eco_clear_start.log 2>&1 || (tail -20 $(ECO_BUILD)/logs/eco_clear_start.log; exit 1)
	grep -E "^eco_clear:" $(ECO_BUILD)/logs/eco_clear_start.log
	@last=$(ECO_BUILD)/eco_patch/eco_patch; cleared=0; export ECO_ROUTE_KEEP_RULES=0; \
	for round in $(ECO_TIMING_ROUNDS); do \
	    export ECO_ROUTE_FREE_TRACKS=2; \
	    log=$(ECO_BUILD)/logs/eco_timing_$$round.log; \
	    ECO_ROUND=$$round BUILD_DIR=$(ECO_BUILD) $(PNR_RUN) flow/eco_timing.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	    grep -E "^eco_timing:" $$log; \
	    if grep -q "^eco_timing: round $$round clean" $$log || grep -q "^eco_timing: round $$round, 0 new or changed cells" $$log \
	            || [ $$cleared -eq 0 -a $$round -eq $(ECO_CLEAR_ROUND) ]; then \
	        if [ $$cleared -eq 1 ]; then break; fi; \
	        echo "eco_timing: round $$round, clearance of the trunk in place of the round's edits"; \
	        clear_log=$(ECO_BUILD)/logs/eco_clear_$$round.log; \
	        ECO_CLEAR_IN=$$last ECO_CLEAR_OUT=$(ECO_BUILD)/eco/eco_$$round ECO_CLEAR_SUMMARY=$(ECO_BUILD)/eco/summary.rpt \
	        ECO_CLEAR_KEEP=$(ECO_BUILD)/eco/start.clear.txt \
	            $(PNR_RUN) flow/eco_clear.tcl > $$clear_log 2>&1 || { tail -20 $$clear_log; exit 1; }; \
	        grep -E "^eco_clear:" $$clear_log; \
	        cleared=1; export ECO_ROUTE_KEEP_RULES=1 ECO_ROUTE_FREE_TRACKS=1; \
	        if grep -q "^eco_clear: 0 nets closer" $$clear_log; then break; fi; \
	    elif [ $$round -eq $(lastword $(ECO_TIMING_ROUNDS)) ]; then \
	        echo "eco_timing: the last round was not timed again, the final timing judges it"; \
	    fi; \
	    last=$(ECO_BUILD)/eco/eco_$$round; \
	    $(call eco_route,$${last}_placed.def,$$last,$(ECO_BUILD)/eco/summary.rpt); \
	    EXTRACT_DEF=$$last.def $(EXTRACT) > $(ECO_BUILD)/logs/eco_timing_extract_$$round.log 2>&1 \
	        || { tail -20 $(ECO_BUILD)/logs/eco_timing_extract_$$round.log; exit 1; }; \
	done; \
	if [ $$cleared -eq 0 ]; then echo "eco_timing: no round was clean or left the layout as it was, so the trunk was not cleared"; exit 1; fi; \
	echo "eco_timing: keeping $$last.odb"; cp $$last.odb $@
	cat $(ECO_BUILD)/eco/summary.rpt

# Fill, final views and GDS of the ECO layout, with the release 1.0 final stage
eco-final: $(ECO_BUILD)/final/final.gds
$(ECO_BUILD)/final/final.gds: $(ECO_STAMPS)/final.sum
	BUILD_DIR=$(ECO_BUILD) $(PNR_RUN) flow/final.tcl > $(ECO_BUILD)/logs/final.log 2>&1 || (tail -20 $(ECO_BUILD)/logs/final.log; exit 1)
	klayout -zz -rd design=$(DESIGN) -rd def_file=$(ECO_BUILD)/final/final.def -rd lef_files="$(KIT_LEFS)" \
	    -rd gds_files="$(KIT_GDS)" -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd allow_empty='fakeram.*' \
	    -rd out_file=$(ECO_BUILD)/final/final_part.gds -r scripts/gds_merge.py > $(ECO_BUILD)/logs/gds.log 2>&1 || (tail -20 $(ECO_BUILD)/logs/gds.log; exit 1)
	mv $(ECO_BUILD)/final/final_part.gds $@
	grep "^gds_merge: wrote" $(ECO_BUILD)/logs/gds.log
	EXTRACT_DEF=$(ECO_BUILD)/final/final.def $(EXTRACT) > $(ECO_BUILD)/logs/final_extract.log 2>&1 || (tail -20 $(ECO_BUILD)/logs/final_extract.log; exit 1)
	grep "^extract:" $(ECO_BUILD)/logs/final_extract.log

# The project's own checks on the ECO layout
# The release 1.0 targets run on the ECO's build folder, with its final GDS taken as built.
ECO_MAKE = $(MAKE) -o $(ECO_BUILD)/final/final.gds BUILD=$(ECO_BUILD)
.PHONY: eco-check eco-gate eco-clocks eco-xcheck eco-scan eco-equiv eco-handoff eco-function
eco-check: $(ECO_BUILD)/final/final.gds scripts/check_floorplan.tcl
	CHECK_DEF=$(ECO_BUILD)/final/final.def START_DEF=$(BUILD)/floorplan/floorplan.def \
	    openroad -exit -no_splash scripts/check_floorplan.tcl > $(ECO_BUILD)/logs/check_floorplan.log 2>&1; \
	    status=$$?; grep "^check_floorplan:" $(ECO_BUILD)/logs/check_floorplan.log; exit $$status
eco-gate: $(ECO_BUILD)/final/final.gds
	[ $(ECO_BUILD)/final/timing/done -nt $(ECO_BUILD)/final/final.gds ] || rm -rf $(ECO_BUILD)/final/timing
	$(ECO_MAKE) timing
	python3 scripts/stage_gate.py --stage eco_patch --report $(ECO_BUILD)/eco_patch/summary.rpt --figures drc
	python3 scripts/stage_gate.py --stage eco --report $(ECO_BUILD)/eco/summary.rpt --figures drc
	python3 scripts/stage_gate.py --stage eco_final --report $(ECO_BUILD)/final/summary.rpt --figures unrouted
	@status=0; for run in $(TIMING_RUNS); do \
	    python3 scripts/stage_gate.py --stage eco_final --report $(ECO_BUILD)/final/timing/summary_$$run.rpt \
	    --figures setup_wns hold_wns limits || status=1; \
	done; exit $$status
eco-clocks: $(ECO_BUILD)/final/final.gds
	$(ECO_MAKE) clocks
eco-xcheck: $(ECO_BUILD)/final/final.gds
	tools/xcheck.sh build/xcheck/eco_rtl eco/rtl.patch
	tools/xcheck.sh build/xcheck/eco_netlist --netlist $(ECO_BUILD)/final/final.v
eco-scan: $(ECO_BUILD)/final/final.gds
	tools/scanshift.sh $(ECO_BUILD)/final/final.v build/scan/eco tests/cases/scan/chains_1_1.txt
eco-handoff: $(ECO_BUILD)/final/final.gds
	$(ECO_MAKE) handoff handoff-timing

# Equivalence of the ECO layout with the patched RTL, in two proofs
# The patched RTL's netlist is proven equal to the RTL, and the ECO's final netlist to that netlist register by
# register, as for release 1.0.
.PHONY: eco-equiv-synth eco-equiv-layout
eco-equiv: eco-equiv-synth eco-equiv-layout
eco-equiv-synth: $(ECO_BUILD)/synth/synth.v
	LANES=$(LANES) RTL_FILES="$(ECO_RTL)" SYNTH_LIBS="$(SYNTH_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" \
	    tools/equiv.sh $(ECO_BUILD)/synth/synth.v build/equiv/eco_synth
eco-equiv-layout: $(ECO_BUILD)/final/final.gds
	tools/equiv_layout.sh $(ECO_BUILD)/synth/synth.v $(ECO_BUILD)/final/final.odb build/equiv/eco_final

# The release 1.1 bench on copies of its RTL with a wrong picture cost must fail
ECO_BAD := build/eco_bench_bad
ECO_BAD_CASES := cost_with_bias cost_kept
.PHONY: eco-bench-bad
eco-bench-bad: $(ECO_SRC)/source.done $(ECO_BAD_CASES:%=tests/cases/eco/%.sed)
	@for bad in $(ECO_BAD_CASES); do \
	    out=$(ECO_BAD)/$$bad; rm -rf $$out; mkdir -p $$out/rtl; \
	    cp $(ECO_SRC)/rtl/*.sv $$out/rtl/; \
	    sed -f tests/cases/eco/$$bad.sed $(ECO_SRC)/rtl/ism_consolidate.sv > $$out/rtl/ism_consolidate.sv; \
	    if cmp -s $(ECO_SRC)/rtl/ism_consolidate.sv $$out/rtl/ism_consolidate.sv; then \
	        echo "eco-bench-bad: $$bad.sed changed nothing"; exit 1; fi; \
	    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module ism_tb --timescale 1ns/1ps \
	        -Mdir $$out/obj -j 4 $(patsubst rtl/%,$$out/rtl/%,$(RTL)) sim/*.v sim/cells/*.v $(ECO_SRC)/tb/ism_tb.sv \
	        > $$out/build.log 2>&1 || { tail -20 $$out/build.log; exit 1; }; \
	    if $$out/obj/Vism_tb +test=workload +period_ns=0.952 > $$out/workload.log 2>&1; then \
	        echo "eco-bench-bad: the bench passed $$bad.sed"; exit 1; fi; \
	    grep "^BENCH FAIL .*picture cost" $$out/workload.log || exit 1; \
	    echo "eco-bench-bad: the bench failed on $$bad.sed, as it must"; \
	done

# Testbench, coverage and mutants of release 1.1
eco-function: $(VIEWS)/views.done $(ECO_SRC)/source.done
	signoff run signoff/$(DESIGN)_1_1.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	    --out build/signoff/eco_function

# Release 1.2: the release 1.1 design and layout, with the testbench's gaps closed
# The release 1.1 sources stay as eco-source builds them. The changes of 1.2 (the decision-loop assertion, the
# reference model and the bench) are patches in release_1_2/, applied to a copy of them in build/release_1_2, where the
# patched model writes the test cases. The assertion leaves the netlist as it is, so the layout is that of 1.1.
R12_SRC := build/release_1_2
R12_BUILD := build/release_1_2
R12_PATCHES := $(sort $(wildcard release_1_2/*.patch))
R12_STAMPS := $(R12_BUILD)/stamps
R12_RTL := $(RTL:rtl/%=$(R12_SRC)/rtl/%)
define r12_fingerprint
$(R12_STAMPS)/$(1).sum: FORCE $(2)
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo "$(3)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(eval $(call r12_fingerprint,source,$(R12_PATCHES) $(ECO_SRC)/source.done,))
$(eval $(call r12_fingerprint,synth,$(R12_SRC)/source.done $(ECO_BUILD)/synth_ref/choices.txt $(SDC) $(ECO_SYNTH_SDC) $(SYNTH_SCRIPT_1_1) tools/tools.mk $(VIEWS)/views.done,LANES=$(LANES)))

.PHONY: r12-source r12-synth r12-netlist r12-function r12-xcheck r12-bench-bad r12-stall-proof swept-check swept-check-bad
r12-source: $(R12_SRC)/source.done
$(R12_SRC)/source.done: $(R12_STAMPS)/source.sum
	rm -rf $(R12_SRC)/rtl $(R12_SRC)/model $(R12_SRC)/tb $(R12_SRC)/tests
	mkdir -p $(R12_SRC)/tests
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(R12_SRC)/
	rm -rf $(R12_SRC)/model/__pycache__
	for patch in $(R12_PATCHES); do patch -s -d $(R12_SRC) -p1 < $$patch || exit 1; done
	python3 $(R12_SRC)/model/gen_cases.py > $(R12_SRC)/cases.log
	cp $< $@

# The release 1.2 RTL, synthesized as release 1.1 was
r12-synth: $(R12_BUILD)/synth/synth.v
$(R12_BUILD)/synth/synth.v: $(R12_STAMPS)/synth.sum
	mkdir -p $(R12_BUILD)/synth $(R12_BUILD)/logs
	SYNTH_DIR=$(R12_BUILD)/synth TOP=$(DESIGN) LANES=$(LANES) ISM_MODE=func RTL_FILES="$(R12_RTL)" \
	    SYNTH_LIKE=$(ECO_BUILD)/synth_ref/choices.txt SDC_FILE=$(ECO_SYNTH_SDC) \
	    SYNTH_LIBS="$(SYNTH_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" \
	    $(SYNTH_RUN_1_1) > $(R12_BUILD)/logs/synth.log 2>&1 || (tail -20 $(R12_BUILD)/logs/synth.log; exit 1)

# The release 1.2 layout is the release 1.1 final layout, copied, since no gate changed
.PHONY: r12-layout
r12-layout: $(R12_BUILD)/final/final.gds
$(R12_BUILD)/final/final.gds: $(ECO_BUILD)/final/final.gds
	mkdir -p $(R12_BUILD)/final
	cp $(ECO_BUILD)/final/final.def $(R12_BUILD)/final/final.def
	cp $(ECO_BUILD)/final/final.gds $(R12_BUILD)/final/final_part.gds
	mv $(R12_BUILD)/final/final_part.gds $@

# The release 1.2 layout must be the release 1.1 final layout, byte for byte, and the same comparison with the
# release 1.0 final layout must fail
.PHONY: r12-layout-same r12-layout-same-bad
r12-layout-same: $(R12_BUILD)/final/final.gds
	cmp $(R12_BUILD)/final/final.def $(ECO_BUILD)/final/final.def \
	    || { echo "r12-layout-same: FAIL the release 1.2 DEF differs from the release 1.1 final DEF"; exit 1; }
	cmp $(R12_BUILD)/final/final.gds $(ECO_BUILD)/final/final.gds \
	    || { echo "r12-layout-same: FAIL the release 1.2 GDS differs from the release 1.1 final GDS"; exit 1; }
	@echo "r12-layout-same: PASS the release 1.2 DEF and GDS are those of release 1.1, byte for byte"
r12-layout-same-bad: $(R12_BUILD)/final/final.gds $(BUILD)/final/final.gds
	if cmp -s $(R12_BUILD)/final/final.def $(BUILD)/final/final.def; then \
	    echo "r12-layout-same-bad: the comparison passed the release 1.0 DEF"; exit 1; fi
	@echo "r12-layout-same-bad: the comparison failed on the release 1.0 DEF, as it must"

# The release 1.2 netlist must be the release 1.1 netlist, byte for byte, since only an assertion changed
r12-netlist: $(R12_BUILD)/synth/synth.v $(ECO_BUILD)/synth/synth.v
	cmp $(R12_BUILD)/synth/synth.v $(ECO_BUILD)/synth/synth.v \
	    || { echo "r12-netlist: FAIL the release 1.2 RTL does not synthesize to the release 1.1 netlist"; exit 1; }
	@echo "r12-netlist: PASS the release 1.2 netlist is the release 1.1 netlist, byte for byte ($$(wc -l < $(R12_BUILD)/synth/synth.v) lines)"

# Testbench, coverage and mutants of release 1.2
r12-function: $(VIEWS)/views.done $(R12_SRC)/source.done
	signoff run signoff/$(DESIGN)_1_2.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	    --out build/signoff/r12_function

# Four-state reset check of the release 1.2 RTL
r12-xcheck: $(R12_SRC)/source.done
	mkdir -p $(R12_BUILD)
	cat eco/rtl.patch release_1_2/rtl.patch > $(R12_BUILD)/rtl_from_1_0.patch
	tools/xcheck.sh build/xcheck/r12_rtl $(R12_BUILD)/rtl_from_1_0.patch

# The except list of the release 1.1 frozen table against the ECO stage's swept gates, and the same on a changed list
swept-check: $(ECO_BUILD)/eco_patch/eco_patch.odb
	python3 scripts/check_swept.py signoff/$(DESIGN)_1_1.toml $(ECO_BUILD)/eco_patch/swept.txt
swept-check-bad: $(ECO_BUILD)/eco_patch/eco_patch.odb tests/cases/eco/swept_extra.sed
	mkdir -p build/swept_bad
	sed -f tests/cases/eco/swept_extra.sed $(ECO_BUILD)/eco_patch/swept.txt > build/swept_bad/swept.txt
	if python3 scripts/check_swept.py signoff/$(DESIGN)_1_1.toml build/swept_bad/swept.txt > build/swept_bad/check.log; then \
	    cat build/swept_bad/check.log; echo "swept-check-bad: the check passed a changed list"; exit 1; fi
	grep "FAIL" build/swept_bad/check.log
	@echo "swept-check-bad: the check failed on the changed list, as it must"

# The netlist comparison on the release 1.0 netlist, which lacks the picture cost, must fail
.PHONY: r12-netlist-bad
r12-netlist-bad: $(R12_BUILD)/synth/synth.v $(BUILD)/synth/synth.v
	if cmp -s $(R12_BUILD)/synth/synth.v $(BUILD)/synth/synth.v; then \
	    echo "r12-netlist-bad: the comparison passed the release 1.0 netlist"; exit 1; fi
	@echo "r12-netlist-bad: the comparison failed on the release 1.0 netlist, as it must"

# Planted faults that the release 1.2 bench must catch, each with the failure it must print
r12-bench-bad: $(R12_SRC)/source.done scripts/bench_faults.sh
	scripts/bench_faults.sh $(R12_SRC) tests/cases/release_1_2/faults.txt build/r12_faults

# Proofs that no pair is decided and no pair cost is pending in a stalled cycle, so that the stall gates of the pair
# cost and the cost sum, and the pair cost's load condition, change no output; each with its planted fault (3 minutes)
r12-stall-proof: $(R12_SRC)/source.done scripts/stall_proofs.sh
	scripts/stall_proofs.sh $(R12_SRC) build/stall_proof

# Release 1.2 alone (make signoff-1.2): release 1.1 rebuilt, the release 1.2 sources and netlist, the own checks on the
# layout and the bench, and the whole sign-off of the release 1.2 configuration
R12_OWN_CHECKS := $(ECO_OWN_CHECKS) r12-layout-same r12-layout-same-bad r12-netlist r12-netlist-bad r12-xcheck r12-bench-bad r12-stall-proof swept-check \
	swept-check-bad
.PHONY: signoff-1.2
signoff-1.2: $(R12_BUILD)/final/final.gds $(R12_BUILD)/synth/synth.v
	rm -f $(R12_BUILD)/own_checks.failed
	$(MAKE) -k $(R12_OWN_CHECKS) || touch $(R12_BUILD)/own_checks.failed
	signoff run signoff/$(DESIGN)_1_2.toml -j $(THREADS) $(SIGNOFF_ARGS) --out build/signoff/whole_1_2
	@if [ -f $(R12_BUILD)/own_checks.failed ]; then echo "signoff: one of $(R12_OWN_CHECKS) failed"; exit 1; fi

# Release 1.3: the reference store's row commit and the parser's waiting packets mended, the aged corner's early side
# and scan_en in shift timed, as an ECO on the release 1.2 layout
# Releases 1.0 to 1.2 build as they did. The RTL, model and bench changes of 1.3 are patches in release_1_3/, applied
# to a copy of the release 1.2 sources in build/release_1_3. The ECO starts from the release 1.2 layout, which is the
# release 1.1 final layout. Threshold swaps first restore the setup margin that the start layout lost once the aged
# corner's early side took the kit's SS delays, and the ECO's stages time that corner the same way.
R13 := build/release_1_3
R13_PATCHES := $(sort $(wildcard release_1_3/*.patch))
R13_STAMPS := $(R13)/r13_stamps
R13_RTL := $(RTL:rtl/%=$(R13)/rtl/%)
R13_SDC := constraints/$(DESIGN)_1_3.sdc
R13_START := $(R13)/swap/swap
R13_CHAINS := tests/cases/scan/chains_1_3.txt
R13_ROUTE_FILES := $(ECO_ROUTE_FILES) flow/views_1_3.tcl
define r13_fingerprint
$(R13_STAMPS)/$(1).sum: FORCE $(2)
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo "$(3)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(eval $(call r13_fingerprint,source,$(R13_PATCHES) $(R12_SRC)/source.done,))
$(eval $(call r13_fingerprint,synth,$(R13)/source.done $(ECO_BUILD)/synth_ref/choices.txt $(SDC) $(ECO_SYNTH_SDC) $(SYNTH_SCRIPT_1_1) tools/tools.mk $(VIEWS)/views.done,LANES=$(LANES)))
$(eval $(call r13_fingerprint,swap,$(ECO_BUILD)/final/final.gds flow/swap_1_3.tcl flow/views_1_3.tcl $(LAYOUT) $(R13_SDC),))
$(eval $(call r13_fingerprint,patch,$(R13_START).odb $(R13)/synth/synth.v \
	scripts/eco_cones_1_3.py flow/eco_patch_1_3.tcl $(R13_CHAINS) flow/extract.tcl $(R13_ROUTE_FILES) $(LAYOUT) $(R13_SDC),))
$(eval $(call r13_fingerprint,timing,$(R13)/eco_patch/eco_patch.odb flow/eco_timing_1_3.tcl flow/eco_clear.tcl flow/extract.tcl \
	$(R13_ROUTE_FILES) $(LAYOUT) $(R13_SDC),))
$(eval $(call r13_fingerprint,final,$(R13)/eco/eco.odb flow/final.tcl flow/extract.tcl scripts/gds_merge.py $(LAYOUT) $(R13_SDC),))

.PHONY: r13-source r13-synth r13-swap r13-patch r13-timing r13-final
r13-source: $(R13)/source.done
$(R13)/source.done: $(R13_STAMPS)/source.sum
	rm -rf $(R13)/rtl $(R13)/model $(R13)/tb $(R13)/tests
	mkdir -p $(R13)/tests
	cp -r $(R12_SRC)/rtl $(R12_SRC)/model $(R12_SRC)/tb $(R13)/
	rm -rf $(R13)/model/__pycache__
	for patch in $(R13_PATCHES); do patch -s -d $(R13) -p1 < $$patch || exit 1; done
	python3 $(R13)/model/gen_cases.py > $(R13)/cases.log
	cp $< $@

# The release 1.3 RTL, synthesized as release 1.1 was
r13-synth: $(R13)/synth/synth.v
$(R13)/synth/synth.v: $(R13_STAMPS)/synth.sum
	mkdir -p $(R13)/synth $(R13)/logs
	SYNTH_DIR=$(R13)/synth TOP=$(DESIGN) LANES=$(LANES) ISM_MODE=func RTL_FILES="$(R13_RTL)" \
	    SYNTH_LIKE=$(ECO_BUILD)/synth_ref/choices.txt SDC_FILE=$(ECO_SYNTH_SDC) \
	    SYNTH_LIBS="$(SYNTH_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" \
	    $(SYNTH_RUN_1_1) > $(R13)/logs/synth.log 2>&1 || (tail -20 $(R13)/logs/synth.log; exit 1)
	grep "FLOW-063" $(R13)/logs/synth.log
	tclsh scripts/cell_counts.tcl $@ | tee $(R13)/synth/cells_by_unit.txt

# Threshold swaps on the release 1.2 layout's paths that miss the setup aim, with every cell in place and every wire
# kept, since each flavour of a cell has the same footprint and pins
# The ECO's timing rounds hold every start cell, so these paths are mended before them.
r13-swap: $(R13_START).odb
$(R13_START).odb: $(R13_STAMPS)/swap.sum
	mkdir -p $(R13)/logs
	SWAP_IN=$(ECO_BUILD)/final/final SDC_FILE=$(R13_SDC) BUILD_DIR=$(R13) $(PNR_RUN) flow/swap_1_3.tcl \
	    > $(R13)/logs/swap.log 2>&1 || (tail -20 $(R13)/logs/swap.log; exit 1)
	grep "^swap:" $(R13)/logs/swap.log
	cat $(R13)/swap/summary.rpt

# Changed cones copied into the swapped release 1.2 layout, placed, stitched and routed
# The cones are found against the layout's own netlist, whose net names are those of the layout. The release 1.1
# netlist was synthesized apart from the layout and gives some nets other names.
r13-patch: $(R13)/eco_patch/eco_patch.odb
$(R13)/eco_patch/eco_patch.odb: $(R13_STAMPS)/patch.sum
	rm -rf $(R13)/eco_patch
	mkdir -p $(R13)/eco_patch $(R13)/logs
	python3 scripts/eco_cones_1_3.py $(R13_START).v $(R13)/synth/synth.v --liberty $(VIEWS) \
	    --layout-def $(R13_START).def --tcl $(R13)/eco_patch/edits.tcl --prefix eco13_ > $(R13)/logs/eco_cones.log \
	    || (tail -20 $(R13)/logs/eco_cones.log; exit 1)
	grep -v "^eco_cones: changed" $(R13)/logs/eco_cones.log
	ECO_START_DB=$(R13_START).odb ECO_CHAINS=$(R13_CHAINS) BUILD_DIR=$(R13) SDC_FILE=$(R13_SDC) $(PNR_RUN) flow/eco_patch_1_3.tcl \
	    > $(R13)/logs/eco_patch.log 2>&1 || (tail -20 $(R13)/logs/eco_patch.log; exit 1)
	grep -E "^(eco_patch|scan_stitch):" $(R13)/logs/eco_patch.log
	@$(call eco_route,$(R13)/eco_patch/eco_patch_placed.def,$(R13)/eco_patch/eco_patch,$(R13)/eco_patch/summary.rpt)
	cat $(R13)/eco_patch/summary.rpt
	EXTRACT_DEF=$(R13)/eco_patch/eco_patch.def $(EXTRACT) > $(R13)/logs/eco_patch_extract.log 2>&1 \
	    || (tail -20 $(R13)/logs/eco_patch_extract.log; exit 1)
	grep "^extract:" $(R13)/logs/eco_patch_extract.log

# Timing rounds on the patched layout, with the clearance of the clock trunk, as for release 1.1
r13-timing: $(R13)/eco/eco.odb
$(R13)/eco/eco.odb: $(R13_STAMPS)/timing.sum
	rm -rf $(R13)/eco
	mkdir -p $(R13)/eco
	ECO_CLEAR_LIST_ONLY=1 ECO_CLEAR_IN=$(R13_START) ECO_CLEAR_OUT=$(R13)/eco/start \
	    $(PNR_RUN) flow/eco_clear.tcl > $(R13)/logs/eco_clear_start.log 2>&1 || (tail -20 $(R13)/logs/eco_clear_start.log; exit 1)
	grep -E "^eco_clear:" $(R13)/logs/eco_clear_start.log
	@export SDC_FILE=$(R13_SDC); last=$(R13)/eco_patch/eco_patch; cleared=0; export ECO_ROUTE_KEEP_RULES=0; \
	for round in $(ECO_TIMING_ROUNDS); do \
	    export ECO_ROUTE_FREE_TRACKS=2; \
	    log=$(R13)/logs/eco_timing_$$round.log; \
	    ECO_ROUND=$$round BUILD_DIR=$(R13) $(PNR_RUN) flow/eco_timing_1_3.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	    grep -E "^eco_timing:" $$log; \
	    if grep -q "^eco_timing: round $$round clean" $$log || grep -q "^eco_timing: round $$round, 0 new or changed cells" $$log \
	            || [ $$cleared -eq 0 -a $$round -eq $(ECO_CLEAR_ROUND) ]; then \
	        if [ $$cleared -eq 1 ]; then break; fi; \
	        echo "eco_timing: round $$round, clearance of the trunk in place of the round's edits"; \
	        clear_log=$(R13)/logs/eco_clear_$$round.log; \
	        ECO_CLEAR_IN=$$last ECO_CLEAR_OUT=$(R13)/eco/eco_$$round ECO_CLEAR_SUMMARY=$(R13)/eco/summary.rpt \
	        ECO_CLEAR_KEEP=$(R13)/eco/start.clear.txt \
	            $(PNR_RUN) flow/eco_clear.tcl > $$clear_log 2>&1 || { tail -20 $$clear_log; exit 1; }; \
	        grep -E "^eco_clear:" $$clear_log; \
	        cleared=1; export ECO_ROUTE_KEEP_RULES=1 ECO_ROUTE_FREE_TRACKS=1; \
	        if grep -q "^eco_clear: 0 nets closer" $$clear_log; then break; fi; \
	    elif [ $$round -eq $(lastword $(ECO_TIMING_ROUNDS)) ]; then \
	        echo "eco_timing: the last round was not timed again, the final timing judges it"; \
	    fi; \
	    last=$(R13)/eco/eco_$$round; \
	    $(call eco_route,$${last}_placed.def,$$last,$(R13)/eco/summary.rpt); \
	    EXTRACT_DEF=$$last.def $(EXTRACT) > $(R13)/logs/eco_timing_extract_$$round.log 2>&1 \
	        || { tail -20 $(R13)/logs/eco_timing_extract_$$round.log; exit 1; }; \
	done; \
	if [ $$cleared -eq 0 ]; then echo "eco_timing: no round was clean or left the layout as it was, so the trunk was not cleared"; exit 1; fi; \
	echo "eco_timing: keeping $$last.odb"; cp $$last.odb $@
	cat $(R13)/eco/summary.rpt

# Fill, final views and GDS of the release 1.3 layout, with the release 1.0 final stage
r13-final: $(R13)/final/final.gds
$(R13)/final/final.gds: $(R13_STAMPS)/final.sum
	BUILD_DIR=$(R13) SDC_FILE=$(R13_SDC) $(PNR_RUN) flow/final.tcl > $(R13)/logs/final.log 2>&1 || (tail -20 $(R13)/logs/final.log; exit 1)
	klayout -zz -rd design=$(DESIGN) -rd def_file=$(R13)/final/final.def -rd lef_files="$(KIT_LEFS)" \
	    -rd gds_files="$(KIT_GDS)" -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd allow_empty='fakeram.*' \
	    -rd out_file=$(R13)/final/final_part.gds -r scripts/gds_merge.py > $(R13)/logs/gds.log 2>&1 || (tail -20 $(R13)/logs/gds.log; exit 1)
	mv $(R13)/final/final_part.gds $@
	grep "^gds_merge: wrote" $(R13)/logs/gds.log
	EXTRACT_DEF=$(R13)/final/final.def $(EXTRACT) > $(R13)/logs/final_extract.log 2>&1 || (tail -20 $(R13)/logs/final_extract.log; exit 1)
	grep "^extract:" $(R13)/logs/final_extract.log

# The project's own checks on the release 1.3 layout
# The release 1.0 targets run on the release 1.3 build folder and constraints, with its final GDS taken as built.
R13_MAKE = $(MAKE) -o $(R13)/final/final.gds BUILD=$(R13) SDC=$(R13_SDC) HANDOFF_SCRIPT=flow/handoff_1_3.tcl HANDOFF_EARLY_VIEWS=kit
.PHONY: r13-check r13-gate r13-clocks r13-xcheck r13-scan r13-handoff r13-equiv r13-equiv-synth r13-equiv-layout \
	r13-function r13-bench-bad r13-stall-proof r13-swept-check r13-swept-check-bad
r13-check: $(R13)/final/final.gds scripts/check_floorplan.tcl
	CHECK_DEF=$(R13)/final/final.def START_DEF=$(BUILD)/floorplan/floorplan.def \
	    openroad -exit -no_splash scripts/check_floorplan.tcl > $(R13)/logs/check_floorplan.log 2>&1; \
	    status=$$?; grep "^check_floorplan:" $(R13)/logs/check_floorplan.log; exit $$status
r13-gate: $(R13)/final/final.gds
	[ $(R13)/final/timing/done -nt $(R13)/final/final.gds ] || rm -rf $(R13)/final/timing
	$(R13_MAKE) timing
	python3 scripts/stage_gate.py --stage eco_patch --report $(R13)/eco_patch/summary.rpt --figures drc
	python3 scripts/stage_gate.py --stage eco --report $(R13)/eco/summary.rpt --figures drc
	python3 scripts/stage_gate.py --stage eco_final --report $(R13)/final/summary.rpt --figures unrouted
	@status=0; for run in $(TIMING_RUNS); do \
	    python3 scripts/stage_gate.py --stage eco_final --report $(R13)/final/timing/summary_$$run.rpt \
	    --figures setup_wns hold_wns limits || status=1; \
	done; exit $$status
r13-clocks: $(R13)/final/final.gds
	$(R13_MAKE) clocks
r13-xcheck: $(R13)/final/final.gds
	mkdir -p $(R13)
	cat eco/rtl.patch release_1_2/rtl.patch release_1_3/rtl.patch > $(R13)/rtl_from_1_0.patch
	tools/xcheck.sh build/xcheck/r13_rtl $(R13)/rtl_from_1_0.patch
	tools/xcheck.sh build/xcheck/r13_netlist --netlist $(R13)/final/final.v
r13-scan: $(R13)/final/final.gds
	tools/scanshift.sh $(R13)/final/final.v build/scan/r13 $(R13_CHAINS)
r13-handoff: $(R13)/final/final.gds
	$(R13_MAKE) handoff handoff-timing

# Equivalence of the release 1.3 layout with its RTL, in two proofs
# The release 1.3 RTL's netlist is proven equal to the RTL, and the layout's final netlist to that netlist.
r13-equiv: r13-equiv-synth r13-equiv-layout
r13-equiv-synth: $(R13)/synth/synth.v
	LANES=$(LANES) RTL_FILES="$(R13_RTL)" SYNTH_LIBS="$(SYNTH_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" \
	    tools/equiv.sh $(R13)/synth/synth.v build/equiv/r13_synth
r13-equiv-layout: $(R13)/final/final.gds
	tools/equiv_layout.sh $(R13)/synth/synth.v $(R13)/final/final.odb build/equiv/r13_final

# Testbench, coverage and mutants of release 1.3
r13-function: $(VIEWS)/views.done $(R13)/source.done
	signoff run signoff/$(DESIGN)_1_3.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	    --out build/signoff/r13_function

# Planted faults that the release 1.3 bench must catch: those of release 1.2, and the release 1.2 behaviour of the
# two mended units
r13-bench-bad: $(R13)/source.done scripts/bench_faults.sh
	scripts/bench_faults.sh $(R13) tests/cases/release_1_2/faults.txt build/r13_faults_1_2
	scripts/bench_faults.sh $(R13) tests/cases/release_1_3/faults.txt build/r13_faults

# The stall proofs of release 1.2 on the release 1.3 sources
r13-stall-proof: $(R13)/source.done scripts/stall_proofs.sh
	scripts/stall_proofs.sh $(R13) build/stall_proof_13

# The except list of the release 1.3 frozen table against the ECO stage's swept gates, and the same on a changed list
r13-swept-check: $(R13)/eco_patch/eco_patch.odb
	python3 scripts/check_swept.py signoff/$(DESIGN)_1_3.toml $(R13)/eco_patch/swept.txt
r13-swept-check-bad: $(R13)/eco_patch/eco_patch.odb tests/cases/eco/swept_extra.sed
	mkdir -p build/r13_swept_bad
	sed -f tests/cases/eco/swept_extra.sed $(R13)/eco_patch/swept.txt > build/r13_swept_bad/swept.txt
	if python3 scripts/check_swept.py signoff/$(DESIGN)_1_3.toml build/r13_swept_bad/swept.txt > build/r13_swept_bad/check.log; then \
	    cat build/r13_swept_bad/check.log; echo "r13-swept-check-bad: the check passed a changed list"; exit 1; fi
	grep "FAIL" build/r13_swept_bad/check.log
	@echo "r13-swept-check-bad: the check failed on the changed list, as it must"

# Release 1.3 alone: releases 1.0 and 1.1 rebuilt, the release 1.3 ECO, the own checks on its layout and bench, and
# the whole sign-off of the release 1.3 configuration
R13_OWN_CHECKS := r13-check r13-gate r13-clocks r13-xcheck r13-scan r13-equiv r13-handoff r13-bench-bad r13-stall-proof \
	r13-swept-check r13-swept-check-bad
.PHONY: signoff-1.3
signoff-1.3: $(R13)/final/final.gds
	rm -f $(R13)/own_checks.failed
	$(MAKE) -k $(R13_OWN_CHECKS) || touch $(R13)/own_checks.failed
	signoff run signoff/$(DESIGN)_1_3.toml -j $(THREADS) $(SIGNOFF_ARGS) --out build/signoff/whole_1_3
	@if [ -f $(R13)/own_checks.failed ]; then echo "signoff: one of $(R13_OWN_CHECKS) failed"; exit 1; fi

# Release 1.4: the release 1.3 design laid out afresh by the release 1.0 flow
# The release 1.3 sources and constraints go through every stage of the release 1.0 flow, from synthesis to the
# routed repair rounds, in build/release_1_4. A trunk stage then routes again the trunk nets that the router took
# below M6, and the release 1.0 repair rounds and final stage write the layout in build/release_1_4/trunk. No ECO is
# involved, so CI builds the released layout in one flow run.
R14 := build/release_1_4
R14T := $(R14)/trunk
R14_STAMPS := $(R14)/r14_stamps
R14_SYNTH_SDC := constraints/$(DESIGN)_1_4_synth.sdc
R14_CHAINS := tests/cases/scan/chains_1_4.txt
R14_MAKE = $(MAKE) -o $(R14)/synth/synth.v BUILD=$(R14) SDC=$(R13_SDC) RTL="$(R13_RTL)"
R14T_MAKE = $(MAKE) -o $(R14T)/final/final.gds BUILD=$(R14T) SDC=$(R13_SDC) RTL="$(R13_RTL)" \
	HANDOFF_SCRIPT=flow/handoff_1_3.tcl HANDOFF_EARLY_VIEWS=kit
define r14_fingerprint
$(R14_STAMPS)/$(1).sum: FORCE $(2)
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo "$(3)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(eval $(call r14_fingerprint,synth,$(R13)/source.done $(R13_SDC) $(R14_SYNTH_SDC) $(SYNTH_SCRIPT) tools/tools.mk \
	scripts/cell_counts.tcl $(VIEWS)/views.done,LANES=$(LANES)))
$(eval $(call r14_fingerprint,trunk,$(R14)/eco/eco.odb flow/trunk_1_4.tcl $(ROUTE_FIRST_HOOK) $(LAYOUT),))

# Synthesis of the release 1.3 RTL, with the bound on the picture cost adders that release 1.1 set
# The release 1.0 stages run in a make of their own on the release 1.4 folder, which takes this netlist as built.
.PHONY: r14-synth r14-place r14-eco r14-final
r14-synth: $(R14)/synth/synth.v
ifneq ($(BUILD),$(R14))
$(R14)/synth/synth.v: $(R14_STAMPS)/synth.sum
	mkdir -p $(R14)/synth $(R14)/logs
	SYNTH_DIR=$(R14)/synth TOP=$(DESIGN) LANES=$(LANES) ISM_MODE=func RTL_FILES="$(R13_RTL)" SDC_FILE=$(R14_SYNTH_SDC) \
	    SYNTH_LIBS="$(SYNTH_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" \
	    $(SYNTH_RUN) > $(R14)/logs/synth.log 2>&1 || (tail -20 $(R14)/logs/synth.log; exit 1)
	tclsh scripts/cell_counts.tcl $@ | tee $(R14)/synth/cells_by_unit.txt
endif

# Floorplan to the routed repair rounds with the release 1.0 stages
r14-place: $(R14)/synth/synth.v
	$(R14_MAKE) place
r14-eco: $(R14)/synth/synth.v
	$(R14_MAKE) eco

# Trunk nets routed again on M6 and M7, ahead of the signal wires, where the router took them below M6
# The stage writes its database as the routing stage does, in a folder of its own, and the release 1.0 repair rounds
# and final stage then run there. The pushed signal wires can miss a limit, which the rounds repair.
ifneq ($(BUILD),$(R14T))
$(R14T)/route/route.odb: $(R14_STAMPS)/trunk.sum
	rm -rf $(R14T)/route
	mkdir -p $(R14T)/route $(R14T)/logs
	TRUNK_IN=$(R14)/eco/eco.odb BUILD_DIR=$(R14T) SDC_FILE=$(R13_SDC) ROUTE_FIRST_HOOK=$(ROUTE_FIRST_HOOK) \
	    $(PNR_RUN) flow/trunk_1_4.tcl > $(R14T)/logs/trunk.log 2>&1 || (tail -20 $(R14T)/logs/trunk.log; exit 1)
	grep "^trunk:" $(R14T)/logs/trunk.log
	EXTRACT_DEF=$(R14T)/route/route.def $(EXTRACT) > $(R14T)/logs/route_extract.log 2>&1 || (tail -20 $(R14T)/logs/route_extract.log; exit 1)
	grep "^extract:" $(R14T)/logs/route_extract.log
endif

# Repair rounds, fill, final views and GDS of the release 1.4 layout, with the release 1.0 stages
r14-final: r14-eco
	$(MAKE) $(R14T)/route/route.odb
	$(MAKE) -o $(R14T)/route/route.odb BUILD=$(R14T) SDC=$(R13_SDC) RTL="$(R13_RTL)" final

# The project's own checks on the release 1.4 layout
.PHONY: r14-check r14-gate r14-clocks r14-xcheck r14-scan r14-handoff r14-equiv r14-equiv-bad r14-early r14-function
r14-check: r14-final
	$(R14_MAKE) check-bad
	CHECK_DEF=$(R14)/place/placed.def START_DEF=$(R14)/floorplan/floorplan.def \
	    openroad -exit -no_splash scripts/check_floorplan.tcl > $(R14)/logs/check_floorplan.log 2>&1; \
	    status=$$?; grep "^check_floorplan:" $(R14)/logs/check_floorplan.log; exit $$status
r14-gate: r14-final
	$(R14T_MAKE) timing
	python3 scripts/stage_gate.py --stage place --report $(R14)/place/summary.rpt --figures setup_wns
	python3 scripts/stage_gate.py --stage route --report $(R14)/route/summary.rpt --figures drc
	python3 scripts/stage_gate.py --stage eco --report $(R14)/eco/summary.rpt --figures drc
	python3 scripts/stage_gate.py --stage route --report $(R14T)/route/summary.rpt --figures drc
	python3 scripts/stage_gate.py --stage eco --report $(R14T)/eco/summary.rpt --figures drc
	python3 scripts/stage_gate.py --stage final --report $(R14T)/final/summary.rpt --figures unrouted
	@status=0; for run in $(TIMING_RUNS); do \
	    python3 scripts/stage_gate.py --stage final --report $(R14T)/final/timing/summary_$$run.rpt \
	    --figures setup_wns hold_wns limits || status=1; \
	done; exit $$status
r14-clocks: r14-final
	$(R14T_MAKE) clocks
r14-xcheck: r14-final
	mkdir -p $(R14)
	cat eco/rtl.patch release_1_2/rtl.patch release_1_3/rtl.patch > $(R14)/rtl_from_1_0.patch
	tools/xcheck.sh build/xcheck/r14_rtl $(R14)/rtl_from_1_0.patch
	tools/xcheck.sh build/xcheck/r14_netlist --netlist $(R14T)/final/final.v
r14-scan: r14-final
	tools/scanshift.sh $(R14T)/final/final.v build/scan/r14 $(R14_CHAINS)
r14-handoff: r14-final
	$(R14T_MAKE) handoff handoff-timing
r14-early: r14-place
	signoff run signoff/$(DESIGN)_1_4.toml -j $(THREADS) --early $(R14)/place/placed.def --out build/signoff/r14_early

# Equivalence of the release 1.4 layout with its RTL, in the two proofs of release 1.0
R14_EQUIV_RTL = LANES=$(LANES) RTL_FILES="$(R13_RTL)" SYNTH_LIBS="$(SYNTH_LIBS)" MACRO_LIBS="$(MACRO_LIBS)"
r14-equiv: r14-final
	$(R14_EQUIV_RTL) tools/equiv.sh $(R14)/place/placed.odb build/equiv/r14_placed
	tools/equiv_layout.sh $(R14)/place/placed.odb $(R14T)/final/final.odb build/equiv/r14_final
r14-equiv-bad: r14-final
	$(R14_EQUIV_RTL) tools/equiv.sh $(R14)/place/placed.odb build/equiv/r14_bad_placed tests/cases/equiv/and_to_or.sed; \
	    status=$$?; if [ $$status -ne 1 ]; then echo "r14-equiv-bad: no difference was proven (exit $$status)"; exit 1; fi
	tools/equiv_layout.sh $(R14)/place/placed.odb $(R14T)/final/final.odb build/equiv/r14_bad_final tests/cases/equiv/and_to_or.sed; \
	    status=$$?; if [ $$status -ne 1 ]; then echo "r14-equiv-bad: no difference was proven (exit $$status)"; exit 1; fi
	@echo "r14-equiv-bad: both proofs found the changed netlists, as they must"

# Testbench, coverage and mutants of release 1.4, which has the release 1.3 RTL and bench
r14-function: $(VIEWS)/views.done $(R13)/source.done
	signoff run signoff/$(DESIGN)_1_4.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	    --out build/signoff/r14_function

# The proofs behind the surviving mutants, and their planted faults, on the release 1.3 RTL
.PHONY: r14-mutant-proofs
r14-mutant-proofs: $(R13)/source.done
	$(MAKE) mutant-proofs MUTANT_RTL=$(R13)/rtl MUTANT_OUT=build/mutants_r14

# Release 1.4: the release 1.3 sources laid out, the own checks on the layout and the bench, and the whole sign-off
R14_OWN_CHECKS := r14-check r14-gate r14-clocks r14-xcheck r14-scan r14-equiv r14-handoff r14-mutant-proofs r13-bench-bad \
	r13-stall-proof
signoff: r14-final
	rm -f $(R14)/own_checks.failed
	$(MAKE) -k $(R14_OWN_CHECKS) || touch $(R14)/own_checks.failed
	signoff run signoff/$(DESIGN)_1_4.toml -j $(THREADS) $(SIGNOFF_ARGS) --out build/signoff/whole_1_4
	@if [ -f $(R14)/own_checks.failed ]; then echo "signoff: one of $(R14_OWN_CHECKS) failed"; exit 1; fi
