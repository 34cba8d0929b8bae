# Own bench of the engine cases found in release 2.2, included by tb/c0.mk

ENGINE_CASES := $(BUILD)/engine_cases
ENGINE_CASES_TOP := engine_cases_tb
ENGINE_CASES_BENCH := tb/engine_cases_tb.sv
ENGINE_CASES_BEFORE := 2fde341
ENGINE_CASES_FRAMING_BEFORE := d18f997
ENGINE_CASES_RESTART_BEFORE := 22dea1b

.PHONY: engine-cases engine-cases-before engine-cases-before-framing engine-cases-before-restart

# Runs as test:OUTSTANDING
# The scan rate at the latency tolerance, and the first unit's framing and the remains of a cut unit,
# which depend on the tag table, are checked at both ends of the accepted range.
ENGINE_CASES_PLAN := scan_rate:40 double_victim:40 return_framing:40 idle_invalidation:40 apb_core_reset:40 \
  scan_rate:24 first_unit_framing:40 first_unit_framing:24 remains_beat_zero:40 remains_beat_zero:24

# The RTL of release 2.2 frames no return after a core reset, so the first unit's framing passes on it
# and is judged on the RTL of its own fault instead. The remains test is judged on the RTL that lets a
# unit begun among the remains run into the next fold.
ENGINE_CASES_BEFORE_PLAN := $(filter-out first_unit_framing:% remains_beat_zero:%,$(ENGINE_CASES_PLAN))
ENGINE_CASES_FRAMING_PLAN := $(filter first_unit_framing:%,$(ENGINE_CASES_PLAN))
ENGINE_CASES_RESTART_PLAN := $(filter remains_beat_zero:%,$(ENGINE_CASES_PLAN))

# Sizes and run count of a plan, both simulators included
engine_cases_sizes = $(sort $(foreach run,$(1),$(lastword $(subst :, ,$(run)))))
engine_cases_run_count = $(words $(1) $(1))

# The memory models print every access, which would fill the logs.
ENGINE_CASES_QUIET := grep -v -E '^ +[0-9]+ (Reading|Writing) '

