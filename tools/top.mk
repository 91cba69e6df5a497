# TOP LEVEL
# The top is built against the tile's views: its Liberty in synthesis, and its
# abstract, corner views and clock reports in every layout stage. The views'
# content goes into each stage's key, so a new tile redoes the top. The table
# macro's model is for simulation only and stays out of synthesis.
TILE_VIEWS := build/fjc_tile/views
export TILE_VIEWS

top_rtl = $(filter-out rtl/models/%,$(call design_files,fjc_top))
top_tile_views = $(TILE_VIEWS)/fjc_tile.lef \
  $(foreach corner,ss tt ff,$(TILE_VIEWS)/fjc_tile_$(corner).lib $(TILE_VIEWS)/fjc_tile_clock_$(corner).txt)
top_tile_done = $(foreach corner,ss tt ff,build/fjc_tile/10_views_$(corner).done)

$(top_tile_views): $(top_tile_done) ;

# TOP SYNTHESIS
# $(1) level, $(2) its RTL files, $(3) what the files are made from, and for a level that reads
# other tile views than release 1.0's, $(4) those views and $(5) their markers. The ECO's and
# the grade's rules use it too.
define top_synthesis
build/$(1)/1_synth.key: $(3) $(or $(5),$$(top_tile_done)) FORCE
	$$(call refresh_key,$$@,tools/synth_top.tcl $$(call layout_sdc,$(1)) $(or $(4),$$(top_tile_views)) $(2))

build/$(1)/1_synth.v: build/$(1)/1_synth.key
	@mkdir -p $$(@D)/logs
	@echo "synthesis of $(1)"
	@rm -rf $$(@D)/1_synth_stages
	@$$(SYNTH) tools/synth_top.tcl $$(@D) $$(call layout_sdc,$(1)) $$(call tile_views_for,$(1))/fjc_tile_ss.lib $(2) \
	  > $$(@D)/logs/1_synth.log 2>&1 || { tail -20 $$(@D)/logs/1_synth.log; exit 1; }
endef
$(eval $(call top_synthesis,fjc_top,$(top_rtl),))

# TOP LAYOUT KEYS
# These stand in for the generic keys of flow.mk, with the tile's views added.
# $(1) level, $(2) the tile's views that it reads, $(3) their markers
define top_layout_keys
build/$(1)/2_floorplan.key: build/$(1)/1_synth.v $(3) FORCE
	$$(call refresh_key,$$@,$$< flow/top/setup.tcl flow/top/floorplan.tcl $(2) $$(layout_inputs_$(1)),$$(layout_env_$(1)))

build/$(1)/3_pdn.key: build/$(1)/2_floorplan.odb FORCE
	$$(call refresh_key,$$@,$$< flow/top/setup.tcl flow/top/pdn.tcl $(2) $$(layout_inputs_$(1)),$$(layout_env_$(1)))

build/$(1)/4_scan.key: build/$(1)/3_pdn.odb FORCE
	$$(call refresh_key,$$@,$$< flow/top/setup.tcl flow/top/scan.tcl $(2) $$(layout_inputs_$(1)),$$(layout_env_$(1)))

build/$(1)/5_place.key: build/$(1)/4_scan.odb FORCE
	$$(call refresh_key,$$@,$$< flow/top/setup.tcl flow/top/place.tcl flow/common/scan_stitch.tcl $$(call layout_sdc,$(1)) $(2) $$(layout_inputs_$(1)),$$(layout_env_$(1)))

build/$(1)/6_cts.key: build/$(1)/5_place.odb FORCE
	$$(call refresh_key,$$@,$$< flow/top/setup.tcl flow/top/cts.tcl $$(call layout_sdc,$(1)) $(2) $$(layout_inputs_$(1)),$$(layout_env_$(1)))

build/$(1)/7_global_route.key: build/$(1)/6_cts.odb FORCE
	$$(call refresh_key,$$@,$$< flow/top/setup.tcl flow/top/global_route.tcl $$(call layout_sdc,$(1)) $(2) $$(layout_inputs_$(1)),$$(layout_env_$(1)))

