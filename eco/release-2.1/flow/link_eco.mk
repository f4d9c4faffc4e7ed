# ECO 2, the tag check switch, made on metal and via layers only on release 2.0's routed top

link := build/gourami_sbr_link
link_cfg := flow/gourami_sbr_link.cfg.tcl
gourami_sbr_link_env := FLOW_CFG=$(link_cfg) FLOW_OUT=$(link)
link_inputs := $(sort $(wildcard eco/*.patch rtl/*.sv tb/*.sv model/*.py tests/*.py proofs/*) designs/gourami_sbr.json \
    doc/interface.rst doc/verification.rst)
link_rtl := $(addprefix $(link)/src/,$(shell tclsh flow/sources.tcl gourami_sbr))

link_views := $(link)/gourami_sbr.lef $(foreach corner,slow typ fast,$(link)/gourami_sbr_$(corner).lib \
    $(link)/final_$(corner).spef $(link)/gourami_sbr_$(corner)_clock_tree.rpt)

.PHONY: gourami_sbr_link-src gourami_sbr_link-synth gourami_sbr_link-map gourami_sbr_link-route gourami_sbr_link-final
.PHONY: gourami_sbr_link-gds gourami_sbr_link-views gourami_sbr_link gourami_sbr_link-paths gourami_sbr_link-handoff
.PHONY: gourami_sbr_link-pins gourami_sbr_link-picture gourami_sbr_link-masks gourami_sbr_link-clean

gourami_sbr_link-src: $(link)/src/patched
gourami_sbr_link-synth: $(link)/1_synth.v
gourami_sbr_link-map: $(link)/2_map.tcl
gourami_sbr_link-route: $(link)/3_route.odb
gourami_sbr_link-final: $(link)/final.odb
gourami_sbr_link-gds: $(link)/final.gds
gourami_sbr_link-views: $(link_views) $(link)/final.gds
gourami_sbr_link: gourami_sbr_link-views $(link)/1_synth.v
gourami_sbr_link-paths: $(link)/paths.rpt
gourami_sbr_link-clean:
	rm -rf $(link)

# copy and patch the sources, then write the patched model's vector sets
$(link)/src.stamp: FORCE
	@mkdir -p $(link)
	@$(STAMP) $@ flow/gourami_sbr.cfg.tcl "" "" $(link_inputs)
$(link)/src/patched: $(link)/src.stamp
	rm -rf $(link)/src
	mkdir -p $(link)/src/tests $(link)/src/doc
	cp -r rtl tb model designs proofs $(link)/src/
	cp tests/*.py $(link)/src/tests/
	cp doc/interface.rst doc/verification.rst $(link)/src/doc/
	for patch in eco/*.patch; do patch -s -p1 -d $(link)/src < $$patch || exit 1; done
	cd $(link)/src && python3 model/generate_cases.py
	touch $@

# synthesise the patched top with the release's script, for the equivalence check
$(link)/1_synth.v.stamp: $(link)/src/patched FORCE
	@$(STAMP) $@ flow/gourami_sbr.cfg.tcl "kit design synth" $(link)/src.stamp flow/synth.tcl flow/sources.tcl
$(link)/1_synth.v: $(link)/1_synth.v.stamp
	FLOW_CFG=flow/gourami_sbr.cfg.tcl FLOW_OUT=$(link) FLOW_RTL_gourami_sbr="$(link_rtl)" \
	    /usr/bin/time -f "%e s" -o $(link)/1_synth.v.time yosys -q -c flow/synth.tcl -l $(link)/1_synth.yosys.log >/dev/null
	@echo "gourami_sbr_link synth: $$(cat $(link)/1_synth.v.time)"

# Map the change onto the start's spares. The stamp follows the start's own stamp, so the map is redone only when the
# release's layout changes.
$(link)/2_map.stamp: build/gourami_sbr/final.stamp FORCE
	@mkdir -p $(link)
	@$(STAMP) $@ $(link_cfg) "link kit" build/gourami_sbr/final.stamp flow/link_map.py
$(link)/2_map.tcl: $(link)/2_map.stamp build/gourami_sbr/final.odb
	$(call run,gourami_sbr_link,2_map,$(ORPYTHON) flow/link_map.py)

# edit and route the change's nets on the start
$(link)/3_route.stamp: $(link)/2_map.stamp FORCE
	@$(STAMP) $@ $(link_cfg) "link route kit" $(link)/2_map.stamp flow/link_route.tcl $(gourami_sbr_or)
$(link)/3_route.odb: $(link)/3_route.stamp $(link)/2_map.tcl
	$(call run,gourami_sbr_link,3_route,$(ROUTER) flow/link_route.tcl)

# database, GDS and views with the release's scripts
$(link)/final.stamp: $(link)/3_route.stamp FORCE
	@$(STAMP) $@ $(link_cfg) "kit" $(link)/3_route.stamp flow/link_finish.tcl $(gourami_sbr_or)
$(link)/final.odb $(link)/final.def $(link)/final.v &: $(link)/final.stamp $(link)/3_route.odb
	$(call run,gourami_sbr_link,4_finish,$(OPENROAD) flow/link_finish.tcl)
$(link)/final.gds: $(link)/final.def flow/gds.tcl flow/stream.py build/stub_finder/final.gds
	$(call run,gourami_sbr_link,5_gds,tclsh flow/gds.tcl)
$(link)/views.stamp: $(link)/final.stamp $(clock_trees_gourami_sbr) FORCE
	@$(STAMP) $@ $(link_cfg) "kit" $(link)/final.stamp flow/views.tcl $(gourami_sbr_or) \
	    $(wildcard constraints/gourami_sbr.*.sdc) $(clock_trees_gourami_sbr)
$(link_views) &: $(link)/views.stamp $(link)/final.odb
	$(call run,gourami_sbr_link,6_views_slow,env FLOW_CORNER=slow $(OPENROAD) flow/views.tcl)
	$(call run,gourami_sbr_link,6_views_typ,env FLOW_CORNER=typ $(OPENROAD) flow/views.tcl)
	$(call run,gourami_sbr_link,6_views_fast,env FLOW_CORNER=fast $(OPENROAD) flow/views.tcl)

# report the change's paths beside the same paths of the start
$(link)/paths.rpt: $(link_views) flow/link_report.tcl $(link)/2_map.tcl
	$(call run,gourami_sbr_link,7_paths_start,env LINK_DATABASE=build/gourami_sbr/final.odb \
	    LINK_SPEF=build/gourami_sbr/final_CORNER.spef LINK_REPORT=$(link)/paths.start.rpt $(OPENROAD) flow/link_report.tcl)
	$(call run,gourami_sbr_link,7_paths,env LINK_DATABASE=$(link)/final.odb LINK_SPEF=$(link)/final_CORNER.spef \
	    LINK_REPORT=$@ $(OPENROAD) flow/link_report.tcl)
	@paste -d '|' $(link)/paths.start.rpt $@

# collect the hand-off views of release 2.1: the ECO's top beside the unchanged partition
gourami_sbr_link-handoff: gourami_sbr_link-views stub_finder-views
	@for source in build/stub_finder:stub_finder $(link):gourami_sbr; do \
	    dir=$${source%%:*}; level=$${source##*:}; \
	    mkdir -p build/views_link/$$level; \
	    cp $$dir/final.gds build/views_link/$$level/$$level.gds; \
	    cp $$dir/final.v build/views_link/$$level/$$level.v; \
	    cp $$dir/$$level.lef build/views_link/$$level/; \
	    for corner in slow typ fast; do \
	        cp $$dir/final_$$corner.spef build/views_link/$$level/$${level}_$$corner.spef; \
	        cp $$dir/$${level}_$$corner.lib $$dir/$${level}_$${corner}_clock_tree.rpt build/views_link/$$level/; \
	    done; \
	    cp constraints/$$level.func.sdc constraints/$$level.shift.sdc build/views_link/$$level/; \
	done
	$(ORPYTHON) scripts/spare_table.py build/stub_finder/final.odb build/views_link/stub_finder/stub_finder_spares.csv
	$(ORPYTHON) scripts/spare_table.py $(link)/final.odb build/views_link/gourami_sbr/gourami_sbr_spares.csv \
	    --used $(link)/spares_used.txt
	@ls -l build/views_link/*
	$(ORPYTHON) scripts/check_views.py build/views_link

# check that the ECO left every pin where the pin page puts it
gourami_sbr_link-pins:
	$(ORPYTHON) scripts/pin_assignment.py --top $(link)/final.odb --partition build/stub_finder/final.odb \
	    --out $(link)/pins.rst
	sed -n '/^Top ``gourami_sbr``/,/^Partner distances/p' $(PINS_REFERENCE) > $(link)/pins.release.rst
	sed -n '/^Top ``gourami_sbr``/,/^Partner distances/p' $(link)/pins.rst > $(link)/pins.eco.rst
	diff -u $(link)/pins.release.rst $(link)/pins.eco.rst && echo "gourami_sbr_link-pins: every pin as on the committed page"

# draw the top with the used spares in red and the change's new wires in blue
gourami_sbr_link-picture: gourami_sbr_link-masks
	klayout -zz -rd gds=$(link)/final.gds -rd lyp=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp \
	    -rd out=runs/gourami_sbr_link.png -rd width=2000 -rd power=hide -rd inside=no -rd wires=$(link)/added_wires.txt \
	    -rd highlight="^($$(grep -v '^#' $(link)/spares_used.txt | cut -d' ' -f1 | paste -sd'|'))$$" -r flow/picture.py

# list the masks that the change alters, and stop if a kept one changed
gourami_sbr_link-masks: $(link)/final.def
	python3 scripts/mask_changes.py build/gourami_sbr/final.def $(link)/final.def --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	    --kept $(shell echo 'source $(link_cfg); puts $$link(kept_layers)' | tclsh) --added $(link)/added_wires.txt
