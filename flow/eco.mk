# ECO on a routed release

# ECO_LEVEL is the level (gourami_sbr or stub_finder), ECO_START the folder of its routed release, ECO_SOURCES the
# tree of the changed sources, ECO_PREFIX the prefix of the new cells and nets, and ECO_BLOCK_DIR the partitions'
# views that the start was built on. ECO_OUT may lie outside build/.
ECO_LEVEL ?= gourami_sbr
ECO_START ?= build/$(ECO_LEVEL)
ECO_SOURCES ?= .
ECO_PREFIX ?= eco_
ECO_BLOCK_DIR ?=
ECO_OUT ?= build/$(ECO_LEVEL)_eco
ECO_HANDOFF ?= build/views_eco

eco_env := FLOW_CFG=flow/eco.cfg.tcl FLOW_OUT=$(ECO_OUT) ECO_LEVEL=$(ECO_LEVEL) ECO_START=$(ECO_START) \
    ECO_PREFIX=$(ECO_PREFIX) ECO_BLOCK_DIR=$(ECO_BLOCK_DIR)
eco_setting = $(shell echo 'source flow/eco.cfg.tcl; puts $(1)' | env $(eco_env) tclsh)
eco_blocks := $(call eco_setting,$$design(blocks))
eco_block_dir := $(call eco_setting,$$design(block_dir))
eco_block_views := $(foreach block,$(eco_blocks),$(eco_block_dir)/$(block).lef \
    $(foreach corner,slow typ fast,$(eco_block_dir)/$(block)_$(corner).lib))
eco_rtl := $(addprefix $(ECO_SOURCES)/,$(shell cd $(ECO_SOURCES) && tclsh $(CURDIR)/flow/sources.tcl $(ECO_LEVEL)))
eco_or := flow/openroad.tcl $(wildcard flow/$(ECO_LEVEL).rc.tcl) $(wildcard constraints/$(ECO_LEVEL).*.sdc)
eco_views := $(ECO_OUT)/$(ECO_LEVEL).lef $(foreach corner,slow typ fast,$(ECO_OUT)/$(ECO_LEVEL)_$(corner).lib) \
    $(foreach corner,slow typ fast,$(ECO_OUT)/final_$(corner).spef $(ECO_OUT)/$(ECO_LEVEL)_$(corner)_clock_tree.rpt)

# Run one ECO step with its log and time: $(1) log name, $(2) command.
define eco_run
@echo "eco $(1): started"
@$(eco_env) /usr/bin/time -f "%e s" -o $(ECO_OUT)/$(1).time $(2) > $(ECO_OUT)/$(1).log 2>&1 \
    || { tail -20 $(ECO_OUT)/$(1).log; echo "eco $(1): FAILED, see $(ECO_OUT)/$(1).log"; exit 1; }
@echo "eco $(1): done in $$(cat $(ECO_OUT)/$(1).time)"
endef

.PHONY: eco-synth eco-patch eco-global_route eco-route eco-repair eco-final eco-gds eco-views eco eco-clean
.PHONY: eco-spares eco-handoff eco-pins eco-picture
eco-synth: $(ECO_OUT)/1_synth.v
eco-patch: $(ECO_OUT)/2_patch.tcl
eco-global_route: $(ECO_OUT)/4_global_route.odb
eco-route: $(ECO_OUT)/5_detail_route.odb
eco-repair: $(ECO_OUT)/9_eco.odb
eco-final: $(ECO_OUT)/final.odb
eco-gds: $(ECO_OUT)/final.gds
eco-views: $(eco_views) $(ECO_OUT)/final.gds
eco: eco-views
eco-clean:
	rm -rf $(ECO_OUT)

$(ECO_OUT):
	mkdir -p $@

# synthesise the changed sources with the release's script
$(ECO_OUT)/1_synth.v.stamp: FORCE | $(ECO_OUT)
	@env $(eco_env) $(STAMP) $@ flow/eco.cfg.tcl "kit design synth" "" flow/synth.tcl flow/sources.tcl $(eco_rtl)
$(ECO_OUT)/1_synth.v: $(ECO_OUT)/1_synth.v.stamp
	$(call eco_run,1_synth,env FLOW_RTL_$(ECO_LEVEL)="$(eco_rtl)" yosys -q -c flow/synth.tcl -l $(ECO_OUT)/1_synth.yosys.log)
