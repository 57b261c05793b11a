# BLOCK FILL
# Each revision gets its own metal and front-end fill after routing. The
# databases stay without fill, and the fill goes into the hand-off GDS alone,
# in the top cell on the kit's filler datatype.
FILL_ROOT      ?= $(BUILD)/fill
FILL_FROM_base ?= $(BUILD)/flow/final/$(TOP)
FILL_FROM_eco  ?= $(ECO_OUT)/final/$(TOP)
FILL_FROM_fast ?= $(FAST_DIR)/flow/final/$(TOP)
FILL_REVISIONS  = base eco fast
FILL_THREADS    = 4
FILL_LAYERS     = Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
FILL_FRONT      = Activ GatPoly
FILL_DATATYPE   = 22
FILL_PLATFORM   = $(PLATFORM_DIR)/fill.json
FILL_KIT_DRC    = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc

# METAL
# Closer than the platform's 1.2 um between fill shapes and 1.0 um to
# wires, which leave Metal2 to Metal5 under 35%. The kit allows 0.42 um for
# both. The square and the narrow bar take the gaps that the platform's bar
# does not fit.
FILL_METAL_SPACE   = 0.6
FILL_METAL_KEEPOUT = 0.42
FILL_METAL_SQUARE  = 2.0
FILL_METAL_NARROW  = 1.0

# The memories' layouts hold metal on Metal1 to Metal4 that their abstracts
# do not show, so their outlines take no fill on these layers.
FILL_MACRO_LAYERS    = Metal1 Metal2 Metal3 Metal4
FILL_MACRO_CLEARANCE = 1.0

# RECURRENCE KEEP-OUT
# No fill near the nets of the accumulators' recurrence, on their own layer
# and on the layers above and below, to keep their capacitance as routed.
FILL_KEEPOUT          = 2.0
FILL_KEEPOUT_ADJACENT = 0.5

# FRONT END
# Every row holds cells, so Activ and GatPoly fill can go only outside the
# rows and macros. Both take squares on one grid, GatPoly one cell in each
# three by three, since it is over its minimum without fill.
FILL_FRONT_PITCH       = 3.45
FILL_ACTIV_SQUARE      = 3.0
FILL_GATPOLY_SQUARE    = 2.0
FILL_GATPOLY_EVERY     = 3
FILL_FRONT_CLEARANCE   = 1.0
FILL_FRONT_EDGE        = 1.0
FILL_PWELL_BLOCK_SPACE = 1.5

# GDS layers of the fill, and the space each keeps from drawn shapes
FILL_GDS_SPACING = --metal-layers 8 10 30 50 67 126 --metal-space $(FILL_METAL_KEEPOUT) \
                   --front-layers 1 5 --front-from 1 5 31 --front-space $(FILL_FRONT_CLEARANCE) --threads $(FILL_THREADS)

# A layer named here may stay under its global minimum. Activ reaches 35%
# only through the fill outside the rows, so it is the one to name if that
# room shrinks.
FILL_BELOW_MIN =

FILL_SETTINGS = FILL_THREADS FILL_LAYERS FILL_FRONT FILL_DATATYPE FILL_METAL_SPACE FILL_METAL_KEEPOUT \
                FILL_METAL_SQUARE FILL_METAL_NARROW FILL_MACRO_LAYERS FILL_MACRO_CLEARANCE FILL_KEEPOUT FILL_KEEPOUT_ADJACENT \
                FILL_FRONT_PITCH FILL_ACTIV_SQUARE FILL_GATPOLY_SQUARE FILL_GATPOLY_EVERY FILL_FRONT_CLEARANCE FILL_FRONT_EDGE \
                FILL_PWELL_BLOCK_SPACE FILL_GDS_SPACING FILL_BELOW_MIN RECURRENCE_ENDPOINTS RECURRENCE_REGISTERS
