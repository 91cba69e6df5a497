# 1.6 GHZ GRADE
# The grade's tile (fjc_tile_fast) and top (fjc_top_fast) are laid out again from synthesis at
# 625 ps, with release 1.1's function: the tile's RTL and the top's patched copy under
# build/eco. The stages are the levels' own scripts with the grade's constraints and the
# settings that the Makefile gives them. Results stand in build/fjc_tile_fast and
# build/fjc_top_fast.
FAST_TILE := fjc_tile_fast
FAST_TOP := fjc_top_fast
FAST_TILE_VIEWS := build/$(FAST_TILE)/views
tile_views_$(FAST_TOP) := $(FAST_TILE_VIEWS)

fast_tile_rtl = $(call design_files,$(FAST_TILE))
fast_tile_views = $(FAST_TILE_VIEWS)/fjc_tile.lef \
  $(foreach corner,ss tt ff,$(FAST_TILE_VIEWS)/fjc_tile_$(corner).lib $(FAST_TILE_VIEWS)/fjc_tile_clock_$(corner).txt)
fast_tile_done = $(foreach corner,ss tt ff,build/$(FAST_TILE)/10_views_$(corner).done)
$(fast_tile_views): $(fast_tile_done) ;

# TILE SYNTHESIS
build/$(FAST_TILE)/1_synth.key: build/eco/applied FORCE
	$(call refresh_key,$@,tools/synth_tile.tcl $(call layout_sdc,$(FAST_TILE)) $(fast_tile_rtl))

build/$(FAST_TILE)/1_synth.v: build/$(FAST_TILE)/1_synth.key
	@mkdir -p $(@D)/logs
	@echo "synthesis of $(FAST_TILE)"
	@rm -rf $(@D)/1_synth_stages
	@$(SYNTH) tools/synth_tile.tcl $(@D) $(call layout_sdc,$(FAST_TILE)) $(fast_tile_rtl) \
	  > $(@D)/logs/1_synth.log 2>&1 || { tail -20 $(@D)/logs/1_synth.log; exit 1; }

# LAYOUT TIMING
# The grade's layout timing reads each corner in a session of its own, and the two reports
# are joined.
define fast_timing
@cat $(@D)/final_timing_ss.txt > $@
@grep -v '^cells ' $(@D)/final_timing_ff.txt >> $@
endef

build/$(FAST_TILE)/final_timing.txt: build/$(FAST_TILE)/final.odb build/$(FAST_TILE)/final.spef flow/tile/timing.tcl
	$(call run_layout,$(FAST_TILE),timing,final_timing_ss,SS)
	$(call run_layout,$(FAST_TILE),timing,final_timing_ff,FF)
	$(fast_timing)

build/$(FAST_TOP)/final_timing.txt: build/$(FAST_TOP)/final.odb build/$(FAST_TOP)/final.spef flow/top/timing.tcl $(fast_tile_views)
	$(call run_layout,$(FAST_TOP),timing,final_timing_ss,SS)
	$(call run_layout,$(FAST_TOP),timing,final_timing_ff,FF)
	$(fast_timing)

# TOP SYNTHESIS AND LAYOUT
$(eval $(call top_synthesis,$(FAST_TOP),$(eco_top_rtl),build/eco/applied,$(fast_tile_views),$(fast_tile_done)))
$(eval $(call top_layout_keys,$(FAST_TOP),$(fast_tile_views),$(fast_tile_done)))
$(eval $(call top_view_keys,$(FAST_TOP),$(fast_tile_views),$(fast_tile_done)))

.NOTINTERMEDIATE: build/$(FAST_TILE)/1_synth.key build/$(FAST_TILE)/1_synth.v build/$(FAST_TOP)/1_synth.key \
  build/$(FAST_TOP)/1_synth.v

