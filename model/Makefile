# Protocol models, checked with Rumur outside CI

BUILD ?= $(abspath ../build/model)
THREADS ?= 4
TIME_LIMIT ?= 300
FAULT ?= 0
CC ?= gcc
CFLAGS_MODEL := -O2 -mcx16

MESSAGES := rsp_messages.m
PIPELINE := rsp_slice_pipeline.m

# Sizes of each run, as edits of the constants in the model files
messages-release_SOURCE := $(MESSAGES)
messages-release_EDIT := -e 's/^  WRITER : .*;/  WRITER : 0;/'
messages-release_CHECK :=
messages-acquire_SOURCE := $(MESSAGES)
messages-acquire_EDIT := -e 's/^  WRITER : .*;/  WRITER : 1;/'
messages-acquire_CHECK :=
messages-drain_SOURCE := $(MESSAGES)
messages-drain_EDIT := -e 's/^  WRITER : .*;/  WRITER : 0;/' \
	-e 's/^  DRAIN_TIMEOUT : .*;/  DRAIN_TIMEOUT : false;/'
messages-drain_CHECK :=
pipeline_SOURCE := $(PIPELINE)
pipeline_EDIT :=
pipeline_CHECK := --deadlock-detection off
pipeline-load_SOURCE := $(PIPELINE)
pipeline-load_EDIT := -e 's/^  OTHER_ROWS : .*;/  OTHER_ROWS : true;/' \
	-e 's/^  STORE_BUDGET : .*;/  STORE_BUDGET : 0;/' \
	-e 's/^  CLEAN_BUDGET : .*;/  CLEAN_BUDGET : 0;/' \
	-e 's/^  START_BUDGET : .*;/  START_BUDGET : 0;/'
pipeline-load_CHECK := --deadlock-detection off

RUNS := messages-release messages-acquire messages-drain pipeline pipeline-load

# Broken rules that each run must reject (run and fault number)
BROKEN := messages-release:1 messages-acquire:1 messages-release:2 \
	messages-release:3 messages-release:4 messages-release:5 \
	messages-acquire:5 messages-release:6 messages-drain:7 \
	messages-release:8 messages-acquire:8 \
	pipeline:1 pipeline-load:2 pipeline:3 pipeline:4 pipeline:5 \
	pipeline:6 pipeline:7 pipeline:8

.PHONY: all faults clean $(RUNS)

all: $(RUNS)

# Build and run one configuration. EXPECT=pass fails the target on an
# error, EXPECT=error fails it when no error is found.
define check
	@mkdir -p $(BUILD)
	@name=$(1)-fault$(2); \
	sed $($(1)_EDIT) -e 's/^  FAULT : .*;/  FAULT : $(2);/' $($(1)_SOURCE) > $(BUILD)/$$name.m && \
	rumur --quiet --threads $(THREADS) $($(1)_CHECK) --output $(BUILD)/$$name.c $(BUILD)/$$name.m && \
	$(CC) $(CFLAGS_MODEL) -o $(BUILD)/$$name $(BUILD)/$$name.c -lpthread || exit 1; \
	start=$$(date +%s); \
	timeout $(TIME_LIMIT) $(BUILD)/$$name > $(BUILD)/$$name.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -E '^[[:space:]]+[0-9]+ states, ' $(BUILD)/$$name.log | tail -1 | sed 's/^[[:space:]]*//'); \
	error=$$(grep -A2 'error trace for the error' $(BUILD)/$$name.log | sed -n 3p | sed 's/^[[:space:]]*//'); \
	[ -z "$$error" ] && error=$$(grep -m1 'liveness property .* violated' $(BUILD)/$$name.log | sed 's/^[[:space:]]*//;s/:$$//'); \
	if [ $$status -eq 124 ]; then result="not finished in $(TIME_LIMIT) s"; \
	elif [ $$status -eq 0 ] && grep -q 'No error found' $(BUILD)/$$name.log; then result="no error"; \
	elif [ $$status -eq 1 ] && grep -q 'error(s) found' $(BUILD)/$$name.log; then result="error: $$error"; \
	else result="verifier exit $$status"; fi; \
	echo "$$name: $$states ($$seconds s wall): $$result"; \
	case "$(3):$$result" in \
	  pass:"no error") ;; \
	  error:error*) ;; \
	  *) echo "$$name: expected $(3), see $(BUILD)/$$name.log"; exit 1;; \
	esac
endef

$(RUNS):
	$(call check,$@,$(FAULT),$(if $(filter 0,$(FAULT)),pass,error))

faults:
	@failed=0; \
	for item in $(BROKEN); do \
	  $(MAKE) --no-print-directory $${item%%:*} FAULT=$${item##*:} || failed=1; \
	done; \
	exit $$failed

clean:
	rm -rf $(BUILD)
