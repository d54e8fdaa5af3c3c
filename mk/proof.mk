# scan enable proof on the final netlists of both levels
PROOF_DIR ?= $(BUILD)/proof
PROOF_TOP_NETLIST ?= $(BUILD)/vrf_top/final.v
PROOF_PARTITION_NETLIST ?= $(BUILD)/vrf_partition/final.v
PROOF_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
PROOF_LIBERTY ?= $(foreach flavour,LVT RVT,$(foreach family,AO INVBUF OA SIMPLE SEQ, \
  $(wildcard $(PROOF_LIB_DIR)/asap7sc7p5t_$(family)_$(flavour)_SS_nldm_*.lib*))) \
  $(PROOF_LIB_DIR)/fakeregfile_64x64.lib $(PROOF_LIB_DIR)/fakeram_256x128.lib
PROOF_TIMEOUT ?= 1800

.PHONY: scan-enable-proof

scan-enable-proof:
	@mkdir -p $(PROOF_DIR)
	timeout $(PROOF_TIMEOUT) $(PYTHON_EXE) tools/scan_enable_proof.py --top-netlist $(PROOF_TOP_NETLIST) \
	  --partition-netlist $(PROOF_PARTITION_NETLIST) --liberty $(PROOF_LIBERTY) \
	  --report $(PROOF_DIR)/scan_enable_proof.txt
