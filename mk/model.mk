MODEL_DIR := build/model
MODEL_SOURCES := model/murphi/messages.m model/murphi/pipeline.m model/murphi/chains.m
MODEL_THREADS := 4
MODEL_RUMUR := rumur --threads $(MODEL_THREADS) --pack-state off --deadlock-detection stuttering
MODEL_CC := cc -O2 -mcx16

# each verifier exits non-zero on a violation, a failed liveness or cover property or a deadlock
.PHONY: model
model:
	@mkdir -p $(MODEL_DIR)
	@set -e; for source in $(MODEL_SOURCES); do \
	  name=$$(basename $$source .m); \
	  $(MODEL_RUMUR) --output $(MODEL_DIR)/$$name.c $$source; \
	  $(MODEL_CC) -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c -lpthread; \
	  echo "model $$name"; \
	  if ! $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; then \
	    grep -A3 'error trace for' $(MODEL_DIR)/$$name.log || true; \
	    echo "model $$name failed, see $(MODEL_DIR)/$$name.log"; exit 1; \
	  fi; \
	  grep -q 'No error found' $(MODEL_DIR)/$$name.log; \
	  grep -A2 'State Space Explored' $(MODEL_DIR)/$$name.log | tail -1; \
	done

# each mutant removes one rule and must fail the named check

mutant.hold.model := messages
mutant.hold.edit := -e 's/return phase = E_BROADCAST &/return false \&/'
mutant.hold.check := second-stage line is current

mutant.page-keys-late.model := messages
mutant.page-keys-late.edit := -e '/rule "second-stage lookup"/,/^  end;/{/pageKeys := true/d}' \
  -e 's/beats\[w\]\.value := memoryGuest;/&\n      walks[w].pageKeys := true;/'
mutant.page-keys-late.check := current

mutant.host-key-late.model := messages
mutant.host-key-late.edit := -e '/case W_GUEST_R:/,/W_HOST_AR/{/hostKey := true/d}' \
  -e 's/walks\[w\]\.data\.host := beat\.value;/&\n        walks[w].hostKey := true;/'
mutant.host-key-late.check := current

mutant.no-key-match.model := messages
mutant.no-key-match.edit := -e 's/if walks\[w\]\.pageKeys then/if false then/' \
  -e 's/if walks\[w\]\.hostKey & walks\[w\]\.key = c\.key then/if false then/'
mutant.no-key-match.check := current

mutant.restart-at-cache.model := messages
mutant.restart-at-cache.edit := -e '/^procedure Restart/,/^end;/{s/W_SLOT/W_LOOKUP/;/undefine walks\[w\]\.data\.config;/d}'
mutant.restart-at-cache.check := current

mutant.stale-fill.model := messages
mutant.stale-fill.edit := -e '/rule "second-stage fill"/,/^  end;/s/if walks\[w\]\.stale then/if false then/'
mutant.stale-fill.check := second-stage line is current

mutant.follower-fault.model := messages
mutant.follower-fault.edit := -e 's/if fault then follower\[k\] := F_FAULT; else/if true then follower[k] := F_NONE; else/'
mutant.follower-fault.check := each msi owes one outcome

mutant.install-stale.model := pipeline
mutant.install-stale.edit := -e 's/if walks\[writer\]\.stale | Matches(writer) then/if Matches(writer) then/'
mutant.install-stale.check := completion with an old shadow entry

mutant.install-replay.model := pipeline
mutant.install-replay.edit := -e 's/elsif stage2\.installSeen | (written & writtenKey = stage2\.key) then/elsif false then/'
mutant.install-replay.check := no walk for a key with a valid copy

mutant.wait-composed.model := pipeline
mutant.wait-composed.edit := -e '/if stage2\.valid then stage2\.counted := true; endif;/d' \
  -e '/if stage3\.valid then stage3\.counted := true; endif;/d'
mutant.wait-composed.check := completion with an old interrupt in flight

