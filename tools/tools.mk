SYNTH ?= gatesyn
PNR ?= laypnr
OPENROAD_EXE ?= /usr/local/bin/laypnr
SIM ?= poppy sim
SIM_VERILATOR ?= poppy verilate
LEC ?= eqcheck
SIM_THREAD_OPTIONS ?= --threads 2 --build-threads 2
