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

# Everything that make signoff calls, checked before it builds anything:
# the four tools, the open tools, the sign-off command, the Debian package
# that the protocol models need (rumur) and the kit.
SIGNOFF_COMMANDS := gatesyn laypnr eqcheck poppy signoff openroad verilator klayout convert rumur patch perl \
  python3 g++ tclsh sha256sum
SIGNOFF_PACKAGES := rumur

.PHONY: signoff-preflight
signoff-preflight:
	@missing=0; \
	for tool in $(SIGNOFF_COMMANDS); do \
	  command -v $$tool >/dev/null || { echo "preflight: missing command $$tool"; missing=1; }; \
	done; \
	for package in $(SIGNOFF_PACKAGES); do \
	  dpkg -s $$package >/dev/null 2>&1 || { echo "preflight: missing package $$package (apt-get install $$package)"; missing=1; }; \
	done; \
	test -d "$(FLOW_HOME)/platforms/asap7" || { echo "preflight: no ASAP7 platform in FLOW_HOME=$(FLOW_HOME)"; missing=1; }; \
	test $$missing -eq 0 && echo "preflight: every tool and package that make signoff needs is installed"