build/$(FAST_TOP)/final.gds: build/$(FAST_TOP)/final.def build/$(FAST_TILE)/final.gds flow/top/stream.py $(fast_tile_views)
	@echo "stream of $(FAST_TOP)"
	@$(or $(PYTHON_EXE),python3) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(top_kit)/KLayout/asap7.lyt \
	  --output $(@D)/final.lyt --lef-files $(filter-out $(TILE_VIEWS)/%,$(top_lefs)) $(FAST_TILE_VIEWS)/fjc_tile.lef \
	  --reference-dir $(@D) > $(@D)/logs/final_gds.log 2>&1 || { tail -20 $(@D)/logs/final_gds.log; exit 1; }
	@klayout -zz -rd design_name=fjc_top -rd in_def=$< -rd tech_file=$(@D)/final.lyt \
	  -rd tile_gds=build/$(FAST_TILE)/final.gds -rd cell_gds="$(top_cell_gds)" \
	  -rd allow_empty=fakeregfile_128x64 -rd out_gds=$@ -r flow/top/stream.py \
	  >> $(@D)/logs/final_gds.log 2>&1 || { tail -20 $(@D)/logs/final_gds.log; exit 1; }

build/$(FAST_TOP)/final.png: build/$(FAST_TOP)/final.def flow/top/picture.tcl $(fast_tile_views)
	@echo "picture of $(FAST_TOP)"
	@RESULTS_DIR=build/$(FAST_TOP) TILE_VIEWS=$(FAST_TILE_VIEWS) QT_QPA_PLATFORM=offscreen \
	  openroad -gui -exit -no_init flow/top/picture.tcl > build/$(FAST_TOP)/logs/final_png.log 2>&1 \
	  || { tail -20 build/$(FAST_TOP)/logs/final_png.log; exit 1; }
	@test -s $@ || { tail -5 build/$(FAST_TOP)/logs/final_png.log; exit 1; }

# EQUIVALENCE
# The grade's tile is proved against the tile's RTL, and its top against the ECO's patched RTL,
# each with the hints of its own synthesis.
eq_rtl_$(FAST_TILE) = $(fast_tile_rtl)
eq_libs_$(FAST_TILE) := $(eq_libs_fjc_tile)
eq_boxes_$(FAST_TILE) := $(eq_boxes_fjc_tile)
eq_clocks_$(FAST_TILE) := $(eq_clocks_fjc_tile)
eq_rtl_$(FAST_TOP) = $(eco_top_rtl)
eq_libs_$(FAST_TOP) := $(eq_libs_fjc_top)
eq_boxes_$(FAST_TOP) := $(eq_boxes_fjc_top)
eq_clocks_$(FAST_TOP) := $(eq_clocks_fjc_top)

# SIMULATION
build/$(FAST_TILE)/scan_shift/pass: build/$(FAST_TILE)/final.v $(scan_sim_sources)
	$(call run_scan_sim,$(FAST_TILE),)

build/$(FAST_TOP)/scan_shift/pass: build/$(FAST_TOP)/final.v build/$(FAST_TILE)/final.v $(scan_sim_sources)
	$(call run_scan_sim,$(FAST_TOP),--tile-netlist build/$(FAST_TILE)/final.v --tile-chains build/$(FAST_TILE)/scan_chains.tsv)

build/$(FAST_TOP)/reset_x_final/pass: build/$(FAST_TOP)/final.v build/$(FAST_TILE)/final.v $(reset_x_sources)
	@rm -rf $(@D) && mkdir -p $(@D)
	@$(PYTHON) scripts/cell_models.py $(@D)/cells > $(@D)/files.f
	@printf '%s\n' rtl/fjc_pkg.sv rtl/models/fakeregfile_128x64.v build/$(FAST_TILE)/final.v build/$(FAST_TOP)/final.v \
	  $(reset_x_bench) >> $(@D)/files.f
	$(call run_reset_x,final netlist of $(FAST_TOP))

.NOTINTERMEDIATE: build/$(FAST_TOP)/reset_x_final/pass
.PHONY: fjc_tile_fast-scan-sim fjc_top_fast-scan-sim reset-x-final-fast
fjc_tile_fast-scan-sim: build/$(FAST_TILE)/scan_shift/pass
fjc_top_fast-scan-sim: build/$(FAST_TOP)/scan_shift/pass
reset-x-final-fast: build/$(FAST_TOP)/reset_x_final/pass
