LEVEL ?= rxe_tile
THREADS ?= 8
export LEVEL THREADS
export TMPDIR := /tmp
# Yosys 0.69 runs opt_clean and abc on a pool of threads. In CI, synthesis of the tile aborted in its
# CHECK pass after opt_clean ("munmap_chunk(): invalid pointer"), and in a loop of the same front end
# here one run of four hung in opt_clean's worker pool, one thread spinning. With one thread neither
# was seen, and both levels' netlists are the same byte for byte as with the pool.
export YOSYS_MAX_THREADS := 1

BUILD := build/$(LEVEL)
# The cluster takes the tile as its abstract and timing models, which its stages read with the settings.
# CI points TILE_VIEW_DIR at views of the placed tile, to synthesize the cluster for its early sign-off.
TILE_VIEW_DIR ?= build/rxe_tile/views
export TILE_VIEW_DIR
TILE_VIEWS := $(addprefix $(TILE_VIEW_DIR)/rxe_tile,.lef _slow.lib _fast.lib)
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

# Full runs
.PHONY: layout-rxe_tile layout-rxe_cluster signoff-rxe_tile signoff-rxe_cluster placed-views
.PHONY: synth floorplan pdn place cts groute route eco final gds views handoff images layout_image flat measure measure-cases ir power-sources ir-cases scan-sim scan-cases gds-trace gds-trace-cases signoff own-checks check ci model formal clean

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
	  $(OPEN) flow/$(LEVEL)/closure.tcl $(BUILD)/4_place.odb flow/cts.tcl flow/clock_trunk.tcl flow/scan_stitch.tcl $(wildcard flow/$(LEVEL)/cts.tcl) $(TILE_CLOCK) \
	  -- $(OPENROAD) flow/cts.tcl

# Global route, repair against its parasitics, and fill
groute: cts
	$(STAGE) $(BUILD)/6_groute.odb $(BUILD)/logs/6_groute.log \
	  $(OPEN) flow/$(LEVEL)/closure.tcl $(wildcard flow/$(LEVEL)/rc.tcl) $(BUILD)/5_cts.odb flow/groute.tcl flow/fill.tcl \
	  -- $(OPENROAD) flow/groute.tcl

route: groute
	$(STAGE) $(BUILD)/6_route.odb $(BUILD)/logs/6_route.log \
	  $(OPEN) flow/$(LEVEL)/closure.tcl $(wildcard flow/$(LEVEL)/rc.tcl) $(BUILD)/6_groute.odb flow/droute.tcl \
	  -- $(OPENROAD) flow/droute.tcl

# ECO
# Swaps from R to L flavour on the routed layout's slowest paths, which keep every wire; where those
# leave a miss or an electrical violation, repair on the extracted parasitics (slew, capacitance and
# fanout, then setup, then hold), the global router on the nets that it changed, and the detailed
# router again on every net from its guides. The stage fails once it runs past its time limit. Only the levels listed run it;
# the others' final stage reads the routed database. Both levels run it: the resizer's RSZ-0074
# (no global route to a pin), which stopped the setup repair on the cluster of run
# cluster-seventh-pass, is avoided by taking the placement's estimates as the resizer's source.
ECO_LEVELS := rxe_tile rxe_cluster
ROUTED_DB := $(if $(filter $(LEVEL),$(ECO_LEVELS)),6_eco.odb,6_route.odb)
export ROUTED_DB
eco: route
	$(STAGE) $(BUILD)/6_eco.odb $(BUILD)/logs/6_eco.log \
	  $(OPEN) flow/$(LEVEL)/closure.tcl $(BUILD)/6_route.odb flow/eco.tcl flow/fill.tcl \
	  -- timeout --verbose 3h $(OPENROAD) flow/eco.tcl

# The final database, DEF, netlist and SPEF, and the timing reports on extracted parasitics
final: $(if $(filter $(LEVEL),$(ECO_LEVELS)),eco,route)
	$(STAGE) $(BUILD)/7_final.odb $(BUILD)/logs/7_final.log \
	  $(OPEN) flow/$(LEVEL)/closure.tcl $(BUILD)/$(ROUTED_DB) flow/finish.tcl \
	  -- $(OPENROAD) flow/finish.tcl

