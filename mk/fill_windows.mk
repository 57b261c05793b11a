# WINDOW FILL OF A METAL-ONLY CHANGE
# The metal-only revision of the speed grade keeps the speed grade's released
# fill, so that the nets it leaves alone keep their neighbours. Its metal
# fill is made again only in the windows that the rerouted nets cross, on
# the layers they cross them, and its front-end fill must come out as the
# release's, since no cell moves.
FILL_RELEASED         ?= $(FILL_ROOT)/fast
FILL_FROM_fast_eco    ?= $(BUILD)/fast_eco/final/$(TOP)
FILL_TOUCHED_fast_eco ?= $(BUILD)/fast_eco/edit/touched.txt
FILL_WINDOWS_TEST     ?= $(BUILD)/fill_windows_test
FILL_WINDOWS_FOLDERS   = $(FILL_ROOT)/fast_eco $(FILL_WINDOWS_TEST)/same $(FILL_WINDOWS_TEST)/stripped

# About two 5 um fill bars with their spaces: smaller leaves more holes at the seams, larger refills more metal along each route.
FILL_WINDOW = 10

# The layers on which the change draws. Metal4, Metal5 and TopMetal1 and
# their fill must stay as released.
FILL_WINDOW_LAYERS = Metal1 Metal2 Metal3

# On the layers of the change's new routes, the fresh fill keeps the
# keep-out's distances from the touched nets too. Band 1's count event,
# whose new routes cross 1.5 mm, lost 0.41 ns to the fill without it. Metal1
# keeps its fill, so that its mask stays as released.
FILL_TOUCHED_KEEPOUT = --touched-keepout Metal2 Metal3

FILL_WINDOWS_SCRIPTS  = $(FILL_SCRIPTS) flow/fill_windows.py flow/fill_front_keep.py scripts/check_fill_front.py
FILL_RELEASED_FILES   = metal_shapes.txt fill_shapes.txt keepout_nets.txt keepout_shapes.txt \
                        layout/fill_rules.json layout/$(TOP).def layout/$(TOP).gds

.PHONY: fill-fast-eco fill-windows-test fill-windows-fault fill-windows-inputs
fill-windows-inputs:

# Arguments: the level's folder, its layout without suffix, its list of
# touched nets and the layers whose fill it may make again.
define fill_windows_level
# STAMP
# The released fill is read where it lies and held to this stamp, and it is
# never made from here.
$(1)/inputs.sha256: fill-windows-inputs
	@mkdir -p $$(@D)
	@test -f $(FILL_RELEASED)/fill.rpt || { echo "fill windows: the released fill in $(FILL_RELEASED) is not finished"; exit 1; }
	@for file in $(2).def $(2).gds $(3); do test -s $$$$file || { echo "fill windows: no $$$$file"; exit 1; }; done
	@{ $$(FILL_TOOL_VERSION); klayout -v; $$(PYTHON) -c 'import klayout; print("klayout module", klayout.__version__)'; \
	   $$(foreach name,$$(FILL_SETTINGS) FILL_WINDOW FILL_TOUCHED_KEEPOUT,echo '$$(name)=$$($$(name))';) echo 'change layers=$(4)'; \
	   sha256sum $$(FILL_WINDOWS_SCRIPTS) $$(FILL_KIT) $(2).def $(2).gds $(3) \
	     $$(addprefix $(FILL_RELEASED)/,$$(FILL_RELEASED_FILES)); \
	 } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

