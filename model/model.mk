# =============================================================================
# model.mk
# Protocol model and reference model targets
# =============================================================================

# Murphi models, outside CI (about 5 minutes on 4 threads)
.PHONY: model
model:
	bash model/run_models.sh

# Python reference model unit tests (seconds)
.PHONY: model-test
model-test:
	python3 -m pytest -q -p no:cacheprovider model/test_tsb_ref.py
