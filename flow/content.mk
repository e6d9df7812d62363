# Content stamps of the sources
# The including Makefile gives BUILD.

CONTENT_DIR = $(BUILD)/content

# A stage depends on the stamps of its sources rather than on the files, so that a checkout laid anew,
# which dates every file afresh, leaves it as it is. Each stamp holds the sha256 sums of its group of
# files and is written while the Makefile is read, under make -n and -q too, with a new date only when
# the sums differ (scripts/content_stamp.sh). Built files still depend on each other by date.
#
# A missing stamp gets the present date, so every stage after it runs again: a build without stamps
# cannot show which sources it was made from. make adopt-build takes such a build over.
#
# stamp of a group: $(1) name, $(2) files, $(3) settings, if any, which are written to a file of the group.
# The settings file is written only when its text changes: makes that start together, as the parts of
# CI do, would otherwise read it half written and move each other's stamps.
content_stamp = $(if $(3),$(shell mkdir -p $(CONTENT_DIR))$(if $(subst x$(3)x,,x$(file <$(CONTENT_DIR)/$(1).settings)x),$(file \
	>$(CONTENT_DIR)/$(1).settings,$(3))))$(shell \
	sh scripts/content_stamp.sh $(CONTENT_DIR)/$(1).sha256 $(BUILD) $(2) $(if $(3),$(CONTENT_DIR)/$(1).settings))$(if \
	$(filter 0,$(.SHELLSTATUS)),$(CONTENT_DIR)/$(1).sha256,$(error no content stamp $(1)))

# Adopting a build made without stamps, once. It is only for a build folder known to have been made
# from exactly the sources of this checkout: every stamp is dated back to 1970, so every output in
# the folder counts as made from the present content, and a stale stage would never run again.
.PHONY: adopt-build

adopt-build:
	touch -d @0 $(CONTENT_DIR)/*.sha256
	rm -f $(CONTENT_DIR)/*.sha256.previous
