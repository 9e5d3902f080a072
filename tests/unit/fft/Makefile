# =============================================================================
# Makefile  FFT engine unit test
# =============================================================================

ROOT    := $(abspath ../../..)
BUILD   ?= $(ROOT)/build/fft/unit
VECTORS := $(BUILD)/vectors
JOBS    ?= 2

RTL := $(ROOT)/tb/models/fakeram_256x128.v \
       $(ROOT)/rtl/lib/sram_256x128.sv \
       $(wildcard $(ROOT)/rtl/fft_*.sv)

.PHONY: test test-corrupt test-corrupt-delta test-corrupt-mark model-check clean

# Bit-exact run against the model
test: model-check $(BUILD)/obj/Vtb_fft
	python3 make_vectors.py $(VECTORS)
	cd $(VECTORS) && $(BUILD)/obj/Vtb_fft

# Same run with one expected pair changed; it must fail
test-corrupt: $(BUILD)/obj/Vtb_fft
	python3 make_vectors.py $(VECTORS) --corrupt
	cd $(VECTORS) && ! $(BUILD)/obj/Vtb_fft
	python3 make_vectors.py $(VECTORS)

# Same run expecting one symbol's window offset wrong; it must fail
test-corrupt-delta: $(BUILD)/obj/Vtb_fft
	python3 make_vectors.py $(VECTORS) --corrupt-delta
	cd $(VECTORS) && ! $(BUILD)/obj/Vtb_fft
	python3 make_vectors.py $(VECTORS)

# Same run expecting one symbol's slot number wrong; it must fail
test-corrupt-mark: $(BUILD)/obj/Vtb_fft
	python3 make_vectors.py $(VECTORS) --corrupt-mark
	cd $(VECTORS) && ! $(BUILD)/obj/Vtb_fft
	python3 make_vectors.py $(VECTORS)

# Model against numpy.fft
model-check:
	python3 $(ROOT)/model/fft.py

$(BUILD)/obj/Vtb_fft: tb_fft.sv $(RTL)
	python3 make_vectors.py $(VECTORS)
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
	  -j $(JOBS) --top-module tb_fft -I$(VECTORS) \
	  --Mdir $(BUILD)/obj $(RTL) tb_fft.sv

clean:
	rm -rf $(BUILD)
