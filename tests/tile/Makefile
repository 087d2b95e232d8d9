# Tile unit tests: random pairs through nfp_tile against the model, and every s code below 1
# through the scalar unit. Vectors and builds go to build/tile_rtl.

ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/tile_rtl
SEEDS ?= 1 2 3
SWEEPS ?= 60
RECORDS ?= 80
JOBS ?= 4

RTL := $(shell sed 's|^|$(ROOT)/|' $(ROOT)/tests/tile/files.f)
MODELS := $(ROOT)/tb/models/ICGx1_ASAP7_75t_L.sv
VERILATOR := verilator --binary --timing --assert -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style

.PHONY: all tile kernel clean

all: tile kernel

$(BUILD)/tile/Vtile_tb: $(RTL) $(MODELS) tile_tb.sv
	mkdir -p $(BUILD)
	$(VERILATOR) --top-module tile_tb -Mdir $(BUILD)/tile $(MODELS) $(RTL) tile_tb.sv > $(BUILD)/tile_build.log

$(BUILD)/kernel/Vkernel_tb: $(RTL) $(MODELS) kernel_tb.sv
	mkdir -p $(BUILD)
	$(VERILATOR) --top-module kernel_tb -Mdir $(BUILD)/kernel $(MODELS) $(RTL) kernel_tb.sv > $(BUILD)/kernel_build.log

tile: $(BUILD)/tile/Vtile_tb
	for seed in $(SEEDS); do \
	  python3 gen_vectors.py --seed $$seed --sweeps $(SWEEPS) --records $(RECORDS) --out $(BUILD)/vectors_$$seed || exit 1; \
	  $(BUILD)/tile/Vtile_tb +vectors=$(BUILD)/vectors_$$seed | tee $(BUILD)/tile_$$seed.log; \
	  grep -q '^BENCH PASS' $(BUILD)/tile_$$seed.log || exit 1; \
	done

kernel: $(BUILD)/kernel/Vkernel_tb
	python3 gen_vectors.py --kernel --out $(BUILD)/kernel_vectors
	$(BUILD)/kernel/Vkernel_tb +vectors=$(BUILD)/kernel_vectors | tee $(BUILD)/kernel.log
	grep -q '^BENCH PASS' $(BUILD)/kernel.log

clean:
	rm -rf $(BUILD)/tile $(BUILD)/kernel $(BUILD)/vectors_* $(BUILD)/kernel_vectors
