# TOP LEVEL
# The top is built against the tile's views: its Liberty in synthesis, and its
# abstract and corner views in every layout stage. The views' content goes into
# each stage's key, so a new tile redoes the top. The table macro's model is
# for simulation only and stays out of synthesis.
TILE_VIEWS := build/fjc_tile/views
export TILE_VIEWS

top_rtl = $(filter-out rtl/models/%,$(call design_files,fjc_top))
top_tile_views = $(TILE_VIEWS)/fjc_tile.lef $(TILE_VIEWS)/fjc_tile_ss.lib

$(top_tile_views): build/fjc_tile/6_views_ss.done ;

# TOP SYNTHESIS
build/fjc_top/1_synth.key: build/fjc_tile/6_views_ss.done FORCE
	$(call refresh_key,$@,tools/synth_top.tcl $(call layout_sdc,fjc_top) $(top_tile_views) $(top_rtl))

build/fjc_top/1_synth.v: build/fjc_top/1_synth.key
	@mkdir -p $(@D)/logs
	@echo "synthesis of fjc_top"
	@rm -rf $(@D)/1_synth_stages
	@$(SYNTH) tools/synth_top.tcl $(@D) $(call layout_sdc,fjc_top) $(TILE_VIEWS)/fjc_tile_ss.lib $(top_rtl) \
	  > $(@D)/logs/1_synth.log 2>&1 || { tail -20 $(@D)/logs/1_synth.log; exit 1; }

# TOP LAYOUT KEYS
# These stand in for the generic keys of flow.mk, with the tile's views added.
build/fjc_top/2_floorplan.key: build/fjc_top/1_synth.v build/fjc_tile/6_views_ss.done FORCE
	$(call refresh_key,$@,$< flow/top/setup.tcl flow/top/floorplan.tcl $(top_tile_views))

build/fjc_top/3_pdn.key: build/fjc_top/2_floorplan.odb FORCE
	$(call refresh_key,$@,$< flow/top/setup.tcl flow/top/pdn.tcl $(top_tile_views))

build/fjc_top/4_scan.key: build/fjc_top/3_pdn.odb FORCE
	$(call refresh_key,$@,$< flow/top/setup.tcl flow/top/scan.tcl $(top_tile_views))

build/fjc_top/5_place.key: build/fjc_top/4_scan.odb FORCE
	$(call refresh_key,$@,$< flow/top/setup.tcl flow/top/place.tcl flow/common/scan_stitch.tcl $(call layout_sdc,fjc_top) $(top_tile_views))
