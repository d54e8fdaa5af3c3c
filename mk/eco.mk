# ECO round 1 on the released databases: the parity clear handshake in
# the partition, and the sensor path at the top. The frozen RTL, benches
# and scripts build the released databases as before; the patches in eco/
# are applied to a copy of the sources, and the round's scripts take the
# released databases from there.
ECO := $(BUILD)/eco
ECO_SOURCES := $(ECO)/src
EP := $(ECO)/vrf_partition
ET := $(ECO)/vrf_top
ECO_PATCHES = $(sort $(wildcard eco/rtl/*.patch eco/tb/*.patch))
ECO_SOURCE_FILES = $(RTL_FILES) $(sort $(wildcard tb/*.sv))

.PHONY: eco-sources eco-partition eco-top eco eco-signoff eco-own-checks eco-handoff eco-pictures

# patched copies of the RTL and the benches; the netlist follows the RTL
# and its patches alone
$(ECO)/stamps/sources.hash: FORCE
	@$(call update_stamp,$(ECO_SOURCE_FILES) $(ECO_PATCHES),$(ECO_PATCHES))

$(ECO)/stamps/rtl.hash: FORCE
	@$(call update_stamp,$(RTL_FILES) $(sort $(wildcard eco/rtl/*.patch)),)

$(ECO_SOURCES)/patched: $(ECO)/stamps/sources.hash
	@echo "[eco] sources"
	@rm -rf $(ECO_SOURCES)
	@mkdir -p $(ECO_SOURCES)
	@cp -r rtl tb $(ECO_SOURCES)/
	@for patch in $(ECO_PATCHES); do \
	  patch -s -p1 -d $(ECO_SOURCES) --no-backup-if-mismatch < $$patch || { echo "patch $$patch does not apply"; exit 1; }; \
	done
	@touch $@

eco-sources: $(ECO_SOURCES)/patched

# partition netlist from the patched RTL
$(EP)/stamps/1_synth.hash: FORCE $(VERSIONS) $(ECO)/stamps/rtl.hash
	@$(call update_stamp,flow/synth.tcl flow/settings/platform.tcl flow/settings/synth.tcl $(VERSIONS) $(ECO)/stamps/rtl.hash,)

$(EP)/1_synth.v: $(EP)/stamps/1_synth.hash | $(ECO_SOURCES)/patched
	@mkdir -p $(EP)/logs
	@echo "[eco vrf_partition] 1_synth"
	@DESIGN=vrf_partition BUILD_DIR=$(EP) RTL_DIR=$(ECO_SOURCES)/rtl \
	timeout $(STAGE_TIMEOUT) $(YOSYS) -c flow/synth.tcl > $(EP)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(EP)/logs/1_synth.log; rm -f $@; exit 1; }

# the cones of the registers whose next state the patch changes
ECO_REGISTERS := u_ring_node.parity_clear_reg u_ring_node.clear_pending_reg \
  u_ring_node.parity_seen_reg u_ring_node.parity_seen_index[*]_reg

$(EP)/stamps/cone.hash: FORCE $(EP)/stamps/1_synth.hash
	@$(call update_stamp,eco/cone.py $(EP)/stamps/1_synth.hash,$(ECO_REGISTERS))

$(EP)/cone.tcl: $(EP)/stamps/cone.hash | $(EP)/1_synth.v
	@echo "[eco vrf_partition] cone"
	@$(PYTHON_EXE) eco/cone.py --netlist $(EP)/1_synth.v --module vrf_partition \
	  --registers $(ECO_REGISTERS) --prefix eco1 --out $@ > $(EP)/logs/cone.log 2>&1 \
	  || { cat $(EP)/logs/cone.log; rm -f $@; exit 1; }

# one stage of the round: directory, design, stage, input database, its
# stamp, script, extra inputs, extra environment
define eco_stage
$(1)/stamps/$(3).hash: FORCE $(5) $(7)
	@$$(call update_stamp,$(6) flow/load.tcl $(SETTINGS) $(LATE_SETTINGS) flow/sdc/$(2)_func.sdc $(5) $(7),$(8))

$(1)/$(3).odb: $(1)/stamps/$(3).hash | $(4)
	@mkdir -p $(1)/logs
	@echo "[eco $(2)] $(3)"
	@start=$$$$(date +%s); \
	DESIGN=$(2) BUILD_DIR=$(1) PARTITION_VIEWS=$(EP)/views $(8) \
	SDC=flow/sdc/$(2)_func.sdc INPUT=$(4) OUTPUT=$$@ \
	timeout $(STAGE_TIMEOUT) $(OPENROAD) $(6) > $(1)/logs/$(3).log 2>&1 \
	  || { tail -20 $(1)/logs/$(3).log; rm -f $$@; exit 1; }; \
	echo $$$$(( $$$$(date +%s) - start )) > $(1)/logs/$(3).seconds
endef

# partition: the patch, then the flow's own extraction and fill
$(eval $(call eco_stage,$(EP),vrf_partition,1_patch,$(P)/final.odb,$(P)/stamps/final.hash,eco/partition_patch.tcl,$(EP)/stamps/cone.hash $(P)/reports/scan_chains.txt,ECO_CONE=$(EP)/cone.tcl ECO_PREFIX=eco1 ECO_CHAINS=$(P)/reports/scan_chains.txt))
$(eval $(call eco_stage,$(EP),vrf_partition,2_extract,$(EP)/1_patch.odb,$(EP)/stamps/1_patch.hash,flow/extract.tcl))
$(eval $(call eco_stage,$(EP),vrf_partition,3_fill,$(EP)/2_extract.odb,$(EP)/stamps/2_extract.hash,flow/fill.tcl))
$(eval $(call eco_stage,$(EP),vrf_partition,final,$(EP)/3_fill.odb,$(EP)/stamps/3_fill.hash,flow/final.tcl))

$(EP)/1_patch.odb: | $(EP)/cone.tcl

# GDS of a round's level: directory, design, GDS to merge, extra LEFs
define eco_gds
$(1)/final.gds: $(1)/stamps/final.hash $(3) | $(1)/final.odb
	@echo "[eco $(2)] gds"
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT_DIR)/KLayout/asap7.lyt \
	  --output $(1)/klayout.lyt --lef-files $(abspath $(KIT_LEFS) $(4)) \
	  --reference-dir $(abspath $(1)) > $(1)/logs/gds.log 2>&1
	@GDS_ALLOW_EMPTY='fake.*' timeout $(STAGE_TIMEOUT) klayout -zz -rd design_name=$(2) \
	  -rd in_def=$(1)/final.def -rd in_files="$(3)" -rd seal_file="" -rd layer_map="" \
	  -rd out_file=$(1)/final.gds -rd tech_file=$(1)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(1)/logs/gds.log 2>&1 \
	  || { tail -20 $(1)/logs/gds.log; rm -f $$@; exit 1; }
endef
$(eval $(call eco_gds,$(EP),vrf_partition,$(KIT_GDS)))

# the partition's views from its ECO database, a corner a session
$(EP)/stamps/views.hash: FORCE $(EP)/stamps/final.hash
	@$(call update_stamp,flow/views.tcl flow/load.tcl $(SETTINGS) flow/sdc/vrf_partition_func.sdc $(EP)/stamps/final.hash,)

$(EP)/views/vrf_partition.lef: $(EP)/stamps/views.hash | $(EP)/final.odb
	@mkdir -p $(EP)/views $(EP)/logs
	@echo "[eco vrf_partition] views"
	@for corner in SS TT FF; do \
	  DESIGN=vrf_partition BUILD_DIR=$(EP) PARTITION_VIEWS=$(EP)/views VIEW_CORNER=$$corner \
	  SDC=flow/sdc/vrf_partition_func.sdc INPUT=$(EP)/final.odb OUTPUT=$(EP)/views \
	  timeout $(STAGE_TIMEOUT) $(OPENROAD) flow/views.tcl > $(EP)/logs/views_$$corner.log 2>&1 \
	    || { tail -20 $(EP)/logs/views_$$corner.log; exit 1; }; \
	done
	@touch $@

eco-partition: $(EP)/final.gds $(EP)/views/vrf_partition.lef

# top: the sensor path and the new partition views, then the flow's own
# extraction and fill. The flow's repair round is left out at both levels:
# on a database read back from its final stage its first setup repair
# stops with RSZ-0074 (no complete global route for an untouched net), and
# the extraction after each patch shows setup and hold met at both corners.
$(eval $(call eco_stage,$(ET),vrf_top,1_patch,$(T)/final.odb,$(T)/stamps/final.hash,eco/top_patch.tcl,$(EP)/stamps/views.hash flow/settings/floorplan.tcl))
$(eval $(call eco_stage,$(ET),vrf_top,2_extract,$(ET)/1_patch.odb,$(ET)/stamps/1_patch.hash,flow/extract.tcl))
$(eval $(call eco_stage,$(ET),vrf_top,3_fill,$(ET)/2_extract.odb,$(ET)/stamps/2_extract.hash,flow/fill.tcl))
$(eval $(call eco_stage,$(ET),vrf_top,final,$(ET)/3_fill.odb,$(ET)/stamps/3_fill.hash,flow/final.tcl))

$(ET)/1_patch.odb: | $(EP)/views/vrf_partition.lef

$(eval $(call eco_gds,$(ET),vrf_top,$(KIT_GDS) $(EP)/final.gds,$(EP)/views/vrf_partition.lef))

eco-top: $(ET)/final.gds

eco: eco-partition eco-top

# continuous integration of the round: its patched sources, benches,
# coverage, mutants and four-state check. The round's early checks are the
# frozen levels' own: its synthesized netlist has no scan chains, so the
# scan inputs' setup exception would match no path there, and its placed
# databases need the whole flow.
.PHONY: ci-eco ci-bench-eco-partition ci-bench-eco-top xcheck-eco

ci-eco: ci-bench-eco-partition ci-bench-eco-top xcheck-eco

ci-bench-eco-partition: eco-sources
	signoff run signoff/eco/vrf_partition.toml --only $(CI_CHECKS_PARTITION) --out $(SIGNOFF_OUT)/ci_eco_partition

ci-bench-eco-top: eco-sources
	signoff run signoff/eco/vrf_top.toml --only $(CI_CHECKS_TOP) --out $(SIGNOFF_OUT)/ci_eco_top

# four-state check on the patched RTL
xcheck-eco: eco-sources
	RTL_DIR=$(ECO_SOURCES)/rtl OUT=$(ECO)/xcheck bash tests/xcheck/run.sh

# the own checks of the round's layout, the same scripts on its databases
ECO_CHECK_VARIABLES := SCAN_OUT=$(ECO)/scan SCAN_PARTITION_NETLIST=$(EP)/final.v \
  SCAN_PARTITION_CHAINS=$(EP)/reports/scan_chains.txt SCAN_TOP_NETLIST=$(ET)/final.v \
  PROOF_DIR=$(ECO)/proof PROOF_TOP_NETLIST=$(ET)/final.v PROOF_PARTITION_NETLIST=$(EP)/final.v \
  FLAT_DIR=$(ECO)/flat FLAT_TOP_NETLIST=$(ET)/final.v FLAT_TOP_SPEF=$(ET)/final.spef \
  FLAT_PARTITION_NETLIST=$(EP)/final.v FLAT_PARTITION_SPEF=$(EP)/final.spef \
  TARGETS_DIR=$(ECO)/targets TARGETS_PARTITION_ODB=$(EP)/final.odb TARGETS_TOP_ODB=$(ET)/final.odb \
  PARTITION_VIEWS=$(EP)/views TARGETS_LATENCY=$(EP)/views/vrf_partition_latency_SS.tcl \
  TARGETS_PARTITION_SIGNOFF=$(BUILD)/signoff/eco/vrf_partition/report.json \
  TARGETS_TOP_SIGNOFF=$(BUILD)/signoff/eco/vrf_top/report.json SENSOR_PATH=$(abspath eco/settings.tcl)

eco-own-checks:
	status=0; \
	for target in scan-shift-partition scan-shift-top scan-enable-proof flat-timing target-checks; do \
	  $(MAKE) $$target $(ECO_CHECK_VARIABLES) || { echo "FAIL $$target"; status=1; }; \
	done; \
	$(MAKE) xcheck-eco || { echo "FAIL xcheck-eco"; status=1; }; \
	exit $$status

# sign-off of the round's levels, the partition first, then its own checks
# and power density maps
eco-signoff: eco
	status=0; \
	timeout $(SIGNOFF_TIMEOUT) signoff run signoff/eco/vrf_partition.toml --out $(BUILD)/signoff/eco/vrf_partition $(SIGNOFF_ARGS) || status=1; \
	timeout $(SIGNOFF_TIMEOUT) signoff run signoff/eco/vrf_top.toml --out $(BUILD)/signoff/eco/vrf_top $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) eco-own-checks || status=1; \
	$(MAKE) power-density POWER_DENSITY_SIGNOFF=$(BUILD)/signoff/eco PICTURES_DIR=$(ECO)/pictures || status=1; \
	exit $$status

# hand-off views of the round's layout
ECO_HANDOFF_VARIABLES := HANDOFF_OUT=$(ECO)/handoff HANDOFF_TOP_ODB=$(ET)/final.odb HANDOFF_TOP_GDS=$(ET)/final.gds \
  HANDOFF_TOP_NETLIST=$(ET)/final.v HANDOFF_TOP_SPEF=$(ET)/final.spef HANDOFF_PARTITION_NETLIST=$(EP)/final.v \
  HANDOFF_PARTITION_SPEF=$(EP)/final.spef HANDOFF_PARTITION_VIEWS=$(EP)/views

eco-handoff: eco
	$(MAKE) handoff-views $(ECO_HANDOFF_VARIABLES)

eco-pictures:
	$(MAKE) pictures PICTURES_PARTITION_ODB=$(EP)/final.odb PICTURES_TOP_ODB=$(ET)/final.odb PICTURES_DIR=$(ECO)/pictures

# the round's benches on the released RTL: the parity runs, which hold the
# clear sweep, must fail there and every other run must pass
ECO_RELEASED := $(ECO)/released
.PHONY: eco-bench-released
eco-bench-released: eco-sources
	@mkdir -p $(ECO_RELEASED)
	@status=0; \
	for level in vrf_partition vrf_top; do \
	  sed 's|build/eco/src/rtl/|rtl/|' eco/$$level.json > $(ECO_RELEASED)/$$level.json; \
	  sed 's|^design = "eco/'$$level'.json"|design = "$(ECO_RELEASED)/'$$level'.json"|' signoff/eco/$$level.toml > $(ECO_RELEASED)/$$level.toml; \
	  grep -q '^design = "$(ECO_RELEASED)/' $(ECO_RELEASED)/$$level.toml || { echo "no design line in signoff/eco/$$level.toml"; exit 1; }; \
	  signoff run $(ECO_RELEASED)/$$level.toml --only bench --out $(ECO_RELEASED)/signoff_$$level > $(ECO_RELEASED)/$$level.log 2>&1; \
	done; \
	$(PYTHON_EXE) tools/expect_bench_misses.py --report $(ECO_RELEASED)/signoff_vrf_partition/report.json \
	  --runs test=parity,seed=5 || status=1; \
	$(PYTHON_EXE) tools/expect_bench_misses.py --report $(ECO_RELEASED)/signoff_vrf_top/report.json \
	  --runs test=parity,seed=1 test=parity,seed=2 || status=1; \
	exit $$status
