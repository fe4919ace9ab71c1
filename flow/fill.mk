# DENSITY FILL
# The abstract obstructs Metal1 to TopMetal1 over the whole die, so the SoC's fill stops at the block's edge
# below TopMetal2 and the block carries its own. The gds rule fills KLayout's merge into 6_final.gds, the
# GDS that sign-off reads. A failed fill leaves no 6_final.gds behind, so the next make runs it again.
FILL_INPUTS = flow/fill.mk flow/fill.py
FILL_MACROS = RM_IHPSG13_*
FILL_LOG    = $(FLOW_LOGS)/6_2_fill.log

$(eval $(call flow_stamp,fill,$(FILL_INPUTS)))

# $(call fill_gds,MERGED,FILLED)
define fill_gds
	rm -f $(2) $(2).part
	@mkdir -p $(dir $(FILL_LOG))
	klayout -b -r flow/fill.py -rd input=$(1) -rd output=$(2).part -rd top=srr_rx -rd macros='$(FILL_MACROS)' \
	  > $(FILL_LOG) 2>&1 || { tail $(FILL_LOG); exit 1; }
	cat $(FILL_LOG)
	mv $(2).part $(2)
endef
