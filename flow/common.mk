# libraries and cells shared by synthesis and layout

ASAP7_DIR ?= $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR = $(ASAP7_DIR)/lib/NLDM

# flops, clock gates and clock buffers come from the first flavour
DSV_VT = LVT RVT SLVT

# xp33 and other fractional drives stay barred as in the platform, and so does DFFHQx4, which has
# no scan twin; sequential cells are LVT only, because the kit update bans the SLVT ones
DSV_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* \
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL \
  DHL*_ASAP7_75t_R DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_R DLL*_ASAP7_75t_SL \
  ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL

# slow corner, LVT first
dsv_ss_libs = $(foreach vt,$(DSV_VT), \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)

dsv_cell_lefs = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# a spare cluster: gates for a fix in a register, counter or state machine, and a scan flop, all LVT
# and none that the kit update bans; the tie cell comes on top
DSV_SPARE_CELLS = INVx2:2 BUFx2:1 NAND2x1:1 NOR2x1:1 NOR3x1:1 AND2x2:2 AND3x1:1 OR2x2:2 AO22x1:1 XOR2x1:1 SDFHx1:1
