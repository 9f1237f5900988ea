# Ouzel-BDP build and checks

SHELL := /bin/bash
ROOT := $(CURDIR)
THREADS ?= 8
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/config.mk NUM_CORES=$(THREADS)
RESULTS = build/flow/results/sky130hd/ouzel_bdp/base
PLACED = $(RESULTS)/3_3_place_gp.odb
SIGNOFF = signoff run signoff/ouzel_bdp.toml
STAGES = python3 scripts/stages.py
SRAM = sky130_sram_2kbyte_1rw1r_32x512_8

.PHONY: ci bench beams lockstep synth floorplan place check-placed check-floorplan \
	check-cells four-state scan-shift image early cts route layout views \
	final-checks clock-tree endpoint-classes sram-read-nets signoff unit-sizes clean

# Continuous integration
ci: bench beams place check-placed check-floorplan check-cells four-state early image

# Testbench on the RTL, with coverage and mutants
bench:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/bench

beams:
	tests/run_beams.sh

# RTL against the base commit in lockstep, every output port in every cycle.
# Each retiming fault of tests/cases must then show a mismatch. The faults
# build three at a time on one thread each.
LOCKSTEP_FAULTS = build/tb/lockstep_faults

lockstep:
	tests/run_lockstep.sh
	LOCKSTEP_BEAMS=12 LOCKSTEP_SEEDS="1 2" LOCKSTEP_TEST_SEEDS=1 LOCKSTEP_WORK=build/tb/lockstep12 tests/run_lockstep.sh
	LOCKSTEP_BEAMS=20 LOCKSTEP_SEEDS="1 2" LOCKSTEP_TEST_SEEDS=1 LOCKSTEP_WORK=build/tb/lockstep20 tests/run_lockstep.sh
	rm -rf $(LOCKSTEP_FAULTS)
	python3 tests/cases/lockstep_faults.py rtl $(LOCKSTEP_FAULTS)
	ls $(LOCKSTEP_FAULTS) | xargs -P 3 -I {} sh -c ' \
		log=$(LOCKSTEP_FAULTS)/{}.log; \
		LOCKSTEP_WORK=build/tb/lockstep_{} LOCKSTEP_SEEDS=3 LOCKSTEP_TEST_SEEDS=3 LOCKSTEP_CYCLES=40000 \
			LOCKSTEP_RANDOM_START=0 LOCKSTEP_JOBS=1 tests/run_lockstep.sh $(LOCKSTEP_FAULTS)/{} > $$log 2>&1; \
		if grep -q "^LOCKSTEP FAIL" $$log && grep -q "^MISMATCH" $$log; then \
			echo "lockstep: {} fault shows a mismatch, as it must, in" $$(sed -n "s/^lockstep: case \(.*\) failed/\1/p" $$log); \
		else \
			echo "lockstep: {} fault was not caught, see $$log"; exit 1; \
		fi'

# Implementation
synth:
	$(STAGES) settle
	$(FLOW) synth
	$(STAGES) record synth

floorplan:
	$(STAGES) settle
	$(FLOW) floorplan
	$(STAGES) record floorplan

# Cells and flops of each unit, each taken away from the flow's flat synthesis in turn
unit-sizes:
	python3 scripts/unit_sizes.py --threads 2 --out build/unit_sizes

place:
	$(STAGES) settle
	$(FLOW) $(ROOT)/$(PLACED)
	$(STAGES) record place

cts:
	$(STAGES) settle
	$(FLOW) cts
	$(STAGES) record cts

# Routing ends with the timing ECO on the routed database, whose result
# the flow then takes as its routed layout
ECO = $(RESULTS)/5_4_eco.odb

