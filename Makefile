SHELL := bash
BUILD ?= build
THREADS ?= 8

.PHONY: all FORCE
.SECONDARY:
all: place

include $(sort $(wildcard flow/mk/*.mk))
