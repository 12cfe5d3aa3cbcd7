# Checksum stamps

# A stage depends on the stamps of its scripts rather than on the scripts, so
# that it is rebuilt when a script's content changes and not when only its date
# does. A stamp is rewritten only when its checksum differs.
STAMP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
stamp = $(patsubst $(STAMP_ROOT)/%,$(STAMP_DIR)/%.md5,$(abspath $(1)))

$(STAMP_DIR)/%.md5: $(STAMP_ROOT)/% stamp_check
	@mkdir -p $(@D)
	@md5sum < $< | cmp -s - $@ 2>/dev/null || md5sum < $< > $@

.PHONY: stamp_check
