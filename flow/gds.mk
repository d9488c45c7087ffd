GDS_IDENTITY = $(PYTHON_EXE) scripts/gds_identity.py
GDS_IDENTITY_CASES = $(LEVEL_BUILD)/test/gds_identity

.PHONY: gds-identity test-gds-identity

# SHA-256 of the final GDS without the dates that the writer puts in its library and cell headers, so
# that a rebuild of the same layout gives the same value
gds-identity:
	@test -f $(FINAL_GDS) || { echo "gds-identity: no final GDS, run make finish" >&2; exit 1; }
	$(GDS_IDENTITY) $(FINAL_GDS)

# Two copies that differ only in their dates must agree, a shape moved by one unit must not, and a
# truncated copy must be refused. The plain sums of the two dated copies must differ, or the first
# check proves nothing.
test-gds-identity:
	@mkdir -p $(GDS_IDENTITY_CASES)
	$(PYTHON_EXE) tests/cases/gds_identity/make_cases.py $(GDS_IDENTITY_CASES)
	@cd $(GDS_IDENTITY_CASES) && sha256sum dated.gds redated.gds
	@dated=$$(sha256sum < $(GDS_IDENTITY_CASES)/dated.gds) && redated=$$(sha256sum < $(GDS_IDENTITY_CASES)/redated.gds) && \
	  test "$$dated" != "$$redated" || { echo "the two dated copies have the same SHA-256, so their dates are equal" >&2; exit 1; }
	$(GDS_IDENTITY) $(GDS_IDENTITY_CASES)/dated.gds $(GDS_IDENTITY_CASES)/redated.gds $(GDS_IDENTITY_CASES)/moved.gds \
	  > $(GDS_IDENTITY_CASES)/identities.txt
	@cat $(GDS_IDENTITY_CASES)/identities.txt
	@{ read -r dated _; read -r redated _; read -r moved _; } < $(GDS_IDENTITY_CASES)/identities.txt; \
	  test -n "$$dated" && test "$$dated" = "$$redated" || \
	  { echo "the GDS identity differs between two copies that differ only in their dates" >&2; exit 1; }; \
	  test -n "$$moved" && test "$$dated" != "$$moved" || \
	  { echo "the GDS identity did not change when a shape moved by one unit" >&2; exit 1; }
	$(GDS_IDENTITY) $(GDS_IDENTITY_CASES)/truncated.gds 2> $(GDS_IDENTITY_CASES)/truncated.err; \
	  test $$? -eq 1 || { echo "the GDS identity did not fail on a truncated GDS with exit status 1" >&2; exit 1; }; \
	  grep '^gds_identity: ' $(GDS_IDENTITY_CASES)/truncated.err && ! grep -q Traceback $(GDS_IDENTITY_CASES)/truncated.err || \
	  { echo "the GDS identity failed on the truncated GDS for another reason, see $(GDS_IDENTITY_CASES)/truncated.err" >&2; exit 1; }
	@echo "the GDS identity ignores the header dates, sees a shape moved by one unit and rejects a truncated GDS"
