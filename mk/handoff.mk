# hand-off views of vrf_top for chip integration
HANDOFF_OUT ?= $(BUILD)/handoff
HANDOFF_LOGS = $(HANDOFF_OUT)/logs
HANDOFF_TOP_ODB ?= $(BUILD)/vrf_top/final.odb
HANDOFF_TOP_GDS ?= $(BUILD)/vrf_top/final.gds
HANDOFF_TOP_NETLIST ?= $(BUILD)/vrf_top/final.v
HANDOFF_TOP_SPEF ?= $(BUILD)/vrf_top/final.spef
HANDOFF_PARTITION_NETLIST ?= $(BUILD)/vrf_partition/final.v
HANDOFF_PARTITION_SPEF ?= $(BUILD)/vrf_partition/final.spef
HANDOFF_PARTITION_VIEWS ?= $(BUILD)/vrf_partition/views
HANDOFF_SDC_DIR ?= flow/sdc
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_CHECK_INPUTS ?= issue_valid lane1_result[17]
HANDOFF_CHECK_OUTPUTS ?= lane2_opa[5] ring_tx_data[3]
HANDOFF_TOLERANCE_PS ?= 1.0
HANDOFF_TOLERANCE_UM ?= 0.001
HANDOFF_TIMEOUT ?= 3600
HANDOFF_THREADS ?= 3
HANDOFF_OPENROAD := timeout $(HANDOFF_TIMEOUT) openroad -exit -no_init -threads 1
HANDOFF_STA := timeout $(HANDOFF_TIMEOUT) sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_FLAT = HANDOFF_TOP_NETLIST=$(HANDOFF_TOP_NETLIST) HANDOFF_PARTITION_NETLIST=$(HANDOFF_PARTITION_NETLIST) \
  HANDOFF_TOP_SPEF=$(HANDOFF_OUT)/vrf_top_$$corner.spef HANDOFF_PARTITION_SPEF=$(HANDOFF_OUT)/vrf_partition_$$corner.spef

.PHONY: handoff handoff-views handoff-gds handoff-lef handoff-netlists handoff-spef handoff-models handoff-sdc handoff-check

# the design is built first; the views themselves never rebuild it
handoff: final-partition final-top
	$(handoff_views)

handoff-views:
	$(handoff_views)

# one step after another, so that no more than the stated threads run
define handoff_views
	$(handoff_netlists)
	$(handoff_spef)
	$(handoff_gds)
	$(handoff_lef)
	$(handoff_sdc)
	$(handoff_models)
	$(handoff_check)
endef

# the final GDS already holds the partition's layout under each placed copy
define handoff_gds
	@mkdir -p $(HANDOFF_OUT)
	@echo "[handoff] gds"
	@cp $(HANDOFF_TOP_GDS) $(HANDOFF_OUT)/vrf_top.gds
endef

define handoff_netlists
	@mkdir -p $(HANDOFF_OUT)
	@echo "[handoff] netlists"
	@cp $(HANDOFF_TOP_NETLIST) $(HANDOFF_OUT)/vrf_top.v
	@cp $(HANDOFF_PARTITION_NETLIST) $(HANDOFF_OUT)/vrf_partition.v
endef

# ASAP7's extraction rules hold one RC corner, so each corner's file is
# the one final extraction of its level
define handoff_spef
	@mkdir -p $(HANDOFF_OUT)
	@echo "[handoff] spef"
	@for corner in $(HANDOFF_CORNERS); do \
	  cp $(HANDOFF_TOP_SPEF) $(HANDOFF_OUT)/vrf_top_$$corner.spef || exit 1; \
	  cp $(HANDOFF_PARTITION_SPEF) $(HANDOFF_OUT)/vrf_partition_$$corner.spef || exit 1; \
	done
endef

define handoff_lef
	@mkdir -p $(HANDOFF_OUT) $(HANDOFF_LOGS)
	@echo "[handoff] lef"
	@HANDOFF_TOP_ODB=$(HANDOFF_TOP_ODB) HANDOFF_OUT=$(HANDOFF_OUT)/vrf_top.lef \
	  $(HANDOFF_OPENROAD) flow/handoff_lef.tcl > $(HANDOFF_LOGS)/lef.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/lef.log; rm -f $(HANDOFF_OUT)/vrf_top.lef; exit 1; }
endef

