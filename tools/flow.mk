SYNTH := gatesyn
LAYOUT := laypnr -threads 4 -exit
PYTHON ?= python3

# LEVELS
# A level's RTL comes from its design description, its layout scripts from flow/<short name>,
# and the layout is timed with its functional constraints. An ECO level (<level>_eco), a
# release 1.2 level (<level>_lp) and a rebuild (<level>_rvt) share the scripts and constraints
# of their level. A level of the 1.6 GHz grade (<level>_fast) shares the scripts and has
# constraints of its own. Its layout settings (layout_env_<level>) go to every stage, and the
# files that they name (layout_inputs_<level>) into every stage's key.
design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
base_level = $(patsubst %_long,%,$(patsubst %_fast,%,$(patsubst %_rvt,%,$(patsubst %_lp,%,$(patsubst %_eco,%,$(1))))))
sdc_level = $(call base_level,$(1))$(if $(filter %_fast,$(1)),_fast)
layout_dir = flow/$(patsubst fjc_%,%,$(call base_level,$(1)))
layout_sdc = constraints/$(call sdc_level,$(1))_func.sdc

# A top reads the tile's views of its own grade.
tile_views_for = $(or $(tile_views_$(1)),$(TILE_VIEWS))

# CONTENT KEYS
# A stage's key holds the tool versions and the hashes of its inputs, and is rewritten only when
# these change. Each stage depends on its key, so it is redone when the content of an input
# changes, whatever the file dates say.
define refresh_key
@mkdir -p $(dir $(1))
@{ gatesyn --version; laypnr --version; sha256sum $(2); $(if $(3),echo "settings $(3)";) } > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

define run_layout
@mkdir -p build/$(1)/logs
@echo "layout $(2) of $(1)"
@RESULTS_DIR=build/$(1) SDC_FILE=$(call layout_sdc,$(1)) CORNER=$(or $(4),SS) TILE_VIEWS=$(call tile_views_for,$(1)) \
  $(layout_env_$(1)) $(LAYOUT) $(call layout_dir,$(1))/$(2).tcl > build/$(1)/logs/$(3).log 2>&1 \
  || { tail -20 build/$(1)/logs/$(3).log; exit 1; }
endef

FORCE:
.PHONY: FORCE
.NOTINTERMEDIATE: build/%/2_floorplan.key build/%/2_floorplan.odb build/%/3_pdn.key build/%/3_pdn.odb \
  build/%/4_scan.key build/%/4_scan.odb build/%/5_place.key build/%/5_place.odb build/%/5_place.def \
  build/%/6_cts.key build/%/6_cts.odb build/%/7_global_route.key build/%/7_global_route.odb \
  build/%/8_route.key build/%/8_route.odb build/%/9_final.key build/%/9_final.done build/%/final.odb build/%/final.def build/%/final.v \
  build/%/final.spef build/%/final_timing.txt build/%/final.gds build/%/final.png \
  build/%/10_views_ss.key build/%/10_views_ss.done build/%/10_views_tt.key build/%/10_views_tt.done \
  build/%/10_views_ff.key build/%/10_views_ff.done

# TILE SYNTHESIS
build/fjc_tile/1_synth.key: FORCE
	$(call refresh_key,$@,tools/synth_tile.tcl $(call layout_sdc,fjc_tile) $(call design_files,fjc_tile))

build/fjc_tile/1_synth.v: build/fjc_tile/1_synth.key
	@mkdir -p $(@D)/logs
	@echo "synthesis of fjc_tile"
	@rm -rf $(@D)/1_synth_stages
	@$(SYNTH) tools/synth_tile.tcl $(@D) $(call layout_sdc,fjc_tile) $(call design_files,fjc_tile) \
	  > $(@D)/logs/1_synth.log 2>&1 || { tail -20 $(@D)/logs/1_synth.log; exit 1; }

