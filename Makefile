DESIGN ?= ciu_lane
THREADS ?= 8
LEVELS := ciu_lane ciu_directory jawfish_ciu
BUILD_DIR := build/$(DESIGN)

include tools/tools.mk
.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:

.PHONY: handoff synth floorplan pdn scan_swap global_place gpl scan_stitch detail_place place abstract routed_partitions cts global_route detail_route finish views gds picture picture_small flow_checks \
	floorplan_check equiv equiv_placed early bench bench_slow_draw ci xstate model signoff clean FORCE

# design sources
DESIGN_JSON ?= designs/$(DESIGN).json
RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2> /dev/null)

# per-level settings
BLACKBOXES_jawfish_ciu := ciu_lane ciu_directory
PARTITIONS_jawfish_ciu := ciu_lane ciu_directory
CLOCKS_jawfish_ciu := clk reg_clk
CLOCKS = $(or $(CLOCKS_$(DESIGN)),clk)
EARLY_ciu_lane := 3_3_dpl.def

# A stage's stamp holds the hash of its inputs and is rewritten only when that hash changes, so stages rerun on
# content and never on dates alone.
define stamp
	@mkdir -p $(@D)/logs
	@{ echo '$(TOOL_VERSIONS) $(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
SYNTH_INPUTS = $(DESIGN_JSON) $(RTL_FILES) constraints/$(DESIGN)_func.sdc tools/synth.tcl tools/tools.mk

$(BUILD_DIR)/1_synth.sha: $(SYNTH_INPUTS) FORCE
	$(call stamp,$(SYNTH_INPUTS),$(BLACKBOXES_$(DESIGN)))

# The layout's copy of the constraints leaves scan_en free, so that placement and repair also see the scan paths.
$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/1_synth.sha
	@test -n "$(strip $(RTL_FILES))" || { echo "synth: no RTL files listed in $(DESIGN_JSON)"; exit 1; }
	DESIGN=$(DESIGN) BUILD_DIR=$(BUILD_DIR) THREADS=$(THREADS) SYNTH_RTL="$(RTL_FILES)" \
	SYNTH_SDC=constraints/$(DESIGN)_func.sdc SYNTH_BLACKBOXES="$(BLACKBOXES_$(DESIGN))" \
	$(SYNTH) > $(BUILD_DIR)/logs/1_synth.log 2>&1 || { tail -20 $(BUILD_DIR)/logs/1_synth.log; exit 1; }
	grep -v 'set_case_analysis 0 \[get_ports scan_en\]' constraints/$(DESIGN)_func.sdc > $(BUILD_DIR)/1_synth.sdc
	@grep -h 'FLOW-040' $(BUILD_DIR)/logs/1_synth.log
	@cat $(BUILD_DIR)/reports/1_synth_vt.txt

$(BUILD_DIR)/1_synth.sdc: $(BUILD_DIR)/1_synth.v
	@test -f $@

synth: $(BUILD_DIR)/1_synth.v

# The top reads its partitions by the abstracts and timing views of their routed layouts, from the floorplan on.
ROUTED_VIEWS = $(foreach partition,$(PARTITIONS_$(DESIGN)), \
	$(foreach corner,$(CORNERS),build/$(partition)/views/$(partition)_$(corner).lib) build/$(partition)/views/$(partition).lef)
CORNERS := SS TT FF

$(ROUTED_VIEWS): routed_partitions ;

routed_partitions:
	@for partition in $(PARTITIONS_$(DESIGN)); do \
	  $(MAKE) views gds DESIGN=$$partition DESIGN_JSON=$(dir $(DESIGN_JSON))$$partition.json THREADS=$(THREADS) || exit 1; \
	done

# layout stages: output, script, input, common inputs
# A level laid out again beneath an unchanged parent takes its pins from PIN_PLACEMENT, a file of place_pin commands.
PIN_PLACEMENT ?=
FLOW_COMMON = flow/common.tcl flow/settings/$(DESIGN).tcl $(BUILD_DIR)/1_synth.sdc $(ROUTED_VIEWS) $(PIN_PLACEMENT)

define layout_stage
$(BUILD_DIR)/$(1).sha: $(BUILD_DIR)/$(3) flow/$(2).tcl $(4) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^))

$(BUILD_DIR)/$(1).odb: $(BUILD_DIR)/$(1).sha
	DESIGN=$(DESIGN) BUILD_DIR=$(BUILD_DIR) THREADS=$(THREADS) $(if $(PIN_PLACEMENT),PIN_PLACEMENT=$(PIN_PLACEMENT)) \
	$$(PNR) flow/$(2).tcl > $(BUILD_DIR)/logs/$(1).log 2>&1 || { tail -20 $(BUILD_DIR)/logs/$(1).log; exit 1; }

$(2): $(BUILD_DIR)/$(1).odb
endef

$(eval $(call layout_stage,2_1_floorplan,floorplan,1_synth.v,$(FLOW_COMMON)))
$(eval $(call layout_stage,2_2_pdn,pdn,2_1_floorplan.odb,$(FLOW_COMMON)))
$(eval $(call layout_stage,2_3_scan_swap,scan_swap,2_2_pdn.odb,$(FLOW_COMMON)))
$(eval $(call layout_stage,3_1_gpl,global_place,2_3_scan_swap.odb,$(FLOW_COMMON)))
$(eval $(call layout_stage,3_2_scan_stitch,scan_stitch,3_1_gpl.odb,$(FLOW_COMMON)))
$(eval $(call layout_stage,3_3_dpl,detail_place,3_2_scan_stitch.odb,$(FLOW_COMMON)))

gpl: global_place

$(BUILD_DIR)/3_3_dpl.def $(BUILD_DIR)/3_3_dpl.v: $(BUILD_DIR)/3_3_dpl.odb
	@test -f $@ || { echo "$@ was not written by the placement stage"; exit 1; }

place: $(BUILD_DIR)/3_3_dpl.def

# clock tree, routing and the final database
BACK_COMMON = $(FLOW_COMMON) flow/corners.tcl flow/settings/$(DESIGN)_back.tcl $(ROUTED_VIEWS)

$(eval $(call layout_stage,4_1_cts,cts,3_3_dpl.odb,$(BACK_COMMON)))
$(eval $(call layout_stage,5_1_grt,global_route,4_1_cts.odb,$(BACK_COMMON)))
$(eval $(call layout_stage,5_2_route,detail_route,5_1_grt.odb,$(BACK_COMMON)))
$(eval $(call layout_stage,6_final,finish,5_2_route.odb,$(BACK_COMMON)))

$(BUILD_DIR)/6_final.def $(BUILD_DIR)/6_final.v $(BUILD_DIR)/6_final.spef: $(BUILD_DIR)/6_final.odb
	@test -f $@ || { echo "$@ was not written by the final stage"; exit 1; }

