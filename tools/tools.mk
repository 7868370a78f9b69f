THREADS = 8

SYNTH = gatesyn tools/synth.tcl
PNR = laypnr -threads $(THREADS) -no_splash -exit
# parasitics of a routed def are extracted in OpenROAD, since laypnr's extraction of the same def with
# the same rules gave the top's clock trunk nets 11 to 13% less capacitance than sign-off reads
EXTRACT = openroad -threads $(THREADS) -no_splash -exit
PNR_HOOKS = ESTIMATE_HOOK=tools/hooks/estimates.tcl PLACE_HOOK=tools/hooks/place.tcl TIMING_HOOK=tools/hooks/timing.tcl
SIM_VERILATOR = poppy verilate
SIM_FOUR_STATE = poppy sim
EQUIV = eqcheck
TRUNK_HOOK = TRUNK_HOOK=tools/hooks/trunk.tcl
