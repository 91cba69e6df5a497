SYNTH := gatesyn
LAYOUT := laypnr -threads 4 -exit
PYTHON ?= python3

# LEVELS
# A level's RTL comes from its design description, its layout scripts from flow/<short name>,
# and the layout is timed with its functional constraints.
design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
layout_dir = flow/$(patsubst fjc_%,%,$(1))
layout_sdc = constraints/$(1)_func.sdc

# CONTENT KEYS
# A stage's key holds the tool versions and the hashes of its inputs, and is rewritten only when
# these change. Each stage depends on its key, so it is redone when the content of an input
# changes, whatever the file dates say.
define refresh_key
@mkdir -p $(dir $(1))
@{ gatesyn --version; laypnr --version; sha256sum $(2); } > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

define run_layout
@mkdir -p build/$(1)/logs
@echo "layout $(2) of $(1)"
@RESULTS_DIR=build/$(1) SDC_FILE=$(call layout_sdc,$(1)) CORNER=$(or $(4),SS) \
  $(LAYOUT) $(call layout_dir,$(1))/$(2).tcl > build/$(1)/logs/$(3).log 2>&1 \
  || { tail -20 build/$(1)/logs/$(3).log; exit 1; }
endef

FORCE:
.PHONY: FORCE
.NOTINTERMEDIATE: build/%/2_floorplan.key build/%/2_floorplan.odb build/%/3_pdn.key build/%/3_pdn.odb \
  build/%/4_scan.key build/%/4_scan.odb build/%/5_place.key build/%/5_place.odb build/%/5_place.def \
  build/%/6_views_ss.key build/%/6_views_ss.done build/%/6_views_tt.key build/%/6_views_tt.done \
  build/%/6_views_ff.key build/%/6_views_ff.done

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
	$(call refresh_key,$@,$< $(call layout_dir,$*)/setup.tcl $(call layout_dir,$*)/floorplan.tcl)

build/%/2_floorplan.odb: build/%/2_floorplan.key
	$(call run_layout,$*,floorplan,2_floorplan)

build/%/3_pdn.key: build/%/2_floorplan.odb FORCE
	$(call refresh_key,$@,$< $(call layout_dir,$*)/setup.tcl $(call layout_dir,$*)/pdn.tcl)

build/%/3_pdn.odb: build/%/3_pdn.key
	$(call run_layout,$*,pdn,3_pdn)

build/%/4_scan.key: build/%/3_pdn.odb FORCE
	$(call refresh_key,$@,$< $(call layout_dir,$*)/setup.tcl $(call layout_dir,$*)/scan.tcl)

build/%/4_scan.odb: build/%/4_scan.key
	$(call run_layout,$*,scan,4_scan)

build/%/5_place.key: build/%/4_scan.odb FORCE
	$(call refresh_key,$@,$< $(call layout_dir,$*)/setup.tcl $(call layout_dir,$*)/place.tcl $(call layout_sdc,$*))

build/%/5_place.odb build/%/5_place.def: build/%/5_place.key
	$(call run_layout,$*,place,5_place)

# VIEWS FOR THE LEVEL ABOVE
# Each corner's timing view comes from a session of its own, so that no model mixes corners.
# The slow session also writes the abstract.
build/%/6_views_ss.key: build/%/5_place.odb FORCE
	$(call refresh_key,$@,$< $(call layout_dir,$*)/setup.tcl $(call layout_dir,$*)/views.tcl $(call layout_sdc,$*))

build/%/6_views_ss.done: build/%/6_views_ss.key
	$(call run_layout,$*,views,6_views_ss,SS)
	@touch $@

build/%/6_views_tt.key: build/%/5_place.odb FORCE
	$(call refresh_key,$@,$< $(call layout_dir,$*)/setup.tcl $(call layout_dir,$*)/views.tcl $(call layout_sdc,$*))

build/%/6_views_tt.done: build/%/6_views_tt.key
	$(call run_layout,$*,views,6_views_tt,TT)
	@touch $@

build/%/6_views_ff.key: build/%/5_place.odb FORCE
	$(call refresh_key,$@,$< $(call layout_dir,$*)/setup.tcl $(call layout_dir,$*)/views.tcl $(call layout_sdc,$*))

build/%/6_views_ff.done: build/%/6_views_ff.key
	$(call run_layout,$*,views,6_views_ff,FF)
	@touch $@

# STAGE TARGETS
%-synth: build/%/1_synth.v ;
%-floorplan: build/%/2_floorplan.odb ;
%-pdn: build/%/3_pdn.odb ;
%-scan: build/%/4_scan.odb ;
%-place: build/%/5_place.def ;
%-views: build/%/6_views_ss.done build/%/6_views_tt.done build/%/6_views_ff.done ;
