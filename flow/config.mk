# ------------------------------------------------------------------------------
# config.mk : ORFS synthesis settings for mullion_fde
# ------------------------------------------------------------------------------

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export PLATFORM    = asap7
export DESIGN_NAME = mullion_fde

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# RTL_FILES and RTL_INCLUDE come from design.json unless set on the command line
design_key = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_ROOT)/design.json")).get("$(1)") or []))')
ifeq ($(origin RTL_FILES),undefined)
  RTL_FILES := $(call design_key,files)
endif
ifeq ($(origin RTL_INCLUDE),undefined)
  RTL_INCLUDE := $(call design_key,inc)
endif

export VERILOG_FILES        = $(foreach file,$(RTL_FILES),$(abspath $(PROJECT_ROOT)/$(file)))
export VERILOG_INCLUDE_DIRS = $(foreach dir,$(RTL_INCLUDE),$(abspath $(PROJECT_ROOT)/$(dir)))
export SDC_FILE             = $(PROJECT_ROOT)/constraints/mullion_fde.sdc
export SYNTH_HDL_FRONTEND   = slang

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x256.lib

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS  = 1000
export ABC_AREA                = 0
export SYNTH_HIERARCHICAL      = 1

# The stock adder map (FAx1, HAxp5) and the yosys-internal abc pass leave the
# datapath slow at 1 GHz, so adders are mapped by the ORFS abc pass alone.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

# desc keeps two 64 x 236 patch stores in flops (15,104 bits each), above
# the ORFS default of 4,096 that stops synthesis.
export SYNTH_MEMORY_MAX_BITS = 16384

# Register names that the rtl check pairs with the RTL
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/synth_canonicalize.tcl
