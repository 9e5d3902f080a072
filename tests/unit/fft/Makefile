# =============================================================================
# Makefile  FFT engine unit test
# =============================================================================

ROOT    := $(abspath ../../..)
BUILD   ?= $(ROOT)/build/fft/unit
VECTORS := $(BUILD)/vectors
JOBS    ?= 2
CANCEL  := $(BUILD)/cancel

RTL := $(ROOT)/tb/models/fakeram_256x128.v \
       $(ROOT)/rtl/lib/sram_256x128.sv \
       $(wildcard $(ROOT)/rtl/fft_*.sv)

VERILATE := verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
            -j $(JOBS) --top-module tb_fft -I$(VECTORS)

.PHONY: test test-corrupt test-corrupt-delta test-corrupt-mark test-cancel-drain \
        test-cancel-passes model-check clean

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

# Drain that keeps its output through a cancel; it must fail on the
# transmit sample check
test-cancel-drain: $(CANCEL)/drain/Vtb_fft
	python3 make_vectors.py $(VECTORS)
	cd $(VECTORS) && ! $(CANCEL)/drain/Vtb_fft > $(CANCEL)/drain.log
	grep -m 3 '^FAIL.*transmit sample after cancel' $(CANCEL)/drain.log

# Engine that drains a transform once the cancel that found it in its
# passes has fallen; it must fail on the transmit sample check
test-cancel-passes: $(CANCEL)/passes/Vtb_fft
	python3 make_vectors.py $(VECTORS)
	cd $(VECTORS) && ! $(CANCEL)/passes/Vtb_fft > $(CANCEL)/passes.log
	grep -m 3 '^FAIL.*transmit sample after cancel' $(CANCEL)/passes.log

# Model against numpy.fft
model-check:
	python3 $(ROOT)/model/fft.py

$(BUILD)/obj/Vtb_fft: tb_fft.sv $(RTL)
	python3 make_vectors.py $(VECTORS)
	$(VERILATE) --Mdir $(BUILD)/obj $(RTL) tb_fft.sv

# Copies with the cancel ignored in one place; each edit must match once
$(CANCEL)/drain/Vtb_fft: tb_fft.sv $(RTL)
	python3 make_vectors.py $(VECTORS)
	mkdir -p $(@D)
	test $$(grep -cF 'if (!rst_n || start || cancel) begin' $(ROOT)/rtl/fft_drain.sv) -eq 1
	sed 's/if (!rst_n || start || cancel) begin/if (!rst_n || start) begin/' \
	  $(ROOT)/rtl/fft_drain.sv > $(@D)/fft_drain.sv
	! cmp -s $(ROOT)/rtl/fft_drain.sv $(@D)/fft_drain.sv
	$(VERILATE) --Mdir $(@D) $(filter-out %/fft_drain.sv,$(RTL)) $(@D)/fft_drain.sv tb_fft.sv

$(CANCEL)/passes/Vtb_fft: tb_fft.sv $(RTL)
	python3 make_vectors.py $(VECTORS)
	mkdir -p $(@D)
	test $$(grep -cF 'assign tx_dropped = tx_cancel || tx_cancelled;' $(ROOT)/rtl/fft_engine.sv) -eq 1
	sed 's/assign tx_dropped = tx_cancel || tx_cancelled;/assign tx_dropped = tx_cancel;/' \
	  $(ROOT)/rtl/fft_engine.sv > $(@D)/fft_engine.sv
	! cmp -s $(ROOT)/rtl/fft_engine.sv $(@D)/fft_engine.sv
	$(VERILATE) --Mdir $(@D) $(filter-out %/fft_engine.sv,$(RTL)) $(@D)/fft_engine.sv tb_fft.sv

clean:
	rm -rf $(BUILD)
