# Plumbago-FJC build and checks
SHELL := /bin/bash
PYTHON ?= python3
CASES := basic edges gaps
SIGNOFF_CORES ?= 4
export FLOW_HOME

include tools/flow.mk
include tools/top.mk
include tools/eq.mk
include tools/sim.mk

.DEFAULT_GOAL := help
.PHONY: readme-picture help model bench mutants layout place early checks check-scripts eq ci signoff views

help:
	@echo "make model | bench | mutants | layout | early | checks | check-scripts | eq | ci | signoff | views"

# REFERENCE MODEL
model:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py'
	rm -rf build/model/cases
	$(PYTHON) model/gen_cases.py --out build/model/cases
	for name in $(CASES); do diff -r -q build/model/cases/$$name tests/cases/$$name || exit 1; done

# FUNCTION
# Each run gets a folder of its own, because a sign-off run empties its folder first.
bench:
	signoff run signoff/fjc_top.toml --only lock,design,bench --out build/signoff/fjc_top.bench
	signoff run signoff/fjc_tile.toml --only lock,design,bench --out build/signoff/fjc_tile.bench

mutants:
	signoff run signoff/fjc_top.toml --only mutants -j $(SIGNOFF_CORES) --out build/signoff/fjc_top.mutants
	signoff run signoff/fjc_tile.toml --only mutants -j $(SIGNOFF_CORES) --out build/signoff/fjc_tile.mutants

# LAYOUT
# Both levels go to their final database, GDS and picture.
layout: fjc_tile-final fjc_tile-views fjc_top-final
place: fjc_tile-place fjc_top-place

early: build/fjc_tile/5_place.def build/fjc_top/5_place.def
	signoff run signoff/fjc_tile.toml --early build/fjc_tile/5_place.def --out build/signoff/fjc_tile.early
	signoff run signoff/fjc_top.toml --early build/fjc_top/5_place.def --out build/signoff/fjc_top.early

views: fjc_tile-views

# OWN CHECKS
# Targets that the sign-off command does not measure: pin alignment, channels,
# utilization as the plan defines it, SLVT share, pin sides, keep-outs,
# orientation, layers and chains.
TILE_DEF := build/fjc_tile/final.def
TOP_DEF := build/fjc_top/final.def
TILE_LEF := build/fjc_tile/views/fjc_tile.lef
OWN := scripts/own_check.sh

check-scripts:
	scripts/run_check_tests.sh

checks: $(TILE_DEF) $(TOP_DEF)
	$(OWN) tile_floorplan $(PYTHON) scripts/check_floorplan.py --level tile --def $(TILE_DEF) --chains 4
	$(OWN) tile_utilization $(PYTHON) scripts/check_utilization.py --level tile --def $(TILE_DEF)
	$(OWN) tile_slvt $(PYTHON) scripts/check_slvt.py --def $(TILE_DEF)
	$(OWN) top_pin_alignment $(PYTHON) scripts/check_pin_alignment.py --def $(TOP_DEF) --lef $(TILE_LEF)
	$(OWN) top_channels $(PYTHON) scripts/check_channels.py --def $(TOP_DEF) --lef $(TILE_LEF)
	$(OWN) top_utilization $(PYTHON) scripts/check_utilization.py --level top --def $(TOP_DEF) --lef $(TILE_LEF)
	$(OWN) top_slvt $(PYTHON) scripts/check_slvt.py --def $(TOP_DEF)
	$(OWN) top_floorplan $(PYTHON) scripts/check_floorplan.py --level top --def $(TOP_DEF) --lef $(TILE_LEF) --chains 13

# EQUIVALENCE OF THE LAST NETLIST OF EACH LEVEL
eq: fjc_tile-eq-final fjc_top-eq-final

# CONTINUOUS INTEGRATION
ci: model check-scripts bench mutants layout early checks eq
	@echo "ci: all steps passed"

# WHOLE SIGN-OFF
signoff: layout views
	signoff run signoff/fjc_tile.toml -j $(SIGNOFF_CORES)
	signoff run signoff/fjc_top.toml -j $(SIGNOFF_CORES)

# README PICTURE
# The README's picture of the routed top is this target's output, committed.
readme-picture: build/fjc_top/final.def
	RESULTS_DIR=build/fjc_top PICTURE_FILE=doc/fjc_top_layout.png PICTURE_RESOLUTION=0.45 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/top/picture.tcl > build/fjc_top/logs/readme_png.log 2>&1
