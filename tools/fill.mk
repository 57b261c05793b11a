# BLOCK FILL, ROUTER SESSIONS
# The keep-out nets and the metal fill of each revision. The router has
# get_fanin in place of all_fanin, and its density_fill reads the same rules
# as OpenROAD's.
LAYPNR ?= laypnr
FILL_TOOL_VERSION = $(LAYPNR) -version
FILL_LAYPNR = timeout 1800 $(LAYPNR) -threads $(FILL_THREADS) -no_splash -exit

define fill_router
$(FILL_ROOT)/$(1)/keepout_nets.txt: $(FILL_ROOT)/$(1)/layout/$(TOP).def
	@rm -f $$@ $(FILL_ROOT)/$(1)/runtime.txt
	@start=$$$$(date +%s); \
	$$(FILL_ENV) FILL_DEF=$$< FILL_KEEPOUT_NETS=$$@.new \
	  $$(FILL_LAYPNR) -log $(FILL_ROOT)/$(1)/keepout.log flow/fill_keepout.tcl > /dev/null 2>&1 \
	  || { tail -5 $(FILL_ROOT)/$(1)/keepout.log; exit 1; }; \
	test -s $$@.new || { echo "fill $(1): no keep-out net"; exit 1; }; \
	mv $$@.new $$@; \
	echo "keepout $$$$(( $$$$(date +%s) - start )) s" >> $(FILL_ROOT)/$(1)/runtime.txt

# The second session fills without the keep-out, for the area it takes and
# for the keep-out check's fault.
$(FILL_ROOT)/$(1)/grounded.def: $(FILL_ROOT)/$(1)/keepout_nets.txt
	@rm -f $$@
	@start=$$$$(date +%s); mkdir -p $(FILL_ROOT)/$(1)/open; \
	for run in open keepout; do \
	  if [ $$$$run = open ]; then out=$(FILL_ROOT)/$(1)/open; use=0; grounded=; \
	  else out=$(FILL_ROOT)/$(1); use=1; grounded=$$@.new; fi; \
	  $$(FILL_ENV) FILL_DEF=$(FILL_ROOT)/$(1)/layout/$(TOP).def FILL_OUT=$$$$out FILL_KEEPOUT_NETS=$$< \
	    FILL_KEEPOUT_USE=$$$$use FILL_GROUNDED=$$$$grounded FILL_RULES=$(FILL_ROOT)/$(1)/layout/fill_rules.json \
	    FILL_SPACING=$(FILL_ROOT)/$(1)/layout/fill_spacing.txt \
	    $$(FILL_LAYPNR) -log $$$$out/fill.log flow/fill.tcl > /dev/null 2>&1 \
	    || { tail -5 $$$$out/fill.log; exit 1; }; \
	done; \
	test -s $$@.new || { echo "fill $(1): no grounded DEF"; exit 1; }; \
	mv $$@.new $$@; \
	echo "metal $$$$(( $$$$(date +%s) - start )) s" >> $(FILL_ROOT)/$(1)/runtime.txt
endef
$(foreach revision,$(FILL_REVISIONS),$(eval $(call fill_router,$(revision))))
