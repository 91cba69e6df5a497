# RELEASE 1.2 POWER RECOVERY
# The recovered tile (fjc_tile_lp) is a stage on the routed tile of release 1.0, as make
# rebuilds it, and its results stand in build/fjc_tile_lp. Extraction, timing, stream, picture
# and views are the tile's rules. The top of release 1.2 (fjc_top_lp) is the block top's layout
# with the recovered tile's layout and views in it, and hold buffers in front of some tile pins.
LP_TILE := fjc_tile_lp
LP_TOP := fjc_top_lp
POWER_MEASURES := size threshold hold
POWER_SETUP_FLOOR := 20
POWER_HOLD_FLOOR := 12
POWER_SLEW_BOUND := 100

# RECOVERY STAGE
# The changes and their routing come first (9_power), the routed result is extracted, and a
# second session holds it to the start's margins on those parasitics (9_final). The measures
# and floors go into the first key with the inputs.
build/$(LP_TILE)/9_power.key: build/fjc_top/release-1.0.pass FORCE
	@mkdir -p $(@D)
	@{ gatesyn --version; laypnr --version; sha256sum build/fjc_tile/final.odb build/fjc_tile/final.spef \
	  flow/tile/setup.tcl flow/tile/power.tcl flow/tile/power_kept.tcl $(call layout_sdc,fjc_tile); \
	  echo "measures $(POWER_MEASURES), floors $(POWER_SETUP_FLOOR) $(POWER_HOLD_FLOOR), slew $(POWER_SLEW_BOUND)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The settings go to the stage's command alone: a target's exported variables would reach the
# stages of release 1.0 that it depends on as well.
build/$(LP_TILE)/9_power.odb build/$(LP_TILE)/9_power.def: build/$(LP_TILE)/9_power.key
	@mkdir -p $(@D)/logs
	@echo "layout power of $(LP_TILE)"
	@RESULTS_DIR=$(@D) SDC_FILE=$(call layout_sdc,fjc_tile) CORNER=SS POWER_START=build/fjc_tile/final.odb \
	  POWER_START_SPEF=build/fjc_tile/final.spef POWER_MEASURES="$(POWER_MEASURES)" \
	  POWER_SETUP_FLOOR=$(POWER_SETUP_FLOOR) POWER_HOLD_FLOOR=$(POWER_HOLD_FLOOR) POWER_SLEW_BOUND=$(POWER_SLEW_BOUND) \
	  $(LAYOUT) flow/tile/power.tcl > $(@D)/logs/9_power.log 2>&1 || { tail -20 $(@D)/logs/9_power.log; exit 1; }

build/$(LP_TILE)/9_power.spef: build/$(LP_TILE)/9_power.def
	@RESULTS_DIR=$(@D) EXTRACT_NAME=9_power openroad -exit -no_init -threads 4 flow/tile/extract.tcl \
	  > $(@D)/logs/9_power_spef.log 2>&1 || { tail -20 $(@D)/logs/9_power_spef.log; exit 1; }

build/$(LP_TILE)/9_final.key: build/$(LP_TILE)/9_power.odb build/$(LP_TILE)/9_power.spef FORCE
	$(call refresh_key,$@,$< build/$(LP_TILE)/9_power.spef build/$(LP_TILE)/9_power_start.tcl flow/tile/setup.tcl \
	  flow/tile/power_fix.tcl flow/tile/power_kept.tcl $(call layout_sdc,fjc_tile))

build/$(LP_TILE)/9_final.done: build/$(LP_TILE)/9_final.key
	$(call run_layout,$(LP_TILE),power_fix,9_final)
	@cp build/fjc_tile/scan_chains.tsv $(@D)/scan_chains.tsv
	@touch $@

.NOTINTERMEDIATE: build/$(LP_TILE)/9_power.key build/$(LP_TILE)/9_power.odb build/$(LP_TILE)/9_power.def \
  build/$(LP_TILE)/9_power.spef

# REBUILD WITH RVT FIRST
# The third attempt of the release 1.2 plan: release 1.0's placed tile with every cell outside
# the tree made RVT, then the tile's own stages from the clock tree on. It is kept for its run
# record and is not part of a release.
build/fjc_tile_rvt/5_place.key: build/fjc_tile/5_place.odb FORCE
	$(call refresh_key,$@,$< flow/tile/setup.tcl flow/tile/rvt_first.tcl)

build/fjc_tile_rvt/5_place.odb: build/fjc_tile_rvt/5_place.key
	@mkdir -p build/fjc_tile_rvt/logs
	@RESULTS_DIR=build/fjc_tile_rvt POWER_START=build/fjc_tile/5_place.odb CORNER=SS \
	  $(LAYOUT) flow/tile/rvt_first.tcl > build/fjc_tile_rvt/logs/5_rvt_first.log 2>&1 \
	  || { tail -20 build/fjc_tile_rvt/logs/5_rvt_first.log; exit 1; }

# EQUIVALENCE
# The recovered tile is proved against the tile's RTL with the hints of release 1.0's
# synthesis, and the top of release 1.2 against the ECO's patched RTL.
eq_rtl_$(LP_TILE) = $(eq_rtl_fjc_tile)
eq_libs_$(LP_TILE) := $(eq_libs_fjc_tile)
eq_boxes_$(LP_TILE) := $(eq_boxes_fjc_tile)
eq_clocks_$(LP_TILE) := $(eq_clocks_fjc_tile)
eq_rtl_$(LP_TOP) = $(eco_top_rtl)
eq_libs_$(LP_TOP) := $(eq_libs_fjc_top)
eq_boxes_$(LP_TOP) := $(eq_boxes_fjc_top)
eq_clocks_$(LP_TOP) := $(eq_clocks_fjc_top)

build/$(LP_TILE)/eq_final/pass: build/$(LP_TILE)/final.v build/fjc_tile/1_synth.v
	$(call run_eq,$(LP_TILE),final,$<,build/fjc_tile/1_synth_stages,scan)

build/$(LP_TOP)/eq_final/pass: build/$(LP_TOP)/final.v build/$(ECO_TOP)/1_synth.v build/eco/applied
	$(call run_eq,$(LP_TOP),final,$<,build/$(ECO_TOP)/1_synth_stages,scan)

# TOP OF RELEASE 1.2
# The block top's routed database with the recovered tile, and a hold buffer in front of each
# tile pin whose flat hold falls below LP_HOLD_FLOOR. The pins come from flat timing of the
# block top's layout with the recovered tile at FF, in each mode, and the buffers are an ECO on
# that database (flow/top/port_hold.tcl). The tile's abstract is unchanged, so the chains are
# the block top's.
LP_TILE_VIEWS := build/$(LP_TILE)/views
lp_tile_views = $(LP_TILE_VIEWS)/fjc_tile.lef \
  $(foreach corner,ss tt ff,$(LP_TILE_VIEWS)/fjc_tile_$(corner).lib $(LP_TILE_VIEWS)/fjc_tile_clock_$(corner).txt)
lp_tile_done = $(foreach corner,ss tt ff,build/$(LP_TILE)/10_views_$(corner).done)
$(lp_tile_views): $(lp_tile_done) ;
tile_views_$(LP_TOP) := $(LP_TILE_VIEWS)
LP_HOLD_MODES := func shift

build/$(LP_TOP)/9_final.key: build/$(ECO_TOP)/9_final.done build/$(ECO_TOP)/final.spef build/$(LP_TILE)/9_final.done \
  build/$(LP_TILE)/final.spef $(lp_tile_done) FORCE
	$(call refresh_key,$@,build/$(ECO_TOP)/final.odb build/$(ECO_TOP)/final.v build/$(ECO_TOP)/final.spef \
	  build/$(ECO_TOP)/scan_chains.tsv build/$(LP_TILE)/final.v build/$(LP_TILE)/final.spef scripts/flat_session.tcl \
	  scripts/hold_pins.tcl $(foreach mode,$(LP_HOLD_MODES),$(call flat_sdc,fjc_top,$(mode))) flow/top/setup.tcl \
	  flow/top/port_hold.tcl $(lp_tile_views),floor $(LP_HOLD_FLOOR) ps buffer $(LP_HOLD_BUFFER))

# The timer's sessions take about 10 GB each, so the modes run one after the other.
build/$(LP_TOP)/9_final.done: build/$(LP_TOP)/9_final.key
	@mkdir -p $(@D)/logs
	@for mode in $(LP_HOLD_MODES); do \
	  echo "hold pins of $(LP_TOP), $$mode"; \
	  MODE=$$mode CORNER=FF TOP_DIR=build/$(ECO_TOP) TILE_DIR=build/$(LP_TILE) FLAT_DIR=$(@D)/hold_pins SDC_PREFIX=fjc_top \
	    HOLD_FLOOR=$(LP_HOLD_FLOOR) HOLD_PINS=$(@D)/hold_pins_$$mode.tsv sta -threads 4 -no_init -exit scripts/hold_pins.tcl \
	    > $(@D)/logs/9_hold_pins_$$mode.log 2>&1 || { grep -E '^(FLAT TIMING|HOLD PINS)' $(@D)/logs/9_hold_pins_$$mode.log; exit 1; }; \
	  grep -q "^HOLD PINS $${mode}_ff: " $(@D)/logs/9_hold_pins_$$mode.log || { tail -5 $(@D)/logs/9_hold_pins_$$mode.log; exit 1; }; \
	done
	@echo "layout port_hold of $(LP_TOP)"
	@RESULTS_DIR=$(@D) SDC_FILE=$(call layout_sdc,fjc_top) CORNER=FF TILE_VIEWS=$(LP_TILE_VIEWS) \
	  HOLD_START=build/$(ECO_TOP)/final.odb HOLD_PINS="$(foreach mode,$(LP_HOLD_MODES),$(@D)/hold_pins_$(mode).tsv)" \
	  HOLD_BUFFER=$(LP_HOLD_BUFFER) $(LAYOUT) flow/top/port_hold.tcl > $(@D)/logs/9_hold.log 2>&1 \
	  || { tail -20 $(@D)/logs/9_hold.log; exit 1; }
	@cp build/$(ECO_TOP)/scan_chains.tsv $(@D)/scan_chains.tsv
	@touch $@

build/$(LP_TOP)/final.gds: build/$(LP_TOP)/final.def build/$(LP_TILE)/final.gds flow/top/stream.py $(lp_tile_views)
	@echo "stream of $(LP_TOP)"
	@$(or $(PYTHON_EXE),python3) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(top_kit)/KLayout/asap7.lyt \
	  --output $(@D)/final.lyt --lef-files $(filter-out $(TILE_VIEWS)/%,$(top_lefs)) $(LP_TILE_VIEWS)/fjc_tile.lef \
	  --reference-dir $(@D) > $(@D)/logs/final_gds.log 2>&1 || { tail -20 $(@D)/logs/final_gds.log; exit 1; }
	@klayout -zz -rd design_name=fjc_top -rd in_def=$< -rd tech_file=$(@D)/final.lyt \
	  -rd tile_gds=build/$(LP_TILE)/final.gds -rd cell_gds="$(top_cell_gds)" \
	  -rd allow_empty=fakeregfile_128x64 -rd out_gds=$@ -r flow/top/stream.py \
	  >> $(@D)/logs/final_gds.log 2>&1 || { tail -20 $(@D)/logs/final_gds.log; exit 1; }

build/$(LP_TOP)/final.png: build/$(LP_TOP)/final.def flow/top/picture.tcl $(lp_tile_views)
	@echo "picture of $(LP_TOP)"
	@RESULTS_DIR=build/$(LP_TOP) TILE_VIEWS=$(LP_TILE_VIEWS) QT_QPA_PLATFORM=offscreen \
	  openroad -gui -exit -no_init flow/top/picture.tcl > build/$(LP_TOP)/logs/final_png.log 2>&1 \
	  || { tail -20 build/$(LP_TOP)/logs/final_png.log; exit 1; }

# The top's timing and views read the recovered tile's views. The variable is given to each
# command, since a target's exported variables would reach the stages of release 1.0 and 1.1
# that it depends on.
build/$(LP_TOP)/final_timing.txt: build/$(LP_TOP)/final.odb build/$(LP_TOP)/final.spef $(lp_tile_views)
	@echo "layout timing of $(LP_TOP)"
	@RESULTS_DIR=$(@D) SDC_FILE=$(call layout_sdc,fjc_top) CORNER=SS TILE_VIEWS=$(LP_TILE_VIEWS) \
	  $(LAYOUT) flow/top/timing.tcl > $(@D)/logs/final_timing.log 2>&1 || { tail -20 $(@D)/logs/final_timing.log; exit 1; }

$(foreach corner,ss tt ff,build/$(LP_TOP)/10_views_$(corner).key): build/$(LP_TOP)/10_views_%.key: \
  build/$(LP_TOP)/final.odb build/$(LP_TOP)/final.spef $(lp_tile_done) FORCE
	$(call refresh_key,$@,$< build/$(LP_TOP)/final.spef flow/top/setup.tcl flow/top/views.tcl $(call layout_sdc,fjc_top) \
	  $(lp_tile_views))

$(foreach corner,ss tt ff,build/$(LP_TOP)/10_views_$(corner).done): build/$(LP_TOP)/10_views_%.done: build/$(LP_TOP)/10_views_%.key
	@echo "layout views of $(LP_TOP)"
	@RESULTS_DIR=$(@D) SDC_FILE=$(call layout_sdc,fjc_top) CORNER=$(call uppercase,$*) TILE_VIEWS=$(LP_TILE_VIEWS) \
	  $(LAYOUT) flow/top/views.tcl > $(@D)/logs/10_views_$*.log 2>&1 || { tail -20 $(@D)/logs/10_views_$*.log; exit 1; }
	@touch $@

build/$(LP_TOP)/final.odb build/$(LP_TOP)/final.def build/$(LP_TOP)/final.v: build/$(LP_TOP)/9_final.done ;

# SIMULATION
build/$(LP_TILE)/scan_shift/pass: build/$(LP_TILE)/final.v $(scan_sim_sources)
	$(call run_scan_sim,$(LP_TILE),)

build/$(LP_TOP)/scan_shift/pass: build/$(LP_TOP)/final.v build/$(LP_TILE)/final.v $(scan_sim_sources)
	$(call run_scan_sim,$(LP_TOP),--tile-netlist build/$(LP_TILE)/final.v --tile-chains build/$(LP_TILE)/scan_chains.tsv)

build/$(LP_TOP)/reset_x_final/pass: build/$(LP_TOP)/final.v build/$(LP_TILE)/final.v $(reset_x_sources)
	@rm -rf $(@D) && mkdir -p $(@D)
	@$(PYTHON) scripts/cell_models.py $(@D)/cells > $(@D)/files.f
	@printf '%s\n' rtl/fjc_pkg.sv rtl/models/fakeregfile_128x64.v build/$(LP_TILE)/final.v build/$(LP_TOP)/final.v \
	  $(reset_x_bench) >> $(@D)/files.f
	$(call run_reset_x,final netlist of $(LP_TOP))

.NOTINTERMEDIATE: build/$(LP_TOP)/9_final.key build/$(LP_TOP)/9_final.done build/$(LP_TOP)/reset_x_final/pass build/fjc_tile_rvt/5_place.key \
  build/fjc_tile_rvt/5_place.odb
.PHONY: fjc_tile_lp-scan-sim fjc_top_lp-scan-sim reset-x-final-lp
fjc_tile_lp-scan-sim: build/$(LP_TILE)/scan_shift/pass
fjc_top_lp-scan-sim: build/$(LP_TOP)/scan_shift/pass
reset-x-final-lp: build/$(LP_TOP)/reset_x_final/pass
