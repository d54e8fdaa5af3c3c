# floorplan pictures of both levels from the final databases
BUILD ?= build
PICTURES_PARTITION_ODB ?= $(BUILD)/vrf_partition/final.odb
PICTURES_TOP_ODB ?= $(BUILD)/vrf_top/final.odb
PICTURES_DIR ?= $(BUILD)/pictures
PICTURES_TIMEOUT ?= 600
PICTURES_OPENROAD := openroad -exit -no_init -threads 1

.PHONY: pictures pictures-partition pictures-top

pictures: pictures-partition pictures-top

# The databases are read as they are and never made here, since naming them
# as prerequisites would start the flow whenever a stage stamp is stale.
# Drawing takes seconds, so both pictures are drawn on every call.
define picture
pictures-$(1):
	@test -f $(2) || { echo "no database $(2)"; exit 1; }
	@mkdir -p $(PICTURES_DIR)
	@rm -f $(PICTURES_DIR)/floorplan_$(1).png $(PICTURES_DIR)/floorplan_$(1)_full.png
	QT_QPA_PLATFORM=offscreen INPUT=$(2) OUTPUT=$(PICTURES_DIR)/floorplan_$(1)_full.png \
	  timeout $(PICTURES_TIMEOUT) $(PICTURES_OPENROAD) flow/floorplan_picture.tcl > $(PICTURES_DIR)/floorplan_$(1).log 2>&1 \
	  || { tail -20 $(PICTURES_DIR)/floorplan_$(1).log; exit 1; }
	convert $(PICTURES_DIR)/floorplan_$(1)_full.png -resize 800x -colors 64 $(PICTURES_DIR)/floorplan_$(1).png
endef
$(eval $(call picture,partition,$(PICTURES_PARTITION_ODB)))
$(eval $(call picture,top,$(PICTURES_TOP_ODB)))

# power density of both levels from the sign-off runs' per-instance power
POWER_DENSITY_SIGNOFF ?= $(BUILD)/signoff
POWER_DENSITY_TITLE ?= sign-off power

.PHONY: power-density
power-density:
	@for level in vrf_partition vrf_top; do \
	  test -f $(POWER_DENSITY_SIGNOFF)/$$level/power/instances.tsv || { echo "no sign-off power of $$level in $(POWER_DENSITY_SIGNOFF)"; exit 1; }; \
	done
	@mkdir -p $(PICTURES_DIR)
	@for level in vrf_partition vrf_top; do \
	  INPUT=$(POWER_DENSITY_SIGNOFF)/$$level/layout/final.odb OUTPUT=$(PICTURES_DIR)/$$level.geometry.tsv \
	    timeout $(PICTURES_TIMEOUT) $(PICTURES_OPENROAD) flow/power_density.tcl > $(PICTURES_DIR)/power_density_$$level.log 2>&1 \
	    || { tail -20 $(PICTURES_DIR)/power_density_$$level.log; exit 1; }; \
	done
	$(PYTHON_EXE) tools/power_density.py --geometry $(PICTURES_DIR)/vrf_partition.geometry.tsv \
	  --power $(POWER_DENSITY_SIGNOFF)/vrf_partition/power/instances.tsv --config signoff/vrf_partition.toml \
	  --report $(POWER_DENSITY_SIGNOFF)/vrf_partition/report.json --bin 2 --pixels 600 \
	  --title "vrf_partition, $(POWER_DENSITY_TITLE)" \
	  --png $(PICTURES_DIR)/power_density_partition.png --summary $(PICTURES_DIR)/power_density_partition.txt
	$(PYTHON_EXE) tools/power_density.py --geometry $(PICTURES_DIR)/vrf_top.geometry.tsv \
	  --power $(POWER_DENSITY_SIGNOFF)/vrf_top/power/instances.tsv --config signoff/vrf_top.toml \
	  --block vrf_partition=$(PICTURES_DIR)/vrf_partition.geometry.tsv,$(POWER_DENSITY_SIGNOFF)/vrf_partition/power/instances.tsv,$(POWER_DENSITY_SIGNOFF)/vrf_partition/report.json,signoff/vrf_partition.toml \
	  --report $(POWER_DENSITY_SIGNOFF)/vrf_top/report.json --bin 4 --pixels 1000 \
	  --title "vrf_top, $(POWER_DENSITY_TITLE)" \
	  --png $(PICTURES_DIR)/power_density_top.png --summary $(PICTURES_DIR)/power_density_top.txt
