# SYNTHESIS
SYNTH_EXE := gatesyn
synthesize = $(SYNTH_EXE) tools/synth.tcl $(1) $(2) $(3) $(THREADS)

# PLACE AND ROUTE
# The layout flow takes laypnr in place of openroad, with the same scripts.
PNR_EXE := $(shell command -v laypnr)
export OPENROAD_EXE := $(PNR_EXE)
pnr_script = $(PNR_EXE) -exit -no_init -threads $(THREADS) $(1)

# CLOCK TREE
# laypnr's tree builder spends skew on timing unless its own option bounds it.
# The bound is a clock tree setting, so only its name is given here.
export CTS_TOOL_ARGS = -max_skew $$(CTS_MAX_SKEW)

# EQUIVALENCE
# EQUIV_THREADS caps eqcheck beside other work. THREADS is part of every
# layout stage's command line, so changing it for a proof would rebuild the
# layout.
EQUIV_THREADS ?= $(THREADS)
# $(call prove_equal,FILE_LIST,STAGES,SYNTH_NETLIST,NETLIST_OR_ODB,WORK_DIR)
prove_equal = tools/equiv.sh $(1) $(2) $(3) $(4) $(5) $(EQUIV_THREADS)

# $(call prove_unit_equal,TOP,GOLDEN_LIST,CANDIDATE_LIST,WORK_DIR): one unit
# without registers, elaborated from two file lists with their own defines
prove_unit_equal = tools/equiv_unit.sh $(1) $(2) $(3) $(4) $(EQUIV_THREADS)