# LAYOUT INPUTS
$(1)/layout/$(TOP).def: $(1)/inputs.sha256
	@rm -rf $$(@D) && mkdir -p $$(@D)
	@cp $(2).def $$(@D)/$(TOP).def && cp $(2).gds $$(@D)/$(TOP).gds && cp $(3) $$(@D)/touched.txt
	@cd $$(@D) && for file in $(TOP).def $(TOP).gds touched.txt; do \
	  grep -q "^$$$$(sha256sum $$$$file | cut -d' ' -f1) " $$(abspath $$<) \
	    || { echo "fill windows: $$$$file changed after the stamp"; rm -f $(TOP).def; exit 1; }; \
	done
	@$$(PYTHON) flow/fill_rules.py --platform $$(FILL_PLATFORM) --layers $$(FILL_LAYERS) \
	  --metal-space $$(FILL_METAL_SPACE) --metal-keepout $$(FILL_METAL_KEEPOUT) --metal-square $$(FILL_METAL_SQUARE) \
	  --metal-narrow $$(FILL_METAL_NARROW) --out $$(@D)/fill_rules.json --spacing $$(@D)/fill_spacing.txt

# WINDOWS
$(1)/grounded.def: $(1)/fresh/grounded.def
	@rm -f $$@
	@start=$$$$(date +%s); \
	grep ' $(FILL_RELEASED)/' $(1)/inputs.sha256 | sha256sum --check --quiet - \
	  || { echo "fill windows: the released fill changed after the stamp"; exit 1; }; \
	$$(PYTHON) flow/fill_windows.py --released $(FILL_RELEASED) --top $(TOP) --def $(1)/layout/$(TOP).def \
	  --touched $(1)/layout/touched.txt --window $$(FILL_WINDOW) --fresh $(1)/fresh \
	  --keepout-nets $(1)/keepout_nets.txt --rules $(1)/layout/fill_rules.json --tech-lef $$(TECH_LEF) \
	  --layers $$(FILL_LAYERS) --change-layers $(4) --keepout $$(FILL_KEEPOUT) \
	  --adjacent $$(FILL_KEEPOUT_ADJACENT) $$(FILL_TOUCHED_KEEPOUT) --out $(1) \
	  > $(1)/windows.log 2>&1 || { cat $(1)/windows.log; exit 1; }; \
	test -s $$@ || { echo "fill windows: no grounded DEF in $(1)"; exit 1; }; \
	echo "windows $$$$(( $$$$(date +%s) - start )) s" >> $(1)/runtime.txt

# FILLED GDS
# The fill step keeps its front-end squares clear of every instance, route
# vias too, so new vias beside the rows take squares away that nothing on
# the front end stands against. The released squares are put back, and only
# differences beside new or removed vias are taken so.
$(1)/$(TOP).gds: $(1)/grounded.def
	@rm -f $$@
	@start=$$$$(date +%s); \
	$$(PYTHON) flow/fill_gds.py --gds $(1)/layout/$(TOP).gds --top $(TOP) \
	  --def $(1)/layout/$(TOP).def --site-lef $$(CELL_LEF) --metal $(1)/metal_shapes.txt \
	  --rules $(1)/layout/fill_rules.json --keepout-wires $(1)/keepout_shapes.txt \
	  --keepout-adjacent $$(FILL_KEEPOUT_ADJACENT) --front-pitch $$(FILL_FRONT_PITCH) \
	  --activ-square $$(FILL_ACTIV_SQUARE) --gatpoly-square $$(FILL_GATPOLY_SQUARE) \
	  --gatpoly-every $$(FILL_GATPOLY_EVERY) \
	  --front-clearance $$(FILL_FRONT_CLEARANCE) --front-edge $$(FILL_FRONT_EDGE) \
	  --pwell-block-clearance $$(FILL_PWELL_BLOCK_SPACE) --out $(1)/drawn.gds --shapes $(1)/drawn_shapes.txt \
	  > $(1)/gds.log 2>&1 || { cat $(1)/gds.log; exit 1; }; \
	$$(PYTHON) flow/fill_front_keep.py --filled $(1)/drawn.gds --shapes $(1)/drawn_shapes.txt \
	  --unfilled $(1)/layout/$(TOP).gds --released-unfilled $(FILL_RELEASED)/layout/$(TOP).gds \
	  --released-shapes $(FILL_RELEASED)/fill_shapes.txt --top $(TOP) --datatype $$(FILL_DATATYPE) \
	  --clearance $$(FILL_FRONT_CLEARANCE) --out $(1)/new.gds --out-shapes $(1)/fill_shapes.txt \
	  > $(1)/front.log 2>&1 || { cat $(1)/front.log; exit 1; }; \
	rm -f $(1)/drawn.gds; mv $(1)/new.gds $$@; \
	echo "gds $$$$(( $$$$(date +%s) - start )) s" >> $(1)/runtime.txt

