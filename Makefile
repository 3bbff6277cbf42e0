NUM_CLASSES ?= 3
# Every stage runs at this thread count, so that a rebuild repeats the recorded run's results exactly.
override NUM_THREADS := 8
BUILD ?= build
RUN ?= $(BUILD)/flow
TECH ?= $(BUILD)/tech
RTL ?= $(sort $(wildcard rtl/*.v))
CHECK_DB ?= $(RUN)/3_1_global_place.odb
START_DB ?= $(RUN)/2_floorplan.odb

# Defined before the export, which would otherwise define it empty and stop the default.
SIGNOFF_OUT ?= $(BUILD)/signoff/assabet_voq
export NUM_CLASSES NUM_THREADS RUN TECH RTL CHECK_DB START_DB SIGNOFF_OUT
# Yosys's abc can hang with a long TMPDIR.
export TMPDIR := /tmp

OPENROAD := openroad -no_init -exit
KIT_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
FLOW_COMMON := flow/settings.tcl flow/common.tcl $(TECH)/version.txt
SRAM_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds
VIEWS ?= $(BUILD)/views
PICTURE_LEFS := $(KIT_CELLS)/techlef/sky130_fd_sc_hd__nom.tlef $(abspath $(TECH))/sky130_fd_sc_hd.lef \
	$(KIT_CELLS)/lef/sky130_ef_sc_hd.lef $(abspath $(TECH))/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
	$(abspath $(TECH))/sky130_sram_2kbyte_1rw1r_32x512_8.lef

.PHONY: all tech synth floorplan global_place place cts global_route route final handoff handoff-readback \
	handoff-readback-selftest ci-flow check-stage check-floorplan \
	check-floorplan-selftest check-chains-selftest check-antenna-views check-antenna-views-selftest signoff-early \
	model clean ci function mutant-cases
.DELETE_ON_ERROR:

all: final

# technology set-up
tech: $(TECH)/version.txt

$(TECH)/version.txt: flow/tech/generate.tcl
	tclsh flow/tech/generate.tcl $(TECH)

# synthesis
synth: $(RUN)/1_synth.v

$(RUN)/1_synth.v: $(RTL) flow/synth.tcl flow/settings.tcl $(TECH)/version.txt
	mkdir -p $(RUN)/reports $(RUN)/logs
	yosys -q -c flow/synth.tcl -l $(RUN)/logs/1_synth.log > /dev/null
	grep -m1 "cells$$" $(RUN)/reports/synth_cells.txt

# floorplan, pins, power grid and taps
floorplan: $(RUN)/2_floorplan.odb

$(RUN)/2_floorplan.odb: $(RUN)/1_synth.v flow/floorplan.tcl flow/scan_replace.tcl constraints/func.sdc $(FLOW_COMMON)
	$(OPENROAD) flow/floorplan.tcl > $(RUN)/logs/2_floorplan.log 2>&1 || (tail -20 $(RUN)/logs/2_floorplan.log; exit 1)

# placement
global_place: $(RUN)/3_1_global_place.odb

$(RUN)/3_1_global_place.odb: $(RUN)/2_floorplan.odb flow/global_place.tcl flow/scan_stitch.tcl $(FLOW_COMMON)
	$(OPENROAD) flow/global_place.tcl > $(RUN)/logs/3_1_global_place.log 2>&1 || (tail -20 $(RUN)/logs/3_1_global_place.log; exit 1)

place: $(RUN)/3_place.odb $(RUN)/reports/3_place.png

$(RUN)/3_place.odb: $(RUN)/3_1_global_place.odb flow/detail_place.tcl $(FLOW_COMMON)
	$(OPENROAD) flow/detail_place.tcl > $(RUN)/logs/3_place.log 2>&1 || (tail -20 $(RUN)/logs/3_place.log; exit 1)

$(RUN)/reports/3_place.png: $(RUN)/3_place.odb flow/picture.py
	klayout -zz -r flow/picture.py -rd design=$(RUN)/3_place.def -rd lefs="$(PICTURE_LEFS)" -rd image=$@

# clock tree
cts: $(RUN)/4_cts.odb

$(RUN)/4_cts.odb: $(RUN)/3_place.odb flow/cts.tcl $(FLOW_COMMON)
	$(OPENROAD) flow/cts.tcl > $(RUN)/logs/4_cts.log 2>&1 || (tail -20 $(RUN)/logs/4_cts.log; exit 1)

# routing
global_route: $(RUN)/5_1_grt.odb

$(RUN)/5_1_grt.odb: $(RUN)/4_cts.odb flow/global_route.tcl $(FLOW_COMMON)
	$(OPENROAD) flow/global_route.tcl > $(RUN)/logs/5_1_grt.log 2>&1 || (tail -20 $(RUN)/logs/5_1_grt.log; exit 1)

route: $(RUN)/5_route.odb

$(RUN)/5_2_route_wires.odb: $(RUN)/5_1_grt.odb flow/detail_route.tcl $(FLOW_COMMON)
	$(OPENROAD) flow/detail_route.tcl > $(RUN)/logs/5_2_route_wires.log 2>&1 \
		|| (tail -20 $(RUN)/logs/5_2_route_wires.log; exit 1)

$(RUN)/5_route.odb: $(RUN)/5_2_route_wires.odb flow/route_finish.tcl $(FLOW_COMMON)
	$(OPENROAD) flow/route_finish.tcl > $(RUN)/logs/5_route.log 2>&1 || (tail -20 $(RUN)/logs/5_route.log; exit 1)

# ECO and final views
final: $(RUN)/6_final.gds $(RUN)/reports/6_final.png $(RUN)/reports/6_final_metal.png

$(RUN)/parasitics/5_route/ss.spef: $(RUN)/5_route.odb flow/extract.tcl $(FLOW_COMMON)
	EXTRACT_DB=5_route.odb $(OPENROAD) flow/extract.tcl > $(RUN)/logs/5_extract.log 2>&1 \
		|| (tail -20 $(RUN)/logs/5_extract.log; exit 1)

# The ECO: hold at ff alone first, on the crossings between the two clocks too, then setup, slew and hold with both
# corners and the route of the nets that it changes. Both read the routed block's extraction.
$(RUN)/6_1_eco.odb: $(RUN)/5_route.odb $(RUN)/parasitics/5_route/ss.spef flow/eco_hold.tcl flow/eco_common.tcl \
		$(FLOW_COMMON)
	$(OPENROAD) flow/eco_hold.tcl > $(RUN)/logs/6_1_eco.log 2>&1 || (tail -20 $(RUN)/logs/6_1_eco.log; exit 1)

# Where the ECO's route leaves markers, eco.tcl writes 6_final_failed.odb and stops, and eco_finish.tcl routes and
# mends that database in a new session.
$(RUN)/6_final.odb: $(RUN)/6_1_eco.odb $(RUN)/parasitics/5_route/ss.spef flow/eco.tcl flow/eco_finish.tcl \
		flow/eco_common.tcl $(FLOW_COMMON)
	rm -f $(RUN)/6_final_failed.odb $(RUN)/logs/6_final_finish.log
	$(OPENROAD) flow/eco.tcl > $(RUN)/logs/6_final.log 2>&1 || (test -f $(RUN)/6_final_failed.odb \
		&& $(OPENROAD) flow/eco_finish.tcl > $(RUN)/logs/6_final_finish.log 2>&1) \
		|| (tail -20 $(RUN)/logs/6_final.log; tail -20 $(RUN)/logs/6_final_finish.log; exit 1)

$(RUN)/6_final.gds: $(RUN)/6_final.odb flow/stream.py
	klayout -zz -r flow/stream.py -rd design=$(RUN)/6_final.def -rd lefs="$(PICTURE_LEFS)" \
		-rd layer_map=$(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map -rd top=assabet_voq \
		-rd cells="$(KIT_CELLS)/gds/sky130_fd_sc_hd.gds $(SRAM_GDS)" -rd layout=$@ > $(RUN)/logs/6_final_gds.log 2>&1 \
		|| (tail -20 $(RUN)/logs/6_final_gds.log; exit 1)

$(RUN)/reports/6_final.png: $(RUN)/6_final.odb flow/picture.py
	klayout -zz -r flow/picture.py -rd design=$(RUN)/6_final.def -rd lefs="$(PICTURE_LEFS)" -rd image=$@

$(RUN)/reports/6_final_metal.png: $(RUN)/6_final.gds flow/route_picture.py
	klayout -zz -r flow/route_picture.py -rd layout=$(RUN)/6_final.gds -rd image=$@

# hand-off views
# Every view comes from the final database and the sign-off run's extraction, which SIGNOFF_OUT names. Each timing
# model and each mode's constraints take a session of their own at each corner; the model's session at ss also
# writes the abstract and the netlists.
HANDOFF_CORNERS := ss ff
HANDOFF_STEPS := model func shift

handoff: $(RUN)/6_final.gds
	ls $(SIGNOFF_OUT)/parasitics/*.spef > /dev/null
	mkdir -p $(VIEWS)/logs
	rm -f $(VIEWS)/assabet_voq* $(VIEWS)/manifest.txt
	printf "Hand-off views of assabet_voq from %s and %s, at commit %s\n\n%-34s %-44s %s\n" $(RUN)/6_final.odb \
		$(SIGNOFF_OUT) "$$(git describe --always --dirty)" file view "made by" > $(VIEWS)/manifest.txt
	for corner in $(HANDOFF_CORNERS); do \
		for step in $(HANDOFF_STEPS); do \
			VIEW_CORNER=$$corner VIEW_STEP=$$step VIEWS=$(VIEWS) $(OPENROAD) flow/handoff.tcl \
				> $(VIEWS)/logs/$${step}_$$corner.log 2>&1 || { tail -20 $(VIEWS)/logs/$${step}_$$corner.log; exit 1; }; \
		done; \
	done
	cp $(RUN)/6_final.gds $(VIEWS)/assabet_voq.gds
	printf "%-34s %-44s %s\n" assabet_voq.gds "layout" \
		"klayout flow/stream.py with sky130A.map, copied from $(RUN)/6_final.gds" >> $(VIEWS)/manifest.txt
	for spef in $(SIGNOFF_OUT)/parasitics/*.spef; do \
		cp $$spef $(VIEWS)/assabet_voq_$$(basename $$spef); \
		printf "%-34s %-44s %s\n" assabet_voq_$$(basename $$spef) "parasitics, $$(basename $$spef .spef)" \
			"signoff run, extract_parasitics, copied from $$spef" >> $(VIEWS)/manifest.txt; \
	done

# The read-back reads the abstract, the timing models and the netlists' ports in a fresh session at each corner,
# and must fail on a timing model with one port's budget broken.
handoff-readback:
	for corner in $(HANDOFF_CORNERS); do \
		READBACK_CORNER=$$corner VIEWS=$(VIEWS) $(OPENROAD) scripts/readback.tcl || exit 1; \
	done

READBACK_SELFTEST := $(BUILD)/readback_selftest

handoff-readback-selftest:
	mkdir -p $(READBACK_SELFTEST)
	cp $(VIEWS)/assabet_voq.lef $(VIEWS)/assabet_voq.v $(VIEWS)/assabet_voq_power.v $(READBACK_SELFTEST)
	tclsh scripts/readback_break.tcl $(VIEWS)/assabet_voq_ss.lib $(READBACK_SELFTEST)/assabet_voq_ss.lib fab_valid 6.0
	! READBACK_CORNER=ss VIEWS=$(READBACK_SELFTEST) $(OPENROAD) scripts/readback.tcl > $(READBACK_SELFTEST)/readback.log 2>&1
	grep "^readback ss FAIL: fab_valid setup" $(READBACK_SELFTEST)/readback.log

# checks
# Utilization is judged at the start of placement, before the placer's timing-driven repair adds buffers.
ci-flow: $(RUN)/3_1_global_place.odb
	$(MAKE) check-stage check-floorplan check-antenna-views CHECK_DB=$(RUN)/3_1_global_place.odb \
		START_DB=$(RUN)/2_floorplan.odb

check-stage:
	$(OPENROAD) flow/check_stage.tcl

check-floorplan:
	$(OPENROAD) scripts/check_floorplan.tcl

check-antenna-views:
	$(OPENROAD) scripts/check_antenna_views.tcl

# The antenna view check must fail on the kit's own LEFs, whose diode pin has a gate area and whose SRAM inputs have
# none.
check-antenna-views-selftest:
	mkdir -p $(RUN)/logs
	BROKEN_DB=$(RUN)/kit_antenna_views.odb $(OPENROAD) tests/cases/kit_antenna_views.tcl \
		> $(RUN)/logs/kit_antenna_views.log 2>&1
	! CHECK_DB=$(RUN)/kit_antenna_views.odb $(OPENROAD) scripts/check_antenna_views.tcl \
		> $(RUN)/logs/check_antenna_views_selftest.log 2>&1
	grep "FAIL antenna *sky130_fd_sc_hd__diode_2/DIODE: an antenna cell's pin has a gate area" \
		$(RUN)/logs/check_antenna_views_selftest.log
	grep "FAIL antenna *sky130_sram_1kbyte_1rw1r_32x256_8/clk0: input pin without a gate area" \
		$(RUN)/logs/check_antenna_views_selftest.log

# The floorplan check must fail on a database with one macro mirrored.
check-floorplan-selftest: $(CHECK_DB)
	MIRRORED_DB=$(RUN)/mirrored_macro.odb $(OPENROAD) tests/cases/mirror_macro.tcl > $(RUN)/logs/mirror_macro.log 2>&1
	! CHECK_DB=$(RUN)/mirrored_macro.odb $(OPENROAD) scripts/check_floorplan.tcl > $(RUN)/logs/check_floorplan_selftest.log 2>&1
	grep "FAIL orientation" $(RUN)/logs/check_floorplan_selftest.log

# The chain check must fail on a database whose chain ends on a reset synchronizer's first stage.
check-chains-selftest: $(CHECK_DB)
	BROKEN_DB=$(RUN)/synchronizer_chain_end.odb $(OPENROAD) tests/cases/synchronizer_chain_end.tcl \
		> $(RUN)/logs/synchronizer_chain_end.log 2>&1
	! CHECK_DB=$(RUN)/synchronizer_chain_end.odb $(OPENROAD) scripts/check_floorplan.tcl \
		> $(RUN)/logs/check_chains_selftest.log 2>&1
	grep "FAIL chains.*ends on the synchronizer stage" $(RUN)/logs/check_chains_selftest.log

signoff-early: $(CHECK_DB)
	signoff run signoff/assabet_voq.toml --early $(CHECK_DB)

model:
	$(MAKE) -C model model

# continuous integration
# The RTL checks, the flow through global placement with its own checks, and the early sign-off run.
function:
	signoff run signoff/assabet_voq.toml --only lock,design,bench,coverage,mutants -j $(NUM_THREADS) \
		--out $(BUILD)/signoff_function

# Each RTL fault kept as a patch in tests/cases must fail its testbench run, which passes on rtl/ as it is.
mutant-cases:
	BUILD=$(BUILD) scripts/mutant_cases.sh

ci: function mutant-cases ci-flow check-floorplan-selftest check-chains-selftest check-antenna-views-selftest
	signoff run signoff/assabet_voq.toml --early $(RUN)/3_1_global_place.odb -j $(NUM_THREADS) \
		--out $(BUILD)/signoff_early

clean:
	rm -rf $(RUN) $(TECH)

# own sign-off checks
include flow/checks.mk
