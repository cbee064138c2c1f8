# Layout pictures
# Included at the end of the main Makefile

# Routing layers of each level's upper-layer picture
PICTURE_LAYERS_hsw_partition := M4 M5
PICTURE_LAYERS_hsw_top := M6 M7 M8 M9

# Folder of the pictures, the level's reports unless named
PICTURES_DIR ?=

# Placed cells by unit and the upper routing layers, from the final
# database of a level as it stands, without running any stage
.PHONY: pictures pictures-%
pictures: pictures-$(LEVEL)

pictures-%:
	@echo "$*: pictures from $(BUILD)/$*/6_final.odb into $(or $(PICTURES_DIR),$(BUILD)/$*/reports)"
	env LEVEL=$* BUILD_DIR=$(BUILD)/$* DESIGN_JSON=$(call design_json,$*) \
	  PICTURES_DIR=$(or $(PICTURES_DIR),$(BUILD)/$*/reports) UPPER_LAYERS="$(PICTURE_LAYERS_$*)" \
	  $(OPENROAD_PYTHON) flow/scripts/layout_picture.py
