# SYNTHESIS
SYNTH_EXE := gatesyn
synthesize = $(SYNTH_EXE) tools/synth.tcl $(1) $(2) $(3) $(THREADS)

# PLACE AND ROUTE
# The layout flow takes laypnr in place of openroad, with the same scripts.
PNR_EXE := $(shell command -v laypnr)
export OPENROAD_EXE := $(PNR_EXE)
pnr_script = $(PNR_EXE) -exit -no_init -threads $(THREADS) $(1)