mutant.pipeline-no-key-match.model := pipeline
mutant.pipeline-no-key-match.edit := -e 's/if phase != E_BROADCAST | walks\[w\]\.state = W_FREE then return false; endif;/return false;/'
mutant.pipeline-no-key-match.check := completion with a walk of old data

mutant.pipeline-host-key-late.model := pipeline
mutant.pipeline-host-key-late.edit := -e '/^function HostKeyWritten/,/^end;/s/return walks\[w\]\.state = W_HOST | /return /'
mutant.pipeline-host-key-late.check := completion with

mutant.follower-dropped.model := pipeline
mutant.follower-dropped.edit := -e '/parked\[stage2\.key\] := parked\[stage2\.key\] + 1;/d'
mutant.follower-dropped.check := each msi owes one outcome

mutant.walk-before-jobs.model := pipeline
mutant.walk-before-jobs.edit := -e 's/^    walkAhead := jobCount;$$/    walkAhead := 0;/'
mutant.walk-before-jobs.check := completion with an old shadow entry

mutant.link-head-before-unlink.model := pipeline
mutant.link-head-before-unlink.edit := -e '/-- heads left after the unlink/,/hostFirst := hostHead;/d' \
  -e 's/^  -- unlink from both chains$$/  pageFirst := Head(PAGE, k);\n  hostFirst := hostHead;\n&/'
mutant.link-head-before-unlink.check := role check: the old head is first

# a slot that heads the host bucket is its own old head, and one behind another slot closes a loop
mutant.unlink-page-only.model := pipeline
mutant.unlink-page-only.edit := -e '/^    Unlink(s, own\.key, own\.chain\[HOST\], HOST, previousUpdated);$$/d'
mutant.unlink-page-only.check := role check: the old head is first\|no chain has a cycle

mutant.host-previous-kept.model := pipeline
mutant.host-previous-kept.edit := -e 's/^    words\[p\]\.chain\[c\]\.next := own\.next;$$/    if c = PAGE then words[p].chain[c].next := own.next; endif;/'
mutant.host-previous-kept.check := no chain has a cycle\|no link to a slot that has left its chain or been rewritten since

mutant.next-keeps-previous.model := pipeline
mutant.next-keeps-previous.edit := -e '/words\[n\]\.chain\[c\]\.previous := own\.previous;/d'
mutant.next-keeps-previous.check := no link to a slot that has left its chain or been rewritten since

# a slot that returns to its own bucket fails the old head's role check, and one that moves leaves links that are not mutual
mutant.next-keeps-first.model := pipeline
mutant.next-keeps-first.edit := -e '/words\[n\]\.chain\[c\]\.first := own\.first;/d'
mutant.next-keeps-first.check := role check: the old head is first\|links are mutual

mutant.own-bucket-twice.model := pipeline
mutant.own-bucket-twice.edit := -e 's/assert !previousUpdated\[first\.slot\]\[c\] | returning/assert !previousUpdated[first.slot][c]/'
mutant.own-bucket-twice.check := role check: no field takes two updates

mutant.old-head-keeps-first.model := pipeline
mutant.old-head-keeps-first.edit := -e '/words\[first\.slot\]\.chain\[c\]\.first := false;/d'
mutant.old-head-keeps-first.check := links are mutual

mutant.head-kept.model := pipeline
mutant.head-kept.edit := -e '/^  SetHead(PAGE, k, link);$$/d'
mutant.head-kept.check := each linked slot is in exactly the chain of its bucket

mutant.splice-next.model := chains
mutant.splice-next.edit := -e '/^        FreshLink(words\[lastKept\.slot\]\.chain\[c\]\.next, s);$$/d'
mutant.splice-next.check := no link to a slot that has left its chain or been rewritten since

mutant.splice-previous.model := chains
mutant.splice-previous.edit := -e '/^        FreshLink(words\[s\]\.chain\[c\]\.previous, lastKept\.slot);$$/d'
mutant.splice-previous.check := no link to a slot that has left its chain or been rewritten since

