SHELL := /bin/bash
BUILD ?= build
THREADS ?= 4
PYTHON ?= python3

.PHONY: all help
all: help

help:
	@echo "targets: bench model synth floorplan place ci targets signoff"

include $(sort $(wildcard mk/*.mk))