# GDS: the DEF streamed with the platform's layer map, cells from their own GDS
PLATFORM := $(FLOW_HOME)/platforms/asap7
# The level's flavours and those that only its final stage takes, as its settings list them
FLAVOURS := $(shell sed -n 's/^set \(vt\|final\)_flavours {\(.*\)}$$/\2/p' flow/$(LEVEL)/config.tcl)
GDS_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,$(FLAVOURS),$(PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(if $(filter rxe_cluster,$(LEVEL)),$(TILE_VIEW_DIR)/rxe_tile.lef $(PLATFORM)/lef/fakeram_256x128.lef $(PLATFORM)/lef/fakeram7_256x32.lef)
GDS_CELLS := $(foreach flavour,$(FLAVOURS),$(PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) \
  $(if $(filter rxe_cluster,$(LEVEL)),build/rxe_tile/7_final.gds)
gds: final
	$(STAGE) $(BUILD)/7_final.gds $(BUILD)/logs/7_gds.log \
	  flow/gds.py $(BUILD)/7_final.odb $(GDS_LEFS) $(GDS_CELLS) \
	  -- klayout -zz -r flow/gds.py -rd def_file=$(BUILD)/7_final.def -rd top=$(LEVEL) \
	  -rd out=$(BUILD)/7_final.gds -rd lefs="$(GDS_LEFS)" -rd gds_files="$(GDS_CELLS)" -rd empty="^fakeram"

# VIEWS
# Abstract and timing models of the final block, one corner a session, which the level above reads
# The three timing models run at once, each with THREADS threads; make fails if any of them does
VIEWS := $(BUILD)/views
VIEW_INPUTS := flow/views.tcl $(SETTINGS) constraints/$(LEVEL).model.sdc $(BUILD)/7_final.odb $(BUILD)/7_final.spef

views: final
	VIEW=abstract $(STAGE) $(VIEWS)/$(LEVEL).lef $(BUILD)/logs/8_views_abstract.log \
	  $(VIEW_INPUTS) -- $(OPENROAD) flow/views.tcl
	pids=""; \
	for view in slow typical fast; do \
	  VIEW=$$view $(STAGE) $(VIEWS)/$(LEVEL)_$$view.lib $(BUILD)/logs/8_views_$$view.log \
	    $(VIEW_INPUTS) -- $(OPENROAD) flow/views.tcl & \
	  pids="$$pids $$!"; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	exit $$status

# Views of the placed tile, with which CI synthesizes the cluster for its early sign-off
CI_TILE_VIEWS := build/ci/tile_views
placed-views:
	for view in abstract slow typical fast; do \
	  LEVEL=rxe_tile VIEW=$$view VIEW_SOURCE=build/rxe_tile/4_place.odb VIEW_DIR=$(CI_TILE_VIEWS) \
	  $(OPENROAD) flow/views.tcl || exit 1; \
	done

# TIMING MODEL CHECK
# Each corner's model of the tile timed as one instance against the routed tile, one corner a session;
# make fails if any corner does
.PHONY: model-check model-check-cases flat-cases
model-check:
	status=0; \
	for corner in SS TT FF; do \
	  CORNER=$$corner THREADS=2 sta -no_init -no_splash -exit scripts/model_check.tcl || status=1; \
	done; \
	exit $$status

# The check seen to fail on a model with one arc changed and on another corner's model
model-check-cases:
	tests/cases/model_check/run.sh

# HAND-OFF
# What chip integration takes from one run, in build/handoff: both levels' GDS, netlist, SPEF and
# SDCs by mode, and the tile's abstract and timing models, the very files that the cluster read.
# The platform's extraction rules have one process corner, so one SPEF a level serves SS, TT and FF.
# The hand-off builds nothing: a stage's stamp holds THREADS, so a stage target run with other
# THREADS than the run's would rebuild both levels. A level's checkpoints are of one run when each
# has its stage's stamp and none is older than the one before it. The final stage's netlist and
# SPEF, the GDS and the tile's views are each made from the final database, in any order among
# themselves, so each must be newer than the routed database that the final stage read. The
# cluster's synthesis must be newer than every tile view that it read.
HANDOFF := build/handoff
handoff_chain = 1_synth.v 2_floorplan.odb 3_pdn.odb 4_place.odb 5_cts.odb 6_groute.odb 6_route.odb $(if $(filter $(1),$(ECO_LEVELS)),6_eco.odb) 7_final.odb
handoff_routed = build/$(1)/$(if $(filter $(1),$(ECO_LEVELS)),6_eco.odb,6_route.odb)
TILE_MODELS := $(addprefix build/rxe_tile/views/rxe_tile,.lef _slow.lib _typical.lib _fast.lib)
handoff_products = $(addprefix build/$(1)/,7_final.v 7_final.spef 7_final.gds) $(if $(filter rxe_tile,$(1)),$(TILE_MODELS))
handoff:
	@for level in rxe_tile rxe_cluster; do \
	  case $$level in \
	    rxe_tile) chain="$(addprefix build/rxe_tile/,$(call handoff_chain,rxe_tile))"; products="$(call handoff_products,rxe_tile)"; routed=$(call handoff_routed,rxe_tile);; \
	    rxe_cluster) chain="$(addprefix build/rxe_cluster/,$(call handoff_chain,rxe_cluster))"; products="$(call handoff_products,rxe_cluster)"; routed=$(call handoff_routed,rxe_cluster);; \
	  esac; \
	  previous=; \
	  for file in $$chain $$products; do \
	    case $$file in */7_final.v|*/7_final.spef) stamp=$$file;; *) stamp=$$file.sha256;; esac; \
	    if [ ! -f $$file ] || [ ! -f $$stamp ]; then echo "handoff: $$file or its stage's stamp is missing" >&2; exit 1; fi; \
	  done; \
	  for file in $$chain; do \
	    if [ -n "$$previous" ] && [ $$file -ot $$previous ]; then echo "handoff: $$file is older than $$previous, so they are not of one run" >&2; exit 1; fi; \
	    previous=$$file; \
	  done; \
	  for file in $$products; do \
	    if [ $$file -ot $$routed ]; then echo "handoff: $$file is older than $$routed, so they are not of one run" >&2; exit 1; fi; \
	  done; \
	done; \
	for file in $(TILE_MODELS); do \
	  if [ build/rxe_cluster/1_synth.v -ot $$file ]; then echo "handoff: build/rxe_cluster/1_synth.v is older than $$file, so they are not of one run" >&2; exit 1; fi; \
	done
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/rxe_tile $(HANDOFF)/rxe_cluster
	for level in rxe_tile rxe_cluster; do \
	  for kind in gds v spef; do cp build/$$level/7_final.$$kind $(HANDOFF)/$$level/$$level.$$kind || exit 1; done; \
	  cp constraints/$$level.func.sdc constraints/$$level.shift.sdc $(HANDOFF)/$$level/ || exit 1; \
	done
	cp $(TILE_MODELS) $(HANDOFF)/rxe_tile/
	cd $(HANDOFF) && sha256sum rxe_tile/* rxe_cluster/* > MANIFEST

# REPORTS
# The routed layout as a small picture for the run records
layout_image: gds
	klayout -zz -r flow/layout_image.py -rd gds=$(BUILD)/7_final.gds -rd out=runs/$(LEVEL)/layout.png -rd width=$(if $(filter rxe_tile,$(LEVEL)),120,400) -rd straps="$(if $(filter rxe_tile,$(LEVEL)),50 60,70 80 90)"

images: place
	openroad -python -no_splash -exit flow/images.py

# FLAT TIMING AND OWN MEASUREMENTS
# Flat timing of both levels' final netlists and SPEFs, one mode and one corner a session, as
# sign-off times them; every session runs before any failure counts
flat:
	rm -f build/flat/summary.txt
	status=0; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    MODE=$$mode CORNER=$$corner sta -no_init -no_splash -exit scripts/flat_timing.tcl || status=1; \
	  done; \
	done; \
	exit $$status

# The boundary comparison seen to fail on sign-off figures with one slack changed and with an
# unreadable file, and to pass on figures made equal to the last flat run's; flat timing seen to fail
# on a short period and on a shift SDC that holds scan_en at its port
flat-cases:
	tests/cases/flat/run.sh

# Figures that sign-off does not measure, each level and mode
measure:
	LEVEL=rxe_tile MODE=func THREADS=4 $(OPENROAD) scripts/measure.tcl
	LEVEL=rxe_tile MODE=shift THREADS=4 $(OPENROAD) scripts/measure.tcl
	LEVEL=rxe_cluster MODE=func THREADS=4 $(OPENROAD) scripts/measure.tcl
	LEVEL=rxe_cluster MODE=shift THREADS=4 $(OPENROAD) scripts/measure.tcl

# Each measurement seen to fail on a bad input
measure-cases:
	tests/cases/measure/run.sh

# THE BENCH AT 224 STATES
# The cluster's bench with the size package at 224 states, on the states224 case; sign-off's bench
# runs at the built size
.PHONY: bench-states
bench-states:
	scripts/bench_case.sh states224 224

# SCAN
# Patterns shifted through every cluster chain of the final netlists, compared at the scan outputs
scan-sim:
	$(MAKE) -C tests/scan sim

# The shift check seen to fail on a netlist with two scan inputs swapped
scan-cases:
	$(MAKE) -C tests/scan bad

# FOUR-STATE RESET
# Both levels reset from unknown state in Icarus, as RTL and as final netlists: every control signal
# must be known from the second half of the minimum reset on
.PHONY: xprop xprop-cases
xprop:
	tests/xprop/run.sh

# The check seen to fail on a tile without the reset of its enable, on a cluster netlist whose tile 0
# is never reset, and without the simulator
xprop-cases:
	tests/cases/xprop/run.sh

# IR DROP
# Own static analysis at 1.25 times the power of sign-off's workload run, on sign-off's feed points
# and resistances. The cluster adds the tile's drop, so the tile goes first.
ir:
	LEVEL=rxe_tile THREADS=4 $(OPENROAD) scripts/ir.tcl; tile=$$?; \
	LEVEL=rxe_cluster THREADS=4 $(OPENROAD) scripts/ir.tcl && [ $$tile -eq 0 ]

# Sign-off's feed points, one set for each bump, from the bump file that the floorplan writes
power-sources:
	python3 scripts/power_sources.py --output signoff/rxe_cluster.sources.toml

# The IR analysis seen to fail on a bad grid, on an over-limit power and on a power report that
# lacks an instance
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
# With LEVEL given, the sign-off command's whole run of that level's final layout, then the project's
# own checks. Without it, every level is built in order (the tile, its views, the cluster), sign-off
# runs on each, and the own checks follow; each step runs even when an earlier one failed, and make
# fails if any did. The tile's sign-off can run beside the cluster's layout (make -j2 signoff).
SIGNOFF_JOBS ?= 8
ifeq ($(origin LEVEL),file)
signoff: signoff-rxe_tile signoff-rxe_cluster
	$(MAKE) -k own-checks LEVEL=rxe_cluster; status=$$?; \
	for level in rxe_tile rxe_cluster; do \
	  echo "$$level: sign-off exit $$(cat build/signoff/$$level.status)"; \
	  [ "$$(cat build/signoff/$$level.status)" = 0 ] || status=1; \
	done; \
	exit $$status
else
signoff:
	signoff run signoff/$(LEVEL).toml -j $(SIGNOFF_JOBS) --out build/signoff/$(LEVEL); status=$$?; \
	$(MAKE) -k own-checks && exit $$status
endif

# A level's layout, then its sign-off run, which adds its figures to runs/signoff.csv and whose exit
# status is kept for the summary above
layout-rxe_tile:
	$(MAKE) gds views LEVEL=rxe_tile
layout-rxe_cluster: layout-rxe_tile
	$(MAKE) gds LEVEL=rxe_cluster
# The cluster's lvs can outgrow the machine's memory, so each run is bounded (KiB); a check stopped
# there fails
SIGNOFF_MEMORY ?= 40000000
# Phony targets take no pattern rule, so each level has its own
define signoff_level
	mkdir -p build/signoff
	ulimit -v $(SIGNOFF_MEMORY); signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) --record --out build/signoff/$(1); echo $$? > build/signoff/$(1).status
endef
signoff-rxe_tile: layout-rxe_tile
	$(call signoff_level,rxe_tile)
signoff-rxe_cluster: layout-rxe_cluster
	$(call signoff_level,rxe_cluster)

own-checks: measure ir flat scan-sim xprop model-check $(if $(filter rxe_cluster,$(LEVEL)),gds-trace)

# RELEASE BARS
# Sign-off's release bars on each level's final layout, where any open item fails. They compare
# the figures with the record, which sign-off refuses to write in the same run, so they run after
# the recorded run of make signoff, in runs of their own
.PHONY: release-bars
release-bars:
	status=0; \
	for level in rxe_tile rxe_cluster; do \
	  (ulimit -v $(SIGNOFF_MEMORY); signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) --release --out build/signoff-release/$$level) || status=1; \
	done; \
	exit $$status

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
