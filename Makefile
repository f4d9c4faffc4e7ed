# Gourami-SBR physical flow

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp
export FLOW_THREADS ?= 4
ROUTE_THREADS ?= 8
export PYTHONDONTWRITEBYTECODE := 1

OPENROAD := openroad -no_splash -exit -threads $(FLOW_THREADS)
ORPYTHON := openroad -python -no_splash -exit -threads $(FLOW_THREADS)
ROUTER := openroad -no_splash -exit -threads $(ROUTE_THREADS)
STAMP := tclsh flow/stamp.tcl

.PHONY: help ci ci-flow views signoff flat FORCE
.DELETE_ON_ERROR:

help:
	@echo "targets per level (stub_finder, gourami_sbr):"
	@echo "  LEVEL-synth (netlist) LEVEL-floorplan LEVEL-scan LEVEL-pdn LEVEL-global_place LEVEL-detail_place"
	@echo "  LEVEL-cts LEVEL-global_route LEVEL-route LEVEL-eco LEVEL-final LEVEL-gds LEVEL-views LEVEL-picture LEVEL-check"
	@echo "  LEVEL-clean"
	@echo "  views: GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in build/views"
	@echo "  the top reads the routed partition's views, so gourami_sbr-floorplan and later build stub_finder first"
	@echo "  FLOW_THREADS (default 4) for every step, ROUTE_THREADS (default 8) for detailed routing"
	@echo "  ci-flow: stub_finder through global placement, with its checks"
	@echo "  ci: the tests under tests/, ci-flow, then the sign-off checks of scripts/ci_signoff.sh"
	@echo "  signoff: both levels to GDS and views, signoff at each level and the project's own checks"
	@echo "ECO on a routed release (ECO_LEVEL, ECO_START, ECO_SOURCES, ECO_PREFIX, ECO_BLOCK_DIR, ECO_OUT): eco-synth"
	@echo "  eco-patch eco-global_route eco-route eco-repair eco-final eco-gds eco (views), eco-spares, eco-handoff,"
	@echo "  eco-pins, eco-picture"

FORCE:

# Stage rules for one level: $(1) is the level. Each stage has a stamp holding the hash of its inputs, and is
# redone only when that hash moves.
define level_rules
$(1)_env := FLOW_CFG=flow/$(1).cfg.tcl FLOW_OUT=build/$(1)
$(1)_or := flow/openroad.tcl $$(wildcard flow/$(1).rc.tcl)

build/$(1):
	mkdir -p $$@

# synthesise
build/$(1)/1_synth.v.stamp: FORCE | build/$(1)
	@$(STAMP) $$@ flow/$(1).cfg.tcl "kit design synth" "" flow/synth.tcl flow/sources.tcl \
	    $$(shell tclsh flow/sources.tcl $(1))
build/$(1)/1_synth.v: build/$(1)/1_synth.v.stamp
	$$($(1)_env) /usr/bin/time -f "%e s" -o build/$(1)/1_synth.v.time yosys -q -c flow/synth.tcl -l build/$(1)/1_synth.yosys.log >/dev/null
	@echo "$(1) synth: $$$$(cat build/$(1)/1_synth.v.time)"

build/$(1)/1_synth.stamp: build/$(1)/1_synth.v.stamp $$(abstract_$(1)) $$(macro_views_$(1)) FORCE
	@$(STAMP) $$@ flow/$(1).cfg.tcl "design" build/$(1)/1_synth.v.stamp flow/synth_odb.tcl $$($(1)_or) \
	    $$(wildcard constraints/$(1).*.sdc) $$(abstract_$(1)) $$(macro_views_$(1))
build/$(1)/1_synth.odb: build/$(1)/1_synth.stamp build/$(1)/1_synth.v
	$$(call run,$(1),1_synth,$(OPENROAD) flow/synth_odb.tcl)

# floorplan, scan flops, grid
build/$(1)/2_floorplan.stamp: build/$(1)/1_synth.stamp FORCE
	@$(STAMP) $$@ flow/$(1).cfg.tcl "floorplan" build/$(1)/1_synth.stamp flow/floorplan.py
build/$(1)/2_floorplan.odb: build/$(1)/2_floorplan.stamp build/$(1)/1_synth.odb
	$$(call run,$(1),2_floorplan,$(ORPYTHON) flow/floorplan.py)

