# Synthesis of the ECO's patch logic: the kit's SLVT cells at the slow corner,
# with the cells that the block's synthesis bars
ECO_PATCH_LIBS = $(foreach lib,SEQ_SLVT_SS_nldm_220123.lib INVBUF_SLVT_SS_nldm_220122.lib.gz \
  SIMPLE_SLVT_SS_nldm_211120.lib.gz AO_SLVT_SS_nldm_211120.lib.gz OA_SLVT_SS_nldm_211120.lib.gz, \
  $(KIT_LIBS)/asap7sc7p5t_$(lib))
ECO_PATCH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DHLx* DLLx* DFF*

# $(call eco-patch-synth,TOP,SOURCE,NETLIST)
define eco-patch-synth
$(SYNTH) --top $(1) $(addprefix --lib ,$(ECO_PATCH_LIBS)) $(foreach cell,$(ECO_PATCH_DONT_USE),--dont-use '$(cell)') \
  --threads 1 --same-polarity -o $(3) $(2) >$(3:.v=.log) 2>&1 || { tail -20 $(3:.v=.log); exit 1; }; \
sed -n 's/^Note: \[FLOW-040\] /synthesis: /p' $(3:.v=.log)
endef
