# Astilbe-SSU physical flow: the project's own Tcl flow (flow/), driven by make.
#
#   make views          the staging SRAM's power view (design review DR-13), checked against the kit
#   make check-views    that check, and the same check failing on a deliberately broken copy
#   make slice          ssu_slice to build/ssu_slice/3_place.odb (1_synth.v, 2_floorplan.odb first)
#   make slice-cts      ssu_slice's clock tree, build/ssu_slice/4_cts.odb
#   make slice-views    the slice's abstract LEF and Liberty views (SS, TT, FF) from 4_cts, for the top
#   make top            ssu_top to build/ssu_top/3_place.odb, with eight hardened slices
#   make power-sources  the top's bump source points for sign-off, copied to flow/ssu_top/
#   make early-slice    signoff's early check of the placed slice (early-top alike)
#   make lint-slice     the slice's RTL read and elaborated as synthesis reads it (lint-top alike)
#
# A stage is redone when the content of its inputs changes, not their dates: each stage depends on
# a stamp file (build/BLOCK/stamps/STAGE) that holds the md5 of its inputs and is rewritten only
# when that changes (flow/tools/stamp.py). Variables: THREADS (OpenROAD's thread count, default 8,
# pinned so runs repeat exactly), SIGNOFF_MODE (the SDC's mode for the flow, default func).
# Bench and vector rules come in from mk/*.mk.

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

THREADS ?= 8
SIGNOFF_MODE ?= func
PY ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad
SIGNOFF ?= signoff

B ?= build
SIGNOFF_DIR ?= $(B)/signoff
PLATFORM := $(FLOW_HOME)/platforms/asap7
NLDM := $(PLATFORM)/lib/NLDM

export THREADS SIGNOFF_MODE FLOW_HOME
export TMPDIR := /tmp
export BUILD_DIR := $(B)
export KIT_LIB_DIR := $(B)/kit/lib
export SRAM_VIEW := $(B)/views/fakeregfile_64x64.lib
# The SRAM's slow and fast views, scaled from the typical one by the kit's own ratios
# (specification 5.7), and the factors they were scaled by.
export SRAM_VIEW_SS := $(B)/views/fakeregfile_64x64_SS.lib
export SRAM_VIEW_FF := $(B)/views/fakeregfile_64x64_FF.lib
SRAM_FACTORS := $(B)/views/sram_corner_factors.txt
SRAM_VIEWS := $(SRAM_VIEW) $(SRAM_VIEW_SS) $(SRAM_VIEW_FF)
# OpenROAD's renderer for pictures, without a display.
export QT_QPA_PLATFORM := offscreen
export XDG_RUNTIME_DIR := /tmp/runtime-ssu

# Which stage of the slice its views come from: the final database (7_eco), routed, filled, after
# the slice's ECO, with extracted parasitics, so that the top is timed against the netlist that is
# handed off: views of an earlier stage carry another clock latency and other cells (closing
# notes, asap7; record 017).
SLICE_VIEW_STAGE ?= 7_eco

.PHONY: all views check-views power-sources slice top slice-views lint-slice lint-top early-slice early-top \
        slice-synth slice-floorplan slice-place slice-cts slice-route slice-final top-synth top-floorplan \
        top-place top-cts top-route top-final slice-eco top-eco clean-slice clean-top FORCE
all: slice

# ---- Kit files (read where they lie; Liberty decompressed under build/kit for ABC) ----
kit_names := $(foreach c,SS TT FF,$(foreach v,RVT LVT SLVT,asap7sc7p5t_AO_$(v)_$(c)_nldm_211120 \
  asap7sc7p5t_INVBUF_$(v)_$(c)_nldm_220122 asap7sc7p5t_OA_$(v)_$(c)_nldm_211120 \
  asap7sc7p5t_SIMPLE_$(v)_$(c)_nldm_211120 asap7sc7p5t_SEQ_$(v)_$(c)_nldm_220123))
