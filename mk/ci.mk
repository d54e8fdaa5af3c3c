# continuous integration: benches, mutants and the flow through placement
SIGNOFF_OUT := $(BUILD)/signoff
CI_CHECKS_PARTITION ?= lock,design,bench,coverage,mutants
CI_CHECKS_TOP ?= lock,design,bench,coverage,mutants
CHECK_ENV = BUILD_DIR=$(BUILD)/$(1) PARTITION_VIEWS=$(PARTITION_VIEWS) SDC=flow/sdc/$(1)_func.sdc

.PHONY: ci ci-bench-partition ci-bench-top ci-early-partition ci-early-top ci-floorplan xcheck

ci: ci-bench-partition ci-bench-top xcheck ci-flow ci-floorplan ci-early-partition ci-early-top ci-eco

ci-bench-partition:
	signoff run signoff/vrf_partition.toml --only $(CI_CHECKS_PARTITION) --out $(SIGNOFF_OUT)/ci_partition

ci-bench-top:
	signoff run signoff/vrf_top.toml --only $(CI_CHECKS_TOP) --out $(SIGNOFF_OUT)/ci_top

# placement-stage constraints and taps at each level
ci-early-partition: $(P)/6_scan_stitch.odb
	signoff run signoff/vrf_partition.toml --early $(P)/6_scan_stitch.odb

ci-early-top: $(T)/1_synth.v
	signoff run signoff/vrf_top.toml --early $(T)/1_synth.v

# floorplan and scan targets: outline, utilization, macros and pins before
# placement, chains after stitching, keep-out and partition placement at the top
ci-floorplan: $(P)/4_scan_swap.odb $(P)/6_scan_stitch.odb $(T)/2_floorplan.odb
	@mkdir -p $(BUILD)/checks
	DESIGN=vrf_partition $(call CHECK_ENV,vrf_partition) INPUT=$(P)/4_scan_swap.odb OUTPUT=$(BUILD)/checks/partition_floorplan.txt \
	  CHECK_STAGE=floorplan $(OPENROAD) flow/check_floorplan.tcl > $(BUILD)/checks/partition_floorplan.log 2>&1 \
	  || { grep -E '^FAIL|Error' $(BUILD)/checks/partition_floorplan.log; exit 1; }
	DESIGN=vrf_partition $(call CHECK_ENV,vrf_partition) INPUT=$(P)/6_scan_stitch.odb OUTPUT=$(BUILD)/checks/partition_placed.txt \
	  CHECK_STAGE=placed $(OPENROAD) flow/check_floorplan.tcl > $(BUILD)/checks/partition_placed.log 2>&1 \
	  || { grep -E '^FAIL|Error' $(BUILD)/checks/partition_placed.log; exit 1; }
	DESIGN=vrf_top $(call CHECK_ENV,vrf_top) INPUT=$(T)/2_floorplan.odb OUTPUT=$(BUILD)/checks/top_floorplan.txt \
	  CHECK_STAGE=floorplan $(OPENROAD) flow/check_floorplan.tcl > $(BUILD)/checks/top_floorplan.log 2>&1 \
	  || { grep -E '^FAIL|Error' $(BUILD)/checks/top_floorplan.log; exit 1; }
	@cat $(BUILD)/checks/partition_floorplan.txt $(BUILD)/checks/partition_placed.txt $(BUILD)/checks/top_floorplan.txt

# four-state simulation: no control output of the top is unknown after reset
xcheck:
	bash tests/xcheck/run.sh
