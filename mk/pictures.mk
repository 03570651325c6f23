# LAYOUT PICTURES
# Each level is drawn from its final DEF without fill, decap and tap cells or wiring, its cells
# coloured by unit (top) or by PE (tile). runs/ keeps the copies that the README shows.
PICTURE_DIR := $(BUILD)/pictures
mac_tile_PICTURE := --colour-by pe --width 1000
mac_engine_PICTURE := --colour-by unit --width 1200

define picture_rule
$(PICTURE_DIR)/$(1)_layout.png: $(BUILD)/$(1)/final/$(1).def $($(1)_MACRO_LEFS) scripts/layout_picture.py
	@mkdir -p $$(@D)
	$(PYTHON) scripts/layout_picture.py --def $$< --lef $(CELL_LEFS) $($(1)_MACRO_LEFS) \
	  --png $$@ $($(1)_PICTURE) > $(PICTURE_DIR)/$(1)_layout.log 2>&1 \
	  || { tail -5 $(PICTURE_DIR)/$(1)_layout.log; exit 1; }
endef
$(foreach block,$(BLOCKS),$(eval $(call picture_rule,$(block))))

pictures: $(foreach block,$(BLOCKS),$(PICTURE_DIR)/$(block)_layout.png)
	cp $^ runs/

.PHONY: pictures

# Release 1.2.1's top, with the cells whose pins its ECO moved to other nets marked.
$(PICTURE_DIR)/mac_engine_eco_layout.png: $(BUILD)/eco/final/mac_engine.def $(BUILD)/mac_engine/final/mac_engine.def \
    $(mac_engine_MACRO_LEFS) scripts/layout_picture.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/layout_picture.py --def $< --lef $(CELL_LEFS) $(mac_engine_MACRO_LEFS) \
	  --png $@ $(mac_engine_PICTURE) --mark-rewired $(BUILD)/mac_engine/final/mac_engine.def \
	  > $(PICTURE_DIR)/mac_engine_eco_layout.log 2>&1 || { tail -5 $(PICTURE_DIR)/mac_engine_eco_layout.log; exit 1; }

eco-picture: $(PICTURE_DIR)/mac_engine_eco_layout.png
	cp $< runs/

.PHONY: eco-picture
