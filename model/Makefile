BUILD ?= $(CURDIR)/../build/model
THREADS ?= 2
export BUILD THREADS

MESSAGE_TRAFFIC := LANES=2 ENTRIES=2 LINES=1 PORT_RESETS=0
MESSAGE_LINES := LANES=1 ENTRIES=2 LINES=2 PORT_RESETS=0
MESSAGE_REGISTERS := TRAFFIC=false REGISTERS=true CORE_RESETS=2 PORT_RESETS=2
PIPELINE_LANE := LANE_PART=true BANK_PART=false
PIPELINE_BANK := LANE_PART=false BANK_PART=true
PIPELINE_VICTIMS := LANE_PART=false VICTIM_PART=true ARBITER_PATH=false HOLD_DEPTH=2
PIPELINE_RELEASE := LANE_PART=false VICTIM_PART=true VICTIM_LINES=2 WAYS=2 HOLD_DEPTH=2 QUEUE_DEPTH=2 PATH_LINES=3
PIPELINE_ASIDE := $(PIPELINE_RELEASE) QUEUE_DEPTH=3 PATH_LINES=4 STALL_LIMIT=2

.PHONY: all message pipeline broken
.PHONY: message_traffic message_lines message_registers pipeline_lane pipeline_bank pipeline_victims pipeline_release pipeline_aside

all: message pipeline

message: message_traffic message_lines message_registers

pipeline: pipeline_lane pipeline_bank pipeline_victims pipeline_release pipeline_aside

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

pipeline_victims:
	./run.sh $@ pipeline.m $(PIPELINE_VICTIMS)

pipeline_release:
	./run.sh $@ pipeline.m $(PIPELINE_RELEASE)

pipeline_aside:
	./run.sh $@ pipeline.m $(PIPELINE_ASIDE)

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
  r4_5_spare_only:message.m:$(call joined,$(MESSAGE_LINES) WRITEBACK_FREES_BOTH=false) \
  dr3_oldest:pipeline.m:$(call joined,$(PIPELINE_LANE) PARK_YOUNGEST=false) \
  dr3_no_ahead:pipeline.m:$(call joined,$(PIPELINE_LANE) COMPARE_AHEAD=false) \
  dr4_no_window:pipeline.m:$(call joined,$(PIPELINE_LANE) COMPLETION_WINDOW=false) \
  dr5_no_window:pipeline.m:$(call joined,$(PIPELINE_BANK) NOTICE_WINDOW=false) \
  dr5_short_forward:pipeline.m:$(call joined,$(PIPELINE_BANK) FORWARD_LANDED=false) \
  late_drain:pipeline.m:$(call joined,$(PIPELINE_BANK) NEARLY_FULL=2) \
  r3_1_spare_unread:pipeline.m:$(call joined,$(PIPELINE_VICTIMS) LOOKUP_SPARE=false) \
  r3_2_table_first:pipeline.m:$(call joined,$(PIPELINE_VICTIMS) SPARE_FIRST=false) \
  r3_4_spare_marks:pipeline.m:$(call joined,$(PIPELINE_VICTIMS) MARKS_FOLLOW_SPILLS=false) \
  r4_1_held_blind:pipeline.m:$(call joined,$(PIPELINE_VICTIMS) WAITING_COMPARE=false) \
  dr5_victim_release:pipeline.m:$(call joined,$(PIPELINE_VICTIMS) DECIDE_RELEASE=false) \
  r4_6_queue_unread:pipeline.m:$(call joined,$(PIPELINE_VICTIMS) LOOKUP_QUEUE=false) \
  spill_count_stuck:pipeline.m:$(call joined,$(PIPELINE_VICTIMS) SPILL_DECREMENT=false) \
  marks_kept:pipeline.m:$(call joined,$(PIPELINE_VICTIMS) MARKS_CLEARED=false) \
  r4_3_no_ageing:pipeline.m:$(call joined,$(PIPELINE_VICTIMS) MARK_AGEING=false) \
  early_age_release:pipeline.m:$(call joined,$(PIPELINE_VICTIMS) AGE_RELEASE=1) \
  notice_overrun:pipeline.m:$(call joined,$(PIPELINE_VICTIMS) NOTICE_BACKPRESSURE=false) \
  hold_room:pipeline.m:$(call joined,$(PIPELINE_VICTIMS) HOLD_ROOM_IN_FLIGHT=false PATH_LINES=4) \
  r4_2_released_blind:pipeline.m:$(call joined,$(PIPELINE_RELEASE) RELEASED_COMPARE=false) \
  r4_1_issue_window:pipeline.m:$(call joined,$(PIPELINE_RELEASE) ISSUE_WINDOW=false) \
  push_compare_short:pipeline.m:$(call joined,$(PIPELINE_RELEASE) PUSH_COMPARE_PREVIOUS=false) \
  command_credit_reset:pipeline.m:$(call joined,$(PIPELINE_RELEASE) CREDIT_RESET=3) \
  r5_1_in_order:pipeline.m:$(call joined,$(PIPELINE_RELEASE) OLDEST_UNBLOCKED=false) \
  aside_blind:pipeline.m:$(call joined,$(PIPELINE_RELEASE) ASIDE_COMPARE=false) \
  aside_credit_kept:pipeline.m:$(call joined,$(PIPELINE_RELEASE) ASIDE_CREDIT=false)

broken:
	@missed=""; \
	for run in $(BROKEN); do \
	  name=$${run%%:*}; rest=$${run#*:}; model=$${rest%%:*}; settings=$$(echo "$${rest#*:}" | tr ',' ' '); \
	  EXPECT=error ./run.sh broken_$$name $$model $$settings || missed="$$missed $$name"; \
	done; \
	if [ -n "$$missed" ]; then echo "broken rules not caught:$$missed"; exit 2; fi; \
	echo "every broken rule was caught, so this target fails on purpose"; exit 1
