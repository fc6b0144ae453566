# Documents: every reStructuredText file in doc/ must build without a warning,
# and so must the test and model documents beside their files
DOC_RST      := $(sort $(wildcard doc/*.rst))
DOC_OTHER    := $(sort $(wildcard model/*/*.rst tests/*/*.rst tests/*/*/*.rst))
DOC_BUILD    := $(BUILD)/doc
DOC_CHECK    := $(DOC_BUILD)/rst.ok
DOC_SELFTEST := $(DOC_BUILD)/rst_broken.ok

$(DOC_CHECK): $(DOC_RST) $(DOC_OTHER)
	@mkdir -p $(DOC_BUILD)
	test -n "$(DOC_RST)"
	test -n "$(DOC_OTHER)"
	for doc in $(DOC_RST) $(DOC_OTHER); do \
	  python3 -m docutils --halt=warning $$doc $(DOC_BUILD)/$$(echo $${doc%.rst} | tr / _).html; \
	done
	@# every document is listed in the index
	for doc in $(filter-out doc/index.rst,$(DOC_RST)); do \
	  grep -q "(\`\`$$(basename $$doc)\`\`)" doc/index.rst || { echo "doc/index.rst does not list $$doc"; exit 1; }; \
	done
	touch $@

# The same command must reject a copy with a malformed table.
$(DOC_SELFTEST): mk/doc.mk doc/interface.rst
	@mkdir -p $(DOC_BUILD)
	cp doc/interface.rst $(DOC_BUILD)/broken.rst
	printf '\n===  ===\na    b\n===  ===\nccccc  d\n===  ===\n' >> $(DOC_BUILD)/broken.rst
	! python3 -m docutils --halt=warning $(DOC_BUILD)/broken.rst $(DOC_BUILD)/broken.html
	touch $@

LINT_TARGETS += $(DOC_CHECK) $(DOC_SELFTEST)
