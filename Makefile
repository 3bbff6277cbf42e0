NUM_CLASSES ?= 3
NUM_THREADS ?= 4
BUILD ?= build
RUN ?= $(BUILD)/flow
TECH ?= $(BUILD)/tech
RTL ?= $(sort $(wildcard rtl/*.v))
CHECK_DB ?= $(RUN)/3_1_global_place.odb
START_DB ?= $(RUN)/2_floorplan.odb

export NUM_CLASSES NUM_THREADS RUN TECH RTL CHECK_DB START_DB SIGNOFF_OUT
# Yosys's abc can hang with a long TMPDIR.
export TMPDIR := /tmp

OPENROAD := openroad -no_init -exit
KIT_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
FLOW_COMMON := flow/settings.tcl flow/common.tcl $(TECH)/version.txt
SRAM_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds
SIGNOFF_OUT ?= $(BUILD)/signoff/assabet_voq
VIEWS ?= $(BUILD)/views
PICTURE_LEFS := $(KIT_CELLS)/techlef/sky130_fd_sc_hd__nom.tlef $(KIT_CELLS)/lef/sky130_fd_sc_hd.lef \
	$(KIT_CELLS)/lef/sky130_ef_sc_hd.lef $(abspath $(TECH))/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
	$(abspath $(TECH))/sky130_sram_2kbyte_1rw1r_32x512_8.lef

.PHONY: all tech synth floorplan global_place place cts global_route route final handoff ci-flow check-stage check-floorplan \
	check-floorplan-selftest check-chains-selftest signoff-early model clean ci function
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

$(RUN)/5_route.odb: $(RUN)/5_1_grt.odb flow/detail_route.tcl $(FLOW_COMMON)
	$(OPENROAD) flow/detail_route.tcl > $(RUN)/logs/5_route.log 2>&1 || (tail -20 $(RUN)/logs/5_route.log; exit 1)

# ECO and final views
final: $(RUN)/6_final.gds $(RUN)/reports/6_final.png $(RUN)/reports/6_final_metal.png

$(RUN)/parasitics/5_route/ss.spef: $(RUN)/5_route.odb flow/extract.tcl $(FLOW_COMMON)
	EXTRACT_DB=5_route.odb $(OPENROAD) flow/extract.tcl > $(RUN)/logs/5_extract.log 2>&1 \
		|| (tail -20 $(RUN)/logs/5_extract.log; exit 1)

# The hold round at ff first, then the timing round, which routes the whole block from its guides. Both read the routed
# block's extraction.
$(RUN)/6_1_eco.odb: $(RUN)/5_route.odb $(RUN)/parasitics/5_route/ss.spef flow/eco_hold.tcl $(FLOW_COMMON)
	$(OPENROAD) flow/eco_hold.tcl > $(RUN)/logs/6_1_eco.log 2>&1 || (tail -20 $(RUN)/logs/6_1_eco.log; exit 1)

$(RUN)/6_2_eco.odb: $(RUN)/6_1_eco.odb $(RUN)/parasitics/5_route/ss.spef flow/eco.tcl $(FLOW_COMMON)
	$(OPENROAD) flow/eco.tcl > $(RUN)/logs/6_2_eco.log 2>&1 || (tail -20 $(RUN)/logs/6_2_eco.log; exit 1)

# The third round reads the second round's own extraction and routes the whole block again.
$(RUN)/parasitics/6_2_eco/ss.spef: $(RUN)/6_2_eco.odb flow/extract.tcl $(FLOW_COMMON)
	EXTRACT_DB=6_2_eco.odb $(OPENROAD) flow/extract.tcl > $(RUN)/logs/6_2_extract.log 2>&1 \
		|| (tail -20 $(RUN)/logs/6_2_extract.log; exit 1)

$(RUN)/6_3_eco.odb: $(RUN)/6_2_eco.odb $(RUN)/parasitics/6_2_eco/ss.spef flow/eco_final.tcl $(FLOW_COMMON)
	$(OPENROAD) flow/eco_final.tcl > $(RUN)/logs/6_3_eco.log 2>&1 || (tail -20 $(RUN)/logs/6_3_eco.log; exit 1)

# The fourth round reads the third round's own extraction and prepares the whole block's route.
$(RUN)/parasitics/6_3_eco/ss.spef: $(RUN)/6_3_eco.odb flow/extract.tcl $(FLOW_COMMON)
	EXTRACT_DB=6_3_eco.odb $(OPENROAD) flow/extract.tcl > $(RUN)/logs/6_3_extract.log 2>&1 \
		|| (tail -20 $(RUN)/logs/6_3_extract.log; exit 1)

$(RUN)/6_4_eco.odb: $(RUN)/6_3_eco.odb $(RUN)/parasitics/6_3_eco/ss.spef flow/eco_last.tcl $(FLOW_COMMON)
	$(OPENROAD) flow/eco_last.tcl > $(RUN)/logs/6_4_eco.log 2>&1 || (tail -20 $(RUN)/logs/6_4_eco.log; exit 1)

# The fourth round's route is a stage of its own, so that it can start again from the round's database; the mend
# routes the nets at its last markers again.
$(RUN)/6_4_route.odb: $(RUN)/6_4_eco.odb flow/eco_last_route.tcl $(FLOW_COMMON)
	$(OPENROAD) flow/eco_last_route.tcl > $(RUN)/logs/6_4_route.log 2>&1 || (tail -20 $(RUN)/logs/6_4_route.log; exit 1)

$(RUN)/6_4_mend.odb: $(RUN)/6_4_route.odb flow/eco_last_mend.tcl $(FLOW_COMMON)
	$(OPENROAD) flow/eco_last_mend.tcl > $(RUN)/logs/6_4_mend.log 2>&1 || (tail -20 $(RUN)/logs/6_4_mend.log; exit 1)

# The fifth round reads the fourth round's own extraction and routes only the nets that it changes.
$(RUN)/parasitics/6_4_mend/ss.spef: $(RUN)/6_4_mend.odb flow/extract.tcl $(FLOW_COMMON)
	EXTRACT_DB=6_4_mend.odb $(OPENROAD) flow/extract.tcl > $(RUN)/logs/6_4_extract.log 2>&1 \
		|| (tail -20 $(RUN)/logs/6_4_extract.log; exit 1)

$(RUN)/6_5_eco.odb: $(RUN)/6_4_mend.odb $(RUN)/parasitics/6_4_mend/ss.spef flow/eco_fifth.tcl $(FLOW_COMMON)
	$(OPENROAD) flow/eco_fifth.tcl > $(RUN)/logs/6_5_eco.log 2>&1 || (tail -20 $(RUN)/logs/6_5_eco.log; exit 1)

# The sixth round reads the fifth round's own extraction and routes only the nets that it changes; its mend, in a
# session of its own, routes the nets at the route's last markers again and adds further diodes.
$(RUN)/parasitics/6_5_eco/ss.spef: $(RUN)/6_5_eco.odb flow/extract.tcl $(FLOW_COMMON)
	EXTRACT_DB=6_5_eco.odb $(OPENROAD) flow/extract.tcl > $(RUN)/logs/6_5_extract.log 2>&1 \
		|| (tail -20 $(RUN)/logs/6_5_extract.log; exit 1)

$(RUN)/6_6_route.odb: $(RUN)/6_5_eco.odb $(RUN)/parasitics/6_5_eco/ss.spef flow/eco_sixth.tcl $(FLOW_COMMON)
	$(OPENROAD) flow/eco_sixth.tcl > $(RUN)/logs/6_6_route.log 2>&1 || (tail -20 $(RUN)/logs/6_6_route.log; exit 1)

$(RUN)/6_6_mend.odb: $(RUN)/6_6_route.odb flow/eco_sixth_mend.tcl $(FLOW_COMMON)
	$(OPENROAD) flow/eco_sixth_mend.tcl > $(RUN)/logs/6_6_mend.log 2>&1 || (tail -20 $(RUN)/logs/6_6_mend.log; exit 1)

# The seventh round reads the sixth round's own extraction and routes only the nets that it changes, its diode nets
# along their former wires; its mend, in a session of its own, writes the final views.
$(RUN)/parasitics/6_6_mend/ss.spef: $(RUN)/6_6_mend.odb flow/extract.tcl $(FLOW_COMMON)
	EXTRACT_DB=6_6_mend.odb $(OPENROAD) flow/extract.tcl > $(RUN)/logs/6_6_extract.log 2>&1 \
		|| (tail -20 $(RUN)/logs/6_6_extract.log; exit 1)

$(RUN)/6_7_route.odb: $(RUN)/6_6_mend.odb $(RUN)/parasitics/6_6_mend/ss.spef flow/eco_seventh.tcl $(FLOW_COMMON)
	$(OPENROAD) flow/eco_seventh.tcl > $(RUN)/logs/6_7_route.log 2>&1 || (tail -20 $(RUN)/logs/6_7_route.log; exit 1)

$(RUN)/6_final.odb: $(RUN)/6_7_route.odb flow/eco_seventh_mend.tcl $(FLOW_COMMON)
	$(OPENROAD) flow/eco_seventh_mend.tcl > $(RUN)/logs/6_final.log 2>&1 || (tail -20 $(RUN)/logs/6_final.log; exit 1)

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
# Timing models, abstract, netlist and constraints from the final database, with the sign-off run's extraction.
handoff: $(RUN)/6_final.gds
	for corner in ss ff; do \
		VIEW_CORNER=$$corner VIEWS=$(VIEWS) $(OPENROAD) flow/handoff.tcl > $(RUN)/logs/handoff_$$corner.log 2>&1 \
			|| { tail -20 $(RUN)/logs/handoff_$$corner.log; exit 1; }; \
	done
	cp $(RUN)/6_final.gds $(VIEWS)/assabet_voq.gds
	cp $(SIGNOFF_OUT)/parasitics/*.spef $(VIEWS)/

# checks
# Utilization is judged at the start of placement, before the placer's timing-driven repair adds buffers.
ci-flow: $(RUN)/3_1_global_place.odb
	$(MAKE) check-stage check-floorplan CHECK_DB=$(RUN)/3_1_global_place.odb START_DB=$(RUN)/2_floorplan.odb

check-stage:
	$(OPENROAD) flow/check_stage.tcl

check-floorplan:
	$(OPENROAD) scripts/check_floorplan.tcl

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

ci: function ci-flow check-floorplan-selftest check-chains-selftest
	signoff run signoff/assabet_voq.toml --early $(RUN)/3_1_global_place.odb -j $(NUM_THREADS) \
		--out $(BUILD)/signoff_early

clean:
	rm -rf $(RUN) $(TECH)

# own sign-off checks
include flow/checks.mk
