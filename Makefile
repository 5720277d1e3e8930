SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

export TMPDIR := /tmp
export FLOW_HOME ?= /opt/orfs/flow
export QT_QPA_PLATFORM := offscreen

THREADS := 4
TEST_CORES := 14
YOSYS := yosys -q
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit

TIMED = /usr/bin/time -f '%e s, %M kB' -o $(B)/logs/$(1).time

PART := etm_partition
TOP := etm_top
STAGES := synth scan floorplan pdn place cts grt route final

include flow/settings/common.mk

.PHONY: all test model clean signoff handoff FORCE
all: top-final

# LEVELS
# Each level runs in a make of its own, so that its settings keep their plain names.
.PHONY: $(addprefix part-,$(STAGES) abstract handoff) $(addprefix top-,$(STAGES) abstract handoff)
$(addprefix part-,$(STAGES) abstract handoff): part-%:
	@$(MAKE) --no-print-directory LEVEL=$(PART) stage-$*

$(addprefix top-,$(STAGES) abstract handoff): top-%:
	@$(MAKE) --no-print-directory LEVEL=$(TOP) stage-$*

# TESTS
# Both levels run, and the target fails if either does.
test:
	status=0; \
	for level in $(PART) $(TOP); do \
	  signoff run signoff/$$level.toml --only lock,design,bench,coverage,mutants -j $(TEST_CORES) --out build/signoff/test-$$level || status=1; \
	done; \
	exit $$status

model:
	bash model/run.sh

clean:
	rm -rf build/$(PART) build/$(TOP)

# LAYOUTS
# The partition first, with its views, then the top that reads them.
part_final := build/$(PART)/final
top_final := build/$(TOP)/final

.PHONY: layouts
layouts:
	@$(MAKE) --no-print-directory part-final part-abstract
	@$(MAKE) --no-print-directory top-final

# HAND-OFF
# Each level writes its own views in its own make, the partition first,
# since the top's scan chains run through the partitions. The macro table
# and the manifest cover both levels.
export HANDOFF := build/handoff

handoff: layouts
	@$(MAKE) --no-print-directory part-handoff
	@$(MAKE) --no-print-directory top-handoff
	@$(MAKE) --no-print-directory $(HANDOFF)/macros.rst $(HANDOFF)/MANIFEST

handoff_top := $(top_final)

$(HANDOFF)/macros.rst: $(part_final).odb $(handoff_top).odb scripts/macro_table.py
	openroad -python -no_splash -exit scripts/macro_table.py $(handoff_top).odb $(part_final).odb $@