# CHECKS
# The other levels' three checks, and the front-end fill against the
# release's.
$(1)/checks.rpt: $(1)/$(TOP).gds
	@rm -f $$@
	@start=$$$$(date +%s); \
	{ $$(PYTHON) scripts/check_fill_gds.py --unfilled $(1)/layout/$(TOP).gds --filled $$< \
	    --top $(TOP) --fill-datatypes $$(FILL_DATATYPE) $$(FILL_GDS_SPACING) && \
	  $$(PYTHON) scripts/check_fill_keepout.py --fill $(1)/fill_shapes.txt \
	    --wires $(1)/keepout_shapes.txt --layers $$(FILL_LAYERS) --front-layers $$(FILL_FRONT) \
	    --keepout $$(FILL_KEEPOUT) --adjacent $$(FILL_KEEPOUT_ADJACENT) && \
	  $$(PYTHON) scripts/check_fill_ground.py --def $(1)/grounded.def \
	    --fill $(1)/fill_shapes.txt --net fill_ground --layers $$(FILL_LAYERS) && \
	  $$(PYTHON) scripts/check_fill_front.py --fill $(1)/fill_shapes.txt \
	    --released $(FILL_RELEASED)/fill_shapes.txt --layers $$(FILL_FRONT); \
	} > $$@.new 2>&1; status=$$$$?; cat $$@.new; \
	test $$$$status -eq 0 || exit 1; \
	mv $$@.new $$@; \
	echo "checks $$$$(( $$$$(date +%s) - start )) s" >> $(1)/runtime.txt

# DENSITY
$(1)/density.rpt: $(1)/$(TOP).gds
	@rm -f $$@
	@start=$$$$(date +%s); \
	rm -rf $(1)/density && mkdir -p $(1)/density; \
	timeout 3600 $$(PYTHON) $$(FILL_KIT_DRC)/run_drc.py --path=$$< --topcell=$(TOP) \
	  --run_dir=$(1)/density --density_only --density_thr=$$(FILL_THREADS) \
	  > $(1)/density.log 2>&1; \
	grep -q 'Total DRC Run time' $(1)/density.log \
	  || { tail -n 5 $(1)/density.log; echo "fill windows: the density run in $(1) did not finish"; exit 1; }; \
	$$(PYTHON) scripts/check_fill_density.py --run $(1)/density --layers $$(FILL_LAYERS) $$(FILL_FRONT) \
	  --below-min $$(FILL_BELOW_MIN) > $$@.new; status=$$$$?; cat $$@.new; \
	test $$$$status -eq 0 || exit 1; \
	mv $$@.new $$@; \
	echo "density $$$$(( $$$$(date +%s) - start )) s" >> $(1)/runtime.txt

# SUMMARY
$(1)/fill.rpt: $(1)/checks.rpt $(1)/density.rpt
	@{ cat $(1)/windows.rpt; echo; cat $(1)/front.log; grep '^check-fill-front' $(1)/checks.rpt; echo; \
	   $$(PYTHON) flow/fill_report.py --def $(1)/layout/$(TOP).def --fill $(1)/fill_shapes.txt \
	     --open $(1)/fresh/open/metal_shapes.txt --nets $(1)/keepout_nets.txt \
	     --layers $$(FILL_LAYERS) $$(FILL_FRONT) --keepout $$(FILL_KEEPOUT) --adjacent $$(FILL_KEEPOUT_ADJACENT); \
	 } > $$@.new || exit 1
	@mv $$@.new $$@ && cat $$@ $(1)/runtime.txt
endef
$(eval $(call fill_windows_level,$(FILL_ROOT)/fast_eco,$(FILL_FROM_fast_eco),$(FILL_TOUCHED_fast_eco),$(FILL_WINDOW_LAYERS)))

