# ============================================================================
# model.mk  Protocol models checked with rumur
# ============================================================================

MODEL_SAVED_GOAL := $(.DEFAULT_GOAL)

MODEL_SOURCE  := model/protocol
MODEL_BUILD   := build/model
MODEL_NAMES   := link input_port
MODEL_TIMEOUT := 300
MODEL_RUMUR   := rumur --threads 4 --pack-state off --colour off
MODEL_CC      := cc -O2 -mcx16
MODEL_COMMA   := ,

.PHONY: model model-broken
.SECONDARY: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.c)

# ============================================================================
# Verifiers
# ============================================================================

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	mkdir -p $(MODEL_BUILD)
	$(MODEL_RUMUR) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

# ============================================================================
# Runs
# ============================================================================

# A run passes only on a zero exit and the verifier's own pass line, so a
# crash or a time-out fails the target.
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.verifier)
	@for name in $(MODEL_NAMES); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  echo "model $$name"; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name.verifier > $$log 2>&1; \
	  status=$$?; \
	  grep -E "cover|states, " $$log; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $$log; then \
	    echo "model $$name FAILED with status $$status, see $$log"; \
	    exit 1; \
	  fi; \
	done

# ============================================================================
# Broken rules
# ============================================================================

# Each broken copy must fail with its own message.
#   $(1) name  $(2) model  $(3) sed edit of one line  $(4) expected message
define model_broken
	mkdir -p $(MODEL_BUILD)/broken
	sed -e '$(3)' $(MODEL_SOURCE)/$(2).m > $(MODEL_BUILD)/broken/$(1).m
	! cmp -s $(MODEL_SOURCE)/$(2).m $(MODEL_BUILD)/broken/$(1).m
	$(MODEL_RUMUR) --output $(MODEL_BUILD)/broken/$(1).c $(MODEL_BUILD)/broken/$(1).m
	$(MODEL_CC) -o $(MODEL_BUILD)/broken/$(1).verifier $(MODEL_BUILD)/broken/$(1).c -lpthread
	! timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/broken/$(1).verifier > $(MODEL_BUILD)/broken/$(1).log 2>&1
	grep -q '$(4)' $(MODEL_BUILD)/broken/$(1).log
	@echo "model-broken $(1) failed as expected: $(4)"
endef

model-broken:
	$(call model_broken,link_sleep_with_bypass_full,link,s/^  return bypass_valid | exists v : vc_t do wake_line(v) end;$$/  return exists v : vc_t do wake_line(v) end;/,flit meets a sleeping buffer while the bypass register is full)
	$(call model_broken,link_bypass_not_front,link,s/^    from_bypass := in_bypass(v) = 1;$$/    from_bypass := buffer[v].count = 0;/,out of order)
	$(call model_broken,link_bypass_credit_lost,link,/^invariant "credits/$(MODEL_COMMA)/^  end;$$/d;s/^    credit_wire\[v\] := credit_wire\[v\] + 1;$$/    if !from_bypass then credit_wire[v] := credit_wire[v] + 1; end;/,liveness property "every flit is delivered once the sink drains" violated)
	$(call model_broken,port_sleep_with_bypass_full,input_port,s/^  return pins_valid | wake_line | bypass_valid;$$/  return pins_valid | wake_line;/,flit meets a sleeping buffer while the bypass register is full)
	$(call model_broken,port_output_ignores_fronts,input_port,s/^  return exists v : vc_t do front_valid(v) \& front_route(v) = o end;$$/  return false;/,grant for an edge at which the output clock is off)
	$(call model_broken,port_grant_on_awake_only,input_port,s/^  return !output\[o\].asleep | output\[o\].wake_seen;$$/  return !output[o].asleep;/,front with a credit waits too long for its grant)

.DEFAULT_GOAL := $(MODEL_SAVED_GOAL)
