UNIT_BUILD ?= build/unit
VERILATOR ?= verilator
YOSYS ?= yosys

REPORT_RTL ?= rtl/pnr_report_pair.sv rtl/pnr_report.sv
REPORT_SOURCES := $(REPORT_RTL) tests/unit/report/report_tb.sv
REPORT_GATE := $(UNIT_BUILD)/report-gate

.PHONY: unit-report unit-report-rtl unit-report-gate
unit-report: unit-report-rtl unit-report-gate

unit-report-rtl:
	mkdir -p $(UNIT_BUILD)
	$(VERILATOR) --binary --timing --assert --timescale 1ns/1ps -j 2 --top-module report_tb \
	  --Mdir $(UNIT_BUILD)/report $(REPORT_SOURCES)
	$(UNIT_BUILD)/report/Vreport_tb

# The same bench on a generic netlist. A process that only reset the pair
# write enables once made synthesis drop two of the three places while the
# RTL still passed, so conflicting drivers stop the run.
unit-report-gate:
	mkdir -p $(REPORT_GATE)
	$(YOSYS) -q -e "conflicting drivers" -l $(REPORT_GATE)/synth.log \
	  -p "read_slang -D SYNTHESIS --ignore-assertions --compat=vcs $(REPORT_RTL); hierarchy -top pnr_report; synth -flatten -top pnr_report; write_verilog -noattr $(REPORT_GATE)/pnr_report.v"
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module report_tb \
	  --Mdir $(REPORT_GATE)/obj $(REPORT_GATE)/pnr_report.v tests/unit/report/report_tb.sv
	$(REPORT_GATE)/obj/Vreport_tb
