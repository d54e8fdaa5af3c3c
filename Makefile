SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
export TMPDIR := /tmp
# the layout picture is drawn without a display
export QT_QPA_PLATFORM := offscreen

BUILD := build
RTL_DIR ?= rtl
STAGE_TIMEOUT ?= 3600

OPENROAD := openroad -exit -no_init -threads 8
YOSYS := yosys
SETTINGS := $(sort $(wildcard flow/settings/*.tcl))
RTL_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
VERSIONS := $(BUILD)/tool_versions.txt
PARTITION_VIEWS := $(BUILD)/vrf_partition/views

.PHONY: all place-partition place-top ci-flow clean-partition clean-top FORCE
all: place-partition place-top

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

# top, with the partition read as a block from its placed views
T := $(BUILD)/vrf_top
$(eval $(call level,top,vrf_top))
$(eval $(call stage,top,vrf_top,2_floorplan,$(T)/1_synth.v,flow/floorplan_top.tcl,floorplan,$(P)/stamps/views.hash))
$(eval $(call stage,top,vrf_top,3_pdn,$(T)/2_floorplan.odb,flow/pdn_top.tcl,pdn))
$(eval $(call stage,top,vrf_top,4_scan_swap,$(T)/3_pdn.odb,flow/scan_swap.tcl,scan-swap))
$(eval $(call stage,top,vrf_top,5_global_place,$(T)/4_scan_swap.odb,flow/global_place.tcl,global-place))
$(eval $(call stage,top,vrf_top,6_scan_stitch,$(T)/5_global_place.odb,flow/scan_stitch.tcl,scan-stitch))
$(eval $(call stage,top,vrf_top,7_resize,$(T)/6_scan_stitch.odb,flow/resize.tcl,resize))
$(eval $(call stage,top,vrf_top,8_detail_place,$(T)/7_resize.odb,flow/detail_place.tcl,detail-place))

# the top's floorplan waits for the partition's views, so its stage list
# also needs them in place
$(T)/2_floorplan.odb: | $(P)/views/vrf_partition.lef

# partition views: abstract and one timing model per corner, each corner in
# a session of its own
$(P)/stamps/views.hash: FORCE $(P)/stamps/8_detail_place.hash
	@$(call update_stamp,flow/views.tcl flow/load.tcl $(SETTINGS) flow/sdc/vrf_partition_func.sdc $(P)/stamps/8_detail_place.hash,)

$(P)/views/vrf_partition.lef: $(P)/stamps/views.hash | $(P)/8_detail_place.odb
	@mkdir -p $(P)/views $(P)/logs
	@echo "[vrf_partition] views"
	@for corner in SS TT FF; do \
	  DESIGN=vrf_partition BUILD_DIR=$(P) PARTITION_VIEWS=$(PARTITION_VIEWS) VIEW_CORNER=$$corner \
	  SDC=flow/sdc/vrf_partition_func.sdc INPUT=$(P)/8_detail_place.odb OUTPUT=$(P)/views \
	  timeout $(STAGE_TIMEOUT) $(OPENROAD) flow/views.tcl > $(P)/logs/views_$$corner.log 2>&1 \
	    || { tail -20 $(P)/logs/views_$$corner.log; exit 1; }; \
	done
	@touch $@

views-partition: $(P)/views/vrf_partition.lef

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
	@$(call update_stamp,flow/check.tcl flow/load.tcl $(SETTINGS) flow/sdc/vrf_partition_func.sdc $(P)/stamps/6_scan_stitch.hash,)

$(P)/reports/ci_check.txt: $(P)/stamps/ci_check.hash | $(P)/6_scan_stitch.odb
	$(call run_stage,partition,vrf_partition,ci_check,$(P)/6_scan_stitch.odb,flow/check.tcl)

ci-flow: $(P)/reports/ci_check.txt
	@cat $<

clean-partition:
	rm -rf $(P)

clean-top:
	rm -rf $(T)

include mk/ci.mk