build/$(1)/8_route.key: build/$(1)/7_global_route.odb FORCE
	$$(call refresh_key,$$@,$$< flow/top/setup.tcl flow/top/route.tcl $$(call layout_sdc,$(1)) $(2) $$(layout_inputs_$(1)),$$(layout_env_$(1)))

build/$(1)/9_final.key: build/$(1)/8_route.odb FORCE
	$$(call refresh_key,$$@,$$< flow/top/setup.tcl flow/top/final.tcl $$(call layout_sdc,$(1)) $(2) $$(layout_inputs_$(1)),$$(layout_env_$(1)))
endef
$(eval $(call top_layout_keys,fjc_top,$(top_tile_views),$(top_tile_done)))

# TOP VIEWS
# These stand in for the generic view keys of flow.mk, for the top, its ECO and the long-table
# derivative. Each corner's
# model of the top reads the tile's model of that corner, so the tile's views go into the keys.
top_levels := fjc_top fjc_top_eco fjc_top_long

# $(1) level, $(2) the tile's views that it reads, $(3) their markers
define top_view_keys
$(foreach corner,ss tt ff,build/$(1)/10_views_$(corner).key): build/$(1)/10_views_%.key: build/$(1)/final.odb build/$(1)/final.spef $(or $(3),$$(top_tile_done)) FORCE
	$$(call refresh_key,$$@,$$< build/$(1)/final.spef flow/top/setup.tcl flow/top/views.tcl $$(call layout_sdc,$(1)) $(or $(2),$$(top_tile_views)) $$(layout_inputs_$(1)),$$(layout_env_$(1)))
endef
$(foreach level,$(top_levels),$(eval $(call top_view_keys,$(level))))

# TOP STREAM
# The top's DEF is merged with the tile's layout and the kit's cells by a script of
# the top's own, which keeps the tile's vias apart from the top's and every kit cell
# single. The table macro has no layout and stays an empty cell.
top_kit := $(FLOW_HOME)/platforms/asap7
top_lefs := $(top_kit)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(top_kit)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(top_kit)/lef/fakeregfile_128x64.lef $(TILE_VIEWS)/fjc_tile.lef
top_cell_gds := $(foreach vt,L R SL,$(top_kit)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(foreach level,$(top_levels),build/$(level)/final.gds): build/%/final.gds: build/%/final.def build/fjc_tile/final.gds flow/top/stream.py $(top_tile_views)
	@echo "stream of $*"
	@$(or $(PYTHON_EXE),python3) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(top_kit)/KLayout/asap7.lyt \
	  --output $(@D)/final.lyt --lef-files $(top_lefs) --reference-dir $(@D) \
	  > $(@D)/logs/final_gds.log 2>&1 || { tail -20 $(@D)/logs/final_gds.log; exit 1; }
	@klayout -zz -rd design_name=fjc_top -rd in_def=$< -rd tech_file=$(@D)/final.lyt \
	  -rd tile_gds=build/fjc_tile/final.gds -rd cell_gds="$(top_cell_gds)" \
	  -rd allow_empty=fakeregfile_128x64 -rd out_gds=$@ -r flow/top/stream.py \
	  >> $(@D)/logs/final_gds.log 2>&1 || { tail -20 $(@D)/logs/final_gds.log; exit 1; }

# The picture hides the supply nets, which only the viewer's display controls can do.
$(foreach level,$(top_levels),build/$(level)/final.png): build/%/final.png: build/%/final.def flow/top/picture.tcl
	@echo "picture of $*"
	@RESULTS_DIR=build/$* QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_init flow/top/picture.tcl \
	  > build/$*/logs/final_png.log 2>&1 || { tail -20 build/$*/logs/final_png.log; exit 1; }
	@test -s $@ || { tail -5 build/$*/logs/final_png.log; exit 1; }