# The listings after global routing and after the ECO stage are records for
# the run; a listing that fails there is reported and the flow goes on, and
# the whole sign-off target checks the final layout's SRAM nets.
route:
	$(STAGES) settle
	$(FLOW) $(ROOT)/$(RESULTS)/5_1_grt.odb
	-$(MAKE) --no-print-directory endpoint-classes ODB=$(RESULTS)/5_1_grt.odb
	-$(MAKE) --no-print-directory sram-read-nets
	-cp build/own/sram_read_nets.rpt build/own/sram_read_nets_grt.rpt
	$(FLOW) $(ROOT)/$(RESULTS)/5_3_fillcell.odb $(ROOT)/$(RESULTS)/5_route.sdc
	$(MAKE) --no-print-directory $(ECO)
	-$(MAKE) --no-print-directory endpoint-classes ODB=$(ECO) SPEF=$(RESULTS)/5_4_eco_slow.spef \
		BEFORE=$(CLASSES)/5_1_grt.csv
	-$(MAKE) --no-print-directory sram-read-nets NETS_ODB=$(ROOT)/$(ECO) NETS_SPEF=$(ROOT)/$(RESULTS)/5_4_eco_slow.spef
	-cp build/own/sram_read_nets.rpt build/own/sram_read_nets_eco.rpt
	cp -p $(ECO) $(RESULTS)/5_route.odb
	$(STAGES) record eco

