# tools that the build calls, with the versions in tools/README.rst

.PHONY: tools-check
tools-check:
	@for tool in gatesyn laypnr eqcheck poppy; do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@gatesyn --version
	@laypnr --version
	@eqcheck --version
	@poppy --version