mutant.splice-head.model := pipeline
mutant.splice-head.edit := -e '/^        SetHead(c, command\.key, link);$$/d'
mutant.splice-head.check := no link to a slot that has left its chain or been rewritten since

mutant.splice-end.model := pipeline
mutant.splice-end.edit := -e '/^      words\[lastKept\.slot\]\.chain\[c\]\.next := none;$$/d'
mutant.splice-end.check := no link to a slot that has left its chain or been rewritten since

mutant.overflow-spliced.model := pipeline
mutant.overflow-spliced.edit := -e 's/^  if kill & !DeadListFull(c) then$$/  if kill then/' \
  -e 's/^    Push(c, s);$$/    if !DeadListFull(c) then Push(c, s); endif;/'
mutant.overflow-spliced.check := no link to a slot that has left its chain or been rewritten since\|each linked slot is in exactly the chain of its bucket

mutant.drain-keeps-other-chain.model := pipeline
mutant.drain-keeps-other-chain.edit := -e '/^  Unlink(s, own\.key, own\.chain\[o\], o, previousUpdated);$$/d'
mutant.drain-keeps-other-chain.check := no link to a slot that has left its chain or been rewritten since

mutant.job-during-drain.model := pipeline
mutant.job-during-drain.edit := -e 's/^  if jobCount > 0 & !walkHolds & !Draining() then$$/  if jobCount > 0 \& !walkHolds then/' \
  -e '/^  assert !Draining() "every dead list is empty/d'
mutant.job-during-drain.check := role check\|the early read is of the operation that runs next\|a slot on a dead list

mutant.kill-installed.model := pipeline
mutant.kill-installed.edit := -e 's/^  skip := JobQueued(s);$$/  skip := false;/'
mutant.kill-installed.check := a walk kills no entry written after its broadcast

mutant.kill-kept.model := pipeline
mutant.kill-kept.edit := -e '/^        ClearKill(killZero);$$/d'
mutant.kill-kept.check := a walk kills no entry written after its broadcast

mutant.chains-walk-before-jobs.model := chains
mutant.chains-walk-before-jobs.edit := -e 's/^  walkAhead := jobCount;$$/  walkAhead := 0;/'
mutant.chains-walk-before-jobs.check := an entry of the invalidated key survives its walk

mutant.chains-kill-installed.model := chains
mutant.chains-kill-installed.edit := -e 's/^  skip := JobQueued(s);$$/  skip := false;/'
mutant.chains-kill-installed.check := a walk kills no entry written after its broadcast

# the guard and the assertion of the order go together, so that the chains show the fault
mutant.chains-walk-ahead-of-drain.model := chains
mutant.chains-walk-ahead-of-drain.edit := -e 's/^  phase = E_QUEUED & walkAhead = 0 & deadList\[Other(CommandClass())\]\.count = 0$$/  phase = E_QUEUED \& walkAhead = 0/' \
  -e '/^  assert deadList\[Other(CommandClass())\]\.count = 0$$/,/every dead list is empty/d'
mutant.chains-walk-ahead-of-drain.check := a slot on a dead list is linked and listed once

mutant.chains-job-ahead-of-drain.model := chains
mutant.chains-job-ahead-of-drain.edit := -e 's/^  jobCount > 0 & phase != E_CHAIN & !(phase = E_QUEUED & walkAhead = 0) & !Draining()$$/  jobCount > 0 \& phase != E_CHAIN \& !(phase = E_QUEUED \& walkAhead = 0)/' \
  -e '/^  assert !Draining() "every dead list is empty/d'
mutant.chains-job-ahead-of-drain.check := role check: the old bucket.s head names the slot

mutant.chains-job-during-walk.model := chains
mutant.chains-job-during-walk.edit := -e 's/^  jobCount > 0 & phase != E_CHAIN & /  jobCount > 0 \& /'
mutant.chains-job-during-walk.check := role check: the walk.s word names the slot it came from

