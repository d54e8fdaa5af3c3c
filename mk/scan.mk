# scan shift simulation of the gate-level netlists
SCAN_PARTITION_NETLIST ?= $(BUILD)/vrf_partition/final.v
SCAN_TOP_NETLIST ?= $(BUILD)/vrf_top/final.v
SCAN_PARTITION_CHAINS ?= $(BUILD)/vrf_partition/reports/scan_chains.txt
SCAN_TOP_CHAINS ?= $(BUILD)/vrf_top/reports/scan_chains.txt
SCAN_TIMEOUT ?= 3600
SCAN_OUT ?= $(BUILD)/scan

.PHONY: scan-shift-partition scan-shift-top

scan-shift-partition:
	timeout $(SCAN_TIMEOUT) $(PYTHON_EXE) tests/scan/scan_shift.py --design vrf_partition \
	  --netlist $(SCAN_PARTITION_NETLIST) --chains $(SCAN_PARTITION_CHAINS) --out $(SCAN_OUT)/vrf_partition

# the top's netlist holds the partitions as instances, so the partition's
# netlist and chain report come along
scan-shift-top:
	timeout $(SCAN_TIMEOUT) $(PYTHON_EXE) tests/scan/scan_shift.py --design vrf_top \
	  --netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_PARTITION_NETLIST) \
	  --chains $(SCAN_TOP_CHAINS) --partition-chains $(SCAN_PARTITION_CHAINS) --out $(SCAN_OUT)/vrf_top
