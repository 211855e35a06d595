# ----------------------------------------------------------------------------
# sim.mk - simulator command of the project's simulation checks
# ----------------------------------------------------------------------------

# Simulator options
# The checks fill in the file list, top, seed and their own options. Poppy
# runs in four states unless told otherwise, which these checks rely on.
SIM_THREADS   ?= 4
SIM_COMMAND   := $(SIM) sim --threads $(SIM_THREADS) -f {files} --top {top} --seed {seed} {options}
SIM_DEFINE    := -D{name}
SIM_LIBRARY   := -v {file}
SIM_UNTIMED   := -nospecify

SIM_ARGS = --sim-command='$(SIM_COMMAND)' --sim-define='$(SIM_DEFINE)' \
           --sim-library='$(SIM_LIBRARY)' --sim-untimed='$(SIM_UNTIMED)'
