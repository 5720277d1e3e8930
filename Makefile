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
.PHONY: $(addprefix part-,$(STAGES) abstract handoff macro_clock) $(addprefix top-,$(STAGES) abstract handoff macro_clock)
$(addprefix part-,$(STAGES) abstract handoff macro_clock): part-%:
	@$(MAKE) --no-print-directory LEVEL=$(PART) stage-$*

$(addprefix top-,$(STAGES) abstract handoff macro_clock): top-%:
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

$(HANDOFF)/macros.rst: $(part_final).odb $(top_final).odb scripts/macro_table.py
	openroad -python -no_splash -exit scripts/macro_table.py $(top_final).odb $(part_final).odb $@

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
# PROJECT_CHECKS and its command as check_NAME. The last two read the
# hand-off, which `make handoff` writes first.
PROJECT_CHECKS := floorplan_partition floorplan_top withdrawn_macro scan_shift_partition scan_shift_top four_state \
  link_array xoff_margin config_decode flat_timing clock_tree slvt_share channels spares_partition spares_top handoff_sdc scan_chains
check_floorplan_partition := openroad -python -no_splash -exit scripts/check_floorplan.py $(part_final).odb --stage routed
check_floorplan_top := openroad -python -no_splash -exit scripts/check_floorplan.py $(top_final).odb --stage routed
check_withdrawn_macro := python3 scripts/check_withdrawn_macro.py build/$(PART) build/$(TOP)
check_scan_shift_partition := python3 scripts/scan_shift_sim.py $(part_final).odb
check_scan_shift_top := python3 scripts/scan_shift_sim.py $(top_final).odb --partition $(part_final).odb
check_four_state := scripts/four_state_sim.sh
check_link_array := scripts/link_array_check.sh
check_xoff_margin := scripts/xoff_margin_proof.sh
check_config_decode := scripts/config_decode_check.sh
check_flat_timing := scripts/flat_timing.sh $(flat_inputs) --hold-ps 5
check_clock_tree := scripts/flat_timing.sh --clock-tree $(flat_inputs)
check_slvt_share := python3 scripts/check_slvt_share.py $(part_final).odb $(top_final).odb --partition $(part_final).odb
check_channels := python3 scripts/check_channels.py $(top_final).odb
check_spares_partition := openroad -python -no_splash -exit scripts/check_spares.py $(part_final).odb --level $(PART) --stage routed
check_spares_top := openroad -python -no_splash -exit scripts/check_spares.py $(top_final).odb --level $(TOP) --stage routed
check_handoff_sdc := scripts/check_handoff_sdc.sh --level $(PART) --level $(TOP)
check_scan_chains := python3 scripts/check_scan_chains.py $(PART) $(TOP)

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
SIGNED := $(PART) $(TOP)

record: layouts
	@mkdir -p build/signoff
	for level in $(SIGNED); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) --record --out build/signoff/$$level-record \
	    > build/signoff/$$level-record.log 2>&1; tail -n 1 build/signoff/$$level-record.log; \
	done

# flow/signoff_runs.sh starts each level's runs as soon as its layout is
# built: the partition's beside the top's flow, the top's beside the
# hand-off and then the project's checks.
signoff release:
	SIGNOFF_JOBS=$(SIGNOFF_JOBS) flow/signoff_runs.sh $@

# Every step runs, and the target fails if any does.
.PHONY: checks
checks:
	status=0; \
	$(foreach check,$(PROJECT_CHECKS),echo "=== $(check)"; $(check_$(check)) || { echo "=== $(check): FAIL"; status=1; };) \
	exit $$status

.PHONY: bump-check
bump-check:
	ODB=$(top_final).odb OUT=build/$(TOP)/bump_sources.toml $(OPENROAD) scripts/bump_sources.tcl
	cmp build/$(TOP)/bump_sources.toml $(bump_sources) || { echo "$(bump_sources) does not match the top's layout: make bump-sources"; exit 1; }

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
# The partition's make names its own folder and sources, since the top's
# make passes its own down to every make below it.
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
$(B)/stamps/final: $(B)/7_route.odb FORCE
	$(call stamp,FINAL CTS,flow/final.tcl flow/eco.tcl $(call hooks,final) $(late) $< $(FLOW_SDC) $(sdc_includes) $(LEVEL_LIBS))

