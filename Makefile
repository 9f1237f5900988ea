# Ouzel-BDP build and checks

SHELL := /bin/bash
ROOT := $(CURDIR)
THREADS ?= 8
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/config.mk NUM_CORES=$(THREADS)
RESULTS = build/flow/results/sky130hd/ouzel_bdp/base
PLACED = $(RESULTS)/3_3_place_gp.odb
SIGNOFF = signoff run signoff/ouzel_bdp.toml
SRAM = sky130_sram_2kbyte_1rw1r_32x512_8

.PHONY: ci bench beams synth floorplan place check-placed check-floorplan \
	check-cells four-state scan-shift image early cts route layout clean

# Continuous integration
ci: bench beams place check-placed check-floorplan check-cells four-state early image

# Testbench on the RTL, with coverage and mutants
bench:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/bench

beams:
	tests/run_beams.sh

# Implementation
synth:
	$(FLOW) synth

floorplan:
	$(FLOW) floorplan

place:
	$(FLOW) $(ROOT)/$(PLACED)

cts:
	$(FLOW) cts

route:
	$(FLOW) route

layout:
	$(FLOW) finish
	$(PYTHON_EXE) flow/route_image.py $(RESULTS)/6_final.gds runs/layout.png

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

# Constraints and taps on the placed database
early: place
	$(SIGNOFF) --early $(PLACED) --out build/signoff/early

clean:
	rm -rf build/flow build/signoff build/tb
