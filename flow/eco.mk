# RELEASE 1.3 SOURCES
# The 1.2 RTL, model and bench stay as they are. The scale is a patch in
# eco/, applied here to a copy, and every 1.3 step reads that copy.
ECO_SRC = $(BUILD)/eco/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_FILES = $(sort $(wildcard eco/rtl/*.v eco/tb/*.sv))

$(ECO_SRC)/inputs.sha: FORCE
	$(call stamp,$(RTL) $(wildcard model/*.sv tb/*.sv) $(ECO_PATCHES) $(ECO_FILES),)

$(ECO_SRC)/applied: $(ECO_SRC)/inputs.sha
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb
	cp -r rtl model tb $(ECO_SRC)/
	$(if $(wildcard eco/rtl/*.v),cp eco/rtl/*.v $(ECO_SRC)/rtl/)
	$(if $(wildcard eco/tb/*.sv),cp eco/tb/*.sv $(ECO_SRC)/tb/)
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s <$$patch || exit 1; done
	touch $@

eco-sources: $(ECO_SRC)/applied

.PHONY: eco-sources