fill-fast-eco: $(FILL_ROOT)/fast_eco/fill.rpt

# TESTS ON THE RELEASED LAYOUT
# A few dozen nets around one spare group and a few keep-out nets stand for
# the change. In the first case the released DEF is taken as it is, so the
# window fill must equal the release's wherever the fresh fill does. In the
# second these nets lose their wires on every layer, so the windows are
# really refilled, on every metal layer below TopMetal1.
FILL_WINDOWS_TEST_AREA    = 2000 700 2300 1000
FILL_WINDOWS_TEST_EVERY   = 25
FILL_WINDOWS_TEST_KEEPOUT = 4
FILL_WINDOWS_STRIPPED     = $(FILL_WINDOWS_TEST)/stripped_layout/$(TOP)
FILL_WINDOWS_TEST_LAYERS  = Metal1 Metal2 Metal3 Metal4 Metal5

$(eval $(call fill_windows_level,$(FILL_WINDOWS_TEST)/same,$(FILL_RELEASED)/layout/$(TOP),$(FILL_WINDOWS_TEST)/touched.txt,$(FILL_WINDOWS_TEST_LAYERS)))
$(eval $(call fill_windows_level,$(FILL_WINDOWS_TEST)/stripped,$(FILL_WINDOWS_STRIPPED),$(FILL_WINDOWS_TEST)/touched.txt,$(FILL_WINDOWS_TEST_LAYERS)))

$(FILL_WINDOWS_TEST)/same/inputs.sha256: $(FILL_WINDOWS_TEST)/touched.txt
$(FILL_WINDOWS_TEST)/stripped/inputs.sha256: $(FILL_WINDOWS_STRIPPED).gds

# Every so many of the nets whose routes lie wholly inside the area, and the
# first keep-out nets of the release.
$(FILL_WINDOWS_TEST)/touched.txt: fill-windows-inputs
	@mkdir -p $(@D)
	@test -f $(FILL_RELEASED)/fill.rpt || { echo "fill windows: the released fill in $(FILL_RELEASED) is not finished"; exit 1; }
	@{ awk -v area='$(FILL_WINDOWS_TEST_AREA)' -v units=1000 ' \
	    BEGIN { split(area, box, " ") } \
	    /^NETS / { nets = 1; next } /^END NETS/ { nets = 0 } \
	    nets && $$1 == "-" { name = $$2; inside = 0; outside = 0 } \
	    nets { for (i = 1; i < NF - 1; i++) if ($$i == "(" && $$(i + 1) ~ /^[-0-9*]+$$/ && $$(i + 2) ~ /^[-0-9*]+$$/) { \
	      if ($$(i + 1) != "*") x = $$(i + 1); if ($$(i + 2) != "*") y = $$(i + 2); \
	      if (x >= box[1] * units && x <= box[3] * units && y >= box[2] * units && y <= box[4] * units) inside++; \
	      else outside++ } } \
	    nets && /;[ \t]*$$/ && inside && !outside { print name }' $(FILL_RELEASED)/layout/$(TOP).def \
	  | tr -d '\\' | LC_ALL=C sort | awk 'NR % $(FILL_WINDOWS_TEST_EVERY) == 1'; \
	  head -n $(FILL_WINDOWS_TEST_KEEPOUT) $(FILL_RELEASED)/keepout_nets.txt; } > $@.new
	@test "$$(wc -l < $@.new)" -gt $(FILL_WINDOWS_TEST_KEEPOUT) || { echo "fill windows: no net inside $(FILL_WINDOWS_TEST_AREA)"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The released DEF with the routes of the listed nets taken out, and its GDS
# merged as the levels' are.
$(FILL_WINDOWS_STRIPPED).def: $(FILL_WINDOWS_TEST)/touched.txt fill-windows-inputs
	@mkdir -p $(@D)
	@awk 'NR == FNR { listed[$$0] = 1; next } \
	  /^NETS / { nets = 1 } /^END NETS/ { nets = 0 } \
	  nets && $$1 == "-" { name = $$2; gsub(/\\/, "", name); strip = name in listed; routed = 0 } \
	  nets && strip && $$1 == "+" && $$2 == "ROUTED" { routed = 1; stripped++ } \
	  routed { if (/;[ \t]*$$/) { print "      ;"; routed = 0 } next } \
	  { print } \
	  END { if (stripped < 1) exit 1 }' $< $(FILL_RELEASED)/layout/$(TOP).def > $@.new \
	  || { echo "fill windows: no route taken out of $(FILL_RELEASED)/layout/$(TOP).def"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FILL_WINDOWS_STRIPPED).gds: $(FILL_WINDOWS_STRIPPED).def
	@rm -f $@
	@$(PYTHON) flow/gds.py --def $< --top $(TOP) --map $(LAYER_MAP) --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF) \
	  --gds $(CELL_GDS) $(MACRO_GDS) --out $(@D)/new.gds > $(@D)/gds.log 2>&1 || { tail -30 $(@D)/gds.log; exit 1; }
	@mv $(@D)/new.gds $@