# Four-state runs
# $(call engine_cases_four_state,RTL FILES,FOLDER,PLAN) runs the plan one test after another and lists
# each run in FOLDER/four_state.runs as: simulator, test, OUTSTANDING, exit status, log.
define engine_cases_four_state
for run in $(3); do \
  test=$${run%:*}; \
  outstanding=$${run#*:}; \
  log=$(2)/four_state/$$test-$$outstanding.log; \
  /usr/bin/time -f '%e s' -o $$log.time $(call OWN_BENCH_SIM,$(ENGINE_CASES_TOP)) \
    -DENGINE_CASES_OUTSTANDING=$$outstanding $(1) $(ENGINE_CASES_BENCH) +test=$$test 2>&1 \
    | $(ENGINE_CASES_QUIET) > $$log && status=0 || status=$${PIPESTATUS[0]}; \
  echo "four-state $$test $$outstanding $$status $$log" >> $(2)/four_state.runs; \
done
endef

# Two-state runs
# One build for each OUTSTANDING, because the parameter is fixed when the model is built. A build
# that fails lists its tests with the status "build".
define engine_cases_two_state
for outstanding in $(call engine_cases_sizes,$(3)); do \
  build=$(2)/two_state/build_$$outstanding; \
  if /usr/bin/time -f '%e s' -o $$build.time \
      $(call OWN_BENCH_VERILATE,$(ENGINE_CASES_TOP),$$build) -DENGINE_CASES_OUTSTANDING=$$outstanding \
      $(1) $(ENGINE_CASES_BENCH) > $$build.log 2>&1; then \
    built=1; \
  else \
    built=0; \
  fi; \
  for run in $(3); do \
    [ "$${run#*:}" = "$$outstanding" ] || continue; \
    test=$${run%:*}; \
    if [ $$built = 0 ]; then \
      echo "two-state $$test $$outstanding build $$build.log" >> $(2)/two_state.runs; \
      continue; \
    fi; \
    log=$(2)/two_state/$$test-$$outstanding.log; \
    /usr/bin/time -f '%e s' -o $$log.time $$build/V$(ENGINE_CASES_TOP) +test=$$test 2>&1 \
      | $(ENGINE_CASES_QUIET) > $$log && status=0 || status=$${PIPESTATUS[0]}; \
    echo "two-state $$test $$outstanding $$status $$log" >> $(2)/two_state.runs; \
  done; \
done
endef

# Both simulators side by side, so that at most two simulations run at once
define engine_cases_runs
rm -rf $(2) && mkdir -p $(2)/four_state $(2)/two_state; \
: > $(2)/four_state.runs; \
: > $(2)/two_state.runs; \
( $(call engine_cases_four_state,$(1),$(2),$(3)) ) & \
( $(call engine_cases_two_state,$(1),$(2),$(3)) ); \
wait; \
cat $(2)/four_state.runs $(2)/two_state.runs > $(2)/runs
endef

# Verdicts
# A run passes only on exit status 0 with the bench's PASS line, and is judged failing only on the
# bench's FAIL line. A run with neither did not run to its end.
define engine_cases_verdicts
while read -r simulator test outstanding status log; do \
  name="$$simulator $$test $$outstanding"; \
  if [ "$$status" = 0 ] && grep -q '^ENGINE CASES PASS:' $$log; then \
    echo "PASS $$name: $$(tail -1 $$log.time)"; \
  elif [ "$$status" != build ] && grep -q '^ENGINE CASES FAIL:' $$log; then \
    echo "FAIL $$name: $$(grep -m1 '^ENGINE CASES FAIL:' $$log | sed 's/^.*, //'), first $$(grep -m1 '^ENGINE CASES ERROR' $$log \
      | sed 's/^ENGINE CASES ERROR [a-z_]* //'), $$(tail -1 $$log.time)"; \
  else \
    echo "FAIL $$name: did not run to its end (status $$status, $$log)"; \
  fi; \
done < $(1)
endef

# Runs on an older RTL
# $(call engine_cases_caught,VERDICTS,LABEL,PLAN) passes only when every run fails with an error of the
# bench's own, not by stopping short, so each test is seen to catch the fault that it was written for.
define engine_cases_caught
missed=0; \
while read -r verdict simulator test outstanding detail; do \
  outstanding=$${outstanding%:}; \
  if [ "$$verdict" = FAIL ] && [[ "$$detail" != *"did not run to its end"* ]]; then \
    echo "caught by $$simulator $$test at OUTSTANDING $$outstanding: $$detail"; \
  else \
    echo "MISSED by $$simulator $$test at OUTSTANDING $$outstanding: $$verdict $$detail"; \
    missed=$$((missed + 1)); \
  fi; \
done < $(1); \
runs=$$(wc -l < $(1)); \
echo "$(2): $$runs runs, $$missed missed"; \
test "$$runs" -eq $(call engine_cases_run_count,$(3)) && test "$$missed" -eq 0
endef

# Figures of the four-state runs
define engine_cases_figures
while read -r simulator test outstanding status log; do \
  [ "$$simulator" = four-state ] || continue; \
  grep '^ENGINE CASES FIGURE' $$log | sed "s/^ENGINE CASES FIGURE /OUTSTANDING $$outstanding: /" || true; \
done < $(1)
endef

# Bench on the RTL
engine-cases:
	@$(call engine_cases_runs,$(RTL),$(ENGINE_CASES)/rtl,$(ENGINE_CASES_PLAN))
	@$(call engine_cases_figures,$(ENGINE_CASES)/rtl/runs) | tee $(ENGINE_CASES)/rtl/figures
	@$(call engine_cases_verdicts,$(ENGINE_CASES)/rtl/runs) | tee $(ENGINE_CASES)/rtl/verdicts
	@test "$$(grep -c '^PASS ' $(ENGINE_CASES)/rtl/verdicts)" -eq $(call engine_cases_run_count,$(ENGINE_CASES_PLAN))

# Bench on the RTL of release 2.2
engine-cases-before:
	@rm -rf $(ENGINE_CASES)/before && mkdir -p $(ENGINE_CASES)/before/export
	@git archive $(ENGINE_CASES_BEFORE) rtl | tar -x -C $(ENGINE_CASES)/before/export
	@test -n "$$(ls $(ENGINE_CASES)/before/export/rtl/*.v)"
	@$(call engine_cases_runs,$(ENGINE_CASES)/before/export/rtl/*.v,$(ENGINE_CASES)/before/runs,$(ENGINE_CASES_BEFORE_PLAN))
	@$(call engine_cases_figures,$(ENGINE_CASES)/before/runs/runs) | tee $(ENGINE_CASES)/before/figures
	@$(call engine_cases_verdicts,$(ENGINE_CASES)/before/runs/runs) > $(ENGINE_CASES)/before/verdicts
	@$(call engine_cases_caught,$(ENGINE_CASES)/before/verdicts,release 2.2,$(ENGINE_CASES_BEFORE_PLAN))

# Bench on the RTL that drops the first unit after a reset when its beat 0 is misnumbered
engine-cases-before-framing:
	@rm -rf $(ENGINE_CASES)/before_framing && mkdir -p $(ENGINE_CASES)/before_framing/export
	@git archive $(ENGINE_CASES_FRAMING_BEFORE) rtl | tar -x -C $(ENGINE_CASES)/before_framing/export
	@test -n "$$(ls $(ENGINE_CASES)/before_framing/export/rtl/*.v)"
	@$(call engine_cases_runs,$(ENGINE_CASES)/before_framing/export/rtl/*.v,$(ENGINE_CASES)/before_framing/runs,$(ENGINE_CASES_FRAMING_PLAN))
	@$(call engine_cases_figures,$(ENGINE_CASES)/before_framing/runs/runs) | tee $(ENGINE_CASES)/before_framing/figures
	@$(call engine_cases_verdicts,$(ENGINE_CASES)/before_framing/runs/runs) > $(ENGINE_CASES)/before_framing/verdicts
	@$(call engine_cases_caught,$(ENGINE_CASES)/before_framing/verdicts,$(ENGINE_CASES_FRAMING_BEFORE),$(ENGINE_CASES_FRAMING_PLAN))

# Bench on the RTL whose first unit read leaves a unit begun among the remains part way in
engine-cases-before-restart:
	@rm -rf $(ENGINE_CASES)/before_restart && mkdir -p $(ENGINE_CASES)/before_restart/export
	@git archive $(ENGINE_CASES_RESTART_BEFORE) rtl | tar -x -C $(ENGINE_CASES)/before_restart/export
	@test -n "$$(ls $(ENGINE_CASES)/before_restart/export/rtl/*.v)"
	@$(call engine_cases_runs,$(ENGINE_CASES)/before_restart/export/rtl/*.v,$(ENGINE_CASES)/before_restart/runs,$(ENGINE_CASES_RESTART_PLAN))
	@$(call engine_cases_figures,$(ENGINE_CASES)/before_restart/runs/runs) | tee $(ENGINE_CASES)/before_restart/figures
	@$(call engine_cases_verdicts,$(ENGINE_CASES)/before_restart/runs/runs) > $(ENGINE_CASES)/before_restart/verdicts
	@$(call engine_cases_caught,$(ENGINE_CASES)/before_restart/verdicts,$(ENGINE_CASES_RESTART_BEFORE),$(ENGINE_CASES_RESTART_PLAN))

# Mutants
# The sign-off's mutation check left two APB slave mutants alive, which the locked bench cannot reach:
# the error branch of a refused access taken out of the response registers, and the synchronized armed
# line inverted. A third survivor, psel stuck at 1 in access_end, is the same logic for every APB3 master,
# since penable is high only with psel. The framing mutants move the point at which the return port stops
# dropping beats after a core reset: any descriptor taken (the RTL of ae4d559), a unit read offered, a
# bitmap fetch taken, no descriptor at all (release 2.3), and a beat numbered 0 no longer counting. The
# first three differ from the design only when the remains of a cut unit arrive after FOLD_ENABLE, which
# the controller's flush rules out, so the framing test drives such remains on purpose.
# The restart mutants change what the first unit read after a reset does to a unit begun among the
# remains: a restart at every unit read, the filling slot kept, the fill position kept, the running CRC
# kept, the beat of the read's own cycle taken, and no restart at all (the RTL of 22dea1b). A kept slot
# shows only when the first unit's beat 0 is not taken at the edge after the read, since that beat
# starts the slot again, so the cases with the decoder's own latency catch it.
# The framing mutant that counted a beat taken with the first unit read as framed already (read_taken
# in the stray term) is equivalent to the design since the restart, and is no longer run. It changes
# the stray term only in a cycle with read_taken high and framed low. Because read_seen is never set
# without framed, restart is high in that cycle and the beat is dropped either way. The restart mutant
# that keeps the beat of the read's cycle takes its place.
engine_cases_mutant_refuse := s/^    end else if (refuse) begin$$/    end else if (1'b0) begin/
engine_cases_mutant_armed := s/^    .data_out (armed_seen)$$/    .data_out (armed_seen_inverted)/; s/^  wire       armed_seen;$$/  wire       armed_seen_inverted;\n  wire       armed_seen = !armed_seen_inverted;/

engine_cases_read_taken := ^    \.read_taken          (rdesc_valid && rdesc_ready && !rdesc_data\[33\]),$$
engine_cases_mutant_any_descriptor := s/$(engine_cases_read_taken)/    .read_taken          (rdesc_valid \&\& rdesc_ready),/
engine_cases_mutant_read_offered := s/$(engine_cases_read_taken)/    .read_taken          (rdesc_valid \&\& !rdesc_data[33]),/
engine_cases_mutant_fetch_taken := s/$(engine_cases_read_taken)/    .read_taken          (rdesc_valid \&\& rdesc_ready \&\& rdesc_data[33]),/
engine_cases_mutant_no_descriptor := s/$(engine_cases_read_taken)/    .read_taken          (1'b0),/
engine_cases_mutant_no_beat_zero := s/^      if (taken || read_taken)$$/      if (read_taken)/

engine_cases_restart := ^  wire restart = read_taken && !read_seen;$$
engine_cases_mutant_restart_every_read := s/$(engine_cases_restart)/  wire restart = read_taken;/
engine_cases_mutant_restart_slot_kept := s/^        else if (restart && state == SLOT_FILLING)$$/        else if (1'b0)/
engine_cases_mutant_restart_fill_kept := s/^    end else if (restart) begin$$/    end else if (1'b0) begin/
engine_cases_mutant_restart_crc_kept := s/^    else if (restart)$$/    else if (1'b0)/
engine_cases_mutant_restart_beat_kept := s/^  wire taken = accept && !stray && !restart;$$/  wire taken = accept \&\& !stray;/
engine_cases_mutant_no_restart := s/$(engine_cases_restart)/  wire restart = 1'b0;/

# $(call engine_cases_mutant,NAME,FILE,TEST) runs TEST at OUTSTANDING 40 on a copy of the RTL with the
# edit engine_cases_mutant_NAME in FILE, and adds to missed unless the run ends with the bench's FAIL
# line. An edit that matches no line stops the target.
define engine_cases_mutant
folder=$(ENGINE_CASES)/mutant_$(1); \
runs=$$((runs + 1)); \
rm -rf $$folder && mkdir -p $$folder/rtl && cp $(RTL) $$folder/rtl/; \
sed -i -e "$(engine_cases_mutant_$(1))" $$folder/rtl/$(2); \
if cmp -s rtl/$(2) $$folder/rtl/$(2); then \
  echo "mutant $(1): the edit does not change $(2)"; exit 1; \
fi; \
$(call OWN_BENCH_SIM,$(ENGINE_CASES_TOP)) -DENGINE_CASES_OUTSTANDING=40 \
  $(addprefix $$folder/rtl/,$(notdir $(RTL))) $(ENGINE_CASES_BENCH) +test=$(3) 2>&1 \
  | $(ENGINE_CASES_QUIET) > $$folder/run.log || true; \
cases=$$(grep -m1 '^ENGINE CASES FIGURE [a-z_]* failing_cases ' $$folder/run.log | sed 's/^.* failing_cases //' || true); \
if grep -q '^ENGINE CASES FAIL:' $$folder/run.log; then \
  echo "mutant $(1): caught by $(3)$${cases:+ in $$cases}, $$(grep -m1 '^ENGINE CASES ERROR' $$folder/run.log | cut -c1-160)"; \
else \
  echo "mutant $(1): MISSED by $(3) ($$folder/run.log)"; missed=$$((missed + 1)); \
fi;
endef

.PHONY: engine-cases-negative
engine-cases-negative:
	@runs=0; \
	missed=0; \
	$(call engine_cases_mutant,refuse,fold_apb_slave.v,apb_core_reset) \
	$(call engine_cases_mutant,armed,fold_apb_slave.v,apb_core_reset) \
	$(call engine_cases_mutant,any_descriptor,fold_engine.v,first_unit_framing) \
	$(call engine_cases_mutant,read_offered,fold_engine.v,first_unit_framing) \
	$(call engine_cases_mutant,fetch_taken,fold_engine.v,first_unit_framing) \
	$(call engine_cases_mutant,no_descriptor,fold_engine.v,first_unit_framing) \
	$(call engine_cases_mutant,no_beat_zero,fold_return_assembler.v,first_unit_framing) \
	$(call engine_cases_mutant,restart_every_read,fold_return_assembler.v,remains_beat_zero) \
	$(call engine_cases_mutant,restart_slot_kept,fold_return_assembler.v,remains_beat_zero) \
	$(call engine_cases_mutant,restart_fill_kept,fold_return_assembler.v,remains_beat_zero) \
	$(call engine_cases_mutant,restart_crc_kept,fold_return_assembler.v,remains_beat_zero) \
	$(call engine_cases_mutant,restart_beat_kept,fold_return_assembler.v,remains_beat_zero) \
	$(call engine_cases_mutant,no_restart,fold_return_assembler.v,remains_beat_zero) \
	echo "engine cases mutants: $$runs runs, $$missed missed"; \
	test $$missed -eq 0
