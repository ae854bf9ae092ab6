ROOT   := $(abspath ../../..)
BUILD  ?= $(ROOT)/build/scalar
# RTL_DIR, from the repository's root or absolute, runs a copy of the RTL
RTL    := $(if $(RTL_DIR),$(if $(filter /%,$(RTL_DIR)),$(RTL_DIR),$(ROOT)/$(RTL_DIR)),$(ROOT)/rtl)
MODELS := $(ROOT)/sim/models
HERE   := $(abspath .)
SEED   ?= 1

export PYTHONDONTWRITEBYTECODE = 1

include $(ROOT)/tools/tools.mk

ARITH_FILES  := $(RTL)/arith_unit.v $(RTL)/recip_table.v $(RTL)/rsqrt_table.v $(RTL)/booth_encoder.v \
                $(RTL)/booth_multiplier.v $(RTL)/csa_tree.v $(RTL)/compressor_4_2.v $(RTL)/full_adder.v \
                $(RTL)/clock_gate.v $(MODELS)/ICGx1_ASAP7_75t_R.v
SCALAR_FILES := $(RTL)/scalar_unit.v $(ARITH_FILES) $(RTL)/sram_256x32.v $(MODELS)/fakeram7_256x32.v
OUT_FILES    := $(RTL)/out_unit.v $(RTL)/out_round.v $(ARITH_FILES) $(RTL)/sram_256x64.v $(MODELS)/fakeram_256x64.v

TESTS := tables recip rsqrt flush balance output

.PHONY: all $(TESTS)

all: $(TESTS)

tables:
	python3 gen_tables.py --check

# vectors from the model, then the testbench in the build folder
define run
	mkdir -p $(BUILD)/$(1)
	python3 vectors.py $(1) --out $(BUILD)/$(1) --seed $(SEED)
	cd $(BUILD)/$(1) && $(SIM_FOURSTATE) --top $(2) $(wildcard $(HERE)/$(2).v $(HERE)/$(2).sv) $(3) +seed=$(SEED) $(4) | tee run.log
	grep -q '^PASS' $(BUILD)/$(1)/run.log
endef

recip:
	$(call run,recip,tb_arith_unit,$(ARITH_FILES),+function=recip)

rsqrt:
	$(call run,rsqrt,tb_arith_unit,$(ARITH_FILES),+function=rsqrt)

# FLUSH_FLAGS=+ports_only leaves out the check of the pipeline's valid bits
flush:
	$(call run,flush,tb_arith_flush,$(ARITH_FILES),$(FLUSH_FLAGS))

balance:
	$(call run,balance,tb_scalar_unit,$(SCALAR_FILES))

output:
	$(call run,output,tb_out_unit,$(OUT_FILES))
