# Own sign-off checks, beside the signoff command's

XCHECK_NETLISTS ?= $(RUN)/1_synth.v $(wildcard $(RUN)/6_final.v)
SCAN_NETLIST ?= $(RUN)/6_final.v
CLOCK_DB ?= $(firstword $(wildcard $(RUN)/6_final.odb) $(RUN)/4_cts.odb)
RC_GLOBAL_ROUTE_DB ?= $(RUN)/5_1_grt.odb
RC_ROUTED_DB ?= $(RUN)/5_route.odb
MARGIN_STAGES ?= synthesis floorplan global_place place clock_tree global_route
SELFTEST := $(RUN)/selftest
SIGNOFF_REPORT ?= $(BUILD)/signoff/assabet_voq/report.json

export MARGIN_STAGES

# The ECO writes the final netlist beside its database.
$(RUN)/6_final.v: $(RUN)/6_final.odb ;

.PHONY: xcheck xcheck-selftest scan-shift scan-shift-selftest check-clock check-clock-selftest check-rc \
	check-rc-selftest check-margins check-margins-selftest check-selftests signoff

# four-state reset simulation
xcheck: $(XCHECK_NETLISTS)
	scripts/xcheck.sh $(XCHECK_NETLISTS)

# The reset simulation must fail on a netlist whose cell-time slot flop has lost its reset.
xcheck-selftest: $(RUN)/1_synth.v
	mkdir -p $(SELFTEST)
	python3 tests/cases/unreset_flop.py $< $(SELFTEST)/unreset_flop.v 'u_free_list.slot$$'
	! XCHECK_WORK=$(SELFTEST)/xcheck scripts/xcheck.sh $(SELFTEST)/unreset_flop.v > $(SELFTEST)/xcheck.log 2>&1
	grep "^xcheck FAIL" $(SELFTEST)/xcheck.log
	grep -m1 "enq_ready unknown" $(SELFTEST)/xcheck.log

# scan chains
scan-shift: $(SCAN_NETLIST)
	python3 scripts/scan_shift.py $(SCAN_NETLIST)

# The shift check must fail on a netlist with one flop's scan data cut, and on one with its scan enable tied off.
scan-shift-selftest: $(SCAN_NETLIST)
	mkdir -p $(SELFTEST)
	python3 tests/cases/break_scan_link.py $< $(SELFTEST)/scan_data_cut.v SCD
	! SCAN_WORK=$(SELFTEST)/scan_shift python3 scripts/scan_shift.py $(SELFTEST)/scan_data_cut.v \
		> $(SELFTEST)/scan_data_cut.log 2>&1
	grep "^scan_shift FAIL: chain [0-7] has 0 onward links after" $(SELFTEST)/scan_data_cut.log
	python3 tests/cases/break_scan_link.py $< $(SELFTEST)/scan_enable_off.v SCE
	! SCAN_WORK=$(SELFTEST)/scan_shift python3 scripts/scan_shift.py $(SELFTEST)/scan_enable_off.v \
		> $(SELFTEST)/scan_enable_off.log 2>&1
	grep "^scan_shift FAIL: [1-9][0-9]* of [0-9]* scan outputs wrong" $(SELFTEST)/scan_enable_off.log

# clock insertion delay and skew
check-clock: $(CLOCK_DB)
	scripts/check_clock.sh $(CLOCK_DB)

# The clock check must fail once one flop's clock passes a chain of small buffers that makes it the latest sink.
check-clock-selftest: $(RUN)/4_cts.odb
	mkdir -p $(SELFTEST)
	CLOCK_DB=$< SLOW_CLOCK_DB=$(SELFTEST)/slow_clock_sink.odb $(OPENROAD) tests/cases/slow_clock_sink.tcl \
		> $(SELFTEST)/slow_clock_sink.log 2>&1
	! CLOCK_RUNS=func:ss CLOCK_WORK=$(SELFTEST)/check_clock scripts/check_clock.sh $(SELFTEST)/slow_clock_sink.odb \
		> $(SELFTEST)/check_clock.log 2>&1
	grep "^check_clock func ss FAIL: insertion delay" $(SELFTEST)/check_clock.log
	grep -F "insertion delay" $(SELFTEST)/check_clock.log | grep -F "$$(sed -n "s/: clock through .*//p" $(SELFTEST)/slow_clock_sink.log)"