$(ECO_OUT)/1_synth.json: $(ECO_OUT)/1_synth.v flow/eco_netlist.tcl $(eco_block_views)
	$(call eco_run,1_netlist,yosys -q -c flow/eco_netlist.tcl)

# Patch the start: the edit script, the new chain report, the start's spares and the patch's figures. The stamps
# name the start's folder but leave its files to make's dates, since hashing a routed database takes minutes.
$(ECO_OUT)/2_patch.stamp: $(ECO_OUT)/1_synth.v.stamp FORCE
	@env $(eco_env) $(STAMP) $@ flow/eco.cfg.tcl "eco scan" $(ECO_OUT)/1_synth.v.stamp flow/eco_patch.py \
	    flow/eco_netlist.tcl
$(ECO_OUT)/2_patch.tcl: $(ECO_OUT)/2_patch.stamp $(ECO_OUT)/1_synth.json $(ECO_START)/final.odb \
    $(ECO_START)/scan_chains.rpt
	$(call eco_run,2_patch,$(ORPYTHON) flow/eco_patch.py)

# place, repair and route globally with every start cell locked
$(ECO_OUT)/4_global_route.stamp: $(ECO_OUT)/2_patch.stamp FORCE
	@env $(eco_env) $(STAMP) $@ flow/eco.cfg.tcl "kit route repair eco" $(ECO_OUT)/2_patch.stamp flow/eco_place.tcl \
	    flow/eco_edit.tcl flow/route_repair.tcl flow/reports.tcl $(eco_or) $(eco_block_views)
$(ECO_OUT)/4_global_route.odb: $(ECO_OUT)/4_global_route.stamp $(ECO_OUT)/2_patch.tcl
	$(call eco_run,4_global_route,$(OPENROAD) flow/eco_place.tcl)

# judge at global route on the start's extracted wires, then route the changed nets
$(ECO_OUT)/5_detail_route.stamp: $(ECO_OUT)/4_global_route.stamp FORCE
	@env $(eco_env) $(STAMP) $@ flow/eco.cfg.tcl "kit route eco" $(ECO_OUT)/4_global_route.stamp flow/eco_route.tcl \
	    flow/route_repair.tcl flow/reports.tcl $(eco_or)
$(ECO_OUT)/5_detail_route.odb: $(ECO_OUT)/5_detail_route.stamp $(ECO_OUT)/4_global_route.odb \
    $(ECO_START)/final_slow.spef $(ECO_START)/final_fast.spef
	$(call eco_run,5_detail_route,$(ROUTER) flow/eco_route.tcl)

# repair on extracted wires with the release's routed repair
$(ECO_OUT)/9_eco.stamp: $(ECO_OUT)/5_detail_route.stamp FORCE
	@env $(eco_env) $(STAMP) $@ flow/eco.cfg.tcl "kit route repair eco cts" $(ECO_OUT)/5_detail_route.stamp \
	    flow/eco.tcl flow/eco_edit.tcl flow/route_repair.tcl flow/balance_blocks.tcl flow/extract.tcl flow/reports.tcl \
	    $(eco_or)
$(ECO_OUT)/9_eco.odb: $(ECO_OUT)/9_eco.stamp $(ECO_OUT)/5_detail_route.odb
	$(call eco_run,9_eco,$(ROUTER) flow/eco.tcl)

# fill, GDS and views with the release's scripts
$(ECO_OUT)/final.stamp: $(ECO_OUT)/9_eco.stamp FORCE
	@env $(eco_env) $(STAMP) $@ flow/eco.cfg.tcl "kit" $(ECO_OUT)/9_eco.stamp flow/finish.tcl $(eco_or)
$(ECO_OUT)/final.odb $(ECO_OUT)/final.def $(ECO_OUT)/final.v &: $(ECO_OUT)/final.stamp $(ECO_OUT)/9_eco.odb
	$(call eco_run,10_finish,$(OPENROAD) flow/finish.tcl)
$(ECO_OUT)/final.gds: $(ECO_OUT)/final.def flow/gds.tcl flow/stream.py $(foreach block,$(eco_blocks),$(eco_block_dir)/final.gds)
	$(call eco_run,11_gds,tclsh flow/gds.tcl)
