# one command rebuilds every result: make all
.PHONY: all model sim synth place signoff ci clean

BUILD ?= build

all: place

-include tools/tools.mk
-include model/model.mk
-include tb/bench.mk
-include flow/grade.mk
-include flow/flow.mk
-include checks/checks.mk