mutant.chains-overflow-spliced.model := chains
mutant.chains-overflow-spliced.edit := -e 's/^  if kill & !DeadListFull(c) then$$/  if kill then/' \
  -e 's/^    Push(c, s);$$/    if !DeadListFull(c) then Push(c, s); endif;/'
mutant.chains-overflow-spliced.check := no link to a slot that has left its chain or been rewritten since

mutant.chains-drain-keeps-other-chain.model := chains
mutant.chains-drain-keeps-other-chain.edit := -e '/^  Unlink(s, own\.key, own\.chain\[o\], o, previousUpdated);$$/d'
mutant.chains-drain-keeps-other-chain.check := no link to a slot that has left its chain or been rewritten since

mutant.chains-drain-walked-class.model := chains
mutant.chains-drain-walked-class.edit := -e 's/^  Unlink(s, own\.key, own\.chain\[o\], o, previousUpdated);$$/  Unlink(s, own.key, own.chain[c], c, previousUpdated);/'
mutant.chains-drain-walked-class.check := role check: the old bucket.s head names the slot

mutant.chains-last-kept-unwritten.model := chains
mutant.chains-last-kept-unwritten.edit := -e '/^        FreshLink(words\[lastKept\.slot\]\.chain\[c\]\.next, s);$$/d' \
  -e '/^      words\[lastKept\.slot\]\.chain\[c\]\.next := none;$$/d'
mutant.chains-last-kept-unwritten.check := no link to a slot that has left its chain or been rewritten since

mutant.early-kept.model := pipeline
mutant.early-kept.edit := -e '/^    early\.word := words\[early\.slot\];$$/d'
mutant.early-kept.check := role check\|no link to a slot\|links are mutual\|no chain has a cycle\|exactly

MODEL_MUTANTS := hold page-keys-late host-key-late no-key-match restart-at-cache stale-fill \
  follower-fault install-stale install-replay wait-composed pipeline-no-key-match \
  pipeline-host-key-late follower-dropped walk-before-jobs \
  link-head-before-unlink unlink-page-only host-previous-kept next-keeps-previous next-keeps-first \
  own-bucket-twice old-head-keeps-first head-kept \
  splice-next splice-previous splice-head splice-end overflow-spliced drain-keeps-other-chain \
  job-during-drain kill-installed kill-kept early-kept \
  chains-walk-before-jobs chains-kill-installed \
  chains-walk-ahead-of-drain chains-job-ahead-of-drain chains-job-during-walk chains-overflow-spliced \
  chains-drain-keeps-other-chain chains-drain-walked-class chains-last-kept-unwritten

.PHONY: model-mutants
model-mutants: $(addprefix model-mutant-,$(MODEL_MUTANTS))

model-mutant-%:
	@mkdir -p $(MODEL_DIR)/mutants
	@sed $(mutant.$*.edit) model/murphi/$(mutant.$*.model).m > $(MODEL_DIR)/mutants/$*.m
	@if cmp -s model/murphi/$(mutant.$*.model).m $(MODEL_DIR)/mutants/$*.m; then \
	  echo "mutant $* changes nothing"; exit 1; fi
	@$(MODEL_RUMUR) --output $(MODEL_DIR)/mutants/$*.c $(MODEL_DIR)/mutants/$*.m
	@$(MODEL_CC) -o $(MODEL_DIR)/mutants/$* $(MODEL_DIR)/mutants/$*.c -lpthread
	@if $(MODEL_DIR)/mutants/$* > $(MODEL_DIR)/mutants/$*.log 2>&1; then \
	  echo "mutant $* passed every check"; exit 1; fi
	@grep -q '$(mutant.$*.check)' $(MODEL_DIR)/mutants/$*.log || \
	  { echo "mutant $* failed another check, see $(MODEL_DIR)/mutants/$*.log"; exit 1; }
	@echo "mutant $*: $$(grep -m1 -E "\" failed|Assertion failed|deadlock" $(MODEL_DIR)/mutants/$*.log | sed "s/^[[:space:]]*//")"
