# Proofs of the RTL's own assumptions

FORMAL_BUILD ?= build/formal

.PHONY: formal formal-bad

# Prove the carry bits that the arm products never set, and the symbol history clear after reset
# List the history's readers, which the clear proof takes to be the P1 registers alone
formal:
	tests/formal/prove_carry.sh 6 $(FORMAL_BUILD)
	tests/formal/prove_history.sh 0 $(FORMAL_BUILD)
	tests/formal/history_readers.sh 0 $(FORMAL_BUILD)

# Show the proof failing one bit higher, where the carry row does carry
# Show the history proof failing when the link opens from a free input
# Show the readers check failing when the P0 valid register also reads the history
formal-bad:
	@if tests/formal/prove_carry.sh 7 $(FORMAL_BUILD)/bad; then \
	  echo "formal-bad: bit 6 was proved 0, so the proof misses it"; exit 1; \
	else echo "formal-bad: the proof of bits 6 to 0 failed, as it must"; fi
	@tests/formal/prove_history.sh 1 $(FORMAL_BUILD)/bad; status=$$?; \
	if [ $$status = 0 ]; then \
	  echo "formal-bad: the link opened before the clear, so the proof misses it"; exit 1; \
	elif [ $$status = 1 ]; then echo "formal-bad: the proof of the history clear failed, as it must"; \
	else echo "formal-bad: the history proof did not reach a counterexample"; exit 1; fi
	@tests/formal/history_readers.sh 1 $(FORMAL_BUILD)/bad; status=$$?; \
	if [ $$status = 0 ]; then \
	  echo "formal-bad: the P0 valid register read the history unnoticed"; exit 1; \
	elif [ $$status = 1 ]; then echo "formal-bad: the readers check failed, as it must"; \
	else echo "formal-bad: the readers check did not run"; exit 1; fi