FILL_SCRIPTS  = flow/fill_keepout.tcl flow/fill.tcl flow/fill_rules.py flow/fill_gds.py flow/fill_report.py \
                scripts/check_fill_density.py scripts/check_fill_gds.py scripts/check_fill_keepout.py \
                scripts/check_fill_ground.py
FILL_KIT      = $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF) $(SLOW_LIBS) $(FILL_PLATFORM) \
                $(FILL_KIT_DRC)/run_drc.py $(FILL_KIT_DRC)/rule_decks/density.drc \
                $(FILL_KIT_DRC)/rule_decks/sg13g2_tech_default.json

# Settings and kit files come from the layout settings, which are read
# after this file, so they are expanded only in recipes.
FILL_ENV = DESIGN=$(TOP) FILL_THREADS=$(FILL_THREADS) FILL_LAYERS='$(FILL_LAYERS)' \
           TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEF=$(MACRO_LEF) SLOW_LIBS='$(SLOW_LIBS)' \
           RECURRENCE_ENDPOINTS='$(RECURRENCE_ENDPOINTS)' RECURRENCE_REGISTERS=$(RECURRENCE_REGISTERS) \
           FILL_MACRO_LAYERS='$(FILL_MACRO_LAYERS)' FILL_MACRO_CLEARANCE=$(FILL_MACRO_CLEARANCE) FILL_KEEPOUT=$(FILL_KEEPOUT) \
           FILL_KEEPOUT_ADJACENT=$(FILL_KEEPOUT_ADJACENT)

.PHONY: fill fill-base fill-eco fill-fast fill-fault fill-inputs
fill-inputs:

fill: fill-base fill-eco fill-fast

define fill_revision
# STAMP
$(FILL_ROOT)/$(1)/inputs.sha256: fill-inputs
	@mkdir -p $$(@D)
	@{ $$(FILL_TOOL_VERSION); klayout -v; $$(PYTHON) -c 'import klayout; print("klayout module", klayout.__version__)'; \
	   $$(foreach name,$$(FILL_SETTINGS),echo '$$(name)=$$($$(name))';) \
	   sha256sum $$(FILL_SCRIPTS) $$(FILL_KIT) $$(FILL_FROM_$(1)).def $$(FILL_FROM_$(1)).gds; \
	 } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

# LAYOUT INPUTS
# Copied first, so that a rebuild of the final layout during the stage
# cannot mix two layouts, and held to the stamp.
$(FILL_ROOT)/$(1)/layout/$(TOP).def: $(FILL_ROOT)/$(1)/inputs.sha256
	@rm -rf $$(@D) && mkdir -p $$(@D)
	@cp $$(FILL_FROM_$(1)).def $$(@D)/$(TOP).def && cp $$(FILL_FROM_$(1)).gds $$(@D)/$(TOP).gds
	@cd $$(@D) && for file in $(TOP).def $(TOP).gds; do \
	  grep -q "^$$$$(sha256sum $$$$file | cut -d' ' -f1) " $$(abspath $$<) \
	    || { echo "fill $(1): $$$$file changed after the stamp"; rm -f $(TOP).def; exit 1; }; \
	done
	@$$(PYTHON) flow/fill_rules.py --platform $$(FILL_PLATFORM) --layers $$(FILL_LAYERS) \
	  --metal-space $$(FILL_METAL_SPACE) --metal-keepout $$(FILL_METAL_KEEPOUT) --metal-square $$(FILL_METAL_SQUARE) \
	  --metal-narrow $$(FILL_METAL_NARROW) --out $$(@D)/fill_rules.json --spacing $$(@D)/fill_spacing.txt

