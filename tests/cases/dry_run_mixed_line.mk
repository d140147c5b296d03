# Sign-off loop on a line that also calls make

include Makefile

mixed-signoff:
	status=0; \
	signoff run signoff/kapuas_isq.toml --record || status=1; \
	$(MAKE) --no-print-directory own-checks-base || status=1; \
	exit $$status