$(B)/final.odb $(B)/final.def $(B)/final.v $(B)/final.spef &: $(B)/stamps/final
	$(call TIMED,final) $(OPENROAD) -log $(B)/logs/final.log flow/final.tcl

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

# MACRO CLOCK PINS
# Arrival of each SRAM clock pin and the worst slack on the macro's inputs,
# one corner a session, on the final layout or on MACRO_CLOCK_SOURCE.
MACRO_CLOCK_SOURCE ?= final
.PHONY: stage-macro_clock
stage-macro_clock: $(B)/$(MACRO_CLOCK_SOURCE).odb
	$(foreach corner,$(KIT_CORNERS),MACRO_CLOCK_SOURCE=$(MACRO_CLOCK_SOURCE) MACRO_CLOCK_CORNER=$(corner) \
	  $(OPENROAD) -log $(B)/logs/macro_clock_$(MACRO_CLOCK_SOURCE)_$(corner).log flow/macro_clock.tcl &&) true

# HAND-OFF
# Sign-off times the layout on parasitics that it extracts itself at each of
# its corners, and the hand-off carries those, from a run of that one check
# in a folder of its own.
H := $(HANDOFF)/$(LEVEL)
signoff_parasitics := build/signoff/$(LEVEL)-parasitics
signoff_spefs := $(foreach corner,$(HANDOFF_CORNERS),$(signoff_parasitics)/parasitics/$(corner).spef)

stage-handoff: $(addprefix $(H)/$(LEVEL),.gds .def .v .sim.v .scan_chains .spares.csv .lef) \
  $(foreach corner,$(ABSTRACT_CORNERS),$(H)/$(LEVEL)_$(corner).lib) \
  $(foreach corner,$(HANDOFF_CORNERS),$(H)/$(LEVEL)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(KIT_CORNERS),$(H)/$(LEVEL).$(mode).$(corner).sdc))

$(H):
	mkdir -p $@

$(signoff_spefs) &: $(B)/final.odb
	signoff run signoff/$(LEVEL).toml --only parasitics -j $(THREADS) --out $(signoff_parasitics)

$(H)/$(LEVEL).gds $(H)/$(LEVEL).def: $(H)/$(LEVEL).%: $(B)/final.% | $(H)
	cp $< $@

$(H)/$(LEVEL).lef $(patsubst $(B)/%,$(H)/%,$(abstract_libs)): $(H)/%: $(B)/% | $(H)
	cp $< $@

$(H)/$(LEVEL)_%.spef: $(signoff_parasitics)/parasitics/%.spef | $(H)
	cp $< $@

$(H)/$(LEVEL).v $(H)/$(LEVEL).sim.v $(H)/$(LEVEL).scan_chains &: $(B)/final.odb flow/handoff.tcl flow/scan_chains.tcl $(LEVEL_CHAINS) | $(H)
	$(OPENROAD) -log $(B)/logs/handoff.log flow/handoff.tcl

$(H)/$(LEVEL).spares.csv: $(B)/final.odb scripts/spare_table.py scripts/check_spares.py | $(H)
	openroad -python -no_splash -exit scripts/spare_table.py $< $@ --level $(LEVEL)

# One SDC for each mode and corner, each from a session with only that corner loaded.
define handoff_sdc
$(H)/$(LEVEL).%.$(1).sdc: constraints/$(LEVEL).%.sdc $(B)/final.odb $(signoff_parasitics)/parasitics/$(1).spef flow/handoff_sdc.tcl flow/gate_libs.tcl \
  $(sdc_includes) $(filter %_$(1).lib,$(LEVEL_LIBS)) | $(H)
	HANDOFF_MODE=$$* HANDOFF_CORNER=$(1) SIGNOFF_RUN=$(signoff_parasitics) $$(OPENROAD) -log $(B)/logs/handoff_$$*_$(1).log flow/handoff_sdc.tcl
endef
$(foreach corner,$(KIT_CORNERS),$(eval $(call handoff_sdc,$(corner))))

endif
