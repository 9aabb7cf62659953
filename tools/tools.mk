# Rawson-AEC tools

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# Synthesis: the script, then its output folder, LANES and the sources
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# Layout: one stage script, run to its end
PNR_RUN = $(PNR) -exit
