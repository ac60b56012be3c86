ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
# Netlist paths are taken from the repository root unless they are absolute
from_root = $(if $(filter /%,$(1)),$(1),$(ROOT)/$(1))

CLUSTER_NETLIST ?= build/rxe_cluster/7_final.v
TILE_NETLIST ?= build/rxe_tile/7_final.v
CLUSTER := $(call from_root,$(CLUSTER_NETLIST))
TILE := $(call from_root,$(TILE_NETLIST))
BUILD := $(ROOT)/build/scan
HERE := $(ROOT)/tests/scan
export TMPDIR := /tmp
SHELL := /bin/bash

.PHONY: sim bad clean FORCE

# The products depend on which netlists were named as well as on their dates
$(BUILD)/netlists.txt: FORCE
	mkdir -p $(BUILD)
	echo "$(CLUSTER) $(TILE)" | cmp -s - $@ || echo "$(CLUSTER) $(TILE)" > $@

# CELL MODELS
# The kit models only its RVT cells. The other flavours' cells have the same function, so their
# models are the RVT ones under their names, for each flavour that a level's settings list.
STDCELL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(addprefix $(STDCELL)/asap7sc7p5t_,AO_RVT_TT_201020.v OA_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v INVBUF_RVT_TT_201020.v) \
  $(STDCELL)/empty.v $(HERE)/cells.v
LEVEL_SETTINGS := $(ROOT)/flow/rxe_tile/config.tcl $(ROOT)/flow/rxe_cluster/config.tcl
FLAVOURS := $(sort $(shell sed -n 's/^set \(vt\|final\)_flavours {\(.*\)}$$/\2/p' $(LEVEL_SETTINGS)))
$(BUILD)/cells.v: $(CELL_MODELS) $(LEVEL_SETTINGS)
	mkdir -p $(BUILD)
	cat $(CELL_MODELS) > $@.tmp
	for flavour in $(filter-out R,$(FLAVOURS)); do \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $(CELL_MODELS) >> $@.tmp || exit 1; \
	done
	mv $@.tmp $@

# CHAIN TABLE
SRAM_MODELS := $(ROOT)/tb/models/fakeram_256x128.v $(ROOT)/tb/models/fakeram7_256x32.v
TRACE := python3 $(HERE)/trace_chains.py --models $(BUILD)/cells.v $(SRAM_MODELS) --tile $(TILE)

$(BUILD)/chains.txt: $(BUILD)/netlists.txt $(CLUSTER) $(TILE) $(BUILD)/cells.v $(SRAM_MODELS) $(HERE)/trace_chains.py
	$(TRACE) --cluster $(CLUSTER) --output $@

# SIMULATION
VERILATOR := timeout 3600 verilator --binary --timing -j 4 --threads 1 -O3 -CFLAGS -O2 \
  -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  --top-module scan_tb
RUN := timeout 1800

$(BUILD)/sim/Vscan_tb: $(BUILD)/netlists.txt $(HERE)/scan_tb.sv $(BUILD)/cells.v $(SRAM_MODELS) $(CLUSTER) $(TILE)
	rm -rf $(BUILD)/sim
	time $(VERILATOR) --Mdir $(BUILD)/sim $(HERE)/scan_tb.sv $(CLUSTER) $(TILE) $(SRAM_MODELS) $(BUILD)/cells.v

sim: $(BUILD)/chains.txt $(BUILD)/sim/Vscan_tb
	set -o pipefail; time $(RUN) $(BUILD)/sim/Vscan_tb +chains=$(BUILD)/chains.txt | tee $(BUILD)/sim.log

# BAD INPUT
# Two scan inputs of the cluster netlist are swapped. The trace of that netlist must fail, and its
# simulation against the real netlist's chain table must report mismatches.
BAD_CLUSTER := $(BUILD)/bad/rxe_cluster.v

$(BAD_CLUSTER): $(BUILD)/netlists.txt $(CLUSTER) $(ROOT)/tests/cases/scan_swap.py
	mkdir -p $(BUILD)/bad
	python3 $(ROOT)/tests/cases/scan_swap.py $(CLUSTER) $@

$(BUILD)/bad/Vscan_tb: $(HERE)/scan_tb.sv $(BUILD)/cells.v $(SRAM_MODELS) $(BAD_CLUSTER) $(TILE)
	rm -rf $(BUILD)/bad/obj
	time $(VERILATOR) --Mdir $(BUILD)/bad/obj -o ../Vscan_tb $(HERE)/scan_tb.sv $(BAD_CLUSTER) $(TILE) $(SRAM_MODELS) $(BUILD)/cells.v

bad: $(BUILD)/chains.txt $(BUILD)/bad/Vscan_tb
	! $(TRACE) --cluster $(BAD_CLUSTER) --output $(BUILD)/bad/chains.txt
	-$(RUN) $(BUILD)/bad/Vscan_tb +chains=$(BUILD)/chains.txt > $(BUILD)/bad/sim.log 2>&1
	cat $(BUILD)/bad/sim.log
	grep -Eq '^scan shift: 16 chains, [1-9][0-9]* mismatches$$' $(BUILD)/bad/sim.log

clean:
	rm -rf $(BUILD)
