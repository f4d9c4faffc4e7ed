# Gourami-SBR physical flow

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp
export FLOW_THREADS ?= 4
export PYTHONDONTWRITEBYTECODE := 1

OPENROAD := openroad -no_splash -exit -threads $(FLOW_THREADS)
ORPYTHON := openroad -python -no_splash -exit -threads $(FLOW_THREADS)
STAMP := tclsh flow/stamp.tcl

.PHONY: help ci ci-flow FORCE
.DELETE_ON_ERROR:

help:
	@echo "targets per level (stub_finder, gourami_sbr):"
	@echo "  LEVEL-synth LEVEL-floorplan LEVEL-scan LEVEL-pdn LEVEL-global_place LEVEL-detail_place"
	@echo "  stub_finder-abstract, LEVEL-check, LEVEL-clean"
	@echo "  ci-flow: stub_finder through global placement, with its checks"
	@echo "  ci: the tests under tests/, ci-flow, then the sign-off checks of scripts/ci_signoff.sh"

FORCE:

# Stage rules for one level: $(1) is the level. Each stage has a stamp holding the hash of its inputs, and is
# redone only when that hash moves.
define level_rules
$(1)_env := FLOW_CFG=flow/$(1).cfg.tcl FLOW_OUT=build/$(1)
$(1)_cfg := flow/$(1).cfg.tcl flow/ihp_sg13g2.tcl
$(1)_or := flow/openroad.tcl

build/$(1):
	mkdir -p $$@

# synthesise
build/$(1)/1_synth.v.stamp: FORCE | build/$(1)
	@$(STAMP) $$@ flow/$(1).cfg.tcl "kit design synth" "" $$($(1)_cfg) flow/synth.tcl flow/sources.tcl \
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

build/$(1)/4_pdn.stamp: build/$(1)/3_scan.stamp FORCE
	@$(STAMP) $$@ flow/$(1).cfg.tcl "pdn" build/$(1)/3_scan.stamp flow/pdn.tcl flow/pdn_partition.tcl \
	    flow/pdn_top.tcl $$($(1)_or)
build/$(1)/4_pdn.odb: build/$(1)/4_pdn.stamp build/$(1)/3_scan.odb
	$$(call run,$(1),4_pdn,$(OPENROAD) flow/pdn.tcl)

# place
build/$(1)/5_global_place.stamp: build/$(1)/4_pdn.stamp FORCE
	@$(STAMP) $$@ flow/$(1).cfg.tcl "place scan" build/$(1)/4_pdn.stamp flow/global_place.tcl flow/stitch.py \
	    flow/checks.tcl $$($(1)_or) $$(wildcard constraints/$(1).*.sdc)
build/$(1)/5_global_place.odb: build/$(1)/5_global_place.stamp build/$(1)/4_pdn.odb
	$$(call run,$(1),5_global_place,$(OPENROAD) flow/global_place.tcl)
	$$(call run,$(1),5_stitch,$(ORPYTHON) flow/stitch.py)
	$$(call run,$(1),5_check_func,env FLOW_STAGE=5_global_place FLOW_MODE=func $(OPENROAD) flow/checks.tcl)
	$$(call run,$(1),5_check_shift,env FLOW_STAGE=5_global_place FLOW_MODE=shift $(OPENROAD) flow/checks.tcl)

build/$(1)/6_detail_place.stamp: build/$(1)/5_global_place.stamp FORCE
	@$(STAMP) $$@ flow/$(1).cfg.tcl "repair" build/$(1)/5_global_place.stamp flow/detail_place.tcl flow/reports.tcl \
	    flow/report_mode.tcl $$($(1)_or)
build/$(1)/6_detail_place.odb: build/$(1)/6_detail_place.stamp build/$(1)/5_global_place.odb
	$$(call run,$(1),6_detail_place,$(OPENROAD) flow/detail_place.tcl)
	$$(call run,$(1),6_report_shift,env FLOW_MODE=shift $(OPENROAD) flow/report_mode.tcl)

.PHONY: $(1)-synth $(1)-floorplan $(1)-scan $(1)-pdn $(1)-global_place $(1)-detail_place $(1)-check $(1)-clean
$(1)-synth: build/$(1)/1_synth.odb
$(1)-floorplan: build/$(1)/2_floorplan.odb
$(1)-scan: build/$(1)/3_scan.odb
$(1)-pdn: build/$(1)/4_pdn.odb
$(1)-global_place: build/$(1)/5_global_place.odb
$(1)-detail_place: build/$(1)/6_detail_place.odb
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

# The top reads the partition's abstract from the placed partition.
stub_finder_views := build/stub_finder/stub_finder.lef $(foreach corner,slow typ fast,build/stub_finder/stub_finder_$(corner).lib)
abstract_gourami_sbr := $(stub_finder_views)

$(eval $(call level_rules,stub_finder))
$(eval $(call level_rules,gourami_sbr))

# write partition abstract
build/stub_finder/abstract.stamp: build/stub_finder/6_detail_place.stamp FORCE
	@$(STAMP) $@ flow/stub_finder.cfg.tcl "abstract" build/stub_finder/6_detail_place.stamp flow/abstract.tcl \
	    flow/openroad.tcl
$(stub_finder_views) &: build/stub_finder/abstract.stamp build/stub_finder/6_detail_place.odb $(macro_views_stub_finder)
	$(call run,stub_finder,abstract_slow,env FLOW_CORNER=slow $(OPENROAD) flow/abstract.tcl)
	$(call run,stub_finder,abstract_typ,env FLOW_CORNER=typ $(OPENROAD) flow/abstract.tcl)
	$(call run,stub_finder,abstract_fast,env FLOW_CORNER=fast $(OPENROAD) flow/abstract.tcl)
.PHONY: stub_finder-abstract
stub_finder-abstract: $(stub_finder_views)

# run partition checks for CI
ci-flow:
	$(MAKE) stub_finder-check

# run the CI entry, every part even after a failure
ci:
	@status=0; python3 -m pytest -q tests || status=1; $(MAKE) ci-flow || status=1; \
	    bash scripts/ci_signoff.sh || status=1; exit $$status