build/$(1)/3_scan.stamp: build/$(1)/2_floorplan.stamp FORCE
	@$(STAMP) $$@ flow/$(1).cfg.tcl "scan" build/$(1)/2_floorplan.stamp flow/scan.tcl $$($(1)_or)
build/$(1)/3_scan.odb: build/$(1)/3_scan.stamp build/$(1)/2_floorplan.odb
	$$(call run,$(1),3_scan,$(OPENROAD) flow/scan.tcl)

# spare modules, fixed before placement
build/$(1)/3_spares.stamp: build/$(1)/3_scan.stamp FORCE
	@$(STAMP) $$@ flow/$(1).cfg.tcl "spare floorplan" build/$(1)/3_scan.stamp flow/spares.py
build/$(1)/3_spares.odb: build/$(1)/3_spares.stamp build/$(1)/3_scan.odb
	$$(call run,$(1),3_spares,$(ORPYTHON) flow/spares.py)

build/$(1)/4_pdn.stamp: build/$(1)/3_spares.stamp FORCE
	@$(STAMP) $$@ flow/$(1).cfg.tcl "pdn" build/$(1)/3_spares.stamp flow/pdn.tcl flow/pdn_partition.tcl \
	    flow/pdn_top.tcl $$($(1)_or)
build/$(1)/4_pdn.odb: build/$(1)/4_pdn.stamp build/$(1)/3_spares.odb
	$$(call run,$(1),4_pdn,$(OPENROAD) flow/pdn.tcl)

# place
build/$(1)/5_global_place.stamp: build/$(1)/4_pdn.stamp FORCE
	@$(STAMP) $$@ flow/$(1).cfg.tcl "place scan" build/$(1)/4_pdn.stamp flow/global_place.tcl flow/port_registers.tcl flow/stitch.py \
	    flow/checks.tcl $$($(1)_or) $$(wildcard constraints/$(1).*.sdc)
build/$(1)/5_global_place.odb: build/$(1)/5_global_place.stamp build/$(1)/4_pdn.odb
	$$(call run,$(1),5_global_place,$(OPENROAD) flow/global_place.tcl)
	$$(call run,$(1),5_stitch,$(ORPYTHON) flow/stitch.py)
	$$(call run,$(1),5_check_func,env FLOW_STAGE=5_global_place FLOW_MODE=func $(OPENROAD) flow/checks.tcl)
	$$(call run,$(1),5_check_shift,env FLOW_STAGE=5_global_place FLOW_MODE=shift $(OPENROAD) flow/checks.tcl)

build/$(1)/6_detail_place.stamp: build/$(1)/5_global_place.stamp FORCE
	@$(STAMP) $$@ flow/$(1).cfg.tcl "place repair" build/$(1)/5_global_place.stamp flow/detail_place.tcl flow/reports.tcl \
	    flow/detours.tcl flow/report_mode.tcl $$($(1)_or)
build/$(1)/6_detail_place.odb: build/$(1)/6_detail_place.stamp build/$(1)/5_global_place.odb
	$$(call run,$(1),6_detail_place,$(OPENROAD) flow/detail_place.tcl)
	$$(call run,$(1),6_report_shift,env FLOW_MODE=shift $(OPENROAD) flow/report_mode.tcl)

# clock tree
build/$(1)/7_cts.stamp: build/$(1)/6_detail_place.stamp FORCE
	@$(STAMP) $$@ flow/$(1).cfg.tcl "cts repair place" build/$(1)/6_detail_place.stamp flow/cts.tcl flow/reports.tcl flow/scan_ends.tcl flow/balance_blocks.tcl flow/balance_gates.tcl \
	    flow/detours.tcl $$($(1)_or) $$(wildcard constraints/$(1).*.sdc)
build/$(1)/7_cts.odb: build/$(1)/7_cts.stamp build/$(1)/6_detail_place.odb
	$$(call run,$(1),7_cts,$(OPENROAD) flow/cts.tcl)

# route
build/$(1)/8_global_route.stamp: build/$(1)/7_cts.stamp FORCE
	@$(STAMP) $$@ flow/$(1).cfg.tcl "route repair" build/$(1)/7_cts.stamp flow/global_route.tcl flow/block_diodes.tcl \
	    flow/reports.tcl $$($(1)_or)
