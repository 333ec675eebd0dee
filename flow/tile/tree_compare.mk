# CLOCK TREE COMPARISON
# The tile's placement (stages 1 to 3 of the build, with the synthesized
# netlists, every stamp and the spare record that the final stage compares
# the spares with) is copied into a folder of its own and given the
# other tree there (TREE_OTHER_AIM). The copy is made again whenever the
# placement's stamp changes. From the tree on, the stages run in that folder
# by the rules above, with the copied placement taken as it stands (make -o),
# and the top is laid out on that tile in the same folder.
TREE_OTHER_AIM ?= 45
TREE_OTHER_DIR = $(BUILD)/tree_$(TREE_OTHER_AIM)
TREE_RESULTS = $(BUILD)/tree_compare

tree_make = $(MAKE) --no-print-directory SYNTH_DIR=$(1)/synth TILE_DIR=$(1)/tile TOP_DIR=$(1)/top TREE_SLEW_AIM=$(2) \
            -o $(1)/tile/3_place_detail.sha

.PHONY: tree-place-copy tree-other-tile tree-measure tree-compare-tile

tree-place-copy: $(TILE_DIR)/3_place_detail.odb $(SYNTH_TOP)/netlist.v
	@if cmp -s $(TILE_DIR)/3_place_detail.sha $(TREE_OTHER_DIR)/tile/3_place_detail.sha; then \
	    echo "$(TREE_OTHER_DIR) holds the current placement"; \
	else \
	    rm -rf $(TREE_OTHER_DIR) && mkdir -p $(TREE_OTHER_DIR)/synth $(TREE_OTHER_DIR)/tile && \
	    cp -pr $(SYNTH_TILE) $(SYNTH_TOP) $(TREE_OTHER_DIR)/synth/ && \
	    cp -p $(TILE_DIR)/1_* $(TILE_DIR)/2_* $(TILE_DIR)/3_* $(wildcard $(TILE_DIR)/spares.tsv) $(TREE_OTHER_DIR)/tile/ && \
	    echo "placement copied to $(TREE_OTHER_DIR)"; \
	fi

# The tile to its views, then the top to its parasitics, in the copy.
tree-other-tile: tree-place-copy
	$(call tree_make,$(TREE_OTHER_DIR),$(TREE_OTHER_AIM)) views-tile
	$(call tree_make,$(TREE_OTHER_DIR),$(TREE_OTHER_AIM)) $(TREE_OTHER_DIR)/top/final.spef

# MEASURES
# For one layout (TREE_LABEL, TREE_TILE_DIR, TREE_TOP_DIR): sign-off's power,
# slack and clock checks of the tile, insertion, skew and neighbour skew of
# the macro and the flat timing of the chain hops on the flow's parasitics,
# and the root leaves' reach. A check that fails is a result here, so each is
# run to its end and judged by the table. A check that leaves no report
# stops the table.
TREE_LABEL ?= $(TREE_SLEW_AIM)
TREE_TILE_DIR ?= $(TILE_DIR)
TREE_TOP_DIR ?= $(TOP_DIR)
TREE_OUT = $(TREE_RESULTS)/$(TREE_LABEL)
TREE_CHECKS = check-clock-SS check-clock-FF check-flat-timing-func-SS check-flat-timing-func-FF

tree-measure:
	@rm -rf $(TREE_OUT) && mkdir -p $(TREE_OUT)
	$(SIGNOFF) run signoff/mlse_tile.toml -j 4 --only power,slack,clocks --out $(TREE_OUT)/signoff \
	    -D layout=$(TREE_TILE_DIR) >$(TREE_OUT)/signoff.log 2>&1 || tail -5 $(TREE_OUT)/signoff.log
	for check in $(TREE_CHECKS); do \
	    $(MAKE) --no-print-directory $$check FLAT_SOURCE=flow TILE_DIR=$(TREE_TILE_DIR) TOP_DIR=$(TREE_TOP_DIR) \
	        CHECK_DIR=$(TREE_OUT)/checks || echo "$$check failed on $(TREE_LABEL)"; \
	done
	cd $(TREE_TILE_DIR) && DATABASE=6_final.odb REPORT=$(CURDIR)/$(TREE_OUT)/root_leaves.txt \
	$(CHECK_PNR) -log root_leaves.log $(CURDIR)/flow/tile/root_leaves.tcl >root_leaves.out 2>&1 \
	|| { tail -20 root_leaves.log; exit 1; }

# Both trees are measured, one after the other or side by side with make -j 2,
# then tabled with the tree that the rule keeps.
.PHONY: tree-measure-flow tree-measure-other
tree-measure-flow: $(TOP_DIR)/final.spef $(TILE_DIR)/mlse_tile_SS.lib
	$(MAKE) --no-print-directory tree-measure

tree-measure-other: tree-other-tile
	$(MAKE) --no-print-directory tree-measure TREE_LABEL=$(TREE_OTHER_AIM) TREE_TILE_DIR=$(TREE_OTHER_DIR)/tile \
	    TREE_TOP_DIR=$(TREE_OTHER_DIR)/top

tree-compare-tile: tree-measure-flow tree-measure-other
	python3 flow/tile/tree_table.py $(TREE_RESULTS)/$(TREE_SLEW_AIM) $(TREE_RESULTS)/$(TREE_OTHER_AIM) \
	    | tee $(TREE_RESULTS)/table.txt
