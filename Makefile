# Burdock-SMAP build

THREADS ?= 8
export THREADS
# The route stage may run at a thread count of its own. A layout repeats exactly only at the
# thread counts that made it (run 026: THREADS=3 ROUTE_THREADS=12).
ROUTE_THREADS ?= $(THREADS)

TILE_RTL := rtl/smap_pkg.sv rtl/smap_clock_gate.sv $(sort $(wildcard rtl/smap_lane*.sv)) rtl/smap_tile.sv
TOP_RTL := $(sort $(wildcard rtl/*.sv))

FLOW_BASE := flow/kit.tcl flow/row.tcl
FLOW_STAGE := $(FLOW_BASE) flow/common.tcl
TIME := /usr/bin/time -f "stage time %e s, peak memory %M kB"

.PHONY: all synth place abstract FORCE
all: place

# Content stamps
# A stamp holds a hash of its stage's inputs and is rewritten only when that hash changes, so a
# stage reruns when what it reads changes, not when a file is merely touched.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# One OpenROAD stage: $(1) level, $(2) script, $(3) log name, $(4) extra environment, $(5) threads
# if not THREADS
define openroad_stage
	@mkdir -p build/$(1)/logs
	$(4) THREADS=$(or $(5),$(THREADS)) LEVEL=$(1) OUT=build/$(1) $(TIME) openroad -exit -no_init \
	  -threads $(or $(5),$(THREADS)) flow/$(2).tcl \
	  > build/$(1)/logs/$(3).log 2>&1 || (tail -20 build/$(1)/logs/$(3).log; exit 1)
	@tail -1 build/$(1)/logs/$(3).log
endef

# Kit files for the GDS merge, read where they lie
KIT := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS := $(foreach vt,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
MACRO_LEFS := $(KIT)/lef/fakeregfile_128x64.lef $(KIT)/lef/fakeram7_64x256.lef

# Level rules: $(1) short name, $(2) design, $(3) RTL files, $(4) views of lower levels,
# $(5) layouts of lower levels, $(6) LEFs of macros and lower levels, $(7) scripts of this level's
# clock tree only
define level_rules
build/$(2)/synth.stamp: $(3) flow/synth.tcl $(FLOW_BASE) flow/$(2).tcl FORCE
	$$(stamp)
build/$(2)/synth.v: build/$(2)/synth.stamp
	@mkdir -p build/$(2)/logs
	LEVEL=$(2) OUT=build/$(2) RTL_FILES="$(3)" $(TIME) yosys -c flow/synth.tcl \
	  > build/$(2)/logs/synth.log 2>&1 || (tail -20 build/$(2)/logs/synth.log; exit 1)
	@tail -1 build/$(2)/logs/synth.log

build/$(2)/floorplan.stamp: build/$(2)/synth.v flow/floorplan.tcl flow/floorplan_$(2).tcl \
    flow/pins_$(2).tcl $(FLOW_STAGE) flow/$(2).tcl constraints/$(2).sdc $(4) FORCE
	$$(stamp)
build/$(2)/floorplan.odb: build/$(2)/floorplan.stamp
	$$(call openroad_stage,$(2),floorplan,floorplan)

build/$(2)/scan.stamp: build/$(2)/floorplan.odb flow/scan.tcl $(FLOW_STAGE) flow/$(2).tcl constraints/$(2).sdc $(4) FORCE
	$$(stamp)
build/$(2)/scan.odb: build/$(2)/scan.stamp
	$$(call openroad_stage,$(2),scan,scan)

build/$(2)/pdn.stamp: build/$(2)/scan.odb flow/pdn.tcl flow/pdn_$(2).tcl $(FLOW_STAGE) flow/$(2).tcl constraints/$(2).sdc $(4) FORCE
	$$(stamp)
build/$(2)/pdn.odb: build/$(2)/pdn.stamp
	$$(call openroad_stage,$(2),pdn,pdn)

build/$(2)/taps.stamp: build/$(2)/pdn.odb flow/taps.tcl $(FLOW_STAGE) flow/$(2).tcl constraints/$(2).sdc $(4) FORCE
	$$(stamp)
build/$(2)/taps.odb: build/$(2)/taps.stamp
	$$(call openroad_stage,$(2),taps,taps)

build/$(2)/global.stamp: build/$(2)/taps.odb flow/place.tcl $(FLOW_STAGE) flow/$(2).tcl constraints/$(2).sdc $(4) FORCE
	$$(stamp)
build/$(2)/global.odb: build/$(2)/global.stamp
	$$(call openroad_stage,$(2),place,global)

build/$(2)/stitch.stamp: build/$(2)/global.odb flow/stitch.tcl flow/stitch_$(2).tcl $(FLOW_STAGE) flow/$(2).tcl \
    constraints/$(2).sdc $(4) FORCE
	$$(stamp)
build/$(2)/stitch.odb: build/$(2)/stitch.stamp
	$$(call openroad_stage,$(2),stitch,stitch)
build/$(2)/scan_chains.txt: build/$(2)/stitch.odb

build/$(2)/repair.stamp: build/$(2)/stitch.odb flow/repair.tcl $(FLOW_STAGE) flow/$(2).tcl constraints/$(2).sdc $(4) FORCE
	$$(stamp)
build/$(2)/repair.odb: build/$(2)/repair.stamp
	$$(call openroad_stage,$(2),repair,repair)

build/$(2)/placed.stamp: build/$(2)/repair.odb flow/detail.tcl $(FLOW_STAGE) flow/$(2).tcl constraints/$(2).sdc $(4) FORCE
	$$(stamp)
build/$(2)/placed.odb: build/$(2)/placed.stamp
	$$(call openroad_stage,$(2),detail,placed)

build/$(2)/reports.stamp: build/$(2)/placed.odb flow/report.tcl $(FLOW_STAGE) flow/$(2).tcl constraints/$(2).sdc $(4) FORCE
	$$(stamp)
build/$(2)/reports/placed.shift.timing.rpt: build/$(2)/reports.stamp
	$$(call openroad_stage,$(2),report,report.shift,MODE=shift)

build/$(2)/cts.stamp: build/$(2)/placed.odb flow/cts.tcl $(7) $(FLOW_STAGE) flow/$(2).tcl constraints/$(2).sdc $(4) FORCE
	$$(stamp)
build/$(2)/cts.odb: build/$(2)/cts.stamp
	$$(call openroad_stage,$(2),cts,cts)

build/$(2)/grouted.stamp: build/$(2)/cts.odb flow/groute.tcl $(FLOW_STAGE) flow/$(2).tcl constraints/$(2).sdc $(4) FORCE
	$$(stamp)
build/$(2)/grouted.odb: build/$(2)/grouted.stamp
	$$(call openroad_stage,$(2),groute,grouted)

build/$(2)/routed.stamp: build/$(2)/grouted.odb flow/route.tcl $(FLOW_STAGE) flow/$(2).tcl constraints/$(2).sdc $(4) FORCE
	$$(stamp)
build/$(2)/routed.odb: build/$(2)/routed.stamp
	$$(call openroad_stage,$(2),route,routed,,$(ROUTE_THREADS))

# The ECO stage rewrites the final products even when it finds nothing to repair. Its first round
# asks for a second (the file eco_round2) when its own extraction still shows a miss; the first
# round's products are then kept as eco1.*.
build/$(2)/final.stamp: build/$(2)/routed.odb flow/eco.tcl flow/eco_access.py $(FLOW_STAGE) flow/$(2).tcl constraints/$(2).sdc $(4) FORCE
	$$(stamp)
build/$(2)/final.odb: build/$(2)/final.stamp
	$$(call openroad_stage,$(2),eco,final)
	@if [ -f build/$(2)/eco_round2 ]; then \
	  for kind in odb def v sdc spef; do cp build/$(2)/final.$$$$kind build/$(2)/eco1.$$$$kind; done; \
	  cp build/$(2)/logs/final.log build/$(2)/logs/final.1.log; \
	  echo "ECO round 2 after: `cat build/$(2)/eco_round2`"; \
	  ECO_ROUND=2 LEVEL=$(2) OUT=build/$(2) $(TIME) openroad -exit -no_init -threads $(THREADS) flow/eco.tcl \
	    > build/$(2)/logs/final.2.log 2>&1 || { tail -20 build/$(2)/logs/final.2.log; exit 1; }; \
	  tail -1 build/$(2)/logs/final.2.log; \
	fi
build/$(2)/final.def build/$(2)/final.v: build/$(2)/final.odb

build/$(2)/final.gds: build/$(2)/final.def flow/gds.py $(5)
	@mkdir -p build/$(2)/logs
	$(TIME) klayout -zz -r flow/gds.py -rd design=$(2) -rd def_path=build/$(2)/final.def -rd out=$$@ \
	  -rd lefs="$(KIT_LEFS) $(6)" -rd gds_files="$(KIT_GDS) $(5)" \
	  > build/$(2)/logs/gds.log 2>&1 || (tail -20 build/$(2)/logs/gds.log; exit 1)
	@tail -1 build/$(2)/logs/gds.log

.PHONY: $(1)-cts $(1)-groute $(1)-route $(1)-final $(1)-gds
$(1)-cts: build/$(2)/cts.odb
$(1)-groute: build/$(2)/grouted.odb
$(1)-route: build/$(2)/routed.odb
$(1)-final: build/$(2)/final.odb
$(1)-gds: build/$(2)/final.gds

.PHONY: $(1)-synth $(1)-floorplan $(1)-scan $(1)-pdn $(1)-taps $(1)-global $(1)-stitch $(1)-repair $(1)-place
$(1)-synth: build/$(2)/synth.v
$(1)-floorplan: build/$(2)/floorplan.odb
$(1)-scan: build/$(2)/scan.odb
$(1)-pdn: build/$(2)/pdn.odb
$(1)-taps: build/$(2)/taps.odb
$(1)-global: build/$(2)/global.odb
$(1)-stitch: build/$(2)/stitch.odb
$(1)-repair: build/$(2)/repair.odb
$(1)-place: build/$(2)/placed.odb build/$(2)/reports/placed.shift.timing.rpt
endef

# Tile abstract for the top: LEF and one Liberty view per corner, each from its own session, all
# from the routed tile. The top's chains run through the tile's, so its chain listing goes too.
TILE_VIEWS := build/smap_tile/abstract/smap_tile.lef \
  $(foreach corner,slow fast typical,build/smap_tile/abstract/smap_tile.$(corner).lib)

$(eval $(call level_rules,tile,smap_tile,$(TILE_RTL),,,))
$(eval $(call level_rules,top,smap,$(TOP_RTL),$(TILE_VIEWS) build/smap_tile/scan_chains.txt,build/smap_tile/final.gds,$(MACRO_LEFS) build/smap_tile/abstract/smap_tile.lef,flow/clock_feeds.tcl flow/clock_leaves.tcl))

build/smap_tile/abstract.stamp: build/smap_tile/final.odb flow/abstract.tcl $(FLOW_STAGE) flow/smap_tile.tcl \
    constraints/smap_tile.sdc FORCE
	$(stamp)
$(TILE_VIEWS) &: build/smap_tile/abstract.stamp
	@mkdir -p build/smap_tile/abstract
	$(call openroad_stage,smap_tile,abstract,abstract.slow,CORNER=slow)
	$(call openroad_stage,smap_tile,abstract,abstract.fast,CORNER=fast)
	$(call openroad_stage,smap_tile,abstract,abstract.typical,CORNER=typical)

.PHONY: tile-abstract
tile-abstract: $(TILE_VIEWS)

# Both levels
synth: tile-synth top-synth
place: tile-place top-place
abstract: tile-abstract

.PHONY: cts route final gds
cts: tile-cts top-cts
route: tile-route top-route
final: tile-final top-final
gds: tile-gds top-gds

# Sign-off of both levels, the top after the tile whose run it needs. Both runs go ahead even
# when the first fails, and the target fails if either does. Each run writes its figures to
# runs/signoff.csv (--record).
# Sign-off of both levels, then the project's own checks and the hand-off views. The tile's
# sign-off run starts as soon as the tile's GDS is written and runs beside the top's stages on
# SIDE_THREADS threads (make -j2 on the two chains), so that the two together keep to the
# machine's cores. A level that ends open fails the target after everything else has run.
SIDE_THREADS ?= 3
.PHONY: signoff signoff-levels tile-signoff top-signoff
signoff:
	status=0; \
	$(MAKE) -k -j2 signoff-levels || status=1; \
	$(MAKE) -k own-checks || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status
signoff-levels: tile-signoff top-signoff
tile-signoff: build/smap_tile/final.gds
	signoff run signoff/smap_tile.toml -j $(SIDE_THREADS) --record
top-signoff: build/smap/final.gds
	signoff run signoff/smap.toml -j $(THREADS) --record

.PHONY: own-checks
own-checks: latency fourstate reset-sync check-floorplan vt-share scan-shift flat mutant-proofs gating

# Floorplan and scan targets on the placed levels
.PHONY: check-floorplan tile-check-floorplan top-check-floorplan
tile-check-floorplan: build/smap_tile/placed.odb
	LEVEL=smap_tile openroad -exit -no_init tests/floorplan/check_floorplan.tcl
top-check-floorplan: build/smap/placed.odb
	LEVEL=smap openroad -exit -no_init tests/floorplan/check_floorplan.tcl
check-floorplan: tile-check-floorplan top-check-floorplan

# Placement gate: constraints that match nothing, unconstrained endpoints, illegal macros and
# unconnected supplies stop the flow, in each mode
.PHONY: gate tile-gate top-gate
define gate_rules
$(1)-gate: build/$(2)/placed.odb
	@for mode in func shift; do \
	  MODE=$$$$mode STAGE=placed LEVEL=$(2) OUT=build/$(2) THREADS=$(THREADS) \
	    openroad -exit -no_init flow/check.tcl > build/$(2)/logs/gate.$$$$mode.log 2>&1 \
	    || { grep -E "^FAIL|Error" build/$(2)/logs/gate.$$$$mode.log | head -40; exit 1; }; \
	  tail -1 build/$(2)/logs/gate.$$$$mode.log; \
	done
endef
$(eval $(call gate_rules,tile,smap_tile))
$(eval $(call gate_rules,top,smap))
gate: tile-gate top-gate

# Verification
# The bench and mutants run through sign-off, at each level, each into a folder of its own.
.PHONY: bench mutants latency early ci
bench:
	signoff run signoff/smap_tile.toml --only lock,design,bench -j $(THREADS) --out build/signoff/smap_tile.bench
	signoff run signoff/smap.toml --only lock,design,bench -j $(THREADS) --out build/signoff/smap.bench

mutants:
	signoff run signoff/smap_tile.toml --only mutants -j $(THREADS) --out build/signoff/smap_tile.mutants
	signoff run signoff/smap.toml --only mutants -j $(THREADS) --out build/signoff/smap.mutants

# Proofs that the tile's surviving control mutants change no tile output, and one caught mutant
# that must give a counterexample
.PHONY: mutant-proofs gating
mutant-proofs:
	bash tests/mutants/prove_survivors.sh
	bash tests/mutants/prove_survivors.sh --expect-fail 93

gating:
	bash tests/gating/run.sh && bash tests/gating/run.sh --mutant 103

latency:
	bash tests/latency/run.sh

early: build/smap_tile/placed.odb build/smap/synth.v
	signoff run signoff/smap_tile.toml --early build/smap_tile/placed.odb -j $(THREADS)
	signoff run signoff/smap.toml --early build/smap/synth.v -j $(THREADS)

# Continuous integration: the README's test command
ci:
	bash tests/ci.sh

# Four-state simulation: no control output unknown after reset
.PHONY: fourstate
fourstate:
	sh tests/fourstate/run.sh

# Reset synchronizer edges, with a release that reaches its flops at different edges
.PHONY: reset-sync
reset-sync:
	sh tests/reset/run.sh

# Flat timing across the hierarchy, with the clock report and the credit loop excerpts, one
# session for each corner and mode. Both corners run even when the first fails.
.PHONY: flat
flat: build/smap_tile/final.v build/smap/final.v
	status=0; \
	sh tests/flat/run.sh slow func shift || status=1; \
	sh tests/flat/run.sh fast func shift || status=1; \
	exit $$status

# Scan shift simulation through every chain of each level's final netlist
.PHONY: scan-shift
scan-shift: build/smap_tile/final.v build/smap/final.v
	sh tests/scan/run.sh smap_tile
	sh tests/scan/run.sh smap

# Threshold mix: SLVT at most 35% of each level's cells
.PHONY: vt-share
vt-share: build/smap_tile/final.odb build/smap/final.odb
	LEVEL=smap_tile openroad -exit -no_init tests/vt/vt_share.tcl
	LEVEL=smap openroad -exit -no_init tests/vt/vt_share.tcl

# Congestion picture of a level's stage, from a global route that leaves the overflow in place,
# in a folder of its own. OpenROAD fills its heat maps only with its GUI built up, so this target
# needs xvfb-run (Debian's xvfb).
CONGESTION_LEVEL ?= smap
CONGESTION_STAGE ?= placed
CONGESTION_DIR := build/congestion/$(CONGESTION_LEVEL).$(CONGESTION_STAGE)
.PHONY: congestion
congestion: build/$(CONGESTION_LEVEL)/$(CONGESTION_STAGE).odb
	@mkdir -p $(CONGESTION_DIR)
	cp $< $(CONGESTION_DIR)/
	LEVEL=$(CONGESTION_LEVEL) OUT=$(CONGESTION_DIR) STAGE=$(CONGESTION_STAGE) ITERATIONS=3 \
	  xvfb-run -a openroad -gui -exit -no_init -threads $(THREADS) flow/congestion.tcl > $(CONGESTION_DIR)/log 2>&1
	DB=$< BOXES=$(CONGESTION_DIR)/boxes.txt openroad -exit -no_init flow/picture.tcl > /dev/null
	python3 flow/heatmap.py $(CONGESTION_DIR)/congestion.$(CONGESTION_STAGE).csv $(CONGESTION_DIR)/boxes.txt \
	  $(CONGESTION_DIR)/congestion.png

# Hand-off views for the chip, in build/handoff, from the routed top and the tile's abstract
# The products are named by their absolute paths, so that make matches them to no stage rule and
# never rebuilds the top through its content stamps: the views come from the routed top that the
# build folder holds, and a missing product stops the target.
HANDOFF := build/handoff
HANDOFF_LOGS := build/handoff_logs
ROUTED_TOP := $(CURDIR)/build/smap
ROUTED_TILE := $(CURDIR)/build/smap_tile
HANDOFF_INPUTS := $(addprefix $(ROUTED_TOP)/,final.odb final.def final.v final.spef final.gds) \
  $(addprefix $(ROUTED_TILE)/,final.v final.spef abstract/smap_tile.lef abstract/smap_tile.slow.lib \
  abstract/smap_tile.fast.lib)
HANDOFF_SCRIPTS := $(FLOW_STAGE) flow/smap.tcl constraints/smap.sdc
HANDOFF_FILES := $(addprefix $(HANDOFF)/,smap.gds smap.lef smap.slow.lib smap.fast.lib smap.v \
  smap.slow.spef smap.fast.spef smap.func.sdc smap.shift.sdc smap_tile.lef smap_tile.slow.lib \
  smap_tile.fast.lib smap_tile.v smap_tile.spef model/smap_model.sv model/smap_pkg.sv)

# One OpenROAD session on the routed top: $(1) script, $(2) log name, $(3) extra environment
define handoff_session
	@mkdir -p $(HANDOFF) $(HANDOFF_LOGS)
	$(3) LEVEL=smap OUT=build/smap HANDOFF=$(HANDOFF) $(TIME) openroad -exit -no_init -threads $(THREADS) \
	  flow/$(1).tcl > $(HANDOFF_LOGS)/$(2).log 2>&1 || (tail -20 $(HANDOFF_LOGS)/$(2).log; exit 1)
	@tail -1 $(HANDOFF_LOGS)/$(2).log
endef

$(HANDOFF_INPUTS):
	@echo "missing $@: make handoff does not build the routed top (make gds does)"
	@exit 1

$(HANDOFF)/smap.gds: $(ROUTED_TOP)/final.gds
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/smap.v: $(ROUTED_TOP)/final.v
	@mkdir -p $(@D)
	cp $< $@
# The kit's extraction rules hold one process corner, so both corners get the same parasitics.
$(HANDOFF)/smap.slow.spef $(HANDOFF)/smap.fast.spef: $(ROUTED_TOP)/final.spef
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/smap_tile.%: $(ROUTED_TILE)/abstract/smap_tile.%
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/smap_tile.v: $(ROUTED_TILE)/final.v
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/smap_tile.spef: $(ROUTED_TILE)/final.spef
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/model/smap_model.sv: model/smap_model.sv
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/model/smap_pkg.sv: rtl/smap_pkg.sv
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/smap.lef: $(ROUTED_TOP)/final.odb flow/handoff_lef.tcl $(HANDOFF_SCRIPTS)
	$(call handoff_session,handoff_lef,lef)
$(HANDOFF)/smap.%.lib: $(HANDOFF)/smap.%.spef $(ROUTED_TOP)/final.odb $(ROUTED_TILE)/abstract/smap_tile.%.lib \
    flow/handoff_liberty.tcl $(HANDOFF_SCRIPTS)
	$(call handoff_session,handoff_liberty,liberty.$*,CORNER=$*)
$(HANDOFF)/smap.%.sdc: $(HANDOFF)/smap.slow.spef $(ROUTED_TOP)/final.odb $(ROUTED_TILE)/abstract/smap_tile.slow.lib \
    flow/handoff_sdc.tcl $(HANDOFF_SCRIPTS)
	$(call handoff_session,handoff_sdc,sdc.$*,MODE=$*)

$(HANDOFF)/SHA256SUMS: $(HANDOFF_FILES)
	cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$(HANDOFF_FILES)) > SHA256SUMS

# The checks hold the views to the routed top, its DEF and the sign-off run's GDS, and
# handoff-damaged runs them on damaged copies, each of which must fail.
.PHONY: handoff handoff-damaged
handoff: $(HANDOFF)/SHA256SUMS
	bash tests/handoff/run.sh
handoff-damaged: $(HANDOFF)/SHA256SUMS
	bash tests/handoff/run.sh --damaged
