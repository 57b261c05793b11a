# WINDOW FILL, ROUTER SESSIONS
# The keep-out nets of the changed DEF and its own metal fill, with and
# without the keep-out, as every level gets them. The window step takes from
# this fill only what falls in its windows.
define fill_windows_router
$(1)/keepout_nets.txt: $(1)/layout/$(TOP).def
	@rm -f $$@ $(1)/runtime.txt
	@start=$$$$(date +%s); \
	$$(FILL_ENV) FILL_DEF=$$< FILL_KEEPOUT_NETS=$$@.new \
	  $$(FILL_LAYPNR) -log $(1)/keepout.log flow/fill_keepout.tcl > /dev/null 2>&1 \
	  || { tail -5 $(1)/keepout.log; exit 1; }; \
	test -s $$@.new || { echo "fill windows: no keep-out net in $(1)"; exit 1; }; \
	mv $$@.new $$@; \
	echo "keepout $$$$(( $$$$(date +%s) - start )) s" >> $(1)/runtime.txt

$(1)/fresh/grounded.def: $(1)/keepout_nets.txt
	@rm -f $$@
	@start=$$$$(date +%s); mkdir -p $(1)/fresh/open; \
	for run in open keepout; do \
	  if [ $$$$run = open ]; then out=$(1)/fresh/open; use=0; grounded=; \
	  else out=$(1)/fresh; use=1; grounded=$$@.new; fi; \
	  $$(FILL_ENV) FILL_DEF=$(1)/layout/$(TOP).def FILL_OUT=$$$$out FILL_KEEPOUT_NETS=$$< \
	    FILL_KEEPOUT_USE=$$$$use FILL_GROUNDED=$$$$grounded FILL_RULES=$(1)/layout/fill_rules.json \
	    FILL_SPACING=$(1)/layout/fill_spacing.txt \
	    $$(FILL_LAYPNR) -log $$$$out/fill.log flow/fill.tcl > /dev/null 2>&1 \
	    || { tail -5 $$$$out/fill.log; exit 1; }; \
	done; \
	test -s $$@.new || { echo "fill windows: no grounded DEF in $(1)/fresh"; exit 1; }; \
	mv $$@.new $$@; \
	echo "fresh metal $$$$(( $$$$(date +%s) - start )) s" >> $(1)/runtime.txt
endef
$(foreach folder,$(FILL_WINDOWS_FOLDERS),$(eval $(call fill_windows_router,$(folder))))
