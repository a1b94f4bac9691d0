THREADS ?= 8

SYNTH = gatesyn
PNR = laypnr -exit -no_init -no_splash -threads $(THREADS)
SIM = poppy sim
EQUIV = eqcheck

# synthesis reads its settings from the environment
SYNTH_SCRIPT = tools/synth.tcl

# equivalence: a reference of the RTL without the scan outputs, and the checker's job, which the Makefile
# fills in with the level's top, clocks and libraries; $(1) top, $(2) reference, $(3) sources, $(4) the cell and
# macro libraries, macros last, so that instantiated cells, the SRAMs and the hardened lanes stand as cells
synth_reference = $(SYNTH) ref --top $(1) --remove-port scan_out $(addprefix --lib ,$(4)) -o $(2) $(3)
EQUIV_JOB = tools/equiv.yaml
equiv_run = $(EQUIV) --config $(1)

# simulator settings for the project's own scan shift and four-state checks
SIM_FLAGS = --threads $(THREADS) --build-threads $(THREADS)
NETLIST_SIM_FLAGS = -nospecify
export SIM SIM_FLAGS NETLIST_SIM_FLAGS
