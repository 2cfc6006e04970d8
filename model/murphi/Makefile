MODELS  := update_loop handshake
BUILD   ?= ../../build/murphi
THREADS ?= 2
CFLAGS  := -O2 -mcx16

RUMUR := rumur
CC    := gcc

.PHONY: all clean $(MODELS)

all: $(MODELS)

$(MODELS): %: $(BUILD)/%
	timeout 300 $(BUILD)/$@ --color=off > $(BUILD)/$@.log 2>&1; status=$$?; \
	sed -n '/^Status:/,$$p' $(BUILD)/$@.log; \
	test $$status -eq 0

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
