# Tool steps of the build

include tools/tools.mk
include tools/synth.mk
include tools/sim.mk
include tools/eqcheck/eqcheck.mk
include tools/flow.mk
include tools/handoff.mk
