THREADS ?= 8

SYNTH = gatesyn
PNR = laypnr -exit -no_init -no_splash -threads $(THREADS)
SIM = poppy sim
EQUIV = eqcheck

# synthesis reads its settings from the environment
SYNTH_SCRIPT = tools/synth.tcl

# equivalence, in two steps that the Makefile fills in with the level's top, clocks and libraries and the folder of
# the step's inputs: the synthesized netlist against a reference of the RTL, with synthesis's stages as hints, and
# the placed netlist against the synthesized one, register by register, with copies of a clock gate taken as one.
# $(1) top, $(2) reference, $(3) sources, $(4) the cell and macro libraries, macros last, so that instantiated cells,
# the SRAMs and the hardened lanes stand as cells
synth_reference = $(SYNTH) ref --top $(1) $(addprefix --lib ,$(4)) -o $(2) $(3)
EQUIV_SYNTH_JOB = tools/equiv_synth.yaml
EQUIV_PLACE_JOB = tools/equiv_place.yaml
equiv_run = $(EQUIV) --config $(1)
# the checker's exit statuses for a netlist that it refuses to prove: 1 a difference found, 2 no proof; 0 is a proof,
# and 3 to 5 stand for a refused input or job or a checker that could not run
EQUIV_REFUSED_EXITS = 1 2

# simulator settings for the project's own scan shift and four-state checks
SIM_FLAGS = --threads $(THREADS) --build-threads $(THREADS)
NETLIST_SIM_FLAGS = -nospecify
# a bench run ends at its first failed assertion, so no BENCH PASS follows one
BENCH_SIM_FLAGS = --stop-after-errors 1
export SIM SIM_FLAGS NETLIST_SIM_FLAGS BENCH_SIM_FLAGS
