# Plumbago-FJC build and checks
SHELL := /bin/bash
PYTHON ?= python3
CASES := basic edges gaps
SIGNOFF_CORES ?= 4
# Extra options of the sign-off command in make signoff, such as --release.
SIGNOFF_FLAGS ?=
export FLOW_HOME

include tools/flow.mk
include tools/top.mk
include tools/eq.mk
include tools/sim.mk
include tools/eco.mk
include tools/lp.mk
include tools/fast.mk
include tools/long.mk

.DEFAULT_GOAL := help
.SECONDEXPANSION:
.PHONY: readme-picture help model eco-sources long-sources bench mutants layout place early checks check-scripts eq ci signoff views \
  flat flat-eco own pin-orders check-pin-orders handoff handoff-sdc boundary-table check-boundary-table boundary-table-eco check-boundary-table-eco \
  budgets-table budgets-table-eco check-budgets-table release checks-lp flat-lp check-margins-lp check-pin-orders-lp power-breakdown budgets-table-lp \
  checks-fast flat-fast boundary-table-fast check-boundary-table-fast check-pin-orders-fast budgets-table-fast xor-arcs grade-timing readme-picture-fast \
  checks-long flat-long boundary-table-long check-boundary-table-long pin-orders-long check-pin-orders-long budgets-table-long \
  readme-picture-long readme-picture-eco

help:
	@echo "make model | bench | mutants | layout | early | checks | check-scripts | eq | flat | own | ci | signoff | release | views"
	@echo "make pin-orders | check-pin-orders | boundary-table | budgets-table | handoff-sdc | handoff"
	@echo "make eco-sources | fjc_top_eco-final | flat-eco | check-boundary-table-eco"
	@echo "make fjc_tile_lp-final | fjc_top_lp-final | checks-lp | flat-lp | check-margins-lp | check-pin-orders-lp"
	@echo "make power-breakdown"
	@echo "make fjc_tile_fast-final | fjc_top_fast-final | checks-fast | flat-fast | boundary-table-fast | check-pin-orders-fast"
	@echo "make grade-timing | xor-arcs | budgets-table-fast | readme-picture-fast"
	@echo "make long-sources | fjc_top_long-final | checks-long | flat-long | boundary-table-long | pin-orders-long | check-pin-orders-long | budgets-table-long"

# REFERENCE MODEL
# The models of release 1.0, of release 1.1 (build/eco/model) and of the long-table derivative
# (build/long/model) are tested alike.
model: eco-sources long-sources
	$(PYTHON) -m unittest discover -s model -p 'test_*.py'
	$(PYTHON) -m unittest discover -s build/eco/model -p 'test_*.py'
	$(PYTHON) -m unittest discover -s build/long/model -p 'test_*.py'
	rm -rf build/model/cases
	$(PYTHON) model/gen_cases.py --out build/model/cases
	for name in $(CASES); do diff -r -q build/model/cases/$$name tests/cases/$$name || exit 1; done

# FUNCTION
# Each run gets a folder of its own, because a sign-off run empties its folder first.
bench: eco-sources long-sources
	signoff run signoff/fjc_top.toml --only lock,design,bench,coverage --out build/signoff/fjc_top.bench
	signoff run signoff/fjc_tile.toml --only lock,design,bench,coverage --out build/signoff/fjc_tile.bench
	signoff run signoff/fjc_top_eco.toml --only lock,design,bench,coverage --out build/signoff/fjc_top_eco.bench
	signoff run signoff/fjc_tile_lp.toml --only lock,design,bench,coverage --out build/signoff/fjc_tile_lp.bench
	signoff run signoff/fjc_top_lp.toml --only lock,design,bench,coverage --out build/signoff/fjc_top_lp.bench
	signoff run signoff/fjc_tile_fast.toml --only lock,design,bench,coverage --out build/signoff/fjc_tile_fast.bench
	signoff run signoff/fjc_top_fast.toml --only lock,design,bench,coverage --out build/signoff/fjc_top_fast.bench
	signoff run signoff/fjc_top_long.toml --only lock,design,bench,coverage --out build/signoff/fjc_top_long.bench

# The block top's mutants (about 6 minutes) run in its whole sign-off only, since its RTL is
# release 1.0's and has not changed; CI runs the tile's and the long-table derivative's.
mutants: long-sources
	signoff run signoff/fjc_tile.toml --only mutants -j $(SIGNOFF_CORES) --out build/signoff/fjc_tile.mutants
	signoff run signoff/fjc_top_long.toml --only mutants -j $(SIGNOFF_CORES) --out build/signoff/fjc_top_long.mutants

# LATER RELEASES' SOURCES
# Release 1.0's RTL, testbench and reference model stay as they are. The later releases' are a
# copy of all three under build/eco with the patches in eco/ applied in this order: release
# 1.1's saturation flag, then release 1.5's reset mends.
ECO_PATCHES := eco/sat_seen_model.patch eco/sat_seen_rtl.patch eco/sat_seen_tb.patch eco/reset_crossings_rtl.patch eco/reset_crossings_tb.patch