# LAYOUT STAGES
# Each stage reads the database of the one before and saves its own.
build/%/2_floorplan.key: build/%/1_synth.v FORCE
	$(call refresh_key,$@,$< $(call layout_dir,$*)/setup.tcl $(call layout_dir,$*)/floorplan.tcl $(layout_inputs_$*),$(layout_env_$*))

build/%/2_floorplan.odb: build/%/2_floorplan.key
	$(call run_layout,$*,floorplan,2_floorplan)

build/%/3_pdn.key: build/%/2_floorplan.odb FORCE
	$(call refresh_key,$@,$< $(call layout_dir,$*)/setup.tcl $(call layout_dir,$*)/pdn.tcl $(layout_inputs_$*),$(layout_env_$*))

build/%/3_pdn.odb: build/%/3_pdn.key
	$(call run_layout,$*,pdn,3_pdn)

build/%/4_scan.key: build/%/3_pdn.odb FORCE
	$(call refresh_key,$@,$< $(call layout_dir,$*)/setup.tcl $(call layout_dir,$*)/scan.tcl $(layout_inputs_$*),$(layout_env_$*))

build/%/4_scan.odb: build/%/4_scan.key
	$(call run_layout,$*,scan,4_scan)

build/%/5_place.key: build/%/4_scan.odb FORCE
	$(call refresh_key,$@,$< $(call layout_dir,$*)/setup.tcl $(call layout_dir,$*)/place.tcl flow/common/scan_stitch.tcl $(call layout_sdc,$*) $(layout_inputs_$*),$(layout_env_$*))

build/%/5_place.odb build/%/5_place.def: build/%/5_place.key
	$(call run_layout,$*,place,5_place)

# CLOCK TREE AND ROUTING
build/%/6_cts.key: build/%/5_place.odb FORCE
	$(call refresh_key,$@,$< $(call layout_dir,$*)/setup.tcl $(call layout_dir,$*)/cts.tcl $(call layout_sdc,$*) $(layout_inputs_$*),$(layout_env_$*))

build/%/6_cts.odb: build/%/6_cts.key
	$(call run_layout,$*,cts,6_cts)

build/%/7_global_route.key: build/%/6_cts.odb FORCE
	$(call refresh_key,$@,$< $(call layout_dir,$*)/setup.tcl $(call layout_dir,$*)/global_route.tcl $(call layout_sdc,$*) $(layout_inputs_$*),$(layout_env_$*))

build/%/7_global_route.odb: build/%/7_global_route.key
	$(call run_layout,$*,global_route,7_global_route)

build/%/8_route.key: build/%/7_global_route.odb FORCE
	$(call refresh_key,$@,$< $(call layout_dir,$*)/setup.tcl $(call layout_dir,$*)/route.tcl $(call layout_sdc,$*) $(layout_inputs_$*),$(layout_env_$*))

build/%/8_route.odb: build/%/8_route.key
	$(call run_layout,$*,route,8_route)

# FINAL LAYOUT
# Fill, the routing check, and the database, DEF and netlist that sign-off and the level above read.
build/%/9_final.key: build/%/8_route.odb FORCE
	$(call refresh_key,$@,$< $(call layout_dir,$*)/setup.tcl $(call layout_dir,$*)/final.tcl $(call layout_sdc,$*) $(layout_inputs_$*),$(layout_env_$*))

# The stage writes three files, so a marker stands for the run. A rule with three targets was
# run again whenever a later goal reached it through another of its files.
build/%/9_final.done: build/%/9_final.key
	$(call run_layout,$*,final,9_final)
	@touch $@

build/%/final.odb build/%/final.def build/%/final.v: build/%/9_final.done ;

