# Patched copies for the metal ECO

METAL_DIR ?= build/metal_eco
METAL_RTL_PATCH = eco/ppe_regs_file_hold_error.patch
METAL_TB_PATCH = eco/veena_ppe_tb_hold_error.patch

.PHONY: metal-rtl metal-tb FORCE

# Copy of one source folder with one patch applied: folder, patch. The
# copy is made again only when the content of the folder or the patch
# changes. A hunk that needs an offset or fuzz fails the copy, because it
# means the patch was written against other sources.
define metal_copy
$(METAL_DIR)/$(1).inputs: FORCE
	@mkdir -p $(METAL_DIR)
	@test -f $(2) || { echo "metal-$(1): $(2) does not exist, so $(1)/ cannot be patched"; exit 1; }
	@{ md5sum $(2); find $(1) -type f -print0 | sort -z | xargs -0 md5sum; } >$$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "metal-$(1): inputs changed"; fi

$(METAL_DIR)/$(1).done: $(METAL_DIR)/$(1).inputs
	@echo "metal-$(1): copying $(1)/ to $(METAL_DIR)/$(1) and applying $(2)"
	@rm -rf $(METAL_DIR)/$(1) $$@
	@cp -r $(1) $(METAL_DIR)/$(1)
	@patch -p1 --dry-run --batch --forward --fuzz=0 -d $(METAL_DIR) <$(2) >$(METAL_DIR)/$(1).patch.log 2>&1 \
	  && ! grep -q -e offset -e fuzz $(METAL_DIR)/$(1).patch.log \
	  || { cat $(METAL_DIR)/$(1).patch.log; rm -rf $(METAL_DIR)/$(1); \
	       echo "metal-$(1): FAIL, $(2) does not apply cleanly to $(1)/"; exit 1; }
	@patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(METAL_DIR) <$(2)
	@touch $$@
endef

$(eval $(call metal_copy,rtl,$(METAL_RTL_PATCH)))
$(eval $(call metal_copy,tb,$(METAL_TB_PATCH)))

metal-rtl: $(METAL_DIR)/rtl.done
metal-tb: $(METAL_DIR)/tb.done