# The level builds are brought up to date first, and their stamps hold the
# checksums of their inputs, so the views are those of the checkout's commit.
handoff_files = $(sort $(wildcard $(HANDOFF)/$(PART)/* $(HANDOFF)/$(TOP)/*)) $(HANDOFF)/macros.rst

$(HANDOFF)/MANIFEST: $(handoff_files)
	{ echo "commit $$(git rev-parse HEAD)$$(git diff --quiet HEAD || echo ', with local changes')"; \
	  cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$^); } > $@

# SIGN-OFF
# Every level is rebuilt to its layout and judged by the signoff command, then
# by the project's own checks. Every step runs, and the target fails if any
# does.
SIGNOFF_JOBS := 7
flat_inputs := --top $(top_final).odb --partition $(part_final).odb --top-spef $(top_final).spef --partition-spef $(part_final).spef

# One command for each of the project's checks. A new check adds its name to
# PROJECT_CHECKS and its command as check_NAME.
PROJECT_CHECKS := floorplan_partition floorplan_top withdrawn_macro scan_shift_partition scan_shift_top four_state \
  link_array flat_timing clock_tree slvt_share channels spares_partition spares_top
check_floorplan_partition := openroad -python -no_splash -exit scripts/check_floorplan.py $(part_final).odb --stage routed
check_floorplan_top := openroad -python -no_splash -exit scripts/check_floorplan.py $(top_final).odb --stage routed
check_withdrawn_macro := python3 scripts/check_withdrawn_macro.py build/$(PART) build/$(TOP)
check_scan_shift_partition := python3 scripts/scan_shift_sim.py $(part_final).odb
check_scan_shift_top := python3 scripts/scan_shift_sim.py $(top_final).odb --partition $(part_final).odb
check_four_state := scripts/four_state_sim.sh
check_link_array := scripts/link_array_check.sh
check_flat_timing := scripts/flat_timing.sh $(flat_inputs)
check_clock_tree := scripts/flat_timing.sh --clock-tree $(flat_inputs)
check_slvt_share := python3 scripts/check_slvt_share.py $(part_final).odb $(top_final).odb --partition $(part_final).odb
check_channels := python3 scripts/check_channels.py $(top_final).odb
check_spares_partition := openroad -python -no_splash -exit scripts/check_spares.py $(part_final).odb --level $(PART) --stage routed
check_spares_top := openroad -python -no_splash -exit scripts/check_spares.py $(top_final).odb --level $(TOP) --stage routed

# The top's supply is fed at its bumps. Their feed points follow the M9
# mesh of the top's layout, so `make bump-sources` writes them into the
# top's sign-off configuration, and `make signoff` stops if the committed
# points no longer match the layout.
bump_sources := signoff/$(TOP).sources.toml
.PHONY: bump-sources
bump-sources: $(top_final).odb
	ODB=$(top_final).odb OUT=$(bump_sources) $(OPENROAD) scripts/bump_sources.tcl

# The hand-off follows the checks and runs sign-off's parasitics check in a folder of its own.
# `make release` is `make signoff` with a second run at each level beside the
# first, `signoff run --release` in build/signoff/LEVEL-release: the release
# bars, with the figures compared against the committed runs/signoff.csv.
# The signoff command refuses --record in a release run, so `make record`
# writes runs/signoff.csv in runs of their own, after a change that moves the
# figures. The top's levels check reads the partition's run in
# build/signoff/etm_partition.
.PHONY: signoff release record
SIGNED := $(PART) $(TOP) etm_top_mcast_floor

record: layouts fix
	@mkdir -p build/signoff
	for level in $(SIGNED); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) --record --out build/signoff/$$level-record \
	    > build/signoff/$$level-record.log 2>&1; tail -n 1 build/signoff/$$level-record.log; \
	done

# Release 1.2 signs off 1.1's partition and top and the fixed top, runs the
# project's checks on 1.1 and on the fix, and writes the fix's hand-off.
# flow/signoff_runs.sh starts each level's runs as soon as its layout is
# built: the partition's beside the top's flow, 1.1's top's beside the fix
# stage and 1.1's checks, the fix's beside its checks and hand-off.
signoff release:
	SIGNOFF_JOBS=$(SIGNOFF_JOBS) flow/signoff_runs.sh $@

# The project's checks of 1.1 and of the fix. Every step runs, and the
# target fails if any does.
.PHONY: checks fix-checks
checks fix-checks:
	status=0; \
	$(foreach check,$(if $(filter fix-checks,$@),$(FIX_CHECKS),$(PROJECT_CHECKS)),echo "=== $(check)"; $(check_$(check)) || { echo "=== $(check): FAIL"; status=1; };) \
	exit $$status

.PHONY: bump-check
bump-check:
	ODB=$(top_final).odb OUT=build/$(TOP)/bump_sources.toml $(OPENROAD) scripts/bump_sources.tcl
	cmp build/$(TOP)/bump_sources.toml $(bump_sources) || { echo "$(bump_sources) does not match the top's layout: make bump-sources"; exit 1; }

# METAL-ONLY FIX (RELEASE 1.2)
# The fix's RTL, bench and model are a patch on a copy of 1.1's sources, so
# that nothing which feeds 1.1's build changes. The copy is laid anew on
# every call and its files keep their content, which the stamps compare.
FIX := etm_top_mcast_floor
FIX_DIR := build/$(FIX)
fix_patch := eco/mcast_floor/floor.patch
fix_files = $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("eco/mcast_floor/design.json"))["files"] if not f.startswith("models/")))')

.PHONY: fix-src fix-synth
fix-src:
	@rm -rf $(FIX_DIR)/src.new && mkdir -p $(FIX_DIR)/src.new
	@cp -r rtl tb $(FIX_DIR)/src.new/
	patch -p1 -s -d $(FIX_DIR)/src.new < $(fix_patch)
	@mkdir -p $(FIX_DIR)/src && rsync -rc --delete $(FIX_DIR)/src.new/ $(FIX_DIR)/src/ && rm -rf $(FIX_DIR)/src.new

fix-synth: fix-src
	@$(MAKE) --no-print-directory LEVEL=$(TOP) BUILD_DIR=$(FIX_DIR) SYNTH_FILES="$(fix_files)" stage-synth

# The fix starts from 1.1's layouts as make rebuilds them, which must match
# the checksums that 1.1's build left (eco/mcast_floor/start.sha256).
fix_make := $(MAKE) --no-print-directory LEVEL=$(TOP) BUILD_DIR=$(FIX_DIR)
fix_final := $(FIX_DIR)/final

.PHONY: fix-start fix fix-reach fix-handoff
fix-start: layouts
	sha256sum --check --strict eco/mcast_floor/start.sha256

fix: fix-start fix-synth
	@$(fix_make) $(fix_final).odb $(fix_final).gds $(fix_final).png $(FIX_DIR)/fix.png

# REACH
# Setup at SS and hold at FF on every load of every net that the fix
# rewires, on 1.1's top and on the fix, each with sign-off's parasitics.
reach_start := build/signoff/$(TOP)-parasitics/parasitics
reach_fix := build/signoff/$(FIX)-parasitics/parasitics

# The hand-off's own rule makes the same files inside a level's make.
ifndef LEVEL
$(reach_start)/SS.spef: $(top_final).odb
	signoff run signoff/$(TOP).toml --only parasitics -j $(THREADS) --out build/signoff/$(TOP)-parasitics

$(reach_fix)/SS.spef: $(fix_final).odb $(fix_final).gds
	signoff run signoff/$(FIX).toml --only parasitics -j $(THREADS) --out build/signoff/$(FIX)-parasitics

endif

reach_tables := $(foreach side,start fix,$(foreach mode,func shift,$(FIX_DIR)/reports/reach_$(side)_$(mode).txt))

$(FIX_DIR)/reports/reach_start_%.txt: $(reach_start)/SS.spef $(fix_final).odb eco/mcast_floor/reach.tcl
	REACH_DB=$(top_final).odb REACH_SPEF=$(reach_start) REACH_MODE=$* REACH_PINS=$(FIX_DIR)/eco/reach_pins.txt REACH_OUT=$@ \
	  $(fix_make) reach

$(FIX_DIR)/reports/reach_fix_%.txt: $(reach_fix)/SS.spef eco/mcast_floor/reach.tcl
	REACH_DB=$(fix_final).odb REACH_SPEF=$(reach_fix) REACH_MODE=$* REACH_PINS=$(FIX_DIR)/eco/reach_pins.txt REACH_OUT=$@ \
	  $(fix_make) reach

fix-reach: fix $(reach_tables)
	python3 eco/mcast_floor/reach_table.py $(FIX_DIR) --hold-ps 5

# CHECKS OF THE FIX
# The project's checks on the fixed top, with 1.1's partition. The spare
# check takes the fix's list of used spares, and flat timing asks the
# reserve of +5 ps of hold at FF.
fix_flat := --top $(fix_final).odb --partition $(part_final).odb --top-spef $(fix_final).spef --partition-spef $(part_final).spef
FIX_CHECKS := fix_reach fix_spares fix_flat_timing fix_clock_tree fix_scan_shift fix_four_state fix_withdrawn_macro \
  fix_floorplan fix_channels fix_slvt_share
check_fix_reach := $(MAKE) --no-print-directory fix-reach
check_fix_spares := openroad -python -no_splash -exit scripts/check_spares.py $(fix_final).odb --level $(TOP) --stage routed \
  --used $(FIX_DIR)/eco/used_spares.csv
check_fix_flat_timing := scripts/flat_timing.sh $(fix_flat) --hold-ps 5 --work build/checks/fix_flat_timing
check_fix_clock_tree := scripts/flat_timing.sh --clock-tree $(fix_flat) --work build/checks/fix_clock_tree
check_fix_scan_shift := python3 scripts/scan_shift_sim.py $(fix_final).odb --partition $(part_final).odb
check_fix_four_state := scripts/four_state_sim.sh --rtl $(FIX_DIR)/src/rtl --work build/checks/fix_four_state
check_fix_withdrawn_macro := python3 scripts/check_withdrawn_macro.py build/$(PART) $(FIX_DIR)
check_fix_floorplan := openroad -python -no_splash -exit scripts/check_floorplan.py $(fix_final).odb --stage routed
check_fix_channels := python3 scripts/check_channels.py $(fix_final).odb
check_fix_slvt_share := python3 scripts/check_slvt_share.py $(part_final).odb $(fix_final).odb --partition $(part_final).odb

# HAND-OFF OF THE FIX
# The partition's views are 1.1's, the top's come from the fixed database.
fix-handoff: fix
	@$(MAKE) --no-print-directory part-handoff
	@$(fix_make) stage-handoff
	@$(MAKE) --no-print-directory handoff_top=$(fix_final) $(HANDOFF)/macros.rst $(HANDOFF)/MANIFEST

ifdef LEVEL
include flow/settings/$(LEVEL).mk

export LEVEL
export BUILD_DIR := build/$(LEVEL)
export FLOW_SDC := constraints/$(LEVEL).flow.sdc
export ABSTRACT_SDC := constraints/$(LEVEL).views.sdc
export SYNTH_FILES := $(shell python3 flow/design_files.py $(LEVEL))
export PART_DIR := build/$(PART)

B := $(BUILD_DIR)
script = $(firstword $(wildcard flow/$(LEVEL)/$(1).tcl) flow/$(1).tcl)
common := flow/kit.tcl flow/common.tcl flow/pins.tcl
spares := flow/spares.tcl flow/$(LEVEL)/spares.json
sdc_includes := $(wildcard constraints/*.tcl)

# Stamps hold the checksums of a stage's inputs, the values of its settings
# and the tools' versions. A stamp is rewritten only when they change, so a
# stage reruns on new content and never on new file dates. Settings that
# another level's make left in the environment are not this level's and stay
# out.
tool_versions := $(shell yosys -V; openroad -version)
own = $(filter file command override,$(origin $(1)))
stage_values = $(foreach name,$(sort $(filter KIT_% $(addsuffix _%,$(1)),$(.VARIABLES))),$(if $(call own,$(name)),$(name)=$(subst $(space),:,$($(name)))))
empty :=
space := $(empty) $(empty)
define stamp
	@mkdir -p $(@D) $(B)/logs
	@printf '%s\n' '$(tool_versions)' $(foreach name,$(call stage_values,$(1)),'$(name)') > $@.new
	@sha256sum $(2) >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(LEVEL): $(@F) inputs changed"; fi
endef

.PHONY: $(addprefix stage-,$(STAGES) abstract handoff)
stage-synth: $(B)/1_synth.v
stage-scan: $(B)/1_scan.odb
stage-floorplan: $(B)/2_floorplan.odb
stage-pdn: $(B)/3_pdn.odb
stage-place: $(B)/4_place.odb $(B)/4_place.png
stage-cts: $(B)/5_cts.odb
stage-grt: $(B)/6_grt.odb
stage-route: $(B)/7_route.odb
stage-final: $(B)/final.odb $(B)/final.gds $(B)/final.png
stage-abstract: $(B)/$(LEVEL).lef

# PARTITION VIEWS
# The top reads the partition's abstract and, for its own layout, the
# partition's final layout, which the partition's own make keeps up to date.
ifeq ($(LEVEL),$(TOP))
LEVEL_VIEWS := $(PART_DIR)/$(PART).lef
LEVEL_LIBS := $(addprefix $(PART_DIR)/$(PART)_,$(addsuffix .lib,$(KIT_CORNERS)))
LEVEL_LAYOUTS := $(PART_DIR)/final.gds

# The top's own views read the partition's at every corner that they are written at.
LEVEL_VIEW_LIBS := $(addprefix $(PART_DIR)/$(PART)_,$(addsuffix .lib,$(ABSTRACT_CORNERS)))
LEVEL_CHAINS := $(HANDOFF)/$(PART)/$(PART).scan_chains

$(LEVEL_VIEWS) $(sort $(LEVEL_LIBS) $(LEVEL_VIEW_LIBS)): partition-views
	@true

$(LEVEL_LAYOUTS): partition-layout
	@true

$(LEVEL_CHAINS): partition-chains
	@true

.PHONY: partition-views partition-layout partition-chains
# The partition's make names its own folder and sources, since a make of the
# fix passes its BUILD_DIR and SYNTH_FILES down to every make below it.
part_make = $(MAKE) --no-print-directory LEVEL=$(PART) BUILD_DIR=$(PART_DIR) SYNTH_FILES='$(shell python3 flow/design_files.py $(PART))'

partition-views:
	@$(part_make) stage-abstract

partition-layout:
	@$(part_make) $(PART_DIR)/final.gds

partition-chains:
	@$(part_make) $(LEVEL_CHAINS)
endif

# SYNTHESIS
$(B)/stamps/synth: FORCE
	$(call stamp,SYNTH,flow/synth.tcl flow/kit.tcl $(SYNTH_FILES))

$(B)/1_synth.v: $(B)/stamps/synth
	$(call TIMED,synth) $(YOSYS) -l $(B)/logs/synth.log -c flow/synth.tcl

# SCAN
$(B)/stamps/scan: $(B)/1_synth.v $(LEVEL_VIEWS) $(LEVEL_LIBS) FORCE
	$(call stamp,SCAN,flow/scan.tcl $(spares) $(common) $< $(LEVEL_VIEWS) $(LEVEL_LIBS))

$(B)/1_scan.odb: $(B)/stamps/scan
	$(call TIMED,scan) $(OPENROAD) -log $(B)/logs/scan.log flow/scan.tcl

# FLOORPLAN
$(B)/stamps/floorplan: $(B)/1_scan.odb FORCE
	$(call stamp,FLOOR SCAN,$(call script,floorplan) $(spares) $(common) $< $(FLOW_SDC) $(sdc_includes))

$(B)/2_floorplan.odb: $(B)/stamps/floorplan
	$(call TIMED,floorplan) $(OPENROAD) -log $(B)/logs/floorplan.log $(call script,floorplan)

# POWER GRID
$(B)/stamps/pdn: $(B)/2_floorplan.odb FORCE
	$(call stamp,PDN FLOOR,$(call script,pdn) $(common) $<)

$(B)/3_pdn.odb: $(B)/stamps/pdn
	$(call TIMED,pdn) $(OPENROAD) -log $(B)/logs/pdn.log $(call script,pdn)

# PLACEMENT
hooks = $(wildcard flow/$(LEVEL)/$(1)_*.tcl)

$(B)/stamps/place: $(B)/3_pdn.odb FORCE
	$(call stamp,PLACE SCAN REPAIR CTS,flow/place.tcl flow/scan_chains.tcl $(spares) flow/buffer_tree.tcl $(call hooks,place) $(common) $< $(FLOW_SDC) $(sdc_includes) $(LEVEL_LIBS))

$(B)/4_place.odb: $(B)/stamps/place
	$(call TIMED,place) $(OPENROAD) -log $(B)/logs/place.log flow/place.tcl

# CLOCK TREE
late := $(common) flow/clock.tcl

$(B)/stamps/cts: $(B)/4_place.odb FORCE
	$(call stamp,CTS PLACE REPAIR SCAN FLOOR,flow/cts.tcl flow/scan_chains.tcl $(call hooks,cts) $(late) $< $(FLOW_SDC) $(sdc_includes) $(LEVEL_LIBS))

$(B)/5_cts.odb: $(B)/stamps/cts
	$(call TIMED,cts) $(OPENROAD) -log $(B)/logs/cts.log flow/cts.tcl

# GLOBAL ROUTE
$(B)/stamps/grt: $(B)/5_cts.odb FORCE
	$(call stamp,GRT ROUTE CTS REPAIR PLACE,flow/grt.tcl $(spares) $(call hooks,grt) $(late) $< $(FLOW_SDC) $(sdc_includes) $(LEVEL_LIBS))

$(B)/6_grt.odb: $(B)/stamps/grt
	$(call TIMED,grt) $(OPENROAD) -log $(B)/logs/grt.log flow/grt.tcl

# DETAILED ROUTE
$(B)/stamps/route: $(B)/6_grt.odb FORCE
	$(call stamp,ROUTE CTS,flow/route.tcl $(call hooks,route) $(late) $< $(FLOW_SDC) $(sdc_includes) $(LEVEL_LIBS))

$(B)/7_route.odb: $(B)/stamps/route
	$(call TIMED,route) $(OPENROAD) -log $(B)/logs/route.log flow/route.tcl

# FILL AND OUTPUTS
ifneq ($(B),$(FIX_DIR))
$(B)/stamps/final: $(B)/7_route.odb FORCE
	$(call stamp,FINAL CTS,flow/final.tcl flow/eco.tcl $(call hooks,final) $(late) $< $(FLOW_SDC) $(sdc_includes) $(LEVEL_LIBS))

$(B)/final.odb $(B)/final.def $(B)/final.v $(B)/final.spef &: $(B)/stamps/final
	$(call TIMED,final) $(OPENROAD) -log $(B)/logs/final.log flow/final.tcl
else
# METAL-ONLY FIX
# The fix starts from 1.1's final top and its spare table. The edit picks
# the spares and rewires them, the route step routes the changed nets alone
# and splices them in, in rounds until the router's corner check finds no
# marker on them, and the last step writes the outputs as the final stage
# does.
fix_start := build/$(TOP)/final.odb
fix_scripts := eco/mcast_floor/session.py eco/mcast_floor/edit.py eco/mcast_floor/rounds.sh eco/mcast_floor/route.py \
  eco/mcast_floor/corners.py eco/mcast_floor/finish.tcl

$(B)/spares_start.csv: $(fix_start) scripts/spare_table.py
	@mkdir -p $(@D)
	openroad -python -no_splash -exit scripts/spare_table.py $< $@ --level $(TOP)

$(B)/stamps/final: $(fix_start) $(B)/spares_start.csv FORCE
	$(call stamp,ROUTE GRT,$(fix_scripts) $(late) $(fix_start) $(B)/spares_start.csv $(FLOW_SDC) $(sdc_includes) $(LEVEL_LIBS))

$(B)/final.odb $(B)/final.def $(B)/final.v $(B)/final.spef &: $(B)/stamps/final
	FIX_START=$(fix_start) FIX_SPARES=$(B)/spares_start.csv $(call TIMED,fix_edit) \
	  openroad -python -no_splash -exit -log $(B)/logs/fix_edit.log eco/mcast_floor/edit.py
	$(call TIMED,fix_route) eco/mcast_floor/rounds.sh
	$(call TIMED,fix_finish) $(OPENROAD) -log $(B)/logs/fix_finish.log eco/mcast_floor/finish.tcl

$(B)/fix.png: $(B)/final.odb eco/mcast_floor/image.tcl
	$(OPENROAD) -log $(B)/logs/image_fix.log eco/mcast_floor/image.tcl

.PHONY: reach
reach:
	@mkdir -p $(B)/reports
	$(OPENROAD) -log $(B)/logs/$(basename $(notdir $(REACH_OUT))).log eco/mcast_floor/reach.tcl
endif

# LAYOUT
$(B)/stamps/gds: $(B)/final.def $(LEVEL_LAYOUTS) FORCE
	$(call stamp,GDS SYNTH,flow/gds.tcl flow/gds.py $(common) $< $(LEVEL_LAYOUTS))

$(B)/final.gds: $(B)/stamps/gds
	$(call TIMED,gds) $(OPENROAD) -log $(B)/logs/gds.log flow/gds.tcl

# PICTURES
.PRECIOUS: $(B)/stamps/image-%
$(B)/stamps/image-%: $(B)/%.odb FORCE
	$(call stamp,IMAGE,flow/image.tcl $<)

$(B)/%.png: $(B)/stamps/image-%
	IMAGE_STAGE=$* $(OPENROAD) -log $(B)/logs/image_$*.log flow/image.tcl

# ABSTRACT
# One corner a session, or the fast view takes the slow clock-to-output.
abstract_inputs := $(B)/$(ABSTRACT_SOURCE).odb $(if $(filter final,$(ABSTRACT_SOURCE)),$(B)/final.spef)

abstract_libs := $(foreach corner,$(ABSTRACT_CORNERS),$(B)/$(LEVEL)_$(corner).lib)

# A level with hardened blocks takes its clock tree arcs again, with the
# blocks' own trees counted.
abstract_tree_arcs := $(if $(SYNTH_BLACKBOXES),flow/tree_arcs.tcl)

$(B)/stamps/abstract: $(abstract_inputs) $(LEVEL_VIEW_LIBS) FORCE
	$(call stamp,ABSTRACT,flow/abstract.tcl $(abstract_tree_arcs) $(common) $(abstract_inputs) $(ABSTRACT_SDC) $(sdc_includes) $(LEVEL_VIEW_LIBS))

$(B)/$(LEVEL).lef $(abstract_libs) &: $(B)/stamps/abstract
	$(foreach corner,$(ABSTRACT_CORNERS),ABSTRACT_CORNER=$(corner) $(OPENROAD) -log $(B)/logs/abstract_$(corner).log flow/abstract.tcl && \
	  $(if $(abstract_tree_arcs),ABSTRACT_CORNER=$(corner) $(OPENROAD) -log $(B)/logs/tree_arcs_$(corner).log $(abstract_tree_arcs) &&)) true

# HAND-OFF
# Sign-off times the layout on parasitics that it extracts itself at each of
# its corners, and the hand-off carries those, from a run of that one check
# in a folder of its own.
H := $(HANDOFF)/$(LEVEL)
# The fix's top is judged by a configuration of its own.
SIGNOFF_NAME := $(if $(filter $(FIX_DIR),$(B)),$(FIX),$(LEVEL))
signoff_parasitics := build/signoff/$(SIGNOFF_NAME)-parasitics
signoff_spefs := $(foreach corner,$(HANDOFF_CORNERS),$(signoff_parasitics)/parasitics/$(corner).spef)

stage-handoff: $(addprefix $(H)/$(LEVEL),.gds .def .v .sim.v .scan_chains .spares.csv .lef) \
  $(foreach corner,$(ABSTRACT_CORNERS),$(H)/$(LEVEL)_$(corner).lib) \
  $(foreach corner,$(HANDOFF_CORNERS),$(H)/$(LEVEL)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(H)/$(LEVEL).$(mode).sdc)

$(H):
	mkdir -p $@

$(signoff_spefs) &: $(B)/final.odb
	signoff run signoff/$(SIGNOFF_NAME).toml --only parasitics -j $(THREADS) --out $(signoff_parasitics)

$(H)/$(LEVEL).gds $(H)/$(LEVEL).def: $(H)/$(LEVEL).%: $(B)/final.% | $(H)
	cp $< $@

$(H)/$(LEVEL).lef $(patsubst $(B)/%,$(H)/%,$(abstract_libs)): $(H)/%: $(B)/% | $(H)
	cp $< $@

$(H)/$(LEVEL)_%.spef: $(signoff_parasitics)/parasitics/%.spef | $(H)
	cp $< $@

$(H)/$(LEVEL).v $(H)/$(LEVEL).sim.v $(H)/$(LEVEL).scan_chains &: $(B)/final.odb flow/handoff.tcl flow/scan_chains.tcl $(LEVEL_CHAINS) | $(H)
	$(OPENROAD) -log $(B)/logs/handoff.log flow/handoff.tcl

# The fix's table marks the spares that it uses.
fix_used := $(if $(filter $(FIX_DIR),$(B)),$(B)/eco/used_spares.csv)

$(H)/$(LEVEL).spares.csv: $(B)/final.odb scripts/spare_table.py scripts/check_spares.py $(fix_used) | $(H)
	openroad -python -no_splash -exit scripts/spare_table.py $< $@ --level $(LEVEL) $(if $(fix_used),--used $(fix_used))

$(H)/$(LEVEL).%.sdc: constraints/$(LEVEL).%.sdc $(B)/final.odb $(signoff_spefs) flow/handoff_sdc.tcl $(sdc_includes) $(LEVEL_LIBS) | $(H)
	HANDOFF_MODE=$* SIGNOFF_RUN=$(signoff_parasitics) $(OPENROAD) -log $(B)/logs/handoff_$*.log flow/handoff_sdc.tcl

endif