define handoff_sdc
	@mkdir -p $(HANDOFF_OUT) $(HANDOFF_LOGS)
	@for mode in $(HANDOFF_MODES); do \
	  echo "[handoff] sdc $$mode"; \
	  HANDOFF_PARTITION_VIEWS=$(HANDOFF_PARTITION_VIEWS) HANDOFF_TOP_ODB=$(HANDOFF_TOP_ODB) \
	  HANDOFF_TOP_SPEF=$(HANDOFF_TOP_SPEF) HANDOFF_SDC=$(HANDOFF_SDC_DIR)/vrf_top_$$mode.sdc \
	  HANDOFF_OUT=$(HANDOFF_OUT)/vrf_top_$$mode.sdc \
	  $(HANDOFF_OPENROAD) flow/handoff_sdc.tcl > $(HANDOFF_LOGS)/sdc_$$mode.log 2>&1 \
	    || { tail -20 $(HANDOFF_LOGS)/sdc_$$mode.log; rm -f $(HANDOFF_OUT)/vrf_top_$$mode.sdc; exit 1; }; \
	done
endef

# timing models from the flat design, one corner per session
define handoff_models
	@mkdir -p $(HANDOFF_OUT) $(HANDOFF_LOGS)
	@for corner in $(HANDOFF_CORNERS); do \
	  echo "[handoff] model $$corner"; \
	  HANDOFF_CORNER=$$corner $(HANDOFF_FLAT) HANDOFF_SDC=$(HANDOFF_SDC_DIR)/vrf_top_func.sdc \
	  HANDOFF_OUT=$(HANDOFF_OUT)/vrf_top_$$corner.lib \
	  $(HANDOFF_STA) flow/handoff_model.tcl > $(HANDOFF_LOGS)/model_$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_LOGS)/model_$$corner.log; rm -f $(HANDOFF_OUT)/vrf_top_$$corner.lib; exit 1; }; \
	done
endef

# every session and the comparison run, so that each miss is listed; an
# earlier report is removed first, so that a failed run leaves none
define handoff_check
	@mkdir -p $(HANDOFF_LOGS)
	@rm -f $(HANDOFF_OUT)/handoff_check.txt $(HANDOFF_LOGS)/*.txt
	@echo "[handoff] check"
	@status=0; \
	HANDOFF_TOP_ODB=$(HANDOFF_TOP_ODB) HANDOFF_FIGURES=$(HANDOFF_LOGS)/layout.txt \
	  $(HANDOFF_OPENROAD) flow/handoff_check_layout.tcl > $(HANDOFF_LOGS)/check_layout.log 2>&1 || status=1; \
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_CORNER=$$corner $(HANDOFF_FLAT) HANDOFF_FIGURES=$(HANDOFF_LOGS)/flat_$$corner.txt \
	  HANDOFF_CHECK_INPUTS='$(HANDOFF_CHECK_INPUTS)' HANDOFF_CHECK_OUTPUTS='$(HANDOFF_CHECK_OUTPUTS)' \
	  $(HANDOFF_STA) flow/handoff_check_timing.tcl > $(HANDOFF_LOGS)/check_timing_$$corner.log 2>&1 || status=1; \
	done; \
	for mode in $(HANDOFF_MODES); do \
	  HANDOFF_PARTITION_VIEWS=$(HANDOFF_PARTITION_VIEWS) HANDOFF_TOP_NETLIST=$(HANDOFF_OUT)/vrf_top.v \
	  HANDOFF_SDC_FILE=$(HANDOFF_OUT)/vrf_top_$$mode.sdc HANDOFF_FIGURES=$(HANDOFF_LOGS)/sdc_$$mode.txt \
	  $(HANDOFF_STA) flow/handoff_check_sdc.tcl > $(HANDOFF_LOGS)/check_sdc_$$mode.log 2>&1 || status=1; \
	done; \
	$(PYTHON_EXE) tools/handoff_check.py --views $(HANDOFF_OUT) --work $(HANDOFF_LOGS) \
	  --flow-sdc $(HANDOFF_SDC_DIR) --top-gds $(HANDOFF_TOP_GDS) \
	  --top-netlist $(HANDOFF_TOP_NETLIST) --partition-netlist $(HANDOFF_PARTITION_NETLIST) \
	  --top-spef $(HANDOFF_TOP_SPEF) --partition-spef $(HANDOFF_PARTITION_SPEF) \
	  --tolerance-ps $(HANDOFF_TOLERANCE_PS) --tolerance-um $(HANDOFF_TOLERANCE_UM) \
	  --report $(HANDOFF_OUT)/handoff_check.txt || status=1; \
	if [ $$status -ne 0 ]; then echo "FAIL: hand-off views check, see $(HANDOFF_OUT)/handoff_check.txt and $(HANDOFF_LOGS)"; fi; \
	exit $$status
endef

handoff-gds:
	$(handoff_gds)

handoff-netlists:
	$(handoff_netlists)

handoff-spef:
	$(handoff_spef)

handoff-lef:
	$(handoff_lef)

handoff-sdc:
	$(handoff_sdc)

handoff-models:
	$(handoff_models)

handoff-check:
	$(handoff_check)
