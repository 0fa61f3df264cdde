# ============================================================================
# Makefile : log_port unit testbench, Icarus
# ============================================================================

ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD := $(ROOT)/build/log

SOURCES := \
  $(ROOT)/models/fakeram_256x128.v \
  $(ROOT)/rtl/top/sram_bank.sv \
  $(ROOT)/rtl/top/log_ctrl.sv \
  $(ROOT)/rtl/top/log_out.sv \
  $(ROOT)/rtl/top/log_port.sv \
  $(ROOT)/tests/log/tb_log_port.sv

SEED ?= 1

.PHONY: test lint clean

test: $(BUILD)/tb_log_port.vvp
	cd $(BUILD) && vvp -n tb_log_port.vvp +seed=$(SEED) | tee sim.log
	grep -q '^PASS' $(BUILD)/sim.log

$(BUILD)/tb_log_port.vvp: $(SOURCES)
	mkdir -p $(BUILD)
	iverilog -g2012 -Wall -Wno-timescale -o $@ -s tb_log_port $(SOURCES)

lint:
	verilator --lint-only -Wall --top-module log_port $(filter-out %tb_log_port.sv,$(SOURCES))

clean:
	rm -rf $(BUILD)
