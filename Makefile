SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
export TMPDIR := /tmp
# the layout picture is drawn without a display
export QT_QPA_PLATFORM := offscreen

BUILD := build
RTL_DIR ?= rtl
STAGE_TIMEOUT ?= 5400

OPENROAD := openroad -exit -no_init -threads 8
YOSYS := yosys
# the tree and routing settings feed only the stages from the tree on, so
# that a change there leaves placement as it is
LATE_SETTINGS := flow/settings/cts.tcl flow/settings/route.tcl
SETTINGS := $(filter-out $(LATE_SETTINGS),$(sort $(wildcard flow/settings/*.tcl)))
RTL_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
VERSIONS := $(BUILD)/tool_versions.txt
PARTITION_VIEWS := $(BUILD)/vrf_partition/views

.PHONY: all place-partition place-top final-partition final-top signoff signoff-frozen own-checks power-sources ci-flow clean-partition clean-top FORCE
all: final-partition final-top handoff eco-handoff

# a stamp holds the hash of what a stage reads, and is rewritten only when
# that hash changes, so stages follow content rather than file dates
update_stamp = mkdir -p $(@D); { cat $(1); echo "$(2)"; } | sha256sum > $@.new; \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(VERSIONS): FORCE
	@mkdir -p $(@D)
	@{ openroad -version; $(YOSYS) -V; } > $@.new 2>&1
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# stage runner: level, design, stage, previous stage, script, extra inputs
define run_stage
	@mkdir -p $(BUILD)/$(2)/logs
	@echo "[$(2)] $(3)"
	@start=$$(date +%s); \
	DESIGN=$(2) BUILD_DIR=$(BUILD)/$(2) PARTITION_VIEWS=$(PARTITION_VIEWS) \
	SDC=flow/sdc/$(2)_func.sdc INPUT=$(4) OUTPUT=$@ \
	timeout $(STAGE_TIMEOUT) $(OPENROAD) $(5) > $(BUILD)/$(2)/logs/$(3).log 2>&1 \
	  || { tail -20 $(BUILD)/$(2)/logs/$(3).log; rm -f $@; exit 1; }; \
	echo $$(( $$(date +%s) - start )) > $(BUILD)/$(2)/logs/$(3).seconds
endef

define level
$(BUILD)/$(2)/stamps/1_synth.hash: FORCE $(VERSIONS)
	@$$(call update_stamp,flow/synth.tcl flow/settings/platform.tcl flow/settings/synth.tcl $$(RTL_FILES) $(VERSIONS),$$(RTL_FILES))

$(BUILD)/$(2)/1_synth.v: $(BUILD)/$(2)/stamps/1_synth.hash
	@mkdir -p $(BUILD)/$(2)/logs
	@echo "[$(2)] 1_synth"
	@start=$$$$(date +%s); \
	DESIGN=$(2) BUILD_DIR=$(BUILD)/$(2) RTL_DIR=$(RTL_DIR) \
	timeout $(STAGE_TIMEOUT) $(YOSYS) -c flow/synth.tcl > $(BUILD)/$(2)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(BUILD)/$(2)/logs/1_synth.log; rm -f $$@; exit 1; }; \
	echo $$$$(( $$$$(date +%s) - start )) > $(BUILD)/$(2)/logs/1_synth.seconds

synth-$(1): $(BUILD)/$(2)/1_synth.v
endef

# one OpenROAD stage: level, design, stage, previous output, script, target name, extra inputs
define stage
$(BUILD)/$(2)/stamps/$(3).hash: FORCE $(BUILD)/$(2)/stamps/$(basename $(notdir $(4))).hash $(7)
	@$$(call update_stamp,$(5) flow/load.tcl $(SETTINGS) flow/sdc/$(2)_func.sdc $(BUILD)/$(2)/stamps/$(basename $(notdir $(4))).hash $(7),)

$(BUILD)/$(2)/$(3).odb: $(BUILD)/$(2)/stamps/$(3).hash | $(4)
	$$(call run_stage,$(1),$(2),$(3),$(4),$(5))

$(6)-$(1): $(BUILD)/$(2)/$(3).odb
endef

# GDS: the routed DEF streamed by KLayout with the kit's cells merged in; the
# SRAM models have no layout, so their cells may stay empty
KIT_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(KIT_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(KIT_DIR)/lef/fakeregfile_64x64.lef $(KIT_DIR)/lef/fakeram_256x128.lef
KIT_GDS := $(KIT_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
PYTHON_EXE ?= python3

# level, design, GDS to merge, extra LEFs
define gds
$(BUILD)/$(2)/final.gds: $(BUILD)/$(2)/stamps/final.hash $(3) | $(BUILD)/$(2)/final.odb
	@echo "[$(2)] gds"
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT_DIR)/KLayout/asap7.lyt \
	  --output $(BUILD)/$(2)/klayout.lyt --lef-files $(abspath $(KIT_LEFS) $(4)) \
	  --reference-dir $(abspath $(BUILD)/$(2)) > $(BUILD)/$(2)/logs/gds.log 2>&1
	@GDS_ALLOW_EMPTY='fake.*' timeout $(STAGE_TIMEOUT) klayout -zz -rd design_name=$(2) \
	  -rd in_def=$(BUILD)/$(2)/final.def -rd in_files="$(3)" -rd seal_file="" -rd layer_map="" \
	  -rd out_file=$(BUILD)/$(2)/final.gds -rd tech_file=$(BUILD)/$(2)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(BUILD)/$(2)/logs/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/$(2)/logs/gds.log; rm -f $$@; exit 1; }

gds-$(1): $(BUILD)/$(2)/final.gds
final-$(1): $(BUILD)/$(2)/final.gds
endef

# partition
P := $(BUILD)/vrf_partition
$(eval $(call level,partition,vrf_partition))
$(eval $(call stage,partition,vrf_partition,2_floorplan,$(P)/1_synth.v,flow/floorplan_partition.tcl,floorplan))
$(eval $(call stage,partition,vrf_partition,3_pdn,$(P)/2_floorplan.odb,flow/pdn_partition.tcl,pdn))
$(eval $(call stage,partition,vrf_partition,4_scan_swap,$(P)/3_pdn.odb,flow/scan_swap.tcl,scan-swap))
$(eval $(call stage,partition,vrf_partition,5_global_place,$(P)/4_scan_swap.odb,flow/global_place.tcl,global-place))
$(eval $(call stage,partition,vrf_partition,6_scan_stitch,$(P)/5_global_place.odb,flow/scan_stitch.tcl,scan-stitch))
$(eval $(call stage,partition,vrf_partition,7_resize,$(P)/6_scan_stitch.odb,flow/resize.tcl,resize))
$(eval $(call stage,partition,vrf_partition,8_detail_place,$(P)/7_resize.odb,flow/detail_place.tcl,detail-place))
$(eval $(call stage,partition,vrf_partition,9_cts,$(P)/8_detail_place.odb,flow/cts.tcl,cts,$(LATE_SETTINGS)))
$(eval $(call stage,partition,vrf_partition,10_grt,$(P)/9_cts.odb,flow/global_route.tcl,global-route,$(LATE_SETTINGS)))
$(eval $(call stage,partition,vrf_partition,11_route,$(P)/10_grt.odb,flow/detail_route.tcl,detail-route,$(LATE_SETTINGS)))
# the ECO round on the routed partition: its own extraction, repair of slew,
# setup and hold on it with the changed nets estimated, a new route of the
# nets that changed, and an extraction that fails on any net without wire
$(eval $(call stage,partition,vrf_partition,12_extract,$(P)/11_route.odb,flow/extract.tcl,extract,$(LATE_SETTINGS)))
$(eval $(call stage,partition,vrf_partition,13_eco,$(P)/12_extract.odb,flow/eco.tcl,eco,$(LATE_SETTINGS)))
$(eval $(call stage,partition,vrf_partition,14_eco_extract,$(P)/13_eco.odb,flow/extract.tcl,eco-extract,$(LATE_SETTINGS)))
$(eval $(call stage,partition,vrf_partition,15_fill,$(P)/14_eco_extract.odb,flow/fill.tcl,fill,$(LATE_SETTINGS)))
$(eval $(call stage,partition,vrf_partition,final,$(P)/15_fill.odb,flow/final.tcl,final-odb,$(LATE_SETTINGS)))
$(eval $(call gds,partition,vrf_partition,$(KIT_GDS)))

# top, with the partition read as a block from its routed views
T := $(BUILD)/vrf_top
$(eval $(call level,top,vrf_top))
$(eval $(call stage,top,vrf_top,2_floorplan,$(T)/1_synth.v,flow/floorplan_top.tcl,floorplan,$(P)/stamps/views.hash))
$(eval $(call stage,top,vrf_top,3_pdn,$(T)/2_floorplan.odb,flow/pdn_top.tcl,pdn))
$(eval $(call stage,top,vrf_top,4_scan_swap,$(T)/3_pdn.odb,flow/scan_swap.tcl,scan-swap))
$(eval $(call stage,top,vrf_top,5_global_place,$(T)/4_scan_swap.odb,flow/global_place.tcl,global-place))
$(eval $(call stage,top,vrf_top,6_scan_stitch,$(T)/5_global_place.odb,flow/scan_stitch.tcl,scan-stitch))
$(eval $(call stage,top,vrf_top,7_resize,$(T)/6_scan_stitch.odb,flow/resize.tcl,resize))
$(eval $(call stage,top,vrf_top,8_detail_place,$(T)/7_resize.odb,flow/detail_place.tcl,detail-place))
$(eval $(call stage,top,vrf_top,9_cts,$(T)/8_detail_place.odb,flow/cts_top.tcl,cts,$(LATE_SETTINGS) $(P)/stamps/views.hash))
$(eval $(call stage,top,vrf_top,10_grt,$(T)/9_cts.odb,flow/global_route.tcl,global-route,$(LATE_SETTINGS)))
$(eval $(call stage,top,vrf_top,11_route,$(T)/10_grt.odb,flow/detail_route.tcl,detail-route,$(LATE_SETTINGS)))
# the same ECO round on the routed top
$(eval $(call stage,top,vrf_top,12_extract,$(T)/11_route.odb,flow/extract.tcl,extract,$(LATE_SETTINGS)))
$(eval $(call stage,top,vrf_top,13_eco,$(T)/12_extract.odb,flow/eco.tcl,eco,$(LATE_SETTINGS)))
$(eval $(call stage,top,vrf_top,14_eco_extract,$(T)/13_eco.odb,flow/extract.tcl,eco-extract,$(LATE_SETTINGS)))
$(eval $(call stage,top,vrf_top,15_fill,$(T)/14_eco_extract.odb,flow/fill.tcl,fill,$(LATE_SETTINGS)))
$(eval $(call stage,top,vrf_top,final,$(T)/15_fill.odb,flow/final.tcl,final-odb,$(LATE_SETTINGS)))
$(eval $(call gds,top,vrf_top,$(KIT_GDS) $(P)/final.gds,$(P)/views/vrf_partition.lef))

# the top's floorplan waits for the partition's views, so its stage list
# also needs them in place
$(T)/2_floorplan.odb: | $(P)/views/vrf_partition.lef

# partition views from the routed block: abstract and one timing model per
# corner, each corner in a session of its own. CI's floorplan check reads
# views of the placed block instead, since routing takes hours.
ifneq ($(filter ci ci-floorplan,$(MAKECMDGOALS)),)
VIEW_SOURCE ?= 8_detail_place
endif
VIEW_SOURCE ?= final

$(P)/stamps/views.hash: FORCE $(P)/stamps/$(VIEW_SOURCE).hash
	@$(call update_stamp,flow/views.tcl flow/load.tcl $(SETTINGS) flow/sdc/vrf_partition_func.sdc $(P)/stamps/$(VIEW_SOURCE).hash,$(VIEW_SOURCE))

$(P)/views/vrf_partition.lef: $(P)/stamps/views.hash | $(P)/$(VIEW_SOURCE).odb
	@mkdir -p $(P)/views $(P)/logs
	@echo "[vrf_partition] views"
	@for corner in SS TT FF; do \
	  DESIGN=vrf_partition BUILD_DIR=$(P) PARTITION_VIEWS=$(PARTITION_VIEWS) VIEW_CORNER=$$corner \
	  SDC=flow/sdc/vrf_partition_func.sdc INPUT=$(P)/$(VIEW_SOURCE).odb OUTPUT=$(P)/views \
	  timeout $(STAGE_TIMEOUT) $(OPENROAD) flow/views.tcl > $(P)/logs/views_$$corner.log 2>&1 \
	    || { tail -20 $(P)/logs/views_$$corner.log; exit 1; }; \
	done
	@touch $@

views-partition: $(P)/views/vrf_partition.lef
final-partition: views-partition

# reports at the placed stage
define reports
$(BUILD)/$(2)/stamps/report.hash: FORCE $(BUILD)/$(2)/stamps/8_detail_place.hash
	@$$(call update_stamp,flow/report.tcl flow/load.tcl $(SETTINGS) flow/sdc/$(2)_func.sdc $(BUILD)/$(2)/stamps/8_detail_place.hash,)

$(BUILD)/$(2)/reports/timing.txt: $(BUILD)/$(2)/stamps/report.hash | $(BUILD)/$(2)/8_detail_place.odb
	$$(call run_stage,$(1),$(2),9_report,$(BUILD)/$(2)/8_detail_place.odb,flow/report.tcl)

report-$(1): $(BUILD)/$(2)/reports/timing.txt
	@cat $(BUILD)/$(2)/reports/timing.txt $(BUILD)/$(2)/reports/design.txt
endef
$(eval $(call reports,partition,vrf_partition))
$(eval $(call reports,top,vrf_top))

place-partition: detail-place-partition report-partition
place-top: detail-place-top report-top

# CI: the partition through global placement and scan stitching, then the
# constraint, macro and supply checks
$(P)/stamps/ci_check.hash: FORCE $(P)/stamps/6_scan_stitch.hash
	@$(call update_stamp,flow/check.tcl flow/check_result.tcl flow/load.tcl $(SETTINGS) flow/sdc/vrf_partition_func.sdc $(P)/stamps/6_scan_stitch.hash,)

$(P)/reports/ci_check.txt: $(P)/stamps/ci_check.hash | $(P)/6_scan_stitch.odb
	$(call run_stage,partition,vrf_partition,ci_check,$(P)/6_scan_stitch.odb,flow/check.tcl)

ci-flow: $(P)/reports/ci_check.txt
	@cat $<

# sign-off of both levels, the partition first, since the top's levels
# check reads its verdict; a whole run takes hours, and the top is run even
# when the partition fails, so that both lists of misses are current
SIGNOFF_TIMEOUT ?= 36000
SIGNOFF_ARGS ?=
# make signoff signs off what is released: the frozen databases are built
# first, then ECO round 1 on them (mk/eco.mk), its two levels and their own
# checks; signoff-frozen signs off the frozen databases themselves
signoff: eco-signoff

signoff-frozen: final-partition final-top
	status=0; \
	timeout $(SIGNOFF_TIMEOUT) signoff run signoff/vrf_partition.toml --out $(BUILD)/signoff/vrf_partition $(SIGNOFF_ARGS) || status=1; \
	timeout $(SIGNOFF_TIMEOUT) signoff run signoff/vrf_top.toml --out $(BUILD)/signoff/vrf_top $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) power-density || status=1; \
	exit $$status

# own checks of what the sign-off tool does not judge
own-checks:
	status=0; \
	for target in scan-shift-partition scan-shift-top scan-enable-proof flat-timing target-checks xcheck; do \
	  $(MAKE) $$target || { echo "FAIL $$target"; status=1; }; \
	done; \
	exit $$status

# supply feed points of both levels' IR runs, from the top's power grid
power-sources: $(T)/3_pdn.odb
	DESIGN=vrf_top BUILD_DIR=$(T) PARTITION_VIEWS=$(PARTITION_VIEWS) SDC=flow/sdc/vrf_top_func.sdc \
	  INPUT=$(T)/3_pdn.odb OUTPUT=signoff $(OPENROAD) flow/power_sources.tcl > $(T)/logs/power_sources.log 2>&1 \
	  || { tail -20 $(T)/logs/power_sources.log; exit 1; }

clean-partition:
	rm -rf $(P)

clean-top:
	rm -rf $(T)

include mk/ci.mk
include mk/scan.mk
include mk/flat.mk
include mk/targets.mk
include mk/pin_order.mk
include mk/proof.mk
include mk/pictures.mk
include mk/handoff.mk
include mk/eco.mk
