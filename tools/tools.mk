# ----------------------------------------------------------------------
# tools.mk              Commands of the synthesis, layout and check tools
# ----------------------------------------------------------------------

# ======================================================================
# Synthesis
# ======================================================================

SYNTHESIZE      := nice gatesyn tools/synth.tcl

# ======================================================================
# Place and route
# ======================================================================

# The stock flow runs on this executable, and so do the project's own
# layout scripts.
PNR_EXE         := /usr/local/bin/laypnr
PNR_SCRIPT      := nice $(PNR_EXE) -exit -no_init -no_splash -threads 4

# ======================================================================
# Equivalence and simulation
# ======================================================================

EQUIVALENCE     := nice tools/equiv.sh
SIMULATE        := nice poppy sim

# ======================================================================
# Versions
# ======================================================================

TOOL_VERSIONS   := gatesyn --version; $(PNR_EXE) -version; poppy --version; eqcheck --version