# Shapes are compared as sorted lines; a changed shape of the second case
# must reach into one of its windows.
define FILL_WINDOWS_OUTSIDE
import sys
def boxes(path):
    with open(path) as source:
        next(source)
        return [tuple(line.split()) for line in source]
windows = {}
for layer, *box in boxes(sys.argv[3]):
    windows.setdefault(layer, []).append([int(value) for value in box])
old, new = set(boxes(sys.argv[1])), set(boxes(sys.argv[2]))
outside = 0
for layer, *box in old ^ new:
    x1, y1, x2, y2 = (int(value) for value in box)
    if not any(x1 < b[2] and b[0] < x2 and y1 < b[3] and b[1] < y2 for b in windows.get(layer, ())):
        outside += 1
print(f"stripped: {len(old - new)} released shapes gone, {len(new - old)} added, {outside} of them clear of every window")
sys.exit(1 if outside or not old ^ new else 0)
endef
export FILL_WINDOWS_OUTSIDE

fill-windows-test: $(FILL_WINDOWS_TEST)/same/fill.rpt $(FILL_WINDOWS_TEST)/stripped/fill.rpt
	@tail -n +2 $(FILL_RELEASED)/metal_shapes.txt | LC_ALL=C sort > $(FILL_WINDOWS_TEST)/released.sorted
	@fresh=$$(tail -n +2 $(FILL_WINDOWS_TEST)/same/fresh/metal_shapes.txt | LC_ALL=C sort \
	  | LC_ALL=C comm -3 - $(FILL_WINDOWS_TEST)/released.sorted | wc -l); \
	windows=$$(tail -n +2 $(FILL_WINDOWS_TEST)/same/metal_shapes.txt | LC_ALL=C sort \
	  | LC_ALL=C comm -3 - $(FILL_WINDOWS_TEST)/released.sorted | wc -l); \
	rm -f $(FILL_WINDOWS_TEST)/released.sorted; \
	echo "same: the fresh metal fill differs from the release in $$fresh shapes, the window fill in $$windows"; \
	if [ $$fresh -eq 0 ] && [ $$windows -ne 0 ]; then \
	  echo "fill-windows-test: FAIL the fresh fill repeats the release and the window fill does not"; exit 1; \
	fi
	@$(PYTHON) -c "$$FILL_WINDOWS_OUTSIDE" $(FILL_RELEASED)/metal_shapes.txt $(FILL_WINDOWS_TEST)/stripped/metal_shapes.txt \
	  $(FILL_WINDOWS_TEST)/stripped/windows.txt || { echo "fill-windows-test: FAIL"; exit 1; }
	@echo "fill-windows-test: PASS"

