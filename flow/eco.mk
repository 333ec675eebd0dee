# RELEASE 1.5.1 SOURCES
# The 1.5 RTL, model and bench stay as they are. The overrun clear is a
# patch in eco/, applied here to a copy, and every 1.5.1 step reads that copy.
ECO_SRC = $(BUILD)/eco/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))

$(ECO_SRC)/inputs.sha: FORCE
	$(call stamp,$(RTL) $(wildcard model/*.sv tb/*.sv) $(ECO_PATCHES),)

$(ECO_SRC)/applied: $(ECO_SRC)/inputs.sha
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb
	cp -r rtl model tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s <$$patch || exit 1; done
	touch $@

eco-sources: $(ECO_SRC)/applied

.PHONY: eco-sources
