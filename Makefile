# Coronado-LRA build: simulation, synthesis, layout, sign-off and hand-off views
SHELL := /bin/bash
BUILD ?= build
LEVELS := lra_channel coronado_lra
THREADS ?= 4
export TMPDIR := /tmp

.PHONY: all help ci
all: help

help:
	@echo "make sim | model | model-bad | synth | place | layout | handoff | signoff-early | checks | checks-targets | signoff"

ci:
	scripts/ci.sh

-include tools/*.mk
-include flow/*.mk
-include signoff/signoff.mk
-include model/model.mk
-include tests/*.mk
