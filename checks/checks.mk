CHECKS_DB          ?= build/cbf/7_6_final.odb
SCAN_DB            ?= $(CHECKS_DB)
SCAN_CHAINS        ?= $(dir $(SCAN_DB))scan_chains.txt
VT_DB              ?= $(CHECKS_DB)
HOLD_DB            ?= $(CHECKS_DB)
PORT_CLOCK_DB      ?= $(CHECKS_DB)
CLOCK_SLEW_DB      ?= $(CHECKS_DB)
CLOCK_SLEW_MODES   ?= func shift
OUTLINE_DB         ?= build/cbf/2_1_floorplan.odb
OUTLINE_SYNTH_DB   ?= build/cbf/1_synth.odb
VIEWS_DIR          ?= build/cbf/views
VIEWS_REPORT       ?= build/cbf/reports/$(VIEW_SOURCE).txt
PYTHON_EXE         ?= python3
STITCHED_DB        ?= build/cbf/3_2_scan_stitch.odb

CHECKS_OPENROAD = openroad -exit -no_init -no_splash -threads 2
CHECKS_FAULTS   = build/checks/faults

OWN_CHECKS = check-scan check-four-state check-vt check-hold check-outline check-port-clock check-clock-slew check-views

.PHONY: own-checks own-checks-faults check-scan-stitched $(OWN_CHECKS)

# every check runs, and the target fails if any of them did
own-checks:
	@status=0; \
	for target in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || status=1; \
	done; \
	exit $$status

check-scan:
	checks/scan_shift $(SCAN_DB) --chains $(SCAN_CHAINS)

check-scan-stitched:
	checks/scan_shift $(STITCHED_DB) --chains $(dir $(STITCHED_DB))scan_chains.txt

check-four-state:
	checks/four_state

check-vt:
	CHECK_DATABASE=$(VT_DB) $(CHECKS_OPENROAD) checks/vt_share.tcl

check-hold:
	CHECK_DATABASE=$(HOLD_DB) $(CHECKS_OPENROAD) checks/hold_buffers.tcl

check-outline:
	CHECK_DATABASE=$(OUTLINE_DB) CHECK_SYNTH=$(OUTLINE_SYNTH_DB) $(CHECKS_OPENROAD) checks/outline.tcl

check-port-clock:
	CHECK_DATABASE=$(PORT_CLOCK_DB) $(CHECKS_OPENROAD) checks/port_clock.tcl

check-clock-slew:
	@status=0; \
	for mode in $(CLOCK_SLEW_MODES); do \
		echo "CHECK_MODE=$$mode CHECK_SDC=flow/constraints/cbf_$$mode.sdc CHECK_DATABASE=$(CLOCK_SLEW_DB) $(CHECKS_OPENROAD) checks/clock_slew.tcl"; \
		CHECK_MODE=$$mode CHECK_SDC=flow/constraints/cbf_$$mode.sdc CHECK_DATABASE=$(CLOCK_SLEW_DB) \
			$(CHECKS_OPENROAD) checks/clock_slew.tcl || status=1; \
	done; \
	exit $$status

# The functional netlist is timed ahead of the timing model, which is held to
# its port figures.
check-views:
	@status=0; \
	echo "$(PYTHON_EXE) checks/views_layout.py $(VIEWS_DIR)"; \
	$(PYTHON_EXE) checks/views_layout.py $(VIEWS_DIR) || status=1; \
	for mode in func shift; do \
		reference=$$([ $$mode = func ] && echo $(VIEWS_REPORT)); \
		echo "CHECK_VIEWS=$(VIEWS_DIR) CHECK_MODE=$$mode CHECK_REFERENCE=$$reference $(CHECKS_OPENROAD) checks/views_netlist.tcl"; \
		CHECK_VIEWS=$(VIEWS_DIR) CHECK_MODE=$$mode CHECK_REFERENCE=$$reference \
			$(CHECKS_OPENROAD) checks/views_netlist.tcl || status=1; \
	done; \
	echo "CHECK_VIEWS=$(VIEWS_DIR) $(CHECKS_OPENROAD) checks/views_model.tcl"; \
	CHECK_VIEWS=$(VIEWS_DIR) $(CHECKS_OPENROAD) checks/views_model.tcl || status=1; \
	exit $$status

# Each check is run once on a bad input from tests/faults/checks and once on a missing
# one, and this target fails if any of those runs passes.
define expect_fail
	@if $(1) > $(CHECKS_FAULTS)/$(2).log 2>&1 || ! grep -q "^CHECK .* FAIL$$" $(CHECKS_FAULTS)/$(2).log; then \
		tail -n 3 $(CHECKS_FAULTS)/$(2).log; echo "FAULT $(2): the check did not fail"; exit 1; \
	else \
		grep "^CHECK" $(CHECKS_FAULTS)/$(2).log; echo "FAULT $(2): failed as it should"; \
	fi
endef