build/eco/applied: $(ECO_PATCHES) $(wildcard rtl/*.sv rtl/models/*.v tb/*.sv model/*.py)
	@rm -rf $(@D) && mkdir -p $(@D)
	@cp -r rtl tb model $(@D)/
	@rm -rf $(@D)/model/__pycache__
	@for patch in $(ECO_PATCHES); do \
	  patch --quiet --forward --no-backup-if-mismatch -d $(@D) -p1 < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $@

eco-sources: build/eco/applied

# LONG-TABLE DERIVATIVE SOURCES
# The derivative's RTL, testbench and model are build/eco's with the patches in long/, one
# for each changed file, applied to a copy under build/long.
LONG_PATCHES := $(sort $(wildcard long/*.patch))

build/long/applied: build/eco/applied $(LONG_PATCHES)
	@rm -rf $(@D) && mkdir -p $(@D)
	@cp -r build/eco/rtl build/eco/tb build/eco/model $(@D)/
	@for patch in $(LONG_PATCHES); do \
	  patch --quiet --forward --no-backup-if-mismatch -d $(@D) -p1 < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $@

long-sources: build/long/applied

# Release 1.2's power recovery starts from release 1.0's tile as it was handed off. Its start is
# the layout that make rebuilds, so the rebuilt layout, netlist and abstract of both levels are
# held to the release 1.0 hand-off checksums (Plumbago-FJC release 1.0, section Hand-off
# checksums), copied into eco/release-1.0.sha256. A change of tool or flow that alters release
# 1.0 stops the recovery here.
build/fjc_top/release-1.0.pass: eco/release-1.0.sha256 build/fjc_top/final.gds build/fjc_top/final.v \
  build/fjc_tile/final.gds build/fjc_tile/final.v build/fjc_top/10_views_ss.done build/fjc_tile/10_views_ss.done
	@sha256sum --check --strict --quiet $< || { echo "the rebuilt release 1.0 differs from the one handed off"; exit 1; }
	@touch $@

# 1.6 GHZ GRADE TIMING
# The block top's layouts (the tile of release 1.0 in build/fjc_top_eco) timed at the 625 ps core period,
# stage by stage, against the same layouts at 677.9 ps. The flat sessions run with the grade's
# constraints (fjc_top_fast_*) under build/grade_timing/flat and with the 1.475 GHz set under
# build/grade_timing/flat_1475, and the tile alone with fjc_tile_fast_func. Failing slack is
# the measurement here, so a session that ends in FAIL counts, and one that cannot run does not.
GRADE_DIR := build/grade_timing
GRADE_TILE := build/fjc_tile
GRADE_TOP := build/fjc_top_eco
GRADE_LAYOUT := $(GRADE_TILE)/final.v $(GRADE_TILE)/final.spef $(GRADE_TOP)/final.v $(GRADE_TOP)/final.spef
GRADE_RUNS := $(foreach run,func_ss func_ff shift_ss shift_ff,$(GRADE_DIR)/flat/$(run)/done \
  $(GRADE_DIR)/flat_1475/$(run)/done)

# $(1) folder under GRADE_DIR, $(2) constraint prefix
define grade_flat_rules
$(GRADE_DIR)/$(1)/%/done: scripts/flat_timing.tcl scripts/flat_session.tcl constraints/$(2)_func.sdc constraints/$(2)_shift.sdc
	@mkdir -p $$(@D) && rm -f $$@
	@echo "flat timing of release 1.1 with $(2), $$*"
	@MODE=$$(word 1,$$(subst _, ,$$*)) CORNER=$$(call uppercase,$$(word 2,$$(subst _, ,$$*))) \
	  TOP_DIR=$(GRADE_TOP) TILE_DIR=$(GRADE_TILE) FLAT_DIR=$(GRADE_DIR)/$(1) SDC_PREFIX=$(2) REGISTER_BANKS=1 \
	  sta -threads 4 -no_init -exit scripts/flat_timing.tcl > $$(@D)/flat_timing.log 2>&1; \
	  status=$$$$?; grep -E '^(FLAT TIMING|REGISTER BANKS)' $$(@D)/flat_timing.log; \
	  if [ $$$$status -gt 1 ] || ! grep -q '^REGISTER BANKS ' $$(@D)/flat_timing.log; then tail -5 $$(@D)/flat_timing.log; exit 1; fi
	@touch $$@
endef
$(eval $(call grade_flat_rules,flat,fjc_top_fast))
$(eval $(call grade_flat_rules,flat_1475,fjc_top))
.NOTINTERMEDIATE: $(GRADE_RUNS)

$(GRADE_DIR)/tile/done: scripts/tile_port_timing.tcl constraints/fjc_tile_fast_func.sdc
	@mkdir -p $(@D) && rm -f $@
	@echo "port timing of the tile alone at 625 ps"
	@TILE_DIR=$(GRADE_TILE) SDC=constraints/fjc_tile_fast_func.sdc REPORTS=$(@D) \
	  sta -threads 4 -no_init -exit scripts/tile_port_timing.tcl > $(@D)/tile_port_timing.log 2>&1 \
	  || { tail -5 $(@D)/tile_port_timing.log; exit 1; }
	@touch $@

grade-timing: $(GRADE_DIR)/tile/done $(GRADE_RUNS)
	$(PYTHON) scripts/grade_timing.py --flat $(GRADE_DIR)/flat --reference $(GRADE_DIR)/flat_1475 \
	  --tile $(GRADE_DIR)/tile --out $(GRADE_DIR)/grade_timing_625.rst
	cp $(GRADE_DIR)/grade_timing_625.rst runs/grade_timing_625.rst



# 1.6 GHZ GRADE SETTINGS
# The grade's stages that time both corners in one session read the fast RVT SIMPLE library
# with its unconditional XOR2 and XNOR2 arcs folded into the conditional ones, which the slow
# library links, and its layout timing reads each corner in a session of its own (plan, section
# 1.6 GHz grade). The copies and the settings go into every stage's key.
FOLDED_LIBS := build/libs
FOLDED_FF_LIBS := $(foreach kind,min max,$(FOLDED_LIBS)/asap7sc7p5t_SIMPLE_RVT_FF_$(kind).lib)
kit_nldm := $(FLOW_HOME)/platforms/asap7/lib/NLDM

$(FOLDED_LIBS)/asap7sc7p5t_SIMPLE_RVT_FF_min.lib: scripts/fold_arcs.py
	@mkdir -p $(@D)
	@$(PYTHON) scripts/fold_arcs.py --source $(kit_nldm)/asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz \
	  --reference $(kit_nldm)/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz --min $@ --max $(@D)/asap7sc7p5t_SIMPLE_RVT_FF_max.lib

$(FOLDED_LIBS)/asap7sc7p5t_SIMPLE_RVT_FF_max.lib: $(FOLDED_LIBS)/asap7sc7p5t_SIMPLE_RVT_FF_min.lib ;

GRADE_LEVELS := fjc_tile_fast fjc_top_fast
GRADE_STAGES := 2_floorplan 3_pdn 4_scan 5_place 6_cts 7_global_route 8_route 9_final 10_views_ss 10_views_tt 10_views_ff
$(foreach level,$(GRADE_LEVELS),$(eval layout_env_$(level) := FOLDED_LIBS=$(FOLDED_LIBS) SINGLE_CORNER_TIMING=1))
$(foreach level,$(GRADE_LEVELS),$(eval layout_inputs_$(level) := $(FOLDED_FF_LIBS)))
$(foreach level,$(GRADE_LEVELS),$(foreach stage,$(GRADE_STAGES),build/$(level)/$(stage).key)): $(FOLDED_FF_LIBS)

# RELEASE 1.2 TOP SETTINGS
# The recovered tile takes up to 0.16 ps more hold from the top's ADC inputs than release 1.0's
# tile. Release 1.2's top is the block top's layout with an RVT buffer in front of each tile pin
# whose flat hold at FF falls below the floor in either mode, which lifts that path by about
# 11 ps (plan, section Hold at release 1.2's top inputs).
LP_HOLD_FLOOR := 5
LP_HOLD_BUFFER := BUFx2_ASAP7_75t_R

# LONG-TABLE DERIVATIVE SETTINGS
# The derivative's top is laid out with the grade's library settings (folded fast RVT arcs in
# the two-corner stages, layout timing one corner a session) and two table banks, which the
# floorplan reads (plan, section Long-table derivative). Its clock tree takes the top's register
# tree from the tile tree through a BUFx12f, since the region is twice as wide, and hold repair
# gives every tile's pins the margin of tile 0's (run long-r02).
LONG_STAGES := $(GRADE_STAGES)
layout_env_fjc_top_long := FOLDED_LIBS=$(FOLDED_LIBS) SINGLE_CORNER_TIMING=1 TABLE_BANKS=2 \
  REGION_TAP=BUFx12f_ASAP7_75t_L TILE_HOLD_MARGIN=every
layout_inputs_fjc_top_long := $(FOLDED_FF_LIBS)
$(foreach stage,$(LONG_STAGES),build/fjc_top_long/$(stage).key): $(FOLDED_FF_LIBS)

# FAST-CORNER ARCS OF THE RVT XOR CELLS
# For a final layout, the fast corner timed alone and together with the slow one, and the hold
# through every RVT XOR2 and XNOR2 cell compared (scripts/xor_arcs.tcl). A name ending in _folded
# reads the folded copies in the two-corner session, as the grade's stages do.
XOR_ARCS := build/xor_arcs

# $(1) level, $(2) name of the comparison, $(3) settings of the sessions, $(4) their inputs
define xor_arcs_rules
$(XOR_ARCS)/$(2)/summary.txt: scripts/xor_arcs.tcl build/$(1)/final.v build/$(1)/final.spef $(4)
	@rm -rf $$(@D) && mkdir -p $$(@D)
	@echo "fast-corner XOR arcs, $(2)"
	@for session in ff ss_ff compare; do \
	  LEVEL_DIR=build/$(1) OUT=$$(@D) SESSION=$$$$session $(3) sta -threads 4 -no_init -exit scripts/xor_arcs.tcl \
	    > $$(@D)/$$$$session.log 2>&1 || { grep 'XOR ARCS' $$(@D)/$$$$session.log; tail -3 $$(@D)/$$$$session.log; exit 1; }; \
	  grep '^XOR_ARCS' $$(@D)/$$$$session.log >> $$@.new || { tail -3 $$(@D)/$$$$session.log; exit 1; }; \
	done
	@mv $$@.new $$@
endef
$(eval $(call xor_arcs_rules,fjc_tile,fjc_tile,,))
$(eval $(call xor_arcs_rules,fjc_tile,fjc_tile_folded,FOLDED_LIBS=$(FOLDED_LIBS),$(FOLDED_FF_LIBS)))
$(eval $(call xor_arcs_rules,fjc_tile_lp,fjc_tile_lp,,))
$(eval $(call xor_arcs_rules,fjc_top_eco,fjc_top_eco,TILE_VIEWS=$(TILE_VIEWS),$(top_tile_views)))
$(eval $(call xor_arcs_rules,fjc_tile_fast,fjc_tile_fast_folded,FOLDED_LIBS=$(FOLDED_LIBS),$(FOLDED_FF_LIBS)))
$(eval $(call xor_arcs_rules,fjc_top_fast,fjc_top_fast_folded,FOLDED_LIBS=$(FOLDED_LIBS) TILE_VIEWS=$(FAST_TILE_VIEWS),$(FOLDED_FF_LIBS) $(fast_tile_views)))
XOR_ARCS_RUNS := fjc_tile fjc_tile_folded fjc_tile_lp fjc_top_eco fjc_tile_fast_folded fjc_top_fast_folded

xor-arcs: $(foreach run,$(XOR_ARCS_RUNS),$(XOR_ARCS)/$(run)/summary.txt)
	@cat $^

# LAYOUT
# Every level goes to its final database, GDS and picture.
layout: fjc_tile-final fjc_tile-views fjc_top-final fjc_top_eco-final fjc_tile_lp-final fjc_tile_lp-views fjc_top_lp-final \
  fjc_tile_fast-final fjc_tile_fast-views fjc_top_fast-final fjc_top_long-final
place: fjc_tile-place fjc_top-place

early: build/fjc_tile/5_place.def build/fjc_top/5_place.def build/fjc_tile_fast/5_place.def build/fjc_top_fast/5_place.def \
  build/fjc_top_long/5_place.def
	signoff run signoff/fjc_tile.toml --early build/fjc_tile/5_place.def --out build/signoff/fjc_tile.early
	signoff run signoff/fjc_top.toml --early build/fjc_top/5_place.def --out build/signoff/fjc_top.early
	signoff run signoff/fjc_tile_fast.toml --early build/fjc_tile_fast/5_place.def --out build/signoff/fjc_tile_fast.early
	signoff run signoff/fjc_top_fast.toml --early build/fjc_top_fast/5_place.def --out build/signoff/fjc_top_fast.early
	signoff run signoff/fjc_top_long.toml --early build/fjc_top_long/5_place.def --out build/signoff/fjc_top_long.early

views: fjc_tile-views fjc_top-views fjc_top_eco-views fjc_tile_lp-views fjc_top_lp-views fjc_tile_fast-views fjc_top_fast-views \
  fjc_top_long-views

# OWN CHECKS
# Targets that the sign-off command does not measure: pin alignment, channels,
# utilization as the plan defines it, SLVT share, pin sides, keep-outs,
# orientation, layers and chains. The tops are checked alike, each under keys
# of its own.
TILE_DEF := build/fjc_tile/final.def
TOP_DEF := build/fjc_top/final.def
ECO_DEF := build/fjc_top_eco/final.def
LP_TILE_DEF := build/fjc_tile_lp/final.def
LP_TOP_DEF := build/fjc_top_lp/final.def
FAST_TILE_DEF := build/fjc_tile_fast/final.def
FAST_TOP_DEF := build/fjc_top_fast/final.def
LONG_TOP_DEF := build/fjc_top_long/final.def
TILE_LEF := build/fjc_tile/views/fjc_tile.lef
FAST_TILE_LEF := build/fjc_tile_fast/views/fjc_tile.lef
OWN := scripts/own_check.sh

# $(1) DEF of the top, $(2) prefix of the keys, $(3) the tile's abstract if not release 1.0's,
# $(4) options of the utilization check, $(5) options of the floorplan check
define top_checks
$(OWN) $(2)_pin_alignment $(PYTHON) scripts/check_pin_alignment.py --def $(1) --lef $(or $(3),$(TILE_LEF))
$(OWN) $(2)_channels $(PYTHON) scripts/check_channels.py --def $(1) --lef $(or $(3),$(TILE_LEF))
$(OWN) $(2)_utilization $(PYTHON) scripts/check_utilization.py --level top --def $(1) --lef $(or $(3),$(TILE_LEF))$(if $(4), $(4))
$(OWN) $(2)_slvt $(PYTHON) scripts/check_slvt.py --def $(1)
$(OWN) $(2)_floorplan $(PYTHON) scripts/check_floorplan.py --level top --def $(1) --lef $(or $(3),$(TILE_LEF)) --chains 13$(if $(5), $(5))
endef

check-scripts:
	scripts/run_check_tests.sh

# $(1) DEF of the tile, $(2) prefix of the keys
define tile_checks
$(OWN) $(2)_floorplan $(PYTHON) scripts/check_floorplan.py --level tile --def $(1) --chains 4
$(OWN) $(2)_utilization $(PYTHON) scripts/check_utilization.py --level tile --def $(1)
$(OWN) $(2)_slvt $(PYTHON) scripts/check_slvt.py --def $(1)
endef

checks: $(TILE_DEF) $(TOP_DEF) $(ECO_DEF)
	$(call tile_checks,$(TILE_DEF),tile)
	$(call top_checks,$(TOP_DEF),top)
	$(call top_checks,$(ECO_DEF),eco_top)

# Release 1.2's tile, and its top with that tile's abstract.
checks-lp: $(LP_TILE_DEF) $(LP_TOP_DEF)
	$(call tile_checks,$(LP_TILE_DEF),lp_tile)
	$(call top_checks,$(LP_TOP_DEF),lp_top)

# The 1.6 GHz grade's tile, and its top with that tile's abstract.
checks-fast: $(FAST_TILE_DEF) $(FAST_TOP_DEF) $(FAST_TILE_LEF)
	$(call tile_checks,$(FAST_TILE_DEF),fast_tile)
	$(call top_checks,$(FAST_TOP_DEF),fast_top,$(FAST_TILE_LEF))

# The long-table derivative's top, with release 1.0's tile. Its sixteen macros set the region's
# width, so its utilization is held to the plan's 31%, and its macros stand as bank pairs by data
# flow (plan, section Long-table derivative).
checks-long: $(LONG_TOP_DEF) $(TILE_LEF)
	$(call top_checks,$(LONG_TOP_DEF),long_top,,--target 31,--macros 16)
	$(OWN) long_top_bank_pairs $(PYTHON) scripts/check_bank_pairs.py --def $(LONG_TOP_DEF) \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef --lef $(TILE_LEF)

# FLAT TIMING
# Both levels' final netlists and parasitics in one timer session, for each mode and corner,
# for the top in build/flat and for the block top in build/flat_eco. A session takes about 10 GB,
# so no more than two run side by side.
FLAT_RUNS := func_ss func_ff shift_ss shift_ff
flat_dir_fjc_top := build/flat
flat_dir_fjc_top_eco := build/flat_eco
flat_dir_fjc_top_lp := build/flat_lp
flat_tile_fjc_top := fjc_tile
flat_tile_fjc_top_eco := fjc_tile
flat_tile_fjc_top_lp := fjc_tile_lp
flat_dir_fjc_top_fast := build/flat_fast
flat_tile_fjc_top_fast := fjc_tile_fast
flat_dir_fjc_top_long := build/flat_long
flat_tile_fjc_top_long := fjc_tile
flat_sdc = constraints/$(call sdc_level,$(1))_$(2).sdc
uppercase = $(shell echo $(1) | tr a-z A-Z)

# $(1) top level
define flat_rules
flat_inputs_$(1) := scripts/flat_timing.tcl scripts/flat_session.tcl $(call flat_sdc,$(1),func) $(call flat_sdc,$(1),shift) \
  build/$(flat_tile_$(1))/final.v build/$(flat_tile_$(1))/final.spef build/$(1)/final.v build/$(1)/final.spef

$(flat_dir_$(1))/%/pass: $$(flat_inputs_$(1))
	@mkdir -p $$(@D) && rm -f $$@
	@echo "flat timing of $(1), $$*"
	@MODE=$$(word 1,$$(subst _, ,$$*)) CORNER=$$(call uppercase,$$(word 2,$$(subst _, ,$$*))) \
	  TOP_DIR=build/$(1) TILE_DIR=build/$(flat_tile_$(1)) FLAT_DIR=$(flat_dir_$(1)) SDC_PREFIX=$(call sdc_level,$(1)) \
	  sta -threads 4 -no_init -exit scripts/flat_timing.tcl > $$(@D)/flat_timing.log 2>&1 \
	  || { grep -E '^(FAILED|FLAT TIMING)' $$(@D)/flat_timing.log; tail -5 $$(@D)/flat_timing.log; exit 1; }
	@grep -q '^FLAT TIMING .*: PASS$$$$' $$(@D)/flat_timing.log || { tail -5 $$(@D)/flat_timing.log; exit 1; }
	@touch $$@

.NOTINTERMEDIATE: $(flat_dir_$(1))/%/pass
endef
$(foreach level,fjc_top fjc_top_eco fjc_top_lp fjc_top_fast fjc_top_long,$(eval $(call flat_rules,$(level))))

flat: $(foreach run,$(FLAT_RUNS),$(flat_dir_fjc_top)/$(run)/pass)
flat-eco: $(foreach run,$(FLAT_RUNS),$(flat_dir_fjc_top_eco)/$(run)/pass)
flat-lp: $(foreach run,$(FLAT_RUNS),$(flat_dir_fjc_top_lp)/$(run)/pass)
flat-fast: $(foreach run,$(FLAT_RUNS),$(flat_dir_fjc_top_fast)/$(run)/pass)
flat-long: $(foreach run,$(FLAT_RUNS),$(flat_dir_fjc_top_long)/$(run)/pass)

# BOUNDARY TABLE
# The table of timing across the tile boundaries, class by class, is written from the four flat
# runs and committed in runs/. The check writes it again under build and compares.
boundary_table = $(PYTHON) scripts/boundary_table.py --flat $(1) --tile-netlist $(or $(2),$(TILE_DEF:.def=.v))

boundary-table: flat
	$(call boundary_table,$(flat_dir_fjc_top)) --out runs/boundary_table.rst

check-boundary-table: flat
	$(call boundary_table,$(flat_dir_fjc_top)) --out $(flat_dir_fjc_top)/boundary_table.rst
	diff -u runs/boundary_table.rst $(flat_dir_fjc_top)/boundary_table.rst

# The block top of release 1.5 is a layout of its own, and has a table of its own.
BOUNDARY_TABLE_ECO := runs/boundary_table_eco.rst

boundary-table-eco: flat-eco
	$(call boundary_table,$(flat_dir_fjc_top_eco)) --out $(BOUNDARY_TABLE_ECO)

check-boundary-table-eco: flat-eco
	$(call boundary_table,$(flat_dir_fjc_top_eco)) --out $(flat_dir_fjc_top_eco)/boundary_table.rst
	diff -u $(BOUNDARY_TABLE_ECO) $(flat_dir_fjc_top_eco)/boundary_table.rst

# The 1.6 GHz grade has a table of its own, committed beside the first.
BOUNDARY_TABLE_FAST := runs/boundary_table_fast.rst

boundary-table-fast: flat-fast
	$(call boundary_table,$(flat_dir_fjc_top_fast),$(FAST_TILE_DEF:.def=.v)) --out $(BOUNDARY_TABLE_FAST)

check-boundary-table-fast: flat-fast
	$(call boundary_table,$(flat_dir_fjc_top_fast),$(FAST_TILE_DEF:.def=.v)) --out $(flat_dir_fjc_top_fast)/boundary_table.rst
	diff -u $(BOUNDARY_TABLE_FAST) $(flat_dir_fjc_top_fast)/boundary_table.rst

# The long-table derivative has a table of its own too.
BOUNDARY_TABLE_LONG := runs/boundary_table_long.rst

boundary-table-long: flat-long
	$(call boundary_table,$(flat_dir_fjc_top_long)) --out $(BOUNDARY_TABLE_LONG)

check-boundary-table-long: flat-long
	$(call boundary_table,$(flat_dir_fjc_top_long)) --out $(flat_dir_fjc_top_long)/boundary_table.rst
	diff -u $(BOUNDARY_TABLE_LONG) $(flat_dir_fjc_top_long)/boundary_table.rst

# Release 1.2 keeps every cell on the tile's port paths, but rerouting moves some of their wires
# by a few tenths of a picosecond. Its flat timing is held to the block top's instead: the worst
# setup and hold of every run, and the tightest class of the committed table, must not fall.
check-margins-lp: flat-lp flat-eco
	$(call boundary_table,$(flat_dir_fjc_top_lp),$(LP_TILE_DEF:.def=.v)) --out $(flat_dir_fjc_top_lp)/boundary_table.rst
	$(OWN) lp_margins $(PYTHON) scripts/check_margins.py --reference-flat $(flat_dir_fjc_top_eco) \
	  --reference-table $(BOUNDARY_TABLE_ECO) --flat $(flat_dir_fjc_top_lp) --table $(flat_dir_fjc_top_lp)/boundary_table.rst

# PIN ORDERS
# The committed pin order of each level is written from its final layout. The check writes
# it again under build and compares. The block top of release 1.5 keeps release 1.0's pins, so
# its layout is held to the top's committed order.
PIN_ORDERS := doc/pins
pin_order = $(PYTHON) scripts/pin_order.py --def build/$(1)/final.def$(if $(filter fjc_top%,$(1)), --lef $(or $(2),$(TILE_LEF)))

pin-orders: $(TILE_DEF) $(TOP_DEF) $(TILE_LEF)
	mkdir -p $(PIN_ORDERS)
	$(call pin_order,fjc_tile) --out $(PIN_ORDERS)/fjc_tile_pins.csv
	$(call pin_order,fjc_top) --out $(PIN_ORDERS)/fjc_top_pins.csv

check-pin-orders: $(TILE_DEF) $(TOP_DEF) $(ECO_DEF) $(TILE_LEF)
	mkdir -p build/pin_orders
	$(call pin_order,fjc_tile) --out build/pin_orders/fjc_tile_pins.csv --check $(PIN_ORDERS)/fjc_tile_pins.csv
	$(call pin_order,fjc_top) --out build/pin_orders/fjc_top_pins.csv --check $(PIN_ORDERS)/fjc_top_pins.csv
	$(call pin_order,fjc_top_eco) --out build/pin_orders/fjc_top_eco_pins.csv --check $(PIN_ORDERS)/fjc_top_pins.csv

# Release 1.2 keeps both levels' pins.
check-pin-orders-lp: $(LP_TILE_DEF) $(LP_TOP_DEF) $(TILE_LEF)
	mkdir -p build/pin_orders
	$(call pin_order,fjc_tile_lp) --out build/pin_orders/fjc_tile_lp_pins.csv --check $(PIN_ORDERS)/fjc_tile_pins.csv
	$(call pin_order,fjc_top_lp) --out build/pin_orders/fjc_top_lp_pins.csv --check $(PIN_ORDERS)/fjc_top_pins.csv

# The 1.6 GHz grade keeps the pins of release 1.0 at both levels.
check-pin-orders-fast: $(FAST_TILE_DEF) $(FAST_TOP_DEF) $(FAST_TILE_LEF)
	mkdir -p build/pin_orders
	$(call pin_order,fjc_tile_fast) --out build/pin_orders/fjc_tile_fast_pins.csv --check $(PIN_ORDERS)/fjc_tile_pins.csv
	$(call pin_order,fjc_top_fast,$(FAST_TILE_LEF)) --out build/pin_orders/fjc_top_fast_pins.csv --check $(PIN_ORDERS)/fjc_top_pins.csv

# The long-table derivative's top has an order of its own, committed and checked as the others. Its
# pins keep release 1.0's sequence on every edge, its west and east pins their offsets, and its
# south and north pins move east by the widening of the top region (41.472 um), adc_valid aside.
LONG_WIDENING := 41.472

pin-orders-long: $(LONG_TOP_DEF) $(TILE_LEF)
	$(call pin_order,fjc_top_long) --out $(PIN_ORDERS)/fjc_top_long_pins.csv

check-pin-orders-long: $(LONG_TOP_DEF) $(TILE_LEF)
	mkdir -p build/pin_orders
	$(call pin_order,fjc_top_long) --out build/pin_orders/fjc_top_long_pins.csv --check $(PIN_ORDERS)/fjc_top_long_pins.csv
	$(OWN) long_top_pin_shift $(PYTHON) scripts/check_pin_shift.py --reference $(PIN_ORDERS)/fjc_top_pins.csv \
	  --pins $(PIN_ORDERS)/fjc_top_long_pins.csv --shift $(LONG_WIDENING) --free adc_valid

# EQUIVALENCE OF THE LAST NETLIST OF EACH LEVEL
eq: fjc_tile-eq-final fjc_top-eq-final fjc_top_eco-eq-final fjc_tile_lp-eq-final fjc_top_lp-eq-final \
  fjc_tile_fast-eq-final fjc_top_fast-eq-final fjc_top_long-eq-final

# CONTINUOUS INTEGRATION
ci: model check-scripts bench mutants layout early checks checks-lp checks-fast checks-long check-pin-orders \
  check-pin-orders-lp check-pin-orders-fast check-pin-orders-long eq
	@echo "ci: all steps passed"

# WHOLE SIGN-OFF
# The command judges the tile and the top of release 1.0, the block top (release 1.5, level
# fjc_top_eco), release 1.2's tile and top, the 1.6 GHz grade's tile and top, and the long-table
# derivative's top.
# The project's own scripts cover the rest on each top alike: the floorplan checks, flat timing
# and the boundary table, scan shift and four-state reset simulation on the final netlists,
# equivalence and the pin orders. Every step runs, and the target fails at the end if any
# of them failed.
own: checks flat check-boundary-table flat-eco check-boundary-table-eco fjc_tile-scan-sim fjc_top-scan-sim \
  fjc_top_eco-scan-sim reset-x-rtl reset-x-final reset-x-rtl-eco reset-x-final-eco eq check-pin-orders \
  checks-lp flat-lp check-margins-lp fjc_tile_lp-scan-sim fjc_top_lp-scan-sim reset-x-final-lp check-pin-orders-lp \
  checks-fast flat-fast check-boundary-table-fast fjc_tile_fast-scan-sim fjc_top_fast-scan-sim reset-x-final-fast \
  check-pin-orders-fast checks-long flat-long check-boundary-table-long fjc_top_long-scan-sim reset-x-rtl-long \
  reset-x-final-long check-pin-orders-long

# The levels of release 1.2, of the 1.6 GHz grade and of the long-table derivative take the command's extra flags, --release
# among them, only while signoff/pending holds no row of theirs. An open row leaves such a level
# OPEN, not passed.
lp_flags = $(if $(shell grep -s '^$(1):' signoff/pending),$(filter-out --release,$(SIGNOFF_FLAGS)),$(SIGNOFF_FLAGS))

signoff: layout views eco-sources long-sources fjc_top_eco-synth
	@status=0; \
	signoff run signoff/fjc_tile.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/fjc_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/fjc_top_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/fjc_tile_lp.toml -j $(SIGNOFF_CORES) $(call lp_flags,fjc_tile_lp) || status=1; \
	signoff run signoff/fjc_top_lp.toml -j $(SIGNOFF_CORES) $(call lp_flags,fjc_top_lp) || status=1; \
	signoff run signoff/fjc_tile_fast.toml -j $(SIGNOFF_CORES) $(call lp_flags,fjc_tile_fast) || status=1; \
	signoff run signoff/fjc_top_fast.toml -j $(SIGNOFF_CORES) $(call lp_flags,fjc_top_fast) || status=1; \
	signoff run signoff/fjc_top_long.toml -j $(SIGNOFF_CORES) $(call lp_flags,fjc_top_long) || status=1; \
	$(MAKE) -k own -j 2 || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: a level or an own check failed"; exit 1; fi; \
	echo "signoff: releases 1.0 to 1.5 and the own checks ran; see each verdict above"

# POWER BREAKDOWN
# The tile's power at the workload by class, from the layout, typical parasitics and activity
# of its last whole sign-off run, with the bound of each recovery measure.
build/power/%/breakdown.txt: scripts/power_breakdown.tcl build/signoff/%/report.json
	@mkdir -p $(@D)
	@RUN=build/signoff/$* OUT=$(@D) openroad -exit -no_init -threads 4 scripts/power_breakdown.tcl \
	  > $(@D)/breakdown.log 2>&1 || { tail -5 $(@D)/breakdown.log; exit 1; }

power-breakdown: build/power/fjc_tile/breakdown.txt build/power/fjc_tile_lp/breakdown.txt

# RELEASE
# The whole sign-off with the command's release bars, at which nothing may be open, and then
# the hand-off views with their read-back.
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release
	$(MAKE) handoff

# HAND-OFF
# Each level's layout, abstract, timing views, netlist, parasitics, stand-alone constraints and
# pin order go to build/handoff/<level> with a list of their checksums. The pin orders must match
# the layout that is handed off. The block top of release 1.5 (release 1.1's level, with the tile
# of release 1.0) keeps the top's names in build/handoff/fjc_top_eco. Release 1.2 is build/handoff/fjc_tile_lp
# and fjc_top_lp, under the levels' own names. Beside each later release, CHANGES.txt says which
# files differ from the release before, and the hand-off fails if an abstract or pin order does.
# The 1.6 GHz grade (release 1.3) is build/handoff/fjc_tile_fast and fjc_top_fast. Its CHANGES.txt
# compares with release 1.0, and the hand-off fails if the top's abstract or either level's pin
# order differs from release 1.0's. The long-table derivative (release 1.4) is
# build/handoff/fjc_top_long, under the design's name. Its outline and abstract are its own, its
# CHANGES.txt compares with the block top, and its pin order is its own file, checked against release
# 1.0's sequence (check-pin-orders-long).
#
# The stand-alone constraints are written for each level, mode and corner from the project's
# constraints on the final layout, with every port budget resolved to its reference pin, and
# each hand-off set is then read back into a fresh timer session (scripts/handoff_sdc.tcl). The
# read-back fails on a constraint that finds no object, on an unconstrained endpoint, or on a
# worst slack more than 1 ps from the layout's own timing of that corner and mode.
HANDOFF := build/handoff
# Every file of releases 1.0 to 1.2 as release 1.2's clean-clone run handed it off, the SPEF aside,
# whose header carries the date. A change of a shared script that moves one of them stops the hand-off.
HANDOFF_1_2 := eco/handoff-1.2.sha256
# The grade's files as release 1.3's clean-clone run handed them off, the SPEF aside.
HANDOFF_1_3 := eco/handoff-1.3.sha256
# Release 1.5 lays out the block top, and with it release 1.2's top, and the grade's top again, and
# states the scan capture protocol in every top's shift-mode constraints. Those files leave the
# checks above, and the rest of releases 1.0 to 1.3 is held to them.
HANDOFF_RELAID := -e ' fjc_top_eco/' -e ' fjc_top_lp/' -e ' fjc_top_fast/' -e ' fjc_top/fjc_top_shift_'
HANDOFF_SDC := build/handoff_sdc
HANDOFF_LEVELS := fjc_tile fjc_top fjc_top_eco fjc_tile_lp fjc_top_lp fjc_tile_fast fjc_top_fast fjc_top_long
HANDOFF_CASES := func_ss func_ff shift_ss shift_ff
HANDOFF_SETS := $(foreach level,$(HANDOFF_LEVELS),$(foreach case,$(HANDOFF_CASES),$(level)_$(case)))
handoff_inputs = build/$(1)/final.gds build/$(1)/final.v build/$(1)/final.spef \
  $(foreach corner,ss tt ff,build/$(1)/10_views_$(corner).done)
handoff_level = $(patsubst %_func_ss,%,$(patsubst %_func_ff,%,$(patsubst %_shift_ss,%,$(patsubst %_shift_ff,%,$(1)))))
handoff_mode = $(word 1,$(subst _, ,$(patsubst $(call handoff_level,$(1))_%,%,$(1))))
handoff_corner = $(lastword $(subst _, ,$(1)))

$(HANDOFF_SDC)/%.pass: scripts/handoff_sdc.tcl \
  constraints/$$(call sdc_level,$$(call handoff_level,$$*))_$$(call handoff_mode,$$*).sdc \
  build/$$(call handoff_level,$$*)/final.v build/$$(call handoff_level,$$*)/final.spef \
  $$(foreach tile,fjc_tile fjc_tile_lp fjc_tile_fast,build/$$(tile)/10_views_ss.done build/$$(tile)/10_views_ff.done)
	@mkdir -p $(@D) && rm -f $@
	@echo "hand-off constraints, $*"
	@for step in write check; do \
	  LEVEL=$(call handoff_level,$*) MODE=$(call handoff_mode,$*) CORNER=$(call uppercase,$(call handoff_corner,$*)) \
	    STEP=$$step OUT=$(@D) sta -threads 2 -no_init -exit scripts/handoff_sdc.tcl > $(@D)/$*_$$step.log 2>&1; \
	  grep -q "^HANDOFF SDC $* $$step: PASS$$" $(@D)/$*_$$step.log \
	    || { grep -E '^(FAILED|UNCONSTRAINED|HANDOFF)' $(@D)/$*_$$step.log; tail -3 $(@D)/$*_$$step.log; exit 1; }; \
	done
	@touch $@

.NOTINTERMEDIATE: $(HANDOFF_SDC)/%.pass
handoff-sdc: $(foreach set,$(HANDOFF_SETS),$(HANDOFF_SDC)/$(set).pass)
	scripts/handoff_sdc_selftest.sh

# The top's timing views against the port budgets, as the integration notes give them
# (doc/budgets_table.rst, committed; written again under build and compared by the check).
# The ECO's views are held to the same table.
BUDGETS_TABLE := doc/budgets_table.rst
budgets_inputs = scripts/liberty_budgets.py $(foreach corner,ss ff,build/$(1)/10_views_$(corner).done \
  $(HANDOFF_SDC)/$(1)_func_$(corner).pass)
liberty_budgets = $(PYTHON) scripts/liberty_budgets.py --views build/$(1)/views --level $(1)

budgets-table: $(call budgets_inputs,fjc_top)
	$(call liberty_budgets,fjc_top) --out $(BUDGETS_TABLE)

check-budgets-table: $(call budgets_inputs,fjc_top) $(call budgets_inputs,fjc_top_eco) $(call budgets_inputs,fjc_top_lp) \
  $(call budgets_inputs,fjc_top_fast) $(call budgets_inputs,fjc_top_long)
	$(call liberty_budgets,fjc_top) --out $(HANDOFF_SDC)/budgets_table.rst
	diff -u $(BUDGETS_TABLE) $(HANDOFF_SDC)/budgets_table.rst
	$(call liberty_budgets,fjc_top_eco) --out $(HANDOFF_SDC)/budgets_table_eco.rst
	diff -u $(BUDGETS_TABLE_ECO) $(HANDOFF_SDC)/budgets_table_eco.rst
	$(call liberty_budgets,fjc_top_lp) --out $(HANDOFF_SDC)/budgets_table_lp.rst
	diff -u $(BUDGETS_TABLE_LP) $(HANDOFF_SDC)/budgets_table_lp.rst
	$(call liberty_budgets,fjc_top_fast) --grade 1.6 --out $(HANDOFF_SDC)/budgets_table_fast.rst
	diff -u $(BUDGETS_TABLE_FAST) $(HANDOFF_SDC)/budgets_table_fast.rst
	$(call liberty_budgets,fjc_top_long) --out $(HANDOFF_SDC)/budgets_table_long.rst
	diff -u $(BUDGETS_TABLE_LONG) $(HANDOFF_SDC)/budgets_table_long.rst

# The block top of release 1.5 is a layout of its own, with a committed table of its own.
BUDGETS_TABLE_ECO := doc/budgets_table_1.5.rst

budgets-table-eco: $(call budgets_inputs,fjc_top_eco)
	$(call liberty_budgets,fjc_top_eco) --out $(BUDGETS_TABLE_ECO)

# Release 1.2's tile moves some of the top's arcs by a picosecond or two (wires beside the kept
# port paths were routed again), so its top has a committed table of its own.
BUDGETS_TABLE_LP := doc/budgets_table_1.2.rst

budgets-table-lp: $(call budgets_inputs,fjc_top_lp)
	$(call liberty_budgets,fjc_top_lp) --out $(BUDGETS_TABLE_LP)

# The 1.6 GHz grade's top against the grade's budgets.
BUDGETS_TABLE_FAST := doc/budgets_table_1.3.rst

budgets-table-fast: $(call budgets_inputs,fjc_top_fast)
	$(call liberty_budgets,fjc_top_fast) --grade 1.6 --out $(BUDGETS_TABLE_FAST)

# The long-table derivative's top against the block's budgets.
BUDGETS_TABLE_LONG := doc/budgets_table_1.4.rst

budgets-table-long: $(call budgets_inputs,fjc_top_long)
	$(call liberty_budgets,fjc_top_long) --out $(BUDGETS_TABLE_LONG)

# $(1) level, $(2) the design's name, $(3) the committed pin order's name if not the design's
define collect_handoff
rm -rf $(HANDOFF)/$(1) && mkdir -p $(HANDOFF)/$(1)
cp build/$(1)/final.gds $(HANDOFF)/$(1)/$(2).gds
cp build/$(1)/final.v $(HANDOFF)/$(1)/$(2).v
cp build/$(1)/final.spef $(HANDOFF)/$(1)/$(2).spef
cp build/$(1)/views/$(2).lef $(foreach corner,ss tt ff,build/$(1)/views/$(2)_$(corner).lib) $(HANDOFF)/$(1)/
$(foreach case,$(HANDOFF_CASES),cp $(HANDOFF_SDC)/$(1)_$(case).sdc $(HANDOFF)/$(1)/$(2)_$(case).sdc;)
cp $(PIN_ORDERS)/$(or $(3),$(2))_pins.csv $(HANDOFF)/$(1)/$(2)_pins.csv
endef

# Each later release's pin order as written from its own layout, against release 1.0's committed
# order. The first line names the layout that a file was written from, so it is left out.
# $(1) level, $(2) the design's name
same_pin_order = cmp <(tail -n +2 build/pin_orders/$(1)_pins.csv) <(tail -n +2 $(PIN_ORDERS)/$(2)_pins.csv) \
  || { echo "the pin order of $(1) differs from release 1.0's"; exit 1; }

# $(1) earlier release's folder, $(2) later release's folder
define changes
cd $(HANDOFF) && for file in $$(ls $(1) | grep -v -x -e CHANGES.txt -e MANIFEST.sha256); do \
  if cmp -s $(1)/$$file $(2)/$$file; then echo "unchanged $$file"; else echo "changed $$file"; fi; \
done > $(2)/CHANGES.txt
endef

handoff: check-pin-orders check-pin-orders-lp check-pin-orders-fast check-pin-orders-long handoff-sdc check-budgets-table \
  $(foreach level,$(HANDOFF_LEVELS),$(call handoff_inputs,$(level)))
	$(call collect_handoff,fjc_tile,fjc_tile)
	$(call collect_handoff,fjc_top,fjc_top)
	$(call collect_handoff,fjc_top_eco,fjc_top)
	$(call collect_handoff,fjc_tile_lp,fjc_tile)
	$(call collect_handoff,fjc_top_lp,fjc_top)
	$(call collect_handoff,fjc_tile_fast,fjc_tile)
	$(call collect_handoff,fjc_top_fast,fjc_top)
	$(call collect_handoff,fjc_top_long,fjc_top,fjc_top_long)
	$(call changes,fjc_top,fjc_top_eco)
	$(call changes,fjc_tile,fjc_tile_lp)
	$(call changes,fjc_top_eco,fjc_top_lp)
	$(call changes,fjc_tile,fjc_tile_fast)
	$(call changes,fjc_top,fjc_top_fast)
	$(call changes,fjc_top_eco,fjc_top_long)
	cd $(HANDOFF) && cmp fjc_top/fjc_top.lef fjc_top_eco/fjc_top.lef
	cd $(HANDOFF) && cmp fjc_tile/fjc_tile.lef fjc_tile_lp/fjc_tile.lef
	cd $(HANDOFF) && cmp fjc_top_eco/fjc_top.lef fjc_top_lp/fjc_top.lef
	cd $(HANDOFF) && cmp fjc_top/fjc_top.lef fjc_top_fast/fjc_top.lef
	$(call same_pin_order,fjc_top_eco,fjc_top)
	$(call same_pin_order,fjc_tile_lp,fjc_tile)
	$(call same_pin_order,fjc_top_lp,fjc_top)
	$(call same_pin_order,fjc_tile_fast,fjc_tile)
	$(call same_pin_order,fjc_top_fast,fjc_top)
	cd $(HANDOFF) && grep -v $(HANDOFF_RELAID) $(CURDIR)/$(HANDOFF_1_2) | sha256sum --check --strict --quiet - \
	  || { echo "the hand-off of releases 1.0 to 1.2 differs from release 1.2's"; exit 1; }
	cd $(HANDOFF) && grep -v $(HANDOFF_RELAID) $(CURDIR)/$(HANDOFF_1_3) | sha256sum --check --strict --quiet - \
	  || { echo "the hand-off of release 1.3 differs from release 1.3's"; exit 1; }
	for level in $(HANDOFF_LEVELS); do (cd $(HANDOFF)/$$level && sha256sum * > MANIFEST.sha256) || exit 1; done

# README PICTURE
# The README's picture of the routed top is this target's output, committed.
readme-picture: build/fjc_top/final.def
	RESULTS_DIR=build/fjc_top PICTURE_FILE=doc/fjc_top_layout.png PICTURE_RESOLUTION=0.45 \
	  QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_init flow/top/picture.tcl > build/fjc_top/logs/readme_png.log 2>&1

# The block top of release 1.5, for the README.
readme-picture-eco: build/fjc_top_eco/final.def
	RESULTS_DIR=build/fjc_top_eco PICTURE_FILE=doc/fjc_top_eco_layout.png PICTURE_RESOLUTION=0.45 \
	  QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_init flow/top/picture.tcl > build/fjc_top_eco/logs/readme_png.log 2>&1

# The 1.6 GHz grade's routed top, for the README's grade section.
readme-picture-fast: build/fjc_top_fast/final.def $(fast_tile_views)
	RESULTS_DIR=build/fjc_top_fast TILE_VIEWS=$(FAST_TILE_VIEWS) PICTURE_FILE=doc/fjc_top_fast_layout.png \
	  PICTURE_RESOLUTION=0.45 QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_init flow/top/picture.tcl \
	  > build/fjc_top_fast/logs/readme_png.log 2>&1

# The long-table derivative's routed top, for its release note.
readme-picture-long: build/fjc_top_long/final.def
	RESULTS_DIR=build/fjc_top_long PICTURE_FILE=doc/fjc_top_long_layout.png PICTURE_RESOLUTION=0.45 \
	  QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_init flow/top/picture.tcl > build/fjc_top_long/logs/readme_png.log 2>&1