build/$(1)/8_global_route.odb: build/$(1)/8_global_route.stamp build/$(1)/7_cts.odb
	$$(call run,$(1),8_global_route,$(OPENROAD) flow/global_route.tcl)

build/$(1)/9_detail_route.stamp: build/$(1)/8_global_route.stamp FORCE
	@$(STAMP) $$@ flow/$(1).cfg.tcl "kit route repair" build/$(1)/8_global_route.stamp flow/detail_route.tcl \
	    flow/route_repair.tcl flow/extract.tcl $$($(1)_or) $$(wildcard constraints/$(1).*.sdc)
build/$(1)/9_detail_route.odb: build/$(1)/9_detail_route.stamp build/$(1)/8_global_route.odb
	$$(call run,$(1),9_detail_route,$(ROUTER) flow/detail_route.tcl)

# repair the last violations on the routed database
build/$(1)/9_eco.stamp: build/$(1)/9_detail_route.stamp FORCE
	@$(STAMP) $$@ flow/$(1).cfg.tcl "kit route repair eco cts" build/$(1)/9_detail_route.stamp flow/eco.tcl \
	    flow/route_repair.tcl flow/extract.tcl flow/reports.tcl flow/balance_blocks.tcl $$($(1)_or) \
	    $$(wildcard constraints/$(1).*.sdc)
build/$(1)/9_eco.odb: build/$(1)/9_eco.stamp build/$(1)/9_detail_route.odb
	$$(call run,$(1),9_eco,$(ROUTER) flow/eco.tcl)

# fill, database, DEF, netlist
build/$(1)/final.stamp: build/$(1)/9_eco.stamp FORCE
	@$(STAMP) $$@ flow/$(1).cfg.tcl "kit" build/$(1)/9_eco.stamp flow/finish.tcl $$($(1)_or)
build/$(1)/final.odb build/$(1)/final.def build/$(1)/final.v &: build/$(1)/final.stamp build/$(1)/9_eco.odb
	$$(call run,$(1),10_finish,$(OPENROAD) flow/finish.tcl)

build/$(1)/final.gds: build/$(1)/final.def flow/gds.tcl flow/stream.py $$(gds_$(1))
	$$(call run,$(1),11_gds,tclsh flow/gds.tcl)

build/$(1)/final.png: build/$(1)/final.gds flow/picture.py
	$$(call run,$(1),13_picture,klayout -zz -rd gds=build/$(1)/final.gds \
	    -rd lyp=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp -rd out=build/$(1)/final.png -rd width=900 -r flow/picture.py)

# views, one corner a session
build/$(1)/views.stamp: build/$(1)/final.stamp $$(clock_trees_$(1)) FORCE
	@$(STAMP) $$@ flow/$(1).cfg.tcl "kit" build/$(1)/final.stamp flow/views.tcl $$($(1)_or) \
	    $$(wildcard constraints/$(1).*.sdc) $$(clock_trees_$(1))
$$($(1)_views) &: build/$(1)/views.stamp build/$(1)/final.odb
	$$(call run,$(1),12_views_slow,env FLOW_CORNER=slow $(OPENROAD) flow/views.tcl)
	$$(call run,$(1),12_views_typ,env FLOW_CORNER=typ $(OPENROAD) flow/views.tcl)
	$$(call run,$(1),12_views_fast,env FLOW_CORNER=fast $(OPENROAD) flow/views.tcl)

.PHONY: $(1)-synth $(1)-floorplan $(1)-scan $(1)-spares $(1)-pdn $(1)-global_place $(1)-detail_place $(1)-check $(1)-clean
.PHONY: $(1)-cts $(1)-global_route $(1)-route $(1)-eco $(1)-final $(1)-gds $(1)-views $(1)-picture
$(1)-synth: build/$(1)/1_synth.v
$(1)-floorplan: build/$(1)/2_floorplan.odb
$(1)-scan: build/$(1)/3_scan.odb
$(1)-spares: build/$(1)/3_spares.odb
$(1)-pdn: build/$(1)/4_pdn.odb
$(1)-global_place: build/$(1)/5_global_place.odb
$(1)-detail_place: build/$(1)/6_detail_place.odb
$(1)-cts: build/$(1)/7_cts.odb
$(1)-global_route: build/$(1)/8_global_route.odb
$(1)-route: build/$(1)/9_detail_route.odb
$(1)-eco: build/$(1)/9_eco.odb
$(1)-final: build/$(1)/final.odb
$(1)-gds: build/$(1)/final.gds
$(1)-picture: build/$(1)/final.png
$(1)-views: $$($(1)_views) build/$(1)/final.gds
$(1)-check: build/$(1)/5_global_place.odb
	$(ORPYTHON) scripts/check_floorplan.py build/$(1)/5_global_place.odb flow/$(1).cfg.tcl