# FILLED GDS
# The metal fill comes from the router's session with its DEF units, and
# the front end is drawn here around the rows and macros.
$(FILL_ROOT)/$(1)/$(TOP).gds: $(FILL_ROOT)/$(1)/grounded.def
	@rm -f $$@
	@start=$$$$(date +%s); \
	$$(PYTHON) flow/fill_gds.py --gds $(FILL_ROOT)/$(1)/layout/$(TOP).gds --top $(TOP) \
	  --def $(FILL_ROOT)/$(1)/layout/$(TOP).def --site-lef $$(CELL_LEF) --metal $(FILL_ROOT)/$(1)/metal_shapes.txt \
	  --rules $(FILL_ROOT)/$(1)/layout/fill_rules.json --keepout-wires $(FILL_ROOT)/$(1)/keepout_shapes.txt \
	  --keepout-adjacent $$(FILL_KEEPOUT_ADJACENT) --front-pitch $$(FILL_FRONT_PITCH) \
	  --activ-square $$(FILL_ACTIV_SQUARE) --gatpoly-square $$(FILL_GATPOLY_SQUARE) \
	  --gatpoly-every $$(FILL_GATPOLY_EVERY) \
	  --front-clearance $$(FILL_FRONT_CLEARANCE) --front-edge $$(FILL_FRONT_EDGE) \
	  --pwell-block-clearance $$(FILL_PWELL_BLOCK_SPACE) --out $(FILL_ROOT)/$(1)/new.gds --shapes $(FILL_ROOT)/$(1)/fill_shapes.txt \
	  > $(FILL_ROOT)/$(1)/gds.log 2>&1 || { cat $(FILL_ROOT)/$(1)/gds.log; exit 1; }; \
	mv $(FILL_ROOT)/$(1)/new.gds $$@; \
	echo "gds $$$$(( $$$$(date +%s) - start )) s" >> $(FILL_ROOT)/$(1)/runtime.txt

# CHECKS
# The GDS against its source, the fill against the keep-out, and the
# grounded copy against the fill.
$(FILL_ROOT)/$(1)/checks.rpt: $(FILL_ROOT)/$(1)/$(TOP).gds
	@rm -f $$@
	@start=$$$$(date +%s); \
	{ $$(PYTHON) scripts/check_fill_gds.py --unfilled $(FILL_ROOT)/$(1)/layout/$(TOP).gds --filled $$< \
	    --top $(TOP) --fill-datatypes $$(FILL_DATATYPE) $$(FILL_GDS_SPACING) && \
	  $$(PYTHON) scripts/check_fill_keepout.py --fill $(FILL_ROOT)/$(1)/fill_shapes.txt \
	    --wires $(FILL_ROOT)/$(1)/keepout_shapes.txt --layers $$(FILL_LAYERS) --front-layers $$(FILL_FRONT) \
	    --keepout $$(FILL_KEEPOUT) --adjacent $$(FILL_KEEPOUT_ADJACENT) && \
	  $$(PYTHON) scripts/check_fill_ground.py --def $(FILL_ROOT)/$(1)/grounded.def \
	    --fill $(FILL_ROOT)/$(1)/fill_shapes.txt --net fill_ground --layers $$(FILL_LAYERS); \
	} > $$@.new 2>&1; status=$$$$?; cat $$@.new; \
	test $$$$status -eq 0 || exit 1; \
	mv $$@.new $$@; \
	echo "checks $$$$(( $$$$(date +%s) - start )) s" >> $(FILL_ROOT)/$(1)/runtime.txt