$(ECO_OUT)/views.stamp: $(ECO_OUT)/final.stamp FORCE
	@env $(eco_env) $(STAMP) $@ flow/eco.cfg.tcl "kit" $(ECO_OUT)/final.stamp flow/views.tcl $(eco_or)
$(eco_views) &: $(ECO_OUT)/views.stamp $(ECO_OUT)/final.odb
	$(call eco_run,12_views_slow,env FLOW_CORNER=slow $(OPENROAD) flow/views.tcl)
	$(call eco_run,12_views_typ,env FLOW_CORNER=typ $(OPENROAD) flow/views.tcl)
	$(call eco_run,12_views_fast,env FLOW_CORNER=fast $(OPENROAD) flow/views.tcl)

# list the spare modules of a database, the start's by default
ECO_SPARES_DB ?= $(ECO_START)/final.odb
eco-spares: | $(ECO_OUT)
	env $(eco_env) $(ORPYTHON) flow/eco_patch.py --spares $(ECO_SPARES_DB)

# collect the hand-off views: the ECO's level beside the partition views that it was built on
eco-handoff: eco-views
	@for source in $(foreach block,$(eco_blocks),$(eco_block_dir):$(block)) $(ECO_OUT):$(ECO_LEVEL); do \
	    dir=$${source%%:*}; level=$${source##*:}; \
	    mkdir -p $(ECO_HANDOFF)/$$level; \
	    cp $$dir/final.gds $(ECO_HANDOFF)/$$level/$$level.gds; \
	    cp $$dir/final.v $(ECO_HANDOFF)/$$level/$$level.v; \
	    cp $$dir/$$level.lef $(ECO_HANDOFF)/$$level/; \
	    for corner in slow typ fast; do \
	        cp $$dir/final_$$corner.spef $(ECO_HANDOFF)/$$level/$${level}_$$corner.spef; \
	        cp $$dir/$${level}_$$corner.lib $$dir/$${level}_$${corner}_clock_tree.rpt $(ECO_HANDOFF)/$$level/; \
	    done; \
	    cp constraints/$$level.func.sdc constraints/$$level.shift.sdc $(ECO_HANDOFF)/$$level/; \
	    $(ORPYTHON) scripts/spare_table.py $$dir/final.odb $(ECO_HANDOFF)/$$level/$${level}_spares.csv || exit 1; \
	done
	@ls -l $(ECO_HANDOFF)/*
	$(ORPYTHON) scripts/check_views.py $(ECO_HANDOFF)

# Check that the ECO left every pin where the pin page puts it; only the partner distances may change. A partition's
# ECO is checked under the released top.
ifeq ($(eco_blocks),)
eco_pin_databases := --top build/gourami_sbr/final.odb --partition $(ECO_OUT)/final.odb
else
eco_pin_databases := --top $(ECO_OUT)/final.odb --partition $(eco_block_dir)/final.odb
endif
eco-pins:
	$(ORPYTHON) scripts/pin_assignment.py $(eco_pin_databases) --out $(ECO_OUT)/pins.rst
	sed -n '/^Top ``gourami_sbr``/,/^Partner distances/p' $(PINS_REFERENCE) > $(ECO_OUT)/pins.release.rst
	sed -n '/^Top ``gourami_sbr``/,/^Partner distances/p' $(ECO_OUT)/pins.rst > $(ECO_OUT)/pins.eco.rst
	diff -u $(ECO_OUT)/pins.release.rst $(ECO_OUT)/pins.eco.rst && echo "eco-pins: every pin as on the committed page"

# draw the ECO's level with its new cells and flops marked
eco_marked = $(shell python3 -c 'import json, re, sys; print("^(" + "|".join(re.escape(name) for name in \
    [sys.argv[2]] + json.load(open(sys.argv[1]))["added_flops"]) + ")")' $(ECO_OUT)/2_patch.json $(ECO_PREFIX))
eco-picture:
	klayout -zz -rd gds=$(ECO_OUT)/final.gds -rd lyp=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp \
	    -rd out=$(ECO_OUT)/final.png -rd width=2000 -rd power=hide -rd highlight='$(eco_marked)' -r flow/picture.py