# FAULTS
# The window step on three bad inputs of the first case: a touched net that
# neither DEF holds, a DEF in which a net outside the list moved, and a fresh
# fill with one shape laid over another in a window. Then the second case
# with Metal2 held as released though its touched nets lost their Metal2
# wires. Last, fill that lost one Activ square, as the level's fill before the
# front-end check and as the release before the step that puts it back.
FILL_WINDOWS_FAULT = $(FILL_WINDOWS_TEST)/fault
FILL_WINDOWS_SAME  = $(FILL_WINDOWS_TEST)/same
FILL_WINDOWS_ARGS  = --released $(FILL_RELEASED) --top $(TOP) --window $(FILL_WINDOW) \
                     --keepout-nets $(FILL_WINDOWS_SAME)/keepout_nets.txt --rules $(FILL_WINDOWS_SAME)/layout/fill_rules.json \
                     --tech-lef $(TECH_LEF) --layers $(FILL_LAYERS) --keepout $(FILL_KEEPOUT) --adjacent $(FILL_KEEPOUT_ADJACENT)

fill-windows-fault: $(FILL_WINDOWS_SAME)/fill.rpt $(FILL_WINDOWS_TEST)/stripped/fill.rpt
	@rm -rf $(FILL_WINDOWS_FAULT) && mkdir -p $(FILL_WINDOWS_FAULT)/fresh
	@{ cat $(FILL_WINDOWS_SAME)/layout/touched.txt; echo no_such_net; } > $(FILL_WINDOWS_FAULT)/unknown.txt
	@awk 'NR == FNR { skip[$$0] = 1; next } \
	  /^NETS / { nets = 1 } /^END NETS/ { nets = 0 } \
	  nets && $$1 == "-" { name = $$2; gsub(/\\/, "", name) } \
	  nets && !moved && !(name in skip) && $$1 == "NEW" && $$2 == "Metal2" && $$3 == "(" && $$8 == "*" { \
	    $$4 += 480; moved = name; print "      " $$0; next } \
	  { print } \
	  END { print moved > "/dev/stderr"; if (!moved) exit 1 }' \
	  $(FILL_WINDOWS_SAME)/layout/touched.txt $(FILL_WINDOWS_SAME)/keepout_nets.txt $(FILL_WINDOWS_SAME)/layout/$(TOP).def \
	  > $(FILL_WINDOWS_FAULT)/moved.def 2> $(FILL_WINDOWS_FAULT)/moved.txt \
	  || { echo "fill-windows-fault: no wire to move"; exit 1; }
	@$(PYTHON) -c 'import sys; \
windows = [line.split() for line in open(sys.argv[1]).readlines()[1:]]; \
lines = open(sys.argv[2]).readlines(); \
inside = lambda f, w: f[0] == w[0] and all(int(f[i]) >= int(w[i]) + 1000 for i in (1, 2)) \
  and all(int(f[i]) <= int(w[i]) - 1000 for i in (3, 4)); \
shape = next(line.split() for line in lines[1:] if any(inside(line.split(), window) for window in windows)); \
lines.append(" ".join([shape[0], str(int(shape[1]) + 100), shape[2], str(int(shape[3]) + 100), shape[4]]) + "\n"); \
open(sys.argv[3], "w").writelines(lines)' $(FILL_WINDOWS_SAME)/windows.txt $(FILL_WINDOWS_SAME)/fresh/metal_shapes.txt \
	  $(FILL_WINDOWS_FAULT)/fresh/metal_shapes.txt
	@ln -s $(abspath $(FILL_WINDOWS_SAME))/fresh/keepout_shapes.txt $(abspath $(FILL_WINDOWS_SAME))/fresh/grounded.def \
	  $(FILL_WINDOWS_FAULT)/fresh/
	@for fault in unknown moved overlap frozen; do \
	  touched=$(FILL_WINDOWS_SAME)/layout/touched.txt; layout=$(FILL_WINDOWS_SAME)/layout/$(TOP).def; fresh=$(FILL_WINDOWS_SAME)/fresh; \
	  layers='$(FILL_WINDOWS_TEST_LAYERS)'; \
	  case $$fault in \
	    unknown) touched=$(FILL_WINDOWS_FAULT)/unknown.txt; expect='touched nets in neither DEF (1): no_such_net' ;; \
	    moved) layout=$(FILL_WINDOWS_FAULT)/moved.def; expect="with other wires (1): $$(cat $(FILL_WINDOWS_FAULT)/moved.txt)" ;; \
	    overlap) fresh=$(FILL_WINDOWS_FAULT)/fresh; expect='are closer than' ;; \
	    frozen) layout=$(FILL_WINDOWS_STRIPPED).def; fresh=$(FILL_WINDOWS_TEST)/stripped/fresh; \
	      layers='$(filter-out Metal2,$(FILL_WINDOWS_TEST_LAYERS))'; expect='touched nets with other wires on Metal2' ;; \
	  esac; \
	  status=0; \
	  $(PYTHON) flow/fill_windows.py $(FILL_WINDOWS_ARGS) --change-layers $$layers --def $$layout --touched $$touched \
	    --fresh $$fresh --out $(FILL_WINDOWS_FAULT)/$$fault > $(FILL_WINDOWS_FAULT)/$$fault.rpt 2>&1 || status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -qF "$$expect" $(FILL_WINDOWS_FAULT)/$$fault.rpt; then \
	    cat $(FILL_WINDOWS_FAULT)/$$fault.rpt; echo "fill-windows-fault: $$fault was not reported (exit $$status)"; exit 1; \
	  fi; \
	  grep -E 'FAIL|other wires' $(FILL_WINDOWS_FAULT)/$$fault.rpt | cut -c1-160; echo "fill-windows-fault: $$fault reported"; \
	done
	@awk 'done || $$1 != "Activ" { print; next } { done = 1 }' $(FILL_WINDOWS_SAME)/fill_shapes.txt > $(FILL_WINDOWS_FAULT)/fill_shapes.txt
	@status=0; \
	$(PYTHON) scripts/check_fill_front.py --fill $(FILL_WINDOWS_FAULT)/fill_shapes.txt --released $(FILL_RELEASED)/fill_shapes.txt \
	  --layers $(FILL_FRONT) > $(FILL_WINDOWS_FAULT)/front.rpt 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q '^check-fill-front: FAIL' $(FILL_WINDOWS_FAULT)/front.rpt; then \
	  cat $(FILL_WINDOWS_FAULT)/front.rpt; echo "fill-windows-fault: a lost Activ square was not reported (exit $$status)"; exit 1; \
	fi; \
	grep '^check-fill-front' $(FILL_WINDOWS_FAULT)/front.rpt; echo "fill-windows-fault: a lost Activ square reported"
	@status=0; \
	$(PYTHON) flow/fill_front_keep.py --filled $(FILL_WINDOWS_SAME)/$(TOP).gds --shapes $(FILL_WINDOWS_SAME)/drawn_shapes.txt \
	  --unfilled $(FILL_WINDOWS_SAME)/layout/$(TOP).gds --released-unfilled $(FILL_RELEASED)/layout/$(TOP).gds \
	  --released-shapes $(FILL_WINDOWS_FAULT)/fill_shapes.txt --top $(TOP) --datatype $(FILL_DATATYPE) \
	  --clearance $(FILL_FRONT_CLEARANCE) --out $(FILL_WINDOWS_FAULT)/keep.gds --out-shapes $(FILL_WINDOWS_FAULT)/keep_shapes.txt \
	  > $(FILL_WINDOWS_FAULT)/keep.rpt 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q 'differ from the release for another reason' $(FILL_WINDOWS_FAULT)/keep.rpt; then \
	  cat $(FILL_WINDOWS_FAULT)/keep.rpt; echo "fill-windows-fault: a released square that nothing took away was not reported (exit $$status)"; exit 1; \
	fi; \
	grep 'FAIL' $(FILL_WINDOWS_FAULT)/keep.rpt; echo "fill-windows-fault: a released square that nothing took away reported"; \
	rm -f $(FILL_WINDOWS_FAULT)/moved.def $(FILL_WINDOWS_FAULT)/fill_shapes.txt