kit_src := $(foreach n,$(kit_names),$(firstword $(wildcard $(NLDM)/$(n).lib.gz $(NLDM)/$(n).lib)))
KIT_LIBS := $(addprefix $(KIT_LIB_DIR)/,$(addsuffix .lib,$(kit_names)))
KIT_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(PLATFORM)/lef/fakeregfile_64x64.lef $(PLATFORM)/openRoad/make_tracks.tcl $(PLATFORM)/setRC.tcl
SRAM_KIT_LIB := $(NLDM)/fakeregfile_64x64.lib
# The kit's flip-flop libraries that set the SRAM's corner factors (specification 5.7).
SEQ_KIT_LIBS := $(foreach c,TT SS FF,$(foreach v,RVT LVT SLVT SRAM,$(wildcard $(NLDM)/asap7sc7p5t_SEQ_$(v)_$(c)_nldm_*.lib)))

$(KIT_LIB_DIR)/%.lib:
	@mkdir -p $(@D)
	@if [ -f $(NLDM)/$*.lib.gz ]; then zcat $(NLDM)/$*.lib.gz > $@.tmp; else cp $(NLDM)/$*.lib $@.tmp; fi
	@mv $@.tmp $@

# Tcl library files that OpenROAD stages depend on (pictures and Yosys have their own).
FLOW_LIB := $(filter-out flow/lib/picture.tcl flow/lib/synth.tcl flow/lib/lint.tcl,$(wildcard flow/lib/*.tcl))
# Stages before routing don't call the routing procedures (flow/lib/route.tcl).
FLOW_LIB_PRE := $(filter-out flow/lib/route.tcl,$(FLOW_LIB))

TOOL_VERSIONS := yosys=$(shell $(YOSYS) -V | cut -d' ' -f2) openroad=$(shell $(OPENROAD) -version | head -1)
STAMP = $(PY) flow/tools/stamp.py

# ---- The SRAM's power view (design review DR-13) ----
views: $(SRAM_VIEWS)

$(B)/views/stamp: FORCE
	@$(STAMP) $@ --files views/make_sram_power_view.py views/check_sram_view.py views/liberty_groups.py $(SRAM_KIT_LIB) \
	  views/make_sram_corner_view.py views/check_sram_corner_view.py $(SEQ_KIT_LIBS)

$(SRAM_VIEW): $(B)/views/stamp
	$(PY) views/make_sram_power_view.py $(SRAM_KIT_LIB) $@.tmp
	$(PY) views/check_sram_view.py $(SRAM_KIT_LIB) $@.tmp
	@mv $@.tmp $@

$(SRAM_VIEW_SS) $(SRAM_VIEW_FF) $(SRAM_FACTORS) &: $(SRAM_VIEW) $(B)/views/stamp
	$(PY) views/make_sram_corner_view.py $(SRAM_VIEW) $(NLDM) $(SRAM_VIEW_SS).tmp $(SRAM_VIEW_FF).tmp $(SRAM_FACTORS).tmp
	$(PY) views/check_sram_corner_view.py $(SRAM_VIEW) $(NLDM) $(SRAM_VIEW_SS).tmp $(SRAM_VIEW_FF).tmp $(SRAM_FACTORS).tmp
	@mv $(SRAM_VIEW_SS).tmp $(SRAM_VIEW_SS); mv $(SRAM_VIEW_FF).tmp $(SRAM_VIEW_FF); mv $(SRAM_FACTORS).tmp $(SRAM_FACTORS)

# The check passes on the view and must fail on a copy with one arc changed (rdata_out's delay), and
# on a copy with the kit's placeholder leakage put back (design review DR-13).
check-views: $(SRAM_VIEWS)
	$(PY) views/check_sram_view.py $(SRAM_KIT_LIB) $(SRAM_VIEW)
	@t=$$(mktemp -d); trap 'rm -rf $$t' EXIT; \
	 sed '0,/"0.218, 0.218"/s//"0.218, 0.250"/' $(SRAM_VIEW) > $$t/broken.lib; \
	 if cmp -s $(SRAM_VIEW) $$t/broken.lib; then echo "check-views: the broken copy is unchanged"; exit 1; fi; \
	 if $(PY) views/check_sram_view.py $(SRAM_KIT_LIB) $$t/broken.lib; then \
	   echo "check-views: FAIL: the check passed a view with a changed arc"; exit 1; \
	 else echo "check-views: PASS: the check failed the broken copy, as it must"; fi; \
	 sed 's/^cell(fakeregfile_64x64) {/&\n    cell_leakage_power : 128.900;/' $(SRAM_VIEW) > $$t/leaky.lib; \
	 if cmp -s $(SRAM_VIEW) $$t/leaky.lib; then echo "check-views: the leaky copy is unchanged"; exit 1; fi; \
	 if $(PY) views/check_sram_view.py $(SRAM_KIT_LIB) $$t/leaky.lib; then \
	   echo "check-views: FAIL: the check passed a view with the kit's leakage"; exit 1; \
	 else echo "check-views: PASS: the check failed the copy with the kit's leakage, as it must"; fi; \
	 $(PY) views/check_sram_corner_view.py $(SRAM_VIEW) $(NLDM) $(SRAM_VIEW_SS) $(SRAM_VIEW_FF) $(SRAM_FACTORS); \
	 sed '0,/^\( *"\)[0-9.]*,/s//\10.2180,/' $(SRAM_VIEW_SS) > $$t/slow.lib; \
	 if cmp -s $(SRAM_VIEW_SS) $$t/slow.lib; then echo "check-views: the unscaled SS copy is unchanged"; exit 1; fi; \
	 if $(PY) views/check_sram_corner_view.py $(SRAM_VIEW) $(NLDM) $$t/slow.lib $(SRAM_VIEW_FF) $(SRAM_FACTORS); then \
	   echo "check-views: FAIL: the corner check passed an SS view with an unscaled value"; exit 1; \
	 else echo "check-views: PASS: the corner check failed the SS copy with an unscaled value, as it must"; fi

# ---- One level: synthesis, floorplan, placement (template) ----
# $(1): block. $(2): extra inputs of its floorplan (the slice's views, for the top).
define level_rules
$(1)_JSON ?= designs/$(1).json
$(1)_RTL := $$(shell $(PY) flow/tools/design_files.py $$($(1)_JSON))
$(1)_LOG := $(B)/$(1)/logs

$(B)/$(1)/stamps/1_synth: FORCE $(SRAM_VIEWS)
	@$(STAMP) $$@ --var "$(TOOL_VERSIONS)" --files $$($(1)_RTL) $$($(1)_JSON) \
	  flow/lib/synth.tcl flow/lib/abc_speed.script flow/lib/kit.tcl flow/$(1)/setup.tcl $(SRAM_VIEWS) $(kit_src)

$(B)/$(1)/1_synth.v: $(B)/$(1)/stamps/1_synth | $(KIT_LIBS)
	@mkdir -p $$($(1)_LOG) $(B)/$(1)/reports; rm -f $$@
	@echo "== $(1): 1_synth"
	@BLOCK=$(1) RTL="$$($(1)_RTL)" OUT=$$@ REPORT=$(B)/$(1)/reports/1_synth.area.rpt \
	  $(YOSYS) -c flow/lib/synth.tcl > $$($(1)_LOG)/1_synth.log 2>&1 || (tail -40 $$($(1)_LOG)/1_synth.log; exit 1)
	@grep -E "Chip area|cells$$$$" $(B)/$(1)/reports/1_synth.area.rpt | tail -3

$(B)/$(1)/stamps/2_floorplan: FORCE $(B)/$(1)/1_synth.v $(2)
	@$(STAMP) $$@ --var "$(TOOL_VERSIONS)" THREADS=$(THREADS) SIGNOFF_MODE=$(SIGNOFF_MODE) --files \
	  $(B)/$(1)/1_synth.v $(FLOW_LIB_PRE) flow/stages/floorplan.tcl flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl \
	  constraints/$(1).sdc $(SRAM_VIEWS) $(KIT_LEFS) $(kit_src) $(2)

$(B)/$(1)/2_floorplan.odb: $(B)/$(1)/stamps/2_floorplan | $(KIT_LIBS)
	@mkdir -p $$($(1)_LOG); rm -f $$@
	@echo "== $(1): 2_floorplan"
	@BLOCK=$(1) $(OPENROAD) -no_init -no_splash -exit flow/stages/floorplan.tcl \
	  > $$($(1)_LOG)/2_floorplan.log 2>&1 || (tail -40 $$($(1)_LOG)/2_floorplan.log; exit 1)
	@test -f $$@ || (tail -40 $$($(1)_LOG)/2_floorplan.log; exit 1)

$(B)/$(1)/stamps/3_place: FORCE $(B)/$(1)/2_floorplan.odb
	@$(STAMP) $$@ --var "$(TOOL_VERSIONS)" THREADS=$(THREADS) SIGNOFF_MODE=$(SIGNOFF_MODE) --files \
	  $(B)/$(1)/2_floorplan.odb $(FLOW_LIB_PRE) flow/stages/place.tcl flow/$(1)/setup.tcl flow/$(1)/eco.tcl \
	  flow/$(1)/floorplan.tcl \
	  constraints/$(1).sdc $(SRAM_VIEWS) $(kit_src) $(2)

$(B)/$(1)/3_place.odb: $(B)/$(1)/stamps/3_place | $(KIT_LIBS)
	@mkdir -p $$($(1)_LOG); rm -f $$@
	@echo "== $(1): 3_place"
	@BLOCK=$(1) $(OPENROAD) -no_init -no_splash -exit flow/stages/place.tcl \
	  > $$($(1)_LOG)/3_place.log 2>&1 || (tail -40 $$($(1)_LOG)/3_place.log; exit 1)
	@test -f $$@ || (tail -40 $$($(1)_LOG)/3_place.log; exit 1)
	@cat $(B)/$(1)/reports/3_place.summary.txt

$(B)/$(1)/stamps/4_cts: FORCE $(B)/$(1)/3_place.odb
	@$(STAMP) $$@ --var "$(TOOL_VERSIONS)" THREADS=$(THREADS) SIGNOFF_MODE=$(SIGNOFF_MODE) --files \
	  $(B)/$(1)/3_place.odb $(FLOW_LIB_PRE) flow/stages/cts.tcl flow/$(1)/setup.tcl flow/$(1)/eco.tcl \
	  flow/$(1)/clock.tcl constraints/$(1).sdc $(SRAM_VIEWS) $(kit_src) $(2)

$(B)/$(1)/4_cts.odb: $(B)/$(1)/stamps/4_cts | $(KIT_LIBS)
	@mkdir -p $$($(1)_LOG); rm -f $$@
	@echo "== $(1): 4_cts"
	@BLOCK=$(1) $(OPENROAD) -no_init -no_splash -exit flow/stages/cts.tcl \
	  > $$($(1)_LOG)/4_cts.log 2>&1 || (tail -40 $$($(1)_LOG)/4_cts.log; exit 1)
	@test -f $$@ || (tail -40 $$($(1)_LOG)/4_cts.log; exit 1)
	@cat $(B)/$(1)/reports/4_cts.summary.txt

$(B)/$(1)/stamps/5_route: FORCE $(B)/$(1)/4_cts.odb
	@$(STAMP) $$@ --var "$(TOOL_VERSIONS)" THREADS=$(THREADS) SIGNOFF_MODE=$(SIGNOFF_MODE) --files \
	  $(B)/$(1)/4_cts.odb $(FLOW_LIB) flow/stages/route.tcl flow/$(1)/setup.tcl flow/$(1)/eco.tcl \
	  flow/$(1)/clock.tcl constraints/$(1).sdc $(SRAM_VIEWS) $(kit_src) $(2)

$(B)/$(1)/5_route.odb: $(B)/$(1)/stamps/5_route | $(KIT_LIBS)
	@mkdir -p $$($(1)_LOG); rm -f $$@
	@echo "== $(1): 5_route"
	@BLOCK=$(1) $(OPENROAD) -no_init -no_splash -exit flow/stages/route.tcl \
	  > $$($(1)_LOG)/5_route.log 2>&1 || (tail -40 $$($(1)_LOG)/5_route.log; exit 1)
	@test -f $$@ || (tail -40 $$($(1)_LOG)/5_route.log; exit 1)
	@cat $(B)/$(1)/reports/5_route.summary.txt
	@! grep -q report_error $(B)/$(1)/reports/5_route.summary.txt || echo "== $(1): 5_route: REPORTS FAILED (routed database kept)"

$(B)/$(1)/stamps/6_final: FORCE $(B)/$(1)/5_route.odb
	@$(STAMP) $$@ --var "$(TOOL_VERSIONS)" THREADS=$(THREADS) SIGNOFF_MODE=$(SIGNOFF_MODE) --files \
	  $(B)/$(1)/5_route.odb $(FLOW_LIB) flow/stages/final.tcl flow/$(1)/setup.tcl flow/$(1)/clock.tcl \
	  constraints/$(1).sdc $(SRAM_VIEWS) $(kit_src) $(2)

$(B)/$(1)/6_final.odb: $(B)/$(1)/stamps/6_final | $(KIT_LIBS)
	@mkdir -p $$($(1)_LOG); rm -f $$@ $(B)/$(1)/6_final.def
	@echo "== $(1): 6_final"
	@BLOCK=$(1) $(OPENROAD) -no_init -no_splash -exit flow/stages/final.tcl \
	  > $$($(1)_LOG)/6_final.log 2>&1 || (tail -40 $$($(1)_LOG)/6_final.log; rm -f $$@; exit 1)
	@test -f $$@ -a -f $(B)/$(1)/reports/scan_chains.txt || (tail -40 $$($(1)_LOG)/6_final.log; rm -f $$@; exit 1)
	@cat $(B)/$(1)/reports/6_final.summary.txt

# GDS by KLayout from the final DEF (7_eco; flow/tools/def2gds.py): the platform's layer map, the
# kit's cell GDS, macro GDS ($(3)); the staging SRAM ships no layout and stays an empty cell.
$(B)/$(1)/stamps/gds: FORCE $(B)/$(1)/7_eco.odb $(3)
	@$(STAMP) $$@ --var "$(TOOL_VERSIONS)" --files $(B)/$(1)/7_eco.def flow/tools/def2gds.py \
	  $(KIT_GDS) $(KIT_LEFS) $(3) $$($(1)_GDS_LEFS)

$(B)/$(1)/7_eco.gds: $(B)/$(1)/stamps/gds
	@echo "== $(1): 7_eco.gds"
	@$(PYTHON_EXE) flow/tools/def2gds.py --tech $(PLATFORM)/KLayout/asap7.lyt --def $(B)/$(1)/7_eco.def \
	  --top $(1) --lef $(filter %.lef,$(KIT_LEFS)) $$($(1)_GDS_LEFS) --gds $(KIT_GDS) \
	  $(if $(3),--macro-gds $(3)) --allow-empty 'fakeregfile_64x64' --out $(B)/$(1)/7_eco.tmp.gds \
	  > $$($(1)_LOG)/7_eco_gds.log 2>&1 || (tail -20 $$($(1)_LOG)/7_eco_gds.log; rm -f $(B)/$(1)/7_eco.tmp.gds; exit 1)
	@mv $(B)/$(1)/7_eco.tmp.gds $$@
	@tail -3 $$($(1)_LOG)/7_eco_gds.log

# Stage 7_eco (flow/stages/eco.tcl, make slice-eco, top-eco): the last setup violations repaired on
# the routed, filled database by Vt swaps of our own (no new wires), hold by buffers where hold
# misses (their nets routed again, each detailed route and the closing steps in OpenROAD processes
# of their own, flow/stages/eco_route.tcl), fill again; writes 7_eco (database, SDC, DEF, netlist,
# SPEF), the final database: GDS, pictures and sign-off read it. Where nets were routed again, a
# second pass (flow/stages/eco_retime.tcl) swaps Vt again on the extracted result, with a hold floor.
$(B)/$(1)/stamps/7_eco: FORCE $(B)/$(1)/6_final.odb
	@$(STAMP) $$@ --var "$(TOOL_VERSIONS)" THREADS=$(THREADS) SIGNOFF_MODE=$(SIGNOFF_MODE) --files \
	  $(B)/$(1)/6_final.odb $(B)/$(1)/6_final.spef $(FLOW_LIB) flow/stages/eco.tcl flow/stages/eco_lib.tcl \
	  flow/stages/eco_route.tcl flow/stages/eco_retime.tcl flow/$(1)/setup.tcl \
	  flow/$(1)/eco.tcl flow/$(1)/clock.tcl $(wildcard flow/$(1)/eco_clock.tcl) constraints/$(1).sdc \
	  $(SRAM_VIEWS) $(kit_src) $(2)

$(B)/$(1)/7_eco.odb: $(B)/$(1)/stamps/7_eco | $(KIT_LIBS)
	@mkdir -p $$($(1)_LOG); rm -f $$@ $(B)/$(1)/7_eco.def
	@echo "== $(1): 7_eco"
	@BLOCK=$(1) $(OPENROAD) -no_init -no_splash -exit flow/stages/eco.tcl \
	  > $$($(1)_LOG)/7_eco.log 2>&1 || (tail -40 $$($(1)_LOG)/7_eco.log; rm -f $$@; exit 1)
	@test -f $$@ -a -f $(B)/$(1)/7_eco.def || (tail -40 $$($(1)_LOG)/7_eco.log; rm -f $$@; exit 1)
	@echo "== $(1): 7_eco retime"
	@BLOCK=$(1) $(OPENROAD) -no_init -no_splash -exit flow/stages/eco_retime.tcl \
	  > $$($(1)_LOG)/7_eco_retime.log 2>&1 || (tail -40 $$($(1)_LOG)/7_eco_retime.log; rm -f $$@; exit 1)
	@cat $(B)/$(1)/reports/7_eco.summary.txt

$(subst ssu_,,$(1))-eco: $(B)/$(1)/7_eco.odb

# Pictures of the final database: layout and the global route's congestion of the final placement.
$(B)/$(1)/stamps/pictures_final: FORCE $(B)/$(1)/7_eco.odb
	@$(STAMP) $$@ --var "$(TOOL_VERSIONS)" --files $(B)/$(1)/7_eco.odb flow/lib/picture.tcl \
	  flow/stages/pictures.tcl flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl

$(B)/$(1)/pictures/7_eco.png: $(B)/$(1)/stamps/pictures_final
	@mkdir -p $$($(1)_LOG) $$(@D)
	@echo "== $(1): pictures of 7_eco"
	@BLOCK=$(1) PICTURE_STAGE=7_eco timeout 3600 $(OPENROAD) -gui -no_init -no_splash flow/stages/pictures.tcl \
	  > $$($(1)_LOG)/pictures_7_eco.log 2>&1 || (tail -30 $$($(1)_LOG)/pictures_7_eco.log; exit 1)

# Pictures: a headless GUI session (only that fills the congestion heat map).
$(B)/$(1)/stamps/pictures: FORCE $(B)/$(1)/2_floorplan.odb $(B)/$(1)/3_place.odb
	@$(STAMP) $$@ --var "$(TOOL_VERSIONS)" --files $(B)/$(1)/2_floorplan.odb $(B)/$(1)/3_place.odb \
	  flow/lib/*.tcl flow/stages/pictures.tcl flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl

$(B)/$(1)/pictures/3_place.png: $(B)/$(1)/stamps/pictures
	@mkdir -p $$($(1)_LOG) $$(@D); rm -f $$(@D)/2_floorplan_grid.png $$(@D)/3_place.png $$(@D)/3_place_congestion.png
	@for s in 2_floorplan 3_place; do echo "== $(1): pictures of $$$$s"; \
	  BLOCK=$(1) PICTURE_STAGE=$$$$s timeout 3600 $(OPENROAD) -gui -no_init -no_splash flow/stages/pictures.tcl \
	    > $$($(1)_LOG)/pictures_$$$$s.log 2>&1 || (tail -30 $$($(1)_LOG)/pictures_$$$$s.log; exit 1); done
	@grep -A12 "GRT-0096" $$($(1)_LOG)/pictures_3_place.log > $(B)/$(1)/reports/3_place.congestion.rpt
	@cat $(B)/$(1)/reports/3_place.congestion.rpt $(B)/$(1)/reports/3_place.congestion.summary.txt

clean-$(subst ssu_,,$(1)):
	rm -rf $(B)/$(1)
endef

# ---- The slice's views for the top: abstract LEF, Liberty at SS, TT, FF (one session a corner; the
# three side by side, each about 2 minutes of constraint measurement, flow/lib/abstract.tcl) ----
SLICE_VIEWS := $(B)/ssu_slice/abstract/ssu_slice.lef $(foreach c,SS TT FF,$(B)/ssu_slice/abstract/ssu_slice_$(c).lib)

$(B)/ssu_slice/stamps/views: FORCE $(B)/ssu_slice/$(SLICE_VIEW_STAGE).odb
	@$(STAMP) $@ --var "$(TOOL_VERSIONS)" SLICE_VIEW_STAGE=$(SLICE_VIEW_STAGE) --files \
	  $(B)/ssu_slice/$(SLICE_VIEW_STAGE).odb $(FLOW_LIB) flow/stages/views.tcl flow/ssu_slice/setup.tcl \
	  constraints/ssu_slice.sdc $(SRAM_VIEWS) $(kit_src)

$(SLICE_VIEWS) &: $(B)/ssu_slice/stamps/views | $(KIT_LIBS)
	@mkdir -p $(B)/ssu_slice/logs
	@pids=""; for c in SS TT FF; do echo "== ssu_slice: views $$c"; \
	  BLOCK=ssu_slice VIEW_CORNER=$$c VIEW_STAGE=$(SLICE_VIEW_STAGE) CLOCK_TREE_BUILT=$(if $(filter 2_% 3_%,$(SLICE_VIEW_STAGE)),0,1) \
	  THREADS=1 $(OPENROAD) -no_init -no_splash -exit \
	    flow/stages/views.tcl > $(B)/ssu_slice/logs/views_$$c.log 2>&1 & pids="$$pids $$!"; \
	done; fail=0; for p in $$pids; do wait $$p || fail=1; done; \
	if [ $$fail = 1 ]; then for c in SS TT FF; do tail -5 $(B)/ssu_slice/logs/views_$$c.log; done; exit 1; fi
	@grep -h "view constraints" $(B)/ssu_slice/logs/views_*.log
	@ls -l $(SLICE_VIEWS)

KIT_GDS := $(foreach v,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(v)_220121a.gds)
ssu_slice_GDS_LEFS :=
ssu_top_GDS_LEFS := $(B)/ssu_slice/abstract/ssu_slice.lef
PYTHON_EXE ?= python3

$(eval $(call level_rules,ssu_slice,,))
$(eval $(call level_rules,ssu_top,$(SLICE_VIEWS),$(B)/ssu_slice/7_eco.gds))

slice-synth: $(B)/ssu_slice/1_synth.v
slice-floorplan: $(B)/ssu_slice/2_floorplan.odb
slice-place: $(B)/ssu_slice/3_place.odb
slice: $(B)/ssu_slice/3_place.odb $(B)/ssu_slice/pictures/3_place.png
slice-cts: $(B)/ssu_slice/4_cts.odb
slice-views: $(SLICE_VIEWS)
top-synth: $(B)/ssu_top/1_synth.v
top-floorplan: $(B)/ssu_top/2_floorplan.odb
top-place: $(B)/ssu_top/3_place.odb
top: $(B)/ssu_top/3_place.odb $(B)/ssu_top/pictures/3_place.png
top-cts: $(B)/ssu_top/4_cts.odb
slice-route: $(B)/ssu_slice/5_route.odb
top-route: $(B)/ssu_top/5_route.odb
# Routed, filled and ECO'd database (7_eco) and GDS of a level, with its pictures; the top reads the
# routed slice's views (SLICE_VIEW_STAGE) and its final GDS.
slice-final: $(B)/ssu_slice/7_eco.odb $(B)/ssu_slice/7_eco.gds $(B)/ssu_slice/pictures/7_eco.png
top-final: $(B)/ssu_top/7_eco.odb $(B)/ssu_top/7_eco.gds $(B)/ssu_top/pictures/7_eco.png

# ---- The top's bump source points (written by the grid script at 2_floorplan), copied where a
# committed sign-off configuration can include them; [[rebuilt]] can hold the copy to the build ----
power-sources: flow/ssu_top/power_sources.toml
flow/ssu_top/power_sources.toml: $(B)/ssu_top/2_floorplan.odb
	cp $(B)/ssu_top/power_sources.toml $@

# ---- RTL read as synthesis reads it (kit cells and the SRAM as black boxes) ----
lint-slice lint-top: lint-%: $(SRAM_VIEWS) | $(KIT_LIBS)
	@mkdir -p $(B)/ssu_$*/logs
	@BLOCK=ssu_$* RTL="$(ssu_$*_RTL)" $(YOSYS) -c flow/lib/lint.tcl > $(B)/ssu_$*/logs/lint.log 2>&1 \
	  || (grep -i -A4 "error" $(B)/ssu_$*/logs/lint.log; exit 1)
	@grep -i "warning" $(B)/ssu_$*/logs/lint.log | grep -v -i liberty | head -20 || true
	@echo "lint-$*: elaborated with no error ($(B)/ssu_$*/logs/lint.log)"

# ---- Sign-off's early check (constraints and taps) on the placed database ----
early-slice early-top: early-%: $(B)/ssu_%/3_place.odb
	$(SIGNOFF) run signoff/ssu_$*.toml --early $(B)/ssu_$*/3_place.odb --out $(B)/flow/early_$*

FORCE:

-include mk/*.mk
