PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# threshold flavours, the first gives flops, clock buffers, ties and taps
VT_TAGS := L R SL
VT_NAMES := LVT RVT SLVT

TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEFS := $(foreach t,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(t)_1x_220121a.lef)

lib_set = $(foreach v,$(VT_NAMES),$(LIB_DIR)/asap7sc7p5t_AO_$(v)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(v)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(v)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(v)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(v)_$(1)_nldm_220123.lib)
LIB_FILES_SLOW := $(call lib_set,SS)
LIB_FILES_FAST := $(call lib_set,FF)
LIB_FILES_TYPICAL := $(call lib_set,TT)

# macros have a typical view only, read at every corner
MACRO_LEFS = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
MACRO_LIBS = $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)

# cells kept out of synthesis and repair
# DFFHQx4 has no scan twin, so flops must map to DFFHQNx* for the SDFH swap.
DONT_USE_SYNTH := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
DONT_USE_PLACE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFF* DHL* DLL*

# synthesis maps combinational logic to these flavours, flops to the first
SYNTH_VTS := LVT
ABC_DRIVER := BUFx2_ASAP7_75t_L
ABC_LOAD := 3.9

TAP_CELL := TAPCELL_ASAP7_75t_R
TIE_HI := TIEHIx1_ASAP7_75t_L H
TIE_LO := TIELOx1_ASAP7_75t_L L
PORT_BUFFER := BUFx4_ASAP7_75t_L
# the gate of scan_en on each scan_out (flow/scripts/scan_stitch.tcl)
SCAN_OUT_GATE := AND2x2_ASAP7_75t_L
SITE := asap7sc7p5t

PLATFORM_VARS := PLATFORM_DIR VT_TAGS TECH_LEF SC_LEFS LIB_FILES_SLOW LIB_FILES_FAST \
  LIB_FILES_TYPICAL MACRO_LEFS MACRO_LIBS DONT_USE_SYNTH DONT_USE_PLACE TAP_CELL TIE_HI TIE_LO \
  PORT_BUFFER SCAN_OUT_GATE SITE SYNTH_VTS ABC_DRIVER ABC_LOAD
