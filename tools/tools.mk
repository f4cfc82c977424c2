# tools by step, and the words that start them
SYNTHESIS   ?= gatesyn
LAYOUT      ?= laypnr
SIMULATOR   ?= poppy
EQUIVALENCE ?= eqcheck
VIEWER      ?= openroad
EXTRACTOR   ?= openroad
SIGNOFF     ?= signoff

THREADS ?= 8

SYNTHESIZE = $(SYNTHESIS) $(TOOLS_DIR)/synth.tcl
PNR        = $(LAYOUT) -threads $(THREADS) -no_init -no_splash -exit
PICTURE    = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -no_splash -exit
EXTRACT    = $(EXTRACTOR) -threads $(THREADS) -no_init -no_splash -exit
PNR_HOOKS  = $(TOOLS_DIR)/hooks

# flops without a scan twin stay out, and so do the cells that the layout keeps to itself
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# messages of a constraint that matches nothing, from synthesis and from the timer of the layout
UNMATCHED_SDC = \[SDC-002\]|\[WARNING STA-0(3[3-6][0-9]|47[0-9])\]

export THREADS PNR_HOOKS SYNTH_DONT_USE

# the platform's GDS stream-out runs in KLayout, and its layer file is written by Python
STREAM ?= klayout
PYTHON ?= python3
