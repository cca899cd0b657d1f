GENERATED_DOCS := doc/integration.rst
GENERATED_CHECK = python3 scripts/check_generated.py
GENERATED_WORK := build/checks/generated
GENERATED_FOUND = $(patsubst ./%,%,$(shell grep -rl --include='*.rst' --exclude-dir=build --exclude-dir=.git \
	'^\.\. generated from ' .))

.PHONY: check-generated check-generated-fault

# pasted build output in the documents against the build files that it names
check-generated:
	@status=0; \
	for doc in $(filter-out $(GENERATED_DOCS),$(GENERATED_FOUND)); do \
		echo "FAIL $$doc: holds a generated section but is not in GENERATED_DOCS"; status=1; done; \
	$(GENERATED_CHECK) --require $(GENERATED_DOCS) || status=1; \
	exit $$status

# The fault case copies the first generated section to where its build file would lie, in a tree of its
# own, rather than the build file itself. The copy then runs without a build, and a stale section cannot
# mask the damaged line. The copy must pass, and fail on the one line changed.
check-generated-fault:
	@rm -rf $(GENERATED_WORK)/tree
	@mkdir -p $(GENERATED_WORK)
	@doc=$(firstword $(GENERATED_DOCS)); tree=$(GENERATED_WORK)/tree; \
	file=$$($(GENERATED_CHECK) --extract $$tree $$doc | sed -n 1p); \
	test -n "$$file" -a -f "$$tree/$$file" || { echo "check-generated-fault: $$doc has no generated section"; exit 1; }; \
	log=$(GENERATED_WORK)/undamaged.log; \
	$(GENERATED_CHECK) --root $$tree $$doc > $$log 2>&1 \
		|| { echo "check-generated-fault: the undamaged copy of $$file failed"; cat $$log; exit 1; }; \
	line=$$(awk '/[0-9]/ { print NR; exit }' $$tree/$$file); \
	test -n "$$line" || { echo "check-generated-fault: $$file holds no figure to change"; exit 1; }; \
	awk -v line=$$line 'NR == line { match($$0, /[0-9]/); \
		$$0 = substr($$0, 1, RSTART - 1) (substr($$0, RSTART, 1) + 1) % 10 substr($$0, RSTART + 1) } { print }' \
		$$tree/$$file > $$tree/$$file.damaged && mv -f $$tree/$$file.damaged $$tree/$$file; \
	echo "damaged copy: line $$line of $$tree/$$file has its first figure changed"; \
	log=$(GENERATED_WORK)/damaged.log; \
	if $(GENERATED_CHECK) --root $$tree $$doc > $$log 2>&1; then \
		echo "check-generated-fault: the damaged copy of $$file passed"; exit 1; fi; \
	grep -F "FAIL $$doc $$file: line " $$log | grep " and line $$line of the build file differ, " \
		|| { echo "check-generated-fault: the damaged copy failed otherwise"; cat $$log; exit 1; }
