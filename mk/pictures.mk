# LAYOUT PICTURES
# OpenROAD draws the final DEF of each level; runs/ keeps the copies that the README shows.
PICTURE_WIDTH := 600
picture_lefs = $(TECH_LEF) $(CELL_LEFS) $($(1)_MACRO_LEFS)

$(foreach block,$(BLOCKS),$(eval \
$(BUILD)/$(block)_layout.png: $(BUILD)/$(block)/final/$(block).def scripts/layout_picture.tcl ; \
	PICTURE_DEF=$$< PICTURE_PNG=$$@ PICTURE_WIDTH=$(PICTURE_WIDTH) \
	PICTURE_LEFS="$$(call picture_lefs,$(block))" QT_QPA_PLATFORM=offscreen \
	openroad -threads 2 -no_splash -exit scripts/layout_picture.tcl > $(BUILD)/$(block)_layout.log 2>&1))

pictures: $(foreach block,$(BLOCKS),$(BUILD)/$(block)_layout.png)
	cp $^ runs/

.PHONY: pictures
