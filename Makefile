# ============================================================================
# Makefile
# Kankakee-LRP build: model, simulation, synthesis, layout, sign-off
# ============================================================================

SHELL       := /bin/bash
BUILD       := build
PYTHON      ?= python3
THREADS     ?= 8

.PHONY: all
all: cases bench

-include tools/tools.mk
-include model/model.mk
-include tb/tb.mk
-include flow/flow.mk
