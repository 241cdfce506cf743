# Tool presence

TOOLS_NEEDED = gatesyn laypnr eqcheck poppy

.PHONY: tools-present
tools-present:
	@for tool in $(TOOLS_NEEDED); do \
	  command -v $$tool > /dev/null || { echo "tools: $$tool is not installed"; exit 1; }; \
	done
	@echo "tools: $(TOOLS_NEEDED) found"