# sources of each release
# rtl/ and tb/ hold the RTL of record. Every earlier release's RTL and testbench stand in releases/<release>/, a
# frozen copy with its checksums, which the design files of that release list: release 1.1 for the frozen layouts,
# release 1.2 for its functional ECO of the top and for release 1.3, which changed no RTL, and release 1.4 for its
# change in metal. A release that changes
# the RTL first copies rtl/ and tb/ into releases/ under the number of the release that they held.
RELEASE_SOURCES := $(sort $(wildcard releases/*/SHA256SUMS))

release_sources:
	@for sums in $(RELEASE_SOURCES); do \
	  (cd $$(dirname $$sums) && sha256sum --check --quiet SHA256SUMS) || { echo "release_sources: FAIL ($$sums)"; exit 1; }; \
	  echo "release_sources: $$(dirname $$sums) equal to its checksums ($$(wc -l < $$sums) files)"; \
	done

.PHONY: release_sources

# revisions
# The frozen layout of each level is release 1.1's routed layout. The 1.00 GHz revision of release 1.2 is the
# functional ECO's layout of the top beside the frozen partitions, and the 1.04 GHz revision the timing ECO's layout
# of that. Each names its layout (the .odb, with .def, .gds, .v and .spef beside it), its constraints by mode, and
# the folder of its timing views, where the top also finds its partitions' views.
ECO_DIR := build/eco
FIX_DIR := $(ECO_DIR)/functional
SPARE_DIR := build/spares
REVISIONS := 1g00 1g04
# the release that the own checks and the hand-off read, release 1.6's unless named
RELEASE_DIR ?= build/r16
LAYOUT_frozen = build/$(1)/6_final
LAYOUT_1g00 = $(FIX_DIR)/$(1)/6_final
LAYOUT_1g04 = build/$(1)/eco/final
SDC_frozen = constraints/$(1)_$(2).sdc
SDC_1g00 = constraints/$(1)_$(2).sdc
SDC_1g04 = constraints/$(1)_$(2)_1g04.sdc
VIEWS_frozen = build/$(1)/views
VIEWS_1g00 = $(FIX_DIR)/$(1)/views
VIEWS_1g04 = build/$(1)/eco/views
MODES := func shift

# timing views and abstract of a routed level, one session a corner
# A partition's views, and the top's from them, are written again only when the content of their inputs changes.
define revision_views
VIEW_INPUTS_$(1) = $(call LAYOUT_$(1),$(DESIGN)).odb $(call LAYOUT_$(1),$(DESIGN)).spef $(call SDC_$(1),$(DESIGN),func) \
	flow/views.tcl $(foreach partition,$(PARTITIONS_$(DESIGN)),$(foreach corner,$(CORNERS),$(call VIEWS_$(1),$(partition))/$(partition)_$(corner).lib))

$(BUILD_DIR)/7_views_$(1).sha: $$(VIEW_INPUTS_$(1)) FORCE
	$$(call stamp,$$(VIEW_INPUTS_$(1)))

$(call VIEWS_$(1),$(DESIGN))/$(DESIGN)_%.lib: $(BUILD_DIR)/7_views_$(1).sha
	@mkdir -p $$(@D)
	DESIGN=$(DESIGN) BUILD_DIR=$(BUILD_DIR) THREADS=$(THREADS) VIEW_CORNER=$$* VIEW_DIR=$$(@D) \
	VIEW_DB=$(call LAYOUT_$(1),$(DESIGN)).odb VIEW_SPEF=$(call LAYOUT_$(1),$(DESIGN)).spef \
	VIEW_SDC=$(call SDC_$(1),$(DESIGN),func) PARTITION_VIEWS=$(call VIEWS_$(1),%) \
	$(PNR) flow/views.tcl > $(BUILD_DIR)/logs/7_views_$(1)_$$*.log 2>&1 || { tail -20 $(BUILD_DIR)/logs/7_views_$(1)_$$*.log; exit 1; }

$(call VIEWS_$(1),$(DESIGN))/$(DESIGN).lef: $(call VIEWS_$(1),$(DESIGN))/$(DESIGN)_SS.lib
	@test -f $$@
endef
$(foreach revision,frozen 1g04,$(eval $(call revision_views,$(revision))))

views: $(foreach corner,$(CORNERS),$(BUILD_DIR)/views/$(DESIGN)_$(corner).lib) $(BUILD_DIR)/views/$(DESIGN).lef

# GDS with the cells, SRAMs and partitions merged in
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
MACROS_ciu_lane := fakeram7_256x32
MACROS_ciu_directory := fakeregfile_64x64 fakeregfile_128x64
KIT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS = $(foreach macro,$(MACROS_$(DESIGN)),$(PLATFORM_DIR)/lef/$(macro).lef) \
	$(foreach partition,$(PARTITIONS_$(DESIGN)),build/$(partition)/views/$(partition).lef)
GDS_LEFS = $(KIT_LEFS) $(MACRO_LEFS)
GDS_CELLS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	$(foreach partition,$(PARTITIONS_$(DESIGN)),build/$(partition)/6_final.gds)

# The kit's SRAMs have no layout, so they stay empty in the GDS.
$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.def scripts/merge_gds.py $(ROUTED_VIEWS)
	python3 scripts/merge_gds.py --def $< --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(foreach lef,$(GDS_LEFS),--lef $(lef)) $(foreach gds,$(GDS_CELLS),--gds $(gds)) \
	  --allow-empty 'fake.*' --out $@ > $(BUILD_DIR)/logs/6_final_gds.log 2>&1 || { tail -20 $(BUILD_DIR)/logs/6_final_gds.log; exit 1; }

gds: $(BUILD_DIR)/6_final.gds

# abstract and timing views of a placed partition, one session a corner
$(BUILD_DIR)/3_4_abstract.sha: $(BUILD_DIR)/3_3_dpl.odb flow/abstract.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(BUILD_DIR)/$(DESIGN)_slow.lib $(BUILD_DIR)/$(DESIGN)_fast.lib: $(BUILD_DIR)/3_4_abstract.sha
	DESIGN=$(DESIGN) BUILD_DIR=$(BUILD_DIR) THREADS=$(THREADS) CORNER=$(lastword $(subst _, ,$(basename $@))) \
	$(PNR) flow/abstract.tcl > $(BUILD_DIR)/logs/$(notdir $(basename $@)).log 2>&1 || { tail -20 $(BUILD_DIR)/logs/$(notdir $(basename $@)).log; exit 1; }

$(BUILD_DIR)/$(DESIGN).lef: $(BUILD_DIR)/$(DESIGN)_slow.lib
	@test -f $@

abstract: $(BUILD_DIR)/$(DESIGN).lef $(BUILD_DIR)/$(DESIGN)_slow.lib $(BUILD_DIR)/$(DESIGN)_fast.lib

# hand-off views of both revisions
# Each revision of the release gets a folder of every level's GDS, abstract LEF, Liberty per corner, netlist,
# parasitics, constraints by mode and scan chains, and a list of their checksums. RELEASE_DIR=build/spares writes
# release 1.3's.
HANDOFF_ROOT := build/handoff
REVISION ?= 1g00
HANDOFF_DIR = $(HANDOFF_ROOT)/$(REVISION)/$(DESIGN)
HANDOFF_LAYOUT = $(RELEASE_DIR)/$(REVISION)/$(DESIGN)/6_final
HANDOFF_VIEWS = $(RELEASE_DIR)/$(REVISION)/$(DESIGN)/views
HANDOFF_CHAINS = $(RELEASE_DIR)/$(REVISION)/$(DESIGN)/scan_chains.txt

.PHONY: handoff_level $(addprefix handoff_,$(REVISIONS))

handoff: $(addprefix handoff_,$(REVISIONS))

$(addprefix handoff_,$(REVISIONS)): handoff_%:
	rm -rf $(HANDOFF_ROOT)/$*
	@for level in $(LEVELS); do \
	  $(MAKE) handoff_level REVISION=$* DESIGN=$$level THREADS=$(THREADS) || exit 1; \
	done
	cd $(HANDOFF_ROOT)/$* && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS

handoff_level: $(addprefix $(HANDOFF_LAYOUT),.gds .v .spef) $(HANDOFF_VIEWS)/$(DESIGN).lef $(HANDOFF_CHAINS) \
		$(foreach corner,$(CORNERS),$(HANDOFF_VIEWS)/$(DESIGN)_$(corner).lib) \
		$(foreach mode,$(MODES),$(call SDC_$(REVISION),$(DESIGN),$(mode)))
	@mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_LAYOUT).gds $(HANDOFF_DIR)/$(DESIGN).gds
	cp $(HANDOFF_LAYOUT).v $(HANDOFF_DIR)/$(DESIGN).v
	cp $(HANDOFF_LAYOUT).spef $(HANDOFF_DIR)/$(DESIGN).spef
	cp $(HANDOFF_CHAINS) $(HANDOFF_DIR)/$(DESIGN)_scan_chains.txt
	cp $(HANDOFF_VIEWS)/$(DESIGN).lef $(foreach corner,$(CORNERS),$(HANDOFF_VIEWS)/$(DESIGN)_$(corner).lib) $(HANDOFF_DIR)/
	$(foreach mode,$(MODES),cp $(call SDC_$(REVISION),$(DESIGN),$(mode)) $(HANDOFF_DIR)/$(DESIGN)_$(mode).sdc;)

# pictures of the routed level: placement beside signal routing, and a small one of both in one panel
PICTURE_DEF ?= $(BUILD_DIR)/6_final.def
PICTURE_LAYOUT = --def $(PICTURE_DEF) $(foreach lef,$(KIT_LEFS),--lef $(lef)) $(foreach lef,$(MACRO_LEFS),--macro-lef $(lef))

picture: $(PICTURE_DEF) $(MACRO_LEFS)
	@mkdir -p doc/images $(BUILD_DIR)/logs
	python3 scripts/layout_picture.py $(PICTURE_LAYOUT) --out doc/images/$(DESIGN).png > $(BUILD_DIR)/logs/picture.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/logs/picture.log; exit 1; }
	@tail -1 $(BUILD_DIR)/logs/picture.log

picture_small: $(PICTURE_DEF) $(MACRO_LEFS)
	@mkdir -p doc/images $(BUILD_DIR)/logs
	python3 scripts/layout_picture.py $(PICTURE_LAYOUT) --panels overlay --supply hidden --width 480 \
	  --out doc/images/$(DESIGN)_small.png > $(BUILD_DIR)/logs/picture_small.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/logs/picture_small.log; exit 1; }

# checks on the placed design
flow_checks: $(BUILD_DIR)/3_3_dpl.odb
	DESIGN=$(DESIGN) BUILD_DIR=$(BUILD_DIR) THREADS=$(THREADS) CHECK_DB=$(BUILD_DIR)/3_3_dpl.odb \
	$(PNR) flow/flow_checks.tcl > $(BUILD_DIR)/logs/flow_checks.log 2>&1 || { tail -20 $(BUILD_DIR)/logs/flow_checks.log; exit 1; }

floorplan_check: $(BUILD_DIR)/3_3_dpl.def
	python3 scripts/check_floorplan.py --design $(DESIGN) --def $(BUILD_DIR)/3_3_dpl.def

# equivalence of the synthesized and the placed netlist with the RTL
equiv: $(BUILD_DIR)/1_synth.v
	BUILD_DIR=$(BUILD_DIR) THREADS=$(THREADS) EQUIV_RTL="$(RTL_FILES)" EQUIV_CLOCKS="$(CLOCKS)" EQUIV_BLACKBOXES="$(BLACKBOXES_$(DESIGN))" \
	$(EQUIV) $(DESIGN) $(BUILD_DIR)/1_synth.v synth

equiv_placed: $(BUILD_DIR)/3_3_dpl.v
	BUILD_DIR=$(BUILD_DIR) THREADS=$(THREADS) EQUIV_RTL="$(RTL_FILES)" EQUIV_CLOCKS="$(CLOCKS)" EQUIV_BLACKBOXES="$(BLACKBOXES_$(DESIGN))" \
	$(EQUIV) $(DESIGN) $(BUILD_DIR)/3_3_dpl.v placed

# sign-off
# The early check reads the placed DEF of the level that CI places, and the synthesized netlist of the others.
EARLY_INPUT ?= $(BUILD_DIR)/$(or $(EARLY_$(DESIGN)),1_synth.v)

early: $(EARLY_INPUT)
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --early $(EARLY_INPUT) --out build/signoff_$(DESIGN)_early

BENCH_CHECKS ?= lock,design,bench,mutants,coverage

bench:
	@status=0; for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(THREADS) --only $(BENCH_CHECKS) --out build/signoff_$${level}_bench || status=1; \
	done; exit $$status

# Both revisions are judged from one build. Under make -j 4 the partitions' runs go side by side, and each top's
# run starts after its partitions', because its power and drop checks read their reports. The tops' runs take
# SIGNOFF_TOP_JOBS workers each, since they meet once the partitions' runs are done. Every run records its figures
# and leaves its log and exit status beside its folder, also when another one fails. The project's own checks of
# both revisions, which read the layouts and no sign-off report, run one after another beside the sign-off runs
# once both revisions are built.
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_TOP_JOBS ?= $(SIGNOFF_JOBS)
SIGNOFF_FLAGS ?=
SIGNOFF_RECORD ?= --record
# Release 1.6 is judged: every level of both revisions, the directory laid out again. The 1.00 GHz levels start once
# their layouts are in, while the timing ECO rounds of the 1.04 GHz revision and its spares follow. Release 1.4's
# change in metal and release 1.5's layouts are not built here (make r14 and make r15 build them).
SIGNOFF_LEVELS := $(addsuffix _r16,$(LEVELS))
SIGNOFF_TOPS := jawfish_ciu_r16
SIGNOFF_RUNS := $(SIGNOFF_LEVELS) $(addsuffix _1g04,$(SIGNOFF_LEVELS))

.PHONY: signoff_build signoff_fix_build signoff_spares_build signoff_r16_build signoff_eco_build signoff_r16_1g04_build \
	signoff_own $(addprefix signoff_,$(SIGNOFF_RUNS))

signoff_build:
	$(MAKE) gds DESIGN=jawfish_ciu THREADS=$(THREADS)

signoff_fix_build: signoff_build
	$(MAKE) eco_functional THREADS=$(THREADS)

signoff_spares_build: signoff_fix_build
	$(MAKE) spares_1g00 THREADS=$(THREADS)

signoff_r16_build: signoff_spares_build
	$(MAKE) r16_1g00 THREADS=$(THREADS)

# The rounds follow the 1.00 GHz spares and layouts, because the makes would otherwise link the same partitions' files.
signoff_eco_build: signoff_r16_build
	$(MAKE) eco THREADS=$(THREADS)
	$(MAKE) spares_1g04 THREADS=$(THREADS)

signoff_r16_1g04_build: signoff_eco_build
	$(MAKE) r16_1g04 THREADS=$(THREADS)

$(addprefix signoff_,$(SIGNOFF_RUNS)): signoff_%:
	-signoff run signoff/$*.toml -j $(if $(filter jawfish_ciu%,$*),$(SIGNOFF_TOP_JOBS),$(SIGNOFF_JOBS)) $(SIGNOFF_RECORD) $(SIGNOFF_FLAGS) --out build/signoff_$* > build/signoff_$*.log 2>&1; \
	  echo $$? > build/signoff_$*.status; tail -3 build/signoff_$*.log

$(addprefix signoff_,$(addsuffix _r16,$(PARTITIONS_jawfish_ciu))): signoff_r16_build
signoff_jawfish_ciu_r16: $(addprefix signoff_,$(addsuffix _r16,$(PARTITIONS_jawfish_ciu))) signoff_r16_build
$(addprefix signoff_,$(addsuffix _r16_1g04,$(PARTITIONS_jawfish_ciu))): signoff_r16_1g04_build
signoff_jawfish_ciu_r16_1g04: $(addprefix signoff_,$(addsuffix _r16_1g04,$(PARTITIONS_jawfish_ciu)))

signoff_own: signoff_r16_1g04_build
	@status=0; for check in release_sources xstate $(OWN_CHECKS) $(OWN_FIX_CHECKS) $(OWN_ECO_CHECKS) $(OWN_R16_CHECKS); do \
	  $(MAKE) $$check THREADS=$(THREADS) || { status=1; echo "signoff_own: $$check FAILED"; }; \
	done; \
	echo $$status > build/signoff_own.status

signoff: signoff_jawfish_ciu_r16 signoff_jawfish_ciu_r16_1g04 signoff_own
	@status=0; for run in $(SIGNOFF_RUNS) own; do \
	  test "$$(cat build/signoff_$$run.status)" = 0 || { status=1; echo "signoff: $$run FAILED"; }; \
	done; \
	exit $$status

ci:
	THREADS=$(THREADS) BENCH_CHECKS=$(BENCH_CHECKS) scripts/ci_suite.sh

# passes only when the testbench fails on the case's slow draw of the workload
bench_slow_draw:
	SIM="$(SIM)" scripts/bench_slow_draw.sh

# four-state reset simulation of the RTL of record, and of the routed netlists of both revisions of the release;
# each _bad variant runs on a copy whose reset synchronizers have lost their reset, and must fail
OWN_FIX_CHECKS := xstate_netlist xstate_netlist_1g04

xstate:
	SIM="$(SIM)" scripts/xstate_reset.sh --design $(R16_JSON)

xstate_bad:
	SIM="$(SIM)" scripts/xstate_reset.sh --design $(R16_JSON) --broken

xstate_netlist:
	SIM="$(SIM)" scripts/xstate_reset.sh --design $(R16_JSON) --netlist $(RELEASE_DIR)/1g00

xstate_netlist_1g04:
	SIM="$(SIM)" scripts/xstate_reset.sh --design $(R16_JSON) --netlist $(RELEASE_DIR)/1g04

xstate_netlist_bad:
	SIM="$(SIM)" scripts/xstate_reset.sh --design $(R16_JSON) --netlist $(RELEASE_DIR)/1g00 --broken

.PHONY: xstate xstate_bad xstate_netlist xstate_netlist_1g04 xstate_netlist_bad

# the models need the Debian package rumur
model:
	command -v rumur > /dev/null || { apt-get update -q && apt-get install -y -q rumur; }
	$(MAKE) -C model all

clean:
	rm -rf $(BUILD_DIR)

FORCE:

# project's own sign-off checks, each with a bad input that shows it failing
OWN_CHECKS := own_flat_timing own_slvt own_idle_power own_scan_shift own_floorplan

# The checks read the final netlists of the 1.00 GHz revision of the release that RELEASE_DIR holds, release 1.6's
# unless named. OWN_STAGE=placed tries them on the placed netlists of the frozen build, and every check that needs a
# clock tree then fails.
OWN_STAGE ?= final
OWN_BUILD = $(if $(filter placed,$(OWN_STAGE)),build,$(RELEASE_DIR)/1g00)

own_flat_timing:
	PNR="$(PNR)" scripts/own_flat_timing.sh --stage $(OWN_STAGE) --build $(OWN_BUILD)

own_flat_timing_bad:
	PNR="$(PNR)" scripts/own_flat_timing.sh --stage $(OWN_STAGE) --build $(OWN_BUILD) --extra-sdc tests/cases/flat_timing_late_lane.sdc

own_slvt:
	python3 scripts/own_slvt.py --stage $(OWN_STAGE) --build $(OWN_BUILD)

own_slvt_bad:
	python3 scripts/own_slvt.py --stage $(OWN_STAGE) --build $(OWN_BUILD) --netlist ciu_lane=tests/cases/slvt_heavy_lane.v

own_idle_power:
	PNR="$(PNR)" python3 scripts/own_idle_power.py --stage $(OWN_STAGE) --build $(OWN_BUILD) --threads $(THREADS)

own_idle_power_bad:
	PNR="$(PNR)" python3 scripts/own_idle_power.py --stage $(OWN_STAGE) --build $(OWN_BUILD) --threads $(THREADS) \
	  --netlist-patch tests/cases/clock_gates_open.sed --work build/own/idle_power_bad

own_scan_shift:
	SIM="$(SIM)" python3 scripts/own_scan_shift.py --stage $(OWN_STAGE) --build $(OWN_BUILD)

own_scan_shift_bad:
	SIM="$(SIM)" python3 scripts/own_scan_shift.py --stage $(OWN_STAGE) --build $(OWN_BUILD) --level ciu_directory \
	  --work build/own/scan_shift_bad --chains ciu_directory=tests/cases/scan_chains_directory_wrong.txt

# utilization, channels between partitions and scan chains of every placed level
# The routed layout gives the hold buffers at SRAM inputs. The top's chains are traced in the release's routed
# layout, which holds release 1.2's new flops.
# The partitions' placed layouts and spare maps are release 1.6's: the lane's of release 1.1 and 1.3, the directory's
# its new ones.
FLOORPLAN_PLACED_ciu_lane = build/ciu_lane/3_3_dpl.def
FLOORPLAN_PLACED_ciu_directory = $(R16_BASE)/3_3_dpl.def
FLOORPLAN_MAP_ciu_lane = eco/spares/ciu_lane.csv
FLOORPLAN_MAP_ciu_directory = $(R16_MAPS)/ciu_directory.csv

own_floorplan:
	@status=0; \
	$(foreach level,$(PARTITIONS_jawfish_ciu),python3 scripts/check_floorplan.py --design $(level) \
	  --def $(FLOORPLAN_PLACED_$(level)) --routed-def $(RELEASE_DIR)/1g00/$(level)/6_final.def \
	  --spare-map $(FLOORPLAN_MAP_$(level)) || status=1;) \
	python3 scripts/check_floorplan.py --design jawfish_ciu --def $(RELEASE_DIR)/1g00/jawfish_ciu/6_final.def \
	  --routed-def $(RELEASE_DIR)/1g00/jawfish_ciu/6_final.def --spare-map eco/spares/jawfish_ciu.csv || status=1; \
	exit $$status

# release 1.3's directory judged by release 1.4's map, whose used spare flop is on no chain there
own_floorplan_bad:
	python3 scripts/check_floorplan.py --design ciu_directory --def build/ciu_directory/3_3_dpl.def \
	  --routed-def $(SPARE_DIR)/1g00/ciu_directory/6_final.def --spare-map eco/spares/ciu_directory.csv --expect-fail

.PHONY: $(OWN_CHECKS) $(addsuffix _bad,$(OWN_CHECKS))

# timing models against flat timing of their own layouts, every level, corner and revision
# MODEL_BUILD names another build folder, such as a later layout's.
MODEL_BUILD ?= build
MODEL_WORK ?= build/own/model_arcs

own_model_arcs:
	PNR="$(subst -threads $(THREADS),-threads 1,$(PNR))" python3 scripts/own_model_arcs.py --build $(MODEL_BUILD) \
	  --work $(MODEL_WORK) --threads $(THREADS)

# the slow lane timed by its fast view, which must fail
own_model_arcs_bad:
	PNR="$(subst -threads $(THREADS),-threads 1,$(PNR))" python3 scripts/own_model_arcs.py --build $(MODEL_BUILD) \
	  --work $(MODEL_WORK)_bad --levels ciu_lane --corners SS --revisions 1g00 \
	  --model ciu_lane:1g00:SS=$(MODEL_BUILD)/ciu_lane/views/ciu_lane_FF.lib

# the top's register tree by unit, clock gate and leaf, at both corners
# SPREAD_STAGE=4_1_cts with LAYOUT_BUILD=build gives the frozen top's figures on the placement estimates that the tree
# builder balanced.
LAYOUT_BUILD ?= $(FIX_DIR)
SPREAD_STAGE ?= 6_final
SPREAD_WORK ?= build/own/clock_spread

clock_spread:
	@mkdir -p $(SPREAD_WORK)
	@status=0; for corner in slow fast; do \
	  DESIGN=jawfish_ciu BUILD_DIR=$(LAYOUT_BUILD)/jawfish_ciu THREADS=$(THREADS) CORNER=$$corner SPREAD_STAGE=$(SPREAD_STAGE) \
	  SPREAD_REPORT=$(SPREAD_WORK)/$(SPREAD_STAGE)_$$corner.txt \
	  $(PNR) scripts/clock_spread.tcl > $(SPREAD_WORK)/$(SPREAD_STAGE)_$$corner.log 2>&1 || status=1; \
	  cat $(SPREAD_WORK)/$(SPREAD_STAGE)_$$corner.txt 2> /dev/null || tail -20 $(SPREAD_WORK)/$(SPREAD_STAGE)_$$corner.log; \
	done; exit $$status

# the top's repair buffers by the step that named them, the frozen placement telling the later ones apart
repair_buffers:
	python3 scripts/repair_buffers.py --def $(LAYOUT_BUILD)/jawfish_ciu/6_final.def \
	  --placed-def build/jawfish_ciu/3_3_dpl.def

.PHONY: own_model_arcs own_model_arcs_bad clock_spread repair_buffers

# second revision, 1.04 GHz by timing ECO on each level's routed database
ECO_PERIOD := 961.5
ECO_CORNERS := SS FF
ECO_ROUNDS := 1 2
ECO_LAST := $(ECO_DIR)/round$(lastword $(ECO_ROUNDS))

# Its constraints are the first revision's with the core period alone changed, and the check proves that.
constraints/%_1g04.sdc: constraints/%.sdc
	sed 's/^set period 1000$$/set period $(ECO_PERIOD)/' $< > $@

ECO_SDC := $(foreach level,$(LEVELS),$(foreach mode,$(MODES),$(call SDC_1g04,$(level),$(mode))))

own_eco_constraints: $(ECO_SDC)
	python3 scripts/own_eco_constraints.py --period $(ECO_PERIOD)

own_eco_constraints_bad:
	python3 scripts/own_eco_constraints.py --period $(ECO_PERIOD) --file ciu_lane_func=tests/cases/eco_constraints_lane_header.sdc

# timing of a routed level at the new period, one session a mode and corner: folder, level, mode, corner, layout,
# partitions' views
define eco_measure
$(1)/$(2)_$(3)_$(4).tsv: $(5)/6_final.odb $(5)/6_final.spef $(6) $(call SDC_1g04,$(2),$(3)) eco/measure.tcl flow/common.tcl
	@mkdir -p $$(@D)
	DESIGN=$(2) BUILD_DIR=$(5) THREADS=$$(THREADS) MODE=$(3) CORNER=$(if $(filter SS,$(4)),slow,fast) \
	MEASURE_SDC=$(call SDC_1g04,$(2),$(3)) MEASURE_OUT=$$@ \
	$$(PNR) eco/measure.tcl > $$(basename $$@).log 2>&1 || { tail -20 $$(basename $$@).log; exit 1; }
endef

eco_views = $(foreach mode,$(MODES),$(foreach corner,$(ECO_CORNERS),$(1)/$(2)_$(mode)_$(corner).tsv))

# baseline of every level of release 1.2's 1.00 GHz revision
eco_partition_views = $(foreach partition,$(PARTITIONS_$(2)),$(1)/$(partition)/views/$(partition)_$(3).lib)

$(foreach level,$(LEVELS),$(foreach mode,$(MODES),$(foreach corner,$(ECO_CORNERS), \
	$(eval $(call eco_measure,$(ECO_DIR)/baseline,$(level),$(mode),$(corner),$(FIX_DIR)/$(level), \
	  $(call eco_partition_views,$(FIX_DIR),$(level),$(corner)))))))

$(ECO_DIR)/baseline/%.tsv: $(call eco_views,$(ECO_DIR)/baseline,%)
	cat $^ > $@

# Flat timing of the 1.00 GHz levels at the new period is expected to fail, so only its figures are required.
$(ECO_DIR)/baseline/flat_timing.txt: $(foreach level,$(LEVELS),$(FIX_DIR)/$(level)/6_final.v $(FIX_DIR)/$(level)/6_final.spef) $(ECO_SDC)
	@mkdir -p $(@D)
	PNR="$(PNR)" scripts/own_flat_timing.sh --build $(FIX_DIR) --sdc-suffix _1g04 --work $(ECO_DIR)/baseline/flat_timing --baseline > $@.new; \
	  test $$(grep -c '^FIGURE' $@.new) -eq 20 || { cat $@.new; exit 1; }
	mv $@.new $@

eco_baseline: $(foreach level,$(LEVELS),$(ECO_DIR)/baseline/$(level).tsv) $(ECO_DIR)/baseline/flat_timing.txt
	@grep -E '^flat timing baseline' $(ECO_DIR)/baseline/flat_timing.txt

# Rounds. A level's script of a round, eco/round<N>_<level>.tcl, runs on the level's database of the round before,
# or on the frozen one, and the top's on the partitions' views of the same round. A level without a script in a
# round keeps its database. Each round is qualified against the baseline, and the last round of every level is the
# revision's layout.
ECO_FLOW := eco/open.tcl eco/close.tcl flow/common.tcl flow/corners.tcl

eco_start = $(if $(filter 1,$(1)),$(FIX_DIR)/$(2),$(ECO_DIR)/round$(word $(1),0 $(ECO_ROUNDS))/$(2))
eco_has_script = $(wildcard eco/round$(1)_$(2).tcl)
eco_qualifications = $(foreach level,$(LEVELS),$(ECO_DIR)/round$(lastword $(foreach round,$(ECO_ROUNDS), \
	$(if $(call eco_has_script,$(round),$(level)),$(round))))/$(level)/qualification.log)
eco_gds_lefs = $(KIT_LEFS) $(foreach macro,$(MACROS_$(2)),$(PLATFORM_DIR)/lef/$(macro).lef) \
	$(foreach partition,$(PARTITIONS_$(2)),$(1)/$(partition)/views/$(partition).lef)
eco_gds_cells = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	$(foreach partition,$(PARTITIONS_$(2)),$(1)/$(partition)/6_final.gds)

# round, level, its folder
define eco_round
$(3)/1_synth.sdc: $(call SDC_1g04,$(2),func)
	@mkdir -p $$(@D)
	grep -v 'set_case_analysis 0 \[get_ports scan_en\]' $$< > $$@

$(3)/scan_chains.txt: $(FIX_DIR)/$(2)/scan_chains.txt
	@mkdir -p $$(@D)
	cp $$< $$@

ifneq ($(call eco_has_script,$(1),$(2)),)
$(3)/6_final.odb: $(call eco_start,$(1),$(2))/6_final.odb $(call eco_start,$(1),$(2))/6_final.spef $(3)/1_synth.sdc \
	  eco/round$(1)_$(2).tcl eco/settings/$(2).tcl flow/settings/$(2).tcl flow/settings/$(2)_back.tcl $(ECO_FLOW) \
	  $(foreach corner,SS FF,$(call eco_partition_views,$(ECO_DIR)/round$(1),$(2),$(corner)))
	@mkdir -p $$(@D)/logs
	DESIGN=$(2) BUILD_DIR=$(3) THREADS=$$(THREADS) ECO_ROUND=$(1) ECO_START=$(call eco_start,$(1),$(2)) \
	$$(PNR) eco/round$(1)_$(2).tcl > $(3)/logs/eco_$(1).log 2>&1 || { tail -20 $(3)/logs/eco_$(1).log; exit 1; }

$(3)/6_final.def $(3)/6_final.v $(3)/6_final.spef: $(3)/6_final.odb
	@test -f $$@

$(3)/views/$(2)_%.lib: $(3)/6_final.odb $(3)/6_final.spef $(call SDC_1g04,$(2),func) flow/views.tcl \
	  $(foreach corner,$(CORNERS),$(call eco_partition_views,$(ECO_DIR)/round$(1),$(2),$(corner)))
	@mkdir -p $$(@D) $(3)/logs
	DESIGN=$(2) BUILD_DIR=$(3) THREADS=$$(THREADS) VIEW_CORNER=$$* VIEW_DIR=$$(@D) \
	VIEW_DB=$(3)/6_final.odb VIEW_SPEF=$(3)/6_final.spef VIEW_SDC=$(call SDC_1g04,$(2),func) \
	PARTITION_VIEWS=$(ECO_DIR)/round$(1)/%/views \
	$$(PNR) flow/views.tcl > $(3)/logs/7_views_$$*.log 2>&1 || { tail -20 $(3)/logs/7_views_$$*.log; exit 1; }

$(3)/views/$(2).lef: $(3)/views/$(2)_SS.lib
	@test -f $$@

$(3)/6_final.gds: $(3)/6_final.def scripts/merge_gds.py $(call eco_gds_lefs,$(ECO_DIR)/round$(1),$(2)) \
	  $(call eco_gds_cells,$(ECO_DIR)/round$(1),$(2))
	python3 scripts/merge_gds.py --def $$< --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(foreach lef,$(call eco_gds_lefs,$(ECO_DIR)/round$(1),$(2)),--lef $(lef)) \
	  $(foreach gds,$(call eco_gds_cells,$(ECO_DIR)/round$(1),$(2)),--gds $(gds)) \
	  --allow-empty 'fake.*' --out $$@ > $(3)/logs/6_final_gds.log 2>&1 || { tail -20 $(3)/logs/6_final_gds.log; exit 1; }

$(foreach mode,$(MODES),$(foreach corner,$(ECO_CORNERS), \
	$(eval $(call eco_measure,$(3)/measure,$(2),$(mode),$(corner),$(3),$(call eco_partition_views,$(ECO_DIR)/round$(1),$(2),$(corner))))))

$(3)/measure.tsv: $(call eco_views,$(3)/measure,$(2))
	cat $$^ > $$@

$(3)/qualification.rst: $(3)/measure.tsv $(ECO_DIR)/baseline/$(2).tsv $(3)/6_final.def $(FIX_DIR)/$(2)/6_final.def eco/qualify.py
	python3 eco/qualify.py --level $(2) --round $(1) --baseline $(ECO_DIR)/baseline/$(2).tsv --figures $$< \
	  --start-def $(FIX_DIR)/$(2)/6_final.def --final-def $(3)/6_final.def --route-report $(3)/reports/eco.rpt \
	  --placement-report $(3)/reports/eco_placement.rpt --out $$@ > $(3)/qualification.log; \
	  status=$$$$?; tail -1 $(3)/qualification.log; exit $$$$status
else
# The start's views are prerequisites too, so that they are not linked while their own rule still writes them.
$(addprefix $(3)/,6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.gds) &: \
	  $(addprefix $(call eco_start,$(1),$(2))/,6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.gds) \
	  $(addprefix $(call eco_start,$(1),$(2))/views/$(2),.lef $(foreach corner,$(CORNERS),_$(corner).lib))
	@mkdir -p $(3)
	cp -lf $$^ $(3)/
	if [ -d $(call eco_start,$(1),$(2))/views ]; then rm -rf $(3)/views; cp -rl $(call eco_start,$(1),$(2))/views $(3)/; fi

$(3)/views/$(2)_%.lib: $(3)/6_final.odb
	@test -f $$@

$(3)/views/$(2).lef: $(3)/6_final.odb
	@test -f $$@
endif
endef

$(foreach round,$(ECO_ROUNDS),$(foreach level,$(LEVELS), \
	$(eval $(call eco_round,$(round),$(level),$(ECO_DIR)/round$(round)/$(level)))))

# the revision's layout of each level, from its last round
define eco_layout
$(addprefix $(call LAYOUT_1g04,$(1)),.odb .def .v .spef .gds) &: $(addprefix $(ECO_LAST)/$(1)/6_final,.odb .def .v .spef .gds)
	@mkdir -p $$(@D)
	$$(foreach suffix,.odb .def .v .spef .gds,cp --remove-destination $(ECO_LAST)/$(1)/6_final$$(suffix) $(call LAYOUT_1g04,$(1))$$(suffix);)
endef
$(foreach level,$(LEVELS),$(eval $(call eco_layout,$(level))))

# everything of each round, with a qualification for each level that has a script in it
ECO_OUTPUTS = $(foreach round,$(ECO_ROUNDS),$(foreach level,$(LEVELS),$(addprefix $(ECO_DIR)/round$(round)/$(level)/, \
	6_final.gds scan_chains.txt $(if $(PARTITIONS_$(level)),,$(foreach corner,$(CORNERS),views/$(level)_$(corner).lib)) \
	$(if $(call eco_has_script,$(round),$(level)),qualification.rst))))

eco_rounds: eco_baseline $(ECO_OUTPUTS) $(foreach level,$(LEVELS),$(call LAYOUT_1g04,$(level)).gds)
	@tail -q -n 1 $(eco_qualifications)

# The frozen databases are rebuilt first, as release 1.1 makes them: the top's GDS needs both partitions' views and
# GDS. The functional ECO follows, then the rounds. The partitions' views of the revision, which the top's sign-off
# reads, follow the rounds.
eco:
	$(MAKE) gds DESIGN=jawfish_ciu THREADS=$(THREADS)
	$(MAKE) eco_functional THREADS=$(THREADS)
	$(MAKE) eco_rounds THREADS=$(THREADS)
	@for partition in $(PARTITIONS_jawfish_ciu); do \
	  $(MAKE) $(foreach corner,$(CORNERS),$(call VIEWS_1g04,$$partition)/$${partition}_$(corner).lib) \
	    $(call VIEWS_1g04,$$partition)/$$partition.lef DESIGN=$$partition THREADS=$(THREADS) || exit 1; \
	done

# release 1.2, a functional ECO of the top on release 1.1's routed databases (review row R5-1)
# The change of RTL and testbench is the patch that rtl/ and tb/ hold, and release 1.1's copy is made from them by
# its reverse. The new RTL is synthesized with the project's settings, the equivalence check names the
# registers whose function changed against the routed netlist, eco/functional/patch.py copies their new fan-in into
# the routed top, and eco/functional/jawfish_ciu.tcl places, routes and extracts it. The partitions are taken over
# unchanged. The folder then holds the 1.00 GHz revision of release 1.2, laid out like a round of the timing ECO.
FIX_JSON := designs/jawfish_ciu_eco.json

# the partitions of release 1.1, linked
FIX_PARTITION_FILES := 6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.gds scan_chains.txt

define fix_partition
$(addprefix $(FIX_DIR)/$(1)/,$(FIX_PARTITION_FILES)) $(foreach corner,$(CORNERS),$(FIX_DIR)/$(1)/views/$(1)_$(corner).lib) \
	  $(FIX_DIR)/$(1)/views/$(1).lef &: $(addprefix build/$(1)/,$(FIX_PARTITION_FILES)) \
	  $(foreach corner,$(CORNERS),build/$(1)/views/$(1)_$(corner).lib) build/$(1)/views/$(1).lef
	rm -rf $(FIX_DIR)/$(1)
	mkdir -p $(FIX_DIR)/$(1)
	cp -l $(addprefix build/$(1)/,$(FIX_PARTITION_FILES)) $(FIX_DIR)/$(1)/
	cp -rl build/$(1)/views $(FIX_DIR)/$(1)/
endef
$(foreach partition,$(PARTITIONS_jawfish_ciu),$(eval $(call fix_partition,$(partition))))

FIX_PARTITIONS = $(foreach partition,$(PARTITIONS_jawfish_ciu),$(addprefix $(FIX_DIR)/$(partition)/,$(FIX_PARTITION_FILES)) \
	$(foreach corner,$(CORNERS),$(FIX_DIR)/$(partition)/views/$(partition)_$(corner).lib) $(FIX_DIR)/$(partition)/views/$(partition).lef)

# synthesis of the new RTL, by the synthesis rule with this folder as its build folder, and its proof against that RTL
ifneq ($(BUILD_DIR),$(FIX_DIR)/synth)
$(FIX_DIR)/synth/1_synth.v: FORCE
	$(MAKE) synth DESIGN=jawfish_ciu DESIGN_JSON=$(FIX_JSON) BUILD_DIR=$(FIX_DIR)/synth THREADS=$(THREADS)
endif

$(FIX_DIR)/synth/equiv.log: $(FIX_DIR)/synth/1_synth.v
	BUILD_DIR=$(FIX_DIR)/synth THREADS=$(THREADS) EQUIV_RTL="$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FIX_JSON))" \
	EQUIV_CLOCKS="$(CLOCKS_jawfish_ciu)" EQUIV_BLACKBOXES="$(BLACKBOXES_jawfish_ciu)" \
	$(EQUIV) jawfish_ciu $< synth > $@.new 2>&1 || { cat $@.new; exit 1; }
	mv $@.new $@

# connectivity of both netlists, the changed points and the patch
$(FIX_DIR)/routed.txt: build/jawfish_ciu/6_final.odb eco/functional/netlist_dump.tcl
	@mkdir -p $(FIX_DIR)/logs
	DESIGN=jawfish_ciu BUILD_DIR=build/jawfish_ciu THREADS=$(THREADS) DUMP_DB=$< DUMP_OUT=$@ \
	$(PNR) eco/functional/netlist_dump.tcl > $(FIX_DIR)/logs/dump_routed.log 2>&1 || { tail -20 $(FIX_DIR)/logs/dump_routed.log; exit 1; }

$(FIX_DIR)/changed.txt: $(FIX_DIR)/synth/1_synth.v eco/functional/netlist_dump.tcl $(FIX_PARTITIONS)
	@mkdir -p $(FIX_DIR)/logs
	DESIGN=jawfish_ciu BUILD_DIR=$(FIX_DIR)/synth THREADS=$(THREADS) DUMP_NETLIST=$< DUMP_OUT=$@ \
	$(PNR) eco/functional/netlist_dump.tcl > $(FIX_DIR)/logs/dump_changed.log 2>&1 || { tail -20 $(FIX_DIR)/logs/dump_changed.log; exit 1; }

$(FIX_DIR)/points.txt: build/jawfish_ciu/6_final.v $(FIX_DIR)/synth/1_synth.v $(FIX_DIR)/synth/equiv.log tools/eco_points.sh
	THREADS=$(THREADS) $(ECO_POINTS) jawfish_ciu build/jawfish_ciu/6_final.v $(FIX_DIR)/synth/1_synth.v \
	  $(FIX_DIR)/synth/reports/1_synth_libs.txt $(FIX_DIR)/synth/equiv_synth/in/ref.v.boxes > $@.new 2> $(FIX_DIR)/logs/points.log \
	  || { cat $(FIX_DIR)/logs/points.log; exit 1; }
	mv $@.new $@

# The patch reuses routed nets whose values match in simulation, and a match can be false in states that the
# random values missed. The patched netlist is therefore proved equal to the new one, register by register, and
# each difference that the proof finds is fed back as values of its own, with the net that it blamed set aside,
# for up to five passes.
FIX_PASSES := 1 2 3 4 5

$(FIX_DIR)/patch.tcl $(FIX_DIR)/scan_chains.txt $(FIX_DIR)/patched.v &: $(FIX_DIR)/routed.txt $(FIX_DIR)/changed.txt \
	  $(FIX_DIR)/points.txt build/jawfish_ciu/scan_chains.txt eco/functional/patch.py scripts/liberty_models.py tools/eco_check.sh
	rm -rf $(FIX_DIR)/checks
	mkdir -p $(FIX_DIR)/checks
	@for pass in $(FIX_PASSES); do \
	  python3 eco/functional/patch.py --routed $(FIX_DIR)/routed.txt --changed $(FIX_DIR)/changed.txt \
	    --points $(FIX_DIR)/points.txt --chains build/jawfish_ciu/scan_chains.txt \
	    --out-tcl $(FIX_DIR)/patch.tcl --out-chains $(FIX_DIR)/scan_chains.txt --report $(FIX_DIR)/patch.rpt \
	    --out-verilog $(FIX_DIR)/patched.v $$(for report in $(FIX_DIR)/checks/*.json; do test -f $$report && echo --witnesses $$report; done) \
	    > $(FIX_DIR)/logs/patch_$$pass.log 2>&1 || { cat $(FIX_DIR)/logs/patch_$$pass.log; exit 1; }; \
	  THREADS=$(THREADS) $(ECO_CHECK) jawfish_ciu "$(CLOCKS_jawfish_ciu)" $(FIX_DIR)/synth/1_synth.v $(FIX_DIR)/patched.v \
	    $(FIX_DIR)/synth/reports/1_synth_libs.txt $(FIX_DIR)/synth/equiv_synth/in/ref.v.boxes $(FIX_DIR)/checks/pass_$$pass.json \
	    > $(FIX_DIR)/logs/check_$$pass.log 2>&1; status=$$?; \
	  echo "patch pass $$pass: $$(tail -1 $(FIX_DIR)/logs/check_$$pass.log | cut -c1-160)"; \
	  test $$status -eq 0 && { cp $(FIX_DIR)/checks/pass_$$pass.json $(FIX_DIR)/checks/proof.json; exit 0; }; \
	  test $$status -eq 1 || exit 1; \
	done; echo "patch: the patched netlist is not proved equal after $(words $(FIX_PASSES)) passes"; exit 1
	@grep -v '^  ' $(FIX_DIR)/patch.rpt

# the ECO on the routed top, with the partitions' views of release 1.1
# The patch is placed, repaired, routed and extracted first, and the slews, sizes and thresholds that still miss are
# then mended on the extracted parasitics at the revision's own period.
FIX_PATCHED := $(FIX_DIR)/patched
FIX_TOP := $(FIX_DIR)/jawfish_ciu

$(FIX_PATCHED)/1_synth.sdc $(FIX_TOP)/1_synth.sdc: $(call SDC_1g00,jawfish_ciu,func)
	@mkdir -p $(@D)
	grep -v 'set_case_analysis 0 \[get_ports scan_en\]' $< > $@

$(FIX_PATCHED)/6_final.odb: build/jawfish_ciu/6_final.odb build/jawfish_ciu/6_final.spef $(FIX_PATCHED)/1_synth.sdc \
	  $(FIX_DIR)/patch.tcl $(FIX_DIR)/scan_chains.txt eco/functional/jawfish_ciu.tcl eco/settings/jawfish_ciu.tcl \
	  flow/settings/jawfish_ciu.tcl flow/settings/jawfish_ciu_back.tcl $(ECO_FLOW) $(FIX_PARTITIONS)
	@mkdir -p $(FIX_PATCHED)/logs
	DESIGN=jawfish_ciu BUILD_DIR=$(FIX_PATCHED) THREADS=$(THREADS) ECO_ROUND=functional ECO_START=build/jawfish_ciu \
	ECO_PATCH=$(FIX_DIR)/patch.tcl ECO_CHAINS=$(FIX_DIR)/scan_chains.txt \
	$(PNR) eco/functional/jawfish_ciu.tcl > $(FIX_PATCHED)/logs/eco_functional.log 2>&1 || { tail -20 $(FIX_PATCHED)/logs/eco_functional.log; exit 1; }

$(FIX_PATCHED)/6_final.spef $(FIX_PATCHED)/scan_chains.txt: $(FIX_PATCHED)/6_final.odb
	@test -f $@

$(FIX_TOP)/6_final.odb: $(FIX_PATCHED)/6_final.odb $(FIX_PATCHED)/6_final.spef $(FIX_PATCHED)/scan_chains.txt \
	  $(FIX_TOP)/1_synth.sdc eco/functional/jawfish_ciu_timing.tcl eco/settings/jawfish_ciu.tcl flow/settings/jawfish_ciu.tcl \
	  flow/settings/jawfish_ciu_back.tcl $(ECO_FLOW) $(FIX_PARTITIONS)
	@mkdir -p $(FIX_TOP)/logs
	cp $(FIX_PATCHED)/scan_chains.txt $(FIX_TOP)/scan_chains.txt
	DESIGN=jawfish_ciu BUILD_DIR=$(FIX_TOP) THREADS=$(THREADS) ECO_ROUND=functional_timing ECO_START=$(FIX_PATCHED) \
	$(PNR) eco/functional/jawfish_ciu_timing.tcl > $(FIX_TOP)/logs/eco_timing.log 2>&1 || { tail -20 $(FIX_TOP)/logs/eco_timing.log; exit 1; }

$(FIX_TOP)/6_final.def $(FIX_TOP)/6_final.v $(FIX_TOP)/6_final.spef $(FIX_TOP)/scan_chains.txt: $(FIX_TOP)/6_final.odb
	@test -f $@

$(FIX_TOP)/views/jawfish_ciu_%.lib: $(FIX_TOP)/6_final.odb $(FIX_TOP)/6_final.spef $(call SDC_1g00,jawfish_ciu,func) \
	  flow/views.tcl $(FIX_PARTITIONS)
	@mkdir -p $(@D) $(FIX_TOP)/logs
	DESIGN=jawfish_ciu BUILD_DIR=$(FIX_TOP) THREADS=$(THREADS) VIEW_CORNER=$* VIEW_DIR=$(@D) \
	VIEW_DB=$(FIX_TOP)/6_final.odb VIEW_SPEF=$(FIX_TOP)/6_final.spef VIEW_SDC=$(call SDC_1g00,jawfish_ciu,func) \
	PARTITION_VIEWS=$(FIX_DIR)/%/views \
	$(PNR) flow/views.tcl > $(FIX_TOP)/logs/7_views_$*.log 2>&1 || { tail -20 $(FIX_TOP)/logs/7_views_$*.log; exit 1; }

$(FIX_TOP)/views/jawfish_ciu.lef: $(FIX_TOP)/views/jawfish_ciu_SS.lib
	@test -f $@

$(FIX_TOP)/6_final.gds: $(FIX_TOP)/6_final.def scripts/merge_gds.py $(call eco_gds_lefs,$(FIX_DIR),jawfish_ciu) \
	  $(call eco_gds_cells,$(FIX_DIR),jawfish_ciu)
	python3 scripts/merge_gds.py --def $< --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(foreach lef,$(call eco_gds_lefs,$(FIX_DIR),jawfish_ciu),--lef $(lef)) \
	  $(foreach gds,$(call eco_gds_cells,$(FIX_DIR),jawfish_ciu),--gds $(gds)) \
	  --allow-empty 'fake.*' --out $@ > $(FIX_TOP)/logs/6_final_gds.log 2>&1 || { tail -20 $(FIX_TOP)/logs/6_final_gds.log; exit 1; }

# the ECO's netlist against the new RTL
# The routed netlist is proved equal to the new RTL's netlist register by register, and that netlist to the RTL
# above. A proof of the routed netlist against the RTL from power-up, as for a placed netlist, was stopped
# unfinished after several minutes on the ECO's netlist.
$(FIX_TOP)/equiv.log: $(FIX_TOP)/6_final.v $(FIX_DIR)/synth/equiv.log tools/eco_check.sh
	THREADS=$(THREADS) $(ECO_CHECK) jawfish_ciu "$(CLOCKS_jawfish_ciu)" $(FIX_DIR)/synth/1_synth.v $< $(FIX_DIR)/synth/reports/1_synth_libs.txt \
	  $(FIX_DIR)/synth/equiv_synth/in/ref.v.boxes $(FIX_TOP)/equiv.json > $@.new 2>&1 || { cat $@.new; exit 1; }
	mv $@.new $@

FIX_OUTPUTS = $(FIX_PARTITIONS) $(addprefix $(FIX_TOP)/,6_final.gds 6_final.v 6_final.spef scan_chains.txt equiv.log \
	views/jawfish_ciu.lef $(foreach corner,$(CORNERS),views/jawfish_ciu_$(corner).lib))

eco_functional: $(FIX_OUTPUTS)
	@grep -h "eco round functional" $(FIX_PATCHED)/reports/eco.rpt $(FIX_TOP)/reports/eco.rpt

.PHONY: eco_functional

# each level's last qualification, and one made to fail on a lost endpoint
own_eco_qualify:
	@status=0; for log in $(eco_qualifications); do \
	  tail -1 $$log 2> /dev/null | grep ': PASS' || { echo "eco_qualify: FAIL (no passing qualification in $$log)"; status=1; }; \
	done; exit $$status

own_eco_qualify_bad: $(ECO_DIR)/baseline/ciu_lane.tsv
	python3 eco/qualify.py --level ciu_lane --round 0 --baseline $(ECO_DIR)/baseline/ciu_lane.tsv \
	  --figures $(ECO_DIR)/baseline/ciu_lane.tsv --figures-patch tests/cases/eco_endpoint_lost.sed \
	  --start-def build/ciu_lane/6_final.def --final-def build/ciu_lane/6_final.def \
	  --route-report build/ciu_lane/reports/5_2_route.rpt

# sign-off of the 1.04 GHz revision, partitions first, each run in a folder of its own beside the 1.00 GHz
# revision's
OWN_ECO_CHECKS := own_eco_constraints own_eco_qualify own_eco_flat_timing own_eco_slvt own_eco_idle_power own_eco_scan_shift

signoff_eco:
	@test -f $(SPARE_DIR)/1g04/jawfish_ciu/6_final.def || { echo "signoff_eco: the 1.04 GHz revision has no spared top ($(SPARE_DIR)/1g04/jawfish_ciu/6_final.def is missing)"; exit 1; }
	@status=0; for level in $(SIGNOFF_LEVELS); do \
	  $(MAKE) signoff_$${level}_1g04 -o signoff_eco_build $(addprefix -o signoff_,$(SIGNOFF_TOPS)) THREADS=$(THREADS); \
	  test "$$(cat build/signoff_$${level}_1g04.status)" = 0 || status=1; \
	done; \
	for check in $(OWN_ECO_CHECKS); do $(MAKE) $$check THREADS=$(THREADS) || status=1; done; \
	exit $$status

# the own checks on release 1.3's 1.04 GHz netlists, each with its own work folder
own_eco_flat_timing:
	PNR="$(PNR)" scripts/own_flat_timing.sh --build $(RELEASE_DIR)/1g04 --sdc-suffix _1g04 --work build/own/flat_timing_1g04

own_eco_slvt:
	python3 scripts/own_slvt.py --build $(RELEASE_DIR)/1g04

own_eco_idle_power:
	PNR="$(PNR)" python3 scripts/own_idle_power.py --build $(RELEASE_DIR)/1g04 --threads $(THREADS) --work build/own/idle_power_1g04

own_eco_scan_shift:
	SIM="$(SIM)" python3 scripts/own_scan_shift.py --build $(RELEASE_DIR)/1g04 --work build/own/scan_shift_1g04

.PHONY: eco eco_rounds eco_baseline signoff_eco $(OWN_ECO_CHECKS) own_eco_constraints_bad own_eco_qualify_bad

# release 1.3, spare cells in the base layers of every level, on release 1.2's routed databases of both revisions
# The clusters of each level are planned in eco/spares/plan.json and placed by scripts/spare_map.py in sites that
# both revisions leave free, so that both carry the same spares in the same places. make spare_maps writes the maps
# into eco/spares, where they are committed. eco/spares/insert.tcl puts them in, fixed at their sites, and the fill
# back around them. The tie nets are routed in a copy of the layout in which every other net is a special net with
# fixed wiring (scripts/spare_hold.py), so that the router moves none of them, and eco/spares/finish.tcl lays their routes into the
# layout. Each level and revision gets a folder of its own, and the top reads the views and GDS of its spared
# partitions of the same revision.
SPARE_START_1g00 = $(FIX_DIR)/$(1)
SPARE_START_1g04 = $(ECO_LAST)/$(1)
SPARE_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(MACROS_$(1)),$(PLATFORM_DIR)/lef/$(macro).lef) \
	$(foreach partition,$(PARTITIONS_$(1)),build/$(partition)/views/$(partition).lef)

.PHONY: spare_maps spare_map_level spares spares_1g00 spares_1g04

spare_maps: $(foreach level,$(LEVELS),$(foreach revision,$(REVISIONS),$(call SPARE_START_$(revision),$(level))/6_final.def))
	@for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory spare_map_level DESIGN=$$level || exit 1; \
	done

SPARE_MAP_DIR ?= eco/spares
SPARE_USED ?= eco/spares/used.json

spare_map_level:
	@mkdir -p $(SPARE_MAP_DIR)
	python3 scripts/spare_map.py --plan eco/spares/plan.json --used $(SPARE_USED) --level $(DESIGN) \
	  $(foreach revision,$(REVISIONS),--def $(call SPARE_START_$(revision),$(DESIGN))/6_final.def) \
	  $(foreach lef,$(call SPARE_LEFS,$(DESIGN)),--lef $(lef)) --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  --out $(SPARE_MAP_DIR)/$(DESIGN).csv --report $(SPARE_MAP_DIR)/$(DESIGN).txt

# revision, level, its folder, the start folder, the spare map
define spare_level
$(3)/1_synth.sdc: $(call SDC_$(1),$(2),func)
	@mkdir -p $$(@D)
	grep -v 'set_case_analysis 0 \[get_ports scan_en\]' $$< > $$@

$(3)/scan_chains.txt: $(4)/scan_chains.txt
	@mkdir -p $$(@D)
	cp $$< $$@

$(3)/spares_placed.odb $(3)/spares_placed.def &: $(4)/6_final.odb \
	  $(4)/6_final.spef $(3)/1_synth.sdc $(5) eco/spares/insert.tcl \
	  eco/settings/$(2).tcl flow/settings/$(2).tcl flow/settings/$(2)_back.tcl $(ECO_FLOW) \
	  $(foreach partition,$(PARTITIONS_$(2)),$(foreach corner,SS FF,$(SPARE_DIR)/$(1)/$(partition)/views/$(partition)_$(corner).lib))
	@mkdir -p $(3)/logs
	rm -f $(3)/reports/eco.rpt
	DESIGN=$(2) BUILD_DIR=$(3) THREADS=$$(THREADS) ECO_ROUND=spares ECO_START=$(4) \
	SPARE_MAP=$(5) \
	$$(PNR) eco/spares/insert.tcl > $(3)/logs/spares_insert.log 2>&1 || { tail -20 $(3)/logs/spares_insert.log; exit 1; }

$(3)/spares_held.def: $(3)/spares_placed.def scripts/spare_hold.py
	python3 scripts/spare_hold.py hold --def $$< --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  --route '^spare_' --out $$@ > $(3)/logs/spares_hold.log 2>&1 || { cat $(3)/logs/spares_hold.log; exit 1; }

$(3)/spares_routed.def: $(3)/spares_held.def eco/spares/route.tcl flow/common.tcl flow/settings/$(2).tcl \
	  flow/settings/$(2)_back.tcl $(foreach partition,$(PARTITIONS_$(2)),$(SPARE_DIR)/$(1)/$(partition)/views/$(partition).lef)
	DESIGN=$(2) BUILD_DIR=$(3) THREADS=$$(THREADS) SPARE_HELD_DEF=$$< SPARE_ROUTED_DEF=$$@ \
	$$(PNR) eco/spares/route.tcl > $(3)/logs/spares_route.log 2>&1 || { tail -20 $(3)/logs/spares_route.log; exit 1; }

$(3)/spares_ties.tcl: $(3)/spares_routed.def scripts/spare_hold.py
	python3 scripts/spare_hold.py take --def $$< --route '^spare_' --out $$@

$(3)/6_final.odb: $(3)/spares_placed.odb $(3)/spares_ties.tcl eco/spares/finish.tcl flow/corners.tcl
	DESIGN=$(2) BUILD_DIR=$(3) THREADS=$$(THREADS) SPARE_TIE_WIRES=$(3)/spares_ties.tcl \
	$$(PNR) eco/spares/finish.tcl > $(3)/logs/spares_finish.log 2>&1 || { tail -20 $(3)/logs/spares_finish.log; exit 1; }

$(3)/6_final.def $(3)/6_final.v $(3)/6_final.spef: $(3)/6_final.odb
	@test -f $$@

# From release 1.3 on, the bounds of the reset inputs are written free of the clock port's transition.
$(3)/views/$(2)_%.lib: $(3)/6_final.odb $(3)/6_final.spef $(call SDC_$(1),$(2),func) flow/views.tcl flow/views_reset.tcl \
	  $(foreach partition,$(PARTITIONS_$(2)),$(foreach corner,$(CORNERS),$(SPARE_DIR)/$(1)/$(partition)/views/$(partition)_$(corner).lib))
	@mkdir -p $$(@D) $(3)/logs
	DESIGN=$(2) BUILD_DIR=$(3) THREADS=$$(THREADS) VIEW_CORNER=$$* VIEW_DIR=$$(@D) \
	VIEW_DB=$(3)/6_final.odb VIEW_SPEF=$(3)/6_final.spef VIEW_SDC=$(call SDC_$(1),$(2),func) \
	PARTITION_VIEWS=$(SPARE_DIR)/$(1)/%/views \
	$$(PNR) flow/views_reset.tcl > $(3)/logs/7_views_$$*.log 2>&1 || { tail -20 $(3)/logs/7_views_$$*.log; exit 1; }

$(3)/views/$(2).lef: $(3)/views/$(2)_SS.lib
	@test -f $$@

$(3)/6_final.gds: $(3)/6_final.def scripts/merge_gds.py $(call eco_gds_lefs,$(SPARE_DIR)/$(1),$(2)) \
	  $(call eco_gds_cells,$(SPARE_DIR)/$(1),$(2))
	python3 scripts/merge_gds.py --def $$< --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(foreach lef,$(call eco_gds_lefs,$(SPARE_DIR)/$(1),$(2)),--lef $(lef)) \
	  $(foreach gds,$(call eco_gds_cells,$(SPARE_DIR)/$(1),$(2)),--gds $(gds)) \
	  --allow-empty 'fake.*' --out $$@ > $(3)/logs/6_final_gds.log 2>&1 || { tail -20 $(3)/logs/6_final_gds.log; exit 1; }
endef

$(foreach revision,$(REVISIONS),$(foreach level,$(LEVELS), \
	$(eval $(call spare_level,$(revision),$(level),$(SPARE_DIR)/$(revision)/$(level),$(call SPARE_START_$(revision),$(level)),eco/spares/$(level).csv))))

SPARE_OUTPUTS = $(foreach revision,$(REVISIONS),$(foreach level,$(LEVELS),$(addprefix $(SPARE_DIR)/$(revision)/$(level)/, \
	6_final.gds 6_final.v 6_final.spef scan_chains.txt views/$(level).lef $(foreach corner,$(CORNERS),views/$(level)_$(corner).lib))))

spares_1g00 spares_1g04: spares_%: $(foreach level,$(LEVELS),$(addprefix $(SPARE_DIR)/%/$(level)/, \
	6_final.gds 6_final.v 6_final.spef scan_chains.txt views/$(level).lef $(foreach corner,$(CORNERS),views/$(level)_$(corner).lib)))

spares: $(SPARE_OUTPUTS)
	@grep -h "eco round spares: \|router violations" $(foreach revision,$(REVISIONS),$(foreach level,$(LEVELS), \
	  $(SPARE_DIR)/$(revision)/$(level)/reports/eco.rpt $(SPARE_DIR)/$(revision)/$(level)/reports/spares.rpt))

# release 1.4, review row R4-5 in metal alone on release 1.3's spared directory of both revisions
# eco/spares/metal.tcl opens the spared directory, runs the change's script, which moves spare pins off their tie
# nets and joins them, checks that no cell was added, removed, moved or resized, routes the nets whose pins changed,
# and extracts. The lanes' and the top's layouts are release 1.3's, linked; the top gets a new GDS and new timing
# views, because it holds the changed directory.
R14_DIR := build/r14
R14_JSON := designs/jawfish_ciu_r14.json
R14_CHANGE := eco/spares/r4_5_fix.tcl
R14_LINKED := 6_final.odb 6_final.def 6_final.v 6_final.spef scan_chains.txt

# synthesis of the directory's RTL of record, which the changed layout must equal
ifneq ($(BUILD_DIR),$(R14_DIR)/synth/ciu_directory)
$(R14_DIR)/synth/ciu_directory/1_synth.v: FORCE
	$(MAKE) synth DESIGN=ciu_directory DESIGN_JSON=designs/ciu_directory_r14.json BUILD_DIR=$(R14_DIR)/synth/ciu_directory \
	  THREADS=$(THREADS)
endif

# revision, its folder
define r14_revision
$(2)/ciu_directory/6_final.odb $(2)/ciu_directory/6_final.def $(2)/ciu_directory/6_final.v \
	  $(2)/ciu_directory/6_final.spef $(2)/ciu_directory/scan_chains.txt &: \
	  $(SPARE_DIR)/$(1)/ciu_directory/6_final.odb $(SPARE_DIR)/$(1)/ciu_directory/6_final.spef \
	  $(SPARE_DIR)/$(1)/ciu_directory/scan_chains.txt $(R14_CHANGE) eco/spares/metal.tcl eco/settings/ciu_directory.tcl \
	  flow/common.tcl flow/corners.tcl flow/settings/ciu_directory.tcl flow/settings/ciu_directory_back.tcl \
	  $(call SDC_$(1),ciu_directory,func)
	@mkdir -p $(2)/ciu_directory/logs
	grep -v 'set_case_analysis 0 \[get_ports scan_en\]' $(call SDC_$(1),ciu_directory,func) > $(2)/ciu_directory/1_synth.sdc
	DESIGN=ciu_directory BUILD_DIR=$(2)/ciu_directory THREADS=$$(THREADS) METAL_START=$(SPARE_DIR)/$(1)/ciu_directory \
	METAL_CHANGE=$(R14_CHANGE) \
	$$(PNR) eco/spares/metal.tcl > $(2)/ciu_directory/logs/metal.log 2>&1 || { tail -20 $(2)/ciu_directory/logs/metal.log; exit 1; }

$(2)/ciu_directory/views/ciu_directory_%.lib: $(2)/ciu_directory/6_final.odb $(2)/ciu_directory/6_final.spef \
	  $(call SDC_$(1),ciu_directory,func) flow/views.tcl flow/views_reset.tcl
	@mkdir -p $$(@D) $(2)/ciu_directory/logs
	DESIGN=ciu_directory BUILD_DIR=$(2)/ciu_directory THREADS=$$(THREADS) VIEW_CORNER=$$* VIEW_DIR=$$(@D) \
	VIEW_DB=$(2)/ciu_directory/6_final.odb VIEW_SPEF=$(2)/ciu_directory/6_final.spef \
	VIEW_SDC=$(call SDC_$(1),ciu_directory,func) \
	$$(PNR) flow/views_reset.tcl > $(2)/ciu_directory/logs/7_views_$$*.log 2>&1 || { tail -20 $(2)/ciu_directory/logs/7_views_$$*.log; exit 1; }

$(2)/ciu_directory/views/ciu_directory.lef: $(2)/ciu_directory/views/ciu_directory_SS.lib
	@test -f $$@

$(2)/ciu_directory/6_final.gds: $(2)/ciu_directory/6_final.def scripts/merge_gds.py $(call eco_gds_lefs,$(2),ciu_directory) \
	  $(call eco_gds_cells,$(2),ciu_directory)
	python3 scripts/merge_gds.py --def $$< --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(foreach lef,$(call eco_gds_lefs,$(2),ciu_directory),--lef $(lef)) \
	  $(foreach gds,$(call eco_gds_cells,$(2),ciu_directory),--gds $(gds)) \
	  --allow-empty 'fake.*' --out $$@ > $(2)/ciu_directory/logs/6_final_gds.log 2>&1 || { tail -20 $(2)/ciu_directory/logs/6_final_gds.log; exit 1; }

# the lanes as release 1.3 left them
# The DEF is copied, not linked, because the sign-off's frozen check refuses a final layout that is its start file.
$(addprefix $(2)/ciu_lane/,$(R14_LINKED) 6_final.gds views/ciu_lane.lef $(foreach corner,$(CORNERS),views/ciu_lane_$(corner).lib)) &: \
	  $(addprefix $(SPARE_DIR)/$(1)/ciu_lane/,$(R14_LINKED) 6_final.gds views/ciu_lane.lef \
	  $(foreach corner,$(CORNERS),views/ciu_lane_$(corner).lib))
	rm -rf $(2)/ciu_lane
	mkdir -p $(2)/ciu_lane/views
	cp -l $(addprefix $(SPARE_DIR)/$(1)/ciu_lane/,$(R14_LINKED) 6_final.gds) $(2)/ciu_lane/
	cp -l $(SPARE_DIR)/$(1)/ciu_lane/views/* $(2)/ciu_lane/views/
	rm $(2)/ciu_lane/6_final.def
	cp -p $(SPARE_DIR)/$(1)/ciu_lane/6_final.def $(2)/ciu_lane/

# the top's layout as release 1.3 left it, with the changed directory's views and GDS
$(addprefix $(2)/jawfish_ciu/,$(R14_LINKED)) &: $(addprefix $(SPARE_DIR)/$(1)/jawfish_ciu/,$(R14_LINKED))
	mkdir -p $(2)/jawfish_ciu
	cp -lf $(addprefix $(SPARE_DIR)/$(1)/jawfish_ciu/,$(R14_LINKED)) $(2)/jawfish_ciu/
	rm $(2)/jawfish_ciu/6_final.def
	cp -p $(SPARE_DIR)/$(1)/jawfish_ciu/6_final.def $(2)/jawfish_ciu/

$(2)/jawfish_ciu/views/jawfish_ciu_%.lib: $(2)/jawfish_ciu/6_final.odb $(2)/jawfish_ciu/6_final.spef \
	  $(call SDC_$(1),jawfish_ciu,func) flow/views.tcl flow/views_reset.tcl \
	  $(foreach partition,$(PARTITIONS_jawfish_ciu),$(foreach corner,$(CORNERS),$(2)/$(partition)/views/$(partition)_$(corner).lib))
	@mkdir -p $$(@D) $(2)/jawfish_ciu/logs
	DESIGN=jawfish_ciu BUILD_DIR=$(2)/jawfish_ciu THREADS=$$(THREADS) VIEW_CORNER=$$* VIEW_DIR=$$(@D) \
	VIEW_DB=$(2)/jawfish_ciu/6_final.odb VIEW_SPEF=$(2)/jawfish_ciu/6_final.spef \
	VIEW_SDC=$(call SDC_$(1),jawfish_ciu,func) PARTITION_VIEWS=$(2)/%/views \
	$$(PNR) flow/views_reset.tcl > $(2)/jawfish_ciu/logs/7_views_$$*.log 2>&1 || { tail -20 $(2)/jawfish_ciu/logs/7_views_$$*.log; exit 1; }

$(2)/jawfish_ciu/views/jawfish_ciu.lef: $(2)/jawfish_ciu/views/jawfish_ciu_SS.lib
	@test -f $$@

$(2)/jawfish_ciu/6_final.gds: $(2)/jawfish_ciu/6_final.def scripts/merge_gds.py $(call eco_gds_lefs,$(2),jawfish_ciu) \
	  $(call eco_gds_cells,$(2),jawfish_ciu)
	@mkdir -p $(2)/jawfish_ciu/logs
	python3 scripts/merge_gds.py --def $$< --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(foreach lef,$(call eco_gds_lefs,$(2),jawfish_ciu),--lef $(lef)) \
	  $(foreach gds,$(call eco_gds_cells,$(2),jawfish_ciu),--gds $(gds)) \
	  --allow-empty 'fake.*' --out $$@ > $(2)/jawfish_ciu/logs/6_final_gds.log 2>&1 || { tail -20 $(2)/jawfish_ciu/logs/6_final_gds.log; exit 1; }
endef

$(foreach revision,$(REVISIONS),$(eval $(call r14_revision,$(revision),$(R14_DIR)/$(revision))))

# proof of the changed directory against its RTL of record: that RTL's netlist against the RTL, and the routed
# netlist of each revision against that netlist, register by register, with the level's own clocks
level_clocks = $(or $(CLOCKS_$(1)),clk)
json_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

$(R14_DIR)/synth/ciu_directory/equiv.log: $(R14_DIR)/synth/ciu_directory/1_synth.v
	BUILD_DIR=$(R14_DIR)/synth/ciu_directory THREADS=$(THREADS) EQUIV_RTL="$(call json_files,designs/ciu_directory_r14.json)" \
	EQUIV_CLOCKS="$(call level_clocks,ciu_directory)" EQUIV_BLACKBOXES="" \
	$(EQUIV) ciu_directory $< synth > $@.new 2>&1 || { cat $@.new; exit 1; }
	mv $@.new $@

$(foreach revision,$(REVISIONS),$(R14_DIR)/$(revision)/ciu_directory/equiv.log): %/equiv.log: %/6_final.v \
	  $(R14_DIR)/synth/ciu_directory/equiv.log tools/eco_check.sh
	THREADS=$(THREADS) $(ECO_CHECK) ciu_directory "$(call level_clocks,ciu_directory)" $(R14_DIR)/synth/ciu_directory/1_synth.v $< \
	  $(R14_DIR)/synth/ciu_directory/reports/1_synth_libs.txt $(R14_DIR)/synth/ciu_directory/equiv_synth/in/ref.v.boxes \
	  $*/equiv.json > $@.new 2>&1 || { cat $@.new; exit 1; }
	mv $@.new $@

R14_PROOFS = $(foreach revision,$(REVISIONS),$(R14_DIR)/$(revision)/ciu_directory/equiv.log)

# timing of release 1.3's and release 1.4's layouts of the changed levels, one session a mode and corner, with the
# endpoints listed: folder, level, mode, corner, layout, partitions' views, revision
R14_QUALIFIED := ciu_directory jawfish_ciu
R14_NEW_CELLS := spare_vc1_sdff_1

define r14_measure
$(1)/$(2)_$(3)_$(4).tsv $(1)/$(2)_$(3)_$(4).endpoints &: $(5)/6_final.odb $(5)/6_final.spef $(6) $(call SDC_$(7),$(2),$(3)) \
	  eco/measure.tcl flow/common.tcl
	@mkdir -p $(1)
	DESIGN=$(2) BUILD_DIR=$(5) THREADS=$$(THREADS) MODE=$(3) CORNER=$(if $(filter SS,$(4)),slow,fast) \
	MEASURE_SDC=$(call SDC_$(7),$(2),$(3)) MEASURE_OUT=$(1)/$(2)_$(3)_$(4).tsv MEASURE_ENDPOINTS=$(1)/$(2)_$(3)_$(4).endpoints \
	$$(PNR) eco/measure.tcl > $(1)/$(2)_$(3)_$(4).log 2>&1 || { tail -20 $(1)/$(2)_$(3)_$(4).log; exit 1; }
endef

$(foreach revision,$(REVISIONS),$(foreach level,$(R14_QUALIFIED),$(foreach mode,$(MODES),$(foreach corner,$(ECO_CORNERS), \
	$(eval $(call r14_measure,$(R14_DIR)/qualify/$(revision)/baseline,$(level),$(mode),$(corner),$(SPARE_DIR)/$(revision)/$(level), \
	  $(call eco_partition_views,$(SPARE_DIR)/$(revision),$(level),$(corner)),$(revision))) \
	$(eval $(call r14_measure,$(R14_DIR)/qualify/$(revision)/changed,$(level),$(mode),$(corner),$(R14_DIR)/$(revision)/$(level), \
	  $(call eco_partition_views,$(R14_DIR)/$(revision),$(level),$(corner)),$(revision)))))))

r14_views = $(foreach mode,$(MODES),$(foreach corner,$(ECO_CORNERS),$(1)/$(2)_$(mode)_$(corner).$(3)))

# revision, level
define r14_qualify
$(foreach side,baseline changed,$(R14_DIR)/qualify/$(1)/$(side)/$(2).tsv): %/$(2).tsv: $$(call r14_views,%,$(2),tsv)
	cat $$^ > $$@

$(R14_DIR)/qualify/$(1)/$(2).rst: $(foreach side,baseline changed,$(R14_DIR)/qualify/$(1)/$(side)/$(2).tsv \
	  $(call r14_views,$(R14_DIR)/qualify/$(1)/$(side),$(2),endpoints)) eco/spares/qualify.py
	python3 eco/spares/qualify.py --level $(2) --revision $(1) \
	  --baseline $(R14_DIR)/qualify/$(1)/baseline/$(2).tsv --figures $(R14_DIR)/qualify/$(1)/changed/$(2).tsv \
	  $(foreach view,$(foreach mode,$(MODES),$(foreach corner,$(ECO_CORNERS),$(2)_$(mode)_$(corner))), \
	    --endpoints $(R14_DIR)/qualify/$(1)/baseline/$(view).endpoints $(R14_DIR)/qualify/$(1)/changed/$(view).endpoints) \
	  $(addprefix --new-cell ,$(R14_NEW_CELLS)) --out $$@.new > $(R14_DIR)/qualify/$(1)/$(2).log; \
	  status=$$$$?; cat $(R14_DIR)/qualify/$(1)/$(2).log; test $$$$status -eq 0 && mv $$@.new $$@
endef

$(foreach revision,$(REVISIONS),$(foreach level,$(R14_QUALIFIED),$(eval $(call r14_qualify,$(revision),$(level)))))

R14_QUALIFICATION = $(foreach revision,$(REVISIONS),$(foreach level,$(R14_QUALIFIED),$(R14_DIR)/qualify/$(revision)/$(level).rst))

R14_OUTPUTS_OF = $(foreach level,$(LEVELS),$(addprefix $(R14_DIR)/$(1)/$(level)/, \
	6_final.gds 6_final.v 6_final.def 6_final.spef scan_chains.txt views/$(level).lef \
	$(foreach corner,$(CORNERS),views/$(level)_$(corner).lib)))

.PHONY: r14 r14_1g00 r14_1g04 own_r14_proof own_r14_qualify

r14_1g00 r14_1g04: r14_%: $(call R14_OUTPUTS_OF,%) $(R14_DIR)/synth/ciu_directory/1_synth.v
	@grep -h "metal change\|router violations" $(R14_DIR)/$*/ciu_directory/reports/metal.rpt

r14: r14_1g00 r14_1g04

# the project's own checks of the change
own_r14_proof: $(R14_PROOFS)
	@for log in $^; do echo "$$log: $$(grep -h Verdict $$log | tail -1)"; done

own_r14_qualify: $(R14_QUALIFICATION)

# The lanes and the top keep release 1.3's layouts byte for byte: DEF, netlist and parasitics. The sign-off's frozen
# check refuses a final layout equal to its start, so this comparison stands in for it.
R14_UNCHANGED := $(foreach revision,$(REVISIONS),$(foreach level,ciu_lane jawfish_ciu,$(revision)/$(level)))
R14_UNCHANGED_FILES := 6_final.def 6_final.v 6_final.spef

own_r14_unchanged: $(foreach layout,$(R14_UNCHANGED),$(addprefix $(R14_DIR)/$(layout)/,$(R14_UNCHANGED_FILES)))
	@status=0; for layout in $(R14_UNCHANGED); do for file in $(R14_UNCHANGED_FILES); do \
	  old=$$(sha256sum < $(SPARE_DIR)/$$layout/$$file | cut -c1-16); new=$$(sha256sum < $(R14_DIR)/$$layout/$$file | cut -c1-16); \
	  if [ "$$old" = "$$new" ]; then echo "$$layout/$$file: equal to release 1.3's ($$new)"; \
	  else echo "$$layout/$$file: differs from release 1.3's ($$old, $$new)"; status=1; fi; \
	done; done; \
	if [ $$status -eq 0 ]; then echo "own_r14_unchanged: PASS"; else echo "own_r14_unchanged: FAIL"; fi; exit $$status

# the changed directory, which must differ
own_r14_unchanged_bad:
	@$(MAKE) --no-print-directory own_r14_unchanged R14_UNCHANGED=1g00/ciu_directory > build/own_r14_unchanged_bad.log 2>&1; status=$$?; \
	cat build/own_r14_unchanged_bad.log; \
	if [ $$status -ne 0 ]; then echo "own_r14_unchanged_bad: PASS (the changed directory differs)"; \
	else echo "own_r14_unchanged_bad: FAIL (the changed directory was taken as unchanged)"; exit 1; fi

.PHONY: own_r14_unchanged own_r14_unchanged_bad

# mask list: the GDS layers that differ between release 1.3's and release 1.4's GDS of the directory and the top
MASKS := build/own/masks
MASK_LAYERS = python3 scripts/mask_layers.py --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --lyp $(PLATFORM_DIR)/KLayout/asap7.lyp \
	--threads $(THREADS)
MASKED := $(foreach revision,$(REVISIONS),$(foreach level,ciu_directory jawfish_ciu,$(revision)/$(level)))

own_masks: $(foreach layout,$(MASKED),$(SPARE_DIR)/$(layout)/6_final.gds $(R14_DIR)/$(layout)/6_final.gds)
	@mkdir -p $(MASKS)
	@status=0; for layout in $(MASKED); do \
	  $(MASK_LAYERS) $(SPARE_DIR)/$$layout/6_final.gds $(R14_DIR)/$$layout/6_final.gds > $(MASKS)/$$(echo $$layout | tr / _).txt || status=1; \
	  echo "== $$layout"; cat $(MASKS)/$$(echo $$layout | tr / _).txt; \
	done; exit $$status

# a spare moved by one site, which must show as base layers
own_masks_bad: $(SPARE_DIR)/1g00/ciu_directory/6_final.def $(SPARE_DIR)/1g00/ciu_directory/6_final.gds
	@mkdir -p $(MASKS)
	sed -f tests/cases/spares_moved.sed $(SPARE_DIR)/1g00/ciu_directory/6_final.def > $(MASKS)/ciu_directory_moved.def
	python3 scripts/merge_gds.py --def $(MASKS)/ciu_directory_moved.def --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(foreach lef,$(call eco_gds_lefs,$(SPARE_DIR)/1g00,ciu_directory),--lef $(lef)) \
	  $(foreach gds,$(call eco_gds_cells,$(SPARE_DIR)/1g00,ciu_directory),--gds $(gds)) \
	  --allow-empty 'fake.*' --out $(MASKS)/ciu_directory_moved.gds > $(MASKS)/ciu_directory_moved.log 2>&1 \
	  || { tail -20 $(MASKS)/ciu_directory_moved.log; exit 1; }
	$(MASK_LAYERS) --expect-base-change $(SPARE_DIR)/1g00/ciu_directory/6_final.gds $(MASKS)/ciu_directory_moved.gds

# spares of release 1.4: the used ones off their tie nets, every other one tied as release 1.3 left it
USED := eco/spares/used.json

own_spares_r14: own_spare_maps
	python3 scripts/own_spares.py --maps-dir $(SPARES_MAPS) --plan $(SPARES_PLAN) --used $(USED) --release 1.4 \
	  --build $(R14_DIR)/1g00 --build $(R14_DIR)/1g04

# release 1.3's layouts judged as release 1.4's, and release 1.4's directory with an unused spare input on a signal
own_spares_r14_bad:
	@mkdir -p build/own/spares14/bad
	@status=0; \
	python3 scripts/own_spares.py --maps-dir $(SPARES_MAPS) --plan $(SPARES_PLAN) --used $(USED) --release 1.4 \
	  --build $(SPARE_DIR)/1g00 --build $(SPARE_DIR)/1g04 --expect-fail used || status=1; \
	python3 tests/cases/spares_input_on_signal.py < $(R14_DIR)/1g00/ciu_directory/6_final.def > build/own/spares14/bad/input_on_signal.def && \
	python3 tests/cases/spares_input_on_signal.py < $(R14_DIR)/1g00/ciu_directory/6_final.v > build/own/spares14/bad/input_on_signal.v && \
	python3 scripts/own_spares.py --maps-dir $(SPARES_MAPS) --plan $(SPARES_PLAN) --levels ciu_directory --used $(USED) --release 1.4 \
	  --build $(R14_DIR)/1g00 --def ciu_directory=build/own/spares14/bad/input_on_signal.def \
	  --netlist ciu_directory=build/own/spares14/bad/input_on_signal.v --expect-fail input || status=1; \
	exit $$status

.PHONY: own_masks own_masks_bad own_spares_r14 own_spares_r14_bad

# the testbench with the routed directory of each revision in place of its RTL, with the cells' and the SRAMs' models
bench_netlist:
	SIM="$(SIM)" scripts/bench_netlist.sh $(R14_DIR)/1g00/ciu_directory --design designs/ciu_directory_r14.json --work build/own/bench_netlist/1g00

bench_netlist_1g04:
	SIM="$(SIM)" scripts/bench_netlist.sh $(R14_DIR)/1g04/ciu_directory --design designs/ciu_directory_r14.json --work build/own/bench_netlist/1g04

# release 1.3's spared directory, on which the duplicate-victim case must fail
bench_netlist_bad:
	@SIM="$(SIM)" scripts/bench_netlist.sh $(SPARE_DIR)/1g00/ciu_directory --design designs/ciu_directory_r14.json --run '+test=victim,duplicate_victim' \
	  --work build/own/bench_netlist/bad; status=$$?; \
	if [ $$status -ne 0 ]; then echo "bench_netlist_bad: PASS (release 1.3's directory fails the duplicate-victim case)"; \
	else echo "bench_netlist_bad: FAIL (release 1.3's directory passed the duplicate-victim case)"; exit 1; fi

.PHONY: bench_netlist bench_netlist_1g04 bench_netlist_bad

# worst setup and hold path through each net that the change touched, per revision and corner (run record R36)
R14_PATH_NETS := r4_5_full_or_spare r4_5_flight_spare_n r4_5_flight_counted_n _06421_ _07008_ _07009_ _08951_ _08998_ \
	_09000_ _10788_ _14408_ _25472_ _25484_ net3208 net799 net800 clknet_leaf_86__08085_

$(foreach revision,$(REVISIONS),$(foreach corner,slow fast,$(R14_DIR)/paths/$(revision)_$(corner).tsv)): \
	  $(R14_DIR)/paths/%.tsv: eco/spares/paths.tcl
	@mkdir -p $(@D)
	DESIGN=ciu_directory BUILD_DIR=$(R14_DIR)/$(word 1,$(subst _, ,$*))/ciu_directory THREADS=$(THREADS) MODE=func \
	CORNER=$(word 2,$(subst _, ,$*)) PATHS_SDC=$(call SDC_$(word 1,$(subst _, ,$*)),ciu_directory,func) PATHS_OUT=$@ \
	PATHS_NETS="$(R14_PATH_NETS)" $(PNR) eco/spares/paths.tcl > $(R14_DIR)/paths/$*.log 2>&1 || { tail -20 $(R14_DIR)/paths/$*.log; exit 1; }

r14_paths: $(foreach revision,$(REVISIONS),$(foreach corner,slow fast,$(R14_DIR)/paths/$(revision)_$(corner).tsv))

.PHONY: r14_paths

OWN_R14_CHECKS := own_r14_proof own_r14_qualify own_r14_unchanged own_masks own_spares_r14 bench_netlist bench_netlist_1g04

# the change without its moved AND input, which the proof must not pass: it is found different at 8 threads, and at 2
# the checker ended without a proof, which the check also fails
own_r14_proof_bad: $(R14_DIR)/1g00/ciu_directory/6_final.v $(R14_DIR)/synth/ciu_directory/equiv.log
	@mkdir -p build/own/r14_proof_bad
	sed -f tests/cases/r4_5_and_input_kept.sed $< > build/own/r14_proof_bad/6_final.v
	@cmp -s $< build/own/r14_proof_bad/6_final.v && { echo "own_r14_proof_bad: FAIL (the bad copy equals the netlist)"; exit 1; } || true
	@THREADS=$(THREADS) $(ECO_CHECK) ciu_directory "$(call level_clocks,ciu_directory)" $(R14_DIR)/synth/ciu_directory/1_synth.v \
	  build/own/r14_proof_bad/6_final.v $(R14_DIR)/synth/ciu_directory/reports/1_synth_libs.txt \
	  $(R14_DIR)/synth/ciu_directory/equiv_synth/in/ref.v.boxes build/own/r14_proof_bad/equiv.json; status=$$?; \
	if [ $$status -eq 1 ]; then echo "own_r14_proof_bad: PASS (the change without its moved input is proved different)"; \
	elif [ $$status -eq 2 ]; then echo "own_r14_proof_bad: PASS (no proof of the change without its moved input, which the check fails)"; \
	else echo "own_r14_proof_bad: FAIL (the proof of the change without its moved input ended with exit $$status)"; exit 1; fi

.PHONY: own_r14_proof_bad

# picture of a level with its spare cells marked, from the 1.00 GHz revision
SPARES_PICTURE_DEF = $(SPARE_DIR)/1g00/$(DESIGN)/6_final.def
SPARES_PICTURE_LEFS = $(foreach macro,$(MACROS_$(DESIGN)),$(PLATFORM_DIR)/lef/$(macro).lef) \
	$(foreach partition,$(PARTITIONS_$(DESIGN)),$(SPARE_DIR)/1g00/$(partition)/views/$(partition).lef)
SPARES_PICTURE_LOG = $(SPARE_DIR)/1g00/$(DESIGN)/logs/picture_spares.log

.PHONY: picture_spares

picture_spares: $(SPARES_PICTURE_DEF) $(SPARES_PICTURE_LEFS)
	@mkdir -p doc/images $(dir $(SPARES_PICTURE_LOG))
	python3 scripts/layout_picture.py --def $(SPARES_PICTURE_DEF) $(foreach lef,$(KIT_LEFS),--lef $(lef)) \
	  $(foreach lef,$(SPARES_PICTURE_LEFS),--macro-lef $(lef)) --mark 'spare_*' \
	  --out doc/images/$(DESIGN)_spares.png > $(SPARES_PICTURE_LOG) 2>&1 || { tail -20 $(SPARES_PICTURE_LOG); exit 1; }
	@tail -1 $(SPARES_PICTURE_LOG)

# spare cells of every level in both revisions, against their maps and the plan
SPARES_MAPS ?= eco/spares
SPARES_PLAN ?= $(SPARES_MAPS)/plan.json
SPARES_BAD ?= build/own/spares_bad
SPARES_BAD_LANE = $(SPARE_DIR)/1g00/ciu_lane

own_spares: own_spare_maps
	python3 scripts/own_spares.py --maps-dir $(SPARES_MAPS) --plan $(SPARES_PLAN) \
	  --build $(SPARE_DIR)/1g00 --build $(SPARE_DIR)/1g04

# The committed maps are the plan's: made again from the plan and the start layouts, each must equal its file.
own_spare_maps:
	@status=0; for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory spare_map_level DESIGN=$$level SPARE_MAP_DIR=build/own/spare_maps > /dev/null || status=1; \
	  if cmp -s build/own/spare_maps/$$level.csv $(SPARES_MAPS)/$$level.csv; then echo "spare map $$level: as planned"; \
	  else echo "spare map $$level: differs from the plan's"; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "own_spare_maps: PASS"; else echo "own_spare_maps: FAIL"; fi; exit $$status

# a map that lost one cluster, which the comparison must catch
own_spare_maps_bad: own_spare_maps
	@mkdir -p $(SPARES_BAD)
	grep -v '^spare_mt0_' $(SPARES_MAPS)/ciu_lane.csv > $(SPARES_BAD)/ciu_lane_dropped.csv
	@if cmp -s build/own/spare_maps/ciu_lane.csv $(SPARES_BAD)/ciu_lane_dropped.csv; then \
	  echo "own_spare_maps_bad: FAIL (a map without cluster mt0 was taken as the plan's)"; exit 1; \
	else echo "own_spare_maps_bad: PASS (a map without cluster mt0 differs from the plan's)"; fi

# bad copies of the 1.00 GHz lane and its map, each of which must fail for its own fault
own_spares_bad:
	@mkdir -p $(SPARES_BAD)
	@status=0; \
	sed -f tests/cases/spares_moved.sed $(SPARES_BAD_LANE)/6_final.def > $(SPARES_BAD)/moved.def && \
	python3 scripts/own_spares.py --level ciu_lane --map $(SPARES_MAPS)/ciu_lane.csv --plan $(SPARES_PLAN) \
	  --build $(SPARE_DIR)/1g00 --def ciu_lane=$(SPARES_BAD)/moved.def --expect-fail placement || status=1; \
	python3 tests/cases/spares_input_on_signal.py < $(SPARES_BAD_LANE)/6_final.def > $(SPARES_BAD)/input_on_signal.def && \
	python3 tests/cases/spares_input_on_signal.py < $(SPARES_BAD_LANE)/6_final.v > $(SPARES_BAD)/input_on_signal.v && \
	python3 scripts/own_spares.py --level ciu_lane --map $(SPARES_MAPS)/ciu_lane.csv --plan $(SPARES_PLAN) \
	  --build $(SPARE_DIR)/1g00 --def ciu_lane=$(SPARES_BAD)/input_on_signal.def \
	  --netlist ciu_lane=$(SPARES_BAD)/input_on_signal.v --expect-fail input || status=1; \
	sed -f tests/cases/spares_kind_missing.sed $(SPARES_MAPS)/ciu_lane.csv > $(SPARES_BAD)/ciu_lane.csv && \
	python3 scripts/own_spares.py --level ciu_lane --map $(SPARES_BAD)/ciu_lane.csv --plan $(SPARES_PLAN) \
	  --build $(SPARE_DIR)/1g00 --expect-fail mix || status=1; \
	exit $$status

.PHONY: own_spares own_spares_bad own_spare_maps own_spare_maps_bad

# release 1.5, the directory laid out again from its frozen RTL
# make r15 builds release 1.5 alone; make signoff and CI build release 1.6 in its place.
# The directory is implemented as release 1.1's was, with its pins copied from release 1.1's routed directory so
# that the top's wiring still meets them. Its 1.04 GHz revision is a timing ECO round of it, as release 1.2's was,
# and both revisions get spare cells as release 1.3's did, from a map of their own. The lanes and the top keep
# release 1.3's layouts; the top gets new timing views and GDS, because it holds the new directory. The change in
# metal of release 1.4 is not needed here, and its rules above build release 1.4 alone.
R15_DIR := build/r15
R15_JSON := designs/jawfish_ciu_r15.json
R15_PINS := $(R15_DIR)/pins/ciu_directory.tcl
R15_BASE := $(R15_DIR)/base/ciu_directory
R15_ECO := $(R15_DIR)/eco/ciu_directory
R15_MAPS := eco/spares/r15
R15_START_1g00 := $(R15_BASE)
R15_START_1g04 := $(R15_ECO)
R15_FINAL := 6_final.odb 6_final.def 6_final.v 6_final.spef
R15_WIRED_1g00 := jawfish_ciu
R15_WIRED_1g04 := jawfish_ciu_wired

$(R15_PINS): build/ciu_directory/6_final.def scripts/pin_placement.py
	@mkdir -p $(@D)
	python3 scripts/pin_placement.py --def $< --out $@

# 1.00 GHz layout of the directory
ifneq ($(BUILD_DIR),$(R15_BASE))
$(addprefix $(R15_BASE)/,$(R15_FINAL) scan_chains.txt) &: $(R15_PINS) FORCE
	$(MAKE) $(R15_BASE)/6_final.def DESIGN=ciu_directory DESIGN_JSON=designs/ciu_directory_r15.json BUILD_DIR=$(R15_BASE) \
	  PIN_PLACEMENT=$(R15_PINS) THREADS=$(THREADS)
endif

# 1.04 GHz layout, a timing ECO round on it
$(R15_ECO)/1_synth.sdc: $(call SDC_1g04,ciu_directory,func)
	@mkdir -p $(@D)
	grep -v 'set_case_analysis 0 \[get_ports scan_en\]' $< > $@

$(R15_ECO)/scan_chains.txt: $(R15_BASE)/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

$(R15_ECO)/6_final.odb: $(R15_BASE)/6_final.odb $(R15_BASE)/6_final.spef $(R15_ECO)/1_synth.sdc eco/round1_ciu_directory.tcl \
	  eco/settings/ciu_directory.tcl flow/settings/ciu_directory.tcl flow/settings/ciu_directory_back.tcl $(ECO_FLOW)
	@mkdir -p $(R15_ECO)/logs
	DESIGN=ciu_directory BUILD_DIR=$(R15_ECO) THREADS=$(THREADS) ECO_ROUND=1 ECO_START=$(R15_BASE) \
	$(PNR) eco/round1_ciu_directory.tcl > $(R15_ECO)/logs/eco_1.log 2>&1 || { tail -20 $(R15_ECO)/logs/eco_1.log; exit 1; }

$(R15_ECO)/6_final.def $(R15_ECO)/6_final.v $(R15_ECO)/6_final.spef: $(R15_ECO)/6_final.odb
	@test -f $@

# spare map of the new directory, from both revisions' routed layouts (written into eco/spares/r15 and committed)
r15_spare_map: $(R15_BASE)/6_final.def $(R15_ECO)/6_final.def
	$(MAKE) --no-print-directory spare_map_level DESIGN=ciu_directory SPARE_MAP_DIR=$(or $(R15_MAP_DIR),$(R15_MAPS)) \
	  SPARE_START_1g00=$(R15_BASE) SPARE_START_1g04=$(R15_ECO) SPARE_USED=$(R15_MAPS)/used.json

$(foreach revision,$(REVISIONS),$(eval $(call spare_level,$(revision),ciu_directory,$(R15_DIR)/$(revision)/ciu_directory,$(R15_START_$(revision)),$(R15_MAPS)/ciu_directory.csv)))

# revision, its folder
define r15_revision
# the lanes as release 1.3 left them, the DEF copied because the frozen check refuses a final layout that is its start
$(addprefix $(2)/ciu_lane/,$(R14_LINKED) 6_final.gds views/ciu_lane.lef $(foreach corner,$(CORNERS),views/ciu_lane_$(corner).lib)) &: \
	  $(addprefix $(SPARE_DIR)/$(1)/ciu_lane/,$(R14_LINKED) 6_final.gds views/ciu_lane.lef \
	  $(foreach corner,$(CORNERS),views/ciu_lane_$(corner).lib))
	rm -rf $(2)/ciu_lane
	mkdir -p $(2)/ciu_lane/views
	cp -l $(addprefix $(SPARE_DIR)/$(1)/ciu_lane/,$(R14_LINKED) 6_final.gds) $(2)/ciu_lane/
	cp -l $(SPARE_DIR)/$(1)/ciu_lane/views/* $(2)/ciu_lane/views/
	rm $(2)/ciu_lane/6_final.def
	cp -p $(SPARE_DIR)/$(1)/ciu_lane/6_final.def $(2)/ciu_lane/

# The top keeps release 1.3's cells and placement. Its wires that run inside the directory's outline, in the band
# where they reach its pins, met release 1.3's directory, so the nets that have them are routed again against the
# new directory's abstract (eco/partition_wires.tcl).
$(2)/jawfish_ciu/1_synth.sdc: $(call SDC_$(1),jawfish_ciu,func)
	@mkdir -p $$(@D)
	grep -v 'set_case_analysis 0 \[get_ports scan_en\]' $$< > $$@

$(2)/jawfish_ciu/scan_chains.txt: $(SPARE_DIR)/$(1)/jawfish_ciu/scan_chains.txt
	@mkdir -p $$(@D)
	cp $$< $$@

$(2)/jawfish_ciu/wires_nets.txt: $(SPARE_DIR)/$(1)/jawfish_ciu/6_final.def $(2)/ciu_directory/views/ciu_directory.lef \
	  scripts/partition_nets.py
	@mkdir -p $$(@D)
	python3 scripts/partition_nets.py --def $$< --instance u_directory --lef $(2)/ciu_directory/views/ciu_directory.lef \
	  --layers M1,M2,M3,M4,M5,M6 --out $$@

$(addprefix $(2)/$(R15_WIRED_$(1))/,$(R15_FINAL)) &: $(SPARE_DIR)/$(1)/jawfish_ciu/6_final.def \
	  $(SPARE_DIR)/$(1)/jawfish_ciu/6_final.spef $(2)/jawfish_ciu/wires_nets.txt $(2)/$(R15_WIRED_$(1))/1_synth.sdc \
	  eco/partition_wires.tcl eco/settings/jawfish_ciu.tcl flow/common.tcl flow/corners.tcl flow/settings/jawfish_ciu.tcl \
	  flow/settings/jawfish_ciu_back.tcl $(foreach partition,$(PARTITIONS_jawfish_ciu),$(2)/$(partition)/views/$(partition).lef \
	    $(foreach corner,$(CORNERS),$(2)/$(partition)/views/$(partition)_$(corner).lib))
	@mkdir -p $(2)/$(R15_WIRED_$(1))/logs
	DESIGN=jawfish_ciu BUILD_DIR=$(2)/$(R15_WIRED_$(1)) THREADS=$$(THREADS) WIRES_START=$(SPARE_DIR)/$(1)/jawfish_ciu \
	WIRES_NETS=$(2)/jawfish_ciu/wires_nets.txt \
	$$(PNR) eco/partition_wires.tcl > $(2)/$(R15_WIRED_$(1))/logs/partition_wires.log 2>&1 \
	  || { tail -20 $(2)/$(R15_WIRED_$(1))/logs/partition_wires.log; exit 1; }

ifeq ($(1),1g04)
$(2)/$(R15_WIRED_$(1))/1_synth.sdc: $(2)/jawfish_ciu/1_synth.sdc
	@mkdir -p $$(@D)
	cp $$< $$@

# At 0.9615 ns the rewired nets left the top 0.9 ps short at SS in the flow's extraction (R41), so a round of
# threshold swaps and sizes follows, as the release's own timing ECO rounds of the top did.
$(addprefix $(2)/jawfish_ciu/,$(R15_FINAL)) &: $(addprefix $(2)/$(R15_WIRED_$(1))/,$(R15_FINAL)) $(2)/jawfish_ciu/1_synth.sdc \
	  eco/round2_jawfish_ciu.tcl $(ECO_FLOW) eco/settings/jawfish_ciu.tcl flow/settings/jawfish_ciu.tcl \
	  flow/settings/jawfish_ciu_back.tcl
	@mkdir -p $(2)/jawfish_ciu/logs
	DESIGN=jawfish_ciu BUILD_DIR=$(2)/jawfish_ciu THREADS=$$(THREADS) ECO_ROUND=r15 ECO_START=$(2)/$(R15_WIRED_$(1)) \
	$$(PNR) eco/round2_jawfish_ciu.tcl > $(2)/jawfish_ciu/logs/eco_r15.log 2>&1 || { tail -20 $(2)/jawfish_ciu/logs/eco_r15.log; exit 1; }
endif

$(2)/jawfish_ciu/views/jawfish_ciu_%.lib: $(2)/jawfish_ciu/6_final.odb $(2)/jawfish_ciu/6_final.spef \
	  $(call SDC_$(1),jawfish_ciu,func) flow/views.tcl flow/views_reset.tcl \
	  $(foreach partition,$(PARTITIONS_jawfish_ciu),$(foreach corner,$(CORNERS),$(2)/$(partition)/views/$(partition)_$(corner).lib))
	@mkdir -p $$(@D) $(2)/jawfish_ciu/logs
	DESIGN=jawfish_ciu BUILD_DIR=$(2)/jawfish_ciu THREADS=$$(THREADS) VIEW_CORNER=$$* VIEW_DIR=$$(@D) \
	VIEW_DB=$(2)/jawfish_ciu/6_final.odb VIEW_SPEF=$(2)/jawfish_ciu/6_final.spef \
	VIEW_SDC=$(call SDC_$(1),jawfish_ciu,func) PARTITION_VIEWS=$(2)/%/views \
	$$(PNR) flow/views_reset.tcl > $(2)/jawfish_ciu/logs/7_views_$$*.log 2>&1 || { tail -20 $(2)/jawfish_ciu/logs/7_views_$$*.log; exit 1; }

$(2)/jawfish_ciu/views/jawfish_ciu.lef: $(2)/jawfish_ciu/views/jawfish_ciu_SS.lib
	@test -f $$@

$(2)/jawfish_ciu/6_final.gds: $(2)/jawfish_ciu/6_final.def scripts/merge_gds.py $(call eco_gds_lefs,$(2),jawfish_ciu) \
	  $(call eco_gds_cells,$(2),jawfish_ciu)
	@mkdir -p $(2)/jawfish_ciu/logs
	python3 scripts/merge_gds.py --def $$< --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(foreach lef,$(call eco_gds_lefs,$(2),jawfish_ciu),--lef $(lef)) \
	  $(foreach gds,$(call eco_gds_cells,$(2),jawfish_ciu),--gds $(gds)) \
	  --allow-empty 'fake.*' --out $$@ > $(2)/jawfish_ciu/logs/6_final_gds.log 2>&1 || { tail -20 $(2)/jawfish_ciu/logs/6_final_gds.log; exit 1; }
endef

$(foreach revision,$(REVISIONS),$(eval $(call r15_revision,$(revision),$(R15_DIR)/$(revision))))

R15_OUTPUTS_OF = $(foreach level,$(LEVELS),$(addprefix $(R15_DIR)/$(1)/$(level)/, \
	6_final.gds 6_final.v 6_final.def 6_final.spef scan_chains.txt views/$(level).lef \
	$(foreach corner,$(CORNERS),views/$(level)_$(corner).lib)))

.PHONY: r15 r15_1g00 r15_1g04 r15_spare_map

r15_1g00 r15_1g04: r15_%: $(call R15_OUTPUTS_OF,%)
	@grep -h "eco round spares: \|router violations" $(R15_DIR)/$*/ciu_directory/reports/eco.rpt $(R15_DIR)/$*/ciu_directory/reports/spares.rpt

r15: r15_1g00 r15_1g04

# the project's own checks of release 1.5
# proof of the new directory: its netlist synthesized from the RTL of record against that RTL, and the routed
# netlist of each revision against that netlist, register by register, with the level's own clocks
$(R15_BASE)/equiv.log: $(R15_BASE)/1_synth.v
	BUILD_DIR=$(R15_BASE) THREADS=$(THREADS) EQUIV_RTL="$(call json_files,designs/ciu_directory_r15.json)" \
	EQUIV_CLOCKS="$(call level_clocks,ciu_directory)" EQUIV_BLACKBOXES="" \
	$(EQUIV) ciu_directory $< synth > $@.new 2>&1 || { cat $@.new; exit 1; }
	mv $@.new $@

$(foreach revision,$(REVISIONS),$(R15_DIR)/$(revision)/ciu_directory/equiv.log): %/equiv.log: %/6_final.v \
	  $(R15_BASE)/equiv.log tools/eco_check.sh
	THREADS=$(THREADS) $(ECO_CHECK) ciu_directory "$(call level_clocks,ciu_directory)" $(R15_BASE)/1_synth.v $< \
	  $(R15_BASE)/reports/1_synth_libs.txt $(R15_BASE)/equiv_synth/in/ref.v.boxes $*/equiv.json > $@.new 2>&1 \
	  || { cat $@.new; exit 1; }
	mv $@.new $@

own_r15_proof: $(foreach revision,$(REVISIONS),$(R15_DIR)/$(revision)/ciu_directory/equiv.log) $(R15_BASE)/equiv.log
	@for log in $^; do echo "$$log: $$(grep -h Verdict $$log | tail -1)"; done

# the timing ECO round of the new directory, qualified against the new 1.00 GHz layout at the new period
R15_QUALIFY_baseline := $(R15_BASE)
R15_QUALIFY_round := $(R15_ECO)
$(foreach side,baseline round,$(foreach mode,$(MODES),$(foreach corner,$(ECO_CORNERS), \
	$(eval $(call eco_measure,$(R15_DIR)/qualify/$(side),ciu_directory,$(mode),$(corner),$(R15_QUALIFY_$(side)),)))))

$(R15_DIR)/qualify/%/ciu_directory.tsv: $(call eco_views,$(R15_DIR)/qualify/%,ciu_directory)
	cat $^ > $@

$(R15_DIR)/qualify/ciu_directory.rst: $(R15_DIR)/qualify/round/ciu_directory.tsv $(R15_DIR)/qualify/baseline/ciu_directory.tsv \
	  $(R15_ECO)/6_final.def $(R15_BASE)/6_final.def eco/qualify.py
	python3 eco/qualify.py --level ciu_directory --round 1 --baseline $(R15_DIR)/qualify/baseline/ciu_directory.tsv \
	  --figures $< --start-def $(R15_BASE)/6_final.def --final-def $(R15_ECO)/6_final.def \
	  --route-report $(R15_ECO)/reports/eco.rpt --placement-report $(R15_ECO)/reports/eco_placement.rpt \
	  --out $@.new > $(R15_DIR)/qualify/ciu_directory.log; \
	  status=$$?; cat $(R15_DIR)/qualify/ciu_directory.log; test $$status -eq 0 && mv $@.new $@

own_r15_eco_qualify: $(R15_DIR)/qualify/ciu_directory.rst

# The lanes keep release 1.3's layouts byte for byte: DEF, netlist and parasitics. The top's netlist, written again
# from its rewired layout in another order, is held to release 1.3's by the sign-off's frozen table.
R15_UNCHANGED := $(foreach revision,$(REVISIONS),$(addprefix $(revision)/ciu_lane/,$(R14_UNCHANGED_FILES)))

own_r15_unchanged: $(addprefix $(R15_DIR)/,$(R15_UNCHANGED))
	@status=0; for file in $(R15_UNCHANGED); do \
	  old=$$(sha256sum < $(SPARE_DIR)/$$file | cut -c1-16); new=$$(sha256sum < $(R15_DIR)/$$file | cut -c1-16); \
	  if [ "$$old" = "$$new" ]; then echo "$$file: equal to release 1.3's ($$new)"; \
	  else echo "$$file: differs from release 1.3's ($$old, $$new)"; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "own_r15_unchanged: PASS"; else echo "own_r15_unchanged: FAIL"; fi; exit $$status

# the new directory, which must differ
own_r15_unchanged_bad:
	@mkdir -p build/own
	@$(MAKE) --no-print-directory own_r15_unchanged R15_UNCHANGED=1g00/ciu_directory/6_final.def > build/own/r15_unchanged_bad.log 2>&1; status=$$?; \
	cat build/own/r15_unchanged_bad.log; \
	if [ $$status -ne 0 ]; then echo "own_r15_unchanged_bad: PASS (the new directory differs)"; \
	else echo "own_r15_unchanged_bad: FAIL (the new directory was taken as unchanged)"; exit 1; fi

# spares of release 1.5: the new directory's against its own map, where every spare is tied, and the lanes' and
# the top's against release 1.3's maps
own_spares_r15:
	@status=0; \
	python3 scripts/own_spares.py --level ciu_directory --map $(R15_MAPS)/ciu_directory.csv --plan $(SPARES_PLAN) \
	  --used $(R15_MAPS)/used.json --build $(R15_DIR)/1g00 --build $(R15_DIR)/1g04 || status=1; \
	python3 scripts/own_spares.py --maps-dir $(SPARES_MAPS) --levels ciu_lane,jawfish_ciu --plan $(SPARES_PLAN) \
	  --build $(R15_DIR)/1g00 --build $(R15_DIR)/1g04 || status=1; \
	exit $$status

# The map of the new directory is made again from the plan and both revisions' layouts and must equal its file.
own_spare_maps_r15:
	@$(MAKE) --no-print-directory r15_spare_map R15_MAP_DIR=build/own/spare_maps_r15 > /dev/null; \
	if cmp -s build/own/spare_maps_r15/ciu_directory.csv $(R15_MAPS)/ciu_directory.csv; then \
	  echo "own_spare_maps_r15: PASS (the new directory's map is as planned)"; \
	else echo "own_spare_maps_r15: FAIL (the new directory's map differs from the plan's)"; exit 1; fi

# release 1.3's spared directory judged by the new map, which must fail
own_spares_r15_bad:
	python3 scripts/own_spares.py --level ciu_directory --map $(R15_MAPS)/ciu_directory.csv --plan $(SPARES_PLAN) \
	  --used $(R15_MAPS)/used.json --build $(R15_DIR)/1g00 --def ciu_directory=$(SPARE_DIR)/1g00/ciu_directory/6_final.def \
	  --netlist ciu_directory=$(SPARE_DIR)/1g00/ciu_directory/6_final.v --expect-fail

# the testbench with the routed directory of each revision in place of its RTL
bench_netlist_r15:
	SIM="$(SIM)" scripts/bench_netlist.sh $(R15_DIR)/1g00/ciu_directory --work build/own/bench_netlist_r15/1g00

bench_netlist_r15_1g04:
	SIM="$(SIM)" scripts/bench_netlist.sh $(R15_DIR)/1g04/ciu_directory --work build/own/bench_netlist_r15/1g04

# release 1.3's spared directory, on which the new marks, eviction and drain cases must fail
bench_netlist_r15_bad:
	@status=0; for run in '+test=spill_clear' '+test=eviction_rate' '+test=drain_order'; do \
	  SIM="$(SIM)" scripts/bench_netlist.sh $(SPARE_DIR)/1g00/ciu_directory --run "$$run" \
	    --work build/own/bench_netlist_r15/bad > build/own/bench_netlist_r15_bad.log 2>&1; \
	  if [ $$? -ne 0 ]; then echo "bench_netlist_r15_bad: $$run fails on release 1.3's directory, as it must"; \
	  else echo "bench_netlist_r15_bad: FAIL ($$run passed on release 1.3's directory)"; status=1; fi; \
	done; exit $$status

.PHONY: own_r15_proof own_r15_eco_qualify own_r15_unchanged own_r15_unchanged_bad own_spares_r15 own_spare_maps_r15 \
	own_spares_r15_bad bench_netlist_r15 bench_netlist_r15_1g04 bench_netlist_r15_bad

OWN_R15_CHECKS := own_r15_proof own_r15_eco_qualify own_r15_unchanged own_spares_r15 own_spare_maps_r15 bench_netlist_r15 \
	bench_netlist_r15_1g04

# release 1.6
# The directory is implemented from the RTL of record as release 1.1's was, with its pins copied from release 1.1's
# routed directory so that the top's wiring still meets them. The drivers of its output ports then take the super-low
# threshold where the flow left a hold buffer, since the top's wires load them far beyond the partition budget's 4 fF.
# Its 1.04 GHz revision is a timing ECO round of that layout, as release 1.2's was, and both revisions get spare cells
# as release 1.3's did, from a map of their own. The lanes and
# the top keep release 1.3's layouts; the top gets new timing views and GDS, because it holds the new directory.
# Release 1.5's directory and top are not needed here, and the rules above build release 1.5 alone.
R16_DIR := build/r16
R16_JSON := designs/jawfish_ciu_r16.json
R16_PINS := $(R16_DIR)/pins/ciu_directory.tcl
R16_BASE := $(R16_DIR)/base/ciu_directory
R16_PORTS := $(R16_DIR)/ports/ciu_directory
R16_ECO := $(R16_DIR)/eco/ciu_directory
R16_MAPS := eco/spares/r16
R16_START_1g00 := $(R16_PORTS)
R16_START_1g04 := $(R16_ECO)
R16_FINAL := 6_final.odb 6_final.def 6_final.v 6_final.spef
R16_WIRED_1g00 := jawfish_ciu
R16_WIRED_1g04 := jawfish_ciu_wired

$(R16_PINS): build/ciu_directory/6_final.def scripts/pin_placement.py
	@mkdir -p $(@D)
	python3 scripts/pin_placement.py --def $< --out $@

# 1.00 GHz layout of the directory
ifneq ($(BUILD_DIR),$(R16_BASE))
$(addprefix $(R16_BASE)/,$(R16_FINAL) scan_chains.txt 1_synth.sdc) &: $(R16_PINS) FORCE
	$(MAKE) $(R16_BASE)/6_final.def DESIGN=ciu_directory DESIGN_JSON=designs/ciu_directory_r16.json BUILD_DIR=$(R16_BASE) \
	  PIN_PLACEMENT=$(R16_PINS) THREADS=$(THREADS)
endif

# the output ports' drivers taken to the super-low threshold, on the 1.00 GHz layout (eco/ports_ciu_directory.tcl)
$(R16_PORTS)/1_synth.sdc: $(R16_BASE)/1_synth.sdc
	@mkdir -p $(@D)
	cp $< $@

$(R16_PORTS)/scan_chains.txt: $(R16_BASE)/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

$(R16_PORTS)/6_final.odb: $(R16_BASE)/6_final.odb $(R16_BASE)/6_final.spef $(R16_PORTS)/1_synth.sdc eco/ports_ciu_directory.tcl \
	  eco/settings/ciu_directory.tcl flow/settings/ciu_directory.tcl flow/settings/ciu_directory_back.tcl $(ECO_FLOW)
	@mkdir -p $(R16_PORTS)/logs
	DESIGN=ciu_directory BUILD_DIR=$(R16_PORTS) THREADS=$(THREADS) ECO_ROUND=ports ECO_START=$(R16_BASE) \
	$(PNR) eco/ports_ciu_directory.tcl > $(R16_PORTS)/logs/eco_ports.log 2>&1 || { tail -20 $(R16_PORTS)/logs/eco_ports.log; exit 1; }

$(R16_PORTS)/6_final.def $(R16_PORTS)/6_final.v $(R16_PORTS)/6_final.spef: $(R16_PORTS)/6_final.odb
	@test -f $@

# 1.04 GHz layout, a timing ECO round on it
$(R16_ECO)/1_synth.sdc: $(call SDC_1g04,ciu_directory,func)
	@mkdir -p $(@D)
	grep -v 'set_case_analysis 0 \[get_ports scan_en\]' $< > $@

$(R16_ECO)/scan_chains.txt: $(R16_PORTS)/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

$(R16_ECO)/6_final.odb: $(R16_PORTS)/6_final.odb $(R16_PORTS)/6_final.spef $(R16_ECO)/1_synth.sdc eco/round1_ciu_directory.tcl \
	  eco/settings/ciu_directory.tcl flow/settings/ciu_directory.tcl flow/settings/ciu_directory_back.tcl $(ECO_FLOW)
	@mkdir -p $(R16_ECO)/logs
	DESIGN=ciu_directory BUILD_DIR=$(R16_ECO) THREADS=$(THREADS) ECO_ROUND=1 ECO_START=$(R16_PORTS) \
	$(PNR) eco/round1_ciu_directory.tcl > $(R16_ECO)/logs/eco_1.log 2>&1 || { tail -20 $(R16_ECO)/logs/eco_1.log; exit 1; }

$(R16_ECO)/6_final.def $(R16_ECO)/6_final.v $(R16_ECO)/6_final.spef: $(R16_ECO)/6_final.odb
	@test -f $@

# spare map of the new directory, from both revisions' routed layouts (written into eco/spares/r16 and committed)
r16_spare_map: $(R16_PORTS)/6_final.def $(R16_ECO)/6_final.def
	$(MAKE) --no-print-directory spare_map_level DESIGN=ciu_directory SPARE_MAP_DIR=$(or $(R16_MAP_DIR),$(R16_MAPS)) \
	  SPARE_START_1g00=$(R16_PORTS) SPARE_START_1g04=$(R16_ECO) SPARE_USED=$(R16_MAPS)/used.json

$(foreach revision,$(REVISIONS),$(eval $(call spare_level,$(revision),ciu_directory,$(R16_DIR)/$(revision)/ciu_directory,$(R16_START_$(revision)),$(R16_MAPS)/ciu_directory.csv)))

# revision, its folder
define r16_revision
# the lanes as release 1.3 left them, the DEF copied because the frozen check refuses a final layout that is its start
$(addprefix $(2)/ciu_lane/,$(R14_LINKED) 6_final.gds views/ciu_lane.lef $(foreach corner,$(CORNERS),views/ciu_lane_$(corner).lib)) &: \
	  $(addprefix $(SPARE_DIR)/$(1)/ciu_lane/,$(R14_LINKED) 6_final.gds views/ciu_lane.lef \
	  $(foreach corner,$(CORNERS),views/ciu_lane_$(corner).lib))
	rm -rf $(2)/ciu_lane
	mkdir -p $(2)/ciu_lane/views
	cp -l $(addprefix $(SPARE_DIR)/$(1)/ciu_lane/,$(R14_LINKED) 6_final.gds) $(2)/ciu_lane/
	cp -l $(SPARE_DIR)/$(1)/ciu_lane/views/* $(2)/ciu_lane/views/
	rm $(2)/ciu_lane/6_final.def
	cp -p $(SPARE_DIR)/$(1)/ciu_lane/6_final.def $(2)/ciu_lane/

# The top keeps release 1.3's cells and placement. Its wires that run inside the directory's outline, in the band
# where they reach its pins, met release 1.3's directory, so the nets that have them are routed again against the
# new directory's abstract (eco/partition_wires.tcl).
$(2)/jawfish_ciu/1_synth.sdc: $(call SDC_$(1),jawfish_ciu,func)
	@mkdir -p $$(@D)
	grep -v 'set_case_analysis 0 \[get_ports scan_en\]' $$< > $$@

$(2)/jawfish_ciu/scan_chains.txt: $(SPARE_DIR)/$(1)/jawfish_ciu/scan_chains.txt
	@mkdir -p $$(@D)
	cp $$< $$@

$(2)/jawfish_ciu/wires_nets.txt: $(SPARE_DIR)/$(1)/jawfish_ciu/6_final.def $(2)/ciu_directory/views/ciu_directory.lef \
	  scripts/partition_nets.py
	@mkdir -p $$(@D)
	python3 scripts/partition_nets.py --def $$< --instance u_directory --lef $(2)/ciu_directory/views/ciu_directory.lef \
	  --layers M1,M2,M3,M4,M5,M6 --out $$@

$(addprefix $(2)/$(R16_WIRED_$(1))/,$(R16_FINAL)) &: $(SPARE_DIR)/$(1)/jawfish_ciu/6_final.def \
	  $(SPARE_DIR)/$(1)/jawfish_ciu/6_final.spef $(2)/jawfish_ciu/wires_nets.txt $(2)/$(R16_WIRED_$(1))/1_synth.sdc \
	  eco/partition_wires.tcl eco/settings/jawfish_ciu.tcl flow/common.tcl flow/corners.tcl flow/settings/jawfish_ciu.tcl \
	  flow/settings/jawfish_ciu_back.tcl $(foreach partition,$(PARTITIONS_jawfish_ciu),$(2)/$(partition)/views/$(partition).lef \
	    $(foreach corner,$(CORNERS),$(2)/$(partition)/views/$(partition)_$(corner).lib))
	@mkdir -p $(2)/$(R16_WIRED_$(1))/logs
	DESIGN=jawfish_ciu BUILD_DIR=$(2)/$(R16_WIRED_$(1)) THREADS=$$(THREADS) WIRES_START=$(SPARE_DIR)/$(1)/jawfish_ciu \
	WIRES_NETS=$(2)/jawfish_ciu/wires_nets.txt \
	$$(PNR) eco/partition_wires.tcl > $(2)/$(R16_WIRED_$(1))/logs/partition_wires.log 2>&1 \
	  || { tail -20 $(2)/$(R16_WIRED_$(1))/logs/partition_wires.log; exit 1; }

ifeq ($(1),1g04)
$(2)/$(R16_WIRED_$(1))/1_synth.sdc: $(2)/jawfish_ciu/1_synth.sdc
	@mkdir -p $$(@D)
	cp $$< $$@

# At 0.9615 ns the rewired nets can leave the top short at SS in the flow's extraction, so a round of threshold
# swaps and sizes follows, as the release's own timing ECO rounds of the top did.
$(addprefix $(2)/jawfish_ciu/,$(R16_FINAL)) &: $(addprefix $(2)/$(R16_WIRED_$(1))/,$(R16_FINAL)) $(2)/jawfish_ciu/1_synth.sdc \
	  eco/round2_jawfish_ciu.tcl $(ECO_FLOW) eco/settings/jawfish_ciu.tcl flow/settings/jawfish_ciu.tcl \
	  flow/settings/jawfish_ciu_back.tcl
	@mkdir -p $(2)/jawfish_ciu/logs
	DESIGN=jawfish_ciu BUILD_DIR=$(2)/jawfish_ciu THREADS=$$(THREADS) ECO_ROUND=r16 ECO_START=$(2)/$(R16_WIRED_$(1)) \
	$$(PNR) eco/round2_jawfish_ciu.tcl > $(2)/jawfish_ciu/logs/eco_r16.log 2>&1 || { tail -20 $(2)/jawfish_ciu/logs/eco_r16.log; exit 1; }
endif

$(2)/jawfish_ciu/views/jawfish_ciu_%.lib: $(2)/jawfish_ciu/6_final.odb $(2)/jawfish_ciu/6_final.spef \
	  $(call SDC_$(1),jawfish_ciu,func) flow/views.tcl flow/views_reset.tcl \
	  $(foreach partition,$(PARTITIONS_jawfish_ciu),$(foreach corner,$(CORNERS),$(2)/$(partition)/views/$(partition)_$(corner).lib))
	@mkdir -p $$(@D) $(2)/jawfish_ciu/logs
	DESIGN=jawfish_ciu BUILD_DIR=$(2)/jawfish_ciu THREADS=$$(THREADS) VIEW_CORNER=$$* VIEW_DIR=$$(@D) \
	VIEW_DB=$(2)/jawfish_ciu/6_final.odb VIEW_SPEF=$(2)/jawfish_ciu/6_final.spef \
	VIEW_SDC=$(call SDC_$(1),jawfish_ciu,func) PARTITION_VIEWS=$(2)/%/views \
	$$(PNR) flow/views_reset.tcl > $(2)/jawfish_ciu/logs/7_views_$$*.log 2>&1 || { tail -20 $(2)/jawfish_ciu/logs/7_views_$$*.log; exit 1; }

$(2)/jawfish_ciu/views/jawfish_ciu.lef: $(2)/jawfish_ciu/views/jawfish_ciu_SS.lib
	@test -f $$@

$(2)/jawfish_ciu/6_final.gds: $(2)/jawfish_ciu/6_final.def scripts/merge_gds.py $(call eco_gds_lefs,$(2),jawfish_ciu) \
	  $(call eco_gds_cells,$(2),jawfish_ciu)
	@mkdir -p $(2)/jawfish_ciu/logs
	python3 scripts/merge_gds.py --def $$< --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(foreach lef,$(call eco_gds_lefs,$(2),jawfish_ciu),--lef $(lef)) \
	  $(foreach gds,$(call eco_gds_cells,$(2),jawfish_ciu),--gds $(gds)) \
	  --allow-empty 'fake.*' --out $$@ > $(2)/jawfish_ciu/logs/6_final_gds.log 2>&1 || { tail -20 $(2)/jawfish_ciu/logs/6_final_gds.log; exit 1; }
endef

$(foreach revision,$(REVISIONS),$(eval $(call r16_revision,$(revision),$(R16_DIR)/$(revision))))

R16_OUTPUTS_OF = $(foreach level,$(LEVELS),$(addprefix $(R16_DIR)/$(1)/$(level)/, \
	6_final.gds 6_final.v 6_final.def 6_final.spef scan_chains.txt views/$(level).lef \
	$(foreach corner,$(CORNERS),views/$(level)_$(corner).lib)))

.PHONY: r16 r16_1g00 r16_1g04 r16_spare_map

r16_1g00 r16_1g04: r16_%: $(call R16_OUTPUTS_OF,%)
	@grep -h "eco round spares: \|router violations" $(R16_DIR)/$*/ciu_directory/reports/eco.rpt $(R16_DIR)/$*/ciu_directory/reports/spares.rpt

r16: r16_1g00 r16_1g04

# the project's own checks of release 1.6
# proof of the new directory: its netlist synthesized from the RTL of record against that RTL, and the routed
# netlist of each revision against that netlist, register by register, with the level's own clocks
$(R16_BASE)/equiv.log: $(R16_BASE)/1_synth.v
	BUILD_DIR=$(R16_BASE) THREADS=$(THREADS) EQUIV_RTL="$(call json_files,designs/ciu_directory_r16.json)" \
	EQUIV_CLOCKS="$(call level_clocks,ciu_directory)" EQUIV_BLACKBOXES="" \
	$(EQUIV) ciu_directory $< synth > $@.new 2>&1 || { cat $@.new; exit 1; }
	mv $@.new $@

$(foreach revision,$(REVISIONS),$(R16_DIR)/$(revision)/ciu_directory/equiv.log): %/equiv.log: %/6_final.v \
	  $(R16_BASE)/equiv.log tools/eco_check.sh
	THREADS=$(THREADS) $(ECO_CHECK) ciu_directory "$(call level_clocks,ciu_directory)" $(R16_BASE)/1_synth.v $< \
	  $(R16_BASE)/reports/1_synth_libs.txt $(R16_BASE)/equiv_synth/in/ref.v.boxes $*/equiv.json > $@.new 2>&1 \
	  || { cat $@.new; exit 1; }
	mv $@.new $@

own_r16_proof: $(foreach revision,$(REVISIONS),$(R16_DIR)/$(revision)/ciu_directory/equiv.log) $(R16_BASE)/equiv.log
	@for log in $^; do echo "$$log: $$(grep -h Verdict $$log | tail -1)"; done

# the timing ECO round of the new directory, qualified against the new 1.00 GHz layout at the new period
R16_QUALIFY_baseline := $(R16_PORTS)
R16_QUALIFY_round := $(R16_ECO)
$(foreach side,baseline round,$(foreach mode,$(MODES),$(foreach corner,$(ECO_CORNERS), \
	$(eval $(call eco_measure,$(R16_DIR)/qualify/$(side),ciu_directory,$(mode),$(corner),$(R16_QUALIFY_$(side)),)))))

$(R16_DIR)/qualify/%/ciu_directory.tsv: $(call eco_views,$(R16_DIR)/qualify/%,ciu_directory)
	cat $^ > $@

$(R16_DIR)/qualify/ciu_directory.rst: $(R16_DIR)/qualify/round/ciu_directory.tsv $(R16_DIR)/qualify/baseline/ciu_directory.tsv \
	  $(R16_ECO)/6_final.def $(R16_PORTS)/6_final.def eco/qualify.py
	python3 eco/qualify.py --level ciu_directory --round 1 --baseline $(R16_DIR)/qualify/baseline/ciu_directory.tsv \
	  --figures $< --start-def $(R16_PORTS)/6_final.def --final-def $(R16_ECO)/6_final.def \
	  --route-report $(R16_ECO)/reports/eco.rpt --placement-report $(R16_ECO)/reports/eco_placement.rpt \
	  --out $@.new > $(R16_DIR)/qualify/ciu_directory.log; \
	  status=$$?; cat $(R16_DIR)/qualify/ciu_directory.log; test $$status -eq 0 && mv $@.new $@

own_r16_eco_qualify: $(R16_DIR)/qualify/ciu_directory.rst

# The lanes keep release 1.3's layouts byte for byte: DEF, netlist and parasitics. The top's netlist, written again
# from its rewired layout in another order, is held to release 1.3's by the sign-off's frozen table.
R16_UNCHANGED := $(foreach revision,$(REVISIONS),$(addprefix $(revision)/ciu_lane/,$(R14_UNCHANGED_FILES)))

own_r16_unchanged: $(addprefix $(R16_DIR)/,$(R16_UNCHANGED))
	@status=0; for file in $(R16_UNCHANGED); do \
	  old=$$(sha256sum < $(SPARE_DIR)/$$file | cut -c1-16); new=$$(sha256sum < $(R16_DIR)/$$file | cut -c1-16); \
	  if [ "$$old" = "$$new" ]; then echo "$$file: equal to release 1.3's ($$new)"; \
	  else echo "$$file: differs from release 1.3's ($$old, $$new)"; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "own_r16_unchanged: PASS"; else echo "own_r16_unchanged: FAIL"; fi; exit $$status

# the new directory, which must differ
own_r16_unchanged_bad:
	@mkdir -p build/own
	@$(MAKE) --no-print-directory own_r16_unchanged R16_UNCHANGED=1g00/ciu_directory/6_final.def > build/own/r16_unchanged_bad.log 2>&1; status=$$?; \
	cat build/own/r16_unchanged_bad.log; \
	if [ $$status -ne 0 ]; then echo "own_r16_unchanged_bad: PASS (the new directory differs)"; \
	else echo "own_r16_unchanged_bad: FAIL (the new directory was taken as unchanged)"; exit 1; fi

# spares of release 1.6: the new directory's against its own map, where every spare is tied, and the lanes' and
# the top's against release 1.3's maps
own_spares_r16:
	@status=0; \
	python3 scripts/own_spares.py --level ciu_directory --map $(R16_MAPS)/ciu_directory.csv --plan $(SPARES_PLAN) \
	  --used $(R16_MAPS)/used.json --build $(R16_DIR)/1g00 --build $(R16_DIR)/1g04 || status=1; \
	python3 scripts/own_spares.py --maps-dir $(SPARES_MAPS) --levels ciu_lane,jawfish_ciu --plan $(SPARES_PLAN) \
	  --build $(R16_DIR)/1g00 --build $(R16_DIR)/1g04 || status=1; \
	exit $$status

# The map of the new directory is made again from the plan and both revisions' layouts and must equal its file.
own_spare_maps_r16:
	@$(MAKE) --no-print-directory r16_spare_map R16_MAP_DIR=build/own/spare_maps_r16 > /dev/null; \
	if cmp -s build/own/spare_maps_r16/ciu_directory.csv $(R16_MAPS)/ciu_directory.csv; then \
	  echo "own_spare_maps_r16: PASS (the new directory's map is as planned)"; \
	else echo "own_spare_maps_r16: FAIL (the new directory's map differs from the plan's)"; exit 1; fi

# release 1.3's spared directory judged by the new map, which must fail
own_spares_r16_bad:
	python3 scripts/own_spares.py --level ciu_directory --map $(R16_MAPS)/ciu_directory.csv --plan $(SPARES_PLAN) \
	  --used $(R16_MAPS)/used.json --build $(R16_DIR)/1g00 --def ciu_directory=$(SPARE_DIR)/1g00/ciu_directory/6_final.def \
	  --netlist ciu_directory=$(SPARE_DIR)/1g00/ciu_directory/6_final.v --expect-fail

# the testbench with the routed directory of each revision in place of its RTL
bench_netlist_r16:
	SIM="$(SIM)" scripts/bench_netlist.sh $(R16_DIR)/1g00/ciu_directory --work build/own/bench_netlist_r16/1g00

bench_netlist_r16_1g04:
	SIM="$(SIM)" scripts/bench_netlist.sh $(R16_DIR)/1g04/ciu_directory --work build/own/bench_netlist_r16/1g04

# release 1.5's routed directory, on which the cases of a line and a register read behind drains must fail
bench_netlist_r16_bad: $(R15_DIR)/1g00/ciu_directory/6_final.v
	@status=0; for run in '+test=drain_line' '+test=drain_register'; do \
	  SIM="$(SIM)" scripts/bench_netlist.sh $(R15_DIR)/1g00/ciu_directory --run "$$run" \
	    --work build/own/bench_netlist_r16/bad > build/own/bench_netlist_r16_bad.log 2>&1; \
	  if [ $$? -ne 0 ]; then echo "bench_netlist_r16_bad: $$run fails on release 1.5's directory, as it must"; \
	  else echo "bench_netlist_r16_bad: FAIL ($$run passed on release 1.5's directory)"; status=1; fi; \
	done; exit $$status

.PHONY: own_r16_proof own_r16_eco_qualify own_r16_unchanged own_r16_unchanged_bad own_spares_r16 own_spare_maps_r16 \
	own_spares_r16_bad bench_netlist_r16 bench_netlist_r16_1g04 bench_netlist_r16_bad

OWN_R16_CHECKS := own_r16_proof own_r16_eco_qualify own_r16_unchanged own_spares_r16 own_spare_maps_r16 bench_netlist_r16 \
	bench_netlist_r16_1g04