own-checks-faults:
	@rm -rf $(CHECKS_FAULTS)
	@mkdir -p $(CHECKS_FAULTS)
	CHECK_DATABASE=$(SCAN_DB) CHECK_NETLIST=$(CHECKS_FAULTS)/scan.v $(CHECKS_OPENROAD) checks/scan/netlist.tcl > $(CHECKS_FAULTS)/scan_netlist.log 2>&1
	python3 tests/faults/checks/scan_swap.py $(CHECKS_FAULTS)/scan.v $(SCAN_CHAINS) $(CHECKS_FAULTS)/scan_swapped.v
	$(call expect_fail,checks/scan_shift --netlist $(CHECKS_FAULTS)/scan_swapped.v --chains $(SCAN_CHAINS),scan_swapped)
	$(call expect_fail,checks/scan_shift $(CHECKS_FAULTS)/missing.odb --chains $(SCAN_CHAINS),scan_missing)
	$(call expect_fail,checks/four_state --replace rtl/cbf_reset.sv=tests/faults/checks/cbf_reset_stuck.sv,four_state_reset)
	$(call expect_fail,checks/four_state --replace rtl/cbf_capture.sv=$(CHECKS_FAULTS)/missing.sv,four_state_missing)
	FAULT_INPUT=$(VT_DB) FAULT_OUTPUT=$(CHECKS_FAULTS)/vt.odb $(CHECKS_OPENROAD) tests/faults/checks/vt_slvt.tcl > $(CHECKS_FAULTS)/vt_make.log 2>&1
	$(call expect_fail,CHECK_DATABASE=$(CHECKS_FAULTS)/vt.odb $(CHECKS_OPENROAD) checks/vt_share.tcl,vt_slvt)
	$(call expect_fail,CHECK_DATABASE=$(CHECKS_FAULTS)/missing.odb $(CHECKS_OPENROAD) checks/vt_share.tcl,vt_missing)
	FAULT_INPUT=$(HOLD_DB) FAULT_OUTPUT=$(CHECKS_FAULTS)/hold.odb $(CHECKS_OPENROAD) tests/faults/checks/hold_bloat.tcl > $(CHECKS_FAULTS)/hold_make.log 2>&1
	$(call expect_fail,CHECK_DATABASE=$(CHECKS_FAULTS)/hold.odb $(CHECKS_OPENROAD) checks/hold_buffers.tcl,hold_bloat)
	$(call expect_fail,CHECK_DATABASE=$(CHECKS_FAULTS)/missing.odb $(CHECKS_OPENROAD) checks/hold_buffers.tcl,hold_missing)
	FAULT_INPUT=$(OUTLINE_DB) FAULT_OUTPUT=$(CHECKS_FAULTS)/outline.odb $(CHECKS_OPENROAD) tests/faults/checks/outline_squat.tcl > $(CHECKS_FAULTS)/outline_make.log 2>&1
	$(call expect_fail,CHECK_DATABASE=$(CHECKS_FAULTS)/outline.odb CHECK_SYNTH=$(OUTLINE_SYNTH_DB) $(CHECKS_OPENROAD) checks/outline.tcl,outline_squat)
	$(call expect_fail,CHECK_DATABASE=$(OUTLINE_DB) CHECK_SYNTH=$(CHECKS_FAULTS)/missing.odb $(CHECKS_OPENROAD) checks/outline.tcl,outline_missing)
	FAULT_INPUT=$(PORT_CLOCK_DB) FAULT_OUTPUT=$(CHECKS_FAULTS)/port_clock.odb $(CHECKS_OPENROAD) tests/faults/checks/port_clock_late.tcl > $(CHECKS_FAULTS)/port_clock_make.log 2>&1
	$(call expect_fail,CHECK_DATABASE=$(CHECKS_FAULTS)/port_clock.odb $(CHECKS_OPENROAD) checks/port_clock.tcl,port_clock_late)
	$(call expect_fail,CHECK_DATABASE=$(CHECKS_FAULTS)/missing.odb $(CHECKS_OPENROAD) checks/port_clock.tcl,port_clock_missing)
	$(call expect_fail,CHECK_MODE=func CHECK_SDC=tests/faults/checks/clock_slew_limit.sdc CHECK_DATABASE=$(CLOCK_SLEW_DB) $(CHECKS_OPENROAD) checks/clock_slew.tcl,clock_slew_limit)
	$(call expect_fail,CHECK_MODE=func CHECK_SDC=$(CHECKS_FAULTS)/missing.sdc CHECK_DATABASE=$(CLOCK_SLEW_DB) $(CHECKS_OPENROAD) checks/clock_slew.tcl,clock_slew_missing)
	python3 tests/faults/checks/views_fault.py $(VIEWS_DIR) $(CHECKS_FAULTS)/views_pin pin_moved
	$(call expect_fail,$(PYTHON_EXE) checks/views_layout.py $(CHECKS_FAULTS)/views_pin,views_pin_moved)
	python3 tests/faults/checks/views_fault.py $(VIEWS_DIR) $(CHECKS_FAULTS)/views_liberty liberty_cut
	$(call expect_fail,CHECK_VIEWS=$(CHECKS_FAULTS)/views_liberty $(CHECKS_OPENROAD) checks/views_model.tcl,views_liberty_cut)
	$(call expect_fail,$(PYTHON_EXE) checks/views_layout.py $(CHECKS_FAULTS)/missing_views,views_missing)
