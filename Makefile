SHELL := bash
BUILD ?= build
THREADS ?= 4

.PHONY: all FORCE
.SECONDARY:
all: place

include $(sort $(wildcard flow/mk/*.mk))
