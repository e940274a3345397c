# Proofs of the RTL's own assumptions

FORMAL_BUILD ?= build/formal

.PHONY: formal formal-bad

# Prove the carry bits that the arm products never set
formal:
	tests/formal/prove_carry.sh 6 $(FORMAL_BUILD)

# Show the proof failing one bit higher, where the carry row does carry
formal-bad:
	@if tests/formal/prove_carry.sh 7 $(FORMAL_BUILD)/bad; then \
	  echo "formal-bad: bit 6 was proved 0, so the proof misses it"; exit 1; \
	else echo "formal-bad: the proof of bits 6 to 0 failed, as it must"; fi
