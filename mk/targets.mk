# design targets that the sign-off tool does not judge
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PYTHON_EXE ?= python3
PARTITION_VIEWS ?= $(BUILD)/vrf_partition/views

TARGETS_PARTITION_ODB ?= $(BUILD)/vrf_partition/final.odb
TARGETS_TOP_ODB ?= $(BUILD)/vrf_top/final.odb
TARGETS_TOP_SPEF ?= $(dir $(TARGETS_TOP_ODB))final.spef
TARGETS_LATENCY ?= $(PARTITION_VIEWS)/vrf_partition_latency_SS.tcl
TARGETS_PARTITION_SIGNOFF ?= $(BUILD)/signoff/vrf_partition/report.json
TARGETS_TOP_SIGNOFF ?= $(BUILD)/signoff/vrf_top/report.json
TARGETS_FLOORPLAN_REPORT ?= $(BUILD)/checks/partition_floorplan.txt
TARGETS_DIR ?= $(BUILD)/targets
TARGETS_TIMEOUT ?= 3600
# a layout with the sensor path gives its settings here
SENSOR_PATH ?=
TARGETS_OPENROAD := openroad -exit -no_init -threads 2

.PHONY: target-checks

# both sessions and the report check always run, so that every miss is
# listed; a build without the floorplan check's report gets it first, for
# the starting utilization
target-checks:
	@mkdir -p $(TARGETS_DIR)
	@rm -f $(TARGETS_DIR)/partition.txt $(TARGETS_DIR)/top.txt $(TARGETS_DIR)/targets.txt
	@status=0; \
	if [ ! -f $(TARGETS_FLOORPLAN_REPORT) ]; then \
	  mkdir -p $(dir $(TARGETS_FLOORPLAN_REPORT)); \
	  DESIGN=vrf_partition BUILD_DIR=$(BUILD)/vrf_partition PARTITION_VIEWS=$(PARTITION_VIEWS) \
	    SDC=flow/sdc/vrf_partition_func.sdc INPUT=$(BUILD)/vrf_partition/4_scan_swap.odb \
	    OUTPUT=$(TARGETS_FLOORPLAN_REPORT) CHECK_STAGE=floorplan \
	    timeout $(TARGETS_TIMEOUT) $(TARGETS_OPENROAD) flow/check_floorplan.tcl > $(TARGETS_DIR)/floorplan.log 2>&1 || status=1; \
	fi; \
	DESIGN=vrf_partition BUILD_DIR=$(BUILD)/vrf_partition PARTITION_VIEWS=$(PARTITION_VIEWS) \
	  SDC=flow/sdc/vrf_partition_func.sdc INPUT=$(TARGETS_PARTITION_ODB) OUTPUT=$(TARGETS_DIR)/partition.txt \
	  timeout $(TARGETS_TIMEOUT) $(TARGETS_OPENROAD) flow/check_targets.tcl > $(TARGETS_DIR)/partition.log 2>&1 || status=1; \
	DESIGN=vrf_top BUILD_DIR=$(BUILD)/vrf_top PARTITION_VIEWS=$(PARTITION_VIEWS) \
	  SDC=flow/sdc/vrf_top_func.sdc INPUT=$(TARGETS_TOP_ODB) OUTPUT=$(TARGETS_DIR)/top.txt \
	  TOP_SPEF=$(TARGETS_TOP_SPEF) PARTITION_LATENCY=$(TARGETS_LATENCY) $(if $(SENSOR_PATH),SENSOR_PATH=$(SENSOR_PATH)) \
	  timeout $(TARGETS_TIMEOUT) $(TARGETS_OPENROAD) flow/check_targets.tcl > $(TARGETS_DIR)/top.log 2>&1 || status=1; \
	$(PYTHON_EXE) tools/check_targets.py --partition-figures $(TARGETS_DIR)/partition.txt \
	  --top-figures $(TARGETS_DIR)/top.txt --floorplan-report $(TARGETS_FLOORPLAN_REPORT) \
	  --partition-signoff $(TARGETS_PARTITION_SIGNOFF) --top-signoff $(TARGETS_TOP_SIGNOFF) \
	  --out $(TARGETS_DIR)/targets.txt || status=1; \
	exit $$status
