# Full build and sign-off, outside CI

signoff:
	bash scripts/run_signoff.sh

.PHONY: signoff
