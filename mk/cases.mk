PYTHON ?= python3

.PHONY: cases model-test

cases:
	$(PYTHON) model/make_cases.py --output tests/cases
	$(PYTHON) model/lookup_hash.py --rst > doc/units/lookup_hash.rst

model-test:
	$(PYTHON) model/aal5_crc.py
	$(PYTHON) model/lookup_hash.py --test
	$(PYTHON) model/test_model.py --cases tests/cases --hash-table doc/units/lookup_hash.rst
	$(PYTHON) model/test_hash_placement.py
