# FUNCTION CHECKS
# The sign-off command's function checks at both levels, each in its own folder.
.PHONY: test test-scripts

test: test-scripts
	signoff run signoff/smb_lane_pair.toml --only lock,design,bench,coverage -j $(THREADS) --out $(BUILD)/test/smb_lane_pair
	signoff run signoff/fathom_smb.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/test/fathom_smb

# SCRIPT TESTS
# The project's own scripts on hand-written cases in tests/cases
test-scripts:
	TMPDIR=/tmp python3 -m unittest discover -s tests -p 'test_*.py' -v