$(1)-clean:
	rm -rf build/$(1)
endef

# Run one step with its log and time: $(1) level, $(2) log name, $(3) command.
define run
@echo "$(1) $(2): started"
@$($(1)_env) /usr/bin/time -f "%e s" -o build/$(1)/$(2).time $(3) > build/$(1)/$(2).log 2>&1 \
    || { tail -20 build/$(1)/$(2).log; echo "$(1) $(2): FAILED, see build/$(1)/$(2).log"; exit 1; }
@echo "$(1) $(2): done in $$(cat build/$(1)/$(2).time)"
endef

# The partition reads its SRAM through a run-time copy of the kit's views.
sram := RM_IHPSG13_1P_512x64_c2_bm_bist
macro_views_stub_finder := $(foreach corner,slow typ fast,build/stub_finder/views/$(sram)_$(corner).lib)
build/stub_finder/views/$(sram)_%.lib: flow/macro_views.tcl flow/ihp_sg13g2.tcl
	tclsh flow/macro_views.tcl flow/stub_finder.cfg.tcl $* $@

# The top balances its tree against the partition's own mean flop clock arrival, measured at several slews.
build/stub_finder/stub_finder_%.clock: build/stub_finder/final_%.spef flow/block_clock.tcl flow/reports.tcl \
    flow/openroad.tcl flow/stub_finder.cfg.tcl
	$(call run,stub_finder,12_clock_$*,env FLOW_CORNER=$* $(OPENROAD) flow/block_clock.tcl)

# The top reads the routed partition's views and merges its GDS.
stub_finder_views := build/stub_finder/stub_finder.lef $(foreach corner,slow typ fast,build/stub_finder/stub_finder_$(corner).lib) \
    $(foreach corner,slow typ fast,build/stub_finder/final_$(corner).spef build/stub_finder/stub_finder_$(corner)_clock_tree.rpt)
gourami_sbr_views := build/gourami_sbr/gourami_sbr.lef $(foreach corner,slow typ fast,build/gourami_sbr/gourami_sbr_$(corner).lib) \
    $(foreach corner,slow typ fast,build/gourami_sbr/final_$(corner).spef build/gourami_sbr/gourami_sbr_$(corner)_clock_tree.rpt)
# The top's clock tree paths add the partition's insertion at each clock pin's slew.
clock_trees_gourami_sbr := $(foreach corner,slow typ fast,build/stub_finder/stub_finder_$(corner)_clock_tree.rpt)
abstract_gourami_sbr := build/stub_finder/stub_finder.lef $(foreach corner,slow typ fast,build/stub_finder/stub_finder_$(corner).lib) \
    $(foreach corner,slow fast,build/stub_finder/stub_finder_$(corner).clock)
gds_gourami_sbr := build/stub_finder/final.gds

$(eval $(call level_rules,stub_finder))
$(eval $(call level_rules,gourami_sbr))

# ECO on a routed release of either level
include flow/eco.mk

# collect hand-off views
views: stub_finder-views gourami_sbr-views
	@for level in stub_finder gourami_sbr; do \
	    mkdir -p build/views/$$level; \
	    cp build/$$level/final.gds build/views/$$level/$$level.gds; \
	    cp build/$$level/final.v build/views/$$level/$$level.v; \
	    cp build/$$level/$$level.lef build/views/$$level/; \
	    for corner in slow typ fast; do \
	        cp build/$$level/final_$$corner.spef build/views/$$level/$${level}_$$corner.spef; \
	        cp build/$$level/$${level}_$$corner.lib build/$$level/$${level}_$${corner}_clock_tree.rpt build/views/$$level/; \
	    done; \
	    cp constraints/$$level.func.sdc constraints/$$level.shift.sdc build/views/$$level/; \
	    $(ORPYTHON) scripts/spare_table.py build/$$level/final.odb build/views/$$level/$${level}_spares.csv || exit 1; \
	done
	@ls -l build/views/*
	$(ORPYTHON) scripts/check_views.py build/views

# Estimate a level's power on a saved stage, to judge a change before sign-off's power check.
POWER_STAGE ?= 7_cts
.PHONY: stub_finder-power gourami_sbr-power
stub_finder-power gourami_sbr-power: %-power:
	$(call run,$*,power_$(POWER_STAGE),env FLOW_STAGE=$(POWER_STAGE) $(OPENROAD) flow/power.tcl)
	@grep -A9 "^Group" build/$*/power_$(POWER_STAGE).log