# DENSITY
# The kit's runner exits non-zero on any marker, and TopMetal2 stays the
# chip's, so only a finished run is asked of it. The check then reads its
# densities and markers.
$(FILL_ROOT)/$(1)/density.rpt: $(FILL_ROOT)/$(1)/$(TOP).gds
	@rm -f $$@
	@start=$$$$(date +%s); \
	rm -rf $(FILL_ROOT)/$(1)/density && mkdir -p $(FILL_ROOT)/$(1)/density; \
	timeout 3600 $$(PYTHON) $$(FILL_KIT_DRC)/run_drc.py --path=$$< --topcell=$(TOP) \
	  --run_dir=$(FILL_ROOT)/$(1)/density --density_only --density_thr=$$(FILL_THREADS) \
	  > $(FILL_ROOT)/$(1)/density.log 2>&1; \
	grep -q 'Total DRC Run time' $(FILL_ROOT)/$(1)/density.log \
	  || { tail -n 5 $(FILL_ROOT)/$(1)/density.log; echo "fill $(1): the density run did not finish"; exit 1; }; \
	$$(PYTHON) scripts/check_fill_density.py --run $(FILL_ROOT)/$(1)/density --layers $$(FILL_LAYERS) $$(FILL_FRONT) \
	  --below-min $$(FILL_BELOW_MIN) > $$@.new; status=$$$$?; cat $$@.new; \
	test $$$$status -eq 0 || exit 1; \
	mv $$@.new $$@; \
	echo "density $$$$(( $$$$(date +%s) - start )) s" >> $(FILL_ROOT)/$(1)/runtime.txt

# SUMMARY
$(FILL_ROOT)/$(1)/fill.rpt: $(FILL_ROOT)/$(1)/checks.rpt $(FILL_ROOT)/$(1)/density.rpt
	@$$(PYTHON) flow/fill_report.py --def $(FILL_ROOT)/$(1)/layout/$(TOP).def --fill $(FILL_ROOT)/$(1)/fill_shapes.txt \
	  --open $(FILL_ROOT)/$(1)/open/metal_shapes.txt --nets $(FILL_ROOT)/$(1)/keepout_nets.txt \
	  --layers $$(FILL_LAYERS) $$(FILL_FRONT) --keepout $$(FILL_KEEPOUT) --adjacent $$(FILL_KEEPOUT_ADJACENT) > $$@.new
	@mv $$@.new $$@ && cat $$@ $(FILL_ROOT)/$(1)/runtime.txt

fill-$(1): $(FILL_ROOT)/$(1)/fill.rpt
endef
$(foreach revision,$(FILL_REVISIONS),$(eval $(call fill_revision,$(revision))))

# FAULTS
# Each check on a bad input of the base: the density check on the GDS
# without fill, the GDS check on a copy with one drawn wire moved and one
# added, the keep-out check on the fill placed without the keep-out, and
# the ground check on a DEF that lost one grounded shape.
FILL_FAULT = $(FILL_ROOT)/base/fault

