BUILD ?= $(CURDIR)/../build/model
THREADS ?= 2
export BUILD THREADS

MESSAGE_TRAFFIC := LANES=2 ENTRIES=2 LINES=1 PORT_RESETS=0
MESSAGE_LINES := LANES=1 ENTRIES=2 LINES=2 PORT_RESETS=0
MESSAGE_REGISTERS := TRAFFIC=false REGISTERS=true CORE_RESETS=2 PORT_RESETS=2
PIPELINE_LANE := LANE_PART=true BANK_PART=false
PIPELINE_BANK := LANE_PART=false BANK_PART=true

.PHONY: all message pipeline broken
.PHONY: message_traffic message_lines message_registers pipeline_lane pipeline_bank

all: message pipeline

message: message_traffic message_lines message_registers

pipeline: pipeline_lane pipeline_bank

message_traffic:
	./run.sh $@ message.m $(MESSAGE_TRAFFIC)

message_lines:
	./run.sh $@ message.m $(MESSAGE_LINES)

message_registers:
	./run.sh $@ message.m $(MESSAGE_REGISTERS)

pipeline_lane:
	./run.sh $@ pipeline.m $(PIPELINE_LANE)

pipeline_bank:
	./run.sh $@ pipeline.m $(PIPELINE_BANK)

# Each run below breaks one rule and must end in a verifier error. The target itself fails on
# purpose once every break has been caught, and names any break that was missed.
comma := ,
space := $() $()
joined = $(subst $(space),$(comma),$(strip $(1)))

BROKEN := \
  dr1_one_bank:message.m:$(call joined,$(MESSAGE_LINES) ALL_BANK_NOTICES=false) \
  dr7_no_holdoff:message.m:$(call joined,$(MESSAGE_TRAFFIC) RESET_HOLDOFF=false) \
  arbiter_no_hold:message.m:$(call joined,$(MESSAGE_TRAFFIC) HOLD_DECIDED_LINES=false) \
  dr8_rdata_reset:message.m:$(call joined,$(MESSAGE_REGISTERS) RDATA_KEPT=false) \
  dr8_no_restart:message.m:$(call joined,$(MESSAGE_REGISTERS) RESTART_ON_FALL=false) \
  port_fast_clock:message.m:$(call joined,$(MESSAGE_REGISTERS) PORT_CLOCK_SLOW=false) \
  dr3_oldest:pipeline.m:$(call joined,$(PIPELINE_LANE) PARK_YOUNGEST=false) \
  dr3_no_ahead:pipeline.m:$(call joined,$(PIPELINE_LANE) COMPARE_AHEAD=false) \
  dr4_no_window:pipeline.m:$(call joined,$(PIPELINE_LANE) COMPLETION_WINDOW=false) \
  dr5_no_window:pipeline.m:$(call joined,$(PIPELINE_BANK) NOTICE_WINDOW=false) \
  dr5_short_forward:pipeline.m:$(call joined,$(PIPELINE_BANK) FORWARD_LANDED=false) \
  late_drain:pipeline.m:$(call joined,$(PIPELINE_BANK) NEARLY_FULL=2)

broken:
	@missed=""; \
	for run in $(BROKEN); do \
	  name=$${run%%:*}; rest=$${run#*:}; model=$${rest%%:*}; settings=$$(echo "$${rest#*:}" | tr ',' ' '); \
	  EXPECT=error ./run.sh broken_$$name $$model $$settings || missed="$$missed $$name"; \
	done; \
	if [ -n "$$missed" ]; then echo "broken rules not caught:$$missed"; exit 2; fi; \
	echo "every broken rule was caught, so this target fails on purpose"; exit 1
