SHELL := /bin/bash
export TMPDIR := /tmp

.PHONY: all
all: flow

include $(sort $(wildcard mk/*.mk))