$(ECO): $(RESULTS)/5_3_fillcell.odb flow/eco.tcl flow/eco_timing.tcl
	$(FLOW) RUN_SCRIPT=$(ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run

layout: route
	$(FLOW) finish
	$(STAGES) record finish
	$(PYTHON_EXE) flow/route_image.py $(RESULTS)/6_final.gds build/layout.png

# Hand-off views
# Each corner runs in an OpenROAD session of its own, since with both
# corners loaded the fast model takes the slow clock-to-output delays.
VIEWS = build/views
VIEW_CASES = build/own/cases/views
KIT_LEF = $(FLOW_HOME)/platforms/sky130hd/lef
WRITE_VIEWS = FINAL_ODB=$(ROOT)/$(RESULTS)/6_final.odb VIEWS=$(ROOT)/$(VIEWS) VIEW_DIR=$(ROOT)/build/flow/views \
	FUNC_SDC=$(ROOT)/constraints/func.sdc CONSTRAINTS=$(ROOT)/constraints \
	openroad -no_init -threads $(THREADS) -exit flow/write_views.tcl
CHECK_VIEWS = CHECK_ODB=$(ROOT)/$(RESULTS)/6_final.odb CHECK_WORK=$(ROOT)/build/own/views \
	VIEW_DIR=$(ROOT)/build/flow/views CONSTRAINTS=$(ROOT)/constraints \
	TECH_LEF=$(KIT_LEF)/sky130_fd_sc_hd.tlef \
	KIT_LEFS="$(KIT_LEF)/sky130_fd_sc_hd.tlef $(KIT_LEF)/sky130_fd_sc_hd_merged.lef $(ROOT)/build/flow/views/$(SRAM).lef" \
	KIT_LIBS="$(ROOT)/build/flow/views/sky130_fd_sc_hd__ss_100C_1v60.lib $(ROOT)/build/flow/views/$(SRAM)_TT_1p8V_25C.lib" \
	openroad -no_init -threads $(THREADS) -exit scripts/check_views.tcl

# The hand-off constraints are read back in OpenSTA alone, without the
# sign-off tool's Tcl that the project's constraints source.
CHECK_SDC = CHECK_WORK=$(ROOT)/build/own/views VIEW_DIR=$(ROOT)/build/flow/views \
	sta -no_init -no_splash -threads $(THREADS) -exit scripts/check_views.tcl

.PHONY: write-views check-views

views: layout
	$(MAKE) --no-print-directory write-views
	$(MAKE) --no-print-directory check-views

write-views:
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	cp $(RESULTS)/6_final.gds $(VIEWS)/ouzel_bdp.gds
	cp $(RESULTS)/6_final.def $(VIEWS)/ouzel_bdp.def
	VIEW_CORNER=slow $(WRITE_VIEWS)
	VIEW_CORNER=fast $(WRITE_VIEWS)
	VIEW_CORNER=nominal $(WRITE_VIEWS)
	VIEW_CORNER=slow VIEW_MODE=func $(WRITE_VIEWS)
	VIEW_CORNER=fast VIEW_MODE=func $(WRITE_VIEWS)
	VIEW_CORNER=slow VIEW_MODE=shift $(WRITE_VIEWS)
	VIEW_CORNER=fast VIEW_MODE=shift $(WRITE_VIEWS)

# Read every view back, then run each check on its bad input, which must
# fail with the check's own verdict, not on a missing file or a crash
check-views:
	CHECK_STEP=abstract CHECK_VIEWS=$(ROOT)/$(VIEWS) CHECK_DOC=$(ROOT)/doc/integration.rst $(CHECK_VIEWS)
	CHECK_STEP=model CHECK_VIEWS=$(ROOT)/$(VIEWS) $(CHECK_VIEWS)
	CHECK_STEP=netlist CHECK_VIEWS=$(ROOT)/$(VIEWS) CHECK_NETLIST=ouzel_bdp.v CHECK_SUPPLIES=0 $(CHECK_VIEWS)
	CHECK_STEP=netlist CHECK_VIEWS=$(ROOT)/$(VIEWS) CHECK_NETLIST=ouzel_bdp_lvs.v CHECK_SUPPLIES=1 $(CHECK_VIEWS)
	$(PYTHON_EXE) scripts/check_views.py $(VIEWS)/ouzel_bdp.gds $(VIEWS)/ouzel_bdp.lef
	CHECK_STEP=port_slacks CHECK_VIEWS=$(ROOT)/$(VIEWS) CHECK_MODE=func CHECK_CORNER=slow $(CHECK_VIEWS)
	CHECK_STEP=sdc CHECK_VIEWS=$(ROOT)/$(VIEWS) CHECK_MODE=func CHECK_CORNER=slow $(CHECK_SDC)
	CHECK_STEP=port_slacks CHECK_VIEWS=$(ROOT)/$(VIEWS) CHECK_MODE=func CHECK_CORNER=fast $(CHECK_VIEWS)
	CHECK_STEP=sdc CHECK_VIEWS=$(ROOT)/$(VIEWS) CHECK_MODE=func CHECK_CORNER=fast $(CHECK_SDC)
	CHECK_STEP=port_slacks CHECK_VIEWS=$(ROOT)/$(VIEWS) CHECK_MODE=shift CHECK_CORNER=slow $(CHECK_VIEWS)
	CHECK_STEP=sdc CHECK_VIEWS=$(ROOT)/$(VIEWS) CHECK_MODE=shift CHECK_CORNER=slow $(CHECK_SDC)
	CHECK_STEP=port_slacks CHECK_VIEWS=$(ROOT)/$(VIEWS) CHECK_MODE=shift CHECK_CORNER=fast $(CHECK_VIEWS)
	CHECK_STEP=sdc CHECK_VIEWS=$(ROOT)/$(VIEWS) CHECK_MODE=shift CHECK_CORNER=fast $(CHECK_SDC)
	$(PYTHON_EXE) tests/cases/views_faults.py $(VIEWS) $(VIEW_CASES)
	set -o pipefail; ! CHECK_STEP=abstract CHECK_VIEWS=$(ROOT)/$(VIEW_CASES)/abstract \
		CHECK_DOC=$(ROOT)/$(VIEW_CASES)/abstract/integration.rst $(CHECK_VIEWS) \
		2>&1 | tee $(VIEW_CASES)/abstract.log; grep -q "check_views: FAIL ([0-9]* found)" $(VIEW_CASES)/abstract.log
	set -o pipefail; ! CHECK_STEP=model CHECK_VIEWS=$(ROOT)/$(VIEW_CASES)/model $(CHECK_VIEWS) \
		2>&1 | tee $(VIEW_CASES)/model.log; grep -q "check_views: FAIL ([0-9]* found)" $(VIEW_CASES)/model.log
	set -o pipefail; ! CHECK_STEP=netlist CHECK_VIEWS=$(ROOT)/$(VIEW_CASES)/netlist CHECK_NETLIST=ouzel_bdp.v \
		CHECK_SUPPLIES=0 $(CHECK_VIEWS) 2>&1 | tee $(VIEW_CASES)/netlist.log; \
		grep -q "check_views: FAIL ([0-9]* found)" $(VIEW_CASES)/netlist.log
	set -o pipefail; ! CHECK_STEP=netlist CHECK_VIEWS=$(ROOT)/$(VIEW_CASES)/lvs CHECK_NETLIST=ouzel_bdp_lvs.v \
		CHECK_SUPPLIES=1 $(CHECK_VIEWS) 2>&1 | tee $(VIEW_CASES)/lvs.log; grep -q "check_views: FAIL ([0-9]* found)" $(VIEW_CASES)/lvs.log
	set -o pipefail; ! $(PYTHON_EXE) scripts/check_views.py $(VIEW_CASES)/gds/ouzel_bdp.gds $(VIEW_CASES)/gds/ouzel_bdp.lef \
		2>&1 | tee $(VIEW_CASES)/gds.log; grep -q "check_views: FAIL ([0-9]* found)" $(VIEW_CASES)/gds.log
	set -o pipefail; ! CHECK_STEP=sdc CHECK_VIEWS=$(ROOT)/$(VIEW_CASES)/sdc CHECK_MODE=func CHECK_CORNER=slow $(CHECK_SDC) \
		2>&1 | tee $(VIEW_CASES)/sdc.log; grep -q "check_views: FAIL ([0-9]* found)" $(VIEW_CASES)/sdc.log

# Own checks on the placed design, each also run on a bad input that must fail
check-placed: place
	$(FLOW) RUN_SCRIPT=$(ROOT)/flow/check_placed.tcl RUN_LOG_NAME_STEM=check_placed run
	! $(FLOW) RUN_SCRIPT=$(ROOT)/flow/check_placed.tcl RUN_LOG_NAME_STEM=check_placed_case \
		PLACED_CASE=$(ROOT)/tests/cases/floorplan_placed_faults.tcl run

check-floorplan: place
	$(FLOW) RUN_SCRIPT=$(ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan run
	! $(FLOW) RUN_SCRIPT=$(ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_case \
		FLOORPLAN_CASE=$(ROOT)/tests/cases/floorplan_faults.tcl run
	! $(FLOW) RUN_SCRIPT=$(ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_scan_case \
		FLOORPLAN_CASE=$(ROOT)/tests/cases/scan_faults.tcl run

check-cells: place
	tclsh scripts/check_cells.tcl build/flow/views/allowed.txt $(RESULTS)/1_2_yosys.v -macro $(SRAM)
	! tclsh scripts/check_cells.tcl build/flow/views/allowed.txt tests/cases/cells_outside_list.v
	python3 scripts/check_state_copies.py $(RESULTS)/1_2_yosys.v
	mkdir -p build/own
	set -o pipefail; ! python3 scripts/check_state_copies.py tests/cases/stream_state_merged.v \
		| tee build/own/state_copies_case.log; grep -q "check_state_copies: FAIL (2 found)" build/own/state_copies_case.log

image: place
	$(FLOW) RUN_SCRIPT=$(ROOT)/flow/layout_image.tcl RUN_LOG_NAME_STEM=layout_image run

# Control outputs known after reset, four-state, on the synthesized netlist
four-state: place
	python3 scripts/four_state.py $(RESULTS)/1_2_yosys.v
	python3 tests/cases/four_state_faults.py $(RESULTS)/1_2_yosys.v build/own/cases/four_state.v
	! python3 scripts/four_state.py build/own/cases/four_state.v --work build/own/four_state_case

# Scan shift through every chain at 20 MHz
scan-shift:
	python3 scripts/scan_shift.py $(RESULTS)/6_final.v
	python3 tests/cases/scan_shift_faults.py $(RESULTS)/6_final.v build/own/cases/scan_shift.v
	! python3 scripts/scan_shift.py build/own/cases/scan_shift.v --work build/own/scan_shift_case

# Own checks on the final layout, each also run on a bad input that must fail
# The clock trees are timed on sign-off's extraction of each corner, which
# the whole sign-off run leaves in its folder.
FINAL = $(ROOT)/$(RESULTS)/6_final
EXTRACTION = $(ROOT)/build/signoff/ouzel_bdp/parasitics
CLOCK_TREE = CHECK_ODB=$(FINAL).odb CHECK_SDC=$(ROOT)/constraints/func.sdc \
	VIEW_DIR=$(ROOT)/build/flow/views openroad -no_init -exit scripts/clock_tree.tcl

# Both corners are measured, and the target fails at the end if either failed.
clock-tree:
	status=0; \
	CORNER=slow CHECK_SPEF=$(EXTRACTION)/ss_100C_1v60.spef $(CLOCK_TREE) || status=1; \
	CORNER=fast CHECK_SPEF=$(EXTRACTION)/ff_n40C_1v95.spef $(CLOCK_TREE) || status=1; \
	if CORNER=slow CHECK_SPEF=$(EXTRACTION)/ss_100C_1v60.spef CLOCK_CASE=tests/cases/clock_tree_faults.tcl \
		$(CLOCK_TREE); then echo "clock_tree: the fault case passed"; status=1; fi; \
	exit $$status

# SRAM read-data nets, after global routing by default
# For a routed database, name it with its constraints and sign-off's ss
# extraction (NETS_ODB, NETS_SDC, NETS_SPEF).
NETS_ODB ?= $(ROOT)/$(RESULTS)/5_1_grt.odb
NETS_SDC ?= $(ROOT)/$(RESULTS)/5_1_grt.sdc
NETS_SPEF ?=
SRAM_READ_NETS = NETS_ODB=$(NETS_ODB) NETS_SDC=$(NETS_SDC) NETS_SPEF=$(NETS_SPEF) \
	VIEW_DIR=$(ROOT)/build/flow/views openroad -no_init -threads $(THREADS) -exit scripts/sram_read_nets.tcl

sram-read-nets:
	mkdir -p build/own
	set -o pipefail; $(SRAM_READ_NETS) | tee build/own/sram_read_nets.rpt
	set -o pipefail; ! NETS_CASE=$(ROOT)/tests/cases/sram_read_nets_faults.tcl $(SRAM_READ_NETS) \
		| tee build/own/sram_read_nets_case.log; grep -q "sram_read_nets: FAIL (2 found)" build/own/sram_read_nets_case.log

final-checks:
	tclsh scripts/check_cells.tcl build/flow/views/allowed.txt $(RESULTS)/6_final.v -macro $(SRAM)
	$(FLOW) RUN_SCRIPT=$(ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_final \
		CHECK_ODB=$(FINAL).odb run
	python3 scripts/four_state.py $(RESULTS)/6_final.v --work build/own/four_state_final

# Setup endpoints within the margin, by class
# ODB is a database after global routing, or a routed one with its SPEF.
# BEFORE names an earlier listing of the same design, whose endpoints are
# timed as well and whose slack each class's loss is taken against.
MARGIN ?= 1.0
CLASSES = build/endpoint_classes
endpoint-classes:
	@test -n "$(ODB)" || { echo "endpoint_classes: FAIL, no ODB given"; exit 1; }
	mkdir -p $(CLASSES)
	CLASS_ODB=$(abspath $(ODB)) CLASS_SPEF=$(if $(SPEF),$(abspath $(SPEF))) \
		CLASS_ENDPOINTS=$(if $(BEFORE),$(abspath $(BEFORE))) CLASS_MARGIN=$(MARGIN) \
		CLASS_VIEWS=$(or $(CLASS_VIEWS),$(ROOT)/build/flow/views) CLASS_OUT=$(ROOT)/$(CLASSES)/$(notdir $(basename $(ODB))).csv \
		openroad -no_init -threads $(THREADS) -exit scripts/endpoint_classes.tcl
	python3 scripts/endpoint_classes.py --margin $(MARGIN) $(BEFORE) $(CLASSES)/$(notdir $(basename $(ODB))).csv
	! python3 scripts/endpoint_classes.py tests/cases/endpoint_classes_faults.csv

# ECO stage extraction against sign-off's, on a final database
# The stage's own functional session extracts both corners first. Every
# other session then times one extraction, THREADS sessions at a time on
# one thread each. CAL_ODB and CAL_SIGNOFF can name another build's final
# database and sign-off folder.
CAL_ODB ?= $(FINAL).odb
CAL_SIGNOFF ?= $(ROOT)/build/signoff/ouzel_bdp
CAL_OUT = $(ROOT)/build/eco_calibration
CAL_CASES = $(CAL_OUT)/cases
CALIBRATE = CAL_ODB=$(CAL_ODB) CAL_VIEWS=$(ROOT)/build/flow/views CAL_SIGNOFF=$(CAL_SIGNOFF) \
	openroad -no_init -no_splash
CAL_SCRIPT = $(ROOT)/scripts/eco_calibration.tcl
CAL_SESSIONS = "stage shift both stage -" \
	$(foreach mode,func shift,$(foreach corner,slow fast,"corner $(mode) $(corner) extraction $(CAL_OUT)/stage_$(corner).spef")) \
	$(foreach mode,func shift,"corner $(mode) slow signoff_spef $(CAL_SIGNOFF)/parasitics/ss_100C_1v60.spef" \
		"corner $(mode) fast signoff_spef $(CAL_SIGNOFF)/parasitics/ff_n40C_1v95.spef")

.PHONY: eco-calibration

eco-calibration:
	rm -rf $(CAL_OUT)
	mkdir -p $(CAL_OUT)
	set -o pipefail; CAL_STAGE=stage CAL_MODE=func CAL_OUT=$(CAL_OUT) $(CALIBRATE) -threads $(THREADS) -exit $(CAL_SCRIPT) 2>&1 \
		| tee $(CAL_OUT)/stage_func_both.log | grep "^eco_calibration:\|^timing:"
	printf '%s\n' $(CAL_SESSIONS) | xargs -P $(THREADS) -L 1 sh -c ' \
		log=$(CAL_OUT)/$$3_$$1_$$2.log; \
		if CAL_STAGE=$$0 CAL_MODE=$$1 CAL_CORNER=$$2 CAL_LABEL=$$3 CAL_SPEF=$$4 CAL_OUT=$(CAL_OUT) \
			$(CALIBRATE) -threads 1 -exit $(CAL_SCRIPT) > $$log 2>&1; then grep "^eco_calibration:" $$log; \
		else echo "eco_calibration: $$0 $$1 $$2 $$3 stopped, see $$log"; grep "^eco_calibration: FAIL" $$log; exit 1; fi'
	CAL_STAGE=report CAL_OUT=$(CAL_OUT) CAL_ODB=$(CAL_ODB) CAL_SIGNOFF=$(CAL_SIGNOFF) tclsh scripts/eco_calibration.tcl
	cat $(CAL_OUT)/eco_calibration.txt
	tclsh tests/cases/eco_calibration_faults.tcl $(CAL_SIGNOFF)/parasitics/ss_100C_1v60.spef $(CAL_OUT) $(CAL_CASES)
	set -o pipefail; ! CAL_STAGE=corner CAL_MODE=func CAL_CORNER=slow CAL_LABEL=truncated CAL_SPEF=$(CAL_CASES)/truncated.spef \
		CAL_OUT=$(CAL_CASES) $(CALIBRATE) -threads $(THREADS) -exit $(CAL_SCRIPT) 2>&1 | tee $(CAL_CASES)/truncated.log | grep "^eco_calibration:"; \
		grep -q "^eco_calibration: FAIL truncated.spef" $(CAL_CASES)/truncated.log
	set -o pipefail; ! CAL_STAGE=report CAL_OUT=$(CAL_CASES)/missing_endpoint CAL_ODB=$(CAL_ODB) CAL_SIGNOFF=$(CAL_SIGNOFF) \
		tclsh scripts/eco_calibration.tcl | tee $(CAL_CASES)/missing_endpoint.log; \
		grep -q "^eco_calibration: FAIL endpoint .* is in .* and not in" $(CAL_CASES)/missing_endpoint.log
	set -o pipefail; ! CAL_STAGE=report CAL_OUT=$(CAL_CASES)/unparsed_line CAL_ODB=$(CAL_ODB) CAL_SIGNOFF=$(CAL_SIGNOFF) \
		tclsh scripts/eco_calibration.tcl | tee $(CAL_CASES)/unparsed_line.log; \
		grep -q "^eco_calibration: FAIL .*: unparsed line" $(CAL_CASES)/unparsed_line.log

# Whole sign-off: the layout, the views, the command and the own checks
# Every step runs, and the target fails at the end if any of them failed.
signoff: layout
	status=0; \
	$(MAKE) --no-print-directory views || status=1; \
	$(SIGNOFF) --out build/signoff/ouzel_bdp || status=1; \
	$(MAKE) --no-print-directory final-checks || status=1; \
	$(MAKE) --no-print-directory clock-tree || status=1; \
	$(MAKE) --no-print-directory scan-shift || status=1; \
	$(MAKE) --no-print-directory sram-read-nets NETS_ODB=$(FINAL).odb NETS_SDC=$(FINAL).sdc \
		NETS_SPEF=$(EXTRACTION)/ss_100C_1v60.spef || status=1; \
	exit $$status

# Constraints and taps on the placed database
early: place
	$(SIGNOFF) --early $(PLACED) --out build/signoff/early

clean:
	rm -rf build/flow build/signoff build/tb