fill-fault: $(FILL_ROOT)/base/fill.rpt
	@rm -rf $(FILL_FAULT) && mkdir -p $(FILL_FAULT)/density
	@timeout 3600 $(PYTHON) $(FILL_KIT_DRC)/run_drc.py --path=$(FILL_ROOT)/base/layout/$(TOP).gds --topcell=$(TOP) \
	  --run_dir=$(FILL_FAULT)/density --density_only --density_thr=$(FILL_THREADS) > $(FILL_FAULT)/density.log 2>&1; \
	grep -q 'Total DRC Run time' $(FILL_FAULT)/density.log || { tail -n 5 $(FILL_FAULT)/density.log; exit 1; }
	@status=0; \
	$(PYTHON) scripts/check_fill_density.py --run $(FILL_FAULT)/density --layers $(FILL_LAYERS) $(FILL_FRONT) \
	  --below-min $(FILL_BELOW_MIN) > $(FILL_FAULT)/density.rpt 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q '^check-fill-density: FAIL$$' $(FILL_FAULT)/density.rpt; then \
	  cat $(FILL_FAULT)/density.rpt; echo "fill-fault: the GDS without fill was not reported (exit $$status)"; exit 1; \
	fi; \
	grep '^FAIL' $(FILL_FAULT)/density.rpt | head -3; echo "fill-fault: the GDS without fill reported"
	@for fault in move add; do \
	  $(PYTHON) -c 'import sys, klayout.db as db; \
layout = db.Layout(); layout.read(sys.argv[1]); top = layout.cell(sys.argv[3]); \
shapes = top.shapes(layout.layer(10, 0)); shape = next(iter(shapes.each())); \
shapes.insert(shape.polygon.moved(0, 1000)) if sys.argv[4] == "add" else shape.transform(db.Trans(0, 200)); \
layout.write(sys.argv[2])' $(FILL_ROOT)/base/$(TOP).gds $(FILL_FAULT)/$$fault.gds $(TOP) $$fault || exit 1; \
	  status=0; \
	  $(PYTHON) scripts/check_fill_gds.py --unfilled $(FILL_ROOT)/base/layout/$(TOP).gds --filled $(FILL_FAULT)/$$fault.gds \
	    --top $(TOP) --fill-datatypes $(FILL_DATATYPE) $(FILL_GDS_SPACING) > $(FILL_FAULT)/gds_$$fault.rpt 2>&1 || status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q '^check-fill-gds: FAIL' $(FILL_FAULT)/gds_$$fault.rpt; then \
	    cat $(FILL_FAULT)/gds_$$fault.rpt; echo "fill-fault: a drawn wire $$fault was not reported (exit $$status)"; exit 1; \
	  fi; \
	  grep '^FAIL' $(FILL_FAULT)/gds_$$fault.rpt | head -2; echo "fill-fault: a drawn wire $$fault reported"; \
	  rm -f $(FILL_FAULT)/$$fault.gds; \
	done
	@status=0; \
	$(PYTHON) scripts/check_fill_keepout.py --fill $(FILL_ROOT)/base/open/metal_shapes.txt \
	  --wires $(FILL_ROOT)/base/keepout_shapes.txt --layers $(FILL_LAYERS) \
	  --keepout $(FILL_KEEPOUT) --adjacent $(FILL_KEEPOUT_ADJACENT) > $(FILL_FAULT)/keepout.rpt 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q '^check-fill-keepout: FAIL' $(FILL_FAULT)/keepout.rpt; then \
	  cat $(FILL_FAULT)/keepout.rpt; echo "fill-fault: fill without the keep-out was not reported (exit $$status)"; exit 1; \
	fi; \
	grep 'FAIL' $(FILL_FAULT)/keepout.rpt | tail -1; echo "fill-fault: fill without the keep-out reported"
	@awk '/^    - fill_ground/ {net = 1} net && /^      NEW / && !dropped {dropped = 1; next} {print}' \
	  $(FILL_ROOT)/base/grounded.def > $(FILL_FAULT)/grounded.def
	@status=0; \
	$(PYTHON) scripts/check_fill_ground.py --def $(FILL_FAULT)/grounded.def --fill $(FILL_ROOT)/base/fill_shapes.txt \
	  --net fill_ground --layers $(FILL_LAYERS) > $(FILL_FAULT)/ground.rpt 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q '^check-fill-ground: FAIL$$' $(FILL_FAULT)/ground.rpt; then \
	  cat $(FILL_FAULT)/ground.rpt; echo "fill-fault: a lost grounded shape was not reported (exit $$status)"; exit 1; \
	fi; \
	grep '^FAIL' $(FILL_FAULT)/ground.rpt; echo "fill-fault: a lost grounded shape reported"; \
	rm -f $(FILL_FAULT)/grounded.def

# PICTURE
# Metal4 wires and fill around the accumulator of band 1, tap 1 on the second
# revision: the fill stands back from the recurrence's nets.
FILL_PICTURE_WINDOW = 1080 280 1400 520

.PHONY: fill-picture
fill-picture: $(FILL_ROOT)/eco/fill.rpt
	$(PYTHON) flow/fill_picture.py --gds $(FILL_ROOT)/eco/$(TOP).gds --top $(TOP) --layer 50 \
	  --fill-datatype $(FILL_DATATYPE) --window $(FILL_PICTURE_WINDOW) --out doc/images/fill_metal4.png