# The DEF is merged with the kit's cell layouts by the flow's own stream script, which finds the
# LEF files through a technology file written beside the DEF.
ASAP7 := $(FLOW_HOME)/platforms/asap7
ASAP7_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
ASAP7_GDS := $(foreach vt,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PYTHON_EXE ?= python3

# The layout tool's own extraction put the clock 30 ps earlier than sign-off's at the slow corner, so
# the parasitics of the hand-off and of the views come from the open extractor that sign-off uses.
build/%/final.spef: build/%/final.def
	@echo "extraction of $*"
	@RESULTS_DIR=build/$* TILE_VIEWS=$(call tile_views_for,$*) openroad -exit -no_init -threads 4 $(call layout_dir,$*)/extract.tcl \
	  > build/$*/logs/final_spef.log 2>&1 || { tail -20 build/$*/logs/final_spef.log; exit 1; }

build/%/final_timing.txt: build/%/final.odb build/%/final.spef
	$(call run_layout,$*,timing,final_timing)

build/%/final.gds: build/%/final.def flow/tile/pin_metal.py
	@echo "stream of $*"
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt \
	  --output $(@D)/final.lyt --lef-files $(ASAP7_LEFS) --reference-dir $(@D)
	@klayout -zz -rd design_name=$(call base_level,$*) -rd in_def=$< -rd in_files="$(ASAP7_GDS)" -rd seal_file="" \
	  -rd out_file=$(@D)/final_merged.gds -rd tech_file=$(@D)/final.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(@D)/logs/final_gds.log 2>&1 \
	  || { tail -20 $(@D)/logs/final_gds.log; exit 1; }
	@klayout -zz -rd in_gds=$(@D)/final_merged.gds -rd out_gds=$@ -r flow/tile/pin_metal.py \
	  >> $(@D)/logs/final_gds.log 2>&1 || { tail -20 $(@D)/logs/final_gds.log; exit 1; }

build/%/final.png: build/%/final.def
	@echo "picture of $*"
	@RESULTS_DIR=build/$* QT_QPA_PLATFORM=offscreen openroad -exit -no_init $(call layout_dir,$*)/picture.tcl \
	  > build/$*/logs/final_png.log 2>&1 || { tail -20 build/$*/logs/final_png.log; exit 1; }

# VIEWS FOR THE LEVEL ABOVE
# Each corner's timing view comes from a session of its own, so that no model mixes corners.
# The slow session also writes the abstract.
build/%/10_views_ss.key: build/%/final.odb build/%/final.spef FORCE
	$(call refresh_key,$@,$< build/$*/final.spef $(call layout_dir,$*)/setup.tcl $(call layout_dir,$*)/views.tcl $(call layout_sdc,$*) $(layout_inputs_$*),$(layout_env_$*))

build/%/10_views_ss.done: build/%/10_views_ss.key
	$(call run_layout,$*,views,10_views_ss,SS)
	@touch $@

build/%/10_views_tt.key: build/%/final.odb build/%/final.spef FORCE
	$(call refresh_key,$@,$< build/$*/final.spef $(call layout_dir,$*)/setup.tcl $(call layout_dir,$*)/views.tcl $(call layout_sdc,$*) $(layout_inputs_$*),$(layout_env_$*))

build/%/10_views_tt.done: build/%/10_views_tt.key
	$(call run_layout,$*,views,10_views_tt,TT)
	@touch $@

build/%/10_views_ff.key: build/%/final.odb build/%/final.spef FORCE
	$(call refresh_key,$@,$< build/$*/final.spef $(call layout_dir,$*)/setup.tcl $(call layout_dir,$*)/views.tcl $(call layout_sdc,$*) $(layout_inputs_$*),$(layout_env_$*))

build/%/10_views_ff.done: build/%/10_views_ff.key
	$(call run_layout,$*,views,10_views_ff,FF)
	@touch $@

# STAGE TARGETS
%-synth: build/%/1_synth.v ;
%-floorplan: build/%/2_floorplan.odb ;
%-pdn: build/%/3_pdn.odb ;
%-scan: build/%/4_scan.odb ;
%-place: build/%/5_place.def ;
%-cts: build/%/6_cts.odb ;
%-global_route: build/%/7_global_route.odb ;
%-route: build/%/8_route.odb ;
%-final: build/%/final.def build/%/final.spef build/%/final_timing.txt build/%/final.gds build/%/final.png ;
%-views: build/%/10_views_ss.done build/%/10_views_tt.done build/%/10_views_ff.done ;
