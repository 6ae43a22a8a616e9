# -----------------------------------------------------------------------------
# Makefile  Murphi protocol models checked with rumur
# -----------------------------------------------------------------------------

ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
OUT     := $(ROOT)/build/model
MODELS  := nfb_messages nfb_bank_pipeline

RUMUR   := rumur
CC      := gcc
CFLAGS  := -std=c11 -O2 -mcx16
THREADS := 3
TIMEOUT := 300

.PHONY: all $(MODELS)

all: $(MODELS)
	@echo "MODEL PASS all"

# =============================================================================
# Verifier sources and binaries
# =============================================================================

$(OUT):
	mkdir -p $@

$(MODELS:%=$(OUT)/%.c): $(OUT)/%.c: %.m | $(OUT)
	@command -v $(RUMUR) > /dev/null || { echo "MODEL FAIL $*: $(RUMUR) is not installed (Debian package rumur)"; exit 1; }
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(MODELS:%=$(OUT)/%): $(OUT)/%: $(OUT)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# =============================================================================
# Runs
# =============================================================================

# A time-out fails the model like an error does.
$(MODELS): %: $(OUT)/%
	@start=$$(date +%s); \
	timeout $(TIMEOUT) $(OUT)/$* > $(OUT)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(sed -n 's/^[[:space:]]*\([0-9]* states\), .*/\1/p' $(OUT)/$*.log | tail -n 1); \
	if [ $$status -eq 0 ] && grep -q "No error found" $(OUT)/$*.log; then \
	  echo "MODEL PASS $*: $$states, $$seconds s"; \
	elif [ $$status -eq 124 ]; then \
	  echo "MODEL FAIL $*: time-out after $(TIMEOUT) s, log in $(OUT)/$*.log"; exit 1; \
	else \
	  reason=$$(sed -n '/error trace for the error/{n;n;p;q;}' $(OUT)/$*.log); \
	  [ -n "$$reason" ] || reason=$$(grep -m 1 -E "violated|not hit|deadlock" $(OUT)/$*.log); \
	  echo "MODEL FAIL $*: $$(echo $${reason%:}), exit status $$status, log in $(OUT)/$*.log"; exit 1; \
	fi