# global route capacitance against extraction
RC_EXTRACTED := $(RUN)/rc_extraction
RC_SETTINGS = RC_GLOBAL_ROUTE_DB=$(RC_GLOBAL_ROUTE_DB) RC_ROUTED_DB=$(RC_ROUTED_DB) RC_EXTRACTED=$(RC_EXTRACTED)

$(RC_EXTRACTED)/lengths.txt: $(RC_ROUTED_DB) scripts/rc_extract.tcl
	mkdir -p $(@D)
	for corner in ss ff; do \
		RC_ROUTED_DB=$< RC_CORNER=$$corner RC_OUTPUT=$(@D) $(OPENROAD) scripts/rc_extract.tcl \
			> $(@D)/extract_$$corner.log 2>&1 || { tail -20 $(@D)/extract_$$corner.log; exit 1; }; \
	done

check-rc: $(RC_GLOBAL_ROUTE_DB) $(RC_EXTRACTED)/lengths.txt
	$(RC_SETTINGS) RC_REPORT=$(RUN)/reports/rc_correlation.txt $(OPENROAD) scripts/rc_correlation.tcl

# The correlation must fail once the set-up's met2 resistance and capacitance are 30% high.
check-rc-selftest: $(RC_GLOBAL_ROUTE_DB) $(RC_EXTRACTED)/lengths.txt
	mkdir -p $(SELFTEST)/tech
	cp $(TECH)/* $(SELFTEST)/tech
	tclsh tests/cases/scale_layer_rc.tcl $(SELFTEST)/tech met2 1.3
	! TECH=$(SELFTEST)/tech $(RC_SETTINGS) RC_REPORT=$(SELFTEST)/rc_correlation.txt \
		$(OPENROAD) scripts/rc_correlation.tcl > $(SELFTEST)/check_rc.log 2>&1
	grep "^check_rc FAIL" $(SELFTEST)/check_rc.log
	grep "^ss met2: estimate +" $(SELFTEST)/check_rc.log

# stage margins against the signed-off slack
check-margins:
	SIGNOFF_REPORT=$(SIGNOFF_REPORT) python3 scripts/check_margins.py

# The margin check must fail once the placement's slack is far above a sign-off run's.
check-margins-selftest:
	python3 tests/cases/optimistic_stage.py $(RUN)/reports $(SELFTEST)/margins place
	! MARGIN_REPORTS=$(SELFTEST)/margins SIGNOFF_REPORT=$(SELFTEST)/margins/report.json \
		python3 scripts/check_margins.py > $(SELFTEST)/check_margins.log 2>&1
	grep "^check_margins FAIL" $(SELFTEST)/check_margins.log
	grep "^place less its margin, .* more optimistic than the signed-off 0.000 ns" $(SELFTEST)/check_margins.log

# scheduler proofs
FORMAL := $(abspath $(BUILD))/formal
SCHEDULER_SELFTEST := $(FORMAL)/selftest

.PHONY: prove-scheduler prove-scheduler-selftest

prove-scheduler:
	mkdir -p $(FORMAL)
	for task in classes3 classes4 classes5; do \
		(cd tests/formal && sby -f -d $(FORMAL)/scheduler_equivalence_$$task scheduler_equivalence.sby $$task) || exit 1; \
	done
	cd tests/formal && sby -f -d $(FORMAL)/scheduler_pick_slots scheduler_pick_slots.sby

# The equivalence must fail once pick_enable may be high in consecutive cycles, and the slot proof
# once the release no longer gates pick_enable with the slot.
prove-scheduler-selftest:
	mkdir -p $(SCHEDULER_SELFTEST)
	! (cd tests/formal && sby -f -d $(SCHEDULER_SELFTEST)/any_pick_enable scheduler_equivalence.sby any_pick_enable)
	grep "DONE (FAIL" $(SCHEDULER_SELFTEST)/any_pick_enable/logfile.txt
	rm -rf $(SCHEDULER_SELFTEST)/unslotted
	mkdir -p $(SCHEDULER_SELFTEST)/unslotted/tests
	cp -r rtl $(SCHEDULER_SELFTEST)/unslotted
	cp -r tests/formal $(SCHEDULER_SELFTEST)/unslotted/tests
	sed -i 's/assign pick_enable = slot & core_ready/assign pick_enable = core_ready/' \
		$(SCHEDULER_SELFTEST)/unslotted/rtl/voq_release.v
	grep -q "assign pick_enable = core_ready" $(SCHEDULER_SELFTEST)/unslotted/rtl/voq_release.v
	! (cd $(SCHEDULER_SELFTEST)/unslotted/tests/formal && sby -f -d $(SCHEDULER_SELFTEST)/unslotted/run scheduler_pick_slots.sby)
	grep "failed assertion .* at scheduler_pick_slots.sv:$$(grep -n 'assert (!(pick_enable && past_enable))' \
		tests/formal/scheduler_pick_slots.sv | cut -d: -f1)\." $(SCHEDULER_SELFTEST)/unslotted/run/logfile.txt

# release context proof
.PHONY: prove-contexts prove-contexts-selftest

prove-contexts:
	mkdir -p $(FORMAL)
	cd tests/formal && sby -f -d $(FORMAL)/release_contexts release_contexts.sby three_contexts

# The proof must fail on the claim that at most two contexts are ever in use.
prove-contexts-selftest:
	mkdir -p $(FORMAL)/selftest
	! (cd tests/formal && sby -f -d $(FORMAL)/selftest/two_contexts release_contexts.sby two_contexts)
	grep "DONE (FAIL" $(FORMAL)/selftest/two_contexts/logfile.txt

# allocation register proof
.PHONY: prove-allocation prove-allocation-selftest

prove-allocation:
	mkdir -p $(FORMAL)
	cd tests/formal && sby -f -d $(FORMAL)/free_list_allocation free_list_allocation.sby register_valid

# The proof must fail once an allocation may come without the enqueue announcing it.
prove-allocation-selftest:
	mkdir -p $(FORMAL)/selftest
	! (cd tests/formal && sby -f -d $(FORMAL)/selftest/unannounced free_list_allocation.sby unannounced)
	grep "DONE (FAIL" $(FORMAL)/selftest/unannounced/logfile.txt

check-selftests: xcheck-selftest scan-shift-selftest check-clock-selftest check-rc-selftest check-margins-selftest \
	check-antenna-views-selftest

# Sign-off from a clean checkout: the layout, the command's whole run, then every own check.
# The block is one flat level, so no timing across a hierarchy is left to check.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run.
SIGNOFF_FLAGS ?=

signoff: $(RUN)/6_final.gds
	status=0; \
	signoff run signoff/assabet_voq.toml $(SIGNOFF_FLAGS) || status=1; \
	for check in xcheck scan-shift check-clock check-rc check-margins check-antenna-views; do \
		$(MAKE) $$check XCHECK_NETLISTS="$(RUN)/1_synth.v $(RUN)/6_final.v" CLOCK_DB=$(RUN)/6_final.odb \
			CHECK_DB=$(RUN)/6_final.odb || status=1; \
	done; \
	cp $(RUN)/reports/rc_correlation.txt runs/rc_correlation.txt || status=1; \
	exit $$status
