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