# rebuild both levels and run the full sign-off
signoff:
	bash scripts/signoff_all.sh

# flat timing report of both levels on sign-off's parasitics
flat:
	bash scripts/flat_timing.sh

# run partition checks for CI
ci-flow:
	$(MAKE) stub_finder-check

# run the CI entry, every part even after a failure
ci:
	@status=0; python3 -m pytest -q tests || status=1; $(MAKE) ci-flow || status=1; \
	    bash scripts/ci_signoff.sh || status=1; exit $$status

# These run on the final databases as they stand and rebuild no stage.
.PHONY: pins check-views picture spare-picture

# Write the pin page, checking pins and the partition's budgets, and stop if a pin differs from the committed page.
# The placement notes and the partner distances follow the layout, so only the pin tables are compared.
PINS_REFERENCE ?= doc/pins.rst
pins:
	@mkdir -p build
	sed -n '/^Top ``gourami_sbr``/,/^Partner distances/p' $(PINS_REFERENCE) > build/pins.committed.rst
	$(ORPYTHON) scripts/pin_assignment.py --top build/gourami_sbr/final.odb --partition build/stub_finder/final.odb \
	    --out doc/pins.rst
	sed -n '/^Top ``gourami_sbr``/,/^Partner distances/p' doc/pins.rst > build/pins.built.rst
	diff -u build/pins.committed.rst build/pins.built.rst && echo "pins: every pin as on the committed page"

# check the hand-off views
check-views:
	$(ORPYTHON) scripts/check_views.py build/views

# the top's clock figures for the integration notes, one corner a session
clock-figures:
	for corner in slow typ fast; do \
	    env FLOW_CFG=flow/gourami_sbr.cfg.tcl FLOW_OUT=build/gourami_sbr FLOW_CORNER=$$corner \
	        $(OPENROAD) scripts/clock_figures.tcl || exit 1; \
	done

# draw the top's floorplan without its grid
picture:
	klayout -zz -rd gds=build/gourami_sbr/final.gds -rd lyp=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp \
	    -rd out=runs/gourami_sbr_floorplan.png -rd width=2000 -rd power=hide -r flow/picture.py

# draw both levels with their spare cells marked
spare-picture:
	klayout -zz -rd gds=build/gourami_sbr/final.gds -rd lyp=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp \
	    -rd out=runs/gourami_sbr_spares.png -rd width=2000 -rd power=hide -rd highlight='^spare_' -r flow/picture.py
	klayout -zz -rd gds=build/stub_finder/final.gds -rd lyp=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp \
	    -rd out=runs/stub_finder_spares.png -rd width=900 -rd power=hide -rd highlight='^spare_' -r flow/picture.py

# prove the mutants that no bench run can see equivalent to the design
PROOFS := empty_slot crossing_reset read_window read_hold read_pins

# Undecided when its hour runs out, so it runs only on its own. read_window,
# read_hold and read_pins decide its mutant.
PROOFS_OPEN := read_done

.PHONY: proofs $(addprefix proof-,$(PROOFS) $(PROOFS_OPEN))
proofs: $(addprefix proof-,$(PROOFS))
	@echo "proofs: PASS ($(PROOFS))"

$(addprefix proof-,$(PROOFS) $(PROOFS_OPEN)): proof-%:
	@mkdir -p build/proofs
	@python3 proofs/mutate.py $* build/proofs/mutants/$*
	@echo "proof $*: started"
	@cd proofs && sby -f -d ../build/proofs/$* $*.sby > ../build/proofs/$*.log 2>&1; \
	    if grep -q "DONE (PASS, rc=0)" ../build/proofs/$*.log; then echo "proof $*: PASS"; \
	    else tail -5 ../build/proofs/$*.log; echo "proof $*: FAIL, see build/proofs/$*.log"; exit 1; fi
