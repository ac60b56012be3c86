LEVEL ?= rxe_tile
THREADS ?= 8
export LEVEL THREADS
export TMPDIR := /tmp

BUILD := build/$(LEVEL)
# The cluster takes the tile as its abstract and timing models, which its stages read with the settings
TILE_VIEWS := $(addprefix build/rxe_tile/views/rxe_tile,.lef _slow.lib _fast.lib)
# and its tree is balanced against the tile registers' mean clock arrival from the tile's final run
TILE_CLOCK := $(if $(filter rxe_cluster,$(LEVEL)),build/rxe_tile/reports/final_clock.txt)
SETTINGS := flow/platform.tcl flow/$(LEVEL)/config.tcl $(if $(filter rxe_cluster,$(LEVEL)),$(TILE_VIEWS))
# The tile reads its own and the common RTL; the cluster reads all of it
RTL_FOLDERS := $(if $(filter rxe_tile,$(LEVEL)),tile common,tile common cluster)
RTL := $(sort $(foreach folder,$(RTL_FOLDERS),$(wildcard rtl/$(folder)/*.sv))) $(wildcard designs/$(LEVEL).json)
SDC := constraints/$(LEVEL).func.sdc
OPEN := flow/open.tcl $(SETTINGS) $(SDC)
STAGE := flow/stage.sh
OPENROAD := openroad -no_init -no_splash -exit

.PHONY: synth floorplan pdn place cts groute route final gds views handoff images layout_image flat measure measure-cases ir power-sources ir-cases scan-sim scan-cases gds-trace gds-trace-cases signoff own-checks check ci model formal clean

# STAGES
synth:
	$(STAGE) $(BUILD)/1_synth.v $(BUILD)/logs/1_synth.log \
	  $(SETTINGS) $(RTL) flow/synth.tcl \
	  -- yosys -c flow/synth.tcl

floorplan: synth
	$(STAGE) $(BUILD)/2_floorplan.odb $(BUILD)/logs/2_floorplan.log \
	  $(OPEN) $(BUILD)/1_synth.v flow/floorplan.tcl flow/scan_replace.tcl flow/$(LEVEL)/floorplan.tcl \
	  -- $(OPENROAD) flow/floorplan.tcl

pdn: floorplan
	$(STAGE) $(BUILD)/3_pdn.odb $(BUILD)/logs/3_pdn.log \
	  $(OPEN) $(BUILD)/2_floorplan.odb flow/pdn.tcl flow/$(LEVEL)/pdn.tcl \
	  -- $(OPENROAD) flow/pdn.tcl

place: pdn
	$(STAGE) $(BUILD)/4_place.odb $(BUILD)/logs/4_place.log \
	  $(OPEN) $(BUILD)/3_pdn.odb flow/place.tcl flow/scan_stitch.tcl $(wildcard flow/$(LEVEL)/place.tcl) \
	  -- $(OPENROAD) flow/place.tcl

# LATER STAGES
cts: place
	$(STAGE) $(BUILD)/5_cts.odb $(BUILD)/logs/5_cts.log \
	  $(OPEN) flow/$(LEVEL)/closure.tcl $(BUILD)/4_place.odb flow/cts.tcl flow/clock_trunk.tcl $(wildcard flow/$(LEVEL)/cts.tcl) $(TILE_CLOCK) \
	  -- $(OPENROAD) flow/cts.tcl

# Global route, repair against its parasitics, and fill
groute: cts
	$(STAGE) $(BUILD)/6_groute.odb $(BUILD)/logs/6_groute.log \
	  $(OPEN) flow/$(LEVEL)/closure.tcl $(BUILD)/5_cts.odb flow/groute.tcl flow/fill.tcl \
	  -- $(OPENROAD) flow/groute.tcl

route: groute
	$(STAGE) $(BUILD)/6_route.odb $(BUILD)/logs/6_route.log \
	  $(OPEN) flow/$(LEVEL)/closure.tcl $(BUILD)/6_groute.odb flow/droute.tcl \
	  -- $(OPENROAD) flow/droute.tcl

# The final database, DEF, netlist and SPEF, and the timing reports on extracted parasitics
final: route
	$(STAGE) $(BUILD)/7_final.odb $(BUILD)/logs/7_final.log \
	  $(OPEN) $(BUILD)/6_route.odb flow/finish.tcl \
	  -- $(OPENROAD) flow/finish.tcl

# GDS: the DEF streamed with the platform's layer map, cells from their own GDS
PLATFORM := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,L R,$(PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(if $(filter rxe_cluster,$(LEVEL)),build/rxe_tile/views/rxe_tile.lef $(PLATFORM)/lef/fakeram_256x128.lef $(PLATFORM)/lef/fakeram7_256x32.lef)
GDS_CELLS := $(foreach flavour,L R,$(PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) \
  $(if $(filter rxe_cluster,$(LEVEL)),build/rxe_tile/7_final.gds)
gds: final
	$(STAGE) $(BUILD)/7_final.gds $(BUILD)/logs/7_gds.log \
	  flow/gds.py $(BUILD)/7_final.odb $(GDS_LEFS) $(GDS_CELLS) \
	  -- klayout -zz -r flow/gds.py -rd def_file=$(BUILD)/7_final.def -rd top=$(LEVEL) \
	  -rd out=$(BUILD)/7_final.gds -rd lefs="$(GDS_LEFS)" -rd gds_files="$(GDS_CELLS)" -rd empty="^fakeram"

# VIEWS
# Abstract and timing models of the final block, one corner a session, which the level above reads
VIEWS := $(BUILD)/views
VIEW_INPUTS := flow/views.tcl $(SETTINGS) constraints/$(LEVEL).model.sdc $(BUILD)/7_final.odb

views: final
	VIEW=abstract $(STAGE) $(VIEWS)/$(LEVEL).lef $(BUILD)/logs/8_views_abstract.log \
	  $(VIEW_INPUTS) -- $(OPENROAD) flow/views.tcl
	VIEW=slow $(STAGE) $(VIEWS)/$(LEVEL)_slow.lib $(BUILD)/logs/8_views_slow.log \
	  $(VIEW_INPUTS) -- $(OPENROAD) flow/views.tcl
	VIEW=typical $(STAGE) $(VIEWS)/$(LEVEL)_typical.lib $(BUILD)/logs/8_views_typical.log \
	  $(VIEW_INPUTS) -- $(OPENROAD) flow/views.tcl
	VIEW=fast $(STAGE) $(VIEWS)/$(LEVEL)_fast.lib $(BUILD)/logs/8_views_fast.log \
	  $(VIEW_INPUTS) -- $(OPENROAD) flow/views.tcl

# HAND-OFF
# What chip integration takes from a level: GDS, netlist, SPEF and SDCs, and for the tile its
# abstract and timing models
HANDOFF := build/handoff/$(LEVEL)
handoff: gds $(if $(filter rxe_tile,$(LEVEL)),views)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(BUILD)/7_final.gds $(BUILD)/7_final.v $(BUILD)/7_final.spef $(HANDOFF)/
	cp constraints/$(LEVEL).func.sdc constraints/$(LEVEL).shift.sdc $(HANDOFF)/
	$(if $(filter rxe_tile,$(LEVEL)),cp $(VIEWS)/$(LEVEL).lef $(VIEWS)/$(LEVEL)_*.lib $(HANDOFF)/)

# REPORTS
# The routed layout as a small picture for the run records
layout_image: gds
	klayout -zz -r flow/layout_image.py -rd gds=$(BUILD)/7_final.gds -rd out=runs/$(LEVEL)/layout.png -rd width=$(if $(filter rxe_tile,$(LEVEL)),120,400) -rd metals="30 40 50 60 70"

images: place
	openroad -python -no_splash -exit flow/images.py

# FLAT TIMING AND OWN MEASUREMENTS
# Flat timing of both levels' final netlists and SPEFs, one mode a session
flat:
	MODE=func sta -no_init -no_splash -exit scripts/flat_timing.tcl
	MODE=shift sta -no_init -no_splash -exit scripts/flat_timing.tcl

# Figures that sign-off does not measure, each level and mode
measure:
	LEVEL=rxe_tile MODE=func THREADS=4 $(OPENROAD) scripts/measure.tcl
	LEVEL=rxe_tile MODE=shift THREADS=4 $(OPENROAD) scripts/measure.tcl
	LEVEL=rxe_cluster MODE=func THREADS=4 $(OPENROAD) scripts/measure.tcl
	LEVEL=rxe_cluster MODE=shift THREADS=4 $(OPENROAD) scripts/measure.tcl

# Each measurement seen to fail on a bad input
measure-cases:
	tests/cases/measure/run.sh

# SCAN
# Patterns shifted through every cluster chain of the final netlists, compared at the scan outputs
scan-sim:
	$(MAKE) -C tests/scan sim

# The shift check seen to fail on a netlist with two scan inputs swapped
scan-cases:
	$(MAKE) -C tests/scan bad

# IR DROP
# Own static analysis at 1.25 times the workload's power; the cluster takes the tile's power
ir:
	LEVEL=rxe_tile THREADS=4 $(OPENROAD) scripts/ir.tcl; tile=$$?; \
	LEVEL=rxe_cluster THREADS=4 $(OPENROAD) scripts/ir.tcl && [ $$tile -eq 0 ]

# Sign-off's feed points, one set for each bump, from the bump file that the floorplan writes
power-sources:
	python3 scripts/power_sources.py --output signoff/rxe_cluster.sources.toml

# The IR analysis seen to fail on a bad grid and on an over-limit power
ir-cases:
	tests/cases/ir/run.sh

# GDS TRACE
# The final GDS's routing metal traced against its top-level labels (ports and supply bumps): it
# stands in for sign-off's lvs at the cluster, which needs more memory than the machine has
PYTHON_EXE ?= python3
gds-trace:
	$(PYTHON_EXE) scripts/gds_trace.py $(BUILD)/7_final.gds $(BUILD)/reports/gds_trace.txt

# The trace seen to pass a good layout and to fail a short and an open
gds-trace-cases:
	PYTHON_EXE=$(PYTHON_EXE) tests/cases/gds_trace/run.sh

# SIGN-OFF
# The sign-off command's whole run of the level, then the project's own checks of the final layouts,
# which run even when sign-off fails; make fails if either does
signoff:
	signoff run signoff/$(LEVEL).toml --out build/signoff/$(LEVEL); status=$$?; \
	$(MAKE) own-checks && exit $$status

own-checks: measure ir flat scan-sim $(if $(filter rxe_cluster,$(LEVEL)),gds-trace)

# CHECKS
check: place
	$(OPENROAD) scripts/check_floorplan.tcl

# CI
ci:
	scripts/ci.sh

# MODELS AND PROOFS
model:
	model/murphi/run.sh

formal:
	$(MAKE) -C tests/formal offset

clean:
	rm -rf $(BUILD)
