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

.PHONY: test lint equiv clean

test: $(BUILD)/tb_log_port.vvp
	cd $(BUILD) && vvp -n tb_log_port.vvp +seed=$(SEED) | tee sim.log
	grep -q '^PASS' $(BUILD)/sim.log

$(BUILD)/tb_log_port.vvp: $(SOURCES)
	mkdir -p $(BUILD)
	iverilog -g2012 -Wall -Wno-timescale -o $@ -s tb_log_port $(SOURCES)

# The log control must equal the reference that updates the marker state
# at the taking edge, and a copy that compares the epoch with the expected
# epoch of the cycle before must fail the same proof
EQUIV_FILES := $(ROOT)/tests/cases/log_ctrl_marker_enables.sv $(ROOT)/tests/log/log_ctrl_miter.sv

equiv:
	rm -rf $(BUILD)/equiv && mkdir -p $(BUILD)/equiv/design $(BUILD)/equiv/previous/rtl/top
	cp $(EQUIV_FILES) $(ROOT)/tests/log/log_ctrl_equiv.sby $(ROOT)/rtl/top/log_ctrl.sv $(BUILD)/equiv/design/
	cp $(ROOT)/rtl/top/log_ctrl.sv $(BUILD)/equiv/previous/rtl/top/
	patch -s -t -N -d $(BUILD)/equiv/previous -p1 < $(ROOT)/tests/cases/log_epoch_previous.patch
	cp $(EQUIV_FILES) $(ROOT)/tests/log/log_ctrl_equiv.sby $(BUILD)/equiv/previous/rtl/top/log_ctrl.sv $(BUILD)/equiv/previous/
	cd $(BUILD)/equiv/design && timeout 1800 sby -f log_ctrl_equiv.sby > sby.log 2>&1; \
	  status=$$(tail -1 sby.log); echo "design: $$status"; \
	  case "$$status" in *"DONE (PASS"*) ;; *) echo "EQUIV FAIL: the log control differs from its reference"; exit 1 ;; esac
	cd $(BUILD)/equiv/previous && timeout 1800 sby -f log_ctrl_equiv.sby > sby.log 2>&1; \
	  status=$$(tail -1 sby.log); echo "previous epoch copy: $$status"; \
	  case "$$status" in *"DONE (FAIL"*) ;; *) echo "EQUIV FAIL: the proof did not fail on the previous-epoch copy"; exit 1 ;; esac
	@echo "EQUIV PASS"

lint:
	verilator --lint-only -Wall --top-module log_port $(filter-out %tb_log_port.sv,$(SOURCES))

clean:
	rm -rf $(BUILD)
